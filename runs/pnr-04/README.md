# First routed run of the design with the cine loop

The RTL of commit `917e0c9` (the RTL of `c486937`, with the multiplier
floorplan) was synthesized with the committed flow and placed and routed on
seeds 1 to 4 side by side with `make pnr-seeds` (static placer, router1).
Every clock was constrained and no allow-fail or allow-unconstrained option
was used. Three seeds routed, the first legal routing of the current
design. The run decided the multiplier floorplan and the three path fixes
of `4456654`.

## Cause

Without a routed run, nextpnr prints no critical path, so the placement of
`runs/pnr-03` was written out (`--no-route --write`) and read with
`flow/long_nets.py`. The 112 multipliers had been left to the placer, which
spread each lane's three over all three multiplier rows, up to 90 tiles
from the lane's block RAMs (lane 12: block RAMs at x 51 to 60 in row 82,
multipliers at x 53, 97 and 115 in row 58). The lane logic was pulled
between them, and the rotation words and multiplier operands were the
largest group of long nets.

## Fix

`scripts/floorplan.py` now binds each lane's multipliers to the nearest
free sites of one multiplier row beside its block RAM row (rows 22, 46, 70
and 82 use multiplier rows 10, 34, 58 and 58), and each conditioning
slice's two beside its four lanes. The pack stage checks that all 112 are
placed.

| Seed 1, same flow | Before (`runs/pnr-03`) | After |
| --- | --- | --- |
| Nets reaching 25 tiles or more | 5,069 | 2,918 |
| Rotation table word nets among them | 647 | 46 |
| Wirelength after annealing | 674,170 | 557,156 |
| Arcs left after about 1,500 s of routing | 144,094 (1,447 s) | 34,292 (1,339 s) |
| Routing | stalled near 10,000 arcs | legal after 2,733 s |

![placement, seed 2](placement-seed2.png)

## Results

Packed: 66,628 `TRELLIS_COMB` (79%), 60,819 `TRELLIS_FF`, 180 of 208 block
RAMs, 112 of 156 multipliers.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| `cond_clk` | 120 | 115.5 | 116.4 | not routed | 106.8 |
| transmit `domain_clk[1]` | 160 | 132.8 | 143.0 | | 131.4 |
| engine `domain_clk[2]` | 90 | 109.9 | 106.4 | | 94.7 |
| memory `domain_clk[3]` | 125 | 104.8 | 103.2 | | 101.5 |
| bridge | 100 | 95.1 | 110.7 | | 121.9 |
| safety oscillator `domain_clk[4]` | 2.42 | 162.2 | 146.8 | | 151.4 |
| Router1 time | | 2,733 s | 1,940 s | stopped at 205,608 arcs left after 1,813 s | 2,694 s |

The capture and pattern clocks met their targets on every routed seed. No
seed printed a `Hold/min` line. Seed 3's router had slowed to over 60 s a
thousand iterations and was stopped to free the machine.

Worst paths, from `report.json`:

```
seed 2 transmit  6.99 ns  fe_spi state (107,69) -> 2.33 ns route -> sequencer -> prepare_valid (102,16)
seed 2 memory    9.69 ns  cine_fifo.storage clock-to-out 4.10 ns -> cine_write header decode -> start_slot
seed 2 cond      8.59 ns  take (61,31) -> 4.22 ns route -> hold_words clock enable (3,63)
seed 1 memory    9.54 ns  cine_write ring length -> check_held -> reader_start -> 12 LUT levels
seed 1 bridge   10.52 ns  cine_out_fifo read pointer -> host_bridge.stream.accepted, 3.24 ns route
seed 4 transmit  7.61 ns  event table address -> 8 LUT levels -> table write
seed 4 cond      9.36 ns  take (69,38) -> 4.26 ns route -> hold_channel (3,69)
```

Commit `4456654` fixed the three paths of seed 2: the SPI and multiplexer
controls reach their pads through two flops (the second in the I/O cell),
each front end has its own registered take for its hold registers, and the
cine FIFO head is held in a register. The paths of seeds 1 and 4 through
the cine record check, the cine stream into the bridge, the event table
write and the other users of take were not changed.

## Post-route checks

`ecppack` was not reached by the recipe, which stopped at the failed
checks. Run by hand on seed 2, it packed the routed configuration into a
compressed bitstream of 1,776,238 bytes. The recipe now packs every routed
seed and counts a failed pack as a failed step.

The crossing check found 2,722 register-to-register paths between 11
clocks on seed 2 and failed twice:

- The pattern toggle reached its two sampling flops in 0.52 and 0.79 ns,
  under its 1.0 ns lower bound.
- 64 crossing nets matched no rule. Fifty were the cine FIFOs, the cine
  wanted level and the reset levels into the cine writer, which
  `doc/clocks.rst` names but `constraints/crossings.csv` lacked. With the
  rows added in `00908e2`, the same routed design leaves 14, all in the
  register crossing: the old request flop name, which the rework of
  `5057900` changed, and register read data captured by a flop that Yosys
  named after another net, so the read-data rule did not match its sink.

The skew report passed (edge clocks 0.000 to 0.150 ns against 1.0 ns,
routing only). The timing check failed on the three clocks above.
