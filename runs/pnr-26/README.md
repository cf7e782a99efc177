# pnr-26: first routed run of the curved geometry

`make pnr-seeds` at `dea1f44` (router1, static placer, `UNIT_REGIONS=0`), the
first commit with the start unit, the staging RAMs in the 32 delay generators
and the curved transmit generator. It decided that the curved RTL closes on
the same pins without floorplan changes, so the release run could follow.
The start unit's two table block RAMs and two multipliers are placed freely.

Every seed meets every clock with hold, and every seed passes all six
post-route steps (timing 12 of 12, crossings 52 of 52, skew 5 of 5, I/O
report 19 rules, ecppack).

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest | Release 1.1 lowest |
| --- | ---: | ---: | ---: | ---: | ---: | ---: |
| cond_clk (120) | 134.66 | 144.15 | 137.59 | 139.90 | 134.66 | 149.5 |
| transmit, domain_clk[1] (160) | 181.55 | 179.99 | 175.38 | 186.25 | 175.38 | 179.1 |
| engine, domain_clk[2] (90) | 118.25 | 114.08 | 113.13 | 121.57 | 113.13 | 132.1 |
| memory, domain_clk[3] (125) | 146.80 | 144.18 | 135.70 | 131.56 | 131.56 | 134.3 |
| bridge (100) | 146.52 | 140.57 | 142.71 | 143.18 | 140.57 | 126.3 |
| capture sclk, lowest of four (90) | 142.76 | 162.97 | 158.28 | 144.55 | 142.76 | 168.0 |

I/O budget margins, the same on every seed because the input registers and
delay cells sit in the I/O tiles:

    Edge                     Pin              Taps  Launch  Flight  Capture  Su/Hd  Margin
    bridge input setup       bridge_data[0]    110   7.000   0.800    8.213  0.317   0.096
    bridge input hold        bridge_data[0]    110   1.000   0.400    1.035  0.258   0.107
    front-end capture setup  fe_data_p[0]       18  -0.989   0.050   -0.217  0.284   0.438
    front-end capture hold   fe_data_p[0]       18   0.989  -0.050    0.418  0.098   0.423

The engine lost 19 MHz of its lowest figure against release 1.1 and keeps 26%
above its clock; its worst paths were not examined in this run. The synthesized
design is smaller than at release 1.1 (27,870 LUT4 and 13,360 CCU2C, 54,590
positions against 57,802; 61,396 flip-flops; 988 distributed RAMs; 184 block
RAMs; 114 multipliers). The RTL changed after this run (start-unit registers
for timing out of context), so the release run is the one that counts.

![placement, seed 1](placement-seed1.png)
