# pnr-27: restart, write mark and field lead

`make pnr-seeds` at `bf10656` (router1, static placer, `UNIT_REGIONS=0`),
the first commit with three changes. The transmit sequencer prepares an
event again after any clear of `RUN` seen since its preparation began. The
register crossing marks a transmit write done on the edge at which the
sequencer writes, two edges after `rb_valid`. The conditioning sends the
filled fields one cycle ahead of `filled_toggle`, and the field rule is 0 to
11.1 ns instead of 0 to 22.0 ns. The run decided that these changes close on
the same pins and floorplan, with no new layout fix.

Every seed meets every clock with hold, and every seed passes all six
post-route steps (timing 12 of 12, crossings 52 of 52, skew 5 of 5, I/O
report 19 rules with no failure, ecppack). The bridge clock lock found the
574 ps route to the DCCA at X67/Y0/TDCC1 on every seed.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest | Release 2.0 lowest |
| --- | ---: | ---: | ---: | ---: | ---: | ---: |
| cond_clk (120) | 158.65 | 149.81 | 143.20 | 143.37 | 143.20 | 143.37 |
| transmit, domain_clk[1] (160.03) | 172.74 | 171.14 | 184.60 | 180.21 | 171.14 | 161.84 |
| engine, domain_clk[2] (90) | 115.66 | 130.29 | 117.67 | 124.15 | 115.66 | 117.51 |
| memory, domain_clk[3] (125.02) | 145.43 | 140.67 | 148.54 | 153.80 | 140.67 | 137.93 |
| bridge (100) | 147.41 | 140.02 | 145.43 | 144.65 | 140.02 | 138.08 |
| capture sclk, lowest of four (90.01) | 167.93 | 169.32 | 136.30 | 174.83 | 136.30 | 152.93 |

The changed crossings, from `scripts/check_crossings.py` on each routed
design (routed delay, logic included):

| Rule | Bound ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| filled toggle | 0 to 11.1 | 0.83 | 0.80 | 0.57 | 0.64 |
| filled fields, 26 paths | 0 to 11.1 | 0.51 to 1.07 | 0.52 to 1.01 | 0.37 to 1.02 | 0.37 to 1.30 |

    filled toggle                           1    0.64    0.64   0.00..11.10  pass
    filled fields                          26    0.37    1.30   0.00..11.10  pass
    crossings: 52 passed, 0 failed
    pnr: seed 4, 0 of 6 post-route steps failed

I/O budget margins are the same on every seed, as in release 2.0 (bridge
input setup 0.096 ns and hold 0.107 ns, front-end capture setup 0.438 ns and
hold 0.423 ns). Router1 took 744 to 869 s per seed. Synthesis gave 27,876
LUT4 and 13,360 CCU2C (54,596 positions) and 63,738 flip-flops, and the delay
generation logic is unchanged at 17,564 positions.

The transmit clock gained 9.3 MHz on its lowest seed. Its worst paths were
not examined, and the placement of the sequencer differs from seed to seed,
so the gain is not put down to any of the changes. The engine lost 1.85 MHz
on its lowest seed and keeps 28.5% above its clock.

![placement, seed 1](placement-seed1.png)
