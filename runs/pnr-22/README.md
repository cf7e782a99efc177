# Header burst flag of the cine writer: every seed meets every clock

`make pnr-seeds` at `a3b7f5a` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 799 to 1,014 s of routing per seed while
`make sim-ci`, `make sim-full`, `make coverage` and `make ooc` shared the
machine. Against `runs/pnr-21` the cine writer flags the header burst a
cycle ahead (`burst_at_header`). Synthesis: 30,068 LUT4 and 14,130 CCU2C
(58,328 LUT4 positions), 62,001 flip-flops, 10 DP16KD and 170 PDPW16KD,
112 MULT18X18D. Packed: 64,686 of 83,640 `TRELLIS_COMB` (77%) and 61,617
flip-flops.

| Clock | Target | pnr-18 | pnr-21 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | 161.7 or more | 132.3 or more | 131.4 or more | 164.6 or more | 138.0 or more | 128.3 or more |
| conditioning | 120 | 134.9 to 146.0 | 126.5 to 135.8 | 137.5 | 135.7 | 132.9 | 130.4 |
| transmit | 160 | 161.2 to 176.0 | 171.1 to 197.3 | 194.8 | 172.7 | 202.9 | 184.4 |
| engine | 90 | 112.3 to 118.7 | 133.8 to 145.4 | 132.8 | 136.0 | 140.6 | 139.2 |
| memory | 125 | 142.1 to 147.0 | 101.6 to 138.1 | 127.9 | 125.7 | 141.1 | 147.0 |
| bridge | 100 | 131.2 to 146.1 | 133.8 to 146.6 | 138.1 | 137.2 | 140.8 | 148.2 |

Every seed meets every clock. No log has a `Hold/min` line, the timing
check passes 12 of 12, all 52 crossing rules pass (pattern toggle 0.46 ns
against 2.0 ns), the skew report passes 5 of 5, and every seed packs (seed
1: 1,762,636 bytes).

```
pnr: seed 1, 0 of 5 post-route steps failed
pnr: seed 2, 0 of 5 post-route steps failed
pnr: seed 3, 0 of 5 post-route steps failed
pnr: seed 4, 0 of 5 post-route steps failed
```

## What limits

- Memory, seeds 1 and 2: the synchronized engine reset
  (`engine_reset_seen`) through the cine writer's header decode into the
  register read word, 7.8 to 8.0 ns with hops of 1.3 to 2.5 ns across the
  memory logic. Seed 2 keeps 0.04 ns.
- Conditioning: the oscillator table lookup from the bound index (seeds 1,
  3 and 4, 7.3 to 7.7 ns) and the capture retiming check (seed 2).
- Against `runs/pnr-18`, seed by seed, the engine gains 19.5 to 24.2 MHz
  with the row flags, size load and lane products, and transmit gains 23
  to 31 MHz on seeds 1, 3 and 4 with the registered launch (seed 2: 176.0
  to 172.7 MHz). The memory clock loses 5.9 to 16.8 MHz on seeds 1 to 3.

## Not checked

The unit regions stayed off. Only the checks of `make pnr` were run on
these seeds. The placement picture is of seed 1.

![placement, seed 1](placement-seed1.png)
