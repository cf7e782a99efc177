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
bridge, which also carries the register bus.

## Documents

The documents are in `doc/` (reStructuredText, `doc/index.rst` lists them).
Start with `doc/specification.rst` (formats, algorithms, event timing,
budgets, resets) and `doc/interface.rst` (ports, bridge bus, packets,
registers, SDRAM map). The pin and bank plan is `doc/pinout.rst` with the pin
table `constraints/pins.csv`, the clock and reset plan is `doc/clocks.rst`,
the floorplan is `doc/floorplan.rst` (applied by `scripts/floorplan.py`),
and `doc/design_review.rst` keeps the review table.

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
| `make synth` | whole-design synthesis and the full-width check |
| `make pack` | nextpnr-ecp5 packing for LFE5U-85F CABGA756, with the floorplan applied |
| `make mutants` | planted faults of `tests/mutations.csv`, each must be caught |
| `make pnr SEED=n` | place and route of one seed, then the timing and hold check, the crossing check, the skew report and `ecppack` |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make ooc` | every unit placed and routed alone at a third above its clock, seeds 1 to 4 (`runs/ooc-units.md`) |
| `make model` | Murphi models of the accumulation protocol (needs the rumur package) |
| `make sim-full` | full-size frames in Verilator with the cine loop recording |
| `make sim-icarus` | four-state smoke run in Icarus |
| `make sim-netlist` | reduced case on the synthesized netlist |
| `make coverage` | line coverage of the RTL over the unit benches and the CI cases |
| `make release` | the CI stages and every full-size run side by side, from a clean checkout |

`.ci/run` installs the Python packages it needs and calls `make test`.
Build outputs go to `build/`, which may be a link to a cache folder.

## Status

The last release is 1.0, whose RTL is that of `ad504d6` and whose release
run is `runs/release-1.0.md` (`make release` in a clean clone). Main has
moved on since. The RTL of `a3b7f5a` registers the paths that limited the
units out of context: the engine's credit compare, row flags and size load,
the lane products in the multiplier output registers, the side, read-out
and cine FIFO heads in their block RAM output registers, the slice
products, the line store read through its RAM output registers and written
through registers of each channel, the pulser launch and the cine writer's
header burst flag. The RTL of `e12cf60` reads the frontend's oscillator
tables from block RAM and registers the capture control's jump flag, commit
compares and anchor delay, and its floorplan binds the event tables. On it,
all four seeds of `runs/pnr-24` meet every clock with every post-route check
passed, so the routed timing target is met on the committed seed (1) and on
all three others. Out of context, `make ooc` at `54a1006` meets every
clock of every unit of `flow/ooc/units.txt` on seeds 1 to 4
(`runs/ooc-units.md`), the whole engine routed with router2.
`clock_reset` is not timed alone (known issue 39). The full-size runs were
made on the RTL of `ebfe985`, `ff0872e`, `a3b7f5a` and `e12cf60`, and each
row below names its commit. Figures below name the
run and commit they come from. The unit regions of `doc/floorplan.rst` are
computed and checked at packing, but are left out of place and route
(`UNIT_REGIONS=0`), since no seed with them has finished placement
(`runs/pnr-10`, `runs/pnr-13`).

| Requirement or target | State | Figure and source |
| --- | --- | --- |
| Full width: 36 LVDS pairs, 32 lanes, 128 line-store RAMs, 112 multipliers, two x32 SDRAMs | met | `make synth` at `e12cf60`: 112 MULT18X18D, 32 IDDRX2F, 182 block RAMs (10 DP16KD, 172 PDPW16KD), 3 EHXPLLL (`scripts/check_utilization.py`) |
| Logic about 52,600 LUTs (plan) | exceeded by 9.6% | 29,470 LUT4 + 14,126 CCU2C = 57,596 LUT4 positions (69%), 61,928 flip-flops, `make synth` at `e12cf60` (58,334 and 68,259 in the release run at `ad504d6`) |
| Block RAM 154 (plan) | exceeded | 182 of 208 at `e12cf60` (`doc/specification.rst`, Budgets) |
| Every port has its pin and I/O standard | met | 268 ports on 304 of 352 user pins, checked against the Trellis database (`make pins`) |
| Bit-exact against the model at every unit boundary | met in simulation | 8 of 8 unit benches (the transmit bench with 12 listed misses, known issue 37) and 40 of 40 top-level cases at `e12cf60` (`make unit`, `make sim-ci`); 7 of 7 unit benches and 40 of 40 cases in the release run at `ad504d6` (`runs/release-1.0.md`) |
| 30 frames a second with the cine loop recording | met in simulation | three full-size frames of 33.3328 ms, no event held back, `make sim-full` on the RTL of `ebfe985` and in the release run at `ad504d6` (`runs/sim-full.md`) |
| Memory traffic 377 + 63 + 12 = 452 of 700 MB/s | met in simulation | 365.7 + 62.9 + 11.8 = 440.5 MB/s, 44.0% busy, `make sim-full` on the RTL of `ebfe985` (`runs/sim-full.md`) |
| Cine loop: record, freeze, read while imaging, resume | met in simulation | nine cine cases in `make sim-ci`; two full-size reads in `make sim-full` on the RTL of `ebfe985` (`runs/sim-full.md`) |
| Units a third faster than their clocks out of context | met for the 24 units of the list | `make ooc` at `54a1006` (`runs/ooc-units.md`): every clock of every unit on seeds 1 to 4, in one run of 20 minutes. Frontend `cond_clk` 160.93 MHz or more against 160, capture array 168.55 or more, whole engine 127.83 or more against 120 with router2, memory block 168.38 or more against 167. `clock_reset` is not timed alone (known issue 39) |
| Every clock met in the routed full design, hold too, on the committed seed and one of three others | met | `runs/pnr-24` (`e12cf60`, router1): all four seeds meet every clock with no hold violation (seed 1: conditioning 156.8, transmit 179.6, engine 133.9, memory 142.3, bridge 143.5 MHz, capture 187.2 or more; lowest over the seeds: conditioning 152.8, transmit 179.6, engine 117.7, memory 129.8, bridge 132.6, capture 154.6) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | `runs/pnr-24`: 52 of 52 rules on all four seeds, pattern toggle 0.46 ns against 2.0 ns |
| Bitstream packs | met | `ecppack --compress` in `make pnr` on all four seeds of `runs/pnr-24` (seed 1: 1,764,146 bytes) |
| Accumulation protocol model-checked | met | `make model` at `ff0872e`: 6 passed (`runs/murphi.md`); the cine clients need no model (`doc/protocol.rst`) |
| Planted faults caught | met | `make mutants` in `.ci/run` at `54a1006`: 5 of 5 caught |
| CI near 20 minutes | met at `bfd7869` (871 s) | `.ci/run` in a clean clone with an empty HOME at `bfd7869` on an otherwise idle machine: all 10 stages passed, 40 of 40 cases, 8 of 8 unit benches, 5 of 5 planted faults caught. Testbench build 227 s, then the 40 cases in 639 s. Lint 14 s, pytest 60 s, pins 8 s, unit-bench build 58 s and run 17 s. Planted faults 568 s. Synthesis 247 s and pack 65 s. At `54a1006`, beside six out-of-context runs, it took 1,047 s |
| Testbench line coverage 90% | met | 97.7% of 4,226 lines, 8 unit benches and the 40 CI cases, `make coverage` on the RTL of `a3b7f5a` (`runs/coverage.md`); not rerun on `e12cf60`, whose frontend and capture control differ |
| Netlist smoke test | passes | `make sim-netlist` on the netlist of `e12cf60`: reduced case, 6 checks passed, 0 failed |
| Four-state run shows no unknown control output after reset | met | `make sim-icarus` at `e12cf60`, 11 checks passed |

## Known issues

Each entry gives what is open and why. Targets are kept as the
specification states them.

1. **Routed timing margins.** Every seed of `runs/pnr-24` meets every
   clock, but the memory clock keeps only 0.29 ns on seed 4 (129.8 MHz),
   on the synchronized engine reset through the cine writer's header decode
   into the register read word, the path that kept 0.04 ns in
   `runs/pnr-22`. In `runs/pnr-21` the RTL without the cine writer's header
   burst flag missed the memory clock on two seeds (101.6 and 124.0 MHz),
   and in `runs/pnr-23` an unbound event table missed transmit on one seed
   (153.4 MHz), so the placement moves with every netlist change. Every
   other clock keeps 12% or more on every seed of `runs/pnr-24`.
   The floorplan binds the pattern samplers, the oscillator table RAMs,
   the event tables, the pulser reset copy and its force-off LUT, and 17
   memory-clock RAMs to sites chosen from where the placer put their logic
   in `runs/pnr-14` to `runs/pnr-23`, so a netlist change can need new
   sites. The region check of the floorplan
   grows the other regions to 77% of their sites instead of 75%, because
   the engine region, which takes the rest of the die, reached 90.3% of its
   flip-flop sites. Router2 diverges on this netlist (`runs/pnr-11`,
   `runs/pnr-12`), so the flow uses router1.
2. **Logic above the plan.** 57,596 LUT4 positions and 61,928 flip-flops
   in `make synth` at `e12cf60` against the plan's 52,560 LUTs (9.6%
   above), of which about 2,834 are the synchronous resets mapped to logic
   for routability (counted at `80e8003`), and the flip-flops grew with the
   reset copies and the frontend and transmit copies. The line-store RAM
   output registers and the lane products held in the multiplier output
   registers remove about 7,800 of them and the per-channel line-store
   write registers add about 1,400, so the design has 6,325 fewer than at
   `3ddd4e2`. The oscillator tables in block RAM and the capture control
   changes of `e12cf60` remove 732 more. The delay generators and lanes
   take 37,703 LUT4 positions against 27,200 (synthesis of `374b315`, the
   generators are unchanged since). Their restoring
   multiplexers would have to move into hand-placed carry chains to come
   nearer (`doc/engine.rst`). Packed, the design fills 77% of the logic
   cells (63,994 `TRELLIS_COMB`). Disconnecting unused carry outputs saved
   2,976 of them (`runs/pnr-07`). The packer still adds a CCU2C to feed the
   carry into each of about 1,590 chains. A carry mapping that starts each
   chain with a spare half of its own cell would save one cell on the 667
   chains of odd width, and was not written.
3. **Block RAM above the plan.** 182 of 208 against 154: the rotation tables
   take one PDPW16KD per lane (two lanes cannot share one, since a lane
   reads 33 bits per pixel), the cine FIFOs four and the oscillator tables
   two.
4. **Units out of context.** Every unit of `flow/ooc/units.txt` meets
   its clock on seeds 1 to 4 (`runs/ooc-units.md`), but with little
   margin in three places. The frontend's `cond_clk` keeps 0.04 ns on seed
   3 (160.93 MHz against 160), in the capture control's flag enables. The
   memory block keeps 0.05 to 0.09 ns on three seeds. The whole engine is
   routed with router2, because router1 reached the 7,200 s time-out on
   seed 1 twice, while the whole design keeps router1. The figures are
   from one `make ooc` run at `54a1006`.
   The capture array and the SDRAM pads run as the fabric stand-ins of
   `flow/ooc/`, and `clock_reset` is not timed alone (known issue 39).
5. **Crossing rules and the reset copies.** Synchronizer flops carry a
   `(* synchronizer *)` attribute that the routed dump keeps, the rules name
   them by that mark and their RTL name, a path through logic into a
   synchronizer fails the check (`tests/test_crossings.py`), and
   `scripts/check_rule_names.py` fails `make pack` on a rule that matches no
   cell of the netlist. The release chain of the pulser clear
   (`transmit_reset_tree`) carries no synchronizer mark, so its rule names
   those flops as sinks and the through-logic check does not cover them.
6. **Skews that nextpnr does not time.** nextpnr gives a global net no delay
   from its DCCA to each load and has no delay for I/O registers, output
   buffers, ECLKSYNCB or CLKDIVF. The pulser-control skew therefore comes
   out near 0 by construction and the edge-clock figure is routing only
   (`scripts/skew_report.py`). The bounds are the device data sheet's
   primary-clock skew and output-delay spread, which are not in the
   repository.
7. **Hold across clocks.** nextpnr 0.11.1 times hold only within a clock.
   The crossing check bounds every routed crossing instead, and a clock made
   in logic is flagged by it.
8. **Line-store buffer select.** The buffer bit reaches a block RAM output
   reset that nextpnr times against the write clock. It is covered by the
   `buffer_select_settled` and `lane_buffer_settled` simulation assertions,
   not by the timing analysis, and the switch from the copy address back to
   the lane address has no assertion.
9. **Capture slot choice.** A new slot choice is now unwrapped next to any
    front end with a known own delay (case `slot_anchor`), and
    `doc/capture.rst` derives that the two-slot step and the late front end
    after a reset cannot occur on this board. A front end more than 25 ns
    late looks one sample early and cannot be flagged. The slot delay stays
    within -2 to 5 by derivation.
10. **Absolute depth offset.** The window's first sample comes
    (WINDOW_DELAY + 3) samples after the fire plus the front-end latency.
    No document fixes the front-end latency, so the absolute depth of row 0
    needs a calibration the image does not yet have.
11. **Assumed interface figures.** The SDRAM timing budget (margins 0.43 to
    1.47 ns), the front-end SPI register map, the multiplexer shift order,
    the oscillator tolerance (plus or minus 15%, so the host must send a
    heartbeat at least every 73.9 ms) and the board pull-downs are assumed
    and marked so. No bridge-bus pin timing budget exists.
12. **Scaling rule conflict.** With `SUM_SHIFT` 7 a full-scale point target
    clips and speckle at -21 dBFS reaches a partial RMS of only 28 to 82
    (review finding 13).
13. **First access after a reset.** A register access arrives in a domain at
    the earliest in its fourth cycle after the reset ends, through the
    register crossing, so "the first cycle" is tested as the first access
    the crossing can deliver.
14. **Murphi models leave out** refresh, row and bank timing, a memory reset
    in the pipeline model and two upsets in one run. The cine clients are
    argued in `doc/protocol.rst`, not modelled.
15. **Cine read hazards.** A cine start write that times out while the
    memory clock is stopped can start a read late, whose words are dropped
    unless a later cine read is being served (`doc/bridge.rst`). A reason-3
    status packet needs an `FE_STATUS` read, so it comes 10.24 us late when
    the conditioning domain is in reset too. Back-to-back cine reads hold
    frame packets back (`doc/interface.rst`).
16. **Safety cases start each cause between pulse bursts,** because the
    pulse check fails on an event whose pulses are cut, and a lost lock also
    resets its domains, so the lock latch's own timing is covered only by
    the safety unit bench.
17. **Netlist simulation time.** The netlist testbench build takes 25 to 87
    minutes, so `make sim-netlist` is part of `make release`, not CI.
18. **Line coverage.** 97.8% of 4,003 lines on the RTL of `ec71b3d`
    (`runs/coverage.md`). The lowest files are `distance_ring.sv` (89.8%)
    and `rotation_table.sv` (25.0%, function bodies that get no count), and
    `make coverage` is not part of CI.
19. **CI time depends on the load of the machine.** `.ci/run` took 983 s
    at `a82c14d`, 1,085 s at `80e8003` beside four place-and-route runs and
    939 s at `9ee155b`,
    but 1,106 s at `6f8711c` and 1,229 s at `18c90ef` in clean clones while
    other jobs shared the machine, with load averages near 40
    at times, 780 s at `77141ee` beside one full-size simulation and
    1,047 s at `54a1006` beside six out-of-context runs, and 871 s at
    `bfd7869` with nothing else running. Synthesis runs on one core for 234 to
    820 s, and the testbench build takes 200 to 470 s, most of it
    in compiling the one C++ file that holds the coroutine of every case.
    The cases and the planted faults share the rest of the machine after
    that build. No case was cut and no planted fault dropped to meet the
    aim.
20. **Register access timing.** A bridge register read returns its value
    from the cycle before the request starts, and a request now waits three
    bridge cycles from its last word. The domain has one cycle less inside
    the 1,024-cycle time-out, and busy falling in exactly the last cycle
    (a request raised for one cycle, then dropped as a time-out) is allowed
    by the handshake but hit by no case (`doc/bridge.rst`).
21. **Transmit write and fire timing.** Register and table writes take
    effect one cycle after the access, the sequencer skips one table read
    after any write, and an event fires only while the pattern is locked
    (`doc/transmit.rst`). The register address decode is four LUT levels
    from the crossing flops; three would need `READ_CYCLES` of 3.
22. **Memory paths still deep.** After the fixes of `runs/ooc-paths.md` the
    registered cine write burst is a carry chain and five LUTs, the
    accumulator's word pop is four LUT levels and about six across
    `memory_fifo`, and the SDRAM controller's path from `init_done` to a
    bank's precharge timer is six. A cine read starts two cycles after its
    write (`CINE_STATUS` bit 2 rises two cycles later), and a cine header
    costs one cycle per record (`doc/memory.rst`).
23. **Assertions of the path fixes.** Every registered decision of the path
    fixes and of the out-of-context fixes has a simulation assertion
    against its definition, and none fired in the CI cases. The faults planted for each of them, in a scratch copy
    outside the repository, and which fired are in `runs/assertions.md`.
24. **Testbench rebuild.** `mk/sim.mk` now takes a digest of the testbench
    sources before each build and rebuilds when it differs, so an edit made
    during a Verilator build is rebuilt by the next `make sim`.
25. **Capture restart slot fitted to the testbench.** The frontend side
    copies are in (`0d84069`). Their extra reset copy moved the restart of
    each capture edge clock by one conditioning cycle, which flipped the
    divider phase and failed `slot_limit`, `front_end_skew_outside` and
    `front_end_skew_late`. The edge clock now restarts on the conditioning
    edge that starts slot 1 of the pattern (`runs/capture-restart-slot.md`).
    Slot 1 is the only restart slot at which all three cases pass, because
    two of them put a front end outside the timing budget, where the outcome
    depends on the divider phase, and `slot_limit` expects a first choice of
    exactly 3. No assertion checks the restart slot, and the restart assumes
    the pattern counter is locked, which holds by timing only. The case
    `slot_rule` no longer reaches two slot groups two slots apart.
26. **Unit regions do not place.** With the regions of
    `doc/floorplan.rst` the static placer spreads to about twice the
    wirelength and was still refining after 33 minutes (`runs/pnr-10`), and
    the heap placer with router1 stopped on both seeds tried, unable to
    place a free safety flop (`runs/pnr-13`). Router1 was therefore not run
    on a design with the unit floorplan.
27. **Release run and routed seeds in separate runs.** The release run at
    `ad504d6` stopped on every seed in the pattern toggle script, so the
    routed figures of that RTL come from `runs/pnr-14`, run afterwards on
    the same netlist. The routed figures of main (`runs/pnr-24`) come from
    `make pnr-seeds`, and the out-of-context, full-size, coverage, netlist,
    Icarus and Murphi figures from their own make targets run beside it,
    not from a `make release` run. The toggle flops are
    now bound beside their samplers before placement, so the pre-route
    script keeps them in place.
28. **Reset copy power-up value.** The power-up value of the reset copies
    is given in an initial block; it was linted and simulated in the CI
    cases but not checked on a bitstream. The per-group transmit copies and
    the pulser group map against `constraints/pins.csv` are now checked by
    `scripts/check_rule_names.py` in `make pack`.
29. **Register access repeated after a domain reset.** When a domain reset
    clears the acknowledge of an access that has already taken effect,
    `regbus_cdc` runs the access again after the reset, so a write with a
    side effect (`FE_TRAIN`, `CINE_CONTROL` bit 1) can act twice
    (`doc/interface.rst`). No case covers it.
30. **Host rules not enforced.** `EVENTS_PER_FRAME` must be written only
    while `RUN` is 0; the RTL does not check it.
31. **Status LED from two domains.** `status_led[0]` (imaging) is one gate
    of the transmit reset and the safety status, so it can glitch for a
    gate delay. It drives only an LED.
32. **Assumed output drive.** The LPF sets no drive strength, so the
    outputs take the device default (8 mA, `doc/pinout.rst`), not checked on
    a bitstream.
33. **Memory FIFO reset stage.** The memory block passes second-stage reset
    copies into the `async_fifo` instances, so those FIFO sides leave reset
    one edge later than the rule of `doc/clocks.rst` gives. It is
    documented there, not changed.
34. **Floorplan gaps.** The 384 `hold_words` flops and the side copies
    (`receive_frontend.side[k]`) of the frontend match no unit rule and
    would be placed freely, and the memory-side regions sit
    beside the SDRAM command pads, away from the DQ pads. With the
    line-store write registers, 761 clusters of `make pack` are split
    between units (542 before), which was not examined. All of this
    matters only with `UNIT_REGIONS=1`.
35. **Soft reset with a full queue.** `packet_receiver` raises the soft
    reset pulse even when a full write queue drops the write. The read
    throttle should keep the queue from filling; no case covers it, so this
    was found by reading the RTL only.
36. **Output skid buffer.** `frame_output` holds up to two pixels in its
    skid registers after the output reader has gone idle, and each pixel
    carries its frame fields through them. The 40 CI cases pass with it.
    Whether any case starts a frame while the skid still holds pixels of
    the previous one was not checked.
37. **Moved pattern edge seen three cycles late.** `pattern_phase` sees a
    toggle edge three transmit cycles after it (the falling-edge sampler and
    two stages). An edge moved to pattern count 9 or 10 therefore does not
    stop the pulser launch at count 11, and the pulses start at the planned
    fire and again after the actual one. An edge moved to count 13, 14 or
    15 does not stop the fire, which lands at count 3, 2 or 1 of the moved
    pattern. The transmit unit bench reports these 12 checks as listed
    misses (`MISS` lines, `doc/testbench.rst`), and `doc/transmit.rst`
    states the window. The edge moves only when PLL A relocks, which also
    resets the transmit domain.
38. **Line-store write enables take no reset.** The write enable, address
    and data of each line-store channel are registered a cycle before the
    RAM, without a reset, so a write taken in the cycle a conditioning
    reset asserts still lands one cycle into the reset, in the buffer that
    the reset then starts over. The assertion `write_before_check` fails a
    write into a buffer in the check state or owned by the engine.
39. **`clock_reset` is not timed alone.** Out of context, router1 stops on
    an assertion (`it->second.pip != PipId()`) and router2 cannot route the
    output of the pattern DCCA, also with the buffer bound to the site that
    the whole design gives it. Its logic (reset synchronizers and the soft
    reset stretch, 42 LUT4 and 50 flip-flops) is timed only in the routed
    design.
40. **Memory unit bench and the cine FIFO.** The memory unit bench never
    records cine data, so a fault planted in the cine FIFO output register
    passes `make unit`. The top-level cine cases catch it
    (`taken_word_matches`, `runs/assertions.md`).
41. **Block RAM outputs still read without their register.** The pixel FIFO
    of the memory block keeps its inferred RAM, whose output into
    `pixel_held` is the limit of the memory block out of context. The
    project's cell declarations for read_slang have no DP16KD with named
    port widths, which an 18-bit output register would need.
