# Engine out-of-context timing

The engine units were placed and routed alone with nextpnr-ecp5 in
out-of-context mode at 120 MHz, a third above the 90 MHz engine clock, on
seeds 1 to 4 side by side. The whole engine was also placed and routed alone
at 90 MHz. Out-of-context runs time register-to-register paths only, so the
line store outputs into the lanes and the pixel FIFO write are not covered
here.

## Commands

```
flow/ooc_engine.sh
```

The script synthesizes each unit with

```
yosys -p "read_slang rtl/generated/bf_tables.sv rtl/common/sync_bits.sv rtl/engine/*.sv --top <unit>; synth_ecp5 -top <unit> -nowidelut -json build/engine/ooc/<unit>.json"
```

and runs, for seeds 1 to 4 in parallel,

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --seed <seed> --json build/engine/ooc/<unit>.json
```

It fails when a run gives no Fmax or any unit misses the frequency. It was
seen to fail with `FREQ=400` and with an unknown unit. The whole engine was run
with

```
yosys -p "read_slang ... --top engine; synth_ecp5 -top engine -nowidelut -json build/engine/engine.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 90 --seed <seed> --placer static --json build/engine/engine.json
```

## Results

| Unit | LUT4 | CCU2C | FF | Other | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| delay_generator | 233 | 209 | 626 | 4 DPR16X4 | 213.08 | 209.03 | 211.19 | 215.89 |
| lane | 83 | 156 | 605 | 1 DP16KD, 3 MULT18X18D | 154.89 | 159.74 | 155.88 | 155.04 |
| adder_tree | 232 | 694 | 1,362 | | 214.45 | 221.48 | 219.93 | 224.01 |
| transmit_distance | 350 | 270 | 793 | 14 DPR16X4 | 189.00 | 184.84 | 197.47 | 178.76 |

Fmax is in MHz at a 120 MHz target. Every unit passes on every seed. The
worst paths of the slowest seeds are:

```
delay_generator seed 2: offset -> |x_c - XE| -> start_distant
  clk-to-q  0.40  0.40 Source offset_TRELLIS_FF_Q.Q
  setup     0.00  4.78 Source start_distant_TRELLIS_FF_Q.DI
  2.03 ns logic, 2.75 ns routing
lane seed 1: rotation table block RAM -> Dp = Dm + 2 C
  clk-to-q  4.26  4.26 Source rotation.contents.0.0.DOB2
  setup     0.00  6.46 Source rotation.dp_TRELLIS_FF_Q_17.DI
  5.28 ns logic, 1.17 ns routing
adder_tree seed 1: shifted sum -> clip compare -> flop reset
  clk-to-q  0.40  0.40 Source shifted_i_TRELLIS_FF_Q_19.Q
  setup     0.29  4.66 Source partial_i_TRELLIS_FF_Q_1.LSR
  2.29 ns logic, 2.38 ns routing
transmit_distance seed 4: square-root remainder -> phase
  clk-to-q  0.40  0.40 Source remainder_TRELLIS_FF_Q_16.Q
  setup     0.00  5.59 Source root_phase_TRELLIS_FF_Q_13.DI
  2.72 ns logic, 2.87 ns routing
```

The lane is the slowest unit because the DP16KD is read without its output
register (4.26 ns clock to output). It still leaves 1.8 ns at 120 MHz.

## Runs that changed the design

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
unknown. The heap placer fails on the whole engine. The budgets of the
requirements are missed, as the engine document records under Known issues.
