# Reset copies, pulser groups and memory split: placed, not routed

`make pnr-seeds` (static placer, router2 with two threads, `UNIT_REGIONS=0`,
so only the block RAM and multiplier binding of `scripts/floorplan.py`) was
run on seeds 1 to 4 side by side at `0fc9471`. That tree holds the RTL of
main plus the frontend side copies (per-side oscillators, window-control
and conditioning reset copies), which did not land (README, known issue
25), so the netlist differs from main in the conditioning and capture
units. Synthesis: 58,310 LUT4 positions (70%), 68,262 flip-flops, 180 block
RAMs.

All four seeds placed. Router2 then diverged on every seed: the overused
wires fell to between 5,000 and 14,000 and then rose again, and the runs were
stopped at these iterations:

| Seed | Last router2 iteration | Overused wires |
| --- | --- | --- |
| 1 | 46 | 30,049 |
| 2 | 36 | 27,617 |
| 3 | 30 | 26,712 |
| 4 | 40 | 31,668 |

The placer's timing estimates after placement (MHz, before routing):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| capture `sclk` | 90 | 94.17 | 105.92 | 143.66 | 100.01 |
| `cond_clk` | 120 | 83.14 | 99.33 | 102.55 | 102.87 |
| transmit `domain_clk[1]` | 160 | 75.37 | 88.62 | 78.30 | 124.07 |
| engine `domain_clk[2]` | 90 | 92.83 | 84.96 | 105.43 | 107.71 |
| memory `domain_clk[3]` | 125 | 80.47 | 97.16 | 79.37 | 81.00 |
| bridge | 100 | 92.22 | 107.47 | 96.06 | 124.16 |

## Cause and next step

The design grew to 68,262 flip-flops (61,668 in `runs/pnr-09`) with the
reset copies and the registered line-store output, and router2 did not
converge on it where the smaller netlist of `runs/pnr-09` routed on every
seed. Why the overuse rose again was not analysed; the congestion map was
not read. The next step is to route one seed with router1 and one with the
unit regions of `doc/floorplan.rst` and the heap placer, and to read where
the overuse sits before changing anything else.

## Not done

No seed routed, so no clock, hold, crossing or skew figure and no
bitstream came from this run. No placement picture was made, since
`scripts/placement_picture.py` reads a routed design.
