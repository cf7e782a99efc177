# Event tables bound: every seed meets every clock

`make pnr-seeds` at `e12cf60` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 672 to 871 s of routing per seed while
`make ooc`, `make sim-ci` and `make unit` shared the machine. Against
`runs/pnr-23` the capture control sets its jump flag from the pattern
toggle and registers the anchor delay, and the floorplan binds the two
event tables to (75, 70) and (49, 70). Synthesis: 29,470 LUT4 and 14,126
CCU2C (57,596 LUT4 positions), 61,928 flip-flops, 10 DP16KD and 172
PDPW16KD, 112 MULT18X18D. Packed: 64,080 of 83,640 `TRELLIS_COMB` (76%)
and 61,544 flip-flops.

| Clock | Target | pnr-22 | pnr-23 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | 128.3 or more | 133.7 or more | 187.2 or more | 156.5 or more | 154.6 or more | 181.6 or more |
| conditioning | 120 | 130.4 to 137.5 | 126.7 to 146.8 | 156.8 | 157.1 | 153.5 | 152.8 |
| transmit | 160 | 172.7 to 202.9 | 153.4 to 198.8 | 179.6 | 194.2 | 201.6 | 197.6 |
| engine | 90 | 132.8 to 140.6 | 132.5 to 144.2 | 133.9 | 124.4 | 132.3 | 117.7 |
| memory | 125 | 125.7 to 147.0 | 132.8 to 151.2 | 142.3 | 136.9 | 146.3 | 129.8 |
| bridge | 100 | 137.2 to 148.2 | 122.0 to 142.8 | 143.5 | 132.6 | 134.6 | 138.1 |

Every seed meets every clock. No log has a `Hold/min` line, the timing
check passes 12 of 12 on every seed, all 52 crossing rules pass (pattern
toggle 0.46 ns against 2.0 ns), the skew report passes 5 of 5, and every
seed packs (seed 1: 1,764,146 bytes).

```
pnr: seed 1, 0 of 5 post-route steps failed
pnr: seed 2, 0 of 5 post-route steps failed
pnr: seed 3, 0 of 5 post-route steps failed
pnr: seed 4, 0 of 5 post-route steps failed
```

## What limits

- Memory: on every seed the synchronized engine reset
  (`sync_cine_resets`) through the cine writer's header decode, into the
  writer's `header_seen` flag (seeds 1 and 3) or the register read word
  (seeds 2 and 4), 6.84 to 7.70 ns, of which 5.36 to 6.23 ns is routing.
  Seed 4 keeps 0.29 ns.
- Transmit: the event tables now sit in the middle of row 70, and seed 3
  ends at the route from table 0 to a pulser shadow register (4.96 ns).
  Seeds 1, 2 and 4 end at the `fire_allowed` decode, seed 2 from the
  register crossing, and seeds 1 and 4 across the die to the pulser band
  (5.06 to 5.57 ns).
- The lowest conditioning figure rises from 126.7 to 152.8 MHz. Its worst
  paths are now the register crossing's read
  hold, a slice write to the line store and the capture retiming check.
- The engine loses 17 to 20 MHz on seeds 2 and 4 against `runs/pnr-23`
  with unchanged engine RTL, and keeps 27.7 MHz or more above its clock.
  The cause was not examined.

## Not checked

The unit regions stayed off. Only the checks of `make pnr` were run on
these seeds. The placement picture is of seed 1.

![placement, seed 1](placement-seed1.png)
