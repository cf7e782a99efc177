# Reset tree and line store register, out of context

The reset tree and the registered line store read of `f60ac87` to `5fbbbce`
were timed out of context against the tree before them (`47125b8`), each
from its own `git archive` copy, with

```
flow/ooc_unit.sh engine 120 "1 2 3 4"
flow/ooc_unit.sh lane 120 "<seed>"
flow/ooc_unit.sh line_store 120 "1"
```

The machine ran several other place-and-route and simulation jobs at the
same time (load average 40 to 85 on 15 cores), so no run time below is
comparable.

## Whole engine

No whole-engine figure came out. At `47125b8`, seeds 2 and 4 stopped in
placement with

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_52$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

and seeds 1 and 3 were still in router1 after about 80 minutes with more
than 170,000 of 171,543 arcs left, and were stopped. At `3ba99d7`, seed 1
stopped in placement with the same error and seed 3 was stopped in
placement. The HeAP placer of `flow/ooc_unit.sh` does not legalise the
engine reliably, which is why `flow/ooc_engine.sh` places it with the static
placer. That script was not run.

## Lane

The lane is the only engine unit whose logic changed. It waits one cycle
longer for its weight and rotation index, which adds 13 flops.

| Tree | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `47125b8` | 523 | 178.73 | 176.40 | 180.60 | 174.76 |
| `5fbbbce` | 536 | 179.57 | 177.71 | 180.12 | 177.59 |

Fmax is in MHz against 120 MHz. The four seeds of `47125b8` repeat the
figures of `runs/ooc-engine.md` exactly.

## Line store

The line store was placed and routed alone, both clocks at 120 MHz. Out of
context its outputs end in flops, so the route to the lanes is not part of
the figure.

| Tree | LUT4 | FF | `engine_clk` seed 1 |
| --- | --- | --- | --- |
| `47125b8` | 3,160 | 2,772 | 126.15 |
| `5fbbbce` | 3,160 | 7,480 | 123.12 |

Before, the worst path ran from a block RAM output through one LUT into the
output register, 4.26 ns of it the RAM's clock-to-output:

```
clk-to-q  4.26  4.26 Source channel[12].parity[0].half[1].storage.0.0.DOB7
routing   3.37  7.63 Net channel[12].bank_data[61] (78,22) -> (38,24)
logic     0.18  7.81 Source read_data_even_TRELLIS_FF_Q_21_DI_LUT4_Z_16.F
setup     0.00  7.93 Source read_data_even_TRELLIS_FF_Q_721.DI
4.44 ns logic, 3.48 ns routing
```

After, the RAM output ends in its own flop, but the placer put that flop far
from the RAM, so the worst path is now the bare RAM output routed across the
die into it, and the Fmax is 3 MHz lower:

```
clk-to-q  4.26  4.26 Source channel[22].parity[1].half[1].storage.0.0.DOB14
routing   3.86  8.12 Net channel[22].bank_data[140] (93,22) -> (7,21)
setup     0.00  8.12 Source channel[22].bank_word_TRELLIS_FF_Q_140.M
4.26 ns logic, 3.86 ns routing
```

The fabric stage gains nothing until each flop is placed beside its RAM. Two
fixes remain: place the 4,608 flops with the block RAMs in
`flow/pack_floorplan.py`, or use the output register of the DP16KD, which
needs the RAMs instantiated, with their output reset moved to the cycle of
that register. Neither was made. Only seed 1 was run.

## Whole-design synthesis

`make synth` passed the utilization check on `3ba99d7` and `5fbbbce`. All 96
reset copies are present as `TRELLIS_FF` cells named
`..._reset.held_TRELLIS_FF_Q` in both netlists, counted with a throwaway
script over the JSON netlist (cells, their `LSR` loads and other loads). The
`keep` attribute is what holds them: in a four-copy test design without it,
Yosys left one copy.

| Netlist | LUT4 | CCU2C | TRELLIS_FF |
| --- | --- | --- | --- |
| `80e8003` (`runs/pnr-09`) | 29,536 | 14,057 | 61,668 |
| `3ba99d7`, OR of the two buffers registered | 31,813 | 14,058 | 64,558 |
| `5fbbbce`, each RAM output registered | 29,541 | 14,056 | 66,862 |

Registering the OR of the two buffers put a second LUT4 in front of each of
the 2,304 output register bits, as `doc/cine.rst` (Buffer choice) foresaw,
so `5fbbbce` registers each RAM output and keeps the OR in the LUT of the
output register, at 2,304 more flops.

## Not run

The whole design was not placed and routed, so the routed effect of the
reset tree on conditioning, transmit and memory (`runs/pnr-09`) is not
known. `flow/ooc_engine.sh` and the frontend were not run.
