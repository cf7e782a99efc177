# Registered long routes: conditioning met on every seed, memory still short

`make pnr-seeds` at `85f27cb` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 887 to 1,095 s of routing per seed. Against the
RTL of `runs/pnr-14` the netlist has these changes, each aimed at a path of
that run:

- Each frontend side steps its oscillator phase on the window control's
  `take` and registers the table index, one cycle ahead of the copied take,
  so the cycle from take to table value is unchanged.
- `frame_output` takes the pixel stream into a skid register pair, so the
  output reader's FIFO read no longer decodes the writer's ready.
- `async_fifo` compares both next pointers from flops for its full and empty
  flags, and the push or pop only picks one.
- The transmit unit and its register crossing take two-flop reset copies.
- The floorplan binds each pattern toggle flop, its falling-edge sampler and
  its first rising-edge stage to three neighbouring tiles.

All 40 CI cases passed on this RTL before the run. 58,359 LUT4 positions
(70%) and 68,309 flip-flops.

| Clock | Target | pnr-14 best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | met | 152.7 to 247.5 | 147.9 to 245.9 | 162.1 to 203.7 | 156.4 to 198.7 |
| conditioning | 120 | 120.6 | 121.2 | 142.9 | 131.5 | 128.7 |
| transmit | 160 | 208.6 | 204.3 | **146.9** | 195.1 | 188.6 |
| engine | 90 | 116.9 | 108.4 | 109.5 | 114.7 | 99.2 |
| memory | 125 | 128.7 | **119.8** | **123.0** | **119.7** | **123.6** |
| bridge | 100 | 147.9 | 143.1 | 145.2 | 125.3 | 134.1 |
| pattern toggle, ns (bound 2.0) | | 0.85 | 0.46 | 0.46 | 0.46 | 0.46 |

Conditioning now meets on every seed, where three of four missed in
`runs/pnr-14`, and transmit on three. Memory misses on every seed, so no
seed meets every clock. No log has a `Hold/min` line, all 52 crossing rules
and the skew report pass, and every seed packed.

```
seed 1  ERROR: Max frequency for clock '$glbnet$domain_clk[3]': 119.79 MHz (FAIL at 125.02 MHz)
seed 1  Info: Max frequency for clock '$glbnet$cond_clk': 121.20 MHz (PASS at 120.00 MHz)
seed 2  ERROR: Max frequency for clock '$glbnet$domain_clk[1]': 146.93 MHz (FAIL at 160.03 MHz)
seed 1  pattern toggle   2    0.46    0.46    0.00..2.00  pass
```

## What limits

- Memory, every seed: a memory-clock block RAM left far from its logic by
  the placer. Seed 2: `log_output.group_buffer[3]` at (120,46), whose
  unregistered output (4.26 ns clock-to-out) is routed 3.87 ns to
  `word_low` at (80,6). Seeds 3 and 4: the cine FIFO read address, five LUT
  levels from the cine writer's staging, routed 3.33 ns to its RAM at
  (22,70) or 2.27 ns to (49,46). Seed 1: memory side B's prefetch FIFO,
  its logic spread from (69,9) to (116,48).
- Transmit, seed 2: the second flop of `transmit_unit_reset` was placed at
  (88,73) beside the SPI pin copies at the bottom of the die, and the pulser
  clear's reset input crosses from there to a clear copy at (22,30), 5.9 ns
  of routing.
- Conditioning, worst seed: the registered table index was placed beside the
  phase adder, not beside the lookup, so the long route still ends in the
  lookup (seed 1, 4.12 ns from (82,37) to (6,47)). The clock meets on every
  seed, with 0.08 ns of slack on seed 1.

## Fix for the next run

The memory-clock FIFO and buffer RAMs are bound beside the logic that the
placer gathered around them here, the RAMs of one FIFO side by side and each
memory side's RAMs at its die edge. The pulser clear takes its own copy of
the transmit reset tree.

## Not checked

The unit regions stayed off. The placement picture is of seed 1.

![placement, seed 1](placement-seed1.png)
