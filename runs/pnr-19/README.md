# Out-of-context fixes in the whole design

`make pnr-seeds` at `f7d0f83` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 765 to 790 s of routing per seed while
out-of-context runs and simulations shared the machine. Against
`runs/pnr-18` the RTL gains four changes made for the out-of-context
targets: the early credit compare of `engine_control`, the side FIFO heads
in their RAM output registers, a register behind each slice multiplier and
the line-store RAMs read through their output registers. The floorplan is
that of `runs/pnr-18`. Synthesis: 30,168 LUT4 and 14,136 CCU2C, 63,710
flip-flops (4,616 fewer), 14 DP16KD and 166 PDPW16KD.

| Clock | Target | pnr-18, lowest | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | 161.7 | 160.7 or more | 130.4 or more | 146.0 or more | 139.2 or more |
| conditioning | 120 | 134.9 | 148.6 | 134.3 | 135.7 | 136.1 |
| transmit | 160 | 161.2 | **159.2** | **158.4** | 184.7 | **157.4** |
| engine | 90 | 112.3 | 137.7 | 130.6 | 135.5 | 136.4 |
| memory | 125 | 142.1 | 143.7 | **120.4** | 126.0 | 128.6 |
| bridge | 100 | 131.2 | 124.8 | 139.3 | 147.8 | 136.5 |

The engine gains 18 to 25 MHz on every seed. Seed 3 meets every clock and
passes all five post-route steps. Seeds 1, 2 and 4 fail the timing check,
no log has a `Hold/min` line, and all 52 crossing rules, the skew report
and ecppack pass on every seed.

```
seed 4  ERROR: Max frequency for clock '$glbnet$domain_clk[1]': 157.41 MHz (FAIL at 160.03 MHz)
seed 2  ERROR: Max frequency for clock '$glbnet$domain_clk[3]': 120.39 MHz (FAIL at 125.02 MHz)
pnr: seed 3, 0 of 5 post-route steps failed
```

## Cause

- Transmit, seeds 1 and 2: `fire_real` and the other launch terms of the
  sequencer join in one LUT in the middle of the die, and the launch then
  runs 1.9 to 3.4 ns to the pulser timer under the top edge (6.28 and
  6.31 ns in all). The transmit RTL did not change, so this is the margin
  of `runs/pnr-18` (0.04 ns on seed 4) moving with the placement.
- Transmit, seed 4: the pulser reset copy, bound at (64,12), reaches the
  LUT that joins it with the safety force-off at (95,47), beside the safety
  block, and comes back to a clear source at (95,6), 5.49 ns of routing.
- Memory, seed 2: the synchronized engine reset (`engine_reset_seen`)
  through the cine writer's staging decode and the cine status into the
  register read word, seven LUT4 and 4.3 ns of routing. The same source
  limits the memory block out of context.

## Fix

- `launch` becomes a register, set from pattern count 10. ARMED and
  `fire_real` cannot change between counts 10 and 11, and the lock holds
  unless a toggle is seen at count 10, so the register equals the old
  decision on every edge. The assertion `launch_exact` checks this. With
  the compare planted at count 9 in a copy, case `reduced` failed with
  `launch_exact failed, launch 1 where the decision gives 0 at pattern
  count 10`.
- `scripts/floorplan.py` binds the force-off LUT in the tile of the pulser
  reset copy.
- The memory path is left to the out-of-context work on the cine FIFO.

## Not checked

The unit regions stayed off. Only the routed timing, crossing, skew and
packing checks of `make pnr` were run on these seeds. The placement
picture is of seed 1.

![placement, seed 1](placement-seed1.png)
