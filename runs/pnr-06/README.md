# Place and route of the path fixes

The RTL of commit `374b315` (the routed run of `runs/pnr-04` plus the
register crossing rework and the fixes of its failing paths) was
synthesized with the committed flow and run on seeds 1 to 4 side by side
with `make pnr-seeds` (static placer, router1, the multiplier floorplan).
Every clock was constrained and no allow-fail or allow-unconstrained
option was used. No seed routed within the session, so no routed timing,
hold, crossing or skew figure and no bitstream come from this run.

```
make pnr-seeds        # in a clean checkout of 374b315
```

## Netlist

| | `runs/pnr-04` (`917e0c9`) | This run (`374b315`) |
| --- | --- | --- |
| LUT4 + 2 x CCU2C | 57,332 | 57,341 |
| Flip-flops (synthesis) | 61,193 | 61,305 |
| `TRELLIS_COMB` packed | 66,628 (79%) | 66,637 (79%) |
| `TRELLIS_FF` packed | 60,819 | 60,921 |
| Arcs to route | 285,099 to 285,242 | 285,322 to 285,398 |
| Seed 1 wirelength after annealing | 557,156 | 571,963 |

![placement, seed 1](placement-seed1.png)

## Routing

| Seed | Arcs left | After | Last 1,000 iterations | Outcome |
| --- | --- | --- | --- | --- |
| 1 | 96,957 | 3,795 s | 109 s | stalled, near 97,000 since 2,350 s |
| 2 | 52,169 | 3,895 s | 22 s | stalled, near 53,000 since 2,900 s |
| 3 | 12,777 | 3,760 s | 245 s | stalled, near 12,500 since 3,300 s |
| 4 | 278,427 | 1,601 s | 46 s | no progress from the start, stopped to free the machine |

The placer's estimates before routing, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `cond_clk` | 120 | 90.11 | 92.65 | 83.58 | 84.45 |
| transmit `domain_clk[1]` | 160 | 99.45 | 109.59 | 99.82 | 102.03 |
| engine `domain_clk[2]` | 90 | 87.74 | 85.34 | 84.08 | 84.01 |
| memory `domain_clk[3]` | 125 | 86.56 | 83.15 | 89.10 | 73.65 |
| bridge | 100 | 69.89 | 72.40 | 79.18 | 86.86 |

On `runs/pnr-04` the estimates were of the same size (seed 2: 89.12,
106.12, 87.15, 82.71 and 92.91 in the order above), and the routed figures
came out a fifth to a third higher.

## Cause and fix

The change from `917e0c9` is small (102 more packed flip-flops, 9 more
`TRELLIS_COMB`), yet where three seeds of `runs/pnr-04` routed in 32 to
46 minutes, here every seed stalled the way the unfloorplanned design did
in `runs/pnr-03`: router1 rips up about as many arcs as it routes and the
count left stops falling. In each run one seed also never started to
converge (seed 3 of `runs/pnr-04`, seed 4 here). Router1 near 79% of the
logic cells is therefore at the edge of convergence, and which seeds route
depends on small changes of the netlist. The cause of the stalls, the
region or the nets that the router keeps ripping up, was not found in this
session. The next attempts are router2 with its heat map on a stalled
placement, to find the congested region, and fewer logic cells in the
lanes and generators, which fill most of the die.

## Checks not run

The timing and hold check, the crossing check, the skew report and
`ecppack` run after routing, so none ran on this netlist. The path fixes
themselves were checked in simulation only (7 unit benches, the 38 CI
cases, `resets_bridge` and the four-state run at `374b315`).
