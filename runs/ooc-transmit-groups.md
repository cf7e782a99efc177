# Pulser groups and reset tree of the transmit block

In `runs/pnr-09` the transmit clock missed 160 MHz on every seed (best
115.6 MHz, seed 2). Its failing paths were one or two nets with 85 to 94%
routing:

```
seed 2 transmit  table_ram[0].ram.DOB7 -> delay_shadow (M)          0.72 ns logic, 7.93 ns routing
seed 3 transmit  table_ram[0].ram.DOB4 -> delay_shadow (M)          0.72 ns logic, 10.29 ns routing
seed 4 transmit  pulsers.clear_sync.rst -> channel[18].offset (LSR) 0.68 ns logic, 8.46 ns routing
```

The logic is short, and the cause is distance. The 64 pulser output
registers sit at their pins on the top edge, over die columns 4 to 65 in
bank 0 and 114 to 121 in bank 1, so the channel logic is pulled along the
whole edge. One delay-table output register fed 384 shadow flops there,
the pulser timer fed all 32 subtractions, and one flop each drove the reset
of 426 flops and the pulser clear of 290.

## Fix

The channels were split into four groups of adjacent pins (0 to 9, 10 to
18, 19 to 27 and 28 to 31), and each group takes its own registered copy of
the table word, the shadow write slot and the timer (`928b8dd`). The copy
stage adds a cycle, which the launch makes up by starting at pattern count
11 instead of 12. Every transmit flop then took its reset from one of four
copies of `rst`, and the pulser clear got a copy per group and one for the
timer (`aa972c9`). Every copy is a flop with `keep`.

## Out of context

```
BUILD=build/before flow/ooc_unit.sh transmit 213 "1 2 3 4"   # 47125b8
BUILD=build flow/ooc_unit.sh transmit 213 "1 2 3 4"          # 928b8dd and aa972c9
```

Fmax after routing at 213 MHz, in MHz.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | CCU2C | Flip-flops |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `47125b8`, before | 255.43 | 267.59 | 260.15 | 263.02 | 667 | 343 | 1,158 |
| `928b8dd`, groups | 276.70 | 267.24 | 266.38 | 269.03 | 694 | 343 | 1,282 |
| `aa972c9`, groups and reset tree | 253.87 | 273.90 | 277.01 | 274.35 | 697 | 343 | 1,291 |

The worst path is the same kind before and after, the timer less a channel
delay through the carry chain into a range flag:

```
before seed 1  pulser timer -> channel[8].offset flag                 1.26 ns logic, 2.66 ns routing
after  seed 1  group[0].timer_copy -> channel[4].offset flag          1.45 ns logic, 2.49 ns routing
after  seed 4  mux_spi.sclk enable -> mux_address flop                0.94 ns logic, 2.71 ns routing
```

Out of context there are no pins, so the placer packs the block into a
small area and the copies gain little. The figures show that they cost no
speed there.

## Netlist

In the synthesized block and in the whole design (`make synth` at
`aa972c9`), every copy is a flop of its own: 4 x 13 `timer_copy`, 4 x 12
`word_copy`, 4 x 5 `slot_copy`, 4 `valid_copy`, 5 `clear_sync.copy` and 4
`reset_tree.copy`. The reset loads per copy are 224, 71, 102 and 29 for
`rst`, and 83, 76, 76, 41 and 14 for the pulser clear. In a first version
the reset copies were one vector register, and Yosys merged its bits in
spite of `keep`, so one flop drove 426 resets and one 290 clears. Each copy
is now a register of its own in a generate loop. The count was made with a
script over the Yosys JSON that groups the flops by the net on their `LSR`
pin. The script is not in the repository.

The whole design synthesized to 57,631 LUT4 positions and 61,801
flip-flops (7 of 7 utilization checks passed), against 57,650 and 61,668
in `runs/pnr-09`. `make pack` then passed, which fails if a flop with
`syn_useioff` cannot be packed into the I/O logic, so the 64 output
registers with their group clears still sit in the I/O cells. `make pytest`
(81 passed) and `make pins` (13 passed) were run on the same tree.

## Simulation

The channels must fire exactly as before, and the pulsers must still be
forced off in time. `make lint`, `make unit` (7 of 7 benches, the safety
bench included) and the top-level cases were run on the RTL of `aa972c9`.
The first six cases ran under `make sim-ci SIM_JOBS=2`, and the other 33
one at a time through `make sim-case-NAME` on two workers, so that the four
safety cases and the transmit reset came first on a loaded machine.

| Run | Result |
| --- | --- |
| `make lint` | clean |
| `make unit` | 7 passed, 0 failed |
| `safety_reset`, `safety_clock`, `safety_lock`, `safety_heartbeat` | 62, 79, 70 and 109 checks passed, 0 failed |
| `resets_transmit`, `registers`, `reduced` | 37, 102 and 56 checks passed, 0 failed |
| all 39 cases of `make sim-ci` | 39 of 39 passed, every pulser check included |

A first run of `safety_heartbeat` was stopped and run again, because
another run of the same case wrote into its log file.

The testbench binary was verilated from a tree in which the reset copies
were still one vector register. That version differs from `aa972c9` only
inside `transmit_reset_tree`, and a Yosys equivalence check (`equiv_make`,
`equiv_simple -seq 3`, `equiv_induct -seq 3`) proved the two versions equal
for both parameter sets used (no synchronizer with 4 copies, two stages
with 5 copies). The same check failed, as it must, on a copy whose flops
took the inverted source.

## Not checked

The full die was not placed and routed. A run of seeds 1 and 2 was started
on the netlist of `aa972c9` and stopped during placement, because the
machine was overloaded and the simulations came first. The gain on the
transmit clock of the full design is therefore not measured. The farthest
net left is from the delay table output register to the copy of group 3
in bank 1 (die columns 114 to 121), whose length depends on where the
placer puts the RAM.
