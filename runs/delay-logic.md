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
