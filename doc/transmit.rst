Transmit block
==============

The ``transmit`` block runs in the 160 MHz transmit domain. It starts every
transmit event at a fixed position of the 100 ns pattern, fires the 32 pulser
channels at their own delays in 6.25 ns steps, tells the frontend which
line-store buffer the event fills, and in the idle time after each receive
window runs the front-end alignment check and programs the high-voltage
multiplexer for the next event. The files are ``rtl/transmit/transmit.sv``
(sequencer, registers and tables), ``rtl/transmit/pulser_outputs.sv``
(fire timing and the 64 output registers), ``rtl/transmit/transmit_spi.sv``
(the shifter used for both SPI buses) and ``rtl/transmit/transmit_reset_tree.sv``
(the reset copies).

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
     - 1, 1
     - transmit clock and its synchronized reset
   * - ``pattern_toggle``
     - in
     - 1
     - 100 ns pattern marker from the PLL A 10 MHz output
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``, ``rb_rdata``
     - in, in, in, in, out
     - 1, 1, 16, 32, 32
     - register bus of the transmit domain
   * - ``rb_taken``
     - out
     - 1
     - a write takes effect on the next edge, on which the crossing marks it as done
   * - ``event_start_toggle``, ``event_index``, ``event_frame``, ``event_buffer``, ``event_last``
     - out
     - 1, 4, 16, 1, 1
     - event start and its fields, to the frontend
   * - ``buffer_free``
     - in
     - 2
     - free line-store buffers, conditioning-domain levels
   * - ``pattern_on``
     - out
     - 1
     - the front ends send the ramp for the alignment check
   * - ``pulser_force_off``
     - in
     - 1
     - asynchronous clear of the pulser outputs, from the safety block
   * - ``tx_alive_toggle``
     - out
     - 1
     - bit 8 of a free-running counter, toggles every 256 cycles (1.6 us)
   * - ``pulser_ctrl``
     - out
     - 64
     - pulser controls, straight from I/O registers
   * - ``fe_spi_sclk``, ``fe_spi_mosi``, ``fe_spi_cs_n``, ``fe_reset_n``
     - out
     - 1, 1, 4, 1
     - front-end configuration SPI and reset
   * - ``mux_spi_sclk``, ``mux_spi_mosi``, ``mux_spi_le``, ``mux_clr``
     - out
     - 1 each
     - high-voltage multiplexer shift register, latch and clear

``pulser_ctrl`` and ``pulser_enable`` (from the safety block) must connect to
their pins with nothing in between, because their registers are placed in the
I/O cells. The SPI and multiplexer outputs other than ``fe_reset_n`` leave
through two flops, the second in the I/O cell, so they follow the shifters
and the sequencer by two cycles (12.5 ns), all by the same amount. Without
them the shifters were placed at the bank 4 pads, far from the sequencer. ``fe_spi_miso`` is not used, since the block only writes to the
front ends.

Event timing
------------

The block keeps a count of transmit cycles since the latest 100 ns pattern
edge with ``pattern_phase`` (``PERIOD`` 16). Count 0 is the edge that
coincides with the pattern edge, and counts 0, 4, 8 and 12 coincide with
120 MHz edges. An event fires on the edge where the count becomes 0, which is
the edge on which ``event_start_toggle`` changes.

The fire is decided 16 cycles ahead, on the previous edge where the count
becomes 0. On that edge the fields ``event_index``, ``event_frame``,
``event_buffer`` and ``event_last`` take their new values, so they are
stable 100 ns before the toggle and stay so until the next decision. An event
is decided when all of these hold:

- the sequence after the previous event (check and multiplexer) is complete,
- at least ``EVENT_PERIOD`` cycles will have passed since the previous fire,
- ``RUN`` bit 0 is set and a buffer is free (``buffer_free`` after a
  two-stage synchronizer),
- the frontend has taken the buffer of the previous fire, that is its flag
  has been seen low, or 4,096 cycles have passed since that fire (this covers
  a frontend reset that lost the event),
- ``pattern_phase`` is locked.

The conditions other than the pattern count are registered one cycle before
the decision point, so the buffer flags take effect one cycle after their
synchronizer. The fire and the pulser launch also wait for the locked count,
so an event is never started at a count that the pattern edge has moved
(see Moved pattern edge below for the limits). The launch is a register set
at count 10 from the same terms, because the decision is placed mid-die and
the timer under the top edge. ARMED and ``fire_real`` cannot change between
counts 10 and 11, and the register also requires that no toggle is seen at
count 10, so it equals the decision at count 11 on every edge.

Because ``EVENT_PERIOD`` is a multiple of 16 and every fire is at count 0, an
event that finds no free buffer is held back in whole 100 ns steps. It is
counted once in ``EVENTS_DELAYED``. The period of the next event counts from
the actual fire. The block prefers the buffer other than the previous one and
takes the previous one only when it alone is free.

The frontend captures the toggle and its fields on the next coinciding edge,
25 ns after the fire, and times its receive window from that capture. The
time from the fire to every window sample is therefore the same in every
event, including events held back for a buffer.

When ``RUN`` bit 0 is clear and bit 1 is set, the sequencer makes dry events
at the same period. A dry event has no toggle, no pulses and no count, but it
runs the alignment check and then shifts and latches the multiplexer pattern
of the next event. The check gives the capture units the ramp for training
before imaging starts.

The sequencer notes every cycle in which ``RUN`` is 0 from the start of a
preparation (the delay reads) on. When it reaches the ready state with such
a cycle noted, it stops, and once ``RUN`` is set again it prepares the event
again. It reads the 32 delays and the four multiplexer words again and
shifts and latches the pattern again. An event already decided when ``RUN``
is cleared still fires, within 100 ns. Apart from that, the first event after
any clear of ``RUN``, wherever the clear falls, fires with the tables as
written while ``RUN`` was 0 and with the pattern latched from them. A clear
during the receive window or the alignment check comes before the
preparation, whose reads then take the new words anyway. A restart during a
preparation costs one more preparation (the multiplexer shift and latch,
about 13 us) before the first event. After a restart the sequence continues
with the next event of the same frame, and only a transmit reset starts again
at event 0 of frame 0.

Moved pattern edge
~~~~~~~~~~~~~~~~~~

``pattern_phase`` sees a toggle edge three cycles after it (the falling-edge
sampler and two stages). If the edge moved while the block kept running, a
move to count 9 or 10 of the old pattern would not stop the launch at
count 11, and the pulses would start at the planned fire and again after the
actual one. A move to count 13, 14 or 15 would not stop the fire, which would
land at count 3, 2 or 1 of the moved pattern. The transmit unit bench drives
such moves straight onto ``pattern_toggle`` and lists these 12 checks as
misses. The launch was not changed, because on the board the edge cannot
move while the block runs.

The 160, 120 and 10 MHz outputs of PLL A divide one 480 MHz VCO by 3, 4 and
48, so their relative phase is set by the output dividers. These count the
same VCO edges, and here they are reset only at configuration, since ``RST``
and ``STDBY`` are tied low. An edge can therefore move only in a loss of lock,
when a disturbed VCO may leave the dividers out of step. The loss of lock
acts before any edge of the moved pattern, without a clock:

- ``tx_rst`` rises at once (``reset_sync`` sets its chain asynchronously),
  which clears ``pattern_locked``, the decided event, the launch and the
  pulser timer,
- the lock and reset latches of the safety block set ``pulser_force_off``,
  which clears the pulser outputs through ``clear_sync`` and the
  ``pulser_enable`` pin.

After the relock ``RUN`` reads 0, so nothing fires until you write it, and
the pulsers stay off until you arm them. The first event is decided only
once two toggle edges have locked ``pattern_phase`` to the new pattern, so it
fires at count 0 of that pattern.

The top-level case ``pattern_relock`` (see :doc:`testbench`) moves the
120 MHz and 10 MHz outputs against the 160 MHz output to counts 9, 10, 13,
14 and 15 of the old pattern, with the clocks stopped or running during the
loss of lock, and checks each of the steps above. The PLL model can move its
outputs only at a loss of lock, and it drops ``LOCK`` in the same instant as
it moves them. The argument therefore assumes that ``LOCK`` falls no later
than the first moved edge. The delay of the ECP5 lock detector after a phase
disturbance is not modelled, and if it were longer, the window above would be
open for that time.

Pulser timing
-------------

Pulser channel ``ch`` of event ``k`` fires ``TX_DELAY[k][ch]`` cycles after
the fire edge. Control ``2 ch`` is high for 16 cycles from that edge, then
control ``2 ch + 1`` is high for the next 16 cycles, one period of 5 MHz. The
two controls of a channel are never high together (assertion
``pulser_pair_exclusive``). A delay of 0 rises on the fire edge itself and a
delay of 4,095 rises 25.6 us later, so the last pulse ends 4,127 cycles after
the fire.

A 13-bit timer starts 4 cycles before the fire and parks at 8,191. Every
channel group (see below) takes a registered copy of it one cycle later. Each
channel subtracts its delay from its group's copy and registers two zero checks
of the upper bits of the difference and its bit 4. A second fabric register
combines them into the drive of each control, which feeds the output register
directly. The delays of the next event are copied from the table into 32
shadow registers after the alignment check, when the timer has long been
parked. Each shadow is written through a registered one-hot select.

Every control leaves from an I/O output register on the 160 MHz global clock
with an asynchronous clear. The register is written as a plain flop with the
``syn_useioff`` attribute and a D input taken straight from another flop.
nextpnr-ecp5 0.11.1 then packs it into the I/O logic of its pin. If the D
input comes from a LUT, nextpnr stops with "Failed to pack flipflop ... with
'syn_useioff' set into IOLOGIC", so a change that would move a control into
the fabric fails in packing instead of passing with a larger skew. Without the
attribute the flop stays in the fabric. A run on the pins of
``constraints/pins.csv`` packed all 64 controls into SIOLOGIC cells with
``OUTREG.OUTREGMODE FF``, ``OUTREG.REGSET RESET`` and ``SRMODE ASYNC``.
ODDRX1F with equal data inputs would also give an I/O register, but it is not
needed.

The skew between controls is the skew of the global clock across banks 0 and 1
plus the differences of the output buffers. nextpnr does not report
pin-to-pin skew. It is assumed to stay well inside one 6.25 ns step, because
no fabric routing lies between the registers and the pins.

Channel groups
~~~~~~~~~~~~~~

The output registers sit at their pins, so the channel logic is placed along
the top edge, and a single source that reached all 32 channels would span the
width of the die. The channels are therefore split into four groups of
adjacent pins, and every group has its own copy of each shared signal. A copy
is a flop marked ``keep``, so Yosys does not merge the copies back into one.

.. list-table::
   :header-rows: 1

   * - Group
     - Channels
     - Controls
     - Bank
     - Die columns of the pins
   * - 0
     - 0 to 9
     - ``pulser_ctrl[19:0]``
     - 0
     - 4 to 24
   * - 1
     - 10 to 18
     - ``pulser_ctrl[37:20]``
     - 0
     - 27 to 45
   * - 2
     - 19 to 27
     - ``pulser_ctrl[55:38]``
     - 0
     - 47 to 65
   * - 3
     - 28 to 31
     - ``pulser_ctrl[63:56]``
     - 1
     - 114 to 121

The groups follow ``constraints/pins.csv``. If you move a pulser pin, check
that its channel stays in the group whose pins are nearest (``group_of`` in
``pulser_outputs.sv``).

.. list-table::
   :header-rows: 1

   * - Copy in each group
     - Source
     - Latency
   * - ``timer_copy``, 13 bits
     - pulser timer
     - 1 cycle, made up by launching the timer at count 11 instead of 12
   * - ``word_copy``, 12 bits
     - output register of the delay table
     - 3 cycles from the read address to the copy
   * - ``slot_copy``, ``valid_copy``
     - ``prepare_slot``, ``prepare_valid``
     - 1 cycle, so the shadow write meets ``word_copy``
   * - ``clear_sync.copy[g]``
     - pulser clear synchronizer
     - 1 cycle (see Resets)

Every group sees each copy with the same latency, so the channels fire
exactly as with a single timer. A shadow is written 4 cycles after its table
read, one cycle later than without the copies, which is thousands of cycles
before the launch. The multiplexer table feeds only the multiplexer word and
the read data beside the sequencer and is not copied.

Alignment check and multiplexer
-------------------------------

After each fire the sequencer waits 20,480 cycles (128 us), which covers the
receive window of 102.4 us and a margin of 25.6 us for ``WINDOW_DELAY`` and
the capture and conditioning latency. The window must therefore end within
128 us of the fire, so ``WINDOW_DELAY`` plus that latency must stay below 768
ADC samples. Then the steps below run in order. The front-end bus and the
multiplexer bus are never active at the same time.

.. list-table::
   :header-rows: 1

   * - Step
     - Time after the fire
   * - front-end frame 0x25 = 0x0040 (ramp) starts, only with ``RUN`` bit 1
     - 128.0 us
   * - ``pattern_on`` high for 4,096 cycles (25.6 us)
     - 130.5 to 156.1 us
   * - front-end frame 0x25 = 0x0000 (normal data) ends
     - 158.6 us
   * - 32 delays of the next event read, then multiplexer word 3
     - 158.6 to 158.9 us
   * - first bit of word 3 on ``mux_spi_mosi``, word 2 read
     - 158.9 us
   * - first bit of word 2 on ``mux_spi_mosi``, word 1 read
     - 162.1 us
   * - first bit of word 1 on ``mux_spi_mosi``, word 0 read
     - 165.3 us
   * - last of the 128 bits shifted, ``mux_spi_le`` high for 100 ns
     - ends at 171.9 us
   * - earliest next fire, 27,520 cycles
     - 172.0 us

Without ``RUN`` bit 1 the front-end steps are skipped and the earliest next
fire is 22,624 cycles (141.4 us) after the previous one. The default period
of 333,328 cycles (2.083 ms) leaves more than 1.9 ms spare. A shorter
``EVENT_PERIOD`` is stretched to the earliest fire and is not counted as
delayed.

``pattern_on`` stays high for 25.6 us. The capture check needs only its first
few microseconds, and the rest lets a front end that failed be retrained in
the same interval, so it returns within one frame.

Both buses use the same frame timing. SCLK runs at 10 MHz and idles low. Each
bit lasts 16 cycles, SCLK rises after 8 of them, and MOSI changes only when
SCLK falls. Data go MSB first. The front-end selects fall 50 ns before the
first rising edge, rise 50 ns after the last falling edge and stay high for at
least 50 ns between frames. The multiplexer latch pulse starts about 100 ns after
the last falling edge.

The front-end register map is assumed, as no part is chosen yet. A frame is
24 bits, an 8-bit register address followed by 16 bits of data. All four
``fe_spi_cs_n`` are low together. Register 0x25 selects the output pattern,
with 0x0040 for the ramp and 0x0000 for normal data. A frame cut short by a
transmit reset is assumed to be ignored by the front end.

The multiplexer behaviour is also assumed. It shifts ``mux_spi_mosi`` on the
rising edge of ``mux_spi_sclk``. The 128 bits go from element 127 down to
element 0, that is word 3 of ``MUX_PATTERN`` first, each word from bit 31.
The switches take the shifted pattern while ``mux_spi_le`` is high (100 ns),
and ``mux_clr`` high opens every switch. ``mux_clr`` is high from a transmit
reset until the first pattern has been latched.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Function
   * - 0x2000
     - ``EVENT_PERIOD``
     - 333,328
     - Bits 23:4 are kept and bits 3:0 read as 0, so the period is a multiple of 16. A write takes effect at the next fire.
   * - 0x2001
     - ``EVENTS_PER_FRAME``
     - 16
     - A write of 0 stores 1 and a write above 16 stores 16. Change it only while stopped.
   * - 0x2002
     - ``RUN``
     - 0
     - bit 0 fires events, bit 1 runs the alignment check (alone it makes dry events)
   * - 0x2003
     - ``EVENTS_DELAYED``
     - 0
     - events held back for a buffer, 32 bits, wraps
   * - 0x2004
     - ``EVENT_COUNT``
     - 0
     - events fired, 32 bits, wraps
   * - 0x2200 + 32k + ch
     - ``TX_DELAY``
     - 0 after configuration
     - bits 11:0 kept, reads return bits 11:0
   * - 0x2400 + 4k + w
     - ``MUX_PATTERN``
     - 0 after configuration
     - 32 bits

Every other address of the domain reads as 0 and ignores writes. The tables
are block RAMs and keep their contents over a transmit reset. An event reads
its delays and multiplexer words at the times of the step table in
Alignment check and multiplexer, all 30.6 us earlier without ``RUN`` bit 1,
and reads them again when it is prepared again after a clear of ``RUN`` (see
Event timing). A write reaches an event only if it comes before the read of
its word. A register read takes the read port in the cycle of
``rb_valid``, and a register write writes the table in the cycle after it.
The sequencer reads in neither cycle, so a host write never collides with a
sequencer read.

Resets
------

A reset of the transmit domain alone has these effects:

- The pulser outputs clear at once, without a clock, and an event whose
  pulses were in progress loses the rest of them.
- ``event_start_toggle`` and the fields take no reset, so the reset never
  looks like an event start. An event that has already fired goes on in the
  frontend, which fills and checks its buffer as usual. An event decided but
  not yet fired is dropped.
- ``pattern_on`` falls, a front-end frame in progress is cut short,
  ``mux_clr`` rises and ``mux_spi_le`` falls.
- ``fe_reset_n`` is low during the reset and for 160 cycles (1 us) after it.
  The front ends then lose their word alignment, and the next alignment check
  flags and retrains them.
- All registers return to their reset values, so ``RUN`` is 0 and the
  sequence starts again at event 0 of frame 0 when you set it. The memory
  domain abandons the frame being built when that event arrives.

While the domain is in reset its ``regbus_cdc`` accepts no access. A soft
reset lasts about 0.2 us, so a register request that meets it is served
after the reset with status 0. Only a reset that lasts 10.24 us, such as a
lost PLL A lock, ends a request with a time-out (status 1). The first access
after the reset sees the reset values above and the unchanged tables. The first event after the
reset fires only after its multiplexer pattern has been programmed and a
pattern edge has locked ``pattern_phase``.

A reset of the safety domain, or any other force-off, clears the pulser
outputs in the same way but leaves the sequence running. Events keep firing
for the receive chain while the pulsers are forced off. The output registers
leave the clear on the third transmit edge after the force-off ends, and only
at the next event's launch do they drive a pulse again.

Reset tree
~~~~~~~~~~

Apart from the copies below, no flop of the block takes ``rst``.
``transmit_reset_tree`` makes the copies, each a flop that ``rst`` sets
asynchronously and that follows ``rst`` one edge later. Every flop of the
block therefore enters reset at once and leaves it one edge after ``rst``
falls. The pulser clear is built the same way behind its two-stage
synchronizer (``clear_sync``), whose asynchronous input is
``pulser_force_off`` or ``rst``. Every copy is a flop of its own with
``keep``. The table gives the flops that each copy resets in the synthesized
block.

.. list-table::
   :header-rows: 1

   * - Copy
     - Resets
     - Flops
   * - ``reset_tree.copy[0]`` (``sequencer_rst``)
     - sequencer, pattern phase, buffer flag synchronizer
     - 224
   * - ``reset_tree.copy[1]`` (``register_rst``)
     - address decode, control registers, read data
     - 71
   * - ``reset_tree.copy[2]`` (``shifter_rst``)
     - both SPI shifters
     - 102
   * - ``reset_tree.copy[3]`` (``pin_rst``)
     - SPI and multiplexer pin stages, ``fe_reset_n``
     - 29
   * - ``reset_tree.copy[4]`` (``pulser_rst``)
     - the reset input of the pulser clear (``clear_sync``)
     - 1
   * - ``pulsers.clear_sync.copy[0]`` to ``[3]``
     - channel flags, drives and output registers of group 0 to 3, and the group's ``timer_copy``
     - 83, 76, 76, 41
   * - ``pulsers.clear_sync.copy[4]``
     - pulser timer
     - 14

The copies of ``clear_sync`` are set straight from the force-off, so the
output registers still clear at once without a clock, through the set of one
flop as before. They leave the clear one edge after the synchronizer, on the
third transmit edge instead of the second. The copies are named inside
``clear_sync``, so the force-off crossing rule still covers the routed delay
from the safety latches to them. The delay from a copy to its output
registers is a path of the transmit clock.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Method and bound
   * - ``event_start_toggle``
     - to conditioning
     - launched on the edge where the count becomes 0 and captured only on the coinciding edge 25 ns later, so its routed delay must stay under 25 ns minus setup (the crossing bound is 0 to 20 ns)
   * - ``event_index``, ``event_frame``, ``event_buffer``, ``event_last``
     - to conditioning
     - launched 100 ns before the toggle and held until the next decision, routed delay under 100 ns
   * - ``pattern_on``
     - to conditioning
     - level from a flop, two-stage synchronizer in the frontend
   * - ``buffer_free``
     - from conditioning
     - two-stage synchronizer, then waited for as described above
   * - ``pattern_toggle``
     - from the 10 MHz pattern clock
     - ``pattern_phase``, sampled one edge after each common edge
   * - ``pulser_force_off``
     - from safety
     - asynchronous clear of the output registers and the pulser state, released by a two-stage synchronizer and a copy per group (``clear_sync``, see Reset tree)
   * - ``tx_alive_toggle``
     - to safety
     - toggle every 1.6 us, two-stage synchronizer in the safety block

There is no multicycle or false path inside the transmit clock. The event
start is a multicycle path between related clocks that nextpnr cannot be told
about. Its launch phase is checked in simulation by these assertions in
``transmit.sv``:

- ``event_start_phase``: ``event_start_toggle`` changes only on an edge after
  which the locked count is 0,
- ``event_fields_lead``: the fields have not changed for at least 16 cycles
  when the toggle changes.

The frontend checks the capture side (``event_fields_stable``). The routed
delays must be bounded by the place-and-route checks of the full design.

Synthesis and timing
--------------------

On the routed full design the block is spread over a die that is 76 to 79%
full, and routing adds 0.5 to 1 ns to every LUT between two flops. The block
therefore keeps at most about three LUT levels, or one carry chain and one
LUT, between any two flops. The table below lists the structure that keeps
each group of paths short.

.. list-table::
   :header-rows: 1

   * - Path
     - Structure
   * - Event decision
     - The period compare (in three parts), the run, claim and buffer terms,
       the buffer choice and the last-of-frame compare are registered one
       cycle before the decision point. Counts 11 and 15 come from flops set
       on counts 10 and 14.
   * - Fire
     - The event count, event index, frame number and buffer claim are
       updated from a flop set on the fire edge, one cycle later.
   * - Waits
     - The receive window, alignment check, latch pulse, period and claim
       time-out count down to -1 and end on the sign bit.
   * - Register bus
     - Address and data are decoded on the access edge and a write takes
       effect one edge later. A read picks its value on the edge after the
       access.
   * - Tables
     - A table write is decoded on the access edge and written from flops one
       cycle later. Each delay shadow is written through a registered one-hot
       select, and the PREPARE state has a flop of its own.
   * - SPI shifters
     - ``busy`` and the middle of a bit are flops.
   * - Pulser channels
     - The range check is split over two edges (see Pulser timing).
   * - Delay table and timer to the channels
     - Every pin group has its own copy of the table word, write slot and
       timer (see Channel groups).
   * - Resets
     - Every flop takes its reset or clear from a copy that serves at most
       224 flops (see Reset tree).

The structure relies on four properties that are checked in simulation by
these assertions in ``transmit.sv``:

- ``bus_held``: ``rb_addr`` and ``rb_wdata`` do not change in the cycle
  after ``rb_valid``,
- ``pattern_prediction``: with ``pattern_locked``, ``at_11`` and ``at_15``
  are high exactly at counts 11 and 15,
- ``event_period_kept``: two fires are at least ``EVENT_PERIOD`` cycles
  apart,
- ``launch_exact``: the registered launch equals ARMED, ``fire_real``,
  ``at_11`` and ``pattern_locked`` taken together on every edge.

The block alone was synthesized with Yosys (``read_slang``, ``synth_ecp5
-nowidelut``) and placed and routed out of context with nextpnr-ecp5 0.11.1
by ``flow/ooc_unit.sh transmit 213``, a third above the 160 MHz clock. The
out-of-context runs remove ``syn_useioff``, because there are no pins to pack
into, and they do not time paths from the ports. The table compares the block
before the channel groups and the reset tree (``47125b8``) with the block
after them (``aa972c9``). Earlier figures are in ``runs/ooc-paths.md``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4 (logic and carry)
     - 1,353 (667 and 686)
     - 1,383 (697 and 686)
   * - Flip-flops
     - 1,158
     - 1,291
   * - Block RAMs (PDPW16KD)
     - 2
     - 2
   * - Fmax of the block, seeds 1 to 4 (MHz)
     - 255.4, 267.6, 260.2, 263.0
     - 253.9, 273.9, 277.0, 274.4
   * - Worst path of the block
     - 3.91 ns, pulser timer less a channel delay into a range flag
     - 3.94 ns, the group copy of the timer less a channel delay into a range flag

Out of context the block is packed into a small area, so the copies change
little there. They are made for the full die, where the output registers sit
at their pins over die columns 4 to 121. There the table's output register
drove 384 shadow flops along the whole top edge, and the transmit reset and
the pulser clear reached every flop of the block from one flop each. Each
table bit now drives four copies, and each copy drives at most ten channels
whose pins lie within 21 columns of each other.

Both tables instantiate PDPW16KD with its output register on, because Yosys
never sets that register on an inferred block RAM. A word leaves the RAM
0.74 ns after the clock, two cycles after its address, and goes to the group
copies of the delay word, the multiplexer shifter or the read data. A register read
of a table therefore returns its word two cycles after ``rb_valid``.

The access itself passes a register next to the sequencer (``access_stage``
in ``beamformer_top``), because the crossing is placed toward the bridge and
the sequencer decodes the address in several logic levels behind it. In
the release 2.0 run that decode missed 160 MHz on one seed by 0.05 ns and
was the worst transmit path on two more. The ``regbus_cdc`` of this domain
therefore takes read data two cycles later than the other domains
(parameter ``READ_CYCLES`` = 3). A write takes effect two edges after the
crossing presents it, so the crossing marks it as done from ``rb_taken`` on
that edge. A transmit reset in between leaves the write untaken, and the
crossing makes the access again after the reset (see :doc:`interface`,
Register access and a domain reset).
