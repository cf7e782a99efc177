# Index and pulser reset bound: every seed meets every clock

`make pnr-seeds` at `b838b0b` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 815 to 955 s of routing per seed. The RTL and
netlist are those of `runs/pnr-16` (`4ed506f`). Only the floorplan changed,
for the two placements that failed seed 3 there:

- The eight flops of each frontend side's registered oscillator table
  index are bound to one tile at that side's die edge, (8,44) and (118,44),
  between the multiplier rows of its slices, so the route from the phase
  adder ends in the index and the lookup stays beside the slices.
- The pulser clear's copy of the transmit reset (`reset_tree.copy[4]`) is
  bound at (64,12), under the pulser groups.

| Clock | Target | pnr-09 | pnr-16 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | met | met | 133.3 to 238.7 | 173.9 to 232.1 | 122.8 to 247.4 | 135.1 to 251.4 |
| conditioning | 120 | 79.1 to 102.8 | 114.8 to 147.8 | 126.6 | 141.6 | 136.7 | 139.2 |
| transmit | 160 | 90.9 to 115.6 | 147.2 to 177.1 | 178.5 | 160.5 | 180.0 | 176.8 |
| engine | 90 | 97.0 to 103.7 | 108.1 to 116.2 | 122.5 | 117.8 | 127.0 | 122.0 |
| memory | 125 | 88.6 to 108.3 | 130.1 to 147.6 | 131.7 | 135.0 | 131.5 | 146.4 |
| bridge | 100 | 108.5 to 119.3 | 129.1 to 147.1 | 142.4 | 134.8 | 146.4 | 135.9 |
| pattern toggle, ns (bound 2.0) | | | 0.46 | 0.46 | 0.46 | 0.46 | 0.46 |

Every seed meets every clock. No log has a `Hold/min` line, all 52
crossing rules, the 12 clock checks and the 5 skew checks pass, and every
seed packs (seed 1: 1,792,203 bytes). `pnr: seed N, 0 of 5 post-route steps
failed` on all four.

```
seed 1  Info: Max frequency for clock '$glbnet$cond_clk': 126.60 MHz (PASS at 120.00 MHz)
seed 1  Info: Max frequency for clock '$glbnet$domain_clk[1]': 178.51 MHz (PASS at 160.03 MHz)
seed 1  Info: Max frequency for clock '$glbnet$domain_clk[3]': 131.67 MHz (PASS at 125.02 MHz)
seed 2  Info: Max frequency for clock '$glbnet$domain_clk[1]': 160.51 MHz (PASS at 160.03 MHz)
```

## What limits

- Conditioning: the bound index to the oscillator table outputs, 5.4 to
  6.2 ns of routing inside one die edge (seed 1, (8,44) to (7,53)). The
  lookup now spreads along the edge instead of crossing the die.
- Transmit: the sequencer's `fire_allowed` to the pulser timer under the
  top edge, 4.5 to 5.1 ns of routing; seed 2 passes by 0.02 ns. On seed 3
  the bound pulser reset copy is reached from the transmit unit reset copy
  at the bottom of the die, a flop-to-flop route of 4.88 ns.
- Memory: the cine reset synchronizer and the register crossing's write
  data into the memory registers, 5.2 to 6.0 ns of routing.

## Not checked

The unit regions stayed off. The placement picture is of seed 1.

![placement, seed 1](placement-seed1.png)
