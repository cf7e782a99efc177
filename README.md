# Receive Beamformer Image for the ECP5-85F

This repository holds the receive beamformer image of a 32-channel handheld
ultrasound receive board: SystemVerilog RTL for the LFE5U-85F (speed grade 8,
CABGA756), its pin, bank and clock plan, a bit-exact Python model, Murphi
models of the accumulation protocol, testbenches and the open-tool flow
(Yosys with read_slang, nextpnr-ecp5, ecppack).

Four 8-channel front ends send 12-bit samples at 30 MS/s on 36 LVDS pairs.
The image aligns and conditions them to 10 MS/s complex baseband, stores one
receive window per event, forms a 192 x 512 complex image of every transmit
event by delay-and-sum in 32 lanes, adds 16 events into a frame in two x32
SDR SDRAMs, and sends 8-bit log-compressed frames over a 32-bit USB FIFO
bridge, which also carries the register bus. From release 2.0 the engine
also forms sector images for a convex probe, with the element and column
angles on one grid and the start values of each column taken from a table
that the host writes once per probe.

## Documents

The documents are in `doc/` (reStructuredText, `doc/index.rst` lists them).
Start with `doc/specification.rst` (formats, algorithms, event timing,
budgets, resets) and `doc/interface.rst` (ports, bridge bus, packets,
registers, SDRAM map). The pin and bank plan is `doc/pinout.rst` with the pin
table `constraints/pins.csv`, the clock and reset plan is `doc/clocks.rst`,
the floorplan is `doc/floorplan.rst` (applied by `scripts/floorplan.py`),
and `doc/design_review.rst` keeps the review table. To program a convex
probe, read `doc/interface.rst` (Programming a convex probe) with the
curved geometry of `doc/specification.rst` (Curved arrays).

## Building and testing

You need Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 13, GNU make and Python 3 with NumPy and pytest.

| Command | What it does |
| --- | --- |
| `make test` | everything CI runs (this is the test command) |
| `make lint` | Verilator lint of the whole design |
| `make pytest` | model, pin-check, crossing-check and utilization-check tests |
| `make pins` | pin table against the Trellis database, and the planted bad tables |
| `make unit` | unit testbenches against the model's vectors |
| `make sim-ci` | top-level testbench cases of the reduced configuration |
| `make sim CASE=name` | one top-level case, its log in `build/sim/logs` |
| `make synth` | whole-design synthesis, the full-width check, and the delay generation modules synthesized alone and checked against a tenth above release 1.1 (`runs/delay-logic.md`) |
| `make pack` | nextpnr-ecp5 packing for LFE5U-85F CABGA756, with the floorplan applied |
| `make mutants` | planted faults of `tests/mutations.csv`, each must be caught |
| `make pnr SEED=n` | place and route of one seed, then the timing and hold check, the crossing check, the skew report, the I/O report with the input delays and interface budgets, and `ecppack` |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make ooc` | every unit placed and routed alone at a third above its clock, seeds 1 to 4 (`runs/ooc-units.md`) |
| `make model` | Murphi models of the accumulation protocol (needs the rumur package, which it installs with apt-get when run as root) |
| `make sim-full` | full-size frames in Verilator with the cine loop recording |
| `make sim-icarus` | four-state smoke run in Icarus |
| `make sim-netlist` | reduced case on the synthesized netlist |
| `make coverage` | line coverage of the RTL over the unit benches and the CI cases |
| `make release` | the CI stages and every full-size run side by side, from a clean checkout |

`.ci/run` installs the Python packages it needs and calls `make test`.
Build outputs go to `build/`, which may be a link to a cache folder.

## Status

Release 2.0.1 is released: its release run (`runs/release-2.0.1.md`,
`make release` in a clean clone of `a6066f2` with an empty build folder and
an empty `HOME`) passed 17 of 17 stages. It keeps the pins, floorplan and
flow of release 2.0 (`runs/release-2.0.md`, `ff5f214`) and mends three
faults: the transmit sequencer prepares an event again after any clear of
`RUN` seen since its preparation began, the register crossing marks a
transmit write done on the edge at which the sequencer writes it, and the
filled fields lead `filled_toggle` by one conditioning cycle under a field
rule of 0 to 11.1 ns. The routed run that decided these changes is
`runs/pnr-27` (`bf10656`), whose figures the release run repeats. Release
1.1 is `runs/release-1.1.md` (`4232596`). Every figure below comes from the
release 2.0.1 run at `a6066f2` unless its row names another, and the
commits after it change only documents and records.

| Requirement or target | State | Figure and source |
| --- | --- | --- |
| Full width: 36 LVDS pairs, 32 lanes, 128 line-store RAMs, 112 multipliers, two x32 SDRAMs | met | 114 MULT18X18D (112 and 2 in the start unit), 32 IDDRX2F, 184 block RAMs (12 DP16KD, 172 PDPW16KD), 3 EHXPLLL (`scripts/check_utilization.py`) |
| Logic about 52,600 LUTs (plan) | exceeded by 3.9% | 27,876 LUT4 and 13,360 CCU2C, 54,596 LUT4 positions (LUT4 plus two per CCU2C), 63,738 flip-flops (known issue 2) |
| Curved geometry with under a tenth more delay generation logic | met | 17,564 LUT4 positions against 21,020 at release 1.1 (-16.4%), 22,604 against 23,324 with distributed RAM counted (-3.1%), checked in `make synth` (`runs/delay-logic.md`) |
| Same pins as release 1.1 | met | `tests/test_pins_frozen.py` compares `constraints/pins.csv` and the LPF pin lines with digests of `4232596` |
| Block RAM 154 (plan) | exceeded | 184 of 208 (`doc/specification.rst`, Budgets) |
| Every port has its pin and I/O standard | met | 268 ports on 304 of 352 user pins, checked against the Trellis database (`make pins`, 13 passed) |
| Bit-exact against the model at every unit boundary | met in simulation | 9 of 9 unit benches (the engine bench in both geometries; the transmit bench with 12 listed misses, known issue 18) and 53 of 53 top-level cases, 7 of them curved |
| Curved integer delays against the exact geometry | met in the model | largest error 0.0654 sample over the six curved configurations (`python3 -m model.curved_check`, `runs/model-figures.md`) |
| 30 frames a second with the cine loop recording | met in simulation | three full-size frames of 33.3328 ms each in linear and in curved geometry, no event held back, 510 checks each, bit-exact (`make sim-full`) |
| Memory traffic 377 + 63 + 12 = 452 of 700 MB/s | met in simulation | linear 365.7 + 62.9 + 11.8 = 440.4 MB/s, 44.0% busy; curved 365.7 + 62.9 + 12.1 = 440.7 MB/s, 44.1% busy (`make sim-full`) |
| Units a third faster than their clocks out of context | met | every clock of the 25 units of `flow/ooc/units.txt` on seeds 1 to 4; the whole engine 121.29 to 144.63 MHz against 120 (`make ooc`, known issue 4) |
| Every clock met in the routed full design, hold too, on the committed seed and one of three others | met | all four seeds meet every clock with no hold violation; lowest over the seeds: conditioning 143.2, transmit 171.1, engine 115.7, memory 140.7, bridge 140.0, capture 136.3 MHz (known issue 1) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 52 of 52 rules on all four seeds; the filled fields 1.30 ns at most against 0 to 11.1 ns |
| Every external interface has a timing budget | met, on assumed figures | `doc/timing_budgets.rst`; bridge input margins 0.096 and 0.107 ns, front-end capture 0.438 and 0.423 ns, recomputed from the routed files of every seed, with the bridge clock's pad route locked at 574 ps (known issues 5, 12 and 44) |
| Bitstream packs | met | `ecppack --compress` on all four seeds (seed 1: 1,785,366 bytes) |
| Accumulation protocol model-checked | met | `make model`: 6 passed (`runs/murphi.md`) |
| Planted faults caught | met | `make mutants`: 6 of 6 caught, one in the curved start unit |
| Testbench line coverage 90% | met | 97.5% (`make coverage`) |
| Netlist smoke test | passes | `make sim-netlist`: reduced case, 6 checks passed |
| Four-state run shows no unknown control output after reset | met | `make sim-icarus`, 11 checks passed |
| CI near 20 minutes | not met | `.ci/run` in a clean clone of `faf3580` with an empty `HOME` passed 10 of 10 stages in 1,852 s beside the two full-size cases of the release run (known issue 21) |

## Known issues

Each entry gives what is open and why. Targets are kept as the
specification states them. Unless an entry names another run, its figures
are those of the release 2.0.1 run (`runs/release-2.0.1.md`, `a6066f2`), and
entries that name release 2.0 or 1.1 refer to `runs/release-2.0.md`
(`ff5f214`) and `runs/release-1.1.md` (`4232596`).

1. **Routed timing margins.** Every seed of the release 2.0.1 run meets
   every clock. Transmit keeps 6.9% on its lowest seed (171.14 MHz against
   160.03), memory 12.5% and conditioning 19.3%. At release 2.0 transmit
   kept only 1.1% on seed 1 (161.84 MHz): a flop of the sequencer's fire
   decision was placed near the bottom of the die at (65,86), 4.33 ns of
   routing from the pulser timers under the top edge. The floorplan does
   not bind it, and the worst paths of release 2.0.1 were not examined, so
   the gain is not known to last. Two of the four routed release runs of release 2.0
   failed a seed, each time on a path that had passed before: the transmit
   register decode behind its crossing (158.81 MHz at `fbcb0b9`), the
   output reader's last-row RAM read (memory 120.98 MHz at `fbcb0b9`) and a
   scattered staging RAM between a lane's word register and its aperture
   compare (engine 85.75 MHz at `67adca3`; 93.3 MHz, a pass, at
   `50512d6`). Each was given a register (`5fe0d8d`, `ff5f214`), and the
   engine now keeps 28.5% on its lowest seed. At release 1.1
   every seed met every clock as well. The placement moves with every
   netlist change: in `runs/pnr-23` an unbound event table missed transmit
   on one seed (153.4 MHz), and in `runs/pnr-25` conditioning and bridge
   lost 4 and 8 MHz against `runs/pnr-24` with no change to their logic.
   The floorplan binds the pattern samplers, the oscillator table RAMs, the
   event tables, the pulser reset copy and its force-off LUT, and 17
   memory-clock RAMs to sites chosen from where the placer put their logic
   in `runs/pnr-14` to `runs/pnr-23`, so a netlist change can need new
   sites. Router2 diverges on this netlist (`runs/pnr-11`, `runs/pnr-12`),
   so the flow uses router1.
2. **Logic above the plan.** 54,596 LUT4 positions (27,876 LUT4 and 13,360 CCU2C) and 63,738 flip-flops against the plan's 52,560 LUTs, counting
   a CCU2C as two LUT4 positions (57,802 at release 1.1; the staging RAMs
   of the curved geometry took the place of the generators' offset
   accumulators, and the design now has 988 distributed RAMs, which these
   positions do not count). The figure of 57,596 that earlier README
   versions gave for `e12cf60` added the CCU2C count once too few; by the
   same count that netlist has 57,722. About 2,834 positions are the
   synchronous resets mapped to logic for routability (counted at
   `80e8003`), and the flip-flops grew with the reset copies, the
   frontend and transmit copies and the registered staging RAM reads of the
   32 generators (74 flip-flops a lane). The delay generators and lanes took
   37,703 LUT4 positions against 27,200 in the synthesis of `374b315`,
   before the curved geometry, and were not counted together again. Their restoring multiplexers would have to move into
   hand-placed carry chains to come nearer (`doc/engine.rst`). The packer
   still adds a CCU2C to feed the carry into each of about 1,590 chains. A
   carry mapping that starts each chain with a spare half of its own cell
   would save one cell on the 667 chains of odd width, and was not written.
3. **Block RAM above the plan.** 184 of 208 against 154, two of them the
   curved start table: the rotation tables
   take one PDPW16KD per lane (two lanes cannot share one, since a lane
   reads 33 bits per pixel), the cine FIFOs four and the oscillator tables
   two.
4. **Units out of context at the edge of their targets.** In the release
   2.0.1 run every unit of `flow/ooc/units.txt` met its clock on seeds 1 to
   4, but the whole engine keeps only 1.1% on seed 2 (121.29 MHz against
   120) and the memory block 0.006 ns on seed 2 (167.17 MHz against 167).
   The frontend's `cond_clk`, which kept 0.04 ns on seed 3 at release 2.0
   (160.93 MHz against 160, in the capture control's flag enables), reached
   165.37 MHz or more. In the run at `50512d6` the whole engine
   missed on seed 4 (115.73 MHz) in the pass-over decision of the curved
   geometry, which `76a5066` registers. The memory
   block passed only after three changes of the cine writer had each
   missed 167 MHz on one or two seeds on paths they did not touch
   (`runs/ooc-units.md`, Engine reset of the cine writer), so its figures
   move with any change of its netlist. The whole engine is routed with
   router2, because router1 reached the 7,200 s time-out on seed 1 twice.
   The capture array and the SDRAM pads run as the fabric stand-ins of
   `flow/ooc/`, and `clock_reset` is not timed alone (known issue 31).
5. **Input delays rest on an assumed tap.** Every bridge input passes 110
   taps of DELAYG and every front-end data pair 18 taps
   (`doc/timing_budgets.rst`). Neither the Trellis database nor nextpnr
   gives a tap delay, so the budgets take 25 ps plus or minus 15%. The
   bridge input margins are 0.096 ns (setup) and 0.107 ns (hold) on every seed and hold only for a tap of 20.3 to
   29.6 ps, so the figure must be checked against the family data sheet
   before a board is built. The DELAYG model must fork each input change
   off, because Verilator handed some pin changes to a delayed assignment
   late, which failed `front_end_skew` and `resets_capture` with the first
   model.
6. **Crossing rules and the reset copies.** Synchronizer flops carry a
   `(* synchronizer *)` attribute that the routed dump keeps, the rules name
   them by that mark and their RTL name, a path through logic into a
   synchronizer fails the check (`tests/test_crossings.py`), and
   `scripts/check_rule_names.py` fails `make pack` on a rule that matches no
   cell of the netlist. The release chain of the pulser clear
   (`transmit_reset_tree`) carries no synchronizer mark, so its rule names
   those flops as sinks and the through-logic check does not cover them.
7. **Skews and hold that nextpnr does not time.** nextpnr gives a global
   net no delay from its DCCA to each load and has no delay for I/O
   registers, output buffers, ECLKSYNCB, CLKDIVF or DELAYG, so the
   pulser-control skew comes out near 0 by construction, the edge-clock
   figure is routing only (`scripts/skew_report.py`), and the bounds are
   the data sheet's primary-clock skew and output-delay spread, which are
   not in the repository. nextpnr 0.11.1 times hold only within a clock; the
   crossing check bounds every routed crossing instead, and a clock made in
   logic is flagged by it.
8. **Line-store buffer and copy select.** The buffer bit reaches a block
   RAM output reset that nextpnr times against the write clock. It is
   covered by the `buffer_select_settled` and `lane_buffer_settled`
   assertions, and the switch from the cine copy address back to the lane
   address by `copy_select_settled`, not by the timing analysis.
   `copy_select_settled` copies the two-cycle delay of the line store's
   control registers instead of watching the line store itself, so a
   change of that depth is not seen by it.
9. **Capture slot choice.** A new slot choice is unwrapped next to any
   front end with a known own delay (case `slot_anchor`), and
   `doc/capture.rst` derives that the two-slot step and the late front end
   after a reset cannot occur on this board. A front end more than 25 ns
   late looks one sample early and cannot be flagged. The slot delay stays
   within -1 to 6 by derivation. `slot_rule` does not reach two slot groups
   two slots apart.
10. **Capture restart slot.** `doc/capture.rst` (Restart slot) derives that
    every restart slot keeps the four front ends inside the budget's window,
    so slot 1 is a free choice. `slot_limit` expects a first delay of 3,
    which slot 1 gives, and `front_end_skew_late` and
    `front_end_skew_outside` lie outside the budget and pass only with the
    phases that slot 1 gives them. The assertion `restart_in_slot` and the
    check `capture restart` (restart only while the pattern counter is
    locked) passed over every CI case and each failed on its planted fault
    (`runs/assertions.md`). The restart follows the lock by timing, more
    than 100 ns after it, and the RTL does not wait for the lock. The
    routed `eclk_stop` delay, which moves the divider phase on the board,
    is neither timed nor bounded.
11. **Absolute depth offset.** The specification (Event timing) gives the
    word at the pins that becomes window sample 0. With the delays of the
    simulation models, its first bit arrives (WINDOW_DELAY + 1) samples plus
    9.7 to 43.1 ns after the fire, once the common slot has been chosen after
    a conditioning reset. The ADC took that sample earlier by the front-end
    latency, which no document fixes because the part is not chosen, and the
    routed delays of the capture move the figure by a fixed amount on the
    device. The absolute depth of row 0 therefore needs a calibration the
    image does not yet have.
12. **Assumed interface figures.** The external parts are not chosen, so
    every budget of `doc/timing_budgets.rst` (front ends, SDRAM, bridge,
    SPI, pulsers, heartbeat) takes their figures as assumed and marks them
    so, as are the front-end SPI register map, the multiplexer shift order,
    the oscillator tolerance (plus or minus 15%, so the host must send a
    heartbeat at least every 73.9 ms) and the board pull-downs.
13. **Scaling rule conflict.** With `SUM_SHIFT` 7 a full-scale point target
    clips and speckle at -21 dBFS reaches a partial RMS of only 28 to 82
    (review finding 13).
14. **Register accesses across a reset.** A write now acts exactly once or
    ends with status 1 (`doc/interface.rst`, Register access and a domain
    reset), and the cases `regbus_reset_conditioning`,
    `regbus_reset_memory` and `regbus_reset_transmit` reset the domain at
    every edge around the take. On `394a582` the first two failed with the
    write taken twice. On `5e006b3` the transmit case failed with 18 of 120
    soft reset races and 4 reset positions answered with status 0 and never
    written, because the crossing marked the write done two edges before the
    sequencer wrote. All three pass at `a6066f2`. In this testbench the
    transmit races failed only with 1 or 6 idle bridge cycles between the
    table write and the soft reset, never with none, as the phase of the
    bridge and transmit clocks fell, and the host model cannot make a bus
    gap of 2 to 5 cycles, so the sweep over every edge is the part that
    finds the fault every time. A write answered with status 1 took effect once or not
    at all, so the host must read the register back to know which. While a
    domain's done marker is set and its clock is stopped or its reset is
    long, every request to it times out. A domain that starts a late
    request can sample the payload on the edge where it changes, which
    nothing checks, and a reset that asserts on the very edge of a take is
    taken to reach the marker and the register logic alike, which the
    simulation, whose reset copies assert together, does not model. The
    double action of the old RTL cannot be seen at the pins, so the cases
    count takes at the register strobe. The first access after a reset
    reaches the register logic in cycle 6 from the fall of the domain's
    synchronized reset, the first that the crossing can deliver, and in
    cycle 8 in the transmit domain, whose crossing leaves reset one edge
    later and whose access passes one more register.
15. **Murphi models leave out** refresh, row and bank timing, a memory reset
    in the pipeline model and two upsets in one run. The cine clients are
    argued in `doc/protocol.rst`, not modelled.
16. **Cine read hazards.** A cine start write that times out while the
    memory clock is stopped can start a read late, whose words are dropped
    unless a later cine read is being served (`doc/bridge.rst`). A reason-3
    status packet needs an `FE_STATUS` read, so it comes 10.24 us late when
    the conditioning domain is in reset too. Back-to-back cine reads hold
    frame packets back (`doc/interface.rst`).
17. **Safety cases start each cause between pulse bursts,** because the
    pulse check fails on an event whose pulses are cut, and a lost lock also
    resets its domains, so the lock latch's own timing is covered only by
    the safety unit bench.
18. **Moved pattern edge.** The transmit unit bench keeps 12 listed misses
    (`MISS` lines, `doc/testbench.rst`): `pattern_phase` sees a toggle
    edge three transmit cycles after it, so an edge moved to count 9, 10,
    13, 14 or 15 would let the pulsers fire in a moved pattern. The case
    `pattern_relock` shows that the edge moves only with a loss of PLL A
    lock, which resets transmit and forces the pulsers off before the first
    moved edge, and that nothing pulses until the host arms again
    (`doc/transmit.rst`, Moved pattern edge). This rests on the lock
    detector reporting the loss no later than the first moved edge, which
    the PLL model does and which is not known for the device. The model
    also moves the feedback output against the reference, which a locked
    PLL would not do, and the short 120 MHz pulse at the move is not
    modelled.
19. **Netlist simulation time.** The netlist testbench build takes 25 to 87
    minutes, so `make sim-netlist` is part of `make release`, not CI.
20. **Line coverage.** 97.5% of the RTL lines over the 9 unit benches and the 53 CI cases. The lowest files are `distance_ring.sv` and `rotation_table.sv` (function bodies that get no count, `runs/coverage.md`). `make coverage` is not part of CI.
21. **CI time depends on the load of the machine.** `.ci/run` took 1,852 s at `faf3580` beside the two full-size cases of the release run (sim-ci 1,422 s and mutants 1,137 s in lanes side by side), against the aim of about 20 minutes. At `ff5f214` it took 1,435 s on a nearly idle machine and 3,228 s beside the whole release run, and at `bfd7869`, before the curved cases, 871 s on an idle machine. `make sim-ci` now runs 53 cases, and planted fault 6 rebuilds the testbench in its copy. Synthesis runs on
    one core, and the testbench build takes 200 to 470 s, most of it in
    compiling the one C++ file that holds the coroutine of every case. No
    case was cut and no planted fault dropped to meet the aim.
22. **Register access timing.** A bridge register read returns its value
    from the cycle before the request starts, and a request waits three
    bridge cycles from its last word. The domain has one cycle less inside
    the 1,024-cycle time-out, and busy falling in exactly the last cycle
    (a request raised for one cycle, then dropped as a time-out) is allowed
    by the handshake but hit by no case (`doc/bridge.rst`).
23. **Transmit write and fire timing.** Register and table writes take
    effect one cycle after the access, the sequencer skips one table read
    after any write, and an event fires only while the pattern is locked
    (`doc/transmit.rst`). The transmit domain's access passes one more
    register beside the sequencer, so its register reads take `READ_CYCLES`
    of 3 and its writes act one transmit cycle later than before
    `5fe0d8d`.
24. **Memory paths still deep.** The registered cine write burst is a carry
    chain and four LUTs, the accumulator's word pop is four LUT levels and
    about six across `memory_fifo`, the arbiter pick into the controller
    address is six, and the SDRAM controller's path from `init_done` to a
    bank's precharge timer is six. A cine read starts two cycles after its
    write (`CINE_STATUS` bit 2 rises two cycles later), and a cine header
    costs one cycle per record (`doc/memory.rst`). The cine writer now sees
    an engine reset one memory cycle later, through two registered copies,
    and no case exercises the reset term of `cine_head_usable`, which
    matters only when an engine reset meets a word waiting for staging room
    or a header waiting for its decision; dropping that term was the one
    planted fault of the change that no case caught.
25. **Assertions of the path fixes.** Every registered decision of the path
    fixes and of the out-of-context fixes has a simulation assertion
    against its definition, and none fired in the CI cases. The faults
    planted for each of them, in a scratch copy outside the repository, and
    which fired are in `runs/assertions.md`.
26. **Unit regions do not place.** With the regions of
    `doc/floorplan.rst` the static placer spreads to about twice the
    wirelength and was still refining after 33 minutes (`runs/pnr-10`), and
    the heap placer with router1 stopped on both seeds tried, unable to
    place a free safety flop (`runs/pnr-13`). The regions are computed and
    checked at packing but left out of place and route (`UNIT_REGIONS=0`).
    The 384 `hold_words` flops and the side copies of the frontend match no
    unit rule, the memory-side regions sit beside the SDRAM command pads,
    away from the DQ pads, and 761 clusters of `make pack` are split
    between units, which was not examined. All of this matters only with
    `UNIT_REGIONS=1`.
27. **Reset copy power-up value.** The power-up value of the reset copies
    and of the register crossing's done marker is given in an initial
    block; it was linted and simulated but not checked on a bitstream.
28. **Host rules not enforced.** `EVENTS_PER_FRAME` must be written only
    while `RUN` is 0; the RTL does not check it.
29. **Status LED from two domains.** `status_led[0]` (imaging) is one gate
    of the transmit reset and the safety status, so it can glitch for a
    gate delay. It drives only an LED.
30. **Assumed output drive.** The LPF sets no drive strength, so the
    outputs take the device default (8 mA, `doc/pinout.rst`), not checked on
    a bitstream.
31. **`clock_reset` is not timed alone.** Out of context, router1 stops on
    an assertion (`it->second.pip != PipId()`) and router2 cannot route the
    output of the pattern DCCA, also with the buffer bound to the site that
    the whole design gives it. Its logic (reset synchronizers and the soft
    reset stretch, 42 LUT4 and 50 flip-flops) is timed only in the routed
    design.
32. **Memory FIFO reset stage.** The memory block passes second-stage reset
    copies into the `async_fifo` instances, so those FIFO sides leave reset
    one edge later than the rule of `doc/clocks.rst` gives. It is
    documented there, not changed. `doc/clocks.rst` has no row for the cine
    writer's view of the engine reset, now 3 to 4 memory edges.
33. **Request queue overflow.** A soft reset write that meets a full request
    queue is now dropped with the queue, and `STATUS` bit 3 flags the drop
    (case `queue_full_soft_reset`, which failed on `394a582`). The bit stays
    set until the bridge is reset, a dropped request still gets no response,
    and the read throttle keeps a host from filling the queue, so the case
    forces the queue's room flag. The path from the queue's full flag into
    the soft reset pulse is timed only in the routed design.
34. **Output skid.** `pixel_frame_kept` checks that every pixel leaves
    `frame_output` with the frame of its first pixel, and fired on a planted
    fault in the output unit bench and in `host_stall`. The skid holds
    pixels of two frames only in the one cycle in which one frame's last
    pixel leaves as the next frame's first enters. The output unit bench
    reaches that cycle four times, and no top-level case does.
35. **Line-store write enables take no reset.** The write enable, address
    and data of each line-store channel are registered a cycle before the
    RAM, without a reset, so a write taken in the cycle a conditioning
    reset asserts still lands one cycle into the reset, in the buffer that
    the reset then starts over. The assertion `write_before_check` fails a
    write into a buffer in the check state or owned by the engine.
36. **Memory unit bench and the cine FIFO.** The memory unit bench never
    records cine data, so a fault planted in the cine FIFO output register
    passes `make unit`. The top-level cine cases catch it
    (`taken_word_matches`, `runs/assertions.md`).
37. **Block RAM outputs still read without their register.** The pixel FIFO
    of the memory block keeps its inferred RAM, whose output into
    `pixel_held` is a limit of the memory block out of context. The
    project's cell declarations for read_slang have no DP16KD with named
    port widths, which an 18-bit output register would need.
38. **Frame checks of `host_stall`.** With a planted fault that loses a
    pixel in the output skid, the testbench's own frame checks of
    `host_stall` passed and only its `FRAMES_DROPPED` check and the
    `pixel_frame_kept` assertion failed.
39. **Curved table read-back.** `GEOM_TABLE` is write-only, so a host
    cannot check what it wrote. The held fields 0 to 2 and the table take
    no domain reset, so an engine reset between field 2 and field 3 stores
    the entry correctly (`curved_engine_reset`), but a wrong write is not
    visible until the image shows it. Lanes whose grid difference lies
    between `GEOM_LAST` and 511 read entries the host may never have
    written; their weight is 0, and no configuration has such a lane.
40. **Curved host rules not enforced.** The table is read while an event
    runs, so you must clear `RUN` and wait 10 ms before writing it
    (`doc/interface.rst`, Programming a convex probe). No register shows
    that the engine is idle. After an engine reset in curved mode the
    engine passes over events until event 0, but the image registers
    return to their reset values, and if `RUN` stays set an event 0 can
    come before you have written them again (as in linear mode).
41. **Curved test coverage.** `curved_frame` leaves row slots empty by
    holding `px_free` at 0 in bursts, a testbench force, because no memory
    stall of a 16 x 64 image reaches the engine (the accumulator drops
    frames rather than wait for the host). `curved_edges` runs with
    `APOD_FNUM` 0, because the chords at grid difference 382 exceed twice
    the depth on all 64 rows at any larger F-number, so the aperture
    compare at the largest differences is not exercised there. The model
    does not model the events passed over after a `GEOM` write; the
    testbench checks them itself.
42. **Curved transmit step offset by load order.** The transmit generator
    follows each column's step offset by the order in which a group loads
    its eight columns, one per ring turn, as `load_column` already does.
    A partial load would misplace it, which only a simulation check would
    see.
43. **Curved lateral figures are rough.** The curved main lobe is about
    0.35 mm wide, narrower than a column of the full-size sector (0.38 to
    0.60 mm), so the model measures it on a grid of one step per column
    and the lobe still covers only 1.1 to 1.8 columns (`runs/model-figures.md`).
44. **Bridge clock route bound by script.** The bridge clock reaches its
    global buffer from its PCLK pad through general routing, and router1
    took 946 ps instead of 574 on one seed at `67adca3`, which failed the
    bridge input hold budget by 0.265 ns. `scripts/bridge_clock_route.py`
    now locks the least-delay route before routing. It holds only while the
    packer puts that buffer at X67/Y0/TDCC1: from TDCC0 no route is shorter
    than 600 ps (928 ps in `tests/test_bridge_clock_route.py`), and the
    script then fails the run. The budget itself keeps 0.096 ns of setup and
    0.107 ns of hold margin on assumed figures (known issue 5).
45. **Routed files of two failed release runs not kept.** The release runs
    at `fbcb0b9` and `67adca3` failed pnr-seeds, and their routed files were
    not kept, so `runs/release-2.0.md` gives their figures and paths from
    the logs read at the time, with no placement picture.
46. **Filled fields bounded by a fixed rule.** The crossing check bounds
    each crossing by a fixed delay and cannot bound a field against its
    toggle. The field rule of 0 to 11.1 ns is safe only because the
    conditioning sends the fields a cycle ahead of `filled_toggle`, which
    the assertion `filled_fields_lead` checks in simulation and nothing
    checks in the netlist. Routed, the fields take 1.30 ns at most.
47. **RUN restart case tied to internal names.** `run_restart_mux` times
    its third restart, a set of `RUN` inside the 100 ns latch pulse, from
    the transmit access seen on `rb_valid[1]` and `rb_addr[1]` of the top
    level, and `regbus_reset_transmit` counts table writes on the
    sequencer's `table_write`. A rename stops them building. A restarted
    event that fires with old delays shows in the pulser monitor as a fire
    skew error, not per channel, and the testbench's own pulser check
    names the channels.
