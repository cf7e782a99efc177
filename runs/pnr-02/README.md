# Early place and route of the unreduced netlist, router1 against router2

Before the logic reductions and the cine loop, the netlist of commit
`0ed660b` (synchronous resets still mapped to logic) was placed once more
with the static placer and the floorplan, seed 1, and routed twice side by
side, once with router1 and once with router2. The aim was to find causes
and to choose the router for the seeds of record. Neither run finished.

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json beamformer_top.json \
    --lpf constraints/beamformer.lpf --seed 1 --placer static --router <router1|router2> \
    --pre-place scripts/floorplan.py --post-route scripts/nextpnr_net_delays.py ...
```

## Netlist

| Resource | Used | Device |
| --- | --- | --- |
| LUT4 + 2 x CCU2C | 63,876 | 83,640 (76%) |
| TRELLIS_COMB after packing | 70,576 | 83,640 (84%) |
| TRELLIS_FF | 64,604 | 83,640 (77%) |
| DP16KD | 177 | 208 (85%) |

![placement](placement-early-seed1.png)

## Outcome

The placement took 2,697 s of annealing after the static placer, on a
machine loaded with simulations (load average 30 to 50). Its timing
estimate missed five clocks:

```
Max frequency for clock '$glbnet$cond_clk':      71.37 MHz (FAIL at 120.00 MHz)
Max frequency for clock '$glbnet$domain_clk[3]': 77.55 MHz (FAIL at 125.02 MHz)
Max frequency for clock '$glbnet$domain_clk[2]': 86.80 MHz (FAIL at 90.00 MHz)
Max frequency for clock '$glbnet$domain_clk[1]': 102.62 MHz (FAIL at 160.03 MHz)
Max frequency for clock '...g_front_end[1].unit.sclk': 81.76 MHz (FAIL at 90.01 MHz)
```

| Router | Progress | Outcome |
| --- | --- | --- |
| router2 | overused wires 90,150 after pass 1, 1,589 at its best (passes 25 and 27), then rising every pass to 8,079 at pass 48 | diverged, stopped after 56 minutes |
| router1 | 279,935 arcs; 31,187 left after 4,135 s, then 33,606 after 5,732 s with each 1,000 iterations taking 80 to 190 s | not converging, stopped after 96 minutes |

## Cause and fix

At 84% of the logic cells the congestion does not resolve with either
router. router2 came closest to a legal routing and then diverged, so the
seeds of record use router1, which the earlier run of record routed at 85%
(`runs/pnr-01`). The fixes that followed cut the design before the next run:
the datapath resets were taken off and the flow no longer maps synchronous
resets to logic, the rings and lanes were trimmed, and the quasi-static
conditioning settings were copied per slice. The next netlist, with the cine
loop in it, is at 54,424 LUT4 sites (65%).

The timing figures above are placer estimates, not routed delays. No routed
timing, hold or crossing figure came from this run.
