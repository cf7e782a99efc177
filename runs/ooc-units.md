# Out-of-context timing of the units

Every unit of the image is timed alone by `make ooc`, at a third above its
own clock, on seeds 1 to 4. The list `flow/ooc/units.txt` names each unit,
its top module, every clock net with its target, any stand-in and, for the
frontend and the line store, the binding of their block RAMs. The
frontend, the capture array and the memory block hold primitives that
nextpnr places only next to a constrained pin, so they run with the
stand-ins of `flow/ooc/` in place of the modules that hold them.

## Running the units

```
make ooc                          every unit, seeds 1 to 4, four runs at once
make ooc OOC_UNITS="memory"       one unit
flow/ooc_unit.sh frontend         one unit, its four seeds side by side
```

Each unit is synthesized with `synth_ecp5 -nowidelut` after the
`syn_useioff` attributes are removed, then placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`. The
pre-pack script `flow/ooc/clocks.py` constrains every clock of the list on
its own (`ctx.addClock`), because `--freq` alone gives every clock the same
target. For a unit with a `bind` field, the pre-place script
`flow/ooc/bind.py` binds its line-store RAMs, and for the frontend its slice
multipliers, to their sites of the whole design. The whole engine is placed
with the static placer. Results go to `build/ooc/UNIT`, and the table to
`build/ooc/table.md`.

A clock passes when it meets its target on every seed. The table fails when
a clock misses its target on any seed, a run fails (a nextpnr error other
than the missed clock, no report, or more than `OOC_TIMEOUT` seconds,
7,200 by default), a clock of the list has no Fmax in the log, or the log
has a clock that the list does not name. A unit reruns only when its own
line of the list, its stand-ins or the RTL change. A change to
`flow/ooc_unit.sh` needs a clean `build/ooc`.

| Clock | Frequency | Target |
| --- | --- | --- |
| Capture (`fe_dclk_p[f]` in the runs) | 90 MHz | 120 MHz |
| Conditioning | 120 MHz | 160 MHz |
| Engine | 90 MHz | 120 MHz |
| Memory | 125 MHz | 167 MHz |
| Bridge | 100 MHz | 133.4 MHz |
| Transmit | 160 MHz | 213.4 MHz |
| Safety | 2.06 to 2.79 MHz | 3.72 MHz |

Targets are rounded up. The safety target is taken from the fastest
oscillator of `doc/clocks.rst`.

## Stand-ins

| File | Takes the place of | In the run |
| --- | --- | --- |
| `flow/ooc/capture_unit.sv` | `capture_unit` (ECLKSYNCB, CLKDIVF, IDDRX2F) | the bit-clock port carries the divided capture clock, each data pin shifts four bits a cycle into fabric flops, gearing and the rest are the RTL |
| `flow/ooc/sdram_pads.sv` | `sdram_pads` of one SDRAM (OFS1P3BX, OFS1P3DX, IFS1P3DX, BB, ODDRX1F) | fabric flops in place of the I/O registers, data drive and release flops kept without loads, clock pin wired to `mem_clk_shifted` |
| `flow/ooc/line_store_registered.sv` | nothing, wraps `line_store` | flops on every port, since the write side has no flop of its own |

The stand-ins keep the module names and ports, so the RTL above them is
unchanged. When a port list of `capture_unit` or `sdram_pads` changes, the
stand-in must follow it, or the unit stops in elaboration.

## Release 2.0 run (`ff5f214`)

`make ooc` in the release 2.0 run (`runs/release-2.0.md`) met every clock of
the 25 units on seeds 1 to 4 in 2,700 s. The units of the engine clock:

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | ---: | ---: | ---: | ---: | ---: |
| engine | 120 | 142.29 | 121.29 | 137.55 | 144.63 |
| delay_generator | 120 | 223.61 | 223.96 | 224.67 | 221.98 |
| lane | 120 | 239.64 | 235.24 | 238.55 | 241.43 |
| adder_tree | 120 | 235.96 | 228.15 | 230.31 | 217.06 |
| transmit_distance | 120 | 184.16 | 188.93 | 182.52 | 175.59 |
| start_unit | 120 | 153.92 | 152.88 | 150.94 | 151.63 |
| engine_control | 120 | 176.65 | 182.78 | 183.52 | 185.77 |
| cine_copy | 120 | 215.66 | 212.36 | 210.00 | 212.54 |

The delay generator alone, with its staging RAM read registered, rose from
214.78 to 224.01 MHz at `50512d6` to 221.98 to 224.67 MHz. The whole engine
keeps 1.1% on seed 2; its worst path there was not examined. The frontend
(`cond_clk` 160.93 MHz on seed 3 against 160) and the memory block (167.17
MHz on seed 2 against 167) give the same figures as at `50512d6`.

## Engine with the curved geometry (`50512d6`, `76a5066`)

The release 2.0 run (`runs/release-2.0.md`) timed the whole engine of
`50512d6` at 120 MHz with router2 and the engine's bindings. Seeds 1 to 3
passed (134.95, 138.77 and 136.91 MHz) and seed 4 missed at 115.73 MHz. Its
worst path ran from the filled-buffer pick through the pass-over decision
(`pending` and the event index of the picked buffer) into the state and the
size enables of the control, 1.29 ns of logic and 7.35 ns of routing, with
two long wires (3.00 ns and 2.37 ns) from the pick to the size logic and on
to a state flop.

    ERROR: Max frequency for clock 'clk': 115.73 MHz (FAIL at 120.00 MHz)

`76a5066` registers the pass decision with the event's fields when the event
is taken, and the control acts on it in the first cycle of `SOURCE`; the
image size and geometry load one cycle later, still long before `PRIME`.
`make ooc-runs OOC_UNITS=engine` on `76a5066`, beside the release run:

| Seed | `50512d6` | `76a5066` |
| --- | ---: | ---: |
| 1 | 134.95 | 132.98 |
| 2 | 138.77 | 135.57 |
| 3 | 136.91 | 142.82 |
| 4 | 115.73 | 125.91 |

The worst path of seed 4 on `76a5066` starts at the control's aperture
limit quotient (2.23 ns logic, 5.71 ns routing). The engine control alone
on `76a5066` gives 176.65, 182.78, 183.52 and 185.77 MHz on seeds 1 to 4 and
the start unit 153.92, 152.88, 150.94 and 151.63 MHz, both against 120. The
other units of the list were not run again on `76a5066`, whose change is
inside the engine control; their figures on `50512d6` are those of the
release run.

## Results on `54a1006`

`make ooc` ran all 24 units of `flow/ooc/units.txt` at `54a1006` (the RTL of
`e12cf60`) from an empty build folder, seeds 1 to 4, six nextpnr runs at a
time, beside a clean-clone `.ci/run` and a `make sim-netlist` build. It
took 20 minutes, and every clock of every unit meets its target on every
seed. Each figure equals the one of the same unit and seed in the runs
below, which were made on the same netlists. Fmax is after routing, in MHz.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| engine | `clk` | 120 | 139.92 | 140.10 | 146.37 | 127.83 | pass |
| frontend | `fe_dclk_p[0]` | 120 | 274.57 | 291.29 | 323.10 | 270.49 | pass |
| frontend | `fe_dclk_p[1]` | 120 | 312.89 | 318.88 | 312.40 | 321.85 | pass |
| frontend | `fe_dclk_p[2]` | 120 | 295.86 | 326.80 | 295.42 | 320.31 | pass |
| frontend | `fe_dclk_p[3]` | 120 | 302.94 | 272.78 | 318.88 | 296.38 | pass |
| frontend | `cond_clk` | 160 | 164.74 | 163.05 | 160.93 | 171.26 | pass |
| frontend | `engine_clk` | 120 | 240.21 | 224.52 | 221.78 | 215.98 | pass |
| memory | `clk` | 167 | 168.83 | 168.38 | 176.90 | 169.35 | pass |
| memory | `engine_clk` | 120 | 188.93 | 203.46 | 211.55 | 191.72 | pass |
| memory | `bridge_clk` | 133.4 | 269.76 | 253.10 | 240.33 | 281.37 | pass |
| capture | `fe_dclk_p[0]` | 120 | 301.48 | 321.34 | 368.19 | 351.86 | pass |
| capture | `fe_dclk_p[1]` | 120 | 352.24 | 338.52 | 351.25 | 346.02 | pass |
| capture | `fe_dclk_p[2]` | 120 | 320.51 | 334.34 | 352.73 | 345.78 | pass |
| capture | `fe_dclk_p[3]` | 120 | 353.36 | 358.81 | 334.34 | 344.83 | pass |
| capture | `cond_clk` | 160 | 182.62 | 168.55 | 172.24 | 180.86 | pass |
| conditioning_slice | `clk` | 160 | 220.65 | 216.31 | 209.82 | 204.21 | pass |
| line_store | `cond_clk` | 160 | 345.07 | 341.06 | 361.40 | 333.44 | pass |
| line_store | `engine_clk` | 120 | 217.01 | 207.00 | 206.27 | 205.51 | pass |
| delay_generator | `clk` | 120 | 201.37 | 223.66 | 219.54 | 208.99 | pass |
| lane | `clk` | 120 | 239.64 | 235.24 | 238.55 | 241.43 | pass |
| adder_tree | `clk` | 120 | 235.96 | 228.15 | 230.31 | 217.06 | pass |
| transmit_distance | `clk` | 120 | 194.17 | 195.01 | 196.66 | 187.76 | pass |
| engine_control | `clk` | 120 | 179.92 | 175.32 | 179.76 | 173.94 | pass |
| cine_copy | `clk` | 120 | 215.66 | 212.36 | 210.00 | 212.54 | pass |
| accumulator | `clk` | 167 | 193.91 | 210.30 | 212.99 | 182.45 | pass |
| sdram_controller | `clk` | 167 | 200.40 | 208.42 | 206.53 | 192.94 | pass |
| memory_arbiter | `clk` | 167 | 206.74 | 213.95 | 208.12 | 218.63 | pass |
| output_reader | `clk` | 167 | 212.99 | 209.69 | 200.76 | 209.34 | pass |
| image_buffers | `clk` | 167 | 279.25 | 291.89 | 278.09 | 276.24 | pass |
| cine_writer | `clk` | 167 | 187.41 | 195.96 | 199.52 | 201.49 | pass |
| cine_reader | `clk` | 167 | 272.48 | 268.02 | 295.07 | 294.38 | pass |
| frame_output | `clk` | 167 | 179.05 | 178.95 | 177.18 | 187.58 | pass |
| frame_output | `bridge_clk` | 133.4 | 200.56 | 215.47 | 216.92 | 212.36 | pass |
| bridge | `clk` | 133.4 | 189.93 | 188.68 | 191.68 | 180.86 | pass |
| transmit | `clk` | 213.4 | 258.33 | 275.03 | 277.47 | 244.62 | pass |
| safety | `clk` | 3.72 | 242.01 | 256.94 | 253.81 | 273.30 | pass |
| regbus_cdc | `m_clk` | 133.4 | 860.59 | 1035.20 | 862.07 | 876.42 | pass |
| regbus_cdc | `s_clk` | 213.4 | 336.81 | 359.97 | 379.94 | 373.83 | pass |

```
ooc: every clock met its target on seeds 1 2 3 4
```

The lowest margins are the frontend's `cond_clk` on seed 3 (0.04 ns), the
memory block's clock on seeds 1, 2 and 4 (0.05 to 0.09 ns) and the whole
engine on seed 4 (0.51 ns, routed with router2). `clock_reset` is not in
the list (see [`clock_reset`](#clock_reset)).

## Frontend, capture and engine after `a3b7f5a`

The frontend's `cond_clk` met 160 MHz on every seed only after two more
changes at the paths that the third attempt below had left, and the whole
engine routed its seed 1 only with router2. Both were run with
`make ooc OOC_UNITS="frontend capture"` or `flow/ooc_unit.sh --seed`, in a
build folder of their own, four to eight nextpnr runs beside a full
place-and-route round and the CI simulations.

### Frontend and capture array

| RTL | Change | Unit | `cond_clk`, seeds 1 to 4 | Result |
| --- | --- | --- | --- | --- |
| `e3bf26f` | oscillator tables in block RAM (attempt 3 below) | frontend | 165.37, 159.72, 163.24, 156.49 | fail |
| `ed5081e` | expected pattern count registered, commit slot compared a cycle ahead | capture | 157.18, 156.64, 148.99, 157.51 | fail |
| `bb23e33` | both commit candidates compared a cycle ahead | frontend | 157.13, 153.56, 162.28, 167.59 | fail |
| `bb23e33` | | capture | 167.45, 169.92, 167.31, 163.27 | pass |
| `e12cf60` | jump flag registered from the pattern toggle, anchor delay registered | frontend | 164.74, 163.05, 160.93, 171.26 | pass |
| `e12cf60` | | capture | 182.62, 168.55, 172.24, 180.86 | pass |

On `e12cf60` every other clock of both units passes on every seed: the
capture clocks at 270.49 MHz or more against 120, and the frontend's
`engine_clk` at 215.98 MHz or more against 120.

The seeds of `e3bf26f` that missed ended in the clock enable of
`capture_control`'s `flagged` outputs, through the jump check (an adder
and a wrap mux behind the previous count) and the commit compare
`slot == commit_slot`. `ed5081e` registered the expected count and a
compare of the chosen commit slot with the next slot. That compare took the
signed delay compare and its mux in front of it, and the capture array
alone then missed on all four seeds (next_delay through two CCU2C into the
early compare, 6.36 ns). `bb23e33` gives each candidate slot, the new
delay and the old one, its own early compare, which passed the capture
array. The frontend then missed on seed 1 from the pattern count through
the jump compare into the flag enables (5 LUT4, 6.36 ns), and on seed 2
from `own_delay` through the anchor select and the adder of `nearest` into
`near_delay` (6.51 ns). `bb9d061` sets the jump flag from the pattern
phase's `toggle_seen`, since the count loads 3 on the edge after a toggle,
and takes the anchor's own delay in `SELECT_ANCHOR` beside its index.
`e12cf60` changes only the floorplan of the whole design.

Each of these changes keeps the results of the direct compares, and each
has a simulation assertion seen to fail on a planted fault
(`commit_due_matches`, `count_jump_matches`, `runs/assertions.md`). On
`e12cf60` `make sim-ci` passed 40 of 40 cases and `make unit` 8 of 8
benches.

### Whole engine

`flow/ooc/bind.py` binds the engine's 32 rotation tables to their lane
sites of the whole design and its 96 lane multipliers beside them
(`bind=engine`). The netlist is the one synthesized from the RTL of
`ebfe985`, whose engine files differ from `e12cf60` only in a simulation
check.

| Router | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- |
| router1, unbound (`ebfe985`, below) | time-out, 137 arcs left | 138.29 | 151.65 | 137.91 | fail |
| router1, bound | time-out, 97 arcs left | 156.42 | 156.13 | 158.43 | fail |
| router2, bound | 139.92 | 140.10 | 146.37 | 127.83 | pass |

Router1 took 1,504, 239 and 343 s on seeds 2 to 4 and stopped at the
7,200 s time-out on seed 1 both times. Router2 routed each seed in 61 to
69 s. `flow/ooc/table.py` on the router2 runs:

```
| engine | `clk` | 120 | 139.92 | 140.10 | 146.37 | 127.83 | pass |
ooc: every clock met its target on seeds 1 2 3 4
```

`flow/ooc/units.txt` therefore routes the engine with router2. Router2
diverged on the whole design (`runs/pnr-11`), so the whole design keeps
router1. The router2 figures are lower than router1's, and seed 4 keeps 0.51 ns at
120 MHz where router1 kept 1.93 ns or more.

## Results on the RTL of `ebfe985`

`make ooc` ran all 24 units on the RTL of `ebfe985`, seeds 1 to 4, four
nextpnr runs at a time, while four place-and-route runs of the whole
design and the CI simulations shared the machine. Every unit but seed 1 of
the whole engine finished within about 65 minutes. Every unit is routed
with router1, and the frontend and the line store bind their block RAMs
(and the frontend its slice multipliers) to the sites of the whole design
(`bind=` in `flow/ooc/units.txt`). Fmax is after routing, in MHz. The
memory and `cine_writer` rows are superseded by the runs on `a3b7f5a`
below, the RTL of `runs/pnr-22`, and the frontend, capture and engine rows
by [Frontend, capture and engine after `a3b7f5a`](#frontend-capture-and-engine-after-a3b7f5a).

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| engine | `clk` | 120 | failed | 138.29 | 151.65 | 137.91 | fail |
| frontend | `fe_dclk_p[0]` | 120 | 308.64 | 357.78 | 300.03 | 299.85 | pass |
| frontend | `fe_dclk_p[1]` | 120 | 289.60 | 314.96 | 332.67 | 287.44 | pass |
| frontend | `fe_dclk_p[2]` | 120 | 313.68 | 307.41 | 285.55 | 297.71 | pass |
| frontend | `fe_dclk_p[3]` | 120 | 280.66 | 290.53 | 299.13 | 282.41 | pass |
| frontend | `cond_clk` | 160 | 159.39 | 161.50 | 150.35 | 141.08 | fail |
| frontend | `engine_clk` | 120 | 227.53 | 224.01 | 206.14 | 247.28 | pass |
| memory | `clk` | 167 | 173.07 | 177.94 | 167.98 | 176.68 | pass |
| memory | `engine_clk` | 120 | 202.02 | 199.40 | 198.18 | 190.84 | pass |
| memory | `bridge_clk` | 133.4 | 251.57 | 233.86 | 228.57 | 257.33 | pass |
| capture | `fe_dclk_p[0]` | 120 | 331.24 | 360.88 | 317.06 | 344.71 | pass |
| capture | `fe_dclk_p[1]` | 120 | 308.64 | 312.89 | 333.00 | 305.06 | pass |
| capture | `fe_dclk_p[2]` | 120 | 355.62 | 359.71 | 328.19 | 362.58 | pass |
| capture | `fe_dclk_p[3]` | 120 | 356.25 | 361.40 | 313.09 | 344.35 | pass |
| capture | `cond_clk` | 160 | 168.41 | 174.86 | 169.41 | 164.23 | pass |
| conditioning_slice | `clk` | 160 | 220.65 | 216.31 | 209.82 | 204.21 | pass |
| line_store | `cond_clk` | 160 | 345.07 | 341.06 | 361.40 | 333.44 | pass |
| line_store | `engine_clk` | 120 | 217.01 | 207.00 | 206.27 | 205.51 | pass |
| delay_generator | `clk` | 120 | 201.37 | 223.66 | 219.54 | 208.99 | pass |
| lane | `clk` | 120 | 239.64 | 235.24 | 238.55 | 241.43 | pass |
| adder_tree | `clk` | 120 | 235.96 | 228.15 | 230.31 | 217.06 | pass |
| transmit_distance | `clk` | 120 | 194.17 | 195.01 | 196.66 | 187.76 | pass |
| engine_control | `clk` | 120 | 179.92 | 175.32 | 179.76 | 173.94 | pass |
| cine_copy | `clk` | 120 | 215.66 | 212.36 | 210.00 | 212.54 | pass |
| accumulator | `clk` | 167 | 193.91 | 210.30 | 212.99 | 182.45 | pass |
| sdram_controller | `clk` | 167 | 200.40 | 208.42 | 206.53 | 192.94 | pass |
| memory_arbiter | `clk` | 167 | 206.74 | 213.95 | 208.12 | 218.63 | pass |
| output_reader | `clk` | 167 | 212.99 | 209.69 | 200.76 | 209.34 | pass |
| image_buffers | `clk` | 167 | 279.25 | 291.89 | 278.09 | 276.24 | pass |
| cine_writer | `clk` | 167 | 198.06 | 188.79 | 201.13 | 200.52 | pass |
| cine_reader | `clk` | 167 | 272.48 | 268.02 | 295.07 | 294.38 | pass |
| frame_output | `clk` | 167 | 179.05 | 178.95 | 177.18 | 187.58 | pass |
| frame_output | `bridge_clk` | 133.4 | 200.56 | 215.47 | 216.92 | 212.36 | pass |
| bridge | `clk` | 133.4 | 189.93 | 188.68 | 191.68 | 180.86 | pass |
| transmit | `clk` | 213.4 | 258.33 | 275.03 | 277.47 | 244.62 | pass |
| safety | `clk` | 3.72 | 242.01 | 256.94 | 253.81 | 273.30 | pass |
| regbus_cdc | `m_clk` | 133.4 | 860.59 | 1035.20 | 862.07 | 876.42 | pass |
| regbus_cdc | `s_clk` | 213.4 | 336.81 | 359.97 | 379.94 | 373.83 | pass |

`make ooc` fails on this table with four faults:

```
ooc: FAILED engine seed 1: no report (exit 124)
ooc: FAILED frontend seed 1: cond_clk 159.39 misses 160 MHz
ooc: FAILED frontend seed 3: cond_clk 150.35 misses 160 MHz
ooc: FAILED frontend seed 4: cond_clk 141.08 misses 160 MHz
ooc: 4 faults in 24 units
```

Seed 1 of the whole engine reached `OOC_TIMEOUT` (7,200 s) in router1
with 137 arcs left after 5,950 s of routing, on the same netlist that had
477 arcs left after 4,693 s in the runs of `d266207` below. Its estimate
after placement was 128.12 MHz, and seeds 2 to 4 meet 120 MHz with
137.91 MHz or more, so the engine has no figure on seed 1 and fails the
table.

```
Info:     304000 |    94187     195781 |  431   532 |       137|     551.42    5950.47|
```

22 of the 24 units meet every clock on all four seeds. The frontend meets
its four capture clocks and the engine clock, and misses `cond_clk` on
seeds 1, 3 and 4 (141.08 to 159.39 MHz against 160 MHz). On seeds 1, 3 and 4
the path runs from the registered oscillator index of one side through the
table lookup, six or seven LUT4, to `cos_inverted` or `sin_inverted`
(6.27 to 7.09 ns, 1.6 to 2.3 ns in the first hop). Out of context the index
flops are placed freely, while the whole design binds them at the die edge
beside the lookup (`doc/floorplan.rst`).

### The frontend conditioning clock after three attempts

Three changes were made against the frontend's `cond_clk`, each at the
limiting path of the run before it:

| Attempt | Change | `cond_clk`, seeds 1 to 4 |
| --- | --- | --- |
| before | `85f27cb` | 109.61, 106.44, 113.53, 83.98 |
| 1 | multiplier products registered in the fabric (`d0e9ce4`), line store read through the RAM output registers (`37d6dbc`) | no routed figure, router2 at three times the overuse |
| 2 | line-store writes registered once per channel (`8dc23ac`), RAMs and multipliers bound as in the whole design (`6957662`), router1 | 158.28, 159.69, 154.20, 157.68 |
| 3 | oscillator tables in one PDPW16KD per side with the output register, in place of the LUT lookup | 165.37, 159.72, 163.24, 156.49 |

The third attempt took the lookup off every worst path, and seeds 2 and 4
then ended in `capture_control` (the pattern count through the alignment
check into the clock enable of `flagged`, six LUT4, 6.39 ns) and between
capture flops (five LUT4 and a carry chain, 6.26 ns). It was not kept. It
adds two block RAMs, it moves the bound oscillator index of `runs/pnr-16`,
and it had no routed run of the whole design in time. The figures of this
table are of attempt 2 with the other changes of `ebfe985`. The frontend
target stays open (README, known issue 4).

### Memory block on `a3b7f5a`

`a3b7f5a` registers the header burst compare of `cine_writer` for the
routed design (`runs/pnr-21`). `make ooc OOC_UNITS="memory cine_writer"` on
it, in a build folder of its own:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| memory | `clk` | 167 | 168.83 | 168.38 | 176.90 | 169.35 | pass |
| memory | `engine_clk` | 120 | 188.93 | 203.46 | 211.55 | 191.72 | pass |
| memory | `bridge_clk` | 133.4 | 269.76 | 253.10 | 240.33 | 281.37 | pass |
| cine_writer | `clk` | 167 | 187.41 | 195.96 | 199.52 | 201.49 | pass |

The memory clock keeps only 0.05 to 0.09 ns on seeds 1, 2 and 4. Their
worst paths are the accumulator's staged starts (seed 1), the arbiter pick
into the SDRAM controller's next address (seed 2) and the pixel FIFO RAM,
read without its output register (4.26 ns), into `pixel_held` (seed 4).
Seed 3 ends in the register read word.

### `clock_reset`

`clock_reset` was tried once with every clock of its PLLs, the bridge
clock and the safety oscillator constrained. Router1 stopped on an
assertion and router2 could not route the pattern DCCA, also with the DCCA
bound to the site that the whole design gives it (X3/Y46/LDCC0):

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: it->second.pip != PipId() (/.in/nextpnr/common/route/router1.cc:445)
ERROR: Failed to route arc 0.0 of net 'pattern_global_clk', from X0/Y0/G_CLKO_LDCC1 to X20/Y14/CLK0_SLICE.
```

It stays out of the list, and its 42 LUT4 and 50 flip-flops are timed in
the routed design only.

## Results on the RTL of `85f27cb`

The runs of this section and of the sections after it led to the RTL above.
They are of the RTL of `85f27cb` with the flow of `98f4d0e`. That
flow differs from the one of the earlier record (`eb0c9da`) in the SDRAM
pads stand-in, which now has the ports of one memory side, and in an
argument check of `flow/ooc_unit.sh` that `make ooc` does not reach.

`make ooc` ran all 24 units on seeds 1 to 4, four nextpnr runs at a time,
in about 45 minutes. Four place-and-route runs of the whole design shared
the machine (load average about 9 on 15 cores). All 96 runs finished, and
none reached `OOC_TIMEOUT`. The whole engine took 216 to 1,114 s in
router1 and the frontend 132 to 200 s in router2. Fmax is after routing,
in MHz. The rows of `engine`, `engine_control`, `memory` and
`output_reader` were run again on the RTL of `2afc80e` and show those
figures, which
[Changes after `85f27cb`](#changes-after-85f27cb) sets beside the old ones.
The frontend, line store and slice on the RTL of `6957662` are in
[Line-store writes and bound RAMs](#line-store-writes-and-bound-rams-8dc23ac-6957662).

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| engine | `clk` | 120 | 106.03 | 124.16 | 132.38 | 116.52 | fail |
| frontend | `fe_dclk_p[0]` | 120 | 223.31 | 195.54 | 273.45 | 236.69 | pass |
| frontend | `fe_dclk_p[1]` | 120 | 244.68 | 276.40 | 233.81 | 269.54 | pass |
| frontend | `fe_dclk_p[2]` | 120 | 208.59 | 255.10 | 267.52 | 201.53 | pass |
| frontend | `fe_dclk_p[3]` | 120 | 238.95 | 257.14 | 297.27 | 237.42 | pass |
| frontend | `cond_clk` | 160 | 109.61 | 106.44 | 113.53 | 83.98 | fail |
| frontend | `engine_clk` | 120 | 114.53 | 106.04 | 99.95 | 95.37 | fail |
| memory | `clk` | 167 | 162.65 | 165.37 | 165.62 | 171.00 | fail |
| memory | `engine_clk` | 120 | 172.03 | 175.59 | 165.10 | 172.56 | pass |
| memory | `bridge_clk` | 133.4 | 266.24 | 238.10 | 219.25 | 246.61 | pass |
| capture | `fe_dclk_p[0]` | 120 | 331.24 | 360.88 | 317.06 | 344.71 | pass |
| capture | `fe_dclk_p[1]` | 120 | 308.64 | 312.89 | 333.00 | 305.06 | pass |
| capture | `fe_dclk_p[2]` | 120 | 355.62 | 359.71 | 328.19 | 362.58 | pass |
| capture | `fe_dclk_p[3]` | 120 | 356.25 | 361.40 | 313.09 | 344.35 | pass |
| capture | `cond_clk` | 160 | 168.41 | 174.86 | 169.41 | 164.23 | pass |
| conditioning_slice | `clk` | 160 | 204.46 | 208.99 | 211.51 | 220.07 | pass |
| line_store | `cond_clk` | 160 | 137.31 | 151.06 | 169.92 | 133.94 | fail |
| line_store | `engine_clk` | 120 | 125.88 | 145.65 | 131.44 | 129.50 | pass |
| delay_generator | `clk` | 120 | 201.37 | 223.66 | 219.54 | 208.99 | pass |
| lane | `clk` | 120 | 179.57 | 177.71 | 180.12 | 177.59 | pass |
| adder_tree | `clk` | 120 | 235.96 | 228.15 | 230.31 | 217.06 | pass |
| transmit_distance | `clk` | 120 | 194.17 | 195.01 | 196.66 | 187.76 | pass |
| engine_control | `clk` | 120 | 168.18 | 163.96 | 164.45 | 159.57 | pass |
| cine_copy | `clk` | 120 | 215.66 | 212.36 | 210.00 | 212.54 | pass |
| accumulator | `clk` | 167 | 193.91 | 210.30 | 212.99 | 182.45 | pass |
| sdram_controller | `clk` | 167 | 200.40 | 208.42 | 206.53 | 192.94 | pass |
| memory_arbiter | `clk` | 167 | 206.74 | 213.95 | 208.12 | 218.63 | pass |
| output_reader | `clk` | 167 | 196.08 | 197.24 | 195.12 | 193.54 | pass |
| image_buffers | `clk` | 167 | 279.25 | 291.89 | 278.09 | 276.24 | pass |
| cine_writer | `clk` | 167 | 198.06 | 188.79 | 201.13 | 200.52 | pass |
| cine_reader | `clk` | 167 | 272.48 | 268.02 | 295.07 | 294.38 | pass |
| frame_output | `clk` | 167 | 180.47 | 178.16 | 178.64 | 179.05 | pass |
| frame_output | `bridge_clk` | 133.4 | 225.38 | 197.24 | 203.46 | 208.64 | pass |
| bridge | `clk` | 133.4 | 189.93 | 188.68 | 191.68 | 180.86 | pass |
| transmit | `clk` | 213.4 | 279.41 | 265.32 | 282.09 | 240.21 | pass |
| safety | `clk` | 3.72 | 242.01 | 256.94 | 253.81 | 273.30 | pass |
| regbus_cdc | `m_clk` | 133.4 | 860.59 | 1035.20 | 862.07 | 876.42 | pass |
| regbus_cdc | `s_clk` | 213.4 | 336.81 | 359.97 | 379.94 | 373.83 | pass |

`make ooc` fails on this table with 15 faults in four units. Some of its
lines:

```
ooc: FAILED engine seed 2: clk 117.19 misses 120 MHz
ooc: FAILED frontend seed 4: cond_clk 83.98 misses 160 MHz
ooc: FAILED frontend seed 4: engine_clk 95.37 misses 120 MHz
ooc: FAILED memory seed 2: clk 162.95 misses 167 MHz
ooc: FAILED line_store seed 4: cond_clk 133.94 misses 160 MHz
ooc: 15 faults in 24 units
make: *** [mk/ooc.mk:41: ooc] Error 1
```

The frontend misses its conditioning clock on every seed by 46 to 76 MHz
and its engine clock by 5 to 25 MHz. The line store misses the conditioning
clock on seeds 1, 2 and 4, the memory block its memory clock on seeds 2, 3
and 4 by 1.2 to 4.1 MHz (seeds 1 to 3 by 1.4 to 4.4 MHz on `2afc80e`), and
the whole engine 120 MHz on seed 2 only (seeds 1 and 4 on `2afc80e`). Every other unit meets every clock
on all four seeds.

The nine units whose RTL did not change after `47125b8` (conditioning slice,
delay generator, adder tree, transmit distance, engine control, output
reader, image buffers, cine writer and cine reader) repeated their figures
of that commit to the hundredth on `85f27cb`, because nextpnr gives the same result for the
same netlist and seed.

| Unit | LUT4 | CCU2C | FF | Logic cells | Other |
| --- | --- | --- | --- | --- | --- |
| engine | 12,388 | 11,574 | 41,889 | 43,068 | 32 PDPW16KD, 1 DP16KD, 96 MULT18X18D, 423 DPR16X4 |
| frontend with the capture stand-in | 9,952 | 1,647 | 19,733 | 13,914 | 128 DP16KD, 16 MULT18X18D |
| memory with the pad stand-in | 2,259 | 347 | 3,133 | 3,521 | 13 DP16KD, 51 DPR16X4 |
| capture array with the stand-in | 1,754 | 278 | 2,583 | 2,542 | |
| line store with registered ports | 3,160 | | 10,837 | 3,162 | 128 DP16KD |

LUT4, CCU2C, FF and the other cells are counted by Yosys. Logic cells are
the `TRELLIS_COMB` of nextpnr on seed 1, of 83,640 in the device.

The clocks that fail, against the runs of the RTL of `47125b8`:

| Unit and clock | `47125b8`, lowest to highest | Seeds met | `85f27cb`, lowest to highest | Seeds met |
| --- | --- | --- | --- | --- |
| engine `clk` | not run | | 117.19 to 125.77 | 3 of 4 |
| frontend `cond_clk` | no routed figure | | 83.98 to 113.53 | 0 of 4 |
| frontend `engine_clk` | no routed figure | | 95.37 to 114.53 | 0 of 4 |
| memory `clk` | 159.90 to 168.04 | 1 of 4 | 162.95 to 168.04 | 1 of 4 |
| line store `cond_clk` | 135.24 to 137.49 | 0 of 3 | 133.94 to 169.92 | 1 of 4 |
| line store `engine_clk` | 120.74 to 125.06 | 2 of 3 | 125.88 to 145.65 | 4 of 4 |

## Reruns on `d0e9ce4` and `37d6dbc`

Two changes answer the frontend misses below. `d0e9ce4` registers the
multiplier products in the fabric (`product_4`) ahead of the weighting, so
the route from a MULT18X18D to the weighting adder ends in a flop. The
weighting, the decimator step and the line-store writes move one cycle
later. `37d6dbc` reads every line-store RAM through its own output register
(`PDPW16KD`, `REGMODE` `OUTREG`, in `line_store_ram`) in place of the
fabric register `bank_word`, with the same read latency. Yosys counts:

| Unit | LUT4 | CCU2C | FF | Other |
| --- | --- | --- | --- | --- |
| conditioning slice, `85f27cb` | 467 | 151 | 1,012 | 2 MULT18X18D |
| conditioning slice, `d0e9ce4` | 467 | 153 | 1,028 | 2 MULT18X18D |
| frontend with the capture stand-in, `85f27cb` | 9,952 | 1,647 | 19,733 | 128 DP16KD, 16 MULT18X18D |
| frontend with the capture stand-in, `37d6dbc` | 9,911 | 1,663 | 15,253 | 128 PDPW16KD, 16 MULT18X18D |
| line store with registered ports, `85f27cb` | 3,160 | | 10,837 | 128 DP16KD |
| line store with registered ports, `37d6dbc` | 3,160 | | 6,229 | 128 PDPW16KD |

The whole design synthesizes to 63,830 flip-flops of 83,640 on `37d6dbc`,
and `make pack` places all 160 lane block RAMs by the floorplan names.

`make ooc OOC_UNITS=conditioning_slice` on `d0e9ce4`, three nextpnr runs at
a time:

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| conditioning_slice (`85f27cb`) | `clk` | 160 | 204.46 | 208.99 | 211.51 | 220.07 | pass |
| conditioning_slice (`d0e9ce4`) | `clk` | 160 | 215.42 | 215.24 | 222.97 | 218.39 | pass |

The frontend on `37d6dbc` did not finish. The machine was shared with four
runs of the whole design, two engine runs and six simulations (load
average 18 to 26 on 15 cores). After about 20 minutes, router2 was at its
fourth iteration on seeds 1 to 3 with 20,573 to 21,532 wires overused,
where the run of `85f27cb` had 7,606 at that iteration and finished in
132 to 200 s. The runs were stopped, so there is no routed figure for the
frontend on either change. The estimates after placement were lower than
those of `85f27cb`:

| Seed | `cond_clk`, `85f27cb` | `cond_clk`, `37d6dbc` | `engine_clk`, `85f27cb` | `engine_clk`, `37d6dbc` |
| --- | --- | --- | --- | --- |
| 1 | 119.09 | 95.19 | 121.49 | 104.19 |
| 2 | 120.88 | 97.49 | 123.02 | 103.34 |
| 3 | | 92.46 | | 109.66 |

```
Info:     iter=4 wires=417594 overused=21532 overuse=24000 archfail=NA
```

These estimates also fell short of the routed figures on `85f27cb` for the
line store (96.85 MHz before routing, 137.31 MHz after), so they do not
show whether either change gains in the frontend. The higher overuse does
need an explanation before the frontend is rerun. It may come from the
line-store output logic, which now sits between the RAM rows instead of
beside its fabric word registers.

The line store alone on `37d6dbc` (`make ooc OOC_UNITS=line_store
OOC_JOBS=2`) finished seeds 1 and 2, after 1,929 and 1,524 s in router1
against 400 s for `85f27cb`. Seeds 3 and 4 were stopped unfinished, so the
unit has no table verdict. Its rows in the table above stay those of
`85f27cb`.

| Clock | Target | `85f27cb` seed 1 | `37d6dbc` seed 1 | `85f27cb` seed 2 | `37d6dbc` seed 2 |
| --- | --- | --- | --- | --- | --- |
| `engine_clk` | 120 | 125.88 | 147.93 | 145.65 | 144.51 |
| `cond_clk` | 160 | 137.31 | 145.50 | 151.06 | 147.95 |

On both seeds the engine clock no longer ends at a RAM output. It ends at a
RAM read address, from a port flop of the stand-in or a group copy flop
through the copy address select:

```
seed 1, engine_clk, 147.93 MHz
clk-to-q  0.40  0.40 Source store.group[2].copy_held_..._TRELLIS_FF_Q.Q
setup     0.17  6.76 Source store.channel[21].parity[0].half[1].ram.block.ADB5
0.75 ns logic, 6.01 ns routing
```

The conditioning clock still misses on both seeds at a RAM write enable
(`valid_held` to `ram.write_enable`), which `37d6dbc` does not change.

## Line-store writes and bound RAMs (`8dc23ac`, `6957662`)

Before `8dc23ac`, the write enable, index and data of each slice went from
one port flop (`valid_held`, `channel_held` in the line-store stand-in, the
slice output register in the frontend) through one or two LUT4 to the 16
RAMs of its four channels, spread across the die. `8dc23ac` registers the
write address and data once per channel, and one decoded enable per RAM, on
`cond_clk` (see `doc/conditioning.rst`, Line store). Each flop then drives
the four RAMs of its channel at most. The writes land a cycle later, still
three cycles before the buffer enters the check state, and the assertion
`write_before_check` fails any write into a buffer in the check state or
owned by the engine. It fired in `make unit-conditioning` on a copy with
the window drain cut to 12 cycles and stayed quiet at 13. Yosys counts
1,568 more flops for both units (frontend 9,924 LUT4, 1,663 CCU2C, 16,821
FF; line store 3,160 LUT4, 7,797 FF).

Out of context, nothing bound the block RAMs or the multipliers, while the
whole design binds every line-store RAM into its lane's slots of the RAM
rows and the slice multipliers to the die edges. `6957662` moves that site
choice into `scripts/floorplan_sites.py`, which `scripts/floorplan.py` and
the new pre-place script `flow/ooc/bind.py` share. The field `bind` of
`flow/ooc/units.txt` selects it (`bind=frontend` for the RAMs and the slice
multipliers, `bind=line_store` for the RAMs only). The rotation tables are
not in either unit, so their slots stay empty. The pack step of `make pack`
(nextpnr with `flow/pack_floorplan.py`) was run on the synthesized netlist
of `f7d0f83` with the old and the new scripts, and both bound the same 326
cells to the same sites and printed the same `floorplan:` lines. On the
frontend netlist of `f7d0f83`, `bind.py` put the 128 RAMs and 16
multipliers on exactly the sites of their cells in the whole design.
`make pack` passes on `6957662`. On a netlist without RAMs, `bind.py` stops
the run:

```
ooc: error: lane 0 has 0 block RAMs, expected 4
ERROR: Error occurred while executing Python script flow/ooc/bind.py
```

`2bdde66` moves the frontend from router2 to router1, which also routes the
whole design. On `f7d0f83`, router1 stalled on seeds 1 and 2 with 68,517
and 67,871 of about 71,200 arcs left after 836 and 818 s of routing, each
thousand iterations then taking over 180 s. Router2 on the same placement
of seed 1 was still in its fifth iteration after about 2,300 s of run time
(21,532 wires overused after the fourth). All three were stopped. With both
changes, router2 routed every seed in 131 to 200 s (27 to 95 iterations)
and router1 in 75 to 76 s. On the same placements router1 gave 23 to 49 MHz
more on `cond_clk`, and the worst paths had 4.6 to 5.0 ns of routing
against 6.0 to 7.4 ns with router2.

| Unit | Clock | Target | RTL, router | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| frontend | `cond_clk` | 160 | `f7d0f83`, estimate | 95.19 | 97.49 | | | not routed |
| frontend | `engine_clk` | 120 | `f7d0f83`, estimate | 104.19 | 103.34 | | | not routed |
| frontend | `cond_clk` | 160 | `6957662`, router2 | 129.99 | 110.39 | 131.15 | 129.92 | fail |
| frontend | `engine_clk` | 120 | `6957662`, router2 | 164.07 | 207.25 | 208.64 | 204.54 | pass |
| frontend | `cond_clk` | 160 | `6957662`, router1 | 158.28 | 159.69 | 154.20 | 157.68 | fail |
| frontend | `engine_clk` | 120 | `6957662`, router1 | 238.21 | 228.89 | 222.92 | 230.10 | pass |
| line_store | `cond_clk` | 160 | `37d6dbc`, router1 | 145.50 | 147.95 | 153.00 | | fail |
| line_store | `engine_clk` | 120 | `37d6dbc`, router1 | 147.93 | 144.51 | 153.30 | | |
| line_store | `cond_clk` | 160 | `6957662`, router1 | 345.07 | 341.06 | 361.40 | 333.44 | pass |
| line_store | `engine_clk` | 120 | `6957662`, router1 | 217.01 | 207.00 | 206.27 | 205.51 | pass |
| conditioning_slice | `clk` | 160 | `d0e9ce4`, router1 | 215.42 | 215.24 | 222.97 | 218.39 | pass |
| conditioning_slice | `clk` | 160 | `6957662`, router1 | 215.42 | 215.24 | 222.97 | 218.39 | pass |

The frontend figures of `f7d0f83` are the estimates after placement, since
no seed was routed. The four capture clocks of the frontend met 120 MHz on
every seed and with either router (171.06 MHz or more). Seeds 3 and 4 of
the line store on `37d6dbc` were run on `f7d0f83`, whose conditioning RTL is
the same. Seed 3 took 1,283 s in router1, and seed 4 was stopped at the
limit of 2,700 s with 10,510 arcs left. Router1 took 72 to 92 s on the line
store of `6957662`. The slice netlist did not change, and its figures repeat
those of `d0e9ce4`.

`make ooc OOC_UNITS="frontend line_store conditioning_slice"` passes the
line store and the slice, and the frontend with router1 fails on
`cond_clk` alone, by 0.3 to 5.8 MHz:

```
ooc: FAILED frontend seed 3: cond_clk 154.20 misses 160 MHz
ooc: 4 faults in 1 units
```

No worst path ends at a line-store write any more. In the line store the
conditioning clock ends at an enable flop, from the stand-in's port flop
through the decode (0.76 ns logic, 2.14 ns routing on seed 1), and the
engine clock ends in the cine copy chain from channel 16 to channel 15,
whose RAMs sit in different halves and rows of the die (3.91 ns in one
hop). In the frontend the conditioning clock ends, on seeds 1, 2 and 4, in
the oscillator table lookup, seven LUT4 from the registered index to
`sin_inverted` or `cos_inverted`:

```
seed 2, cond_clk, 159.69 MHz
clk-to-q  0.40  0.40 Source side[0].phase_TRELLIS_FF_DI_1.Q
setup     0.00  6.26 Source side[0].sin_inverted_TRELLIS_FF_Q_6.DI
1.66 ns logic, 4.61 ns routing
```

On seed 3 it runs inside `capture_control`, six LUT4 from the pattern count
through the alignment check into the enable of a `retime.zero` flop
(1.48 ns logic, 5.01 ns routing). With router2 the same two paths limited
every seed, with 5.97 to 7.40 ns of routing.

A two-stage lookup was tried in a copy of `6957662`: the four quadrants of
each table from the low six index bits, registered, then the quadrant
select. `make unit-conditioning` passed bit for bit, but Yosys still mapped
each quadrant lookup to five to seven LUT4, and the index now fed four
lookups (up to 3.39 ns on its first hop). With router2 the frontend reached
116.51, 111.67, 120.89 and 118.33 MHz, worse on seeds 1, 3 and 4, with the
quadrant lookup as the worst path on every seed. With router1 it reached
138.05, 148.79, 143.84 and 147.65 MHz, 10 to 20 MHz below the single-stage
lookup. The change was not kept.

To separate the two changes, seed 1 of the frontend (router2) and of the
line store was run on `6957662` from a copy of the list without `bind`,
with a limit of 2,400 s. Neither finished. After router2's fourth iteration
the frontend had 21,532 wires overused on `f7d0f83`, 8,042 on `6957662`
without the binding and 3,996 with it. Without the binding the overuse then
stayed between 2,317 and 2,726 wires from the 13th to the 25th iteration.
Router1 on the line store had 14,895 arcs left after 2,239 s. The write
registers therefore remove most of the congestion, and the bound RAMs let
both routers finish.

Not done or not checked:

- The frontend misses 160 MHz on every seed. The oscillator lookup needs a
  form that maps to fewer LUT levels, and the capture control paths were
  not changed.
- The whole design was not placed and routed with these changes. `make
  pack` passes, and the floorplan now constrains 125,771 logic cells with
  759 clusters split between units (542 before). The added split clusters
  were not examined. The write enable flops, whose decode LUTs take slice
  signals, are the likely ones.
- Out of context, the oscillator index flops, the pattern samplers and the
  unit regions of `scripts/floorplan.py` are not applied, only the block RAM
  and multiplier sites.
- Router1 on the frontend without the binding was not run on `6957662`.

## Worst paths of the failing clocks

Each path below is the critical path that nextpnr reports for the clock on
the seed named. The RTL was not changed for these runs, so the fixes named
are proposals. Two of them were made afterwards, see
[Changes after `85f27cb`](#changes-after-85f27cb).

### Engine

```
seed 2, clk, 117.19 MHz
clk-to-q  0.40  0.40 Source control.schedule_row_..._CCU2C_COUT_B0_TRELLIS_FF_Q.Q
setup     0.00  8.53 Source control.row_limit_TRELLIS_FF_Q_7.DI
2.59 ns logic, 5.94 ns routing
```

The path starts at the credit count `in_flight` of `engine_control`. It
runs through the add and the compare of `can_row` (two carry chains), then
`schedule_row` and three more LUT4 into bit 7 of `row_limit`, six levels in
all. The two longest hops, 1.27 and 1.48 ns, run from the compare at
(78,29) to `schedule_row` at (63,33) and on to the row registers at (62,49).
`schedule_row` drives the enables of 83 flops (every row register and
every next-row copy) and 11 LUT4, so its loads are spread widely. Seed 4
(120.44 MHz) ends in `in_flight` itself through the same compare. Alone,
`engine_control` meets 132 MHz or more, so the spread is what the whole
engine adds.

A row is only decided in slot 5, and nothing is scheduled between slot 4 and
slot 5. `can_row` and `can_header` can therefore be registered in slot 4,
which leaves both carry chains ahead of a flop.

### Frontend

```
seed 4, cond_clk, 83.98 MHz
clk-to-q  0.58  0.58 Source slice[6].conditioning.multiplier[0].multiply.P6
setup     0.00 11.91 Source slice[6].conditioning.decimator[0].term_4_TRELLIS_FF_Q_26.DI
2.15 ns logic, 9.76 ns routing

seed 4, engine_clk, 95.37 MHz
clk-to-q  4.26  4.26 Source store.channel[3].parity[0].half[0].storage.0.0.DOB5
setup     0.00 10.48 Source store.channel[3].bank_word_TRELLIS_FF_Q_26.M
4.26 ns logic, 6.22 ns routing
```

On every seed the conditioning clock ends in the same place. The output
register of a slice multiplier (`product_3`) feeds the weighting by 3, 2 or
1 of `term_4`, a carry chain of 11 CCU2C and two LUT4 for the `phase_3`
select. The logic takes 1.9 to 2.2 ns. The route from the multiplier to the
carry chain alone takes 5.44, 6.15, 4.97 and 8.43 ns on seeds 1 to 4 (from
(49,10) to (42,23) on seed 4). The decimators were placed 4 to 13 rows from
their multipliers, in rows 14 to 24, where the line-store RAMs that the
slice writes are the likely pull. The slice alone meets 204 MHz with the
same path.

The engine clock ends on every seed in the word register behind a line-store
RAM, which is read without its output register (4.26 ns clock to output).
The register was placed 14 to 34 columns from its RAM, with 4.47 to 6.22 ns
of routing. The line store alone meets this clock on every seed with the
same path (3.68 ns of routing over 48 columns on seed 1), so in the
frontend the same distances cost more routing.

A fabric register behind the multiplier output, ahead of the weighting,
gives the long hop a cycle of its own. Registering the line-store writes in
each channel (below) lets the slice logic move back towards its
multipliers. The read side needs the output register of the DP16KD, as
proposed in `runs/ooc-resets.md`.

### Memory block

```
seed 2, clk, 162.95 MHz
clk-to-q  0.40  0.40 Source sync_cine_resets.stage1_TRELLIS_FF_DI_1.Q
setup     0.17  6.14 Source cine_fifo.storage.0.1.ADB5
1.47 ns logic, 4.67 ns routing

seed 3, clk, 165.40 MHz
clk-to-q  4.26  4.26 Source side_b.writeback.storage.0.0.DOB13
setup     0.00  6.05 Source side_b.writeback.head_TRELLIS_FF_Q_31.M
4.26 ns logic, 1.78 ns routing
```

Seeds 3 and 4 end in the write-back FIFO of `memory_side`. Its block RAM is
read without the output register (4.10 and 4.26 ns clock to output) into
the head register of `memory_fifo`, which was placed 19 and 20 rows away.
There is no LUT on the path. The side FIFOs do not use the staged word, so
the head register can become the output register of the DP16KD (output
enable on `move`). The FIFO keeps its latency, and the 4.1 to 4.3 ns of
the RAM output then end inside the block.

Seed 2 starts at the synchronized engine reset (`engine_reset_seen`) and
passes three LUT4 of the header decode in `cine_writer`, its `word_pop`,
the `cine_take` and `cine_pop` of `memory.sv` and the read address select
of `async_fifo` into the address of the cine FIFO RAM. That is five LUT4,
and 1.78 ns of the routing is the last hop to the RAM. A second head
register for the cine FIFO would let `cine_take` depend on registers only,
so the writer decode no longer reaches the RAM address.

### Line store

```
seed 4, cond_clk, 133.94 MHz
clk-to-q  0.40  0.40 Source valid_held_TRELLIS_FF_Q_5.Q
setup     0.20  7.47 Source store.channel[21].parity[0].half[1].storage.0.0.ADA2
0.96 ns logic, 6.51 ns routing
```

On seeds 1, 2 and 4 the conditioning clock ends in a write-enable pin of a
line-store RAM. The source is the port flop of one slice (`valid_held` or
`channel_held`), one or two LUT4 decode the enable, and 5.66 to 6.51 ns of
routing takes it across the die, up to 5.86 ns in one net. One flop per slice
drives the enables of 16 RAMs, which are placed anywhere in the RAM rows out
of context. Seed 3 meets 169.92 MHz. Registering the decoded enable, the
index and the data once per channel on `cond_clk` would leave four RAMs
behind each flop. That costs about 1,600 flops and one cycle of write
latency, which must be checked against the buffer check state of
`doc/conditioning.rst`.

## Changes after `85f27cb`

Two of the proposals above were made, on the RTL of `2afc80e`, and the
units that hold them were run again with the same flow and seeds.

### Engine credit compare (`496f8cc`)

The proposal to register a compare that is one cycle old does not hold as
stated. The free space does not only grow between slots 4 and 5, because
`px_free` falls one cycle after each `px_valid`, and the word leaves
`in_flight` only three cycles after that. A stale compare would also decide
some rows in a different frame, so the schedule would change.

The compare is made in slot 4 instead from the counts that slot 5 will
hold. In slot 5, `free_seen` is the `px_free` of slot 4, and `in_flight` is
that of slot 4 less `written_wait[2]`, since nothing is scheduled in slot 4.
`can_row` and `can_header` are therefore registered from `px_free` and
`in_flight + (written_wait[2] ? 7 : 8)` (0 and 1 for the header), and
`free_seen` is gone. The flags in slot 5 equal the old compares exactly,
and `credit_flags_match` checks this in simulation. The path from `px_free`
now passes an 11-bit compare before its flop, which only the whole design
times.

`make sim-ci SIM_JOBS=3` passed all 40 cases on `2afc80e` in 1,068 s, and
`make lint` was clean. No case reported `credit_flags_match`. With
`can_row` planted inverted in a copy, case `reduced` failed with the check
16,850 times:

```
credit_flags_match failed, early flags 1 0 at 1023 free and 0 in flight
summary: case reduced, 19 checks passed, 1 checks failed, 16850 errors reported
```

The stale compare of the proposal, planted the same way, passed `reduced`
without the check firing, so that case never brings `px_free` to the limit.
Whether any CI case does was not measured.

### Head of the side FIFOs (`2afc80e`)

`memory_fifo` takes `HEAD_IN_RAM`. The four side FIFOs set it and
instantiate a PDPW16KD with `REGMODE` `OUTREG`, read enable on `fetch` and
output register enable on `move`, so the output register is the head. Yosys
reports the four side RAMs as PDPW16KD with `REGMODE` `OUTREG`, and the
block has 9 DP16KD and 4 PDPW16KD (13 block RAMs, as before), 2,257 LUT4
and 3,005 flops (3,133 before). The other three users of `memory_fifo` keep
their inferred RAM under the same names. `cine_writer` and `accumulator`
gave the same figures as before to the hundredth, and `output_reader`
changed within 3 MHz because its mapping differs by two LUT4.

### Figures

| Unit and clock | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- |
| engine `clk` | `85f27cb` | 122.38 | 117.19 | 125.77 | 120.44 | fail |
| engine `clk` | `2afc80e` | 106.03 | 124.16 | 132.38 | 116.52 | fail |
| engine_control `clk` | `85f27cb` | 132.26 | 138.72 | 138.87 | 147.28 | pass |
| engine_control `clk` | `2afc80e` | 168.18 | 163.96 | 164.45 | 159.57 | pass |
| memory `clk` | `85f27cb` | 168.04 | 162.95 | 165.40 | 165.76 | fail |
| memory `clk` | `2afc80e` | 162.65 | 165.37 | 165.62 | 171.00 | fail |
| output_reader `clk` | `85f27cb` | 192.53 | 197.08 | 196.35 | 189.79 | pass |
| output_reader `clk` | `2afc80e` | 196.08 | 197.24 | 195.12 | 193.54 | pass |

On the whole engine the credit path is gone from the worst paths, but the
unit still fails. Seeds 2 and 3 gain 7.0 and 6.6 MHz, while seeds 1 and 4
fall to 106.03 and 116.52 MHz on paths that the change does not touch. On
seed 4 the path runs from `row` through the `row_is_last` compare into the
release and copy logic (2.33 ns logic, 6.26 ns routing), the path that now
limits `engine_control` alone. The path of seed 1 runs from `pick` of
`engine_control` through `pick_fields` and the size-load decode
(`pick_index == 0 || !size_valid`) into the reset of `event_last_row`, with
3.47 ns and 1.71 ns in two hops across the die. Router1 took 2,378 s on that
seed (326 to 832 s on the others, 216 to 1,114 s before), so the placement
came out more spread.

```
seed 1, clk, 106.03 MHz
clk-to-q  0.40  0.40 Source control.pick_LUT4_Z_B_TRELLIS_FF_Q.Q
setup     0.29  9.43 Source control.event_last_row_TRELLIS_FF_Q_9.LSR
1.76 ns logic, 7.67 ns routing
```

Registering the size-load condition ahead of `event_begin`, and the
`row_is_last` compare ahead of the row decision, would take these two paths
apart. Both were made later, see
[Row flags, size load and lane products](#row-flags-size-load-and-lane-products).
The lowest engine seed is 16 MHz below that of `85f27cb`, so the credit
change alone does not close the engine.

The memory block still misses 167 MHz on seeds 1 to 3, by 1.4 to 4.4 MHz.
No worst path ends in a side FIFO any more. On all three it is the cine FIFO
read address, as on seed 2 of `85f27cb`:

```
seed 1, clk, 162.65 MHz
clk-to-q  0.40  0.40 Source sync_cine_resets.stage1_TRELLIS_FF_DI_1.Q
setup     0.17  6.15 Source cine_fifo.storage.0.0.ADB10
1.47 ns logic, 4.68 ns routing
```

`engine_control` alone now ends in the `row` compare of `row_is_last` into
the copy logic (2.20 ns logic, seed 4), with 159.57 MHz or more.

### Not done

The second head register of the cine FIFO was not made. With a head and a
spare word in front of the writer, `cine_take` depends only on flops, but
the FIFO is then read up to one word ahead of the writer. Its read pointer
and the room behind `cine_ready` at the engine would move a word earlier,
which changes the stalls of the cine copy, and a word held in the spare
could outlast the reset of the FIFO until `engine_reset_seen` rises. A
version that keeps the pointers of today needs a read-ahead inside
`async_fifo`, which was not written. The whole design was not placed and routed with these changes.

## Cine FIFO head in its block RAM (`259fe57`)

On `f7d0f83` the memory clock missed 167 MHz on seeds 1 to 3, each time on
a path into a read address pin of the cine FIFO RAM. The paths start at
`engine_reset_seen` (seeds 1 and 2) or at a flop of the pop decode (seed 3)
and pass the header decode of `cine_writer`, its `word_pop`, `cine_take`,
the pop of `async_fifo` and the read address select. That is five LUT4 and
4.6 ns of routing, of which 1.7 ns is the last hop to the RAM.

```
seed 1, clk, 162.65 MHz
clk-to-q  0.40  0.40 Source sync_cine_resets.stage1_TRELLIS_FF_DI_1.Q
routing   0.89  4.05 Net cine_pop (42,4) -> (37,5)
routing   1.75  5.97 Net cine_fifo.rd_address[5] (37,5) -> (35,22)
setup     0.17  6.15 Source cine_fifo.storage.0.0.ADB10
1.47 ns logic, 4.68 ns routing
```

The address select needs the pop only because the RAM reads the head again
in every cycle. The RAM can hold the head in its read latch instead. It
then reads the read pointer while the FIFO is empty, the successor of the
pointer on a pop, and holds otherwise through its read enable. The latch
shows the same word in every cycle as before, and the pop reaches only the
enable pin. Tried alone, with the inferred RAM and not committed, this
brought seeds 1 to 3 to 169.15 MHz or more, but seed 4 fell to 166.89 MHz
on the pixel FIFO RAM output into `pixel_held` (4.26 ns clock-to-output,
1.73 ns routing). Seed 1 ended on the same kind of path, and seeds 2 and 3
on the RAM output of the read-out FIFO into its head register.

The change therefore also moves the register behind two of these RAMs into
the RAM. `async_fifo` takes `OUTPUT_REGISTER`, which only the cine FIFO
sets. The array is then one PDPW16KD with `REGMODE` `OUTREG` per 36 bits,
its latch is held as above, and its output register, loaded on each pop,
replaces the head register of the cine writer in `memory.sv`. The read-out
FIFO of `output_reader` sets `HEAD_IN_RAM` of `memory_fifo`, which now
takes one PDPW16KD per 36 bits. The writer and the output read see every
word in the same cycle as before, and the pointers, flags, levels and
`cine_ready` do not change. The other three `async_fifo` instances keep the
inferred RAM and the same logic. In simulation, `taken_word_matches`
compares the word of every pop with the word at the read pointer.

The pixel FIFO keeps its inferred RAM. Its 1,024 words need the 18-bit
ports of a DP16KD, and `read_slang` gets the cell declarations of
`cells_bb.v`, which has no DP16KD. A first version that instantiated one
stopped in elaboration:

```
rtl/common/async_fifo.sv:284:22: error: parameter 'DATA_WIDTH_A' does not exist in 'DP16KD' [-Wundefined-param-override]
ERROR: Design elaboration failed; see full log for details
```

The memory block was run with `make ooc OOC_UNITS=memory OOC_JOBS=4`, and
`output_reader` and `frame_output`, which hold the changed FIFOs, with
`make ooc OOC_UNITS="output_reader frame_output"`. The rows of `f7d0f83`
come from the same targets in an export of that commit.

| Unit and clock | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- |
| memory `clk` | `f7d0f83` | 162.65 | 165.37 | 165.62 | 171.00 | fail |
| memory `clk` | read enable only, not committed | 172.09 | 170.04 | 169.15 | 166.89 | fail |
| memory `clk` | `259fe57` | 173.07 | 177.94 | 167.98 | 176.68 | pass |
| memory `engine_clk` | `f7d0f83` | 172.03 | 175.59 | 165.10 | 172.56 | pass |
| memory `engine_clk` | `259fe57` | 202.02 | 199.40 | 198.18 | 190.84 | pass |
| memory `bridge_clk` | `f7d0f83` | 266.24 | 238.10 | 219.25 | 246.61 | pass |
| memory `bridge_clk` | `259fe57` | 251.57 | 233.86 | 228.57 | 257.33 | pass |
| output_reader `clk` | `f7d0f83` | 196.08 | 197.24 | 195.12 | 193.54 | pass |
| output_reader `clk` | `259fe57` | 212.99 | 209.69 | 200.76 | 209.34 | pass |
| frame_output `clk` | `f7d0f83` | 180.08 | 178.64 | 180.44 | 174.19 | pass |
| frame_output `clk` | `259fe57` | 179.05 | 178.95 | 177.18 | 187.58 | pass |

No worst path passes the cine FIFO any more. On seeds 1 to 3 the memory
clock now ends in `pixel_held`, and seed 3 is 1 MHz above the target.
Seed 4 ends in the arbiter pick into the controller address (six LUT4,
4.18 ns of routing).

```
seed 3, clk, 167.98 MHz
clk-to-q  4.26  4.26 Source pixel_fifo.storage.0.1.DOB14
routing   1.69  5.95 Net pixel_word[32] (60,22) -> (60,4)
setup     0.00  5.95 Source pixel_held_TRELLIS_FF_Q_32.M
4.26 ns logic, 1.69 ns routing
```

The memory block now maps to 2,290 LUT4, 2,876 flops and 347 CCU2C (2,257,
3,005 and 347 before), with 5 DP16KD and 8 PDPW16KD in place of 9 and 4,
so it keeps 13 block RAMs. The 129 flops fewer are the two head registers.
`output_reader` maps to 193 LUT4 and 189 flops (195 and 253). The logic of
`frame_output` is unchanged, and its mapping differs by three LUT4.

`make lint` was clean, `make unit SIM_JOBS=2` passed its 7 benches (the
memory bench with 50 checks) and `make sim-ci SIM_JOBS=3` passed all 40
cases in 1,350 s. No case reported `taken_word_matches`. With the read address held at the
successor also while empty, in a copy outside the repository, the memory
bench still passed, because it never records. The top-level case
`cine_reset_engine` failed with the check firing 38,222 times:

```
%Error: async_fifo.sv:292: Assertion failed in tb_top.dut.image_memory.cine_fifo.storage_ram: tb_top.dut.image_memory.cine_fifo.storage_ram: taken_word_matches failed, 000010000fffbffff against 10000000000000000, read pointer 1
summary: case cine_reset_engine, 92 checks passed, 2 checks failed, 38222 errors reported
```

The logs of five cases on `259fe57` equal those of `f7d0f83` line for
line, with the same time on every stamped line, among them the cine copies,
the register reads, the cine read-backs and the frame packets:
`cine_reset_engine` (403 lines), `cine_reset_write` (409),
`cine_host_stall` (538), `resets_memory` (233) and `host_stall` (348). The
other cases were not compared this way.

`make pack` passed. The whole design keeps 180 block RAMs,
`scripts/check_rule_names.py` found both cine FIFO RAMs under the rule
`cine FIFO RAM`, and the floorplan bound them and the read-out FIFO RAMs
beside their logic as before (17 memory and output block RAMs).

`make pnr SEED=1` and `make pnr SEED=3` then placed and routed the whole
design, one after the other, with the flow of `runs/pnr-18`. On both seeds
every clock met its target, no log line reports hold, and the routed
timing, crossing, skew and packing steps passed
(`pnr: seed N, 0 of 5 post-route steps failed`). The rules `cine FIFO RAM`
and `pixel FIFO RAM` matched their 2 and 3 block RAMs.

| Clock | Target | `runs/pnr-18` seed 1 | `259fe57` seed 1 | `runs/pnr-18` seed 3 | `259fe57` seed 3 |
| --- | --- | --- | --- | --- | --- |
| conditioning | 120 | 146.0 | 143.00 | 134.9 | 140.06 |
| transmit | 160 | 165.4 | 168.41 | 172.3 | 165.43 |
| engine | 90 | 112.3 | 136.09 | 118.7 | 131.49 |
| memory | 125 | 142.1 | 132.38 | 147.0 | 146.24 |
| bridge | 100 | 146.1 | 129.23 | 131.2 | 127.47 |

On seed 3 the memory clock ends in the register crossing's write data into
the distributed RAM of the last event per slot in `cine_writer` (2.28 ns in
one hop), not in a cine FIFO path.

The cine FIFO output into `cine_head` of `runs/pnr-18` no longer exists.
The memory clock is 9.7 MHz lower on this seed and now ends in the ring
state of the cine writer, from `engine_reset_seen` through its decode
(seven LUT4) into a flop of the state block of `cine_writer.sv`. That logic
is unchanged, and it is spread from the cine FIFO RAMs at the left of the
die to the registers in the middle:

```
seed 1, memory clock, 132.38 MHz
clk-to-q  0.40  0.40 Source image_memory.sync_cine_resets.stage1_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
routing   1.50  1.90 Net image_memory.cine_fifo.pop_LUT4_Z_C[0] (23,20) -> (39,25)
routing   1.86  4.44 Net image_memory.register_word_TRELLIS_FF_Q_9_DI_..._CCU2C_S1_ (39,25) -> (66,28)
1.65 ns logic, 5.90 ns routing
```

Not run or not checked:

- Seeds 2 and 4 of the whole design were not run. Whether the lower memory
  clock of seed 1 is its placement or follows from the change is open.
- nextpnr reports one worst path per clock, so the slack left on the read
  enables of the cine FIFO RAM was not read.
- The pixel FIFO RAM output into `pixel_held` is the next limit, 0.06 ns
  inside the target on seed 3.
- The other units of the list were not run again.
- `make sim-icarus` stopped in elaboration at
  `rtl/conditioning/conditioning_slice.sv:200` (`product_3`), on `f7d0f83`
  as well, so the four-state run was not made on this change. `11fcb32`
  assigns `product_4` element by element, after which it passes.

## Row flags, size load and lane products

Two more changes answer the engine paths above and the one that followed
them. The row compares and the size load of `engine_control` are
registered a cycle ahead (`5e616e0`), and the three rotation products of
each lane are held in the output registers of their MULT18X18D (`d266207`).
`5e616e0` was run by `make ooc OOC_UNITS=engine OOC_JOBS=4` and `make ooc
OOC_UNITS=engine_control OOC_JOBS=3`, and `d266207` by `flow/ooc_unit.sh
--seed` in a build folder of its own, with at most four of these nextpnr
runs at a time. Up to 15 other nextpnr runs and CI simulations shared the
machine (load average 16 to 54 on 15 cores).

### Row flags and size load (`5e616e0`)

`row_first`, `row_at_end` and `group_at_end` are registered every cycle from
`row == 0`, `row == event_last_row` and `row_group == event_groups - 1`.
The row counters change only in the cycle after `PRIME` or a decision, and
the size only during the setup, so in slot 5 the flags equal the compares
of that slot. The image size is loaded in the cycle after `event_begin`
from `size_groups` and `size_last_row`, which hold the clamped size
registers of the cycle before, so the decode of the picked index ends in
the single flop `size_load`. Nothing reads the size before `PRIME`. Two
simulation checks compare the new values with the old decodes,
`row_flags_match` in every slot 5 of `RUN` and `size_load_match` from
`PRIME` to `DRAIN`. `engine_control` grows from 601 LUT4 and 905 flops to
606 LUT4 and 924 flops.

`make lint`, `make unit SIM_JOBS=2` (7 benches) and `make sim-ci
SIM_JOBS=3` (40 cases in 1,755 s) passed on `5e616e0`, and no log has a
message of either check. Each check was seen to fire in a copy of the tree
with one planted fault, on case `reduced`. With `group_at_end` compared
against `event_groups` instead of `event_groups - 1`, 512 errors were
reported, and with `size_last_row` set to `IMG_ROWS` instead of
`IMG_ROWS - 1`, 4,316:

```
row_flags_match failed, early flags 1 0 0 at row 0 of group 1
size_load_match failed, size 2 groups and last row 64 against 2 and 63
```

The limiting paths of seeds 1 and 4 are gone. Seeds 1, 3 and 4 now end in
a lane multiplier and pass, but seed 2 falls to 110.55 MHz on the same kind
of path, after 4,552 s in router1 (508 to 629 s on the others):

```
seed 2, clk, 110.55 MHz
clk-to-q  0.40  0.40 Source channel[5].datapath.rotation.dp_TRELLIS_FF_Q.Q
routing   3.85  4.25 Net channel[5].datapath.table_dm[0] (32,57) -> (114,58)
logic     3.07  7.32 Source channel[5].datapath.rotation.dm_MULT18X18D_A9.P1
routing   1.73  9.05 Net channel[5].datapath.rotation.dm_MULT18X18D_A9_P9[1] (114,58) -> (88,59)
setup     0.00  9.05 Source channel[5].datapath.k2_TRELLIS_FF_Q_2.M
3.46 ns logic, 5.59 ns routing

ooc: FAILED engine seed 2: clk 110.55 misses 120 MHz
ooc: 1 faults in 1 units
```

On all four seeds the path runs from an operand register of the lane (the
rotation table output or `sum_ab`) into an unregistered multiplier and on
to the fabric product flop `k1`, `k2` or `k3`. Out of context nothing binds
the multipliers, and the one of seed 2 was placed 82 columns from its
operand. Its product flop was placed a further 26 columns away. In the
whole design `scripts/floorplan.py` puts the three multipliers of each lane
beside its RAMs, so the first hop is shorter there.

### Lane products (`d266207`)

The products `k1`, `k2` and `k3` move from fabric flops into the output
registers of the three MULT18X18D, instantiated in `lane` with
`REG_OUTPUT_CLK` set to `CLK0`, as `conditioning_slice` does. The latency
and every result are unchanged. The route behind each multiplier is gone,
and so are 99 flops per lane.

`make lint`, `make unit SIM_JOBS=2` and `make sim-ci SIM_JOBS=3` (40 cases
in 1,506 s) passed on `d266207`, with no message of any simulation check.
The lane alone (`make ooc OOC_UNITS=lane`) goes from 94 LUT4 and 536 flops
to 91 LUT4 and 437 flops and now ends at the multiplier inputs, with the
2.63 ns setup of the registered multiplier in place of the 3.07 ns through
it and the route that followed:

```
seed 3, engine, clk, 151.65 MHz
clk-to-q  0.40  0.40 Source channel[3].datapath.rotation.dp_TRELLIS_FF_Q.Q
routing   3.56  3.96 Net channel[3].datapath.multiplicand[18] (43,59) -> (118,58)
setup     2.63  6.59 Source channel[3].datapath.rotation_product[1].multiply.A0
3.03 ns logic, 3.56 ns routing
```

Seed 2 now meets 138.29 MHz after 2,773 s in router1. Its worst path runs
from the event table, a DP16KD read without its output register (4.26 ns
clock to output), through the `lane_offset` subtraction of `engine_control`
(5.34 ns logic, 1.89 ns routing). On seed 4 of the engine (137.91 MHz) the
worst path has left the lanes as well. It
runs in the transmit generator from `radicand` through the `fits` compare
of the square root and the kappa select into the `root_phase` adder
(2.78 ns logic, 4.47 ns routing, 1.63 and 1.85 ns of it in two hops along
column 111).

### Figures

| Unit and clock | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- |
| engine `clk` | `2afc80e` | 106.03 | 124.16 | 132.38 | 116.52 | fail |
| engine `clk` | `5e616e0` | 131.91 | 110.55 | 132.61 | 131.93 | fail |
| engine `clk` | `d266207` | not finished | 138.29 | 151.65 | 137.91 | no verdict |
| engine_control `clk` | `2afc80e` | 168.18 | 163.96 | 164.45 | 159.57 | pass |
| engine_control `clk` | `5e616e0` | 179.92 | 175.32 | 179.76 | 173.94 | pass |
| lane `clk` | `85f27cb` | 179.57 | 177.71 | 180.12 | 177.59 | pass |
| lane `clk` | `d266207` | 239.64 | 235.24 | 238.55 | 241.43 | pass |

The target is 120 MHz. The lane RTL did not change from `85f27cb` to
`5e616e0`, and `engine_control` is the same on `5e616e0` and `d266207`, so
neither unit was run on the other commit. `engine_control` alone now ends
on every seed in the aperture limit step, from `limit_remainder` or
`row_limit_remainder` through two carry chains into `row_limit` (2.2 ns
logic, 3.3 to 3.5 ns routing).

| Unit | RTL | LUT4 | CCU2C | FF | Other |
| --- | --- | --- | --- | --- | --- |
| engine | `2afc80e` | 12,492 | 11,552 | 41,881 | 32 PDPW16KD, 1 DP16KD, 96 MULT18X18D, 423 DPR16X4 |
| engine | `5e616e0` | 12,486 | 11,556 | 41,900 | the same |
| engine | `d266207` | 12,493 | 11,548 | 38,732 | the same |

### Not run or not checked

- The whole design was not placed and routed with these changes, so the
  engine figures in place are those of `runs/pnr-18`. `make pack`
  on `d266207` passed, and the floorplan placed all 112 multipliers under
  their new names (`rotation_product[m].multiply`). The whole design then
  has 30,170 LUT4, 14,133 CCU2C and 60,561 flops.
- Hold is not reported out of context. The multiplier output registers
  change the hold paths into the lane combine, which only the whole design
  times.
- Only the planted faults named above were run. Whether any CI case brings
  a reset into the cycle after `event_begin`, where the size load is
  skipped, was not measured.
- The transmit generator path of seed 4 and the event table path of seed 2
  were not changed.
- Seed 1 of the engine on `d266207` was still in router1 when this record
  was written, with 477 arcs left after 4,693 s. Its estimate after
  placement was 128.12 MHz (116.12 MHz on `5e616e0`, which routed to
  131.91 MHz). The engine therefore has no table verdict on `d266207`.

## Engine reset of the cine writer (`32a5f58`, `bf7c41b`, `565dad0`)

In `runs/pnr-24` the memory clock kept 0.29 ns on seed 4, on the
synchronized engine reset through the cine writer's header decode. `32a5f58`
registers the synchronizer output once more in two kept copies and folds it
into the registered word flag `cine_head_usable`, so the writer's decode and
pop carry no reset term (`doc/memory.rst`, Engine reset of the cine
writer). On the Yosys netlist of the memory unit the synchronizer output
now drives three flops, where before it reached 165 flops and RAMs through
up to six LUT4.

Out of context that path did not limit `394a582`, and the first change moved
the placement. Seeds 3 and 4 then ended on the head word of the cine FIFO
(`cine_head[64]`, the header flag) through the writer's pop into the
staging FIFO write pointer, 5.92 ns with 1.82 ns of logic:

```
32a5f58, seed 4, clk, 168.55 MHz
clk-to-q  0.74  0.74 Source cine_fifo.storage_ram.slice[1].ram.DOA10
routing   1.68  2.42 Net cine_head[64] (28,22) -> (32,5)
routing   0.77  4.68 Net cine_write.staging_push (33,8) -> (35,5)
setup     0.00  5.93 Source cine_write.staging.write_pointer_..._TRELLIS_FF_Q.DI
1.82 ns logic, 4.11 ns routing
```

The push of the staging FIFO used the pop, whose HUNT term decodes the
header flag. `bf7c41b` writes the push of RECORD from its own term
(`word_valid && staging_room`), which equals the pop in that state. A third
change, not committed, kept the burst index after the current one in flops
(`burst_following`) so that a capture only selects between two registers
before the burst address compare.

Each was run with `make ooc OOC_UNITS="memory cine_writer" OOC_JOBS=4`
on its own tree. The rows of `394a582` come from `flow/ooc_unit.sh` in an
export of that commit and equal the table of `54a1006` above. Fmax is
after routing, in MHz, at a target of 167.

| Unit | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- |
| memory | `394a582` | 168.83 | 168.38 | 176.90 | 169.35 | pass |
| memory | `32a5f58` | 171.82 | 165.48 | 168.89 | 168.55 | fail |
| memory | `bf7c41b` | 173.49 | 170.71 | 165.98 | 175.47 | fail |
| memory | `burst_following`, not committed | 169.43 | 163.72 | 173.49 | 169.66 | fail |
| memory | `bf7c41b` and the header compare on the index, not committed | 167.79 | 168.98 | 162.95 | 163.00 | fail |
| memory | `565dad0`: `32a5f58` and the header compare on the index | 180.41 | 167.17 | 173.73 | 171.03 | pass |
| cine_writer | `394a582` | 187.41 | 195.96 | 199.52 | 201.49 | pass |
| cine_writer | `32a5f58` | 193.05 | 193.01 | 197.36 | 193.99 | pass |
| cine_writer | `bf7c41b` | 196.93 | 201.25 | 196.89 | 198.61 | pass |
| cine_writer | `burst_following`, not committed | 206.95 | 200.20 | 195.27 | 202.10 | pass |

The engine and bridge clocks of `memory` meet their targets on every seed
of every row. Each version misses 167 MHz on one seed, on a path that the
change does not touch and that moves with the placement:

| RTL | Seed | Worst path of the memory clock |
| --- | --- | --- |
| `32a5f58` | 2 | accumulator padding and take decode into the stream queue fetch, 6.04 ns, six LUT4 |
| `bf7c41b` | 3 | cine writer burst index through its increment and the header compare into `write_burst`, 6.03 ns, a carry chain and four LUT4 |
| `burst_following` | 2 | arbiter pick into its own registers, 6.11 ns, six LUT4 |

The path that limited `bf7c41b` was then shortened in `565dad0`: the
compare of the next burst with the header burst is made on the burst index
itself (one below the header burst when a capture counts), beside the
increment instead of after its carry chain. On top of `bf7c41b` that change
missed on seeds 3 and 4, at the arbiter pick into the controller address and
at the accumulator into the arbiter burst, neither of which it touches. On
top of `32a5f58` alone, with the staging push taken from the pop again, it
met 167 MHz on seeds 1 to 4, and that is the RTL kept. Seed 2 keeps only
0.006 ns, so the memory unit stays at the edge of its target out of
context, and the figures move with any change of its netlist. Before that,
`bf7c41b` had the highest mean (171.4 MHz against 170.9 MHz on
`394a582`). Seeds 5 to 8 of `memory`, run with
`flow/ooc_unit.sh --seed` on the same netlists, show the same spread on
both sides:

| Unit | RTL | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Result |
| --- | --- | --- | --- | --- | --- | --- |
| memory | `394a582` | 168.10 | 169.12 | 176.68 | 168.29 | pass |
| memory | `bf7c41b` | 179.79 | 168.86 | 174.79 | 172.74 | pass |

Over the eight seeds the mean is 172.7 MHz against 170.7 MHz, and the
lowest seed is 165.98 MHz against 168.10 MHz. The memory unit therefore
misses its out-of-context target by 0.04 ns on seed 3 of the list, on a
path that the change does not touch. On seeds 5 to 8 of `bf7c41b` the worst
paths lie in the accumulator, the arbiter pick and the pixel FIFO RAM
output, as on `394a582`. `memory` maps to 2,261 LUT4, 347 CCU2C and 2,879
flops (2,260, 347 and 2,877 on `394a582`), and
`cine_writer` alone to 395 LUT4, 70 CCU2C and 304 flops (399, 70, 304).

Not run or not checked:

- The routed whole design was placed and routed with `32a5f58` in
  `runs/pnr-25`, where the lowest memory figure rose from 129.8 to 138.8
  MHz. `565dad0` was routed only in the release run.
- The other units of the list were not run again.

## Failed runs

The first synthesis of the memory unit stopped in elaboration:

```
rtl/memory/memory_side.sv:180:10: error: port 'command' does not exist in 'sdram_pads'
ERROR: Design elaboration failed; see full log for details
```

The memory datapath is split per SDRAM, and each `memory_side` holds an
`sdram_pads` of its own, while the stand-in still had the ports of both
SDRAMs. `98f4d0e` gives the stand-in the ports of one side. The unit was
then synthesized again in the same `make ooc` before its seeds started, and a
second `make ooc` reran nothing and gave the same table.

## Check of the table

The table was seen to fail on a throw-away list with four planted faults,
run by `make ooc` in a separate build folder at `a746214` and again with
the flow of `eb0c9da`: a safety target of 400 MHz, the reset net of
`transmit_spi` listed as a clock, `regbus_cdc` without its `s_clk` and a
clock net that is not in `sync_bits`. Both times it reported 16 faults and
`make` stopped with an error:

```
ooc: FAILED safety seed 1: clk 254.84 misses 400 MHz
ooc: FAILED transmit_spi seed 1: clock rst missing from the log
ooc: FAILED regbus_cdc seed 1: clock s_clk is not in the list
ooc: FAILED sync_bits seed 1: no report (exit 125)
ooc: 16 faults in 4 units
make: *** [mk/ooc.mk:41: ooc] Error 1
```

The final `flow/ooc/table.py` was run again on copies of the lane, capture
and adder tree results with a list that sets the lane to 400 MHz, leaves
out `fe_dclk_p[3]` and adds `cond_rst` as a clock, with one report
removed. It reported all 17 faults and exited with 1.

## Not run or not checked

- `clock_reset` is not in the list, because nextpnr could not route it out
  of context (see `clock_reset` above). It holds the PLLs, the oscillator
  and the pattern buffer, and its logic (reset synchronizers and the soft
  reset stretch) is timed only in the routed design.
- `sdram_pads` is timed only as its stand-in, and `pulser_outputs`,
  `transmit_spi` and the other submodules only inside the units that hold
  them.
- Out of context, paths to and from the unit ports are not timed, and
  nextpnr reports the paths between clocks without constraining them. Hold
  is not reported.
- Out of context, only the frontend and the line store bind their block
  RAMs (and the frontend its slice multipliers) to the sites of the whole
  design. The engine's RAMs and multipliers, the oscillator index flops and
  the pattern samplers are left to the placer, so those figures can differ
  from the ones in place.
- The units are synthesized with their synchronous resets in the flops,
  while `make synth` maps them to logic, so the full design can have a LUT
  level more on some paths.
- The capture stand-in does not time the edge clock or the IDDRX2F, and the
  pad stand-in places its pad flops anywhere on the die.
- Every unit is routed with router1, the default.

## Earlier changes

Before the list of `flow/ooc/units.txt`, `flow/ooc_unit.sh` took one
frequency for every clock of a unit, and the runs of `880d601` against
`099ac16` led to the following changes. Their figures, which
`doc/output.rst` and `doc/memory.rst` quote, are in this file as of
`7349f92`.

- Transmit. The two tables are PDPW16KD with `REGMODE` `OUTREG`, one block
  RAM each, in place of three block RAMs read without it. The compare of the
  event index with `EVENTS_PER_FRAME` and the end-of-bit decode of the SPI
  shifter are registered a cycle ahead. A register read of a table returns
  two cycles after `rb_valid`, so the transmit `regbus_cdc` runs with
  `READ_CYCLES` = 2.
- Accumulator. The staged word of the pixel stream is decoded in the cycle
  before it reaches the head (`pixel_fits`), and event 0 has a register of
  its own (`event_zero`). The `memory_fifo` array carries `no_rw_check`, so
  Yosys builds no bypass behind the RAM.
- `frame_output`. The group buffer is four 8192 x 2 block RAMs with no
  select behind them.
- Conditioning. Each slice keeps its own copy of `DC_SHIFT`,
  `CHANNEL_ENABLE` and the window buffer bit, loaded on `window_accepted`.
- Resets. Registers that only carry data behind a valid or a state lost
  their reset. Valid bits, state machines, counters, every register the
  host reads, the SDRAM command and address and the whole safety block kept
  theirs.
