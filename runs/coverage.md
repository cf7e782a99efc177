# Line coverage of the RTL

`make coverage` builds the six unit benches and `tb_top` with Verilator
`--coverage-line`, runs every bench and every case of `SIM_CI_CASES`, merges
the data files with `verilator_coverage` and reports each file of
`rtl/*/*.sv` with `scripts/coverage_report.py`. The generated tables
(`rtl/generated`) and the ECP5 models (`sim/ecp5`) are left out. A line
counts as covered when `verilator_coverage --write-info` gives it a count
above 0, which is the case when any line or branch point on it was reached.

## Run on the RTL of `a3b7f5a`

`make coverage SIM_JOBS=3` ran on the RTL of `a3b7f5a` beside other runs:
the eight unit benches, the transmit bench among them, and the 40 cases of
the CI list, 48 runs, every one passed. The benches that hold no cine
writer were built from `ff0872e`, whose RTL they share.

| Run | Runs | Lines | Covered | Percent |
| --- | ---: | ---: | ---: | ---: |
| unit benches and the CI list, `a3b7f5a` | 48 | 4,226 | 4,128 | 97.7 % |

The files below 100 % are those of the release run, with the same counts
except `engine_control.sv` (357 lines, 356 covered), `frontend.sv` (296,
295), `cine_writer.sv` (188, 185) and `transmit.sv` (301, 298).
`line_store_ram.sv` has no procedural code. The new lines of the out-of-context
fixes are all covered.

## Release run at `ad504d6`

`make coverage` ran in the release run (`runs/release-1.0.md`), from a clean
clone with an empty build folder, beside the other release stages: the
seven unit benches and the 40 cases of the CI list, 47 runs, every one
passed, in 1,421 s.

| Run | Runs | Lines | Covered | Percent |
| --- | ---: | ---: | ---: | ---: |
| unit benches and the CI list, `ad504d6` | 47 | 4,166 | 4,068 | 97.6 % |

Files below 100 %:

| File | Lines | Covered | Percent |
| --- | ---: | ---: | ---: |
| `rtl/bridge/cine_stream.sv` | 52 | 48 | 92.3 % |
| `rtl/bridge/register_master.sv` | 203 | 191 | 94.1 % |
| `rtl/capture/capture_clock_watch.sv` | 50 | 47 | 94.0 % |
| `rtl/capture/capture_control.sv` | 366 | 333 | 91.0 % |
| `rtl/conditioning/frontend.sv` | 294 | 293 | 99.7 % |
| `rtl/engine/cine_copy.sv` | 89 | 88 | 98.9 % |
| `rtl/engine/distance_ring.sv` | 59 | 53 | 89.8 % |
| `rtl/engine/engine_control.sv` | 332 | 331 | 99.7 % |
| `rtl/engine/rotation_table.sv` | 16 | 4 | 25.0 % |
| `rtl/engine/transmit_distance.sv` | 79 | 77 | 97.5 % |
| `rtl/memory/cine_reader.sv` | 41 | 39 | 95.1 % |
| `rtl/memory/cine_writer.sv` | 182 | 179 | 98.4 % |
| `rtl/memory/image_buffers.sv` | 56 | 52 | 92.9 % |
| `rtl/memory/sdram_controller.sv` | 265 | 264 | 99.6 % |
| `rtl/output/log_compress.sv` | 42 | 41 | 97.6 % |
| `rtl/transmit/pulser_outputs.sv` | 48 | 40 | 83.3 % |
| `rtl/transmit/transmit.sv` | 296 | 293 | 99.0 % |
| `rtl/transmit/transmit_spi.sv` | 64 | 63 | 98.4 % |
| `rtl/capture/capture_array.sv` | - | - | no procedural code |
| `rtl/memory/sdram_pads.sv` | - | - | no procedural code |

## Commit `ec71b3d`

`make coverage` was run again in the working tree on the RTL with the path
fixes (the RTL of `ec71b3d`, with the transmit register addresses written
either way of `68bb8cf`), on a machine shared with four place-and-route
runs. It ran the seven unit benches and the 39 cases of the CI list, 46
runs, and every one passed.

| Run | Runs | Lines | Covered | Percent |
| --- | ---: | ---: | ---: | ---: |
| unit benches and the CI list, `ec71b3d` | 46 | 4,003 | 3,913 | 97.8 % |

Files below 100 %:

| File | Lines | Covered | Percent | Uncovered lines |
| --- | ---: | ---: | ---: | --- |
| `rtl/bridge/cine_stream.sv` | 52 | 48 | 92.3 % | 92-95 |
| `rtl/bridge/register_master.sv` | 203 | 191 | 94.1 % | 76-80, 92-98 |
| `rtl/capture/capture_clock_watch.sv` | 49 | 46 | 93.9 % | 91-92, 104 |
| `rtl/capture/capture_control.sv` | 360 | 327 | 90.8 % | 74-77, 344, 424-427, 444-447, 455-458, 511-512, 604-605, 614, 620-630 |
| `rtl/conditioning/frontend.sv` | 264 | 263 | 99.6 % | 376 |
| `rtl/engine/cine_copy.sv` | 89 | 88 | 98.9 % | 40 |
| `rtl/engine/distance_ring.sv` | 59 | 53 | 89.8 % | 29-34 |
| `rtl/engine/engine_control.sv` | 332 | 331 | 99.7 % | 433 |
| `rtl/engine/rotation_table.sv` | 16 | 4 | 25.0 % | 15-18, 23-29, 31 |
| `rtl/engine/transmit_distance.sv` | 79 | 77 | 97.5 % | 110, 147 |
| `rtl/memory/cine_reader.sv` | 41 | 39 | 95.1 % | 92-93 |
| `rtl/memory/cine_writer.sv` | 182 | 179 | 98.4 % | 275-276, 337 |
| `rtl/memory/image_buffers.sv` | 56 | 52 | 92.9 % | 117-120 |
| `rtl/memory/sdram_controller.sv` | 264 | 263 | 99.6 % | 420 |
| `rtl/output/log_compress.sv` | 42 | 41 | 97.6 % | 123 |
| `rtl/transmit/transmit.sv` | 300 | 297 | 99.0 % | 666-668 |
| `rtl/transmit/transmit_spi.sv` | 64 | 63 | 98.4 % | 130 |

## Commit `374b315`

The run of the current RTL was made in a clean checkout of `374b315` with
the committed flow, on a machine shared with other jobs:

```
make coverage BUILD=<dir> SIM_JOBS=6 COVERAGE_RUNS=8
```

It ran the seven unit benches and the 38 cases of the CI list of that
commit (45 runs, every one passed) and took about 36 minutes.

| Run | Runs | Lines | Covered | Percent |
| --- | ---: | ---: | ---: | ---: |
| unit benches and the CI list, `374b315` | 45 | 3,659 | 3,571 | 97.6 % |

Files below 100 %:

| File | Lines | Covered | Percent | Uncovered lines |
| --- | ---: | ---: | ---: | --- |
| `rtl/bridge/cine_stream.sv` | 41 | 37 | 90.2 % | 67-70 |
| `rtl/bridge/register_master.sv` | 180 | 168 | 93.3 % | 78-82, 94-100 |
| `rtl/capture/capture_clock_watch.sv` | 49 | 46 | 93.9 % | 91-92, 104 |
| `rtl/capture/capture_control.sv` | 360 | 327 | 90.8 % | 74-77, 344, 424-427, 444-447, 455-458, 511-512, 604-605, 614, 620-630 |
| `rtl/conditioning/frontend.sv` | 222 | 221 | 99.5 % | 345 |
| `rtl/engine/cine_copy.sv` | 89 | 88 | 98.9 % | 40 |
| `rtl/engine/distance_ring.sv` | 59 | 53 | 89.8 % | 29-34 |
| `rtl/engine/engine_control.sv` | 332 | 331 | 99.7 % | 433 |
| `rtl/engine/rotation_table.sv` | 16 | 4 | 25.0 % | 15-18, 23-29, 31 |
| `rtl/engine/transmit_distance.sv` | 79 | 77 | 97.5 % | 110, 147 |
| `rtl/memory/cine_reader.sv` | 33 | 31 | 93.9 % | 83-84 |
| `rtl/memory/cine_writer.sv` | 139 | 136 | 97.8 % | 239-240, 301 |
| `rtl/memory/image_buffers.sv` | 56 | 52 | 92.9 % | 117-120 |
| `rtl/memory/sdram_controller.sv` | 235 | 234 | 99.6 % | 361 |
| `rtl/output/log_compress.sv` | 42 | 41 | 97.6 % | 123 |
| `rtl/transmit/transmit.sv` | 236 | 235 | 99.6 % | 557 |
| `rtl/transmit/transmit_spi.sv` | 59 | 58 | 98.3 % | 124 |

The uncovered lines of `rotation_table.sv` and `register_master.sv` are
function bodies: the block RAM's initial values, evaluated at elaboration,
and `domain_port` and `local_read`, whose results every register access
uses. The coverage data gives these lines no count. `resets_bridge` joined
the CI list after this run and was not part of it.

## Commit `880d601`

Both runs below were made in an export of commit `880d601` (`git archive`),
with the new `mk/coverage.mk`, `scripts/coverage_report.py` and
`tb/top/tb_cases_system.svh` copied in, because other blocks were being
changed in the working tree at the time:

```
make coverage BUILD=<dir> SIM_JOBS=4 COVERAGE_RUNS=8
make coverage BUILD=<dir> SIM_JOBS=4 COVERAGE_RUNS=8 SIM_CI_CASES="<the 21 cases of mk/sim.mk> \
    safety_reset safety_clock safety_lock resets_safety resets_bridge registers"
```

The first run took 50 minutes with the builds on a machine running about 45
jobs on 15 cores. The second reused the binaries and took 7 minutes. Every
run of the first passed. In the second, `safety_clock` failed two checks
whose expected `EVENT_PERIOD` ignored the period that the case writes. The
check was corrected afterwards, and the lines that the case reached still
count.

## Result

| Run | Runs | Lines | Covered | Percent |
| --- | ---: | ---: | ---: | ---: |
| unit benches and the CI list | 27 | 3,169 | 3,059 | 96.5 % |
| the same and six new cases | 33 | 3,169 | 3,093 | 97.6 % |

```
rtl/bridge/register_master.sv              145      131    90.3%
rtl/transmit/transmit.sv                   251      250    99.6%
total                                     3169     3093    97.6%
coverage: ERROR procedural code that no run instantiates: rtl/common/pulse_sync.sv
```

The new cases raised these files:

| File | Before | After | Reached by |
| --- | ---: | ---: | --- |
| `rtl/bridge/register_master.sv` | 107 of 145 | 131 of 145 | unknown domains, status packets and a stuck acknowledge (`registers`, `safety_clock`) |
| `rtl/memory/memory.sv` | 27 of 32 | 31 of 32 | `CINE_CONTROL` read and an unlisted address (`registers`) |
| `rtl/transmit/transmit.sv` | 245 of 251 | 250 of 251 | `EVENTS_PER_FRAME` limits and `RUN` = 0 while running (`registers`) |
| `rtl/conditioning/frontend.sv` | 204 of 206 | 205 of 206 | a handover during an engine reset (`safety_lock`) |

Every other file kept its count. The full table of the second run:

| File | Lines | Covered | Percent |
| --- | ---: | ---: | ---: |
| `rtl/bridge/bridge.sv` | 10 | 10 | 100.0 % |
| `rtl/bridge/bridge_bus.sv` | 55 | 55 | 100.0 % |
| `rtl/bridge/packet_receiver.sv` | 49 | 48 | 98.0 % |
| `rtl/bridge/packet_transmitter.sv` | 62 | 62 | 100.0 % |
| `rtl/bridge/register_master.sv` | 145 | 131 | 90.3 % |
| `rtl/capture/capture_clock_watch.sv` | 49 | 46 | 93.9 % |
| `rtl/capture/capture_control.sv` | 318 | 284 | 89.3 % |
| `rtl/capture/capture_retime.sv` | 33 | 33 | 100.0 % |
| `rtl/capture/capture_unit.sv` | 33 | 33 | 100.0 % |
| `rtl/common/async_fifo.sv` | 58 | 58 | 100.0 % |
| `rtl/common/pattern_phase.sv` | 17 | 17 | 100.0 % |
| `rtl/common/regbus_cdc.sv` | 23 | 23 | 100.0 % |
| `rtl/common/reset_sync.sv` | 5 | 5 | 100.0 % |
| `rtl/common/sync_bits.sv` | 7 | 7 | 100.0 % |
| `rtl/conditioning/conditioning_slice.sv` | 81 | 81 | 100.0 % |
| `rtl/conditioning/frontend.sv` | 206 | 205 | 99.5 % |
| `rtl/conditioning/line_store.sv` | 11 | 11 | 100.0 % |
| `rtl/conditioning/line_store_ram.sv` | 8 | 8 | 100.0 % |
| `rtl/engine/adder_tree.sv` | 29 | 27 | 93.1 % |
| `rtl/engine/delay_generator.sv` | 25 | 25 | 100.0 % |
| `rtl/engine/distance_ring.sv` | 56 | 50 | 89.3 % |
| `rtl/engine/engine.sv` | 10 | 10 | 100.0 % |
| `rtl/engine/engine_control.sv` | 327 | 326 | 99.7 % |
| `rtl/engine/engine_registers.sv` | 52 | 52 | 100.0 % |
| `rtl/engine/lane.sv` | 42 | 42 | 100.0 % |
| `rtl/engine/lane_interpolate.sv` | 10 | 10 | 100.0 % |
| `rtl/engine/rotation_table.sv` | 10 | 10 | 100.0 % |
| `rtl/engine/transmit_distance.sv` | 79 | 77 | 97.5 % |
| `rtl/memory/accumulator.sv` | 187 | 187 | 100.0 % |
| `rtl/memory/image_buffers.sv` | 60 | 56 | 93.3 % |
| `rtl/memory/memory.sv` | 32 | 31 | 96.9 % |
| `rtl/memory/memory_arbiter.sv` | 68 | 65 | 95.6 % |
| `rtl/memory/memory_fifo.sv` | 39 | 39 | 100.0 % |
| `rtl/memory/output_reader.sv` | 56 | 56 | 100.0 % |
| `rtl/memory/sdram_controller.sv` | 237 | 236 | 99.6 % |
| `rtl/memory/sdram_pads.sv` | 15 | 15 | 100.0 % |
| `rtl/output/frame_guard.sv` | 75 | 75 | 100.0 % |
| `rtl/output/frame_output.sv` | 138 | 138 | 100.0 % |
| `rtl/output/log_compress.sv` | 42 | 41 | 97.6 % |
| `rtl/safety/safety.sv` | 69 | 69 | 100.0 % |
| `rtl/top/beamformer_top.sv` | 1 | 1 | 100.0 % |
| `rtl/top/clock_reset.sv` | 17 | 17 | 100.0 % |
| `rtl/transmit/pulser_outputs.sv` | 22 | 22 | 100.0 % |
| `rtl/transmit/transmit.sv` | 251 | 250 | 99.6 % |
| `rtl/transmit/transmit_spi.sv` | 50 | 49 | 98.0 % |
| `rtl/capture/capture_array.sv` | - | - | no procedural code |
| `rtl/common/pulse_sync.sv` | - | - | not instantiated in any run |
| Total | 3,169 | 3,093 | 97.6 % |

## Lines not reached

The 76 lines that the second run did not reach fall into these groups.

| Lines | Where | Reason |
| ---: | --- | --- |
| 20 | `register_master.sv` 66-72 and 84-90, `capture_control.sv` 74-77, `adder_tree.sv` 57 and 59 | Each line ends a function with `return`, and Verilator places its counter after the return, so it reads 0 whether or not the line runs. `ID` at line 84 is read in every case, for example. |
| 6 | `distance_ring.sv` 29-34 | a function that only sizes signals at elaboration |
| 8 | `default` branches of complete state machines in `capture_clock_watch.sv`, `capture_control.sv`, `engine_control.sv`, `transmit_distance.sv` (2), `sdram_controller.sv`, `transmit.sv` and `transmit_spi.sv` | cannot be reached |
| 5 | `memory_arbiter.sv` 85-86 and 88, `packet_receiver.sv` 70, `memory.sv` 265 | cine clients, cine read requests and `CINE_CONTROL` writes, none of which the cases of this commit make |
| 31 | `capture_control.sv` 242, 322-325, 342-345, 353-356, 408-409, 502-503, 518-529, `capture_clock_watch.sv` 91-92 | a check interval that ends before its check or during a training step, a front end that fails its check, a delay folded upwards, a hold during the start-up of a bit clock |
| 6 | `image_buffers.sv` 129-132, `frontend.sv` 330, `log_compress.sv` 123 | a frame taken by the output in the cycle in which another completes, a sample taken off the strobe, a compressed value above 255 |

The largest reachable group is the capture control. A failed check (lines
353-356) needs the data of a front end to move against its bit clock.
`fe_model.slip` moves both together, which the capture rightly absorbs: a
trial case that slipped front end 1 by plus and minus one bit slot between a
window and its check saw the check pass and no flag, and it was dropped. Only
`RESET_SLIP` of `fe_model`, which acts at a front-end reset, moves the data
alone, and no case of the top-level testbench sets it.

## Open points

- `rtl/common/pulse_sync.sv` is instantiated nowhere, so the report ends
  with exit code 2 although the total is above 90 %. The file must be used
  or removed before `make coverage` can pass.
- `safety_heartbeat` is not in the runs, because it needs a shorter
  `HEARTBEAT_LIMIT` at the top level, which this commit does not have.
- The cine loop, and the capture changes that were in progress, are not in
  `880d601`. Run `make coverage` again once they have landed, with the new
  cases in `SIM_CI_CASES`.
- The script was seen to fail on bad input. A data file that does not exist
  and one cut off in the middle each gave exit code 2, and
  `--minimum 97` on the data of the first run, in a copy of the tree without
  `pulse_sync.sv`, gave `coverage: FAIL total 96.5% is under 97.0%` and exit
  code 1.
