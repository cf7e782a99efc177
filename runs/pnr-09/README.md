# Four seeds of the path fixes with router2

The RTL of `ec71b3d`, with every path fix of `runs/ooc-paths.md`, was
synthesized and run on seeds 1 to 4 side by side with `make pnr-seeds` at
commit `80e8003` (static placer, router2 with two threads, the multiplier
floorplan, the unused carry outputs disconnected). Every clock was
constrained and no allow-fail or allow-unconstrained option was used. All
four seeds routed, each in under ten minutes of routing, and all four
packed. These are the seeds of record of the current design. Seed 1 is the
committed seed (`SEED` in the `Makefile`).

```
make pnr-seeds        # in a clean checkout of 80e8003
```

## Netlist

| | `runs/pnr-07` (`374b315` RTL) | This run |
| --- | --- | --- |
| LUT4 + 2 x CCU2C | 57,341 | 57,650 |
| Flip-flops (synthesis) | 61,305 | 61,668 |
| `TRELLIS_COMB` packed | 63,661 (76%) | 63,994 (77%) |
| `TRELLIS_FF` packed | 60,921 | 61,284 |
| Block RAMs, multipliers | 180, 112 | 180, 112 |

![placement, seed 1](placement-seed1.png)

## Clocks

Fmax after routing, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `cond_clk` | 120 | 89.0 | 102.8 | 79.1 | 101.0 |
| transmit `domain_clk[1]` | 160 | 109.0 | 115.6 | 90.9 | 109.4 |
| engine `domain_clk[2]` | 90 | 98.7 | 103.3 | 103.7 | 97.0 |
| memory `domain_clk[3]` | 125 | 88.6 | 108.3 | 90.9 | 101.6 |
| bridge | 100 | 112.0 | 119.3 | 108.5 | 110.7 |
| safety `domain_clk[4]` | 2.42 | 123.4 | 127.4 | 116.5 | 145.7 |
| capture clocks | 90 | 142.4 to 245.5 | 131.3 to 186.1 | 137.4 to 197.7 | 151.1 to 215.7 |
| Router2 time | | 551 s | 507 s | 516 s | 488 s |
| Bitstream (`ecppack --compress`) | | 1,793,443 B | 1,787,333 B | 1,786,596 B | 1,787,885 B |

The engine and the bridge now meet their clocks on every seed, which no
earlier run did for the bridge on all seeds. Conditioning, transmit and
memory miss on every seed. Against router2 on the netlist before the path
fixes (`runs/pnr-07`, seed 1) every clock is faster: transmit 104.3 to
109.0, memory 80.8 to 88.6, bridge 89.7 to 112.0, engine 86.4 to 98.7 MHz.
Conditioning fell from 97.4 to 89.0 MHz on seed 1.

## Worst paths

Routing is 85 to 94% of every failing path, and most are one or two nets:

```
seed 2 transmit  table_ram[0].ram.DOB7 -> delay_shadow (M)          0.72 ns logic, 7.93 ns routing
seed 3 transmit  table_ram[0].ram.DOB4 -> delay_shadow (M)          0.72 ns logic, 10.29 ns routing
seed 4 transmit  pulsers.clear_sync.rst -> channel[18].offset (LSR) 0.68 ns logic, 8.46 ns routing
seed 1 memory    accumulate.staged_starts -> writeback fetch enable  1.12 ns logic, 10.17 ns routing
seed 4 memory    accumulate.stage_q -> writeback RAM data            1.44 ns logic, 8.40 ns routing
seed 1 cond      cond_reset.rst -> capture retime check_ok (LSR)     0.68 ns logic, 10.55 ns routing
seed 2 cond      take_oscillator -> nco_cos_inverted                 1.48 ns logic, 8.26 ns routing
```

The logic between flops is now short. What is left is the distance
between cells that the placer spread over a die filled to 77%, and the
detours router2 takes around congestion: the event table output reaches
shadow registers spread along the pulser pins, and the domain resets reach
every flop of their domain through fabric routing. Registering the table
output at the block RAM, and a registered reset tree per unit, are the
next fixes, and neither was made in this run.

## Post-route checks

| Check | Seeds 1 to 4 |
| --- | --- |
| Timing (`scripts/check_timing.py`) | 9 passed, 3 failed on every seed (the three clocks above) |
| Hold | no `Hold/min` line in a complete log on any seed |
| Crossings (`scripts/check_crossings.py`) | 1,618 crossing paths between 11 clocks; failed with the rules of `80e8003` (register read data matched no crossing, 120 nets covered by no rule); with the rules of the next commit, 49 of 49 passed on every seed |
| Pattern toggle, sampled on the falling edge | 0.52 to 1.42 ns against 0 to 2.0 ns |
| Skew report | passed: pulser outputs 0.000 ns, edge clocks 0.000 to 0.150 ns (routing only, see the README) |
| `ecppack` | packed on every seed |

The recipe counted three failed post-route steps on each seed: timing,
crossings and the nextpnr exit status, which follows the timing failure.
The crossing check was run again by hand on the same routed dumps after
the rule change, so with the committed rules two steps fail.

## Not checked

`68bb8cf`, which came after this run, changes only how the transmit
register addresses are written (for Icarus). Its synthesis gives the same
count of every cell type as this run, but it was not placed and routed.
The netlist simulation was not run on this netlist.
