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
the floorplan is `scripts/floorplan.py` (block RAM placement of the 32 lanes),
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
| `make model` | Murphi models of the accumulation protocol (needs the rumur package) |
| `make sim-full` | full-size frames in Verilator with the cine loop recording |
| `make sim-icarus` | four-state smoke run in Icarus |
| `make sim-netlist` | reduced case on the synthesized netlist |
| `make coverage` | line coverage of the RTL over the unit benches and the CI cases |
| `make release` | every full-size run from a clean checkout |

`.ci/run` installs the Python packages it needs and calls `make test`.
Build outputs go to `build/`, which may be a link to a cache folder.

## Status

Figures below name the commit or run record they come from. The latest
routed record, `runs/pnr-04`, is of commit `917e0c9`. The register crossing
rework (`5057900`) and the fixes of that run's failing paths (`4456654`,
`d829e05`, `374b315`) came after it. They were simulated at `374b315` (7
unit benches, the 38 CI cases, `resets_bridge` and the four-state run, all
passed), but their place and route stalled on every seed within the
session (`runs/pnr-06`), so no routed figure exists for them. The flow maps
synchronous resets to logic.

| Requirement or target | State | Figure and source |
| --- | --- | --- |
| Full width: 36 LVDS pairs, 32 lanes, 128 line-store RAMs, 112 multipliers, two x32 SDRAMs | met | synthesis of `374b315`: 112 MULT18X18D, 32 IDDRX2F, 180 block RAMs, 3 EHXPLLL (`scripts/check_utilization.py`) |
| Logic about 52,600 LUTs (plan) | exceeded by 9.1% | 29,297 LUT4 + 14,022 CCU2C = 57,341 LUT4 positions (69%), 61,305 flip-flops, synthesis of `374b315` (`doc/specification.rst`, Budgets) |
| Block RAM 154 (plan) | exceeded | 180 of 208 (`doc/specification.rst`, Budgets) |
| Every port has its pin and I/O standard | met | 268 ports on 304 of 352 user pins, checked against the Trellis database (`make pins`) |
| Bit-exact against the model at every unit boundary | met in simulation | 7 of 7 unit benches and 39 of 39 top-level cases (`make unit`, `make sim-ci`) in the clean-clone `.ci/run` at `9ee155b` |
| 30 frames a second with the cine loop recording | met in simulation | three full-size frames of 33.3328 ms, no event held back, `runs/sim-full.md` |
| Memory traffic 377 + 63 + 12 = 452 of 700 MB/s | met in simulation | 365.7 + 62.9 + 11.8 = 440.4 MB/s, 44.0% busy, `runs/sim-full.md` |
| Cine loop: record, freeze, read while imaging, resume | met in simulation | nine cine cases in `make sim-ci`; two full-size reads in `runs/sim-full.md` |
| Units a third faster than their clocks out of context | met except the frontend | `runs/ooc-engine.md`, `runs/ooc-units.md`, `runs/capture-slot-rule.md`; see known issues |
| Every clock met in the routed full design, hold too, on the committed seed and one of three others | not met | `runs/pnr-04` (`917e0c9`): seeds 1, 2 and 4 routed with no hold violation and missed conditioning (best 116.4 of 120 MHz), transmit (143.0 of 160) and memory (104.8 of 125); seed 3 did not route; see known issue 1 and `runs/pnr-06` |
| Every clock crossing listed, synchronized and bounded in the routed delays | not met | `runs/pnr-04`: 2,722 routed crossing paths; the pattern toggle is under its 1.0 ns lower bound and register read data captured in the register master matches no rule (known issue 5) |
| Bitstream packs | met | `ecppack` on the routed seed 2 of `runs/pnr-04` (1,776,238 bytes, compressed); `make pnr` now packs every routed seed |
| Accumulation protocol model-checked | met | `make model`, 6 passed, `runs/murphi.md`; the cine clients need no model (`doc/protocol.rst`) |
| Planted faults caught | met | `make mutants` in the clean-clone `.ci/run` at `9ee155b`: 5 of 5 caught; at `6f8711c` they were caught by `reduced`, `registers`, the pin check, `cine_wrap` and `cine_reset_read` |
| CI near 20 minutes | met at `9ee155b` (939 s) | `.ci/run` in a clean clone with an empty HOME at `9ee155b`: all 10 stages passed, 39 of 39 cases, 5 of 5 planted faults caught. Testbench build 417 s, then the 39 cases in 518 s. Lint 9 s, pytest 88 s, pins 5 s, unit-bench build 84 s and run 8 s. Planted faults 492 s after both builds. Synthesis 681 s and pack 40 s. Earlier clean clones on a busier machine: 1,106 s at `6f8711c`, 1,229 s at `18c90ef`, 3,579 s at `9ef91e7` |
| Testbench line coverage 90% | met | 97.6% of 3,659 lines at `374b315`, unit benches and the 38 CI cases of that commit (`runs/coverage.md`) |
| Netlist smoke test | passes | `make sim-netlist` on the netlist of `0eab76d` synthesized with resets as flop inputs: reduced case, 6 checks, 0 failed; the netlist of the current flow was not simulated |
| Four-state run shows no unknown control output after reset | met | `make sim-icarus` at `374b315`, 11 checks |

## Known issues

Each entry gives what is open and why. Targets are kept as the
specification states them.

1. **Routed timing is not met.** Every routed run has missed it. The
   first place and route (`runs/pnr-01`, an older netlist at 85% of the
   logic cells) missed conditioning, transmit and memory. The netlist with
   the cine loop did not route at all (`runs/pnr-02`, `runs/pnr-03`), until
   the multipliers were floorplanned beside their lanes (`runs/pnr-04`,
   `917e0c9`). Seeds 1, 2 and 4 then routed in 32 to 46 minutes and missed
   conditioning (115.5, 116.4 and 106.8 of 120 MHz), transmit (132.8, 143.0
   and 131.4 of 160) and memory (104.8, 103.2 and 101.5 of 125); the bridge
   missed on seed 1 (95.1 of 100) and the engine met on all three. Seed 3
   did not route. The worst paths were a shifter placed at its pads far from
   the sequencer, the take enable crossing the die to the hold registers,
   and the cine FIFO block RAM output through the cine header decode, all
   fixed in `4456654` and `374b315`, and on other seeds the cine record
   check into the cine reader start (12 LUT levels), the cine data FIFO
   into the bridge stream and the event table write (8 LUT levels), which
   are not yet changed. The fixed RTL, `374b315`, did not route within the
   session: router1 stalled on seeds 1 to 3 with 97,000, 52,000 and 12,800
   arcs left after about 3,800 s, and seed 4 made no progress
   (`runs/pnr-06`). At 79% of the logic cells router1 routes some seeds and
   stalls on others, and small netlist changes move which; the region it
   keeps ripping up was not found.
2. **Logic above the plan.** 57,341 LUT4 positions at `374b315` against
   the plan's 52,560 (9.1% above), of which about 2,834 are the synchronous
   resets mapped to logic for routability. The delay generators and lanes
   together take 35,376 LUT4 positions against 27,200 (synthesis of
   `c486937`, whose engine is unchanged since). Their restoring
   multiplexers would have to move into hand-placed carry chains to come
   nearer (`doc/engine.rst`). Packed, the design fills 79% of the logic
   cells (66,628 `TRELLIS_COMB` at `917e0c9`).
3. **Block RAM above the plan.** 180 of 208 against 154: the rotation tables
   take one PDPW16KD per lane (two lanes cannot share one, since a lane
   reads 33 bits per pixel), and the cine FIFOs four.
4. **Frontend out of context.** With a stand-in capture array (the real one
   needs pins), the frontend reached 135.7 and 135.2 MHz on `cond_clk`
   against 160 MHz, and 103.4 and 102.3 MHz on the line-store read path of
   `engine_clk` against 120 MHz (`runs/ooc-units.md`). A per-slice copy of
   the window buffer gave 153.1 MHz on one seed. The memory block as a
   whole, `safety`, `pulser_outputs` and `sdram_pads` hold I/O registers and
   were not run alone; their units were.
5. **Crossing check findings.** On the routed seed 2 of `runs/pnr-04` the
   pattern toggle reached its two sampling flops in 0.52 and 0.79 ns, under
   the 1.0 ns lower bound that covers the skew of two global trees of PLL A
   (`doc/clocks.rst`). Three kept LUTs in front of the first flop of
   `pattern_phase` were tried, but read_slang does not see the `INIT`
   parameter of the Yosys `LUT4` cell, so the path is not yet lengthened.
   Register read data that the register master captures from a domain
   matched no rule, because Yosys names both the launching flops of the
   register crossing and the capturing flop after other nets; a rule that
   does not depend on those names is still to be written. The check
   therefore failed on every routed seed of that run.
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
9. **Capture slot choice.** With no front end staying in the set, a step of
    exactly two slots is taken upward, which can leave the labelling one
    sample off; just after a reset, a front end more than 13.9 ns late with
    the shorter gearing wait is taken as two slots early; a front end more
    than 25 ns late looks one sample early and cannot be flagged
    (`doc/capture.rst`). The slot delay stays within -2 to 5 by derivation.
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
18. **Line coverage.** 97.6% of 3,659 lines at `374b315` (`runs/coverage.md`).
    The lowest files are `distance_ring.sv` (89.8%) and
    `rotation_table.sv` (25.0%, function bodies that get no count), and
    `make coverage` is not part of CI.
19. **CI time depends on the load of the machine.** `.ci/run` took 939 s
    at `9ee155b`, but 1,106 s at `6f8711c` and 1,229 s at `18c90ef` in clean
    clones while other jobs shared the machine, with load averages near 40
    at times. No run was made on an idle machine. Synthesis runs on one core
    for 660 to 820 s, and the testbench build takes 400 to 470 s, most of it
    in compiling the one C++ file that holds the coroutine of every case.
    The cases and the planted faults share the rest of the machine after
    that build. No case was cut and no planted fault dropped to meet the
    aim.
