# Release 1.0 run

`make release` ran at `ad504d6` in a fresh clone of the repository with an
empty `build/`, nothing uncommitted and an empty `HOME`
(`env -i PATH=... HOME=<empty folder> make release`). The stages ran side by
side in the lanes of `RELEASE_LANES` on one 15-core machine, so each wall
time includes the load of the others. The run ended after 5,146 s with 15
stages passed and one failed:

| Stage | Result | Wall time | Figures |
| --- | --- | --- | --- |
| lint | pass | 8 s | Verilator `--lint-only -Wall`, clean |
| pytest | pass | 59 s | 151 tests passed |
| pins | pass | 7 s | 13 passed, the pin table and its planted bad tables |
| unit-build, unit | pass | 44 s, 16 s | 7 of 7 unit benches |
| sim-build | pass | 213 s | Verilator testbench build |
| sim-ci | pass | 626 s | 40 of 40 top-level cases |
| mutants | pass | 584 s | 5 of 5 planted faults caught |
| synth | pass | 336 s | 58,334 LUT4 positions, 68,259 flip-flops, 180 block RAMs, 7 of 7 utilization checks |
| pack | pass | 48 s | every rule name matches the netlist, 12 regions |
| model | pass | 102 s | 6 of 6 Murphi runs (`runs/murphi.md`) |
| sim-icarus | pass | 40 s | 11 checks, no unknown control output |
| sim-netlist | pass | 1,337 s | reduced case on the netlist of this flow, 6 checks passed |
| coverage | pass | 1,421 s | 97.6 % of 4,166 lines, 47 runs (`runs/coverage.md`) |
| sim-full | pass | 4,301 s | three full-size frames of 33.3328 ms, 440.5 MB/s, two cine reads, 506 checks (`runs/sim-full.md`) |
| pnr-seeds | **fail** | 1,562 s | every seed stopped before routing |

```
stage sim-full: passed in 4301 s
stage pnr-seeds: FAILED in 1562 s
stages: 15 passed, 1 failed
release: exit 2 after 5146 s
```

## The failed stage

Every seed placed and then stopped in `scripts/pattern_toggle.py`, which
moves each pattern toggle flop beside its sampler before routing and
failed when no free slice lay within four tiles:

```
pattern toggle: error: no legal site within 4 tiles of receive_frontend.pattern.toggle_half_TRELLIS_FF_Q at (71,49)
```

The script was changed to keep a toggle flop in place when no nearer slice
is free (`365237d`, `9c926c8`), and the four seeds were run again on the
same netlist in the working tree (`runs/pnr-14`). Seed 2 met every clock
and passed every post-route check; seeds 1, 3 and 4 missed. The release
run was not repeated after that change, so no single run of one commit
holds both the full-size runs and the routed seeds. The RTL did not change
between `ad504d6` and the README commit of the release.
