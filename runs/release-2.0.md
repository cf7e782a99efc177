# Release 2.0 run

`make release` ran at `ff5f214` in a fresh clone on a new machine, with an
empty `build/`, nothing uncommitted and an empty `HOME` (`env
HOME=<empty folder> TMPDIR=/tmp PYTHONDONTWRITEBYTECODE=1 make release`),
the two full-size cases reniced to -2 once they started. The 17 stages ran
side by side in the lanes of `RELEASE_LANES` on one 15-core machine, so
each wall time includes the load of the other stages (load average near 60
in the first hour). A clean-clone `.ci/run` of the same commit ran beside
it from its 59th to its 113th minute.

The run passed 17 of 17 stages in 2 h 25 min (16:05 to 18:30), the longest of them
sim-full in 8,324 s, and the stage runner closed on `stages: 17 passed,
0 failed`. This is the release 2.0 run. The four earlier runs of release
2.0, which each failed one stage, are at the end with their causes and
fixes.

| Stage | Result | Wall time | Figures |
| --- | --- | --- | --- |
| lint | pass | 19 s | Verilator `--lint-only -Wall`, clean |
| sim-icarus | pass | 79 s | 11 checks, no unknown control output |
| pytest | pass | 95 s | 224 tests passed |
| pins | pass | 9 s | 13 passed |
| model | pass | 119 s | 6 of 6 Murphi runs |
| synth | pass | 327 s | 27,933 LUT4 and 13,361 CCU2C (54,655 LUT4 positions), 63,736 flip-flops, 988 distributed RAMs, 12 DP16KD and 172 PDPW16KD, 114 MULT18X18D, 7 of 7 utilization checks; delay generation logic 17,564 positions against 21,020 at release 1.1 (-16.4%), 22,604 against 23,324 with distributed RAM (-3.1%) |
| pack | pass | 50 s | every rule name matches the netlist |
| sim-build | pass | 383 s | Verilator testbench build |
| unit-build, unit | pass | 295 s, 38 s | 9 of 9 unit benches (the transmit bench with its 12 listed misses), the engine bench 551 checks in both geometries |
| mutants | pass | 1,651 s | 6 of 6 planted faults caught; row 6, in the start unit's step offset, by the engine bench |
| sim-ci | pass | 2,098 s | 51 of 51 top-level cases, the 7 curved cases among them |
| ooc | pass | 2,700 s | every clock of the 25 units met its target on seeds 1 to 4 |
| pnr-seeds | pass | 2,559 s | all four seeds meet every clock, 0 of 6 post-route steps failed on each |
| sim-netlist | pass | 4,393 s | reduced case on the netlist, 6 checks passed |
| coverage | pass | 4,389 s | 97.5% of the RTL lines, at least 90% required |
| sim-full | pass | 8,324 s | linear `full_cine` and curved `full_curved_cine` side by side, each three full-size frames of 33.3328 ms, no event held back, 510 checks, two cine reads |

```
---- stage sim-netlist: pass in 4393 s
---- stage sim-icarus: pass in 79 s
---- stage model: pass in 119 s
---- stage pnr-seeds: pass in 2559 s
---- stage ooc: pass in 2700 s
stages: 17 passed, 0 failed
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
| Output | 11.8 MB/s | 12.1 MB/s |
| Total, memory busy | 440.4 MB/s, 44.0% | 440.7 MB/s, 44.1% |
| Frames compared bit-exact | 3 of 3 | 3 of 3 |
| Checks | 510 passed | 510 passed |

The curved case uses the `full_curved` configuration (192 x 512 sector,
`IMG_DZ` 28, targets at 20, 40 and 60 mm and speckle), whose table of 383
entries is written with the rest of its registers before `RUN`.

## Routed seeds

Router1, static placer, `UNIT_REGIONS=0`, 1,061 to 1,319 s of routing per
seed. Fmax after routing in MHz. No log has a `Hold/min` line, the timing
check passes 12 of 12, the crossing check 52 of 52, the skew report 5 of 5
and the I/O report 19 of 19 rules on every seed, and every seed packs
(seed 1: 1,782,768 bytes). On every seed `scripts/bridge_clock_route.py`
locked the bridge clock's route from its pad to X67/Y0/TDCC1: 9 pips,
574 ps.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | ---: | ---: | ---: | ---: |
| capture (lowest of 4 dividers) | 90 | 163.19 | 152.93 | 153.87 | 156.99 |
| conditioning | 120 | 143.37 | 148.08 | 148.15 | 151.56 |
| transmit | 160 | 161.84 | 169.66 | 173.19 | 163.16 |
| engine | 90 | 119.88 | 123.64 | 119.65 | 117.51 |
| memory | 125 | 159.29 | 147.41 | 149.01 | 137.93 |
| bridge | 100 | 143.00 | 152.77 | 148.96 | 138.08 |
| safety | 2.42 | 129.05 | 139.47 | 144.13 | 139.30 |

The engine keeps 31% or more above its clock on every seed (85.75 MHz on
seed 4 of the run at `67adca3`, 117.51 MHz now), the registered staging
RAM read having taken away the path that set its figure. Transmit keeps the
least: 1.1% on seed 1 (161.84 MHz against 160.03). Its worst path there
starts at a flop of the sequencer's fire decision placed at (65,86), near
the bottom of the die, and runs 4.33 ns to the pulser timers at (66,5)
under the top edge, then through three LUTs: 0.94 ns of logic and 5.24 ns
of routing. The floorplan does not bind that flop.

    Info: 0.94 ns logic, 5.24 ns routing
    Info: Max frequency for clock '$glbnet$domain_clk[1]': 161.84 MHz (PASS at 160.03 MHz)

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

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | ---: | ---: | ---: | ---: | ---: |
| engine | `clk` | 120 | 142.29 | 121.29 | 137.55 | 144.63 |
| delay_generator | `clk` | 120 | 223.61 | 223.96 | 224.67 | 221.98 |
| start_unit | `clk` | 120 | 153.92 | 152.88 | 150.94 | 151.63 |
| engine_control | `clk` | 120 | 176.65 | 182.78 | 183.52 | 185.77 |
| transmit_distance | `clk` | 120 | 184.16 | 188.93 | 182.52 | 175.59 |
| frontend | `cond_clk` | 160 | 164.74 | 163.05 | 160.93 | 171.26 |
| memory | `clk` | 167 | 180.41 | 167.17 | 173.73 | 171.03 |
| frame_output | `clk` | 167 | 180.47 | 180.05 | 178.95 | 176.52 |
| transmit | `clk` | 213.4 | 258.33 | 275.03 | 277.47 | 244.62 |

The whole engine keeps the least of the units of the engine clock, 1.1% on
seed 2. The other units of `flow/ooc/units.txt` pass on every seed with the
figures of the stage log.

![placement, release 2.0 seed 1](release-2.0-placement-seed1.png)

## Earlier runs of release 2.0

### Run at `67adca3`: pnr-seeds failed on seeds 1 and 4

`make release` in a fresh clone of `67adca3` with an empty `build/` and an
empty `HOME`, the first routed run of the fixes of `5fe0d8d`. Thirteen
stages passed; `make pnr-seeds` failed, and sim-netlist, coverage and
sim-full were stopped unfinished once it had, so that the fixes could run.
The routed files were not kept, so this run has no placement picture; the
figures are from its stage and nextpnr logs.

| Stage | Result | Wall time |
| --- | --- | ---: |
| lint, sim-icarus, pytest, pins | pass | 21, 78, 85, 13 s |
| model | pass | 127 s, rumur installed by `make model` |
| synth, pack | pass | 311, 46 s |
| sim-build, unit-build, unit | pass | 384, 282, 41 s |
| mutants | pass | 2,290 s |
| sim-ci | pass | 2,769 s |
| ooc | pass | 3,644 s |
| pnr-seeds | **fail** | 4,167 s |
| sim-netlist, coverage, sim-full | stopped | not finished |

Routed figures in MHz (the capture dividers were not taken from the logs):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: | ---: |
| conditioning | 120 | 150.65 | 138.27 | 143.45 | 147.36 |
| transmit | 160 | 177.90 | 177.21 | 177.97 | 167.73 |
| engine | 90 | 108.74 | 121.52 | 109.76 | **85.75** |
| memory | 125 | 135.19 | 129.53 | 135.78 | 138.18 |
| bridge | 100 | 151.29 | 133.32 | 129.57 | 141.74 |
| safety | 2.42 | 138.03 | 152.07 | 141.16 | 136.57 |

The two fixes of `5fe0d8d` held: transmit kept 4.8% and memory 3.6% on
their lowest seeds, against misses of 158.81 and 120.98 MHz at `fbcb0b9`.
Every seed passed the crossing check (52 of 52) and the skew report (5 of
5). Two new faults failed the stage:

- Seed 4, engine, 11.66 ns against 11.11: lane 27's broadcast word register
  at (97,83) addressed a staging RAM of its delay generator at (56,32),
  whose output ran on through two LUTs and the aperture compare's carry
  chain into `in_aperture` at (109,85); 1.29 ns of logic and 10.37 ns of
  routing. The 26 staging RAMs of that generator lay spread over 45 by 53
  tiles, while its other 1,087 cells had their centre at (110,86).
- Seed 1, I/O report: bridge input hold margin -0.265 ns (setup 0.468).
  Router1 routed `bridge_clk` from its pad to its DCCA in 946 ps instead of
  the 574 ps of the other seeds, through general routing, and the capture
  moved by 0.372 ns.

```
ERROR: Max frequency for clock '$glbnet$domain_clk[2]': 85.75 MHz (FAIL at 90.00 MHz)
    bridge input hold        bridge_data[0]    110   1.000   0.400    1.407  0.258  -0.265
io: FAIL, bridge input hold margin -0.265 ns at bridge_data[0] is not positive
```

Fix (`ff5f214`): each lane copies the staging RAM column address from the
root of the broadcast one cycle before its word and the generator registers
the read (`staging_read_early`, `runs/assertions.md`), and
`scripts/bridge_clock_route.py` binds and locks the 574 ps route of the
bridge clock before router1 runs.

### Run at `5fe0d8d`: model stage failed, run stopped

`make release` in a fresh clone of `5fe0d8d` on a new machine failed its
model stage after 5 s, because rumur was not installed
(`model: rumur is not installed`, 0 passed, 1 failed). The run was stopped
after ten minutes with lint, sim-icarus, pytest, pins, synth, pack,
sim-build, unit-build and unit passed. `67adca3` makes `make model` install
rumur with apt-get when it is missing and the user is root, and changes
nothing else, so the synthesized netlist of the run above is the one of
`5fe0d8d`.

### Run at `fbcb0b9`: pnr-seeds failed on seed 3

`make release` in a fresh clone of `fbcb0b9` with an empty `build/` and an
empty `HOME`. Fifteen stages passed; `make pnr-seeds` failed on seed 3, and
the full-size stage was stopped unfinished after about 1 h 50 min so that
the fix could run. The routed files of this run were not kept, so it has no
placement picture; the figures below are from its stage and nextpnr logs.

| Stage | Result | Wall time |
| --- | --- | ---: |
| lint, sim-icarus, pytest, pins | pass | 13, 52, 65, 7 s |
| model | pass | 96 s |
| synth, pack | pass | 229, 55 s |
| sim-build, unit-build, unit | pass | 332, 250, 30 s |
| mutants | pass | 1,603 s |
| sim-ci | pass | 1,994 s |
| ooc | pass | 2,649 s, every unit on seeds 1 to 4; engine 132.98, 135.57, 142.82, 125.91 MHz |
| pnr-seeds | **fail** | 3,472 s |
| sim-netlist | pass | 1,921 s |
| coverage | pass | 3,786 s, 97.5% |
| sim-full | stopped | not finished |

Lowest routed figure of each clock in MHz (capture: lowest of its four
dividers). Every seed passed the crossing check (52 of 52) and the skew
report (5 of 5); seed 3's timing check passed 10 of 12.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: | ---: |
| capture | 90 | 144.59 | 152.11 | 168.86 | 172.41 |
| conditioning | 120 | 144.13 | 131.80 | 153.02 | 141.88 |
| transmit | 160 | 171.59 | 169.61 | **158.81** | 174.98 |
| engine | 90 | 104.87 | 115.59 | 120.02 | 108.08 |
| memory | 125 | 140.21 | 134.32 | **120.98** | 146.91 |
| bridge | 100 | 145.33 | 141.42 | 145.29 | 147.51 |
| safety | 2.42 | 142.25 | 144.63 | 130.48 | 134.08 |

Causes, read from the critical paths of seed 3:

- Transmit, slack -0.048 ns: from a register of the transmit domain's
  register crossing (`regbus_cdc.sv`, its access fields) at tile (67,27) to
  the address decode of the transmit sequencer at (73,68), 1.29 ns of logic
  and 5.00 ns of routing. Paths from the same crossing were the worst
  transmit paths on seeds 2 and 4 as well.
- Memory, slack -0.267 ns: the output reader's read of the last-row field
  from its distributed RAM, into the row compare and the read-issue logic,
  8.27 ns (1.65 ns logic, 6.61 ns routing). The same path was memory's
  worst on seed 1 (7.13 ns).

Fix (`5fe0d8d`): the transmit domain's crossing outputs pass one register
beside the sequencer (read latency 3 bridge cycles in that domain,
`doc/transmit.rst`), and the output reader compares rows against a copy of
the last row taken while it is idle, held by the `last_row_held` assertion
(`runs/assertions.md`, Held last row of the output reader). The
run at `67adca3` is the first routed run of that fix.

### Run at `50512d6`: ooc failed on engine seed 4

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

#### Full-size runs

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

#### Routed seeds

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

#### I/O budgets from the routed files

`scripts/io_report.py` recomputed the bridge and front-end budgets from the
routed dump of each seed, with the tap delay assumed at 25 ps plus or minus
15%. All four seeds give the same figures:

    Edge                     Pin              Taps  Launch  Flight  Capture  Su/Hd  Margin
    bridge input setup       bridge_data[0]    110   7.000   0.800    8.213  0.317   0.096
    bridge input hold        bridge_data[0]    110   1.000   0.400    1.035  0.258   0.107
    front-end capture setup  fe_data_p[0]       18  -0.989   0.050   -0.217  0.284   0.438
    front-end capture hold   fe_data_p[0]       18   0.989  -0.050    0.418  0.098   0.423

#### Out of context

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

![placement, seed 1 at 50512d6](release-2.0-50512d6-placement-seed1.png)
