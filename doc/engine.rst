Engine
======

The engine forms the partial image of one transmit event from the line store
of the event's buffer and writes it to the pixel FIFO, one event descriptor
and then one word per pixel in issue order. It runs on the 90 MHz engine clock
and computes exactly the arithmetic of :doc:`specification` (Engine geometry,
Lane arithmetic), so its words equal those of the Python model bit for bit.

The block contains a control unit, a start unit, one transmit-distance
generator, 32 delay generators, 32 lanes and one adder tree. Lane ``c``
serves channel ``c``. Every unit serves both the linear and the curved
geometry of the specification.

Operation
---------

When the front end toggles ``filled_toggle``, the engine notes the buffer and
its fields. It takes waiting buffers oldest first. At the start of an event it
latches the registers, reads ``EVT_XV``, ``EVT_ZV`` and the 32 ``EVT_XE`` of
the event index from the event table, and forms the event constants with a
serial multiplier. The 32 ``EVT_XE`` are copied into the start unit, which
then forms the column starts of the first group (see Start unit). The setup
takes 141 cycles with the reset values of the registers, and up to about 260
when ``2 DZ / FN4`` is large. The first row then waits 538 cycles for the
starts of group 0, so an event begins its pixels about 680 cycles (7.6 us)
after it is taken.

Pixels are then issued in rows of 8, the columns of one group, in the pixel
order of the specification. Each delay generator and the transmit generator
keep the state of the group's 8 columns in an 8-stage ring. Stage 0 adds the
row step ``A_r`` to the remainder, stages 1 to 6 resolve the six square-root
digits, and stage 7 closes the row, so a column's state comes back to stage 0
exactly when its next row is issued. In a delay generator the row step
already holds the column's step offset ``B``. A row that is not issued
carries a step of 0, which leaves every column unchanged. Row 0 of a group
loads the column start values from the staging RAM instead of the ring
state.

A row raises ``R`` by the six digits ``d``, so its phase rises by
``d KAPPA``. Each ring keeps the multiples 0 to 7 of ``KAPPA`` in distributed
RAM and rewrites them in a loop of 8 cycles. Stage 4 adds ``8 d[5:3] KAPPA``
and stage 7 adds ``d[2:0] KAPPA``. The table is correct 16 cycles after
``KAPPA`` changes, which happens only at the start of an event setup.

Every cycle the control sends one issue word. It carries the row step and
the aperture limit, whether the cycle issues a row, the column and group
half of its pixel, whether that pixel loads a column start, and the load of
the next pixel for the transmit generator. The transmit generator adds its
distance and phase, and the word reaches the lanes through one root copy,
four group copies and one copy per lane. The delay generator fields pass one
register less before the root than the transmit fields, so they reach a
generator one cycle ahead of their pixel. The column address of the staging
RAM read is copied into each lane straight from the root, one cycle before
the lane's word, and the generator registers the RAM output, so the read
takes a cycle of its own: the placer scatters a generator's staging RAMs,
and a path from the word through a RAM into the ring and the aperture
compare took two long routes (``runs/release-2.0.md``). The assertion
``staging_read_early`` checks on every issued or loading pixel that the
registered read equals the RAM at the word's own column. No signal crosses
the die in one cycle, and the pixel pipeline never stalls once a row is
issued.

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

At full rate an event of ``NC x NR`` pixels takes the setup, the starts of
group 0, one 8-cycle slot for the descriptor and ``NC x NR`` cycles. A full
192 x 512 image takes about 99,000 cycles (1.10 ms). The start unit needs
538 cycles to form the starts of the next group and the transmit generator
304 in linear mode, so a group shorter than 68 rows waits for its starts. The image is then
correct but slower.

Start unit
~~~~~~~~~~

The start unit forms the column starts of the next group of eight columns
while the current group runs. It holds the curved start table (512 entries
of ``{R0, E0, b, w}``, 70 bits, in two block RAMs) and the 32 ``EVT_XE`` of
the event in distributed RAM. The control starts it with ``group_start`` at
the end of the setup, and with ``group_next`` once the first row of a group
has loaded its starts, the same points at which the transmit generator
starts. For each group it first forms the eight transmit entries in column
order and hands them to the transmit generator. It then forms the 256
receive starts, the 32 lanes of column 0 first, and sends each over the
start bus to the delay generator of its lane.

Each start takes two cycles. The stages are the difference ``x_c - XV`` or
``x_c - XE`` (24 bits), its magnitude ``m``, the table read at ``m mod 512``,
the products and the bus word, and all of them move together on the second
cycle of a start. Two MULT18X18D form ``(R_0 KAPPA) mod 2^16`` and
``DZ b[22:5]``, from which ``B = (2 DZ b[22:5] + DZ b[4] + 8) >> 4``, the
value of the specification.

.. list-table:: Receive starts
   :header-rows: 1

   * - Field
     - Linear
     - Curved
   * - ``R_0``
     - ``m[15:0]``
     - ``R0[m mod 512]``
   * - ``E_0``
     - 0
     - ``E0[m mod 512]``
   * - ``B``
     - 0
     - ``(DZ (b[m mod 512] >> 4) + 8) >> 4``
   * - start phase
     - ``(R_0 KAPPA) mod 2^16``
     - ``(R_0 KAPPA) mod 2^16``
   * - distant
     - ``m >= 32736``
     - ``R_0 >= 32736`` or ``m > GEOM_LAST``

A transmit entry carries ``b`` and ``w`` of ``mv = |x_c - XV|`` and a far
flag. In curved mode the flag is set when ``mv`` is above ``GEOM_LAST`` or
``ZV`` is above ``RHO``, and a far entry carries ``b = w = 0``, so the
distance behind the zero weight is that of ``Dv_0 = ZV^2`` and ``Bv = 0``.
In linear mode the flag is 0 and the transmit generator does not use the
entries. A lane or column beyond ``GEOM_LAST`` still reads entry
``m mod 512``, so its distance is formed as the specification states.

The start bus leaves the start unit from its output registers, passes one
copy per group of eight lanes, where the lane number is decoded into eight
write enables, and one copy per lane. Each start is sent as two beats in
consecutive cycles.

.. list-table:: Start bus
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``bus_valid``
     - 1
     - a beat in this cycle
   * - ``bus_beat``
     - 1
     - 0 for the first beat, 1 for the second
   * - ``bus_lane``
     - 5
     - lane of the start (decoded at the group copy)
   * - ``bus_half``
     - 1
     - parity of the group
   * - ``bus_column``
     - 3
     - column within the group
   * - ``bus_data``
     - 36
     - beat 0 ``{distant, R_0[15:0], phase[15:0], E_0[15:13]}``, beat 1 ``{00, E_0[12:0], B[20:0]}``

A delay generator writes beat 0 into one distributed RAM of 16 x 36 bits and
beat 1 into another of 16 x 34 bits, both at ``{half, column}``. Because the
half is the parity of the group, group ``g + 1`` is written into one half
while group ``g`` reads the other. The generator reads both RAMs at the
``{half, column}`` of the issue word, one cycle before the pixel enters s0.
A load takes ``R_0``, ``E_0``, the start phase and the distant flag into
the ring. An issued row adds ``B`` to the row step in a register in front of
s0, so that s0 remains a two-input addition, and compares ``R_0`` with the
aperture limit. A cycle that issues no row gives a step of 0 without ``B``.

.. list-table:: Timing of a group's starts, in cycles after the ``group_start`` or ``group_next`` pulse
   :header-rows: 1

   * - Step
     - Cycle
   * - first transmit entry
     - 8 or 9
   * - eighth transmit entry
     - 22 or 23
   * - first beat of the first receive start on the bus
     - 27 or 28
   * - second beat of the last receive start on the bus, ``ready`` raised
     - 538 or 539
   * - last write into a staging RAM
     - 540 or 541
   * - earliest staging RAM read of the group (its first row)
     - 543 or 544

The earlier figure of each pair holds when the pulse falls on the first
cycle of a start. The control decides the first row of a group only when
both ``ready`` flags are high and clears them with ``group_take``. The first
read of a group therefore comes at least two cycles after its last write,
the read being registered one cycle before the pixel's word reaches the
generator.

Geometry changes
~~~~~~~~~~~~~~~~

``GEOM_MODE``, ``GEOM_RHO`` and ``GEOM_LAST`` are latched with the image size,
two cycles after an event 0 is taken or after the first event after a reset
(``size_load``), from copies registered in the cycle before. A write
to any ``GEOM`` register or table entry sets a pending flag in the control,
in the cycle of the write. An engine reset sets it too when ``GEOM_MODE`` is
1 in the first cycle after the reset. While the flag is set, every event
with an index other than 0 is passed over. The decision is registered with
the event's fields when the event is taken and acted on in the first cycle
of ``SOURCE``, because the pick decode into the state and size enables was
the worst path of the engine out of context (115.73 MHz on seed 4 of the
release 2.0 run). A passed event then goes to ``PASS``. The control takes
its buffer, waits 16 cycles and releases it, without a descriptor, pixels
or cine copy.
An event 0 clears the flag and is beamformed. An event taken in the cycle of
a write uses the flag from before the write, so it is beamformed, and the
events after it are passed over.

The 16 cycles keep two releases of passed events at least 17 cycles apart,
so that the front end samples ``release_buffer`` before it changes.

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
     - waiting for ``transmit_ready`` and ``start_ready``, ``group_take``, the column load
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

The registers take their reset values when the engine domain is reset,
except the ``GEOM`` registers, which keep their values and take their
initial values only at configuration. A write takes effect at the start of
the next event, except ``IMG_COLS``, ``IMG_ROWS`` and the ``GEOM``
registers, which take effect at the next event with index 0, or at the first
event after a reset of the domain. The accumulator needs the image size to
stay fixed over a frame. Reads return the stored bits, signed fields
sign-extended to 32 bits. A write while the domain is in reset is ignored.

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
   * - 0x3008
     - ``GEOM_MODE``
     - 0
     - 0 at configuration
     - 1 selects the curved geometry; not reset
   * - 0x3009
     - ``GEOM_RHO``
     - 13:0
     - 10,390 at configuration
     - not reset
   * - 0x300A
     - ``GEOM_LAST``
     - 8:0
     - 511 at configuration
     - not reset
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

   * - 0x3800 + 4m + f
     - ``GEOM_TABLE``
     - field ``f``: 0 ``R0`` 14:0, 1 ``E0`` 15:0, 2 ``b`` 22:0, 3 ``w`` 15:0
     - 0 at configuration
     - write only, reads 0; fields 0 to 2 are held, and a write of field 3 stores entry ``m`` in the start table

The other addresses of 0x3000 to 0x37FF read 0 and ignore writes. Every
write to 0x3008 to 0x300A or 0x3800 to 0x3FFF starts a pass-over (see
Geometry changes), whether or not it changes a value. The held fields and
the start table take no domain reset, so a reset between field 2 and field 3
of an entry still stores the entry as written. The event table is one DP16KD. Its contents are not reset, so a reset of the engine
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
     - 16 bits, ``R_0`` below 32,768 in curved mode
     - ``T >= 0``, so ``R > 32735`` puts the path past sample 1,023; the column is marked distant when ``R`` reaches 32,768, before it can wrap
   * - ``E_0``
     - 16 bits
     - ``E0 <= 2 R0 < 2^16``
   * - ``B``
     - 21 bits
     - ``DZ (b >> 4) < 63 x 2^19``, so ``B < 2^21``
   * - receive row step with ``B``
     - 23 bits
     - ``(2 x 511 + 1) 63^2 + 2^21 = 6,157,439 < 2^23``
   * - ``V``
     - 18 bits
     - ``|x_c - XV| >= 2^17`` marks the column distant, because then ``T >= 2^17 - 65,535``
   * - remainder before digit ``k``
     - ``k + 18`` bits (lanes), ``k + 20`` bits (transmit), 24 bits (lanes) before digit 5
     - after the digits above ``k`` the remainder is below ``2^(k+1) (2 (R + d) + 2^(k+1))``
   * - aperture
     - ``R_0 <= floor(2 z_r / FN4)``, with ``R_0 = |x_c - XE|`` in linear mode
     - the same test as ``FN4 R_0 <= 2 z_r`` for integers; the control steps the limit by the quotient and remainder of ``2 DZ / FN4``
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

The registers return to their reset values, and the event table, the
``GEOM`` registers, the held table fields and the start table keep their
contents. The first event after the reset latches the image size and the
geometry whatever its index. In curved mode the engine then passes over
every event until the next event 0, so no frame mixes events from before
and after the reset. In linear mode a reset passes over nothing. An access
in the first cycle after the reset sees the reset values (a read of
``IMG_COLS`` returns 192).

Flop resets
~~~~~~~~~~~

Only control state takes the domain reset: the control and its credits, the
registers except the ``GEOM`` registers, the walk and stage flags of the
start unit and its bus valid, the states and column counters of the
transmit generator, and the line store addresses. The start bus copies and
the staging RAMs have no reset, and a generator reads a half only after the
group has been written into it. The rings, the interpolation, the rotation, the adder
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
   * - ``start_reset``
     - the start unit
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
     - sampled every cycle, and the sample of the edge one period after the first synchronizer stage catches the toggle is queued on the toggle edge. The fields change one conditioning cycle before the toggle and hold until the next handover, and their route is bounded at 11.1 ns like the toggle (see :doc:`clocks`, Clock crossings).
   * - ``release_toggle``, ``release_buffer``
     - engine to front end
     - ``release_buffer`` is set one cycle before the toggle and held until the next release, at least one event later, or 17 cycles later after a passed event
   * - ``cine_wanted``
     - memory to engine
     - two ``sync_bits`` flops, sampled once per event when the last pixel reaches the pixel FIFO word register

Everything else, including ``ls_*``, ``px_*`` and ``cine_*``, is in the engine clock.
Every path inside the block is an ordinary single-cycle path, the event
constants and per-lane setup registers included. The buffer bit of
``ls_addr_even`` and ``ls_addr_odd`` does leave on a timing exception, into
the block RAM output resets of the line store (see :doc:`conditioning`, Line
store). The lane buffer changes only with the ``SET_BUFFER`` word of an event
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
     - 176
     - 163
     - 502
     - 736
     - 493
     - 5
     - 26 DPR16X4
     - 500 LUTs
   * - start unit
     - 327
     - 56
     - 439
     - 513
     - 520
     - 16
     - 8 DPR16X4, 2 DP16KD, 2 MULT18X18D
     - with the generators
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
     - 484
     - 268
     - 1,020
     - 1,358
     - 765
     - 23
     - 38 DPR16X4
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
     - 10,558
     - 10,811
     - 32,180
     - 42,184
     - 38,157
     - 339
     - 895 DPR16X4, 3 DP16KD, 32 PDPW16KD, 98 MULT18X18D
     - 29,700 LUTs, 96 multipliers

The rows of the delay generator, the start unit, the transmit generator and
the whole engine are from ``flow/ooc_unit.sh`` of the curved-geometry RTL,
which runs the same synthesis. The lane, adder tree and cine copy rows are
older and were not measured again. The distributed RAM of a generator holds
the staging RAM (18 DPR16X4) and two copies of the multiples of ``KAPPA``
(8 DPR16X4), one for each read address. The start unit keeps its start
table in two DP16KD and the 32 ``EVT_XE`` in 8 DPR16X4, and its two
multipliers come on top of the 96 of the lanes. ``flow/module_logic.sh``
gives the same figures for both.

The curved geometry was allowed a tenth more logic in the delay generation.
Counted as the 32 generators, the start unit, the engine control and the
registers, with ``flow/module_logic.sh``, it takes 17,580 positions against
21,020 before (32 x 502 + 439 + 863 + 214), and 22,620 against 23,324 when
each DPR16X4 counts six positions. The offset and phase accumulators of
every generator, with their negations, gave way to one staging RAM, one
pre-addition and one registered compare. With the project synthesis, which
maps synchronous resets to logic, a generator takes 214 LUT4 and 163 CCU2C
(540 positions) against 275 and 190 (655) before. Most of the difference
from 502 is the row step register in front of s0, which clears through its
reset on a cycle that issues no row.

Placed and routed out of context at 120 MHz with ``flow/ooc_unit.sh``
(static placer, router2, rotation tables and lane multipliers bound), the
whole engine reached 134.95 MHz on seed 1 and 138.77 MHz on seed 2. The worst
path of seed 1 runs from the control's reset copy through the event start
decode into the event table read address, with 6.11 ns of its 7.41 ns in
routing. Seeds 3 and 4 were not run. Alone, the start unit reached 150.94 to
153.92 MHz on seeds 1 to 4 and the delay generator 214.78 and 224.01 MHz on
seeds 1 and 2.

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

* The delay generators take 16,064 LUT4 sites for 32 against 16,000, and
  16,503 with the start unit. The lanes take 11,700 against 11,200. In a
  generator the six remainder subtractions take 55 CCU2C and their restoring
  multiplexers 97 LUT4, and the width updates 38 CCU2C. The multiplexers
  could go into the carry chain of the next subtraction with
  hand-instantiated CCU2C cells, at about 90 more flops per ring. That is not
  done.
* ``GEOM_TABLE`` is write only, as the interface states, so a table entry
  cannot be read back. A testbench that reads back every engine register it
  wrote fails on the table addresses.
* The engine uses 38,157 flip-flops out of context, almost half of the
  device. The ring holds 8 columns of about 50 bits in every generator, plus
  the remainders in flight.
* The project synthesis still maps every synchronous reset to logic
  (``NO_SYNC_RESET_FLOPS`` in the ``Makefile``). The engine then takes
  13,002 LUT4 and 10,809 CCU2C (34,620 LUT4 sites), 2,440 sites more than in
  the table above, against 37,789 sites at release 1.1. Without that step the whole design placed on four seeds
  but router1 stalled far from a legal routing (``runs/pnr-03``).
