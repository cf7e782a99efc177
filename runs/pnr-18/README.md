# Final netlist of the session: every seed meets every clock

`make pnr-seeds` at `3ddd4e2` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 997 to 1,168 s of routing per seed while the
CI run shared the machine. Against `runs/pnr-17` the RTL differs only in
`frame_output`, whose skid registers now carry the log offset with each
pixel as well (the output unit bench failed without it). The floorplan is
that of `runs/pnr-17`. Synthesis: 30,181 LUT4 and 14,115 CCU2C (58,411 LUT4
positions, 70%), 68,326 flip-flops, 180 block RAMs, 112 multipliers.

| Clock | Target | pnr-09 | pnr-17 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | met | 122.8 or more | 171.0 to 204.1 | 172.9 to 195.4 | 166.6 to 204.9 | 161.7 to 211.9 |
| conditioning | 120 | 79.1 to 102.8 | 126.6 to 141.6 | 146.0 | 137.7 | 134.9 | 139.2 |
| transmit | 160 | 90.9 to 115.6 | 160.5 to 180.0 | 165.4 | 176.0 | 172.3 | 161.2 |
| engine | 90 | 97.0 to 103.7 | 117.8 to 127.0 | 112.3 | 116.5 | 118.7 | 115.0 |
| memory | 125 | 88.6 to 108.3 | 131.5 to 146.4 | 142.1 | 142.5 | 147.0 | 144.3 |
| bridge | 100 | 108.5 to 119.3 | 134.8 to 146.4 | 146.1 | 132.6 | 131.2 | 138.7 |
| pattern toggle, ns (bound 2.0) | | | 0.46 | 0.46 | 0.46 | 0.46 | 0.46 |

Every seed meets every clock. No log has a `Hold/min` line, all 52
crossing rules, the 12 clock checks and the 5 skew checks pass, and every
seed packs (seed 1: 1,796,682 bytes). `pnr: seed N, 0 of 5 post-route steps
failed` on all four.

```
seed 1  Info: Max frequency for clock '$glbnet$cond_clk': 146.04 MHz (PASS at 120.00 MHz)
seed 1  Info: Max frequency for clock '$glbnet$domain_clk[1]': 165.37 MHz (PASS at 160.03 MHz)
seed 1  Info: Max frequency for clock '$glbnet$domain_clk[3]': 142.11 MHz (PASS at 125.02 MHz)
seed 4  Info: Max frequency for clock '$glbnet$domain_clk[1]': 161.19 MHz (PASS at 160.03 MHz)
```

## What limits

- Transmit: the sequencer's `fire_allowed` to the pulser timer under the
  top edge, 4.7 to 5.1 ns of routing from the middle of the die (seed 4
  passes by 0.04 ns). On seed 3 the transmit unit reset copy to the
  sequencer's copy of the reset tree, 5.12 ns of routing.
- Conditioning: the bound oscillator index to the table outputs along the
  die edge (5.2 to 5.8 ns of routing), and on seed 2 the capture register
  access to a front end's retiming check.
- Memory: a cine FIFO RAM output to `cine_head` (seeds 1 and 3, 6.8 to
  7.0 ns with 2.5 to 2.8 ns of routing), the output reader's buffer choice
  to the arbiter (seed 2) and the register crossing's write data (seed 4).

## Not checked

The unit regions stayed off. Only the routed timing, crossing, skew and
packing checks of `make pnr` were run on these seeds. The placement
picture is of seed 1.

![placement, seed 1](placement-seed1.png)
