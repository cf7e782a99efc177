# Out-of-context timing of the path fixes

The routed runs of `runs/pnr-04` and `runs/pnr-07` failed on paths of four
to twelve LUT levels, with routing 75 to 92% of each path. On the full die
routing adds roughly 0.5 to 1 ns per LUT hop, so the units were changed to
leave about three to four LUT levels between flops, and timed again out of
context at a third above their clocks with `flow/ooc_unit.sh` on seeds 1
to 4. Before is commit `ea898e5`. Fmax is in MHz. Out-of-context runs do
not time paths through a unit's ports, so the paths between units were
counted in the synthesized netlists instead, and for transmit and memory
also timed in wrappers that are described below but not kept in the
repository.

```
BUILD=build flow/ooc_unit.sh transmit 240 "1 2 3 4"
BUILD=build flow/ooc_unit.sh cine_reader 167 "1 2 3 4"
BUILD=build flow/ooc_unit.sh bridge 133 "1 2 3 4"
```

## Transmit (160 MHz clock)

The event decision takes registered terms (period, run, claim, buffer
flags, last of frame), the period compare is split in three, counters end
on a sign bit, register writes take effect one edge after the access, the
pulser range check is split over two edges, and the SPI busy flag and the
pulser timer park come from flops (`d2e275d`, `03d580f`, `76875a7`).

| Run | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| before | 213 | 214.36 | 205.47 | 222.92 | 217.06 |
| after | 240 | 259.00 | 259.67 | 258.60 | 263.92 |
| behind `regbus_cdc`, before | 213 | 205.00 | 206.48 | 198.18 | 196.73 |
| behind `regbus_cdc`, after | 213 | 251.57 | 252.72 | 262.74 | 248.20 |

In the synthesized unit, 105 endpoints had five LUT levels before and none
after; seven have four. The worst path after is the pulser timer less a
channel delay through a seven-cell carry chain into a range flag (3.87 ns,
seed 3).

## Memory (125 MHz clock)

The cine read check is registered and the reader starts from a flop, the
cine burst addresses and read room are flops, the last output burst is
compared ahead, the FIFO read enables leave out the empty flag, and a cine
header word is decoded a cycle before it is acted on (`dd67537` to
`d26b36b`).

| Unit | Target | Before, seeds 1 to 4 | After, seeds 1 to 4 |
| --- | --- | --- | --- |
| `cine_writer` | 167 | 197.12, 208.72, 218.77, 200.32 | 198.06, 188.79, 201.13, 200.52 |
| `cine_reader` | 167 | 178.89, 182.58, 184.54, 176.21 | 272.48, 268.02, 295.07, 294.38 |
| `output_reader` | 167 | 197.20, 196.35, 197.24, 190.08 | 192.53, 197.08, 196.35, 189.79 |

The memory block itself cannot be run by the script, because nextpnr
requires pin-constrained pads for the SDRAM I/O registers. With the pads
replaced by fabric flops in a copy outside the repository it reached 136.8,
147.2, 138.3 and 144.5 MHz before and 155.5, 143.8, 156.0 and 156.4 after.

## Bridge (100 MHz clock)

The cine stream registers the FIFO head and empty flag before any decision
and pops from a flop, and the packet transmitter fills a register of its
own that the bus loads from (`538778b`, `77d3faf`).

| Unit | Target | Before, seeds 1 to 4 | After, seeds 1 to 4 |
| --- | --- | --- | --- |
| `bridge` | 133 | 150.69, 141.06, 154.08, 151.31 | 144.38, 146.18, 155.01, 152.88 |
| `cine_stream` | 133 | 306.84, 323.42, 319.28, 304.97 | 319.59, 327.01, 318.07, 303.67 |

The path that failed in `runs/pnr-04` ran from the cine data FIFO across
the die into the stream. The FIFO output now drives only flops on the
bridge side, which the unit runs do not show. The worst bridge paths left
are inside the register master (six to seven LUT levels).

## Frontend (120 MHz conditioning clock, 90 MHz engine clock)

The slice multipliers end in their own output registers (`product_3`),
`take` is decided a cycle ahead with a copy for the window control, the
oscillator and each of the eight slices, each slice copy drives its own
hold state, the check-wait end and the handover are registered a cycle
ahead, the line-store output register enable is decoded with the copy
controls, and the front-end hold registers at the die edges load from the
window state instead of `take` (`7ecfb3d` to `946f3f4`). Simulation
assertions compare every registered decision with its definition in every
cycle.

No out-of-context run of the frontend finished routing. With the real
capture unit replaced by a fabric stand-in, `--out-of-context` routes the
clocks in the fabric, and router1 was stopped with 48,000 to 60,000 arcs
left after 1,400 to 1,800 s, router2 after 5 to 13 passes with 3,400 to
13,000 overused wires. A placed wrapper with global clocks was also
stopped before routing ended (2,340 arcs left before, 48,190 after, on a
machine with a load average near 25). The frontend therefore has no
out-of-context figure for these changes. The earlier figures, 135.7 and
135.2 MHz on `cond_clk` and 103.4 and 102.3 MHz on the line-store read
path, are of an older tree.

| Synthesis with the stand-in | LUT4 | CCU2C | FF |
| --- | --- | --- | --- |
| before | 9,157 | 1,575 | 14,628 |
| after | 9,174 | 1,615 | 14,310 |

## Dual-clock FIFO, SDRAM controller and accumulator (125 MHz)

The dual-clock FIFO keeps each pointer and its next value in binary and
Gray code, loads `rd_empty` and `wr_full` from a compare of the next
pointers (the full flag is ORed after its flop with the reset state), and
starts the block RAM read address one LUT after flops. Both flags match
the old compares cycle for cycle. The SDRAM controller loads a done flag
for every timer a cycle ahead, and the accumulator decides its prefetch
pop terms a cycle ahead (`4a73b42` to `b72acf6`). The registered-port and
FIFO wrappers are kept outside the repository.

| Run | Target | Before, seeds 1 to 4 | After, seeds 1 to 4 |
| --- | --- | --- | --- |
| `sdram_controller` | 167 | 191.31, 207.21, 190.66, 194.51 | 188.43, 200.44, 209.38, 205.30 |
| `sdram_controller`, registered ports | 167 | 192.86, 192.23, 193.69, 190.44 | 225.63, 207.21, 200.96, 209.60 |
| `accumulator` | 167 | 183.05, 183.45, 186.12, 191.57 | 185.70, 183.18, 190.01, 186.64 |
| `accumulator`, registered ports | 167 | 183.65, 166.89, 183.62, 174.00 | 177.15, 171.17, 194.86, 172.92 |
| `async_fifo` 48 x 1,024, write clock | 167 | 156.25, 148.50, 159.57, 149.10 | 252.02, 260.96, 254.45, 252.40 |
| `async_fifo` 48 x 1,024, read clock | 167 | 153.94, 153.21, 151.98, 156.20 | 195.05, 195.31, 195.69, 197.01 |

The accumulator is limited before and after by the block RAM output into
the FIFO head register (5.8 ns, 4.1 ns of it the RAM's clock-to-out), so
its figures follow the RAM placement. A random comparison of the new FIFO
against the old one, with resets on both sides, found no difference over
about 102,000 read cycles.

## Not checked

Every figure here is out of context. The full design with these changes
is measured in the next place-and-route record.
