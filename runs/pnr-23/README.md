# Oscillator tables in block RAM: transmit misses on seed 3

`make pnr-seeds` at `bb23e33` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 642 to 745 s of routing per seed while
`make sim-ci` and `make ooc` shared the machine. Against `runs/pnr-22` the
frontend reads its oscillator tables from two block RAMs bound at the die
edges in row 46, and the capture control compares its commit slot and the
expected pattern count a cycle ahead. Synthesis: 29,427 LUT4 and 14,133
CCU2C (57,560 LUT4 positions), 61,924 flip-flops, 10 DP16KD and 172
PDPW16KD, 112 MULT18X18D. Packed: 64,051 of 83,640 `TRELLIS_COMB` (76%)
and 61,540 flip-flops.

| Clock | Target | pnr-22 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | 128.3 or more | 187.2 or more | 172.4 or more | 134.5 or more | 133.7 or more |
| conditioning | 120 | 130.4 to 137.5 | 141.4 | 146.8 | 128.2 | 126.7 |
| transmit | 160 | 172.7 to 202.9 | 169.9 | 187.7 | **153.4** | 198.8 |
| engine | 90 | 132.8 to 140.6 | 132.5 | 144.2 | 138.2 | 134.4 |
| memory | 125 | 125.7 to 147.0 | 151.2 | 141.1 | 132.8 | 136.6 |
| bridge | 100 | 137.2 to 148.2 | 122.0 | 139.0 | 134.5 | 142.8 |

Seeds 1, 2 and 4 meet every clock and pass all five post-route steps.
Seed 3 misses the transmit clock, so its timing check and the nextpnr
status fail. No log has a `Hold/min` line, all 52 crossing rules pass on
every seed (pattern toggle 0.46 ns against 2.0 ns), the skew report passes
5 of 5, and every seed packs (seed 1: 1,765,385 bytes).

```
pnr: seed 1, 0 of 5 post-route steps failed
pnr: seed 2, 0 of 5 post-route steps failed
pnr: seed 3, 2 of 5 post-route steps failed
pnr: seed 4, 0 of 5 post-route steps failed
ERROR: Max frequency for clock '$glbnet$domain_clk[1]': 153.44 MHz (FAIL at 160.03 MHz)
```

## Cause and fix

The seed 3 path is one route, from event table 0 to a shadow register of
pulser group 1:

```
clk-to-q  0.72  event_sequencer.table_ram[0].ram                   (102,82)
routing   5.80  -> event_sequencer.pulsers.group[1].word_copy      (58,7)
```

The event tables are the only block RAMs of the transmit clock that the
floorplan left to the placer. The top RAM row is full with the lanes and
the memory RAMs, and on every seed of this run and of `runs/pnr-22` the
placer put both tables in rows 70 and 82, at the far side of the die from
the pulser groups. Seed 3 took the bottom right corner. `e12cf60` binds
both tables to the free sites nearest the middle of the top edge, which
are (49, 70) and (75, 70) because the free sites of row 46 lie near its
ends, and `make pack` checks for `floorplan: placed 2 event table block
RAMs`.

The memory clock, which kept 0.04 ns on seed 2 of `runs/pnr-22`, keeps
0.47 ns or more here. Its worst path is unchanged, the synchronized engine
reset through the cine writer's header decode into the register read word
(seed 3: 7.53 ns, 6.05 ns of it routing). The conditioning clock is limited
on seed 4 by the capture control's flag output to the zeroing of front end
0's held word across the die (7.89 ns, 7.14 ns routing).

## Not checked

The unit regions stayed off. Only the checks of `make pnr` were run on
these seeds. The placement picture is of seed 3.

![placement, seed 3](placement-seed3.png)
