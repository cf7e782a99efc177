Safety block
============

The ``safety`` block (``rtl/safety/safety.sv``) decides whether the
high-voltage pulsers may fire. It runs on the internal oscillator, which
depends on none of the other clocks, and drives ``pulser_force_off`` (the
asynchronous clear of the 64 pulser output registers in the transmit block)
and the ``pulser_enable`` pin. After any force-off the pulsers stay off until
you arm them again, and arming is refused while any cause is still present.

Clock
-----

The top level runs OSCG with DIV 128, which gives 310 MHz / 128 = 2.42 MHz.
The tolerance is assumed to be plus or minus 15 % (to be confirmed from the
ECP5 data sheet), so the clock lies between 2.06 and 2.79 MHz, a period of
358 to 486 ns. Every count below holds over that whole range.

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
     - oscillator clock and the safety reset (configuration only)
   * - ``pll_lock_a``, ``pll_lock_b``, ``pll_lock_c``
     - in
     - 1 each
     - PLL lock levels, asynchronous
   * - ``domain_reset``
     - in
     - 4
     - reset levels of conditioning, transmit, engine and memory, asynchronous
   * - ``tx_alive_toggle``
     - in
     - 1
     - toggle from the transmit clock, every 1.6 us
   * - ``heartbeat_toggle``, ``arm_toggle``
     - in
     - 1, 1
     - bridge toggles, one change per heartbeat and per arming write
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``, ``rb_rdata``
     - in, in, in, in, out
     - 1, 1, 16, 32, 32
     - register bus of the safety domain
   * - ``pulser_force_off``
     - out
     - 1
     - high while the pulsers are forced off, to the transmit block
   * - ``pulser_enable``
     - out
     - 1
     - pulser enable pin, from an I/O register
   * - ``armed``, ``forced_off``
     - out
     - 1, 1
     - status levels for ``STATUS`` bits 0 and 1 and the status LED

Causes
------

Each cause sets its own latch. ``pulser_force_off`` is the OR of the four
latches, and every latch is cleared only by an accepted arm.

.. list-table::
   :header-rows: 1

   * - Cause
     - Status bit
     - Set by
     - Present while
   * - reset
     - 4
     - any ``domain_reset`` high or the safety reset, without a clock, and the configuration value of the latch
     - a synchronized reset level is high
   * - clock
     - 5
     - no change of ``tx_alive_toggle`` for 16 oscillator cycles
     - the same condition
   * - lock
     - 6
     - any lock low, without a clock
     - a synchronized lock is low
   * - heartbeat
     - 7
     - no heartbeat for 205,859 cycles
     - the same condition

The reset and lock latches are flops with an asynchronous set, so a lock loss
or a soft reset shorter than one oscillator period (for example 200 ns between
two 413 ns edges) still forces the pulsers off at once. The transmit clock and
heartbeat causes are counted on the oscillator clock.

Heartbeat. A heartbeat toggle needs up to 3 cycles (two synchronizer stages
and the edge detector) to restart the count, and the cause is set when the
count reaches 205,856. The pulsers are therefore forced off at most 205,859
cycles after the last heartbeat, which is 100.0 ms at 2.06 MHz. At 2.79 MHz
the same count lasts 73.9 ms, so you must send a heartbeat more often than
every 73.9 ms.

Transmit clock. ``tx_alive_toggle`` changes every 256 transmit cycles
(1.6 us). With the clock running, the synchronized toggle changes at least
every 1.6 us plus one oscillator period, which is under 6 fast cycles, so the
limit of 16 cycles is never reached. The count restarts at most 3 cycles after
the last change and the cause is set one cycle after the limit, so after the
clock stops the pulsers are forced off within 20 slow cycles (9.7 us). The counter of the toggle
takes no reset, so a transmit reset alone is not seen as a lost clock.

Time to force the pulsers off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The force-off path from a latch to the pins has no clock edge on it. The
latch drives ``pulser_force_off``, which sets the pulser clear in
``pulser_outputs`` and clears the ``pulser_enable`` registers asynchronously.
The clear passes a two-stage synchronizer and then one copy flop per pin
group and one for the timer (``transmit_reset_tree`` with two stages). Every
one of these flops is set by ``pulser_force_off`` directly, so the three
stages delay only the release. The copies clear the output registers asynchronously, and the time
to force the pulsers off is the cause's own detection time plus the routed
delay, which the crossing rule bounds at 20 ns.

.. list-table::
   :header-rows: 1

   * - Cause
     - Detection
     - Pulsers off at most
   * - configuration
     - latch configuration value
     - from configuration
   * - PLL lock lost, domain reset
     - none, asynchronous set of the latch
     - 20 ns
   * - transmit clock stopped
     - 3 + 16 + 1 = 20 oscillator cycles of 486 ns
     - 9.7 us
   * - heartbeat missing
     - 3 + 205,856 = 205,859 oscillator cycles of 486 ns
     - 100.0 ms

Turning the pulsers on again takes longer. After an accepted arm the clear is
released on the third transmit edge after ``pulser_force_off`` falls (two
synchronizer flops and the copy), which is 12.5 to 18.75 ns, and
``pulser_enable`` rises on the second oscillator edge, 0.72 to 0.97 us.

Arming
------

You arm the pulsers by writing 0x0000_A55A to ``ARM`` (0x6001), or through the
bridge, which toggles ``arm_toggle`` on the same write. Both requests act
alike, and a second one is harmless. An arm is accepted only when no cause is
present, that is every synchronized lock is high, every synchronized reset is
low, the safety reset is low and neither count has expired. An accepted arm
clears all four latches on one edge. A refused arm is not remembered, so you
must send it again once the cause has gone. Any other value written to
``ARM`` does nothing.

A heartbeat does not arm, and arming does not restart the heartbeat count.
After power-up the reset and lock latches start set, so the pulsers are
forced off before any clock edge.

``pulser_enable`` comes from an I/O register that the force-off clears
asynchronously. Its D input is a flop that the force-off also clears, so the
pin rises two oscillator edges after an accepted arm and falls at once on any
cause. A Yosys and nextpnr-ecp5 0.11.1 run on the pin of
``constraints/pins.csv`` packed it into the I/O logic with
``OUTREG.REGSET RESET`` and ``SRMODE ASYNC``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - 0x6000
     - ``SAFETY_STATUS``
     - bit 0 armed, bit 1 forced off, bit 4 reset, bit 5 clock, bit 6 lock, bit 7 heartbeat, other bits 0
   * - 0x6001
     - ``ARM``
     - write 0x0000_A55A to arm, reads as 0

The cause bits show every cause latched since the last accepted arm, including
those still present. All bits come from one register loaded on every
oscillator edge, so bit 1 is always the OR of bits 7:4 and bit 0 is its
inverse. The reset and lock bits reach that register through a two-stage
synchronizer and appear 2 to 3 cycles after their latch is set, and the clock
and heartbeat bits appear one cycle after theirs. After power-up
``SAFETY_STATUS`` reads 0x52 (reset and lock latched) until the first
accepted arm, even after the PLLs have locked and the domains have left
reset. Bit 7 is added if no heartbeat arrives within the heartbeat limit,
and bit 5 if the transmit clock stops for 16 cycles.

Asynchronous paths
------------------

These paths work without the oscillator clock:

- each PLL lock input sets the lock latch,
- each domain reset level sets the reset latch,
- the latches drive ``pulser_force_off``, which clears the pulser output
  registers, the pulser timing state and ``pulser_enable``.

They are safe because every one of them can only force the pulsers off. A
glitch on a lock input or a reset level sets a latch, which is the safe
direction. ``pulser_force_off`` is an OR of flops that are cleared only
together, on the edge of an accepted arm, so it cannot glitch low. The arm
needs the synchronized lock and reset levels to have been clean for two
cycles, so a latch is never cleared on an edge near the release of its set
input. A lock loss that starts and ends between the last two samples before an
arm is not seen by that arm, and the arm goes through. The pulsers were off
for the whole of that loss.

On the transmit side the clear asserts at once and is released through a
two-stage synchronizer and a copy flop on the transmit clock, so with a
stopped transmit clock the pulser outputs stay cleared. The routed delay from
the latches to the pulser registers must stay under 20 ns.

Resets
------

The safety domain is reset only at configuration, never by a PLL or soft
reset. Its reset sets the reset latch, so after it you must arm again.
Every cause latch, the toggle synchronizers and the enable registers have
configuration values that force the pulsers off, so the block does not depend
on the safety reset being asserted after configuration. While the safety reset
is high, ``SAFETY_STATUS`` reads 0 and an arm is refused. A reset of any other
domain forces the pulsers off as described above.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Method
   * - ``pll_lock_a``, ``pll_lock_b``, ``pll_lock_c``
     - PLLs
     - asynchronous set of the lock latch, and a two-stage synchronizer for the arm check
   * - ``domain_reset``
     - four domains
     - asynchronous set of the reset latch, and a two-stage synchronizer for the arm check
   * - ``tx_alive_toggle``, ``heartbeat_toggle``, ``arm_toggle``
     - transmit, bridge
     - two-stage synchronizer and edge detector, no reset
   * - register bus
     - bridge
     - ``regbus_cdc``
   * - ``pulser_force_off``
     - to transmit
     - asynchronous clear, released on the third transmit edge
   * - ``armed``, ``forced_off``
     - to bridge
     - flops, synchronized in the bridge

Synthesis
---------

The block alone was synthesized with Yosys (``synth_ecp5 -nowidelut``) and
placed out of context with nextpnr-ecp5 0.11.1. It uses 101 LUT4 (77 logic
and 24 carry), 67 flip-flops and no block RAM, and reaches 253 MHz, far above
the oscillator.
