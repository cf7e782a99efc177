Engine
======

The engine forms the partial image of one transmit event from the line store
of the event's buffer and writes it to the pixel FIFO, one event descriptor
and then one word per pixel in issue order. It runs on the 90 MHz engine clock
and computes exactly the arithmetic of :doc:`specification` (Engine geometry,
Lane arithmetic), so its words equal those of the Python model bit for bit.

The block contains a control unit, one transmit-distance generator, 32 delay
generators, 32 lanes and one adder tree. Lane ``c`` serves channel ``c``.

Operation
---------

When the front end toggles ``filled_toggle``, the engine notes the buffer and
its fields. It takes waiting buffers oldest first. At the start of an event it
latches the registers, reads ``EVT_XV``, ``EVT_ZV`` and the 32 ``EVT_XE`` of
the event index from the event table, and forms the event constants with a
serial multiplier. Each lane then receives its own start values. This setup
takes about 820 cycles (9 us).

Pixels are then issued in rows of 8, the columns of one group, in the pixel
order of the specification. Each delay generator and the transmit generator
keep the state of the group's 8 columns in an 8-stage ring. Stage 0 adds the
row step ``A_r`` to the remainder, stages 1 to 6 resolve the six square-root
digits, and stage 7 closes the row, so a column's state comes back to stage 0
exactly when its next row is issued. A row that is not issued carries a step
of 0, which leaves every column unchanged. Row 0 of a group loads the column
start values instead of the ring state.

A row raises ``R`` by the six digits ``d``, so its phase rises by
``d KAPPA``. Each ring keeps the multiples 0 to 7 of ``KAPPA`` in distributed
RAM and rewrites them in a loop of 8 cycles. Stage 4 adds ``8 d[5:3] KAPPA``
and stage 7 adds ``d[2:0] KAPPA``. The table is correct 16 cycles after
``KAPPA`` changes, which happens only at the start of an event setup.

Every cycle the control sends one issue word (row step, aperture limit and
the load of the next column start). The transmit generator adds its distance
and phase, and the word reaches the lanes through one root copy, four group
copies and one copy per lane. No signal crosses the die in one cycle, and the
pixel pipeline never stalls once a row is issued.

A lane adds the transmit and receive distances, forms the weight and the bank
addresses, reads the line store, interpolates, rounds to 17 bits and rotates
with three multipliers. The interpolation weights the odd bank word by
``fc``, or by ``8 - fc`` when ``n`` is odd, so the two bank words are never
swapped. The line store word arrives three cycles after the address. Each
of its block RAMs ends in its own output register, and the output register
of the line store that follows drives the lane. The rotation table is read one cycle before the line store data
arrive and uses the output register of its block RAM, followed by a fabric
register in the lane. The operands of the three multipliers are fabric
registers, and each product is held in the output register of its
MULT18X18D, so no fabric route follows a multiplier. The adder tree sums the
32 lanes and scales the sum to the per-event partial. The event's buffer is
released when its last pixel has reached the pixel FIFO, or after its cine
copy (see :doc:`cine`).

.. list-table:: Pipeline
   :header-rows: 1

   * - Step
     - Cycles
   * - issue word to lane stage 0 (transmit generator and copies)
     - 4
   * - lane stage 0 to lane output (line store read included)
     - 11
   * - adder tree and scaling
     - 8
   * - pixel FIFO word register
     - 1
   * - issue word to ``px_valid``
     - 24

At full rate an event of ``NC x NR`` pixels takes the setup, one 8-cycle slot
for the descriptor and ``NC x NR`` cycles. A full 192 x 512 image takes about
99,200 cycles (1.10 ms). The transmit generator needs 304 cycles to form
the starts of the next group, so a group shorter than 38 rows waits for them.
The image is then correct but slower.

Credits
~~~~~~~

The control decides each row three cycles before its first issue word. It
issues a row only when ``px_free`` (registered once) is at least 8 above the
words in flight, and a descriptor when it is at least 1 above. A word counts
as in flight from its decision until three cycles after its ``px_valid``. The
memory side must therefore count a write in ``px_free`` no later than two
cycles after it. ``px_free`` may otherwise lag the reads by any amount.

Both compares are made a cycle ahead of the decision, from ``px_free`` and
the count less the word that leaves in that cycle, and held in ``can_row``
and ``can_header``. No row or descriptor is decided in that cycle, so the
flags equal the compares of the decision cycle itself, and the schedule is
the same as with the compare in slot 5. The carry chains then end in a flop
and do not reach ``schedule_row``, which enables 83 flops. In simulation
``credit_flags_match`` checks the flags against the compare of slot 5.

Row and size flags
~~~~~~~~~~~~~~~~~~

The other compares of the row decision are registered in the same way, so
that ``schedule_row`` and the state, row and copy logic behind it see only
flops.

.. list-table::
   :header-rows: 1

   * - Flag
     - Registered every cycle from
     - Used in slot 5 for
   * - ``row_first``
     - ``row == 0``
     - waiting for ``transmit_ready``, ``transmit_take``, the column load
   * - ``row_at_end``
     - ``row == event_last_row``
     - the end of a group
   * - ``group_at_end``
     - ``row_group == event_groups - 1``
     - the end of the event, the next transmit starts

The row counters change only in the cycle after ``PRIME`` or after a row
decision, and the image size only during the setup. The flags therefore
equal the compares of slot 5 whenever a row can be decided, and in
simulation ``row_flags_match`` checks them in every slot 5 of ``RUN``.

The image size is loaded in the cycle after ``event_begin`` (``size_load``)
from ``size_groups`` and ``size_last_row``, which hold the clamped
``IMG_COLS`` and ``IMG_ROWS`` of the previous cycle. The decode of the picked
buffer index then ends in one flop instead of the enables and resets of the
15 size flops. Nothing reads the size before ``PRIME``, and
``size_load_match`` compares it from ``PRIME`` to ``DRAIN`` with a load in the
``event_begin`` cycle. A reset in the cycle after ``event_begin`` skips the
load, which is harmless because the first event after a reset loads the size
whatever its index.

Cine copy
~~~~~~~~~

When the last pixel of an event reaches the pixel FIFO word register, the
control samples ``cine_wanted`` through two synchronizer flops. If it is high,
the copy unit (``cine_copy``) moves the event's buffer out through the line
store output registers and writes the record to the cine FIFO. The buffer is
released when the unit reports its last word, and only then is the next
waiting buffer taken, so a copied event holds the engine for the length of
the copy. The copy sequence, its line store controls and its flow control
are described in :doc:`cine`.

The unit testbench ``tb/unit/tb_cine_copy.sv`` (``make unit-cine_copy``) runs
``cine_copy`` with the line store. It fills both buffers through the write
port with values that include the 18-bit extremes, then checks every word of
five copies against the record of the specification. The copies run at full
rate, with ``cine_ready`` low in random stretches of up to 3,000 cycles, with
flagged front ends, with the buffer overwritten as soon as ``done`` is seen,
and across an engine reset after 6,000 words, followed by a copy that starts
in the first cycle after the reset. Lane reads are checked after a copy.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - engine clock and its synchronized reset
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 1, 16, 32
     - register access from the domain's register-bus crossing
   * - ``rb_rdata``
     - out
     - 32
     - read data, valid from the cycle after ``rb_valid`` until the next access
   * - ``filled_toggle``, ``filled_buffer``, ``filled_index``, ``filled_frame``, ``filled_last``, ``filled_flags``
     - in
     - 1, 1, 4, 16, 1, 4
     - filled buffer from the front end, conditioning clock
   * - ``release_toggle``, ``release_buffer``
     - out
     - 1, 1
     - buffer handed back to the front end
   * - ``ls_addr_even``, ``ls_addr_odd``
     - out
     - 32 x 10
     - ``{buffer, address[8:0]}`` of each lane, registered
   * - ``ls_data_even``, ``ls_data_odd``
     - in
     - 32 x 36
     - line store words, three cycles after the address
   * - ``px_valid``, ``px_data``
     - out
     - 1, 48
     - pixel FIFO write, registered; ``px_data`` is 0 while ``px_valid`` is low
   * - ``px_free``
     - in
     - 10
     - lower bound on the free pixel FIFO entries
   * - ``ls_copy``, ``ls_copy_address``, ``ls_load``, ``ls_shift``
     - out
     - 1, 10, 1, 1
     - copy controls of the line store output registers, registered, 0 after a reset
   * - ``cine_valid``, ``cine_data``
     - out
     - 1, 65
     - cine FIFO write, high only in a cycle in which ``cine_ready`` is high
   * - ``cine_ready``
     - in
     - 1
     - room in the cine FIFO, registered on the engine clock
   * - ``cine_wanted``
     - in
     - 1
     - level from the memory, not synchronized, high while the memory wants records

The words on ``px_data`` and ``cine_data`` have the formats of
:doc:`specification` (Blocks and their boundaries, Pixel FIFO words and Cine
FIFO words).

Registers
---------

The registers take their reset values when the engine domain is reset. A
write takes effect at the start of the next event, except ``IMG_COLS`` and
``IMG_ROWS``, which take effect at the next event with index 0, or at the
first event after a reset of the domain. The accumulator needs the image
size to stay fixed over a frame. Reads return the stored bits, signed fields
sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Notes
   * - 0x3000
     - ``IMG_COLS``
     - 7:3
     - 192
     - bits 2:0 read 0; 0 is taken as 8 and values above 192 as 192
   * - 0x3001
     - ``IMG_ROWS``
     - 9:0
     - 512
     - 0 is taken as 1 and values above 512 as 512
   * - 0x3002
     - ``IMG_X0``
     - 15:0 signed
     - -3,895
     -
   * - 0x3003
     - ``IMG_DX``
     - 15:0 signed
     - 41
     -
   * - 0x3004
     - ``IMG_DZ``
     - 5:0
     - 30
     -
   * - 0x3005
     - ``APOD_FNUM``
     - 7:0
     - 6
     - 0 opens the whole aperture at every row
   * - 0x3006
     - ``PHASE_KAPPA``
     - 15:0
     - 1,024
     -
   * - 0x3007
     - ``SUM_SHIFT``
     - 3:0
     - 7
     - 0 adds nothing and does not shift
   * - 0x3400 + 64k
     - ``EVT_XV``
     - 15:0 signed
     - 0 at configuration
     - event table, block RAM
   * - 0x3401 + 64k
     - ``EVT_ZV``
     - 15:0
     - 0 at configuration
     - event table, block RAM
   * - 0x3420 + 64k + ch
     - ``EVT_XE``
     - 15:0 signed
     - 0 at configuration
     - event table, block RAM

The other addresses of 0x3000 to 0x37FF read 0 and ignore writes. The event
table is one DP16KD. Its contents are not reset, so a reset of the engine
domain keeps the table. The control reads it only during an event setup, and
a register write to the table holds the read off for that cycle. A write to
an entry of the event being set up is seen by that event or by its next use,
and the order is free.

Arithmetic widths
-----------------

Every width below gives the model's result for every register value that the
model accepts. A column is marked distant when its path must exceed the line
store, and a distant column gets weight 0 for the rest of the group.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Why it is exact
   * - ``x_c - XE``, ``x_c - XV``
     - 24 bits signed, stepped by ``DX`` per column
     - holds every value of 16-bit positions over 192 columns
   * - ``R``
     - 16 bits
     - ``T >= 0``, so ``R > 32735`` puts the path past sample 1,023; the column is marked distant when ``R`` reaches 32,768, before it can wrap
   * - ``V``
     - 18 bits
     - ``|x_c - XV| >= 2^17`` marks the column distant, because then ``T >= 2^17 - 65,535``
   * - remainder before digit ``k``
     - ``k + 18`` bits (lanes), ``k + 20`` bits (transmit), 23 and 25 bits before digit 5
     - after the digits above ``k`` the remainder is below ``2^(k+1) (2 (R + d) + 2^(k+1))``
   * - aperture
     - ``|x_c - XE| <= floor(2 z_r / FN4)``
     - the same test as ``FN4 |x_c - XE| <= 2 z_r`` for integers; the control steps the limit by the quotient and remainder of ``2 DZ / FN4``
   * - phase
     - 16 bits, ``R KAPPA`` per lane, ``(V - ZV) KAPPA + 128`` broadcast
     - the 128 of the index rounding rides on the transmit phase, so the lane takes bits 15:8 of the sum
   * - phase step of a row
     - ``8 d[5:3] KAPPA + d[2:0] KAPPA``, 16 bits
     - equals ``d KAPPA`` modulo 2^16
   * - rotation table
     - ``C`` and ``Dm`` in one block RAM, ``Dp = Dm + 2 C``
     - ``Dp - Dm = 2 C`` exactly
   * - interpolation
     - ``a = (8 s[n] + d fc + 8) >>> 4``
     - equals ``(y + 1) >>> 1``; only +65,536 exceeds 17 bits, and it becomes 65,535
   * - ``8 s[n] + d fc + 8``
     - ``8 s_even + 8 + G + H`` modulo 2^23, ``G`` in {0, 4e, 8e}, ``H`` in {0, e, 2e, -e}, ``e = s_odd - s_even``
     - The weight of ``e`` is ``fc``, or ``8 - fc`` when ``n`` is odd, and 3 and 7 are taken as 4 - 1 and 8 - 1. The true value lies within ±(2^20 + 8), so the sum modulo 2^23 is exact.
   * - weight 0
     - rotation table address ``{!weight, index}``
     - the upper half of the table holds zeros, so every product and the lane output are exactly 0

The weight test ``S >= 0`` always holds, because both distances are
non-negative. A disabled channel is not known to the engine. The front end
writes zeros for it, which gives exactly the output of weight 0.

Resets
------

A reset of the engine domain clears the control, the credits, the issue
sequence and ``px_valid`` at once, so the event being beamformed is
abandoned. The memory side has by then received its descriptor and a prefix
of its pixels, and never receives its last pixel. The accumulator detects
this from the next word, as :doc:`protocol` (Resets) describes. A cine copy
in progress stops at once, with ``cine_valid`` and the line store controls
low from the reset on (see :doc:`cine`, Resets).

The engine does not toggle ``release_toggle`` for the buffers that it held.
The front end frees every buffer that it handed over when it sees the engine
reset, and it hands none over during the reset. A fill toggled while the
engine is in reset is passed over. The toggle followers of ``filled_toggle``
and ``release_toggle`` are not reset, so a reset of either side alone never
shows the other a toggle that was not sent.

The registers return to their reset values and the event table keeps its
contents. The first event after the reset latches the image size whatever its
index. An access in the first cycle after the reset sees the reset values (a
read of ``IMG_COLS`` returns 192).

Flop resets
~~~~~~~~~~~

Only control state takes the domain reset: the control and its credits, the
registers, the states and column counters of the transmit generator, and the
line store addresses. The rings, the interpolation, the rotation, the adder
tree and the transmit distances have no reset. Their flops start from their
power-up values, and every ring column is loaded before it is used.

The engine receives its reset as a copy from the top level and copies it
once more for each region, as :doc:`clocks` (Resets) describes. Every flop
of the engine leaves reset on the second engine edge after the synchronizer.

.. list-table:: Reset copies in the engine
   :header-rows: 1

   * - Copy
     - Resets
   * - ``registers_reset``
     - ``engine_registers``
   * - ``control_reset``
     - ``engine_control``, the credits and the issue sequence
   * - ``generator_reset``
     - the transmit generator
   * - ``copy_reset``
     - ``cine_copy``
   * - ``fanout[g].group_reset``
     - the line store addresses of lanes ``8g`` to ``8g + 7``, next to the broadcast copy of the group

Yosys also turns a constant load in front of a flop (``q <= c ? 0 : d``)
into a flop reset. Each such load gets a reset net of its own, and with one
net per digit and per partial product in every lane the placers could not
legalise the engine. The datapath therefore gates with logic
(``d & {N{c}}``) where a load would put several reset nets on the flops fed
by one adder. A load stays in the flops where one net serves a whole
register of 16 or 17 flops, which costs no logic and packs well: the
remainder cleared when a ring column starts, the restart of the multiples of
``KAPPA``, and the 17-bit clip of each interpolation.

You can count the control sets of a netlist with ``scripts/control_sets.py``,
which reads a Yosys JSON netlist after ``synth_ecp5`` and lists the distinct
(clock, clock enable, set/reset) triples of its ``TRELLIS_FF`` cells, in all
and per instance. It fails on a file that it cannot read and on a netlist
without ``TRELLIS_FF``.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Method and bound
   * - ``filled_toggle``
     - front end to engine
     - two ``sync_bits`` flops, then an edge against an unreset follower
   * - ``filled_buffer``, ``filled_index``, ``filled_frame``, ``filled_last``, ``filled_flags``
     - front end to engine
     - sampled every cycle and used on the toggle edge, which is two cycles after the first sample of the new toggle; they must change no later than the toggle, with under one engine period of routed skew, and hold for three engine cycles after it
   * - ``release_toggle``, ``release_buffer``
     - engine to front end
     - ``release_buffer`` is set one cycle before the toggle and held until the next release, at least one event later
   * - ``cine_wanted``
     - memory to engine
     - two ``sync_bits`` flops, sampled once per event when the last pixel reaches the pixel FIFO word register

Everything else, including ``ls_*``, ``px_*`` and ``cine_*``, is in the engine clock.
Every path inside the block is an ordinary single-cycle path, the event
constants and per-lane setup registers included. The buffer bit of
``ls_addr_even`` and ``ls_addr_odd`` does leave on a timing exception, into
the block RAM output resets of the line store (see :doc:`conditioning`, Line
store). The lane buffer changes only with the ``SET_PHASE_STEP`` word of an event
setup, and the simulation assertion ``lane_buffer_settled`` in ``engine.sv``
checks the bit at the lane read of every issued pixel.

Resources
---------

The figures are from Yosys ``synth_ecp5 -nowidelut`` with the flop resets
left in the flops, and ``TRELLIS_COMB`` is from ``nextpnr-ecp5
--out-of-context --pack-only`` on the same netlist. One CCU2C holds two LUT4
sites. The control sets are counted by ``scripts/control_sets.py``. The runs
are recorded in ``runs/ooc-engine.md``. The budgets are those of the
requirements.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - LUT4 sites
     - TRELLIS_COMB
     - FF
     - Control sets
     - Other
     - Budget
   * - delay generator, one
     - 246
     - 188
     - 622
     - 784
     - 576
     - 8
     - 12 DPR16X4
     - 500 LUTs
   * - lane, one
     - 94
     - 136
     - 366
     - 420
     - 523
     - 6
     - 1 DP16KD, 3 MULT18X18D
     - 350 LUTs, 3 multipliers
   * - adder tree
     - 240
     - 707
     - 1,654
     - 1,928
     - 1,361
     - 4
     -
     - 2,500 LUTs with the accumulator
   * - transmit generator
     - 360
     - 251
     - 862
     - 1,100
     - 743
     - 15
     - 22 DPR16X4
     -
   * - cine copy
     - 136
     - 53
     - 242
     - 382
     - 199
     - 11
     - 17 DPR16X4
     -
   * - whole engine
     - 12,398
     - 11,580
     - 35,558
     - 43,090
     - 41,458
     - 397
     - 423 DPR16X4, 33 DP16KD, 96 MULT18X18D
     - 29,700 LUTs, 96 multipliers

The generators exceed their LUT budget by 24% and the lanes by 5% (see
Known issues). The table was not measured again for the third line store
cycle, which adds 13 flops to each lane (the longer share and rotation index
delays) and 4 reset copies plus one per lane group to the engine. Nor was
it measured again after the products moved into the multiplier output
registers, which removes 99 flops from each lane (41,900 to 38,732 flops for
the whole engine in ``flow/ooc_unit.sh``, with 12,493 LUT4 and 11,548 CCU2C). The distributed RAM of a generator holds the column offsets
(4 DPR16X4) and two copies of the multiples of ``KAPPA`` (8 DPR16X4), one for
each read address.

The cine copy row is from ``BUILD=build/h9 flow/ooc_unit.sh cine_copy 120
"1"`` on ``cine_copy.sv`` of commit ``cf3bc52``, and its ``TRELLIS_COMB`` from
``--pack-only`` on the same netlist. Its 17 DPR16X4 hold the 16-word queue of
65-bit words. Placed and routed alone, the unit reached 225.94 MHz on seed 1
against the 120 MHz target. The worst path runs from the captured head
register through a rounder's carry chain into the queue RAM (1.83 ns logic,
2.60 ns routing). Other seeds were not run.

The rotation table uses a DP16KD per lane because a quarter-wave LUT table
costs 387 LUT4 and 47 CCU2C per lane, about 15,400 LUT4 sites for the 32
lanes, against 32 of the 54 block RAMs that the plan leaves free. Two lanes
cannot share one DP16KD through its two ports. A port of the true dual-port
DP16KD is at most 18 bits wide, and each lane reads a 33-bit word (``C`` and
``Dm``) for every pixel, so two lanes need 66 bits a cycle against the 36 of
the block. With the event table, the engine uses 33 block RAMs.

Known issues
------------

* The delay generators take 19,900 LUT4 sites for 32 against 16,000, and the
  lanes 11,700 against 11,200. In a generator the six remainder subtractions
  take 55 CCU2C and their restoring multiplexers 97 LUT4, and the width
  updates 38 CCU2C. The multiplexers could go into the carry chain of the next
  subtraction with hand-instantiated CCU2C cells, at about 90 more flops per
  ring. That is not done.
* The engine uses 38,732 flip-flops out of context, almost half of the
  device. The ring holds 8 columns of about 50 bits in every generator, plus
  the remainders in flight.
* The project synthesis still maps every synchronous reset to logic
  (``NO_SYNC_RESET_FLOPS`` in the ``Makefile``). The engine then takes
  14,635 LUT4 and 11,577 CCU2C (37,789 LUT4 sites), 2,231 sites more than in
  the table above. Without that step the whole design placed on four seeds
  but router1 stalled far from a legal routing (``runs/pnr-03``).
