# Place and route of the design with the cine loop, four seeds

The RTL of commit `0eab76d` (the cine loop, the engine and unit reductions,
the datapath resets removed) was synthesized twice: with synchronous resets
as flop inputs (the flow of `0eab76d`), and with them mapped to logic before
flop mapping (the flow of `a52b237`). The first netlist was run on seeds 1
to 4 side by side with `make pnr-seeds` (router1), and seeds 1 and 2 again
with router2; the second on seed 1 with router1. Every clock was
constrained and no allow-fail or allow-unconstrained option was used. No
run routed within the session, so no routed timing, hold, crossing, skew or
bitstream figure comes from these runs.

```
make pnr-seeds BUILD=build/final                  # seeds 1 to 4, router1
nextpnr-ecp5 ... --seed <1|2> --router router2 --threads 2 ...
nextpnr-ecp5 ... --json <resets as logic> --seed 1 --router router1 ...
```

## Netlists

| Flow | LUT4 positions | TRELLIS_COMB packed | TRELLIS_FF | Control sets | Block RAMs |
| --- | --- | --- | --- | --- | --- |
| resets as flop inputs | 54,424 (65%) | 63,720 (76%) | 60,818 | 855 | 180 |
| resets mapped to logic | 57,258 (68%) | 66,554 (79%) | 60,818 | 688 | 180 |

The early netlist of `runs/pnr-02` had 70,576 TRELLIS_COMB (84%).

![placement, resets mapped to logic, seed 1](placement-resets-as-logic-seed1.png)

## Placement

Both netlists legalised with the static placer and the floorplan on every
seed, which the resets as flop inputs had never done before
(`runs/pnr-01`, runs B and C). The annealing after the static placer took
950 to 1,125 s with resets as flop inputs and 1,767 s with them in logic.
The placer's timing estimates, before routing, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Resets in logic, seed 1 |
| --- | --- | --- | --- | --- | --- | --- |
| `cond_clk` | 120 | 63.30 | 93.24 | 83.89 | 73.71 | 74.73 |
| transmit `domain_clk[1]` | 160 | 98.90 | 114.32 | 99.51 | 97.12 | 111.94 |
| engine `domain_clk[2]` | 90 | 70.18 | 80.46 | 75.00 | 88.22 | 89.10 |
| memory `domain_clk[3]` | 125 | 82.28 | 71.36 | 76.58 | 77.74 | 73.08 |
| bridge | 100 | 96.76 | 75.48 | 89.66 | 91.80 | 91.80 |
| capture 1 | 90 | 100.01 | 104.55 | 121.02 | 87.53 | 89.97 |

## Routing

| Run | Arcs | Arcs left | After | Last 1,000 iterations | Outcome |
| --- | --- | --- | --- | --- | --- |
| seed 1, router1 | 278,291 | 171,302 | 4,569 s | 122 s | stalled, stopped |
| seed 2, router1 | 278,473 | 144,386 | 4,609 s | 72 s | stalled, stopped |
| seed 3, router1 | 278,450 | 190,323 | 3,303 s | 60 s | stalled, stopped |
| seed 4, router1 | 278,325 | 193,150 | 3,194 s | 45 s | stalled, stopped |
| resets in logic, seed 1, router1 | 285,169 | 10,265 | 5,893 s | 23 s | still routing when the session's runs ended; no later iteration line within 10 minutes |
| seed 1, router2 | | 16,320 overused wires at pass 10, its best | | | rising from pass 11 (17,963 at pass 12), stopped |
| seed 2, router2 | | 12,724 overused wires at pass 11, its best | | | rising from pass 12 (16,301 at pass 15), stopped |

## Cause and fix

With the resets as flop inputs the design now places, but router1 falls
behind from about 1,000 s on and then makes almost no progress, with each
1,000 iterations taking minutes. With the resets mapped to logic the same
RTL, 4% larger, kept routing at several times the rate and came down to
10,265 arcs left, against 144,386 for the best seed of the other flow. The 855 control sets
leave fewer flops that can share a slice, so the clock-enable and
set/reset inputs need more routing into the same congested region. The flow
therefore keeps the mapping of synchronous resets to logic (`Makefile`,
`NO_SYNC_RESET_FLOPS`).

Neither flow reached a legal routing in the time of the session, so the
release rule of four reported seeds with every clock met is not met. The
placer estimates above put the conditioning, transmit, memory and engine
clocks well below target in both flows, and the worst paths could not be
read, because nextpnr prints them only after routing. The next attempts
are recorded as open in the README: fewer cells in the congested lanes,
router2 with its heat map to find the congested region, and pipelining of
the paths that the estimates name once a routed run shows them.

## Checks not run

The timing and hold check, the crossing check, the skew report and
`ecppack` run after routing, so none of them ran on these netlists. The
crossing check was run on a packed-only dump of the earlier netlist
(1,684 crossings, all covered by a rule); the checks were shown failing on
small designs (`tests/cases/pnr`, `make pytest`).
