# Out-of-context timing of the conditioning, transmit, memory and output units

Each unit was synthesized alone and placed and routed out of context on
seeds 1 to 4 at about a third above its clock: transmit at 213 MHz (160 MHz
clock), the memory-domain units at 167 MHz (125 MHz) and the conditioning
slice at 160 MHz (120 MHz). The before runs are of commit `880d601`, the
after runs of the working tree on commit `099ac16` with the changes below.
Out-of-context runs time register-to-register paths only, so paths to and
from the unit ports, such as the register read data, are not covered.

## Commands

```
BUILD=build/h4/before flow/ooc_unit.sh transmit 213 "1 2 3 4"
BUILD=build/h4/after  flow/ooc_unit.sh transmit 213 "1 2 3 4"
```

and the same for `accumulator`, `sdram_controller`, `output_reader`,
`image_buffers` and `frame_output` at 167 and `conditioning_slice` at 160.
The after figures of `transmit`, `output_reader`, `sdram_controller` and
`image_buffers` are in `build/h4/after2`, the others in `build/h4/after`.
The script synthesizes with `synth_ecp5 -nowidelut` and runs
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`.

## Results

Fmax after routing, in MHz.

| Unit | Target | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| transmit | 213 | before | 191.28 | 185.77 | 186.15 | 191.20 | fail |
| | | after | 220.17 | 219.25 | 221.29 | 219.39 | pass |
| accumulator | 167 | before | 162.34 | 165.23 | 164.47 | 158.55 | fail |
| | | after | 183.05 | 183.45 | 186.12 | 191.57 | pass |
| frame_output, `clk` | 167 | before | 150.78 | 155.33 | 156.91 | 157.75 | fail |
| | | after | 167.36 | 177.56 | 170.77 | 180.21 | pass |
| frame_output, `bridge_clk` | 133 | before | 142.17 | 145.16 | 139.10 | 133.30 | pass |
| | | after | 145.96 | 160.59 | 151.01 | 166.97 | pass |
| output_reader | 167 | before | 180.21 | 181.65 | 179.02 | 171.79 | pass |
| | | after | 197.20 | 196.35 | 197.24 | 190.08 | pass |
| sdram_controller | 167 | before | 195.77 | 183.18 | 192.23 | 194.17 | pass |
| | | after | 191.31 | 207.21 | 190.66 | 194.51 | pass |
| image_buffers | 167 | before | 250.19 | 246.18 | 288.35 | 290.87 | pass |
| | | after | 279.25 | 291.89 | 278.09 | 276.24 | pass |
| conditioning_slice | 160 | before | 176.58 | 179.92 | 181.42 | 182.75 | pass |
| | | after | 181.79 | 171.59 | 183.39 | 177.87 | pass |

A wrapper outside the repository put the transmit `regbus_cdc`, with the
proposed `READ_CYCLES` = 2, in front of `transmit` and was run the same way at
213 MHz. It reached 204.33, 189.54, 199.12 and 207.94 MHz on seeds 1 to 4,
limited by the event decision and the register write decode. Before the
change `doc/transmit.rst` gave 168.8 to 175.4 MHz on seeds 1 to 3 for that
arrangement, set by the table word going through one LUT into the read data
flop of the crossing.

`frame_output` also runs on the 100 MHz bridge clock, so its bridge side is
judged at 133 MHz. The script applies one frequency to every clock, and it
reports `frame_output` as failed because `bridge_clk` misses 167 MHz on
every seed.

| Unit | Run | LUT4 | CCU2C | FF | Other |
| --- | --- | --- | --- | --- | --- |
| transmit | before | 682 | 354 | 992 | 3 DP16KD |
| | after | 704 | 354 | 955 | 2 PDPW16KD |
| accumulator | before | 633 | 86 | 744 | 4 DP16KD |
| | after | 527 | 86 | 473 | 4 DP16KD |
| frame_output | before | 599 | 84 | 752 | 4 DP16KD, 18 DPR16X4 |
| | after | 553 | 90 | 663 | 4 DP16KD, 26 DPR16X4 |
| output_reader | before | 255 | 53 | 388 | 2 DP16KD |
| | after | 185 | 53 | 252 | 2 DP16KD |
| sdram_controller | before | 353 | 13 | 298 | |
| | after | 367 | 13 | 298 | |
| conditioning_slice | before | 467 | 151 | 1,053 | 2 MULT18X18D |
| | after | 467 | 151 | 1,069 | 2 MULT18X18D |

## Worst paths

Transmit, before (seed 2) and after (seed 2):

```
clk-to-q  4.10  4.10 Source mux_table_low.0.0.DOA4
setup     0.00  5.38 Source mux_stage_TRELLIS_FF_Q_3.M
4.10 ns logic, 1.28 ns routing

clk-to-q  0.40  0.40 Source next_index_TRELLIS_FF_Q_1.Q
setup     0.00  4.56 Source last_of_frame_TRELLIS_FF_Q.DI
1.96 ns logic, 2.60 ns routing
```

Accumulator, before (seed 4) and after (seed 1):

```
clk-to-q  0.40  0.40 Source staged_moves_TRELLIS_FF_CE_Q_..._TRELLIS_FF_Q_2.Q
setup     0.00  6.31 Source prefetch.read_pointer_..._TRELLIS_FF_Q.CE
1.48 ns logic, 4.83 ns routing

clk-to-q  4.26  4.26 Source prefetch.storage.0.1.DOB2
setup     0.00  5.46 Source prefetch.head_TRELLIS_FF_Q_56.M
4.26 ns logic, 1.20 ns routing
```

frame_output `clk`, before (seed 1) and after (seed 1):

```
clk-to-q  4.26  4.26 Source group_buffer.0.3.DOB1
logic     0.18  6.24 Source read_byte_LUT4_Z_4.F
setup     0.00  6.63 Source word_low_TRELLIS_FF_Q_18.M
4.44 ns logic, 2.19 ns routing

clk-to-q  0.40  0.40 Source read_half_TRELLIS_FF_Q.Q
setup     0.00  5.97 Source read_half_TRELLIS_FF_Q.CE
1.65 ns logic, 4.32 ns routing
```

output_reader, before (seed 4) and after (seed 4):

```
clk-to-q  4.26  4.26 Source words.storage.0.0.DOB14
setup     0.00  5.82 Source words.head_TRELLIS_FF_Q_32.DI
4.44 ns logic, 1.38 ns routing

clk-to-q  0.40  0.40 Source at_last_..._TRELLIS_FF_Q.Q
setup     0.00  5.26 Source at_last_TRELLIS_FF_Q.DI
1.80 ns logic, 3.46 ns routing
```

The conditioning slice ends in its multiplier before and after (seed 1
before, seed 2 after, 3.07 ns in the MULT18X18D):

```
clk-to-q  0.40  0.40 Source minus_highpass_2_TRELLIS_FF_Q_2.Q
setup     0.00  5.83 Source product_3[0]_TRELLIS_FF_Q_44.M
3.46 ns logic, 2.37 ns routing
```

## Cause and fix

Transmit. Both tables were block RAMs read without their output register,
which leaves the data 4.10 ns after the clock, and the stage flop behind them
could not be placed close enough for 213 MHz. The tables now instantiate
PDPW16KD with `REGMODE` `OUTREG` (0.74 ns clock to output in a separate
trial), which replaces the stage flops, so the sequencer sees every word
in the same cycle as before. The multiplexer table fits in one block RAM
with the delay table in another, so the unit uses two instead of three. The
compare of the event index with `EVENTS_PER_FRAME` and the end-of-bit decode
of the SPI shifter are now registered a cycle ahead. A run with the output
registers alone reached 206.19, 194.17, 221.63 and 200.64 MHz, limited by
five levels of sequencer and shifter logic, which is why those two decodes
moved.

A register read of a table now returns its word two cycles after
`rb_valid`, so the `regbus_cdc` of the transmit domain must take read data
one cycle later (parameter `READ_CYCLES` = 2). That change is in `rtl/common/regbus_cdc.sv`
and `rtl/top/beamformer_top.sv` and is not part of this tree yet. A
testbench outside the repository wrote 176 table words and read them back
through a `regbus_cdc` with that parameter while dry events ran: 356 reads
matched with `READ_CYCLES` = 2, and 348 of 356 failed with `READ_CYCLES` = 1.

Accumulator. The decision on the head word of the pixel stream (descriptor
or pixel, index, final flag, event 0) passed through six levels of logic
into the pop of the stream and prefetch FIFOs. The staged word is now
decoded in the cycle before it reaches the head into `pixel_fits`, in the
same way as the index match was before, and event 0 is a register of its own
(`event_zero`). Separately, Yosys built a read-during-write bypass (a
register of the write data and a select behind the RAM) into every
`memory_fifo`, because it could not know that a word is never read in the
cycle of its write. The array now carries `no_rw_check`, which removes 70
LUT4 and 136 flip-flops per 64-bit FIFO and lets the RAM output go straight
into the head register. A lockstep testbench outside the repository drove
the previous and the new accumulator with the same random stream (frames of
1 to 4 events and 1 to 40 pixels, with wrong events, frames, indices, final
flags and stray words planted) and a random SDRAM side, and compared every
output in every cycle. Six seeds of about 53,000 cycles each, with about
390 frames started and 80 to 100 abandoned per seed, gave no difference. A
planted fault in the final-flag decode was reported in cycle 300.

frame_output. The 8192 x 8 group buffer was split by depth into four block
RAMs with a 4-to-1 select behind their outputs. It is now four 8192 x 2
slices, one block RAM each, with no select.

Conditioning. `DC_SHIFT` and `CHANNEL_ENABLE` were taken into one register
at the acceptance and routed to all eight slices. Each slice now keeps its
own copy, loaded one cycle after the acceptance (`window_accepted`) from
registers that follow the settings every cycle, so the copies hold what the
acceptance took and every path is a register to register hop. The slice
alone does not show the fan-out, and its worst path is the multiplier, as
before.

## Frontend with a stand-in capture array

`frontend` was also run out of context (after only) with a stand-in for the
capture array that shifts the data pins into the sample words, with
`cond_clk` constrained to 160 MHz and `engine_clk` to 120 MHz through a
`--pre-pack` script (`ctx.addClock`). The stand-in and the script are
outside the repository. The tree includes the cine copy path of the line
store, which is not part of this record.

| Seed | `cond_clk` | `engine_clk` | Routing time |
| --- | --- | --- | --- |
| 1 | 135.72 MHz | 103.36 MHz | 1,312 s |
| 2 | 135.15 MHz | 102.25 MHz | 1,096 s |

Both meet the clocks themselves (120 and 90 MHz) and miss the third above
them. No path from the conditioning registers is among the worst. They are
the window buffer bit, which one register sends to the write enables of all
128 line-store RAMs, and the line-store read into `ls_data`:

```
cond_clk seed 1
clk-to-q  0.40  0.40 Source window_buffer_TRELLIS_FF_Q.Q
setup     0.20  7.37 Source store.channel[6].parity[1].half[0].ram.storage.0.0.ADA2
0.78 ns logic, 6.59 ns routing

engine_clk seed 1
clk-to-q  4.26  4.26 Source store.channel[15].parity[1].half[0].ram.storage.0.0.DOB5
setup     0.00  9.68 Source ls_data_odd_TRELLIS_FF_Q_614.DI
4.62 ns logic, 5.05 ns routing
```

The window buffer needs the same treatment as `DC_SHIFT`: a copy in each
slice, loaded on `window_accepted`, which changes the `write_buffer` port of
`line_store` to one bit per slice. That change was made in a copy of the
tree, where it passed the conditioning bench (27 passed, 0 failed) and lint,
and the same stand-in run gave the following. Seed 1 was stopped with about
11,000 wires still overused after 2,470 s of routing, so it has no figure.

| Seed | `cond_clk` | `engine_clk` | Routing time |
| --- | --- | --- | --- |
| 2 | 153.09 MHz | 124.18 MHz | 1,569 s |

```
cond_clk seed 2
clk-to-q  0.40  0.40 Source slice[3].conditioning.minus_sin_2_TRELLIS_FF_Q_15.Q
setup     0.00  6.53 Source slice[3].conditioning.product_3[0]_TRELLIS_FF_Q_25.M
3.46 ns logic, 3.07 ns routing
```

The conditioning clock then ends in the slice multiplier again, 7 MHz short
of 160 MHz. The change is not in this tree because `line_store.sv` is being
changed for the cine copy.

## Resets

Registers that only carry data behind a valid or a state lost their
reset: the event fields, oscillator step and check fields of the window
control, the accumulator's adder stage, the output reader's frame fields and
pixel word, the stored frame fields of the image buffers, the SDRAM write
data and read tags, the frame size and pixel registers of `frame_output` and
`frame_guard`, and the delay shadows and multiplexer word of the transmit
sequencer. Valid bits, state machines, counters, every register the host
reads, the SDRAM command and address and the whole safety block keep their
resets.

## Not run or not met

- `frontend` cannot run through `flow/ooc_unit.sh`. Packing stops with
  `IDDRX2F 'capture.g_front_end[3].unit.g_lane[7].deserializer' D input must
  be connected only to a top level input`, because the capture array needs
  real pins.
- `safety`, `pulser_outputs` and `sdram_pads` hold I/O registers
  (`syn_useioff` or I/O primitives) and were not run alone.
- The memory block as a whole was not rerun.
- The conditioning fan-out is only seen in a whole-design run, which has not
  been made with these changes.
- The frontend was not run before the changes with the stand-in, so its
  figures compare only with the earlier stand-in run in `doc/conditioning.rst`
  (143.0 and 143.7 MHz for `cond_clk`), which had a different line store.
