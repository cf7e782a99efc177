# Out-of-context timing of the units

Every unit of the image is timed alone by `make ooc`, at a third above its
own clock, on seeds 1 to 4. The list `flow/ooc/units.txt` names each unit,
its top module, every clock net with its target and any stand-in. The
frontend, the capture array and the memory block hold primitives that
nextpnr places only next to a constrained pin, so they run with the
stand-ins of `flow/ooc/` in place of the modules that hold them.

## Running the units

```
make ooc                          every unit, seeds 1 to 4, four runs at once
make ooc OOC_UNITS="memory"       one unit
flow/ooc_unit.sh frontend         one unit, its four seeds side by side
```

Each unit is synthesized with `synth_ecp5 -nowidelut` after the
`syn_useioff` attributes are removed, then placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`. The
pre-pack script `flow/ooc/clocks.py` constrains every clock of the list on
its own (`ctx.addClock`), because `--freq` alone gives every clock the same
target. The whole engine is placed with the static placer. Results go to
`build/ooc/UNIT`, and the table to `build/ooc/table.md`.

A clock passes when it meets its target on every seed. The table fails when
a clock misses its target on any seed, a run fails (a nextpnr error other
than the missed clock, no report, or more than `OOC_TIMEOUT` seconds,
7,200 by default), a clock of the list has no Fmax in the log, or the log
has a clock that the list does not name. A unit reruns only when its own
line of the list, its stand-ins or the RTL change. A change to
`flow/ooc_unit.sh` needs a clean `build/ooc`.

| Clock | Frequency | Target |
| --- | --- | --- |
| Capture (`fe_dclk_p[f]` in the runs) | 90 MHz | 120 MHz |
| Conditioning | 120 MHz | 160 MHz |
| Engine | 90 MHz | 120 MHz |
| Memory | 125 MHz | 167 MHz |
| Bridge | 100 MHz | 133.4 MHz |
| Transmit | 160 MHz | 213.4 MHz |
| Safety | 2.06 to 2.79 MHz | 3.72 MHz |

Targets are rounded up. The safety target is taken from the fastest
oscillator of `doc/clocks.rst`.

## Stand-ins

| File | Takes the place of | In the run |
| --- | --- | --- |
| `flow/ooc/capture_unit.sv` | `capture_unit` (ECLKSYNCB, CLKDIVF, IDDRX2F) | the bit-clock port carries the divided capture clock, each data pin shifts four bits a cycle into fabric flops, gearing and the rest are the RTL |
| `flow/ooc/sdram_pads.sv` | `sdram_pads` (OFS1P3BX, OFS1P3DX, IFS1P3DX, BB, ODDRX1F) | fabric flops in place of the I/O registers, data drive and release flops kept without loads, clock pins wired to `mem_clk_shifted` |
| `flow/ooc/line_store_registered.sv` | nothing, wraps `line_store` | flops on every port, since the write side has no flop of its own |

The stand-ins keep the module names and ports, so the RTL above them is
unchanged.

## Results on the RTL of `47125b8`

The runs below are of the RTL of `47125b8` with the flow of `a746214` and
later commits, which differ in how the table is read and in the options of
the list, not in the synthesis or the nextpnr command of a unit. Fmax is
after routing, in MHz.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| engine | `clk` | 120 | not run | not run | not run | not run | fail |
| frontend | `fe_dclk_p[0]` | 120 | not run | not run | not run | not run | fail |
| frontend | `fe_dclk_p[1]` | 120 | not run | not run | not run | not run | fail |
| frontend | `fe_dclk_p[2]` | 120 | not run | not run | not run | not run | fail |
| frontend | `fe_dclk_p[3]` | 120 | not run | not run | not run | not run | fail |
| frontend | `cond_clk` | 160 | not run | not run | not run | not run | fail |
| frontend | `engine_clk` | 120 | not run | not run | not run | not run | fail |
| memory | `clk` | 167 | 159.90 | 161.29 | 168.04 | 162.34 | fail |
| memory | `engine_clk` | 120 | 183.22 | 178.16 | 180.02 | 160.64 | pass |
| memory | `bridge_clk` | 133.4 | 238.66 | 262.61 | 234.36 | 244.26 | pass |
| capture | `fe_dclk_p[0]` | 120 | 341.76 | 297.27 | 320.72 | 302.66 | pass |
| capture | `fe_dclk_p[1]` | 120 | 302.94 | 342.94 | 360.88 | 337.72 | pass |
| capture | `fe_dclk_p[2]` | 120 | 342.35 | 361.53 | 341.30 | 364.56 | pass |
| capture | `fe_dclk_p[3]` | 120 | 336.25 | 346.02 | 324.15 | 334.22 | pass |
| capture | `cond_clk` | 160 | 165.26 | 169.89 | 169.95 | 162.97 | pass |
| conditioning_slice | `clk` | 160 | 204.46 | 208.99 | 211.51 | 220.07 | pass |
| line_store | `cond_clk` | 160 | 137.49 | 137.23 | not run | 135.24 | fail |
| line_store | `engine_clk` | 120 | 125.06 | 120.74 | not run | 121.85 | fail |
| delay_generator | `clk` | 120 | 201.37 | 223.66 | 219.54 | 208.99 | pass |
| lane | `clk` | 120 | 178.73 | 176.40 | 180.60 | 174.76 | pass |
| adder_tree | `clk` | 120 | 235.96 | 228.15 | 230.31 | 217.06 | pass |
| transmit_distance | `clk` | 120 | 194.17 | 195.01 | 196.66 | 187.76 | pass |
| engine_control | `clk` | 120 | 132.26 | 138.72 | 138.87 | 147.28 | pass |
| cine_copy | `clk` | 120 | 225.94 | 221.63 | 218.77 | 205.13 | pass |
| accumulator | `clk` | 167 | 185.70 | 183.18 | 190.01 | 186.64 | pass |
| sdram_controller | `clk` | 167 | 188.43 | 200.44 | 209.38 | 205.30 | pass |
| memory_arbiter | `clk` | 167 | 212.18 | 208.64 | 204.92 | 205.30 | pass |
| output_reader | `clk` | 167 | 192.53 | 197.08 | 196.35 | 189.79 | pass |
| image_buffers | `clk` | 167 | 279.25 | 291.89 | 278.09 | 276.24 | pass |
| cine_writer | `clk` | 167 | 198.06 | 188.79 | 201.13 | 200.52 | pass |
| cine_reader | `clk` | 167 | 272.48 | 268.02 | 295.07 | 294.38 | pass |
| frame_output | `clk` | 167 | 178.57 | 187.55 | 178.76 | 187.55 | pass |
| frame_output | `bridge_clk` | 133.4 | 208.16 | 207.77 | 212.63 | 219.54 | pass |
| bridge | `clk` | 133.4 | 202.10 | 201.57 | 192.60 | 183.15 | pass |
| transmit | `clk` | 213.4 | 255.43 | 267.59 | 260.15 | 263.02 | pass |
| safety | `clk` | 3.72 | 254.84 | 242.19 | 225.99 | 245.34 | pass |
| regbus_cdc | `m_clk` | 133.4 | 1406.47 | 1230.01 | 1406.47 | 1282.05 | pass |
| regbus_cdc | `s_clk` | 213.4 | 359.84 | 327.76 | 351.12 | 368.73 | pass |

`make ooc` fails on this table. The memory block misses its memory clock
on seeds 1, 2 and 4, and the line store misses the conditioning clock on
every seed that finished. The frontend and the whole engine have no routed
figure, and seed 3 of the line store did not finish routing (below). Every
other unit meets every clock on all four seeds.

| Unit | LUT4 | CCU2C | FF | Other |
| --- | --- | --- | --- | --- |
| frontend with the capture stand-in | 9,531 | 1,615 | 14,455 | 128 DP16KD, 16 MULT18X18D |
| memory with the pad stand-in | 2,293 | 318 | 2,505 | 13 DP16KD, 51 DPR16X4 |
| capture array with the stand-in | 1,729 | 278 | 2,569 | |
| line store with registered ports | 3,160 | | 6,129 | 128 DP16KD |
| engine | 12,398 | 11,580 | 41,458 | 32 PDPW16KD, 1 DP16KD, 96 MULT18X18D, 423 DPR16X4 |

## Memory block

The memory clock misses 167 MHz on three seeds of four. None of the worst
paths of those seeds lies inside one unit, and the first two are mostly
routing:

```
seed 1, accumulator into the stream FIFO pop
clk-to-q  0.40  0.40 Source accumulate.staged_starts_TRELLIS_FF_DI.Q
setup     0.00  6.25 Source stream.fetch_LUT4_Z_B_TRELLIS_FF_Q.DI
1.65 ns logic, 4.60 ns routing

seed 2, arbiter pick into the cine writer
clk-to-q  0.40  0.40 Source arbiter.pick_..._TRELLIS_FF_Q_2.Q
setup     0.00  6.20 Source cine_write.length_setting_..._TRELLIS_FF_Q.DI
1.65 ns logic, 4.55 ns routing

seed 4, pixel FIFO block RAM into the stream FIFO
clk-to-q  4.26  4.26 Source pixel_fifo.storage.0.1.DOB1
setup     0.00  6.16 Source stream.storage.0.4$DPRAM_COMB3.WD
4.26 ns logic, 1.90 ns routing
```

The first is the accumulator's word pop across `memory_fifo`, which the
path fixes left at about six LUT levels. The last starts at a block RAM
read without its output register (4.26 ns clock to output) and ends in the
distributed RAM of the stream FIFO. A register stage on the pop decision,
and the output register of the pixel FIFO RAM with the FIFO read a cycle
ahead, are the fixes to try. They change `memory.sv` and `memory_fifo.sv`,
which are being reworked, and were not made here.

## Line store

With flops on its ports the line store misses the conditioning clock. Its
worst path runs from the write valid of a slice to the address of a block
RAM across the die:

```
seed 1, cond_clk (seeds 2 and 4 alike, 6.3 to 6.4 ns of routing)
clk-to-q  0.40  0.40 Source valid_held_TRELLIS_FF_Q_2.Q
setup     0.20  7.27 Source store.channel[11].parity[0].half[1].storage.0.0.ADA2
0.96 ns logic, 6.32 ns routing

seed 1, engine_clk
clk-to-q  4.10  4.10 Source store.channel[16].parity[0].half[1].storage.0.0.DOA2
setup     0.00  8.00 Source store.read_data_even_TRELLIS_FF_Q_576.DI
4.28 ns logic, 3.72 ns routing
```

Out of context the 128 block RAMs are placed anywhere in the RAM rows,
while the whole design places them with `scripts/floorplan.py`, so these
figures are worse than the line store can do in place. They still show
that one write-side flop per slice cannot reach every RAM of its channels
at 160 MHz once the RAMs spread, and the read path keeps the RAM without
its output register (4.10 ns clock to output).

## Frontend

The frontend now synthesizes and places out of context with the capture
stand-in, and every clock is constrained on its own, but no run finished
routing. Router1 stalled on seed 1 with 66,246 of 66,669 arcs left after
18,000 iterations (about 70% of the arcs it routed were ripped up again),
and was stopped after about 27 minutes. Router2 then reached its second
pass on seeds 1 and 2, with the overused wires falling from 32,243 to
21,589 on seed 1 and from 31,930 to 20,515 on seed 2. Both were stopped
after about 30 minutes, to give the machine to the smaller units, so the
frontend has no routed figure in this record.

The placement estimates of nextpnr already miss the targets on both
seeds. They are estimates before routing, not results:

| Seed | `cond_clk` | `engine_clk` | `fe_dclk_p[0]` to `[3]` |
| --- | --- | --- | --- |
| 1 | 107.22 | 85.49 | 201.17 to 273.37 |
| 2 | 100.53 | 82.43 | 254.91 to 297.18 |

The clocks of the stand-in runs are ideal (the clock ports have no driver
out of context, so nothing is routed on them), which rules out the fabric
clock routing of the earlier stand-in as the cause of the congestion. The
line store alone, with 128 DP16KD and 6,129 flops, also routes slowly with
router1, so the block RAM pins are the likely crowd. Placing the line store
RAMs as `scripts/floorplan.py` does for the whole design is the next step,
not yet taken.

## Earlier figures

| Unit and clock | Before | After, seeds 1 to 4 |
| --- | --- | --- |
| memory `clk` | 155.5, 143.8, 156.0, 156.4 (pads as flops in a copy outside the repository, `runs/ooc-paths.md`) | 159.90, 161.29, 168.04, 162.34 |
| frontend `cond_clk` | 135.72, 135.15 on seeds 1 and 2 (older tree and stand-in, router1, below) | no routed figure |
| frontend `engine_clk` | 103.36, 102.25 (same runs) | no routed figure |
| line store `cond_clk` | no figure on seeds 1, 2 and 4 (ports not registered, this branch) | 137.49, 137.23, not run, 135.24 |
| line store `engine_clk` | 126.15, 134.50, 128.60 (same runs) | 125.06, 120.74, not run, 121.85 |

The line store alone has no `cond_clk` path, because its write side starts
at the ports, so the table failed on it. That led to
`flow/ooc/line_store_registered.sv`.

## Check of the table

The table was seen to fail on a throw-away list with four planted faults,
run by `make ooc` in a separate build folder at `a746214` and again with
the flow of this record: a safety target of 400 MHz, the reset net of
`transmit_spi` listed as a clock, `regbus_cdc` without its `s_clk` and a
clock net that is not in `sync_bits`. Both times it reported 16 faults and
`make` stopped with an error:

```
ooc: FAILED safety seed 1: clk 254.84 misses 400 MHz
ooc: FAILED transmit_spi seed 1: clock rst missing from the log
ooc: FAILED regbus_cdc seed 1: clock s_clk is not in the list
ooc: FAILED sync_bits seed 1: no report (exit 125)
ooc: 16 faults in 4 units
make: *** [mk/ooc.mk:41: ooc] Error 1
```

The final `flow/ooc/table.py` was run again on copies of the lane, capture
and adder tree results with a list that sets the lane to 400 MHz, leaves
out `fe_dclk_p[3]` and adds `cond_rst` as a clock, with one report
removed. It reported all 17 faults and exited with 1.

## Not run or not checked

- The whole engine was started on four seeds with the static placer and
  stopped during placement after about 25 minutes, to give the machine to
  the frontend. A second start reached the annealing refinement on all
  four seeds after about 14 minutes and was stopped as well. Its last
  figures, 112.70 and 114.01 MHz at a 90 MHz constraint on an older
  netlist (`runs/ooc-engine.md`), are below its 120 MHz target.
- The frontend has no routed figure (above).
- Seed 3 of the line store was stopped in router1 with 24,824 of 25,792
  arcs left after 18,000 iterations and about 25 minutes in all.
- `clock_reset` is not in the list. It holds the PLLs, the oscillator and
  the pattern buffer, and its logic (reset synchronizers and the soft reset
  stretch) is timed only in the routed design.
- `sdram_pads` is timed only as its stand-in, and `pulser_outputs`,
  `transmit_spi` and the other submodules only inside the units that hold
  them.
- Out of context, paths to and from the unit ports are not timed, and
  nextpnr reports the paths between clocks without constraining them.
- The units are synthesized with their synchronous resets in the flops,
  while `make synth` maps them to logic, so the full design can have a LUT
  level more on some paths.
- The capture stand-in does not time the edge clock or the IDDRX2F, and the
  pad stand-in places its pad flops anywhere on the die.
- The frontend is routed with router2 and every other unit with router1,
  the default, so the frontend figures compare with the earlier stand-in
  runs only roughly.
- The machine had a load average of 40 to 120 from other jobs during these
  runs, which set how many units were reached. Run times are therefore not
  given.

## Earlier runs with one frequency per unit

These runs used the earlier form of `flow/ooc_unit.sh`, which took one
frequency for every clock of a unit.

Each unit was synthesized alone and placed and routed out of context on
seeds 1 to 4 at about a third above its clock: transmit at 213 MHz (160 MHz
clock), the memory-domain units at 167 MHz (125 MHz) and the conditioning
slice at 160 MHz (120 MHz). The before runs are of commit `880d601`, the
after runs of the working tree on commit `099ac16` with the changes below.
Out-of-context runs time register-to-register paths only, so paths to and
from the unit ports, such as the register read data, are not covered.

### Commands

```
BUILD=build/h4/before flow/ooc_unit.sh transmit 213 "1 2 3 4"
BUILD=build/h4/after  flow/ooc_unit.sh transmit 213 "1 2 3 4"
```

and the same for `accumulator`, `sdram_controller`, `output_reader`,
`image_buffers` and `frame_output` at 167 and `conditioning_slice` at 160.
The after figures of `transmit`, `output_reader`, `sdram_controller` and
`image_buffers` are in `build/h4/after2`, the others in `build/h4/after`.
The script synthesizes with `synth_ecp5 -nowidelut` and runs
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`.

### Results

Fmax after routing, in MHz.

| Unit | Target | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| transmit | 213 | before | 191.28 | 185.77 | 186.15 | 191.20 | fail |
| | | after | 220.17 | 219.25 | 221.29 | 219.39 | pass |
| accumulator | 167 | before | 162.34 | 165.23 | 164.47 | 158.55 | fail |
| | | after | 183.05 | 183.45 | 186.12 | 191.57 | pass |
| frame_output, `clk` | 167 | before | 150.78 | 155.33 | 156.91 | 157.75 | fail |
| | | after | 167.36 | 177.56 | 170.77 | 180.21 | pass |
| frame_output, `bridge_clk` | 133 | before | 142.17 | 145.16 | 139.10 | 133.30 | pass |
| | | after | 145.96 | 160.59 | 151.01 | 166.97 | pass |
| output_reader | 167 | before | 180.21 | 181.65 | 179.02 | 171.79 | pass |
| | | after | 197.20 | 196.35 | 197.24 | 190.08 | pass |
| sdram_controller | 167 | before | 195.77 | 183.18 | 192.23 | 194.17 | pass |
| | | after | 191.31 | 207.21 | 190.66 | 194.51 | pass |
| image_buffers | 167 | before | 250.19 | 246.18 | 288.35 | 290.87 | pass |
| | | after | 279.25 | 291.89 | 278.09 | 276.24 | pass |
| conditioning_slice | 160 | before | 176.58 | 179.92 | 181.42 | 182.75 | pass |
| | | after | 181.79 | 171.59 | 183.39 | 177.87 | pass |

A wrapper outside the repository put the transmit `regbus_cdc`, with the
proposed `READ_CYCLES` = 2, in front of `transmit` and was run the same way at
213 MHz. It reached 204.33, 189.54, 199.12 and 207.94 MHz on seeds 1 to 4,
limited by the event decision and the register write decode. Before the
change `doc/transmit.rst` gave 168.8 to 175.4 MHz on seeds 1 to 3 for that
arrangement, set by the table word going through one LUT into the read data
flop of the crossing.

`frame_output` also runs on the 100 MHz bridge clock, so its bridge side is
judged at 133 MHz. The script applies one frequency to every clock, and it
reports `frame_output` as failed because `bridge_clk` misses 167 MHz on
every seed.

| Unit | Run | LUT4 | CCU2C | FF | Other |
| --- | --- | --- | --- | --- | --- |
| transmit | before | 682 | 354 | 992 | 3 DP16KD |
| | after | 704 | 354 | 955 | 2 PDPW16KD |
| accumulator | before | 633 | 86 | 744 | 4 DP16KD |
| | after | 527 | 86 | 473 | 4 DP16KD |
| frame_output | before | 599 | 84 | 752 | 4 DP16KD, 18 DPR16X4 |
| | after | 553 | 90 | 663 | 4 DP16KD, 26 DPR16X4 |
| output_reader | before | 255 | 53 | 388 | 2 DP16KD |
| | after | 185 | 53 | 252 | 2 DP16KD |
| sdram_controller | before | 353 | 13 | 298 | |
| | after | 367 | 13 | 298 | |
| conditioning_slice | before | 467 | 151 | 1,053 | 2 MULT18X18D |
| | after | 467 | 151 | 1,069 | 2 MULT18X18D |

### Worst paths

Transmit, before (seed 2) and after (seed 2):

```
clk-to-q  4.10  4.10 Source mux_table_low.0.0.DOA4
setup     0.00  5.38 Source mux_stage_TRELLIS_FF_Q_3.M
4.10 ns logic, 1.28 ns routing

clk-to-q  0.40  0.40 Source next_index_TRELLIS_FF_Q_1.Q
setup     0.00  4.56 Source last_of_frame_TRELLIS_FF_Q.DI
1.96 ns logic, 2.60 ns routing
```

Accumulator, before (seed 4) and after (seed 1):

```
clk-to-q  0.40  0.40 Source staged_moves_TRELLIS_FF_CE_Q_..._TRELLIS_FF_Q_2.Q
setup     0.00  6.31 Source prefetch.read_pointer_..._TRELLIS_FF_Q.CE
1.48 ns logic, 4.83 ns routing

clk-to-q  4.26  4.26 Source prefetch.storage.0.1.DOB2
setup     0.00  5.46 Source prefetch.head_TRELLIS_FF_Q_56.M
4.26 ns logic, 1.20 ns routing
```

frame_output `clk`, before (seed 1) and after (seed 1):

```
clk-to-q  4.26  4.26 Source group_buffer.0.3.DOB1
logic     0.18  6.24 Source read_byte_LUT4_Z_4.F
setup     0.00  6.63 Source word_low_TRELLIS_FF_Q_18.M
4.44 ns logic, 2.19 ns routing

clk-to-q  0.40  0.40 Source read_half_TRELLIS_FF_Q.Q
setup     0.00  5.97 Source read_half_TRELLIS_FF_Q.CE
1.65 ns logic, 4.32 ns routing
```

output_reader, before (seed 4) and after (seed 4):

```
clk-to-q  4.26  4.26 Source words.storage.0.0.DOB14
setup     0.00  5.82 Source words.head_TRELLIS_FF_Q_32.DI
4.44 ns logic, 1.38 ns routing

clk-to-q  0.40  0.40 Source at_last_..._TRELLIS_FF_Q.Q
setup     0.00  5.26 Source at_last_TRELLIS_FF_Q.DI
1.80 ns logic, 3.46 ns routing
```

The conditioning slice ends in its multiplier before and after (seed 1
before, seed 2 after, 3.07 ns in the MULT18X18D):

```
clk-to-q  0.40  0.40 Source minus_highpass_2_TRELLIS_FF_Q_2.Q
setup     0.00  5.83 Source product_3[0]_TRELLIS_FF_Q_44.M
3.46 ns logic, 2.37 ns routing
```

### Cause and fix

Transmit. Both tables were block RAMs read without their output register,
which leaves the data 4.10 ns after the clock, and the stage flop behind them
could not be placed close enough for 213 MHz. The tables now instantiate
PDPW16KD with `REGMODE` `OUTREG` (0.74 ns clock to output in a separate
trial), which replaces the stage flops, so the sequencer sees every word
in the same cycle as before. The multiplexer table fits in one block RAM
with the delay table in another, so the unit uses two instead of three. The
compare of the event index with `EVENTS_PER_FRAME` and the end-of-bit decode
of the SPI shifter are now registered a cycle ahead. A run with the output
registers alone reached 206.19, 194.17, 221.63 and 200.64 MHz, limited by
five levels of sequencer and shifter logic, which is why those two decodes
moved.

A register read of a table now returns its word two cycles after
`rb_valid`, so the `regbus_cdc` of the transmit domain must take read data
one cycle later (parameter `READ_CYCLES` = 2). That change is in `rtl/common/regbus_cdc.sv`
and `rtl/top/beamformer_top.sv` and is not part of this tree yet. A
testbench outside the repository wrote 176 table words and read them back
through a `regbus_cdc` with that parameter while dry events ran: 356 reads
matched with `READ_CYCLES` = 2, and 348 of 356 failed with `READ_CYCLES` = 1.

Accumulator. The decision on the head word of the pixel stream (descriptor
or pixel, index, final flag, event 0) passed through six levels of logic
into the pop of the stream and prefetch FIFOs. The staged word is now
decoded in the cycle before it reaches the head into `pixel_fits`, in the
same way as the index match was before, and event 0 is a register of its own
(`event_zero`). Separately, Yosys built a read-during-write bypass (a
register of the write data and a select behind the RAM) into every
`memory_fifo`, because it could not know that a word is never read in the
cycle of its write. The array now carries `no_rw_check`, which removes 70
LUT4 and 136 flip-flops per 64-bit FIFO and lets the RAM output go straight
into the head register. A lockstep testbench outside the repository drove
the previous and the new accumulator with the same random stream (frames of
1 to 4 events and 1 to 40 pixels, with wrong events, frames, indices, final
flags and stray words planted) and a random SDRAM side, and compared every
output in every cycle. Six seeds of about 53,000 cycles each, with about
390 frames started and 80 to 100 abandoned per seed, gave no difference. A
planted fault in the final-flag decode was reported in cycle 300.

frame_output. The 8192 x 8 group buffer was split by depth into four block
RAMs with a 4-to-1 select behind their outputs. It is now four 8192 x 2
slices, one block RAM each, with no select.

Conditioning. `DC_SHIFT` and `CHANNEL_ENABLE` were taken into one register
at the acceptance and routed to all eight slices. Each slice now keeps its
own copy, loaded one cycle after the acceptance (`window_accepted`) from
registers that follow the settings every cycle, so the copies hold what the
acceptance took and every path is a register to register hop. The slice
alone does not show the fan-out, and its worst path is the multiplier, as
before.

### Frontend with a stand-in capture array

`frontend` was also run out of context (after only) with a stand-in for the
capture array that shifts the data pins into the sample words, with
`cond_clk` constrained to 160 MHz and `engine_clk` to 120 MHz through a
`--pre-pack` script (`ctx.addClock`). The stand-in and the script are
outside the repository. The tree includes the cine copy path of the line
store, which is not part of this record.

| Seed | `cond_clk` | `engine_clk` | Routing time |
| --- | --- | --- | --- |
| 1 | 135.72 MHz | 103.36 MHz | 1,312 s |
| 2 | 135.15 MHz | 102.25 MHz | 1,096 s |

Both meet the clocks themselves (120 and 90 MHz) and miss the third above
them. No path from the conditioning registers is among the worst. They are
the window buffer bit, which one register sends to the write enables of all
128 line-store RAMs, and the line-store read into `ls_data`:

```
cond_clk seed 1
clk-to-q  0.40  0.40 Source window_buffer_TRELLIS_FF_Q.Q
setup     0.20  7.37 Source store.channel[6].parity[1].half[0].ram.storage.0.0.ADA2
0.78 ns logic, 6.59 ns routing

engine_clk seed 1
clk-to-q  4.26  4.26 Source store.channel[15].parity[1].half[0].ram.storage.0.0.DOB5
setup     0.00  9.68 Source ls_data_odd_TRELLIS_FF_Q_614.DI
4.62 ns logic, 5.05 ns routing
```

The window buffer needs the same treatment as `DC_SHIFT`: a copy in each
slice, loaded on `window_accepted`, which changes the `write_buffer` port of
`line_store` to one bit per slice. That change was made in a copy of the
tree, where it passed the conditioning bench (27 passed, 0 failed) and lint,
and the same stand-in run gave the following. Seed 1 was stopped with about
11,000 wires still overused after 2,470 s of routing, so it has no figure.

| Seed | `cond_clk` | `engine_clk` | Routing time |
| --- | --- | --- | --- |
| 2 | 153.09 MHz | 124.18 MHz | 1,569 s |

```
cond_clk seed 2
clk-to-q  0.40  0.40 Source slice[3].conditioning.minus_sin_2_TRELLIS_FF_Q_15.Q
setup     0.00  6.53 Source slice[3].conditioning.product_3[0]_TRELLIS_FF_Q_25.M
3.46 ns logic, 3.07 ns routing
```

The conditioning clock then ends in the slice multiplier again, 7 MHz short
of 160 MHz. The change is not in this tree because `line_store.sv` is being
changed for the cine copy.

### Resets

Registers that only carry data behind a valid or a state lost their
reset: the event fields, oscillator step and check fields of the window
control, the accumulator's adder stage, the output reader's frame fields and
pixel word, the stored frame fields of the image buffers, the SDRAM write
data and read tags, the frame size and pixel registers of `frame_output` and
`frame_guard`, and the delay shadows and multiplexer word of the transmit
sequencer. Valid bits, state machines, counters, every register the host
reads, the SDRAM command and address and the whole safety block keep their
resets.

### Not run or not met

- `frontend` cannot run through `flow/ooc_unit.sh`. Packing stops with
  `IDDRX2F 'capture.g_front_end[3].unit.g_lane[7].deserializer' D input must
  be connected only to a top level input`, because the capture array needs
  real pins.
- `safety`, `pulser_outputs` and `sdram_pads` hold I/O registers
  (`syn_useioff` or I/O primitives) and were not run alone.
- The memory block as a whole was not rerun.
- The conditioning fan-out is only seen in a whole-design run, which has not
  been made with these changes.
- The frontend was not run before the changes with the stand-in, so its
  figures compare only with the earlier stand-in run in `doc/conditioning.rst`
  (143.0 and 143.7 MHz for `cond_clk`), which had a different line store.
