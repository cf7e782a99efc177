# Unit regions, first place-and-route runs

The unit floorplan (`doc/floorplan.rst`) was run on the synthesized netlist
of `47125b8`, which has the same count of every cell type as the netlist of
`runs/pnr-09`, with the options of `make pnr` (static placer, router2 with
two threads, the carry outputs disconnected before packing):

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json beamformer_top.json \
    --lpf constraints/beamformer.lpf --seed N --placer static --router router2 --threads 2 \
    --pre-pack scripts/carry_outputs.py --pre-place scripts/floorplan.py \
    --post-route scripts/nextpnr_net_delays.py ...
```

The first floorplan (`8056c48`) never finished placement. With the fix of
`bf95106` the static placer legalised within 15 minutes of the start, but
at a much longer wirelength than without regions, and no seed with the unit
regions reached routing before the runs were stopped. The clocks of
`runs/pnr-09` are therefore still the figures of record.

## Region check on a small design

Before the full runs, a design of 1,338 logic cells (a 16-stage 32-bit
accumulator chain) was constrained to one region of 16 by 12 tiles and
placed with each placer. The static and the heap placer put every cell
inside, and the annealing placer left 96 outside. A first try with a region of 8 by 8 tiles, smaller than the
826 `TRELLIS_COMB` of the design, did not legalise with the static placer
and was stopped after 15 minutes, which is why the floorplan checks the fill
of every region before placement.

## Runs

| Run | Floorplan | Placer | Seeds | Outcome |
| --- | --- | --- | --- | --- |
| A | `8056c48`, every unit, engine in the other 7,073 tiles (81% of its `TRELLIS_COMB`) | static | 1, 2 | spreading ended at 16.1% and 16.7% overlap, then `Strict legalising 60087 cells...` for 52 minutes without an end, stopped |
| B | as A, with the engine also allowed in the transmit band and the memory control region (77%) | static | 1, 2 | in strict legalisation after 10 minutes, stopped to free the machine for run D |
| C | as A | heap | 1 | `ERROR: Unable to find legal placement for cell 'receive_frontend.capture.g_front_end[3].watch.running_TRELLIS_FF_DI_Q_LUT4_C_1_Z_LUT4_C_Z_LUT4_Z_2' of type 'TRELLIS_COMB' after 10001 attempts` |
| D | as A, with the engine and the line store free (30,915 cells constrained) | static | 1, 2 | seed 1 in strict legalisation after 28 minutes, stopped; seed 2 stopped early to free the machine for C2 and D2 |
| C2, D2 | C and D with `--placer-heap-cell-placement-timeout 0` | heap | 1 | still in the analytical placer after 9 minutes, stopped once the cause was found |
| E | `bf95106`, every unit, clusters kept in one region | static | 1, 2 | legalised within about 15 minutes of the start; annealing refinement at iteration 15 after 33 minutes, stopped |
| F | `bf95106` | heap | 1, 2 | seed 1: `HeAP Placer Time: 1299.33s`, `of which strict legalisation: 890.87s`; annealing refinement at iteration 5 (seed 1) and 10 (seed 2) after 33 minutes, stopped |

## Cause

The LUT named in run C drives the data input of
`receive_frontend.capture.g_front_end[1].retime.check_ok_TRELLIS_FF_DI_Q_LUT4_B_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1`,
a flop of front end 1 on the other side of the die. nextpnr packs a flop
and the LUT that drives its data input as one cluster, and Yosys names a
LUT after its output net, so the pair fell in two regions that no
placement can satisfy. In the synthesized netlist 362 flops are driven by
a LUT whose name gives another unit or none. Run A is taken to have stalled
on the same clusters, since the static legaliser retries such a cluster
with a growing search radius instead of failing. That was not shown
directly.

## Fix

`bf95106` groups every carry chain, every flop with the LUT that drives its
data or `M` input, and every distributed RAM with its write port, and gives
the group the unit of most of its named cells, or leaves it free on a tie.
On the main netlist 282 groups had cells of two units, and the floorplan now
constrains 121,982 of 125,794 logic cells. With it the heap placer passed
its first legalisation on both seeds (seed 1: HPWL 356,841 solved, 1,287,303
legal after 114 s), where run C had stopped.

## Wirelength

In the nextpnr source the static placer's spreading has no region term, and
regions are tested only when a cell is legalised. Even so, the spreading of
seed 1 ended at an HPWL of 1,067,141 against 547,575 without regions, and
legalisation added 72,105 more (117,859 without regions). Why the spreading
grew was not found. The heap placer spreads within the regions, and its
legal wirelength fell from 1,287,303 to 823,595 over 34 iterations of
seed 1. The annealing refinement of both placers then shortened it, and its
timing cost, which is lower for shorter critical connections, stayed below
the 6,292 that the seed without regions ended at.

Both placers were stopped 33 minutes after the start, still refining, so
that the run record could be written. The whole placement of the seed
without regions, including the refinement, took about 35 minutes on the same
shared machine.

| HPWL (timing cost) | `runs/pnr-09` seed 1, no unit regions | E seed 1, static | E seed 2, static | F seed 1, heap | F seed 2, heap |
| --- | --- | --- | --- | --- | --- |
| After legalisation | 665,434 | 1,139,246 | 1,087,923 | 823,595 | 814,921 at iteration 20 |
| Annealing start | 663,774 (6,563) | 1,137,508 (4,394) | 1,086,193 (4,562) | 810,093 (4,266) | 807,153 (5,247) |
| Last annealing report | 577,202 (6,292), iteration 38, final | 796,471 (3,926), iteration 15 | 777,173 (3,329), iteration 15 | 692,094 (5,379), iteration 5 | 654,448 (4,777), iteration 10 |

## Clocks

No seed with the unit regions was routed, so this run adds no clock figure.
For comparison when one is, these are the seeds of `runs/pnr-09`:

| Clock | Target | Seed 1 | Seed 2 |
| --- | --- | --- | --- |
| `cond_clk` | 120 | 89.0 | 102.8 |
| transmit `domain_clk[1]` | 160 | 109.0 | 115.6 |
| engine `domain_clk[2]` | 90 | 98.7 | 103.3 |
| memory `domain_clk[3]` | 125 | 88.6 | 108.3 |
| bridge | 100 | 112.0 | 119.3 |

## Not checked

No seed with unit regions reached routing, so nothing here says whether the
regions raise the conditioning, transmit or memory clocks, and no post-route
check, crossing check or bitstream was made. How long the refinement of
either placer takes to end, and whether router2 then routes the longer
wiring, is not known. The memory sides are empty on this
netlist, so the split memory datapath has not been placed.
