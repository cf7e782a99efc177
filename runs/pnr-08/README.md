# Router2 with timing-driven rip-up

The RTL of `809d0d5` (the RTL of `runs/pnr-07` with the memory and bridge
path fixes and the pattern toggle sampled on the falling edge) was placed
and routed on seeds 1 to 4 side by side with `make pnr-seeds`, now with
router2 and `--tmg-ripup --threads 2`. Every clock was constrained and no
allow-fail or allow-unconstrained option was used. No seed finished, and
the run decided to drop the timing-driven rip-up again (`80e8003`).

## Cause

Router2 with `--tmg-ripup` adds every net with an arc of negative slack to
the nets it routes again, and it ends only when no wire is overused and no
arc fails. Three seeds reached a legal routing early and then went on
ripping up the arcs that failed slack, whose number did not fall:

| Seed | First pass without overuse | Last pass seen | Overused wires | Arcs failing slack |
| --- | --- | --- | --- | --- |
| 1 | none | 124 | 3,003 | 7,470 |
| 2 | 128 | 438 | 0 | 460 |
| 3 | 265 | 532 | 0 | 438 |
| 4 | 126 | 309 | 1 | 835 |

Seed 1 diverged, its overused wires rising from 375 at pass 97. The runs
were stopped after about 80 minutes of routing, so they give no timing
figure, no bitstream and no post-route check.

## Fix

`ROUTER_FLAGS` is `--threads 2` again. Router2 then ends at the first
legal routing, as in `runs/pnr-07` (1,209 s), and the timing is improved
in the RTL instead, by shorter logic between flops (`runs/ooc-paths.md`).
