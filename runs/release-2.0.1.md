# Release 2.0.1 run

`make release` ran at `a6066f2` in a fresh clone, with an empty `build/`,
nothing uncommitted and an empty `HOME` (`env -i PATH=... HOME=<empty
folder> make release`), on the machine of `runs/pnr-27`. A clean-clone `.ci/run` of `faf3580`,
which differs from `a6066f2` only in documents, ran beside the two
full-size cases from 10:29 and passed in 1,852 s. The 17 stages ran
side by side in the lanes of `RELEASE_LANES` on one 15-core machine, so each
wall time includes the load of the other stages. Release 2.0.1 keeps the
pins, floorplan and flow of release 2.0 and changes three things: the
transmit sequencer prepares an event again after any clear of `RUN` seen
since its preparation began, the register crossing marks a transmit write
done on the edge at which the sequencer writes, and the conditioning sends
the filled fields one cycle ahead of `filled_toggle`, whose field rule is
now 0 to 11.1 ns.

The run passed 17 of 17 stages in 2 h 56 min (08:27 to 11:23), the longest of
them sim-full in 10,248 s, and the stage runner closed on `stages: 17
passed, 0 failed`.

| Stage | Result | Wall time | Figures |
| --- | --- | --- | --- |
| lint | pass | 14 s | Verilator `--lint-only -Wall`, clean |
| sim-icarus | pass | 57 s | 11 checks, no unknown control output |
| pytest | pass | 69 s | 226 tests passed |
| pins | pass | 6 s | 13 passed |
| model | pass | 92 s | 6 of 6 Murphi runs |
| synth | pass | 236 s | 27,876 LUT4 and 13,360 CCU2C (54,596 LUT4 positions), 63,738 flip-flops, 7 of 7 utilization checks; delay generation logic 17,564 positions against 21,020 at release 1.1 (-16.4%), 22,604 against 23,324 with distributed RAM (-3.1%) |
| pack | pass | 46 s | every rule name matches the netlist |
| sim-build | pass | 335 s | Verilator testbench build |
| unit-build, unit | pass | 224 s, 22 s | 9 of 9 unit benches (the transmit bench with its 12 listed misses) |
| mutants | pass | 1,260 s | 6 of 6 planted faults caught |
| sim-ci | pass | 1,659 s | 53 of 53 top-level cases, `run_restart_mux` and `regbus_reset_transmit` among them |
| ooc | pass | 2,086 s | every clock of the 25 units met its target on seeds 1 to 4 |
| pnr-seeds | pass | 2,168 s | all four seeds meet every clock, 0 of 6 post-route steps failed on each |
| sim-netlist | pass | 4,164 s | reduced case on the netlist, 6 checks passed |
| coverage | pass | 4,471 s | 97.5% of the RTL lines, at least 90% required |
| sim-full | pass | 10,248 s | linear `full_cine` and curved `full_curved_cine` side by side, each three full-size frames of 33.3328 ms, no event held back, 510 checks, two cine reads |

```
---- stage sim-full: pass in 10248 s
---- stage coverage: pass in 4471 s
---- stage sim-netlist: pass in 4164 s
---- stage sim-icarus: pass in 57 s
---- stage model: pass in 92 s
---- stage pnr-seeds: pass in 2168 s
---- stage ooc: pass in 2086 s
stages: 17 passed, 0 failed
```

## Full-size runs

Both cases ran 52 events: three frames at 30 frames a second with the cine
loop recording, then two host reads of the loop. The figures are those of
release 2.0.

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

    tb: frame 2: memory busy 44.0 %, accumulation 365.7 MB/s (write 188.7, read 177.0), cine write 62.9 MB/s, output 11.8 MB/s, cine read 0.0 MB/s, total 440.4 MB/s
    check: pass case: frame 2: period 33.3328 ms, 33.3328 ms expected, 0 events held back, 48 records copied

## Routed seeds

Router1, static placer, `UNIT_REGIONS=0`, 903 to 1,053 s of routing per
seed. The placement and every figure below are the same as in
`runs/pnr-27`, which routed the same netlist at `bf10656` (the commits in
between change only the testbench, documents and records), so the picture
of that run stands for this one. No log has a `Hold/min` line, the timing
check passes 12 of 12, the crossing check 52 of 52, the skew report 5 of 5
and the I/O report 19 rules with no failure on every seed, and every seed
packs (seed 1: 1,785,366 bytes). On every seed
`scripts/bridge_clock_route.py` locked the bridge clock's route from its
pad to X67/Y0/TDCC1: 9 pips, 574 ps.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | ---: | ---: | ---: | ---: |
| capture (lowest of 4 dividers) | 90 | 167.93 | 169.32 | 136.30 | 174.83 |
| conditioning | 120 | 158.65 | 149.81 | 143.20 | 143.37 |
| transmit | 160 | 172.74 | 171.14 | 184.60 | 180.21 |
| engine | 90 | 115.66 | 130.29 | 117.67 | 124.15 |
| memory | 125 | 145.43 | 140.67 | 148.54 | 153.80 |
| bridge | 100 | 147.41 | 140.02 | 145.43 | 144.65 |
| safety | 2.42 | 146.31 | 155.50 | 137.31 | 144.97 |

The filled fields and their toggle, routed delay with logic:

| Rule | Bound ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| filled toggle | 0 to 11.1 | 0.83 | 0.80 | 0.57 | 0.64 |
| filled fields, 26 paths | 0 to 11.1 | 0.51 to 1.07 | 0.52 to 1.01 | 0.37 to 1.02 | 0.37 to 1.30 |

Transmit keeps 6.9% above its clock on its lowest seed (1.1% at release
2.0), the engine 28.5%, memory 12.5%. The worst paths of this run were not
examined.

## I/O budgets from the routed files

`scripts/io_report.py` recomputed the bridge and front-end budgets from the
routed dump of each seed, with the tap delay assumed at 25 ps plus or minus
15%. All four seeds give the figures of release 2.0:

    Edge                     Pin              Taps  Launch  Flight  Capture  Su/Hd  Margin
    bridge input setup       bridge_data[0]    110   7.000   0.800    8.213  0.317   0.096
    bridge input hold        bridge_data[0]    110   1.000   0.400    1.035  0.258   0.107
    front-end capture setup  fe_data_p[0]       18  -0.989   0.050   -0.217  0.284   0.438
    front-end capture hold   fe_data_p[0]       18   0.989  -0.050    0.418  0.098   0.423

## Out of context

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | ---: | ---: | ---: | ---: | ---: |
| engine | `clk` | 120 | 142.29 | 121.29 | 137.55 | 144.63 |
| frontend | `cond_clk` | 160 | 174.73 | 173.46 | 165.37 | 175.78 |
| memory | `clk` | 167 | 180.41 | 167.17 | 173.73 | 171.03 |
| transmit | `clk` | 213.4 | 270.64 | 271.44 | 280.27 | 274.42 |
| regbus_cdc | `s_clk` | 213.4 | 343.41 | 312.30 | 316.66 | 315.66 |

The engine units did not change and give the figures of release 2.0. The
whole engine keeps the least of the units of the engine clock, 1.1% on
seed 2. The other units of `flow/ooc/units.txt` pass on every seed with the
figures of the stage log.

![placement, pnr-27 seed 1, the same as this run's seed 1](pnr-27/placement-seed1.png)
