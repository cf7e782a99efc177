# Memory RAMs bound, pulser clear copy: seeds 1, 2 and 4 meet every clock

`make pnr-seeds` at `4ed506f` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 809 to 926 s of routing per seed. Against
`runs/pnr-15` two things changed:

- The floorplan binds the 17 memory-clock FIFO and buffer RAMs (both memory
  sides, the pixel and cine FIFOs, the output read FIFO, the cine output
  FIFO and the four group buffers of the frame output) beside the logic
  that the placer had gathered around them, the RAMs of one FIFO side by
  side and each memory side's RAMs at its die edge. `make pack` now checks
  that all 17 are bound.
- The pulser clear in `pulser_outputs` takes its own copy of the transmit
  reset tree (`reset_tree.copy[4]`) instead of the unit reset, which was
  also pulled to the SPI pins at the bottom of the die.

All 40 CI cases passed on this RTL before the run. The columns of
`runs/pnr-09` and `runs/pnr-14` give the range over their four seeds.

| Clock | Target | pnr-09 | pnr-14 | pnr-15 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | met | met | met | 185.3 to 221.0 | 167.6 to 225.3 | 126.0 to 256.9 | 180.0 to 206.1 |
| conditioning | 120 | 79.1 to 102.8 | 116.9 to 120.6 | 142.9 | 147.8 | 131.0 | **114.8** | 140.1 |
| transmit | 160 | 90.9 to 115.6 | 139.4 to 208.6 | 204.3 | 168.3 | 172.2 | **147.2** | 177.1 |
| engine | 90 | 97.0 to 103.7 | 110.6 to 116.9 | 114.7 | 113.2 | 108.1 | 113.5 | 116.2 |
| memory | 125 | 88.6 to 108.3 | 119.1 to 128.7 | 123.6 | 147.6 | 130.1 | 134.7 | 138.6 |
| bridge | 100 | 108.5 to 119.3 | 128.8 to 147.9 | 145.2 | 136.1 | 142.9 | 147.1 | 129.1 |
| pattern toggle, ns (bound 2.0) | | | 0.85 to 2.46 | 0.46 | 0.46 | 0.46 | 0.46 | 0.46 |

Seeds 1, 2 and 4 meet every clock, with no `Hold/min` line in their logs,
all 52 crossing rules and the skew report passing, and a packed bitstream:
`pnr: seed N, 0 of 5 post-route steps failed`. The committed seed is 1, so
the requirement of the committed seed and at least one other is met. Seed 3
misses transmit and conditioning. Memory, which missed on every seed of
`runs/pnr-15`, meets on all four.

```
seed 1  Info: Max frequency for clock '$glbnet$domain_clk[3]': 147.60 MHz (PASS at 125.02 MHz)
seed 1  Info: Max frequency for clock '$glbnet$cond_clk': 147.75 MHz (PASS at 120.00 MHz)
seed 1  Info: Max frequency for clock '$glbnet$domain_clk[1]': 168.29 MHz (PASS at 160.03 MHz)
seed 1  crossings: 52 passed, 0 failed
seed 1  pnr: seed 1, 0 of 5 post-route steps failed
seed 3  ERROR: Max frequency for clock '$glbnet$domain_clk[1]': 147.21 MHz (FAIL at 160.03 MHz)
```

## What limits

- Transmit, seed 3: `reset_tree.copy[4]` was placed at (56,88), at the
  bottom of the die, and its route to the pulser clear's reset LUT at
  (90,35) takes 4.18 ns. On the passing seeds the limit is the sequencer's
  `fire_allowed` to the pulser timer near the top edge, 4.5 to 4.8 ns of
  routing.
- Conditioning, seed 3: the registered oscillator table index is still
  placed beside the phase adder, (94,52), and the lookup at the left edge,
  so the 4.09 ns route ends in the lookup (8.71 ns in all). The same path
  limits the passing seeds with less distance.
- Memory, passing seeds: a cine FIFO RAM output to `cine_head` (seed 1,
  6.78 ns), the cine reset synchronizer and the register crossing's write
  data into memory control logic (seeds 2 and 4, 5.7 to 6.0 ns routing).

## Not checked

The unit regions stayed off. The placement picture is of seed 1.

![placement, seed 1](placement-seed1.png)
