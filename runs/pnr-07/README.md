# Unused carry outputs, router1 against router2

The RTL of `374b315` was synthesized with the committed flow of `ea898e5`,
which disconnects unused carry outputs before packing, and placed on seeds
1 to 4 side by side with `make pnr-seeds` (static placer, router1, the
multiplier floorplan). Seed 1 was placed again and routed with router2, by
hand, to compare the routers on the same netlist and placement. Every clock
was constrained and no allow-fail or allow-unconstrained option was used.
The run decided the pre-pack script of `ea898e5` and the router change of
`809d0d5`.

```
make pnr-seeds                                    # ea898e5, router1
nextpnr-ecp5 ... --seed 1 --placer static --router router2 --threads 2 \
    --router2-heatmap heat --pre-pack scripts/carry_outputs.py --pre-place scripts/floorplan.py
```

## Cause

Of the 66,637 `TRELLIS_COMB` of the packed netlist, 6,166 were halves of
CCU2C cells that the packer added: one cell at the start of a carry chain
to feed its carry in, and one at the end to bring the carry out to the
fabric. They were counted in the packed netlist by a short script run with
`nextpnr-ecp5 --run`. The carry out of the last CCU2C of 1,488 chains went
to a net with no load, so those feed-outs carried nothing.

## Fix

`scripts/carry_outputs.py` disconnects carry outputs without a load before
packing. The pack stage checks that it ran.

| Packed, same netlist | Before | After |
| --- | --- | --- |
| CCU2C halves added by the packer (`TRELLIS_COMB`) | 6,166 | 3,190 |
| `TRELLIS_COMB` | 66,637 (79.7%) | 63,661 (76.1%) |
| `TRELLIS_FF` | 60,921 | 60,921 |

The feed-ins stay: a chain needs a known carry at its first slice. A chain
that starts with a spare half of its own CCU2C would save one cell on the
667 chains of odd width, which needs a carry mapping of its own in Yosys.

![placement, seed 1](placement-seed1.png)

## Router1

Router1 stalled on every seed. Seeds 1, 2 and 4 were stopped after 900 to
1,370 s at over 100 s for each 1,000 iterations, seed 3 after 2,344 s at
77 s. In `runs/pnr-04`, where three seeds routed, router1 had ripped up
5,725 arcs after 40,000 iterations of seed 2; here it had ripped up 15,000
to 20,000.

| Seed | Wirelength after annealing | Iterations | Arcs ripped up | Arcs left | After |
| --- | --- | --- | --- | --- | --- |
| 1 | 549,454 | 93,000 | 19,119 | 232,827 | 900 s |
| 2 | 549,185 | 58,000 | 20,328 | 265,260 | 1,367 s |
| 3 | 564,910 | 157,000 | 36,161 | 201,866 | 2,344 s |
| 4 | 554,261 | 49,000 | 15,356 | 272,109 | 1,295 s |

## Router2

Router2 routed seed 1 in 1,209 s. The overused wires fell from 90,933 on
the first pass to 328 on the 22nd and reached 0 on the 90th. Its heat map
of the third pass puts the overuse in the local and length-2 wires
(`NONE` 11,175, `V02` 8,479, `H02` 2,053, `H06` 3,318 wires used twice or
more), spread over the whole die and densest along the block RAM rows of
the lanes. By net the lanes' distance rings, line-store outputs and
interpolators lead. No region stands out, so the cause is the density of
the engine as a whole, not one place.

Timing fell on every clock against the router1 seeds of `runs/pnr-04`:

| Clock | Target MHz | Router2, seed 1 | Router1 in `runs/pnr-04` (seeds 1, 2, 4) |
| --- | --- | --- | --- |
| `cond_clk` | 120 | 97.4 | 106.8 to 116.4 |
| transmit `domain_clk[1]` | 160 | 104.3 | 131.4 to 143.0 |
| engine `domain_clk[2]` | 90 | 86.4 | 94.7 to 109.9 |
| memory `domain_clk[3]` | 125 | 80.8 | 101.5 to 104.8 |
| bridge | 100 | 89.7 | 95.1 to 121.9 |
| capture clocks | 90 | 134.8 to 179.4 | met |

Routing is 75 to 92% of each failing path, for example:

```
transmit  event_sequencer.table_ram[0].ram.DOB8 -> delay_shadow   0.72 ns logic, 8.87 ns routing
engine    pixel_fifo.wr_ptr -> wr_ptr_gray clock enable           1.88 ns logic, 9.70 ns routing
memory    cine_write.length_setting -> reader_start               2.90 ns logic, 9.47 ns routing
```

No `Hold/min` line was printed. `ecppack --compress` packed the routed
configuration into 1,784,680 bytes.

## Next

Router2 is now the default, with the timing-driven rip-up
(`--tmg-ripup`), since it routes where router1 stalls and its loss is in
routing delay. The register paths named above were being shortened in the
RTL at the same time.

## Not checked

The router2 run was started by hand without the post-route dump, so the
crossing check and the skew report did not run on it, and the timing check
script was not run either. The placer's estimates and the router1 logs of
the stopped seeds are the only figures of those seeds.
