# Engine out-of-context timing

The engine units were placed and routed alone with nextpnr-ecp5 in
out-of-context mode at 120 MHz, a third above the 90 MHz engine clock, on
seeds 1 to 4 side by side. The whole engine was also placed and routed alone
at 90 MHz with the static placer. Out-of-context runs time
register-to-register paths only, so the line store outputs into the lanes and
the pixel FIFO write are not covered here.

## Commands

```
flow/ooc_engine.sh
```

The script synthesizes each unit and the whole engine with the flop resets
left in the flops,

```
yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang --empty-blackboxes <cells_bb.v> rtl/generated/bf_tables.sv rtl/common/sync_bits.sv rtl/engine/*.sv --top <unit>; synth_ecp5 -top <unit> -nowidelut -json build/engine/ooc/<unit>.json"
scripts/control_sets.py build/engine/ooc/<unit>.json
```

and runs, side by side,

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --seed <1 to 4> --json build/engine/ooc/<unit>.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 90 --seed <1, 2> --placer static --json build/engine/ooc/engine.json
```

The black boxes are needed because the rotation table instantiates its
PDPW16KD. The script fails when a run gives no Fmax or misses its frequency
(`UNITS`, `SEEDS`, `FREQ`, `ENGINE_SEEDS` and `ENGINE_FREQ` select the
runs). It was seen to fail with `FREQ=400 SEEDS=1 UNITS=adder_tree
ENGINE_SEEDS=""`:

```
ooc: adder_tree seed 1 Fmax 235.96 MHz (target 400 MHz)
ooc: adder_tree seed 1 misses 400 MHz
ooc: FAILED (a run failed or missed its frequency)
```

An earlier version left through `set -e` without a message when a log had
no Fmax line, which happened when two engine runs were stopped by hand. The
Fmax lookup now tolerates a missing line, so the script says which run gave
no Fmax and then fails.

## Results

The figures are from the working tree on `099ac16` with the engine changes
below and the uncommitted cine copy in the engine control. They were made by
`BUILD=build/h3 flow/ooc_engine.sh`, and the lane and the engine again by
`BUILD=build/h3/run6 UNITS=lane flow/ooc_engine.sh` after the last lane
change. Fmax is in MHz.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Before (seeds 1 to 4) |
| --- | --- | --- | --- | --- | --- | --- |
| delay_generator | 120 | 201.37 | 223.66 | 219.54 | 208.99 | 213.08, 209.03, 211.19, 215.89 |
| lane | 120 | 178.73 | 176.40 | 180.60 | 174.76 | 154.89, 159.74, 155.88, 155.04 |
| adder_tree | 120 | 235.96 | 228.15 | 230.31 | 217.06 | 214.45, 221.48, 219.93, 224.01 |
| transmit_distance | 120 | 194.17 | 195.01 | 196.66 | 187.76 | 189.00, 184.84, 197.47, 178.76 |
| engine | 90 | 116.74 | 128.63 | not run | not run | 112.70, 114.01 |

Every unit passes on every seed, and the whole engine on seeds 1 and 2
(`TRELLIS_COMB` 43,090, `TRELLIS_FF` 41,458). The script closed with
`ooc: every unit met 120 MHz on seeds 1 2 3 4, the engine 90 MHz on seeds 1 2`. The worst path of the lane no
longer starts at the rotation block RAM. The worst paths of the
slowest seeds are:

```
delay_generator seed 1: offset -> |x_c - XE| -> start_distant
  clk-to-q  0.40  0.40 Source offset_TRELLIS_FF_Q_1.Q
  setup     0.00  4.97 Source start_distant_TRELLIS_FF_Q.DI
  1.99 ns logic, 2.98 ns routing
lane seed 4: coefficient register -> multiplier -> product register
  clk-to-q  0.40  0.40 Source rotation.dm_TRELLIS_FF_Q_9.Q
  setup     0.00  5.59 Source k2_TRELLIS_FF_Q.M
  3.46 ns logic, 2.13 ns routing
adder_tree seed 4: shifted sum -> clip -> partial
  clk-to-q  0.40  0.40 Source shifted_i_TRELLIS_FF_Q_8.Q
  setup     0.00  4.61 Source partial_i_TRELLIS_FF_Q.DI
  1.94 ns logic, 2.66 ns routing
transmit_distance seed 4: square-root radicand -> phase
  clk-to-q  0.40  0.40 Source radicand_TRELLIS_FF_Q_33.Q
  setup     0.00  5.33 Source root_phase_TRELLIS_FF_Q_12.DI
  2.78 ns logic, 2.55 ns routing
engine seed 1: row decision of the control -> row registers
  clk-to-q  0.40  0.40 Source control.schedule_row_..._TRELLIS_FF_Q.Q
  setup     0.00  8.57 Source control.schedule_row_..._TRELLIS_FF_Q.DI
  3.14 ns logic, 5.43 ns routing
```

## Flop resets, logic and the rotation register

Cause. The project synthesis maps every synchronous reset to logic
(`dfflegalize` with `NO_SYNC_RESET_FLOPS`) because the placers could not
legalise the engine with them in the flops. The RTL of the engine had almost
no synchronous reset of its own. Yosys made them from constant loads: the
gated phase addends of the rings (`accept ? KAPPA << k : 0`, six reset nets
per ring), the gated partial products of the interpolation (three nets per
lane, one per bit of `fc`, on flops fed by the same adder bits) and the
clips. `scripts/control_sets.py` counted 652 control sets in the netlist of
the last whole-engine run below (45,565 flops), 435 of them with a set/reset
net:

```
group                                              flops   sets  with LSR  with CE
channel[*].datapath                                18848    225       160       64
channel[*].generator                               20064    385       224      160
whole design                                       45565    652       435      254
```

Fix. The rings no longer carry phase addends. Each ring keeps the multiples
0 to 7 of `KAPPA` in distributed RAM, rewritten every 8 cycles, and adds
`8 d[5:3] KAPPA` in stage 4 and `d[2:0] KAPPA` in stage 7. The trial
subtractions, restoring multiplexers and width updates cover only the bits
above the digit. The interpolation weights the odd bank word by `fc` or
`8 - fc`, which removes the swap of the two bank words, and forms `d fc` as
`G + H` (`G` in {0, 4d, 8d}, `H` in {0, d, 2d, -d}) in two additions instead
of three, with gates instead of loads. Loads stay in flops only where one
net covers a whole register: the ring remainder cleared at a column start,
the restart of the multiples loop and the 17-bit clip. The rotation table is
a PDPW16KD instance with its output register (`REGMODE` `OUTREG`), read one
cycle earlier, so the lane latency and `LANE_DELAY` are unchanged. Its
`INITVAL` rows equal, bit for bit, those that Yosys had produced for the
inferred table.

`make unit-engine` passes on the changed RTL (228 passed, 0 failed), and the
planted bug of `tb/unit/plant_bugs.py` for the engine (the clip removed)
still fails it with 6 failed checks. The other unit benches were not run.

The unit figures below are single units. `LUT4 sites` is LUT4 plus twice
CCU2C, `COMB` the `TRELLIS_COMB` count of `nextpnr-ecp5 --out-of-context
--pack-only`, and "workaround" the project's `dfflegalize` step.

| Unit | Netlist | LUT4 | CCU2C | LUT4 sites | COMB | FF | Control sets | Other |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| delay_generator | before, workaround | 334 | 207 | 748 | 874 | 626 | 6 | 4 DPR16X4 |
| delay_generator | before, resets in flops | 233 | 209 | 651 | 777 | 626 | 13 | 4 DPR16X4 |
| delay_generator | after, workaround | 275 | 190 | 655 | 817 | 576 | 6 | 12 DPR16X4 |
| delay_generator | after, resets in flops | 246 | 188 | 622 | 784 | 576 | 8 | 12 DPR16X4 |
| lane | before, workaround | 224 | 156 | 536 | 598 | 605 | 4 | 1 DP16KD |
| lane | before, resets in flops | 83 | 156 | 395 | 457 | 605 | 9 | 1 DP16KD |
| lane | after, workaround | 123 | 136 | 395 | 449 | 523 | 4 | 1 PDPW16KD |
| lane | after, resets in flops | 94 | 136 | 366 | 420 | 523 | 6 | 1 PDPW16KD |
| adder_tree | before, workaround | 242 | 707 | 1,656 | 1,930 | 1,362 | 1 | |
| adder_tree | before, resets in flops | 232 | 694 | 1,620 | 1,890 | 1,362 | 7 | |
| adder_tree | after, resets in flops | 240 | 707 | 1,654 | 1,928 | 1,361 | 4 | |
| transmit_distance | before, workaround | 499 | 273 | 1,045 | 1,247 | 793 | 8 | 14 DPR16X4 |
| transmit_distance | before, resets in flops | 350 | 270 | 890 | 1,092 | 793 | 20 | 14 DPR16X4 |
| transmit_distance | after, resets in flops | 360 | 251 | 862 | 1,100 | 743 | 15 | 22 DPR16X4 |

These were made by synthesizing the four units from the tree with the engine
files of `HEAD` (before) and of the working tree (after), each plainly and
with the `dfflegalize` step of the `synth` target, then packing each netlist.
A channel (one generator and one lane) took 1,472 `TRELLIS_COMB` and 1,231
flops in the project flow. It now takes 1,266 with the workaround and 1,204
without it, with 1,099 flops.

The whole engine, synthesized the same way from one copy of the tree (the
cine copy of the other engine files included in both):

| Engine | LUT4 | CCU2C | LUT4 sites | COMB | FF | DPR16X4 | Control sets |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before, workaround | 19,627 | 12,831 | 45,289 | 51,885 | 45,767 | 159 | 250 |
| before, resets in flops | 11,726 | 12,807 | 37,340 | 43,932 | 45,767 | 159 | 661 |
| after, workaround | 14,635 | 11,577 | 37,789 | 45,321 | 41,458 | 423 | 248 |
| after, resets in flops | 12,398 | 11,580 | 35,558 | 43,090 | 41,458 | 423 | 397 |

With the resets in flops, 181 of the 397 sets have a set/reset net: two per
generator (the column load and the restart of the multiples loop), two per
lane (the clips) and those of the control. Most of the rest are clock
enables, five per generator:

```
group                                              flops   sets  with LSR  with CE
channel[*].datapath                                16188    129        64       64
channel[*].generator                               18464    225        64      160
whole design                                       41458    397       181      263
```

The whole design was synthesized from the same copy of the tree as the
`synth` target does, with and without the `dfflegalize` step, and packed with
`nextpnr-ecp5 --lpf constraints/beamformer.lpf --pack-only`:

| Whole design, after | LUT4 | CCU2C | LUT4 sites | COMB | FF | Control sets (with set/reset) |
| --- | --- | --- | --- | --- | --- | --- |
| workaround | 29,097 | 14,015 | 57,127 | 66,417 (79%) | 61,154 | 688 (382) |
| resets in flops | 26,212 | 14,015 | 54,242 | 63,532 (75%) | 61,154 | 855 (551) |

Both packed without error. The runs of the same tree with the engine files
of `HEAD` were stopped unfinished to free the machine, so the whole-design
before figures are not from this tree. The first place and route
(`runs/pnr-01`) had 71,665 `TRELLIS_COMB` (85%) from an older tree, and the
engine alone accounts for 6,564 fewer `TRELLIS_COMB` in the project flow
(table above). Without the workaround the other blocks keep their own sets
with a set/reset net (152 in `receive_frontend`, 85 in `image_memory`, 41 in
`host_bridge`), which this change does not touch.

Two lanes cannot share one rotation DP16KD. A true dual-port DP16KD port is
at most 18 bits wide, and every lane reads 33 bits a pixel.

## Earlier runs that changed the design

Rotation table. The first lane run used a table in logic, which Yosys moved to
two DP16KD on its own. Forced into logic, a quarter-wave table with its sign
and mirror handling took 387 LUT4 and 47 CCU2C per lane, against one DP16KD
and one 17-bit adder. The lane now stores `C` and `Dm` in one DP16KD and adds
`Dp = Dm + 2 C`.

Replicated issue word. The first whole-engine synthesis gave 48,250 flops,
fewer than the units add up to. Yosys had merged the four group copies and
the 32 lane copies of the issue word, because they have the same inputs, which
would have put one copy in front of all 32 lanes. A `keep` attribute on the
copy processes held the lane copies apart (52,311 flops). The group copies
stayed merged until a later run found them (Merged flops, below).

Flip-flops. The ring carried `|x_c - XE|` through all eight stages for the
aperture test, and the lane registered `s[n]` and `s[n+1]` before the
interpolation. The offset now sits in a distributed RAM indexed by a free
slot counter, and the interpolation takes the line store words directly.

| Change | Unit | Before | After |
| --- | --- | --- | --- |
| offset in distributed RAM | delay_generator | 751 FF, 247 LUT4 | 627 FF, 236 LUT4, 4 DPR16X4 |
| capture folded into interpolation | lane | 686 FF, 152.7 to 161.2 MHz | 603 FF, 153.6 to 155.8 MHz |
| both | engine | 52,311 FF | 45,652 FF |

Whole-engine placement. With the heap placer the whole engine did not place
on seeds 1 and 2, nor with a longer cell placement timeout:

```
ERROR: Unable to find legal placement for cell 'channel[25].datapath.interpolate_i.times_four_TRELLIS_FF_Q_8' of type 'TRELLIS_FF' after 10001 attempts
ERROR: Unable to find legal placement for cell 'channel[26].generator.ring.stage_addend_TRELLIS_FF_Q_50' of type 'TRELLIS_FF' after 10001 attempts
```

Both cells are flops whose synchronous reset gates their data, each with its
own reset net, and a logic tile offers only a few reset lines. The static
placer, which the project flow uses, placed and routed the same netlist:

```
Info: Max frequency for clock 'clk': 90.44 MHz (PASS at 90.00 MHz)
```

Its worst path ran through the transmit generator's serial square: the
absolute value, a 17-to-1 bit select, the 34-bit partial sum and the 36-bit
radicand sum in one cycle (11.06 ns). The magnitude is now registered once per
column, its bits are shifted out instead of selected, and the radicand sum has
its own cycle. The control's serial multiplier shifts its operand the same
way. The start table of the transmit generator moved to distributed RAM.

| Change | Unit | Before | After |
| --- | --- | --- | --- |
| registered magnitude, shifted bits, own sum cycle | transmit_distance | 11.06 ns path in the engine run | 168.9 to 181.5 MHz alone |
| start table in distributed RAM | transmit_distance | 684 LUT4, 1,226 FF | 350 LUT4, 794 FF, 14 DPR16X4, 186.8 to 196.9 MHz |

The per-lane multiplexer that forced the row step to 0 during setup words was
also removed, because every ring column is loaded before it is used (683 LUT4
fewer). Placed and routed alone with the static placer:

```
Info:           TRELLIS_FF:   45259/  83640    54%
Info:         TRELLIS_COMB:   43636/  83640    52%
Info: Max frequency for clock 'clk': 106.69 MHz (PASS at 90.00 MHz)     seed 1
Info: Max frequency for clock 'clk': 100.37 MHz (PASS at 90.00 MHz)     seed 2
Info:   clk-to-q  0.40  0.40 Source channel[31].generator.ring.stage_width_TRELLIS_FF_Q_3.Q
Info:    routing  6.26  6.66 Net transmit_generator.ring.stage_width[95] (34,20) -> (110,81)
```

Merged flops. The seed 2 path starts at a flop of lane 31's ring and ends in
the transmit ring. The last width of every ring has bit 0 constant at 1, but
its power-up value was 0, so Yosys could not drop the flop and merged the 33
copies into one. A scan of the netlist also showed that the four group copies
of the issue word had been merged into one, whose outputs then reached all 32
lanes. The rings now start their widths at 2^k, as for R = 0, which makes the
constant bit a constant, and the group copies are declared inside their
generate block, where `keep` holds them apart as it does for the lane copies.
After the change no flop reaches lanes of two groups or both kinds of ring.

| Whole engine, static placer, 90 MHz | Seed 1 | Seed 2 |
| --- | --- | --- |
| first netlist | 90.44 MHz | not run |
| registered square, merged flops | 106.69 MHz | 100.37 MHz |
| merged flops fixed | 112.37 MHz | 110.35 MHz |

That netlist had 11,588 LUT4, 12,766 CCU2C, 142 DPR16X4, 45,501 flops,
33 DP16KD and 96 MULT18X18D. Its worst path on seed 1 is the row decision of
the control, whose result fans out to the row registers:

```
Info:   clk-to-q  0.40  0.40 Source control.row_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  8.90 Source control.schedule_row_LUT4_Z_D_CCU2C_COUT_B1_CCU2C_S0_B1_TRELLIS_FF_Q.DI
Info: 2.38 ns logic, 6.52 ns routing
```

On seed 2 it is a lane's coefficient register far from its multiplier
(9.06 ns, 5.60 ns of it routing). A second register on each side of the
multipliers would remove that path at 108 flops per lane.

Weight gating. The project synthesis now maps synchronous resets to logic,
so the flop resets that zeroed a lane's data for weight 0 became LUT4s. The
lane now reads zero coefficients from the unused upper half of its rotation
DP16KD instead, at address `{!weight, index}`.

| Change | Unit | Before | After |
| --- | --- | --- | --- |
| zero coefficients for weight 0 | lane, resets mapped to logic | 259 LUT4 | 224 LUT4 |
| zero coefficients for weight 0 | lane, resets in flops | 83 LUT4, 603 FF | 83 LUT4, 605 FF, 154.9 to 159.7 MHz |
| zero coefficients for weight 0 | engine, resets mapped to logic | not measured | 19,472 LUT4, 12,782 CCU2C |

The whole-engine runs above used the netlist before this change. The runs on
the final netlist (11,601 LUT4, 12,763 CCU2C, 45,565 flops) are listed here:

| Whole engine, final netlist, static placer, 90 MHz | Seed 1 | Seed 2 |
| --- | --- | --- |
| after the weight gating change | 112.70 MHz | 114.01 MHz |

```
Info:           TRELLIS_FF:   45565/  83640    54%
Info:         TRELLIS_COMB:   43581/  83640    52%
Info:   clk-to-q  4.26  4.26 Source channel[6].datapath.rotation.contents.0.0.DOB2
Info:      setup  0.00  8.87 Source channel[6].datapath.rotation.dp_TRELLIS_FF_Q_17.DI
Info: 5.28 ns logic, 3.59 ns routing
```

These runs used flops with synchronous resets. The netlist of the project
synthesis, with the resets in logic, was not placed and routed here.

## Not covered

The line store, the pixel FIFO and the other blocks were not in these runs, so
the paths from the line store output registers into the lanes are untimed
here, and the placement of the engine next to its 128 line store block RAMs is
unknown. The whole design has not been placed or routed
without the `dfflegalize` step, so it is not shown that the placers now
legalise it. The out-of-context runs use the static placer for the engine
and the default placer for the units, and the heap placer was not tried on
the new engine netlist. The budgets of the requirements are still missed by the
delay generators and the lanes, as the engine document records under Known
issues.
