# Out-of-context fixes of the frontend, memory and engine in place

`make pnr-seeds` at `ebfe985` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 782 to 875 s of routing per seed while `make
ooc`, `make sim-ci`, `make sim-full` and the netlist build shared the
machine. Against `runs/pnr-20` the RTL gains the line-store writes
registered once per channel, the cine FIFO and read-out FIFO heads in their
RAM output registers, the early row flags and size load of `engine_control`
and the lane rotation products in the multiplier output registers.
Synthesis: 30,135 LUT4 and 14,135 CCU2C, 62,000 flip-flops (1,710 fewer
than `f7d0f83`), 10 DP16KD, 170 PDPW16KD, 112 MULT18X18D.

| Clock | Target | pnr-20, lowest | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | 122.5 | 135.4 or more | 135.6 or more | 136.6 or more | 132.3 or more |
| conditioning | 120 | 129.3 | 126.5 | 135.8 | 131.7 | 133.7 |
| transmit | 160 | 179.2 | 197.3 | 171.1 | 181.3 | 181.3 |
| engine | 90 | 130.3 | 133.8 | 145.4 | 140.2 | 135.3 |
| memory | 125 | 134.2 | 127.1 | **101.6** | **124.0** | 138.1 |
| bridge | 100 | 129.8 | 135.2 | 133.8 | 146.6 | 145.3 |

Seeds 1 and 4 meet every clock and pass all five post-route steps, so the
routed target holds on the committed seed and one other. Seeds 2 and 3 miss
the memory clock. No log has a `Hold/min` line, and all 52 crossing rules,
the skew report and ecppack pass on every seed.

```
pnr: seed 1, 0 of 5 post-route steps failed
pnr: seed 4, 0 of 5 post-route steps failed
seed 2  ERROR: Max frequency for clock '$glbnet$domain_clk[3]': 101.62 MHz (FAIL at 125.02 MHz)
```

## Cause

On seeds 1 to 3 the memory clock ends in the same place. The path starts
and ends at flops of the cine writer's state (`cine_writer.sv` line 198)
and runs through the compare of the 12-bit burst index with the header
burst, a carry chain, and `frame_held` into the held-frame and recording
updates, seven LUT4 in all. The writer's logic was placed between rows 23
and 48, and three hops of 1.3 to 2.5 ns gave 7.9 to 9.8 ns. The cine writer
did not change, and why the placer spread it on this netlist was not
examined.

## Fix

`a3b7f5a` registers the compare as `burst_at_header`, from the next burst
index, so `frame_held` is one LUT from flops. A header clears the index on
the edge that would count a capture, and the flag takes the same order, so
it equals the compare on every edge (`burst_flag_matches`). The result is
`runs/pnr-22`.

![placement, seed 1](placement-seed1.png)
