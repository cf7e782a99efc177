Front End, Conditioning and Line Store
======================================

The ``frontend`` block takes the 32 serial channels from the capture array,
conditions them to complex baseband at 10 MS/s and keeps one receive window
per transmit event in a double-buffered line store, from which the engine
reads. It runs on the conditioning clock (``cond_clk``, 120 MHz), except for
the line store read ports, which run on the engine clock (``engine_clk``,
90 MHz). Besides the capture array, whose units, training and checks are
described with it, the block contains the event capture, the window control,
the two oscillators, eight conditioning slices, the line store and the buffer
states.

The sources are ``rtl/conditioning/frontend.sv`` (wrapper, registers, event
capture, window and buffer control, oscillator), ``conditioning_slice.sv`` and
``line_store.sv``.

Operation
---------

When the transmit domain fires an event, it toggles ``event_start_toggle``.
The frontend captures the toggle and the event fields 25 ns later, accepts
the start when the chosen buffer is free and no other window is running, and
lowers both ``buffer_free`` flags. After ``WINDOW_DELAY`` sample periods it
takes 3,072 samples of every channel, one per 33.3 ns, restarting the DC
filter, the oscillator phase and the decimator at the first sample. Each
slice turns them into 1,024 outputs per channel, which are written into the
event's buffer. When the last output is written, the buffer waits for the
alignment check and is then handed to the engine with ``filled_toggle``. The
engine reads the buffer through the ``ls_addr`` and ``ls_data`` ports, for
the image and for the cine copy, and then gives it back with
``release_toggle``, after which the buffer is free again.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``fe_dclk_p``, ``fe_data_p``
     - in
     - 4, 32
     - bit clocks
     - front-end pins, passed to the capture array
   * - ``cond_clk``, ``engine_clk``
     - in
     - 1 each
     -
     - 120 MHz conditioning clock, 90 MHz engine clock
   * - ``cond_rst``, ``capture_rst``, ``engine_rst``
     - in
     - 1 each
     - own domain
     - synchronized resets, asynchronous assertion and synchronous release
   * - ``pattern_toggle``
     - in
     - 1
     - 10 MHz
     - 100 ns pattern reference, followed by ``pattern_phase`` (period 12)
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``, ``rb_rdata``
     - in, out
     - 1, 1, 16, 32, 32
     - conditioning
     - register bus of addresses 0x1xxx
   * - ``event_start_toggle``, ``event_index``, ``event_frame``, ``event_buffer``, ``event_last``
     - in
     - 1, 4, 16, 1, 1
     - transmit
     - event start and its fields, captured on a common edge (see Clock crossings)
   * - ``pattern_on``
     - in
     - 1
     - transmit
     - level, high while the front ends send the check ramp
   * - ``buffer_free``
     - out
     - 2
     - conditioning
     - registered level per buffer, high while a fire into that buffer will be accepted
   * - ``filled_toggle``, ``filled_buffer``, ``filled_index``, ``filled_frame``, ``filled_last``, ``filled_flags``
     - out
     - 1, 1, 4, 16, 1, 4
     - conditioning
     - handover of a filled buffer, the fields change one cycle before the toggle
   * - ``release_toggle``, ``release_buffer``
     - in
     - 1, 1
     - engine
     - the engine gives a buffer back
   * - ``ls_addr_even``, ``ls_addr_odd``
     - in
     - 32 x 10
     - engine
     - ``{buffer, address[8:0]}`` per lane and bank
   * - ``ls_data_even``, ``ls_data_odd``
     - out
     - 32 x 36
     - engine
     - ``{I[17:0], Q[17:0]}``, registered, two engine cycles after the address

The address and data arrays are packed, so lane ``c`` is ``ls_addr_even[c]``
and ``ls_data_even[c]``.

Window timing
-------------

Every cycle count below is in conditioning cycles. Let ``F`` be the cycle that
follows the edge on which the transmit domain toggles ``event_start_toggle``.
That edge is a common edge of the 160 MHz and 120 MHz clocks at which both
pattern counts become 0, so ``pattern_count`` is 0 in cycle ``F``. The fields
are captured at the end of cycle ``F + 2`` and the start is accepted in cycle
``F + 3``. The reference cycle of the event is ``R = F + 12``, the next cycle
with pattern count 0.

With ``D`` the value of ``WINDOW_DELAY`` and ``u`` the slot delay
(``slot_delay`` of the capture array, read as a signed value from -8 to 7,
of which -1 to 6 occur within the capture budget)
at the acceptance, window sample ``n`` (0 to 3,071) of every channel is the
word that ``sample_words`` shows in cycle::

    T(n) = R + 4 (D + n) + u = F + 12 + 4 (D + n) + u

That word is the ADC sample of the sample period that begins in cycle
``R + 4 (D + n)``, which is ``(D + n + 3) x 33.33 ns`` after the fire edge.
``D`` may be 0, and any ``u`` from -8 to 7 leaves at least one cycle between
the acceptance and ``T(0)``. Because ``F`` is always a pattern edge, also
for an event held back for a buffer, the time from the fire to every sample
is the same in every event. A change of the slot delay between events moves
only the cycle in which the sample is taken, never the ADC sample. A
testbench can check the offset by comparing ``T(0) - F - u`` with
``12 + 4 D`` in every event.

Window sample 0 restarts the DC filter state (``s = 0``), the oscillator
phase (``p = 0``) and the decimator (``v[-1] = v[-2] = 0``) of every channel.
The samples are taken on the computed cycles whether or not
``sample_strobe`` is high there. A sample taken without the strobe is
counted in ``WINDOW_STATUS`` and points to a slot change inside the window.
Output ``m`` (0 to 1,023) is written to address ``m >> 1`` of the even
(``m`` even) or odd bank of the event's buffer. The last write ends 14
cycles after ``T(3071)``, and the buffer enters the check state 17 cycles
after ``T(3071)``.

Conditioning
------------

Each slice serves channels ``4s`` to ``4s + 3`` and computes exactly the
formulas of the specification (Conditioning). The word of sample ``n`` is
held for four cycles, and channel ``4s + k`` enters the slice in the
``k + 1``-th of them. The state of each channel (the 25-bit DC state, a
32-bit partial sum and a 29-bit carried sample per component) circulates
through four registers, so it returns to its update stage when the same
channel's next sample arrives. Samples must therefore be exactly four cycles
apart within a window, which the window control guarantees.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - select the channel word
   * - 2
     - ``-y = (s >>> 12) - x`` and ``(x << 12) - s``
   * - 3
     - shift by ``DC_SHIFT``, multiply ``-y`` by ``-COS`` and ``-SIN``
   * - 4
     - new DC state, register the products ``v`` in the fabric
   * - 5
     - ``v`` weighted by 3, 2 or 1 for ``n mod 3`` of 0, 1 or 2
   * - 6
     - decimator step, the output sum at ``n mod 3 = 2``
   * - 7
     - round to 18 bits, write zeros for a disabled channel

Each side of the die has its own oscillator, which serves its four slices
(see Timing). Both run the same sequence. The phase runs one sample ahead and
steps by ``NCO_INC`` at every sample, and ``nco_cos`` and ``nco_sin`` of the
package ``bf_tables`` give the table values. The lookup runs in every cycle
and returns the inverted table values. In the cycle after a take it holds
the values of the phase that the take saw, and adding one then gives
``-COS`` and ``-SIN``. The phase steps on the window control's own ``take``,
a cycle ahead of the side copy, so the lookup takes two cycles from phase to
value and the cycle count from take to table value is unchanged.

Each side's lookup is one PDPW16KD (``oscillator_table.sv``), read as 256
words of 36 bits with ``REGMODE`` ``OUTREG``. Word ``a`` holds ``~nco_sin(a)``
in bits 31:16 and ``~nco_cos(a)`` in bits 15:0, and its ``INITVAL``
parameters are computed from the package functions at elaboration. The top
eight phase bits go straight to the read address, so the RAM's address
register takes the place of the table index and its output register that of
the inverted values. Neither register has a reset. In reset the phase is
held at 0, so the RAM reads word 0, and ``-COS`` and ``-SIN`` load only in
the cycle after a take, which never follows reset directly. What is seen at
the slices is therefore the same as with a reset index. The requirements
give the conditioning no block RAM, so the two tables bring the device from
180 to 182 of its 208 block RAMs. A table in LUTs took seven LUT4 levels and
missed the conditioning clock out of context (see Timing). Each slice keeps
its own copy of both values, one cycle later. The product ``(-y)(-COS)`` is
``vi``, and ``(-y)(-SIN)`` is ``-vq``, so the Q output is rounded as
``(2^13 - z') >>> 14`` from the sum ``z'`` of those products, which equals
the specification's ``(zq + 2^13) >>> 14`` exactly.

Each slice instantiates two MULT18X18D, one per component, and uses their
output registers as the stage 3 products. The multiply then ends inside the
block, and nextpnr times the operands against the 2.6 ns setup of that
register. The products are registered once more in the fabric at stage 4,
because the route from a multiplier to the weighting adder took 5.0 to 8.4 ns
of the 6.25 ns target out of context. The weighted term of stage 5 also
stands in for ``v`` in the decimator step: at ``n mod 3 = 1`` the carried
sample is the term shifted right by one, and at ``n mod 3 = 2`` the term is
``v`` itself. The extra stage therefore adds no data register, only one more
stage of the slice control.

Line store
----------

Each channel has four 512 x 36 block RAMs: even and odd bank of buffer 0 and
buffer 1. Writes come from the slice on ``cond_clk``, reads from the engine
on ``engine_clk``. Each channel registers the write address and data of its
slice, and one write enable per RAM decoded from the slice's valid, channel,
index and buffer bits, so every write lands one cycle after the slice
presents it. Each of these flops drives at most the four RAMs of its channel
and can be placed beside them, while the slice output registers drive the
registers of four channels. The registers take no reset. A write presented
in the cycle before ``cond_rst`` rises therefore still lands, in the buffer
that the reset abandons, and the next window into that buffer overwrites it.

The assertion ``write_before_check`` in ``frontend.sv`` fails when a write
enable of the line store is high for a buffer in the check state or owned by
the engine. The last write lands three cycles before the check state
begins, and the handover comes later still. In a copy of the tree with the
drain of the window control (``DRAIN_CYCLES``) cut from 16 to 12 cycles,
the assertion failed four times in ``make unit-conditioning``, and with 13
cycles it did not fire.

A read presents the address in cycle ``t``, the block RAM
takes it at the end of ``t``, the RAM of the other buffer reads 0 through
its reset, and each RAM registers its word in its own output register
(``REGMODE`` ``OUTREG`` of ``PDPW16KD``) at the end of ``t + 1``. The RAMs are
instantiated in ``line_store_ram``, because Yosys does not infer the output
register. The two registered outputs are ORed in cycle ``t + 2`` and
the output register takes the word at the end of ``t + 2``, so ``ls_data``
holds it during cycle ``t + 3``. The RAM contents are never reset and start at zero after
configuration. During a cine copy the output registers load all 32 channels
at once and then pass the words down to channel 0 (see :doc:`cine`).

The path from the engine-clock buffer bit to the reset of each block RAM is a
timing exception. nextpnr times that reset against ``cond_clk``, so the path
is not held to the engine period. It is safe because the bit has settled
before every read whose word is used. The reset clears the output register
as well as the read latch, so the bit must also hold in the cycle after the
read. Three simulation assertions check
this in every testbench that contains their module, and each failure is
reported with ``$error``, which fails the testbench.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Reads checked
     - Fails when the buffer bit changed
   * - ``buffer_select_settled`` (``line_store.sv``)
     - every copy load
     - in the cycle before or the cycle after the block RAM read
   * - ``lane_buffer_settled`` (``engine.sv``)
     - the lane read of every issued pixel, on ``ls_addr_even`` and ``ls_addr_odd``
     - in either of the two cycles before the block RAM read
   * - ``copy_select_settled`` (``engine.sv``)
     - the lane read of every issued pixel, against the copy select of the line store
     - the select is set in the read cycle, in either of the two cycles before it or in the cycle after it

The lane check is placed in the engine, because the line store cannot tell
which lane words the engine uses. Reads for setup words and idle cycles are
not checked. Note that the lane check sees ``ls_addr`` and not the copy select
of the line store, which returns to the lane address when a copy ends, before
the next event setup starts. ``copy_select_settled`` covers that switch. It
follows ``ls_copy`` through the two control registers of the line store, so
its delay must be changed with them. The engine changes the lane buffer only with the
``SET_PHASE_STEP`` word, the second word of an event setup. The 32 lane
setups of 22 cycles each and the prime word follow it, and the first row is
issued 11 cycles after the control decides the descriptor. The setup word and
the pixel words take the same 4 cycles to the lanes, so the first lane read of
an event comes at least 716 cycles after its buffer bit changed. A display
probe at lane 0, in a copy of the tree at commit ``16f33cc``, measured 718 to
723 cycles in ``make unit-engine`` and 716 to 722 cycles in ``make sim`` with
``CASE=reduced`` and ``CASE=small_boundary``. In the same kind of copy, a
buffer change delayed by 717 cycles made the assertion fire 128 times in
``make unit-engine`` while every data check of the bench passed, and a delay
of 716 cycles passed.

A copy of the tree in which ``cine_copy`` inverted the buffer bit whenever
the copy address moved to the next pair made ``buffer_select_settled`` fail
at the copy loads in ``make unit-cine_copy``, with the bit changed in the
cycle after the read.

No assertion checks the cycle after a lane read. The engine changes the lane
buffer only in an event setup, and a lane word zeroed by an early change
would alter the image, which every top-level case compares with the model.

Buffer states
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - free
     - available for an event
     - an accepted event start for this buffer
   * - fill
     - waiting for ``T(0)``, taking samples, or writing the last outputs
     - the end of the window, 17 cycles after ``T(3071)``
   * - check
     - waiting for the alignment check
     - handover, see below
   * - engine
     - owned by the engine
     - a release of this buffer, or an engine reset

``buffer_free[b]`` is high when the pattern phase is locked, no buffer is in
the fill state and buffer ``b`` is free. Only one window runs at a time, so
both flags are low during a fill. An event start that finds its buffer not
free, or another window running, is ignored and counted in ``EVENTS_LOST``
bits 15:0. The transmit domain waits for the flag of the buffer it fired
into to fall, which happens two cycles after the acceptance.

The frontend cannot see whether the alignment check is enabled, because
``RUN`` bit 1 is in the transmit domain, which raises ``pattern_on`` only for
an enabled check. A buffer in the check state is therefore handed over at
the first of these:

* the cycle after a ``check_done`` pulse,
* 16,384 consecutive cycles (136.5 us) with ``pattern_on`` low in the check
  state, which covers a disabled check and a check that ends without
  ``check_done`` (parameter ``CHECK_WAIT``),
* the acceptance of the next event start.

``pattern_on`` must therefore rise within 136.5 us after the buffer enters
the check state, or the buffer is handed over unchecked. At the handover
``filled_flags`` takes ``fe_flagged`` of that cycle, and ``filled_buffer``,
``filled_index``, ``filled_frame`` and ``filled_last`` take the event's
captured fields. They change one cycle (8.33 ns) before ``filled_toggle``
toggles and keep their values until the next handover. The simulation
assertion ``filled_fields_lead`` checks at every toggle that the fields
already hold the handed-over values. If the engine is in reset at the
handover, the buffer is freed instead, no toggle is sent, and the event is
counted in ``EVENTS_LOST`` bits 31:16.

Registers
---------

All registers are in the conditioning domain and return to their defaults
on ``cond_rst``. ``NCO_INC``, ``DC_SHIFT``, ``WINDOW_DELAY`` and
``CHANNEL_ENABLE`` are taken at the acceptance of each event start, so a
write takes effect from the next event. Reads return the value registered on
the edge that sees ``rb_valid``. Addresses 0x1004, 0x1005 and 0x1008 to
0x100B are passed to the capture array, which answers them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Bits
   * - 0x1000
     - ``NCO_INC``
     - RW
     - 715,827,883
     - 31:0 oscillator increment
   * - 0x1001
     - ``DC_SHIFT``
     - RW
     - 8
     - 3:0 shift ``K``. The specification allows 4 to 12, and every value follows the same formula.
   * - 0x1002
     - ``WINDOW_DELAY``
     - RW
     - 0
     - 15:0 ``D`` of the window timing
   * - 0x1003
     - ``CHANNEL_ENABLE``
     - RW
     - 0xFFFF_FFFF
     - bit ``c`` enables channel ``c``. A disabled channel writes zeros.
   * - 0x1006
     - ``EVENTS_LOST``
     - R
     - 0
     - 15:0 event starts ignored, 31:16 handovers dropped during an engine reset. Both saturate.
   * - 0x1007
     - ``WINDOW_STATUS``
     - R
     - 0
     - 1:0 ``buffer_free``, 3:2 buffers owned by the engine, 5:4 window (0 idle, 1 wait, 2 fill, 3 drain), 6 window buffer, 7 check active, 8 check buffer, 9 pattern locked, 10 engine in reset, 15:12 slot delay of the latest window, 31:16 samples of the latest window taken without ``sample_strobe``

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Method
     - Bound
   * - ``event_start_toggle`` and the four event fields
     - transmit, conditioning
     - launched on the common edge where both pattern counts become 0, captured only on the next common edge (``pattern_count`` becomes 3), by the flops ``tx_capture_*``
     - routed delay plus clock skew under 25 ns minus setup, for each of the 23 bits
   * - ``pattern_on``
     - transmit, conditioning
     - two-flop ``sync_bits``
     - none
   * - ``pattern_toggle``
     - 10 MHz, conditioning
     - ``pattern_phase``
     - as given there
   * - ``buffer_free``
     - conditioning, transmit
     - registered level, synchronized by the transmit domain
     - none
   * - ``filled_toggle`` and fields
     - conditioning, engine
     - fields launched one cycle before the toggle. The engine synchronizes the toggle and then takes the fields.
     - toggle and fields each under 11.1 ns, while a field route under about 18 ns is still safe (see :doc:`clocks`, Clock crossings)
   * - ``release_toggle``, ``release_buffer``
     - engine, conditioning
     - two-flop synchronizer of the toggle, ``release_buffer`` taken when the change is seen
     - ``release_buffer`` must not change after the toggle, and its skew to the toggle must stay under one conditioning period (8.3 ns) minus setup
   * - ``engine_rst``
     - engine, conditioning
     - two-flop synchronizer without reset, power-up value 1
     - the reset must last at least 3 engine cycles, which ``reset_sync`` gives
   * - line store
     - conditioning, engine
     - dual-clock block RAM. The buffer states keep the engine's reads and the slices' writes on different RAMs.
     - none

Besides the buffer choice of the line store (see Line store), the event
capture is the only timing exception of the block. It is a path
between related clocks with 25 ns available, which nextpnr cannot be told,
so the flow must bound its routed delay separately. Its launch and capture
phases are checked in RTL simulation by the assertion
``event_fields_stable`` in ``frontend.sv``. It reports an error when the
event fields differ between the falling edge in the cycle with pattern count
0 and the capture edge, or between the capture edge and the next edge, which
catches a launch on any transmit edge other than the common one. The
transmit fields must follow the specification and stay stable from 100 ns
before the toggle until the next toggle. There is no multicycle path inside
one clock.

Resets
------

``cond_rst`` reaches no flop of the block directly. It sets a copy of
itself for each group of flops, and each copy follows ``cond_rst`` one cycle
later. Assertion is therefore immediate and every flop leaves reset on the
same edge, one cycle after ``cond_rst`` falls. The capture array copies the
reset in the same way, once per front end (``front_end_rst``, for its clock
watch and retiming) and twice in its control (``state_rst`` and
``choice_rst``). These copies release on the same edge as those below, so
``pattern_phase``, the retiming and the slot choice leave reset together.
Every copy is a ``reset_copy`` instance, whose flop has the keep attribute,
and in the synthesized netlist each is a flop of its own that resets at
most 203 flops.

.. list-table::
   :header-rows: 1

   * - Copy
     - Resets
     - Flops
   * - ``register_rst``
     - registers, event counters, ``buffer_free``
     - 152
   * - ``window_rst``
     - window and check control, ``pattern_phase``, ``pattern_on`` synchronizer
     - 90
   * - ``side_rst[k]``
     - side copies, oscillator and hold enables of side ``k``
     - 39 each
   * - ``slice_rst[s]``
     - take and hold state and slice ``s``
     - 11 each

Note that a register access in the first cycle after ``cond_rst`` falls is
not taken, because the registers are still held by their copy. An access in
the cycle after that is the first one taken.

The copies delay the end of the reset at the clock watches by one cycle,
which moves the cycle in which a watch counts its eighth beat edge. The
watches therefore restart the edge clocks on a fixed slot of the pattern and
not on that edge, so the capture clocks keep their phase whatever the
latency of the reset tree (see :doc:`capture`, Resets).

A reset of the conditioning domain alone has these effects:

* A window in progress is abandoned, its buffer returns to free, and its
  event is never handed over. A buffer in the check state is also freed.
  Each lost event is neither handed over nor counted.
* A buffer owned by the engine stays owned. The flops that record the
  ownership, the release synchronizer and the handover toggle and fields take
  no reset, so the engine's event goes on, and a release that arrives during
  the reset is still seen.
* ``buffer_free`` falls at once and rises again when ``pattern_phase`` is
  locked, on the second pattern edge after the reset ends (within about
  230 ns). An event start during that time, including one already launched
  when the reset began, is not accepted and not counted.
* ``filled_toggle`` never changes because of a reset, so the engine sees no
  false handover.
* The registers and both counters return to their defaults. A register read
  in the first cycle after the block leaves reset returns the default value.

A reset of the engine domain alone has these effects, as seen by the line
store and its handshake:

* ``ls_data_even`` and ``ls_data_odd`` are held at zero while ``engine_rst``
  is high. The RAMs keep their contents. An address presented in the first
  cycle after the reset returns its word three cycles later, as in normal
  operation.
* Every buffer owned by the engine is freed once the frontend sees the
  reset, two to three conditioning cycles after it is asserted. A buffer that
  reaches its handover while the engine is in reset is freed and counted
  instead.
* The engine must not take a handover that happened while it was in reset.
  Its copy of the last ``filled_toggle`` must therefore follow the
  synchronized toggle while the engine is in reset, or take no reset at all.
  A change of ``release_toggle`` caused by the engine's reset is harmless,
  because it can only free buffers that the reset frees anyway.

Resources
---------

The figures come from ``synth_ecp5 -nowidelut`` of ``frontend`` with the
capture array and the generated tables, and of the capture array and the line
store on their own, run on the tree of ``runs/ooc-units.md`` (after). The
conditioning row is the difference. A CCU2C holds two LUT4s, so the
conditioning uses 7,098 LUT4 equivalents of its budget of 10,400. The line
store figure includes the cine copy path and exceeds its budget of 2,560.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - FF
     - Block RAM
     - MULT18X18D
   * - ``frontend``
     - 11,417
     - 1,575
     - 14,671
     - 128
     - 16
   * - capture array
     - 1,510
     - 278
     - 2,417
     - 0
     - 0
   * - line store
     - 5,403
     - 0
     - 2,835
     - 128
     - 0
   * - conditioning (8 slices, oscillator, window and buffer control)
     - 4,504
     - 1,297
     - 9,419
     - 0
     - 16

The table predates the channel write registers of the line store, which
add 49 flip-flops a channel, 1,568 in all. Yosys counts 7,797 flip-flops
for the line store with registered ports (``flow/ooc``) against 6,229
without them, and the LUT4 count is unchanged.

Yosys 0.69 maps every 512 x 36 RAM to a DP16KD in its 36-bit
pseudo-dual-port mode (both data widths 36), not to the PDPW16KD primitive.
The two are the same block in the device, but a netlist simulation needs a
DP16KD model that covers the 36-bit mode. The MULT18X18D model in
``sim/ecp5/`` serves the netlist as it is, and the PDPW16KD model serves a
design that instantiates that primitive.

Timing
------

The conditioning clock has a third of margin to reach out of context
(160 MHz), because routing across the whole die adds 0.5 to 1 ns to every
hop. The control of the block is therefore built so that no register drives
logic in all eight slices and no decision of more than about four LUT levels
is routed far.

The LVDS pins of front ends 0 and 1 are on the left edge of the die
(banks 7 and 6) and those of front ends 2 and 3 on the right edge (banks 2
and 3). Their capture and retiming, the hold registers, slices 0 to 3 or 4
to 7 and the line-store writes of their channels belong at the same edge,
while the window control, the registers and the capture control sit between
the two. Every signal that the window control sends to a side therefore
leaves a register of the window control and is registered again at the side,
with nothing between the two flops, so that a route across half the die has
a whole cycle. The side copies all have the same latency of one cycle, so
each side runs exactly one cycle behind the window control. The words from
the capture array pass one extra register on their way to the hold
registers, so every side takes the same words as the window control decides,
one cycle later. The line-store writes end one cycle later than they would
without the copies and one more for the channel write registers, which is
still before the buffer enters the check state.

.. list-table::
   :header-rows: 1

   * - Copy
     - Kept
     - Loaded from
   * - take and first-sample flag
     - per slice
     - ``take`` and ``take_first``
   * - hold enable
     - per front end
     - ``hold_load``
   * - captured words
     - per front end
     - ``sample_words``, every cycle
   * - window state, take, ``window_accepted``
     - per side
     - the window control registers
   * - ``NCO_INC``, ``DC_SHIFT``, ``CHANNEL_ENABLE`` (16 bits), window buffer
     - per side
     - the register values, every cycle
   * - oscillator (step, phase, table RAM and negated values)
     - per side
     - ``take`` and the window state, the table address a RAM register per side

Each side keeps its own oscillator, so the table lookup and its 32-bit phase
adder are built twice and no oscillator output crosses the die. Every slice
then keeps its own copies of ``DC_SHIFT``, of its four ``CHANNEL_ENABLE``
bits and of the window buffer bit. Registers in the slice follow the side
values every cycle and load the copies on the side copy of
``window_accepted``, two cycles after the acceptance, so a write in the
cycle of the acceptance still reaches only the following event. The copies
are first used in the fifth cycle after the acceptance. Yosys merges flops
with equal inputs, so every copy carries the keep attribute. In the
synthesized netlist of ``frontend`` every copy above is a flop of its own.

The window control decides ``take`` one cycle ahead (``take_next``) and
registers it, together with ``take_first`` and ``hold_load``. Each slice
copy drives its own hold state (valid, first sample, phase, output index
and channel). ``take_next`` does not pass the 19-bit wait adder: the wait
load ``4 D + u + 8`` is 0 only for ``D = 0`` and ``u = -8`` and 1 only for
``D = 0`` and ``u = -7``, a flag written with ``WINDOW_DELAY`` records
``D = 0``, and the last wait cycle is a register of its own. The hold
registers load in every cycle up to the first take of a window and at each
later take, so the acceptance decode is not in their path. The slices
ignore the words outside a window.

Two more decisions are registered a cycle ahead: the end of the check wait
(``check_expired``) and the handover to a running engine
(``handover_send``), which enables the filled fields. The event fields are
copied on ``window_accepted``, and the oscillator steps and phases are
loaded and cleared in every idle cycle of their side, which leaves the
acceptance with a small fan-out. The multipliers end in their own output
registers (see Conditioning), and the line-store output register gets its
enable, take or shift, decoded with the copy controls, so a block RAM output
meets one LUT before it.

Each registered decision is compared in simulation, in every cycle, with the
value that its definition gives. A mismatch is reported with ``$error``,
which fails the testbench. None of them is a timing exception.

.. list-table::
   :header-rows: 1

   * - Assertion (``frontend.sv``)
     - Compares
   * - ``take_matches``
     - ``take`` with the wait state at a wait count of 0, or the fill state at a take count of 3
   * - ``take_copy_matches``
     - each slice copy of ``take``, and its first-sample flag, with ``take`` in the wait state one cycle earlier
   * - ``side_copy_matches``
     - each side copy of ``take`` with ``take`` one cycle earlier
   * - ``hold_load_matches``
     - each front end's hold enable with ``take``, or the idle or wait state, one cycle earlier
   * - ``check_expired_matches``
     - ``check_expired`` with ``check_timer`` at ``CHECK_WAIT - 1``
   * - ``handover_send_matches``
     - ``handover_send`` with ``handover_due`` while the engine is out of reset


Out-of-context runs
~~~~~~~~~~~~~~~~~~~

The slice alone (``flow/ooc_unit.sh conditioning_slice 160``) reached 171.6
to 183.4 MHz on seeds 1 to 4 before its multipliers used their output
registers, limited by the multiplier. With them it reaches the figures below,
and the side copies and reset copies leave the slice itself unchanged, so
its netlist and results are the same before and after them. The capture
control gets two reset copies and was run before and after as well.

.. list-table::
   :header-rows: 1

   * - Module, tree
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Worst path (logic and routing)
   * - ``conditioning_slice``, before and after
     - 204.5
     - 209.0
     - 211.5
     - 220.1
     - multiplier output or ``first_4`` into the decimator sum (2.16 to 2.34 ns and 2.41 to 2.77 ns)
   * - ``capture_control``, before
     - 173.8
     - 170.7
     - 176.2
     - 170.9
     - slot choice and own delays (1.48 to 2.04 ns and 3.73 to 4.37 ns)
   * - ``capture_control``, after
     - 172.9
     - 169.7
     - 173.6
     - 172.3
     - slot choice and flags (1.48 to 2.04 ns and 3.72 to 4.34 ns)

Figures are Fmax in MHz against 160 MHz. Out of context the units are
placed compactly, so these runs show the logic depth and not the distance
across the die that the copies are for. Synthesis of ``frontend`` alone
(``synth_ecp5 -nowidelut``, the capture primitives as black boxes) gives
9,574 LUT4, 1,615 CCU2C and 14,335 flip-flops before the copies, and 9,937
LUT4, 1,647 CCU2C and 14,992 flip-flops after them. The second oscillator
and the extra word register account for most of the difference.

``flow/ooc_unit.sh`` cannot run ``frontend``, because the IDDRX2F of the
capture units need real pins. You therefore run ``frontend`` with a stand-in
capture unit, which shifts each data pin into the 96-bit word in fabric flops
on its bit clock and toggles the marker every 12 bits, while the rest of the
capture array is the real one. A pre-pack script constrains ``cond_clk`` to
160 MHz, ``engine_clk`` to 120 MHz and the bit clocks to 180 MHz. Two
arrangements were used:

* ``--out-of-context``, as in ``flow/ooc_unit.sh``. nextpnr then routes the
  clocks in the fabric instead of the global network.
* A placed wrapper without ``--out-of-context``. It drives ``ls_addr_even``
  and ``ls_addr_odd`` from a 640-bit register chain and the copy controls
  from registers, folds ``ls_data`` into eight registered outputs, and puts
  every other port on a pin (192 I/O), so the clocks use global buffers.

An earlier tree, with one window buffer register for all 128 RAMs, reached
135.7 and 135.2 MHz on ``cond_clk`` and 103.4 and 102.3 MHz on
``engine_clk`` (seeds 1 and 2, ``--out-of-context``, router1). Its critical
paths were the window buffer bit into the write enables of the line-store
RAMs (7.37 ns, of which 6.59 ns routing) and a block RAM output through two
LUTs into an ``ls_data`` register (9.68 ns).

The tree before the changes above (commit ``ea898e5``) and the tree after
them were run on seeds 1 and 2, on a machine shared with other place and
route runs. No run finished routing in the time available, so the changes
have no routed figure yet, and the third of margin on either clock is not
shown. The post-placement estimates of nextpnr varied by more than the
changes between seeds and were not used.

.. list-table::
   :header-rows: 1

   * - Arrangement, router
     - Tree
     - Result
   * - ``--out-of-context``, router1
     - before
     - stopped after 1,412 s (seed 1, 59,813 arcs left) and 1,832 s (seed 2, 48,144 arcs left)
   * - ``--out-of-context``, router2
     - before and after
     - stopped in iteration 8 to 13 (before) and 5 (after) with 3,400 to 13,000 wires overused
   * - placed wrapper, router1
     - before
     - seed 1 stopped after 1,493 s with 2,340 arcs left, seed 2 stopped after 575 s (66,447 left)
   * - placed wrapper, router1
     - after
     - seed 1 stopped after 1,505 s with 48,190 arcs left, seed 2 stopped after 732 s (69,170 left)

The tree with the side copies, the reset copies of the frontend and the
capture array and the fixed restart slot of the clock watches was run with
``flow/ooc_unit.sh --seed N frontend`` (``--out-of-context``, router2), one
seed at a time on a shared machine. Synthesis gives 9,956 LUT4, 1,647 CCU2C,
19,817 flip-flops, 128 DP16KD and 16 MULT18X18D.

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - ``cond_clk`` (MHz, 160 target)
     - ``engine_clk`` (MHz, 120 target)
   * - 1
     - routed in 294 s, no overuse
     - 92.4
     - 97.9
   * - 2
     - stopped in iteration 222 with 38 wires overused (about 14 minutes)
     - 107.2 (placement estimate)
     - 104.7 (placement estimate)

On seed 1 the worst ``cond_clk`` path runs from a multiplier output of
slice 5 into its decimator carry chain (1.90 ns logic, 8.92 ns routing, of
which 6.48 ns is the multiplier output net), and the worst ``engine_clk``
path from a block RAM output (4.10 ns clock-to-out) to its line-store word
register 46 columns away (6.11 ns routing). Both are placement distances of
the unconstrained out-of-context run, which has neither the multiplier
floorplan nor a region for the line store. Both clocks miss their
out-of-context targets, and ``cond_clk`` misses its own 120 MHz as well.

Synthesis of ``frontend`` with the stand-in gives 9,157 LUT4, 1,575 CCU2C
and 14,628 flip-flops before the changes, and 9,174 LUT4, 1,615 CCU2C and
14,310 flip-flops after them, with 128 DP16KD and 16 MULT18X18D in both. The
products now sit in the multiplier output registers, which removes 464
fabric flip-flops, and the per-slice take and hold copies add about 150.

With the channel write registers of the line store, and with the line-store
RAMs and slice multipliers bound to their sites of the whole design
(``bind=frontend`` in ``flow/ooc/units.txt``), router1 routes every seed in
about 75 s. ``engine_clk`` then reaches 222.9 MHz or more on seeds 1 to 4,
and ``cond_clk`` 154.2 to 159.7 MHz, short of 160 MHz. The oscillator
lookup, seven LUT4 from the registered index, limited three seeds and the
capture control the fourth (``runs/ooc-units.md``). With the tables in block
RAM, ``cond_clk`` reaches 165.37, 159.72, 163.24 and 156.49 MHz on seeds 1
to 4, and no worst path runs through the oscillator. Seeds 2 and 4 still
missed 160 MHz in the capture control. With its jump flag, commit compares
and anchor delay registered (see :doc:`capture`), ``cond_clk`` reaches
164.74, 163.05, 160.93 and 171.26 MHz on seeds 1 to 4 at ``e12cf60``.
