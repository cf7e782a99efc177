# Falling-edge reset removed, status synchronizer split: transmit met

`make pnr-seeds` at `35305f4` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side. Against `runs/pnr-12` the netlist has no reset on
the falling-edge `toggle_half` flops, the bridge status synchronized one
level per flop, and one pattern toggle flop per sampling domain: 57,806 LUT4
positions, 67,602 flip-flops. Router1 took 779 to 1,038 s per seed.

| Clock | Target | pnr-12 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | met | 146.3 to 194.4 | 173.5 to 196.7 | met (167.7 lowest) | 151.2 to 247.7 |
| conditioning | 120 | 131.4 | **113.1** | **115.5** | **118.8** | **114.4** |
| transmit | 160 | 171.5 | 179.5 | 160.9 | 182.7 | 194.3 |
| engine | 90 | 118.9 | 99.0 | 98.2 | 111.4 | 106.1 |
| memory | 125 | 127.9 | **112.7** | **115.7** | **111.9** | **119.6** |
| bridge | 100 | 148.1 | 140.8 | 147.5 | 134.0 | 130.5 |

Transmit now meets on every seed. No `Hold/min` line on any seed, the skew
report passed and every seed packed. The crossing check passed 51 of 52
rules on every seed; the bridge status synchronizer no longer fails.

## What still limits

- Conditioning, every seed: the frontend window control `take_next` to the
  slice copy registers of the far front ends, one net of 3.2 to 3.7 ns
  (seed 1: from (84,36) to (28,63), 7.37 of 8.85 ns routing). On seed 3 the
  limit is the capture slip control to a clock watch. The frontend side
  copies, which give each die side its own registered window control, were
  merged after this run (`0d84069`).
- Memory, every seed: memory-domain logic and RAMs that the placer spreads
  across the die, each seed a different pair: the pixel FIFO RAM output to
  `pixel_held` 4.10 ns away (seed 4), the cine FIFO read address to its RAM
  at (116,46) from (40,23) (seed 3, 4.72 ns), the frame output crossing's
  `wr_pending` from (19,53) to (77,3) (seed 2, 4.82 ns), and the frame
  output write half to the output reader's RAM enable (seed 1). The FIFO
  RAMs are not bound by the floorplan and the memory-control region is off.
- Pattern toggle crossing: 2.03, 2.73, 2.26 and 2.71 ns against the 2.0 ns
  bound of `doc/clocks.rst`. Each toggle flop was placed away from its
  sampler, since the placer does not time this crossing.
  `scripts/pattern_toggle.py` now moves each toggle flop beside its sampler
  before routing.

```
seed 2  ERROR: Max frequency for clock '$glbnet$domain_clk[3]': 115.67 MHz (FAIL at 125.02 MHz)
seed 2  Info: Max frequency for clock '$glbnet$domain_clk[1]': 160.93 MHz (PASS at 160.03 MHz)
seed 2  pattern toggle    2    1.10    2.73    0.00..2.00  FAIL
```

## Router1 with the unit floorplan

Seeds 1 and 2 were also run on the same netlist with the unit regions of
`doc/floorplan.rst` (`UNIT_REGIONS=1 PLACER=heap`, router1), to try router1
on the design with the floorplan. Neither reached routing: after the
initial analytic placement the heap placer stopped on both seeds with

```
ERROR: Unable to find legal placement for cell 'pulser_safety.enable_ready_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 55004803 attempts
```

That flop belongs to no region. Why no site was legal for it was not
analysed. The static placer with regions is in `runs/pnr-10`.

## Not checked

The placement picture is of seed 1.

![placement, seed 1](placement-seed1.png)
