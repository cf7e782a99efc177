# Delay generation logic, release 1.1 against release 2.0

The curved geometry may add less than a tenth to the delay generation logic:
the 32 delay generators, the shared start unit with its table and start bus,
and the engine control and registers that fed the generators before. Each
module is synthesized alone with `flow/module_logic.sh`, which runs
`synth_ecp5 -nowidelut` on one top module from the whole RTL file list and
reads the cell counts from `stat`. Positions are LUT4 plus two per CCU2C. The
second figure also counts each TRELLIS_DPR16X4 as six positions, because a
16 x 4 distributed RAM takes two slices of RAM and the slice that holds its
write port. Block RAMs and multipliers are listed apart. Flip-flops are not
part of the bar.

The figures of one module alone can differ from the same module inside the
flattened design, where constant inputs are propagated across its ports. The
same method is used before and after.

## Before: release 1.1 (4232596)

Command, in a checkout of 4232596 (Yosys 0.69+post):

    flow/module_logic.sh OUT "<rtl/generated/*.sv rtl/*/*.sv>" \
        delay_generator:32 engine_control:1 engine_registers:1 transmit_distance:1 engine:1

| Module | Count | LUT4 | CCU2C | DPR16X4 | FF | Positions | With RAM |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| delay_generator | 32 | 246 | 188 | 12 | 576 | 622 | 694 |
| engine_control | 1 | 606 | 160 | 0 | 924 | 926 | 926 |
| engine_registers | 1 | 190 | 0 | 0 | 161 | 190 | 190 |
| transmit_distance | 1 | 360 | 251 | 22 | 743 | 862 | 994 |
| engine (whole, for scale) | 1 | 12,493 | 11,548 | 423 | 38,732 | 35,589 | 38,127 |

engine_registers also holds 2 DP16KD (the event table). The whole engine holds
1 DP16KD, 32 PDPW16KD and 96 MULT18X18D.

Delay generation logic at release 1.1: 32 x 622 + 926 + 190 = **21,020
positions** (23,324 with distributed RAM). The bar for release 2.0 is below
23,122 positions (25,656 with distributed RAM). The transmit distance
generator is not one of the 32 generators and is listed apart (862).

## After: the curved geometry (d7a18a0)

Made by `make synth`, which now runs the same script on the modules of the
bar and `scripts/check_delay_logic.py` against the release 1.1 figures
(`tests/cases/delay_logic_release_1_1.txt`); the check fails a report whose
sum reaches 1.1 times the baseline, or that lacks a module or a parsable line
(`tests/test_delay_logic.py`).

| Module | Count | LUT4 | CCU2C | DPR16X4 | FF | Positions | With RAM |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| delay_generator | 32 | 176 | 163 | 26 | 493 | 502 | 658 |
| start_unit | 1 | 327 | 56 | 8 | 520 | 439 | 487 |
| engine_control | 1 | 540 | 160 | 0 | 982 | 860 | 860 |
| engine_registers | 1 | 214 | 0 | 0 | 239 | 214 | 214 |
| transmit_distance | 1 | 484 | 268 | 38 | 765 | 1,020 | 1,248 |

The start unit also holds 2 DP16KD (the curved table, 512 x 70) and 2
MULT18X18D (start phase and step offset).

    delay logic: positions  17577 against 21020 at release 1.1 (-16.4%, limit 23122) ok
    delay logic: with RAM   22617 against 23324 at release 1.1 (-3.0%, limit 25656) ok

| Delay generation logic | Release 1.1 | Curved geometry | Change |
| --- | ---: | ---: | ---: |
| LUT4 positions | 21,020 | 17,577 | -16.4% |
| With distributed RAM at 6 positions | 23,324 | 22,617 | -3.0% |
| Flip-flops | 19,517 | 17,517 | -10.2% |

The bar is met with room. Each generator lost its two offset accumulators
and their negations (about 120 positions) and gained a 16-entry staging RAM
of 70 bits in 18 distributed RAMs (14 more than before, after the column
offset RAM went into it), and the pre-add of the step offset before the
ring. The staging RAM is most of what the generators gained, so the figure
with distributed RAM is the one with the least room. The transmit generator
grew by 158 positions (862 to 1,020) for its curved start and step offset,
and is outside the bar.

In the whole design the synthesis holds 27,841 LUT4 and 13,358 CCU2C
(54,557 positions, 57,802 at release 1.1), 61,435 flip-flops, 988
distributed RAMs, 184 block RAMs and 114 multipliers.

## At the release 2.0 run (ff5f214)

The release run's `make synth` gave the figures below. The generator now
registers its staging RAM read (70 flip-flops more in each). The engine
control has 13 LUT4 fewer than at `d7a18a0`; it changed in between (the
registered pass-over decision of `76a5066`), and the difference was not
traced further. Flip-flops are outside the bar.

| Module | Count | LUT4 | CCU2C | DPR16X4 | FF | Positions | With RAM |
| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: |
| delay_generator | 32 | 176 | 163 | 26 | 563 | 502 | 658 |
| start_unit | 1 | 327 | 56 | 8 | 520 | 439 | 487 |
| engine_control | 1 | 527 | 160 | 0 | 984 | 847 | 847 |
| engine_registers | 1 | 214 | 0 | 0 | 239 | 214 | 214 |
| transmit_distance | 1 | 484 | 268 | 38 | 765 | 1,020 | 1,248 |

    delay logic: positions  17564 against 21020 at release 1.1 (-16.4%, limit 23122) ok
    delay logic: with RAM   22604 against 23324 at release 1.1 (-3.1%, limit 25656) ok

| Delay generation logic | Release 1.1 | Release 2.0 | Change |
| --- | ---: | ---: | ---: |
| LUT4 positions | 21,020 | 17,564 | -16.4% |
| With distributed RAM at 6 positions | 23,324 | 22,604 | -3.1% |
| Flip-flops | 19,517 | 19,759 | +1.2% |

In the whole design the synthesis holds 27,933 LUT4 and 13,361 CCU2C
(54,655 positions), 63,736 flip-flops, 988 distributed RAMs, 184 block RAMs
and 114 multipliers.
