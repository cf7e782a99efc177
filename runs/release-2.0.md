# Release 2.0 run

`make release` ran at `50512d6` in a fresh clone with an empty `build/`,
nothing uncommitted and an empty `HOME` (`env -i PATH=... HOME=<empty
folder> TMPDIR=/tmp nice -n 10 make release`), the two full-size cases
reniced to -2 once they started. The 17 stages ran side by side in the lanes
of `RELEASE_LANES` on one 15-core machine, beside a few other runs, so each
wall time includes the load of the others (load average near 60 for the
first hour).

The run passed 16 of 17 stages, the longest of them sim-full in 9,185 s, and ended
with `make release` failing. `make ooc` failed on one clock of one unit: the whole engine out of context reached 115.73 MHz on seed 4 against
120 (134.95, 138.77 and 136.91 MHz on seeds 1 to 3). Every other unit and
clock of the list passed on every seed. The cause was the pass-over decision
of the curved geometry in the engine control's event-start logic, and the
fix (`76a5066`, the decision registered with the event's fields) brings
seed 4 to 125.91 MHz and every seed above 120 (`runs/ooc-units.md`, Engine
with the curved geometry). Release 2.0 therefore still needs a run of its
own on a commit with the fix.

| Stage | Result | Wall time | Figures |
| --- | --- | --- | --- |
| lint | pass | 21 s | Verilator `--lint-only -Wall`, clean |
| pytest | pass | 93 s | 221 tests passed |
| pins | pass | 7 s | 13 passed |
| unit-build, unit | pass | 304 s, 62 s | 9 of 9 unit benches (the transmit bench with its 12 listed misses), the engine bench 551 checks in both geometries |
| sim-build | pass | 394 s | Verilator testbench build |
| sim-ci | pass | 3,072 s | 51 of 51 top-level cases, the 7 curved cases among them |
| mutants | pass | 2,502 s | 6 of 6 planted faults caught; row 6, in the start unit's step offset, by the engine bench on `curved_sources` |
| synth | pass | 314 s | 27,841 LUT4 and 13,358 CCU2C (54,557 LUT4 positions), 61,435 flip-flops, 12 DP16KD and 172 PDPW16KD, 114 MULT18X18D, 7 of 7 utilization checks; delay generation logic 17,577 positions against 21,020 at release 1.1 |
| pack | pass | 49 s | every rule name matches the netlist |
| model | pass | 128 s | 6 of 6 Murphi runs |
| sim-icarus | pass | 95 s | 11 checks, no unknown control output |
| pnr-seeds | pass | 4,127 s | all four seeds meet every clock, 0 of 6 post-route steps failed on each |
| ooc | **fail** | 3,732 s | 24 of 25 units on seeds 1 to 4; engine seed 4 at 115.73 MHz against 120 |
| sim-netlist | pass | 2,113 s | reduced case on the netlist, 6 checks passed |
| coverage | pass | 5,000 s | 97.5% of the RTL lines, at least 90% required |
| sim-full | pass | 9,185 s | linear `full_cine` and curved `full_curved_cine` side by side, each three full-size frames of 33.3328 ms, no event held back, 510 checks, two cine reads |

```
ooc: FAILED engine seed 4: clk 115.73 misses 120 MHz
ooc: 1 faults in 25 units
---- stage sim-full: pass in 9185 s
---- stage ooc: fail in 3732 s
stages: 16 passed, 1 failed
```

## Full-size runs

Both cases ran 52 events: three frames at 30 frames a second with the cine
loop recording, then two host reads of the loop.

| Figure (frame 2) | Linear `full_cine` | Curved `full_curved_cine` |
| --- | ---: | ---: |
| Frame period | 33.3328 ms | 33.3328 ms |
| Events held back | 0 | 0 |
| Accumulation | 365.7 MB/s | 365.7 MB/s |
| Cine write | 62.9 MB/s | 62.9 MB/s |
| Output | 11.9 MB/s | 12.1 MB/s |
| Total, memory busy | 440.5 MB/s, 44.0% | 440.7 MB/s, 44.1% |
| Frames compared bit-exact | 3 of 3 | 3 of 3 |
| Checks | 510 passed | 510 passed |

The curved case uses the `full_curved` configuration (192 x 512 sector,
`IMG_DZ` 28, targets at 20, 40 and 60 mm and speckle), whose table of 383
entries is written with the rest of its registers before `RUN`.

## Routed seeds

Router1, static placer, `UNIT_REGIONS=0`, 1,568 to 2,109 s of routing per
seed. Fmax after routing in MHz. No log has a `Hold/min` line, the timing
check passes 12 of 12, the crossing check 52 of 52, the skew report 5 of 5
and the I/O report 19 of 19 rules on every seed, and every seed packs
(seed 1: 1,790,123 bytes).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | 144.8 or more | 132.2 or more | 136.2 or more | 150.3 or more |
| conditioning | 120 | 133.6 | 131.0 | 132.6 | 139.7 |
| transmit | 160 | 191.6 | 179.3 | 195.5 | 166.9 |
| engine | 90 | 121.4 | 101.2 | 93.3 | 106.5 |
| memory | 125 | 144.5 | 141.0 | 141.8 | 140.8 |
| bridge | 100 | 129.6 | 127.4 | 141.6 | 118.6 |
| safety | 2.42 | 143.9 | 161.8 | 161.5 | 152.7 |

The engine keeps 3.6% above its clock on seed 3. Its worst path there runs
from lane 29's broadcast word register at (74,75) to the staging RAM of that
lane's delay generator, placed at (39,44), and on to the step-offset adder
at (87,90): 3.52 ns and 4.59 ns of routing around one LUT. The placer does
not keep a generator's distributed RAM beside the rest of it. In
`runs/pnr-26`, on the RTL before the timing registers of the start unit and
control, the lowest engine figure was 113.1 MHz.

## I/O budgets from the routed files

`scripts/io_report.py` recomputed the bridge and front-end budgets from the
routed dump of each seed, with the tap delay assumed at 25 ps plus or minus
15%. All four seeds give the same figures:

    Edge                     Pin              Taps  Launch  Flight  Capture  Su/Hd  Margin
    bridge input setup       bridge_data[0]    110   7.000   0.800    8.213  0.317   0.096
    bridge input hold        bridge_data[0]    110   1.000   0.400    1.035  0.258   0.107
    front-end capture setup  fe_data_p[0]       18  -0.989   0.050   -0.217  0.284   0.438
    front-end capture hold   fe_data_p[0]       18   0.989  -0.050    0.418  0.098   0.423

## Out of context

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | |
| --- | --- | ---: | ---: | ---: | ---: | ---: | --- |
| engine | `clk` | 120 | 134.95 | 138.77 | 136.91 | 115.73 | fail |
| delay_generator | `clk` | 120 | 214.78 | 224.01 | 219.01 | 221.14 | pass |
| start_unit | `clk` | 120 | 153.92 | 152.88 | 150.94 | 151.63 | pass |
| engine_control | `clk` | 120 | 178.32 | 183.15 | 177.02 | 164.18 | pass |
| transmit_distance | `clk` | 120 | 184.16 | 188.93 | 182.52 | 175.59 | pass |
| frontend | `cond_clk` | 160 | 164.74 | 163.05 | 160.93 | 171.26 | pass |
| memory | `clk` | 167 | 180.41 | 167.17 | 173.73 | 171.03 | pass |

The other units of `flow/ooc/units.txt` pass on every seed with the figures
of the stage log.

![placement, seed 1](release-2.0-placement-seed1.png)
