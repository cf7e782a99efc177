# Router1 routes every seed of the reset copies and memory split

The netlist is the RTL of `2351ddb` (main after the reset copies, pulser
groups and memory split; without the frontend side copies): 57,870 LUT4
positions (69%), 67,605 flip-flops, 180 block RAMs. Unit regions were off
(`UNIT_REGIONS=0`), so only the block RAM and multiplier binding of
`scripts/floorplan.py` applied.

## Router2 diverges, router1 converges

Router2 (two threads, `--router2-heatmap`) was run first on seeds 2 and 4
with the static placer and on seed 3 with the heap placer. As in
`runs/pnr-11`, the overused wires fell and then rose again:

| Seed | Placer | Lowest overuse (iteration) | Overuse when stopped (iteration) |
| --- | --- | --- | --- |
| 2 | static | 1,615 (21) | 10,510 (40) |
| 3 | heap | 3,988 (17) | 16,970 (32) |
| 4 | static | 2,819 (20) | 13,513 (35) |

The congestion maps of the last iterations (`congestion_by_coordinate`, the
summed use of overused wires per tile) put 64% (seed 2) and 59% (seed 3) of
it in x = 64 to 111, y = 16 to 47, the right half of the die around the block
RAM rows at y = 22 and y = 46, where the line-store RAMs of channels 16 to 23
and their lanes sit.
The nets using them are mostly the line store's (`bank_data`, `bank_word`,
`write_data`, `ls_data_even`) and the lane datapaths:

```
seed 2, iteration 23: overused wires per net group
   199 receive_frontend.store.channel[*].bank_data[*]
   136 receive_frontend.write_data[*]
   134 receive_frontend.store.channel[*].bank_word[*]
   107 beamformer_engine.channel[*].generator.ring.stage_remainder[*]
    97 ls_data_even[*]
```

Router1 on the same placements routed every seed in 819 to 885 s (seed 1
and the others were run with `ROUTER=router1 ROUTER_FLAGS=`; seed 3 with the
heap placer from the same command line). Seed 1 went from 290,650 arcs to a
legal routing without a stall. The Makefile now uses router1 by default.

## Routed clocks (MHz)

| Clock | Target | pnr-09 best | Seed 1 | Seed 2 | Seed 3 (heap) | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | met | 159.9 to 244.9 | 161.0 to 251.0 | 229.0 to 304.0 | 163.5 to 201.4 |
| conditioning | 120 | 102.8 | **116.1** | 131.4 | 128.0 | **115.9** |
| transmit | 160 | 115.6 | **146.2** | **149.6** | 171.5 | **115.3** |
| engine | 90 | 103.7 | 118.9 | 106.7 | 110.4 | 108.2 |
| memory | 125 | 108.3 | 126.1 | 125.3 | **114.6** | 127.9 |
| bridge | 100 | 119.3 | 143.8 | 148.1 | 142.8 | 144.3 |

No seed meets every clock. No `Hold/min` line on any seed. Every seed
packed with `ecppack --compress`.

## Limiting paths

- Transmit on seeds 1, 2 and 4: the reset copy of the sequencer to the
  falling-edge `toggle_half` flop of `pattern_phase`, timed in half a period
  (seed 1: 0.68 ns logic, 2.74 ns routing, 3.42 ns against 3.125 ns).
  `toggle_half` needs no reset, since the stages behind it are ignored until
  they refill, so the reset was taken off (`8308530`).
- Conditioning on seeds 1 and 4: the frontend window control `take_next` to
  the slice copy registers of the far front ends (seed 1: 3.81 ns of one net
  from (81,33) to (32,62), 7.14 of 8.61 ns routing). The per-side copies of
  the window control address it (README, known issue 25).
- Memory on seed 3: the pixel FIFO block RAM output (4.26 ns clock-to-out)
  into fabric logic 4.47 ns away. On the static seeds the memory limit is
  the SDRAM controller's issue logic, six LUT levels with 6.51 ns of routing
  (seed 2, 125.3 MHz).

## Crossings

With the rules of `685352e` (the rule names brought to the current RTL),
every seed failed one check: the bridge status synchronizer was fed through
the `imaging` and `armed` LUTs, mixing the transmit reset and the safety
status in one sampled bit. The bridge now synchronizes each level and
combines them after the synchronizer (`8308530`). Seeds 2 and 4 also failed
the pattern toggle bound (3.14 and 2.58 ns against 2.0 ns): one toggle flop
fed both samplers across the die. Each domain now has its own toggle flop.

```
crossings: FAIL, 3 paths into synchronizers do not start at a flop of their clock:
    clocks.pll_a.CLKOS -> pin bridge_clk: clocks.tx_reset.rst_TRELLIS_FF_Q.Q -> host_bridge.sync_status.stage1_TRELLIS_FF_Q_2.DI through host_bridge.imaging_LUT4_Z
pattern toggle                          2    1.83    3.14    0.00..2.00  FAIL
```

## Not checked

The heap placer was tried on one seed only. The placement picture is of
seed 1.

![placement, seed 1](placement-seed1.png)
