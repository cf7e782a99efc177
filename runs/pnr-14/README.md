# Frontend side copies and pattern toggle placement: seed 2 meets every clock

The RTL is that of `ad504d6` (the release RTL, `runs/release-1.0.md`): the
frontend side copies with the capture restart fixed to slot 1 on top of
`runs/pnr-13`. 58,334 LUT4 positions (70%), 68,259 flip-flops, 180 block
RAMs. The release run's own `pnr-seeds` stage stopped on every seed before
routing, because `scripts/pattern_toggle.py` found no free slice within four
tiles of a sampler. The seeds were then run in the working tree with the
flow of `365237d` (seed 2, which moved both toggle flops) and `9c926c8`
(seeds 1, 3 and 4, which keep a toggle flop in place when no nearer slice
is free). The netlist is the same for all four. Router1, static placer,
`UNIT_REGIONS=0`, 887 to 942 s of routing per seed.

| Clock | Target | pnr-13 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | met | 158.2 to 190.2 | 147.9 to 209.7 | 151.1 to 250.1 | 143.4 to 225.3 |
| conditioning | 120 | 118.8 | **116.9** | 120.6 | 120.3 | **119.5** |
| transmit | 160 | 194.3 | **139.4** | 208.6 | **146.1** | 191.4 |
| engine | 90 | 111.4 | 115.9 | 116.9 | 110.6 | 114.6 |
| memory | 125 | 119.6 | **122.6** | 128.7 | **119.1** | **120.6** |
| bridge | 100 | 147.5 | 141.6 | 147.9 | 128.8 | 144.5 |
| pattern toggle, ns (bound 2.0) | | 2.03 | **2.46** | 0.85 | **2.27** | 1.94 |

Seed 2 meets every clock, shows no `Hold/min` line, passes all 52 crossing
rules and the skew report, and packs (1,798,066 bytes): `pnr: seed 2, 0 of
5 post-route steps failed`. No other seed meets every clock, so the
requirement of the committed seed (1) and one other is not met. Every seed
packed and none showed a hold violation.

```
seed 2  Info: Max frequency for clock '$glbnet$cond_clk': 120.55 MHz (PASS at 120.00 MHz)
seed 2  Info: Max frequency for clock '$glbnet$domain_clk[3]': 128.70 MHz (PASS at 125.02 MHz)
seed 2  crossings: 52 passed, 0 failed
seed 2  pnr: seed 2, 0 of 5 post-route steps failed
```

## What limits the other seeds

- Conditioning: the window-control path `take_next` no longer limits. The
  worst path is now inside one side copy, from its `take_copy` register to
  the oscillator copy (`side[0].cos_inverted`, `sin_inverted`), 6.6 to
  6.9 ns of routing.
- Transmit, seed 1: the falling-edge `toggle_half` flop to its first
  rising-edge stage, a half-period path, 3.19 ns of routing from (44,60) to
  (73,26). Seed 3: the transmit domain reset from `clock_reset` at (14,50)
  to the unit reset copy at (122,6), 6.16 ns, timed as the release of an
  asynchronous reset.
- Memory: the frame output FIFO's `wr_pending` and the output reader
  spread between the memory control and the bridge (seed 1: 3.52 ns from
  (48,55) to (68,3)), as in `runs/pnr-13`.
- Pattern toggle: on seeds 1, 3 and 4 no slice within twelve tiles of the
  sampler was free for the toggle flop and its inverter, so the flop stayed
  19 to 36 tiles away, and the bound failed on seeds 1 and 3.

## Not checked

The unit regions stayed off. The placement picture is of seed 2.

![placement, seed 2](placement-seed2.png)
