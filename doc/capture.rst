Capture Array
=============

The capture array receives the four front ends, finds the word boundary of
each one, and hands the 32 channels to the conditioning domain as one set of
words per 33.3 ns sample period, all of the same ADC sample. It is
instantiated by the ``frontend`` wrapper. The sources are in
``rtl/capture/``: ``capture_array.sv`` (top), ``capture_unit.sv`` (one
front end in its capture domain), ``capture_gearing.sv`` (bitslip and
word registers in the capture clock), ``capture_clock_watch.sv`` (bit clock
watch and start-up), ``capture_retime.sv`` (retiming and ramp check of one
front end) and ``capture_control.sv`` (training, checks, slot choice and
registers).

Operation
---------

Each front end has its own capture domain. Its bit clock drives an
ECLKSYNCB and a CLKDIVF (DIV "2.0"), which makes the 90 MHz capture clock,
and eight IDDRX2F deserialize the data pairs four bits per capture cycle.
Each data pair passes a DELAYG of 18 taps (``USER_DEFINED``) in the I/O cell
of its IDDRX2F, about 0.45 ns, which centres the bit window on the sampling
edge (:doc:`timing_budgets`, Front-end LVDS at 360 Mb/s).
Front ends 1 and 3 feed their CLKDIVF from a second ECLKSYNCB on the same
pin, placed at ``X0/Y47/ECLKSYNC1_BK6`` and ``X126/Y47/ECLKSYNC1_BK3``, for
the reason given in the clock and reset plan (Capture clocks). A
bitslip in fabric selects one of the 12 bit positions as the word boundary,
and each 12-bit word is registered on the first capture-clock edge that has
its last bit. A marker flop toggles with every word.

The conditioning domain watches each marker at all four slots of the sample
period and takes each front end's words one full conditioning cycle after
the slot in which its marker was first seen to change. All 32 channels are
then shown together at one common slot, ``sample_strobe``, which is the slot
of the latest front end. The words of the other front ends are held from
their own slots until then.

While the front ends send the ramp (``pattern_on`` high), the array checks
every aligned front end and measures its transitions again, chooses the
common slot again, and trains any front end that needs it. A front end that
fails, or whose bit clock stops, is flagged and its channels are zero until
it passes again.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``fe_dclk_p``
     - in
     - 4
     - pins
     - bit clock of front end ``f``
   * - ``fe_data_p``
     - in
     - 32
     - pins
     - serial data of channel ``c``, front end ``c / 8``
   * - ``cond_clk``, ``cond_rst``
     - in
     - 1 each
     - conditioning
     - 120 MHz clock and its synchronized reset
   * - ``capture_rst``
     - in
     - 1
     - conditioning
     - level, holds all four capture units in reset
   * - ``pattern_count``
     - in
     - 4
     - conditioning
     - count of ``pattern_phase`` (PERIOD 12), sample periods start at 0, 4 and 8
   * - ``pattern_on``
     - in
     - 1
     - conditioning
     - synchronized level, high while the front ends send the ramp
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 1, 16, 32
     - conditioning
     - register bus, decoded for ``FE_STATUS``, ``FE_TRAIN`` and ``FE_SLOT``
   * - ``rb_rdata``
     - out
     - 32
     - conditioning
     - read data, registered on the edge that sees ``rb_valid``, 0 for any other address
   * - ``sample_strobe``
     - out
     - 1
     - conditioning
     - high in every cycle whose ``pattern_count`` is ``u`` mod 4
   * - ``sample_words``
     - out
     - 384
     - conditioning
     - channel ``c`` in bits ``12c+11:12c``, valid in the strobe cycle
   * - ``slot_delay``
     - out
     - 4
     - conditioning
     - the unwrapped delay ``u``, two's complement, -8 to 7
   * - ``fe_aligned``
     - out
     - 4
     - conditioning
     - word boundary of front end ``f`` found and not failed since
   * - ``fe_flagged``
     - out
     - 4
     - conditioning
     - channels of front end ``f`` are zero and must get zero weight
   * - ``check_done``
     - out
     - 1
     - conditioning
     - one-cycle pulse after the check of each ``pattern_on`` interval
   * - ``fe_clock_running``
     - out
     - 4
     - conditioning
     - bit clock of front end ``f`` is running and its unit is out of reset

Word format and gearing
-----------------------

The words follow the specification (Serial word format). The IDDRX2F
outputs give four bits per capture cycle, Q0 first, taken on the rising,
falling, rising and falling edges of the edge clock. Bitslip ``s`` (0 to 11)
ends a word on bit ``s mod 4`` of the group that arrives in gear phase
``s / 4``, where the gear phase counts 0, 1, 2 in the capture domain.
Raising ``s`` by one moves the boundary one bit later. Each lane is
realigned by ``s mod 4`` as its group arrives, so a word is always the last
three realigned groups and is registered together with the marker toggle in
the cycle after its last group.

The time from the last bit of a word to its register edge depends on the
phase in which the divider started, by up to two bit times (5.56 ns). This
is part of the transition spread in the timing budget below. The edge clock
always restarts on the edge that starts slot 1 (see Timing budget, Restart
slot), so the phase of
each front end is set by its bit clock against the conditioning clock, and a
restart gives the same phase again unless drift has moved the bit clock
across that edge.

Retiming and the common slot
----------------------------

A slot ``s`` is a conditioning cycle with ``pattern_count mod 4 = s``. The
marker of each front end passes two flops. The slot in which the first flop
took a new value is recorded in a four-bit mask over a number of words. The
mask of a healthy front end has one bit, or two neighbouring bits when its
transition lies on a clock edge. Any other mask fails the front end.

If ``p`` is the latest slot of a front end's mask, its words are taken on
the edge that starts slot ``p + 1``. They have then had at least one full
conditioning cycle (8.33 ns) to settle after the marker was seen, and they
are held for the next four cycles.

The common slot is chosen from the masks of all aligned front ends. The
array keeps the largest set of front ends whose combined mask leaves at
least one slot free and gives a known order. The latest used slot ``L`` is
the one just before the longest run of free slots, and the strobe is at
``L + 1``. Ties between sets go to the set with more front ends of the
previous set, then to the set with the smaller bit mask. Front ends outside
the chosen set are flagged.

Two runs of free slots of equal length occur only when the used slots are
two apart (slots 0 and 2, or 1 and 3). Either group can then be the later
one, and the masks alone cannot tell. The array takes the order from two
sources, in this order.

1. Front ends of the previous common set that were not retrained. Each of
   them moves by less than one slot between two choices (see Range of the
   slot delay below), so its new slot, unwrapped next to its previous own
   delay, shows which of the two slots is later. Every pair of such front
   ends, one in each of the two slots, votes, and the order is taken when
   all votes agree.
2. The gearing. A front end with bitslip ``s`` holds its word in the
   gearing for ``3 - (s mod 4)`` bit times before the marker toggles, which
   is 0 or 2 bit times, because an aligned word ends on a falling edge. For
   each group, the longest and the shortest of these waits are added, and
   the group with the larger sum is taken as the later one, because more of
   its delay is gearing.

A set whose order neither source gives (no votes or votes that disagree, and
equal sums) is refused. For example, after a conditioning reset with
front-end phases 1.5, 4.0, 7.0 and 9.5 ns, front ends 0 and 1 (bitslip 3,
no wait) used slot 2 and front ends 2 and 3 (bitslip 1, two bit times) used
slot 0. There are no votes after a reset, the gearing takes slot 0 as
latest, and all four are kept.

The gearing alone keeps every front end with the right sample when the
transitions at the sampling flops lie within 16.7 ns and, less the gearing
wait, within 13.9 ns, the slot spacing plus two bit times. The gearing takes
the wrong group as later only when the later group has the smaller sum. That
group then holds a front end with the short wait and the other group one with
the long wait, and the first is more than 8.33 ns later than the second at
the sampling flops, so more than 13.9 ns later apart from the gearing. The
budget below bounds that difference by 9.0 ns (5.74 ns with the routed
markers of the four seeds), so within the budget the gearing never orders
two groups wrongly, just after a reset or a retrain as at any other time.
Groups two slots apart with equal sums need more than 8.33 ns between them
apart from the gearing, which within the budget happens only in its last
0.67 ns, and the smaller group is then flagged.

The slot is kept as an unwrapped delay ``u``, the number of conditioning
cycles from the start of a sample period to the strobe. Every front end also
has its own delay ``u_f``, the value of ``p + 1`` unwrapped next to ``u``.
The word shown in the strobe cycle belongs to the sample period that began
``u`` cycles earlier. When the slot is chosen again, the new ``u`` is the
value with the new ``L + 1`` mod 4 that puts the lowest front end of the new
set that already has an own delay next to that delay. A front end keeps its
own delay while it is out of the set or retrained, and loses it only with a
conditioning reset, a jump of ``pattern_count`` or a fold (below). When no
front end of the new set has one, the new ``u`` is the value nearest to the
previous ``u``, and a difference of exactly two goes upward. A transition that
drifts across the end of a sample period therefore takes ``u`` past 3 or
below 0, and the same ADC sample stays in the same labelled sample period.
The first choice after a conditioning reset is in 1 to 4, so across that
reset the labelling can move by whole samples. A delay that would leave -8
to 7 is moved by 4 to stay in the port.

Range of the slot delay
~~~~~~~~~~~~~~~~~~~~~~~

The front ends and every clock of the FPGA are derived from the 30 MHz
reference, so a bit clock never drifts in frequency against the conditioning
clock, and a transition at the sampling flops moves only by the terms of the
transition spread in the timing budget below.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Moves with
   * - Divider phase
     - 0 or 5.56
     - a restart after the bit clock has drifted across the restart edge, between the same two values
   * - Jitter and drift (assumed)
     - 1.00
     - temperature and time, bounded
   * - Front-end output timing, board skew, insertion and routing (assumed and 4.0 ns rule)
     - 8.00
     - nothing, fixed per front end

Every transition of every front end therefore stays in one window of 14.56
ns, below the 16.7 ns limit, however many restarts happen between two
conditioning resets. A restart picks one of the two divider phases again and
does not add to the previous one. A retrain only changes the bitslip and
leaves the divider running. The drift in the testbench (up to plus or
minus 1.2 ns in ``front_end_skew``) widens the window to 15.96 ns, still
below the limit.

The delay ``u`` follows the latest transition of the common set, which sits
in the slot ``u - 1``. The first choice after a conditioning reset is 1 to 4.
Every later latest transition lies less than 16.7 ns from that first one,
which is at most two slots, so ``u`` stays in -1 to 6. The unwrapping
follows it, because a front end that stays in the set moves by at most 6.56
ns between two choices (divider phase 5.56 ns, drift between two checks 0.5
ns and jitter 0.5 ns, assumed), less than one slot, so its slot changes by
one at most. A retrain, a capture reset or a restart of its bit clock moves
it by no more, because the divider starts again in one of the same two
phases and the other terms are bounded in total. The own delay of any front
end that was in a set since the conditioning reset therefore places the new
slot exactly, whether that front end stayed in the set or not.

The four-bit port keeps the derived range with 7 slots below and 1 above, so ``slot_delay``, ``FE_SLOT`` and ``WINDOW_STATUS`` keep their
widths, and the move by 4 at the port limits happens only when a transition
leaves the budget. After such a fold only the front ends of the new set keep
their own delays. The top-level case ``slot_limit`` moves all four front
ends later in steps of 5 ns from a first choice of 3 until ``u`` is 5, and
every window must keep its fire-to-sample offset.

The previous ``u`` is used only for a set in which no front end has had an
own delay since the conditioning reset or a jump of ``pattern_count``. The
first choice after a conditioning reset is in 1 to 4 and needs no
unwrapping. A jump moves every slot by the jump, so the own delays are
dropped and the first choice after it is unwrapped next to the previous
``u``. A later choice meets such a set only when every front end that was in an earlier set
has failed its check or lost its bit clock, and a front end that never
passed since the reset passes now. Every interval keeps ``pattern_on`` high
for 25.6 us, more than the 19 us of a full sweep and a check, so healthy
front ends all pass in the first complete interval after a reset. Those that
miss the first set, after a reset late in an interval, join a later one
beside the front ends that made it, which keep their own delays from then
on. The upward step of exactly two is therefore reached only when front ends
fail, and then leaves the labelling at most one sample off.

The top-level case ``slot_anchor`` spreads the front ends over three slots
(own delays ``d``, ``d`` + 1, ``d`` and ``d`` + 2), stops the bit clocks of
front ends 1 to 3 and resets the capture units. Front end 0 comes back alone
and retrained, two slots below the previous ``u``, so no front end stays in
the set. The new ``u`` must equal its own delay within one slot of ``d``,
and every later window must keep its fire-to-sample offset.

Slot changes
~~~~~~~~~~~~

A new ``u`` takes effect in the cycle of the later of the old and new
slots. The gap between two strobes is then 4 plus the change (2 to 6
cycles), so no sample period has two strobes and none is skipped. The slot
changes only at the end of a check or of training, which happen while
``pattern_on`` is high or within 30 cycles after it falls.

The flags, the set and the state take the slot compare from two registers
set a cycle ahead, one for each candidate slot, which compare it with the
next slot. The next slot follows the current one modulo 4 unless
``pattern_count`` jumps, and a jump clears those registers in the same
cycle, so the result is that of the direct compare, which the delays still
use. The simulation assertion ``commit_due_matches`` checks the early
compare in every commit cycle without a jump.

Training and checks
-------------------

All training and checking runs while ``pattern_on`` is high. Every rise of
``pattern_on`` starts an interval, and so does the end of a conditioning
reset or a jump of ``pattern_count`` while ``pattern_on`` is high. That
interval runs in the rest of the high time. An interval runs these steps in
order.

.. list-table::
   :header-rows: 1

   * - Step
     - Length
     - Action
   * - Settle
     - 16 sample periods
     - wait for the front ends to send the ramp
   * - Check
     - 32 sample periods
     - check the ramp of every aligned front end at its own slot and measure its mask
   * - Choice
     - 23 to 26 cycles
     - fail front ends with an error or a bad mask, choose the common slot, pulse ``check_done``
   * - Training step
     - 42 sample periods
     - for every front end to train, 8 periods with the new bitslip, 16 periods measuring its mask, 2 periods to refill, 16 periods checking the ramp at its own slot
   * - Choice
     - 23 to 26 cycles
     - after the last step, choose the common slot with the new front ends

The ramp check passes when every lane of a word equals the previous word of
that lane plus one, modulo 4,096, in every checked word. A front end is
trained when it has failed a check, after its bit clock has restarted, after
a capture or conditioning reset, and on a write to ``FE_TRAIN``. Training
starts from the current bitslip and tries the next position after each
failed step. A front end that passes is aligned. After 12 failed steps it
stays pending and the sweep starts again in the next interval.

A complete check needs ``pattern_on`` high for 1.9 us, and each training
step needs 1.4 us more. A full sweep of 12 steps and a check fit in 19 us.
An interval that ends during a training step repeats that step in the next
interval, so a sequencer that holds ``pattern_on`` for 3.5 us after every
window trains a front end within 12 events. A front end that passed before
the interval ended still gets its slot when the interval ends.

Every interval gives one ``check_done``. An interval that ends before its
check is complete pulses ``check_done`` in the cycle after ``pattern_on``
falls and flags every aligned front end, which keeps its alignment and is
cleared by the next complete check.

Flags and status
----------------

.. list-table::
   :header-rows: 1

   * - Status
     - Set by
     - Cleared by
   * - aligned
     - a passing training step
     - a failed check, a stopped bit clock, a capture reset, the start of its training
   * - flagged
     - a failed or incomplete check, a stopped bit clock, a capture reset, the start of its training, exclusion from the common set
     - a choice of the common slot that includes the front end
   * - retrain pending
     - a failed check, a stopped bit clock, a capture reset, ``FE_TRAIN``
     - a passing training step
   * - bit clock running
     - eight edges of the capture clock divided by four, then the start-up sequence
     - no such edge for 16 conditioning cycles, ``capture_rst``

In the cycle of ``check_done`` and the cycle after it, ``fe_flagged`` gives
the result for the window just checked, and the frontend takes it for that
event. Training can change it later in the same interval. The channels of a
flagged front end are zero from the cycle after the flag rises.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1004
     - ``FE_STATUS``
     - R
     - 0x0000_F0F0
     - bits 3:0 aligned, 7:4 flagged, 11:8 bit clock running, 15:12 retrain pending
   * - 0x1005
     - ``FE_TRAIN``
     - W
     - reads 0
     - bit ``f`` makes front end ``f`` pending, trained in the next interval
   * - 0x1008 + f
     - ``FE_SLOT``
     - R
     - 0x0000_0000
     - bits 3:0 bitslip (0 to 11), bits 15:8 own delay ``u_f`` (two's complement)

The common delay ``u`` is the largest ``u_f`` of the front ends in the
common set and is also on the ``slot_delay`` port.

Resets
------

A conditioning reset clears all of the array's state and holds every
capture unit in reset. The channels are zero and ``u`` is 0, so the strobe
is at slot 0. An access in the first cycle after the reset reads
``FE_STATUS`` as 0x0000_F0F0. The bit clocks are running again about 0.5 us
later, and every front end is trained in the next interval. A relock of PLL
A reaches the array as a conditioning reset.

Within three cycles of a rise of ``capture_rst`` all four capture units are
held in reset, and two cycles later the front ends are flagged, lose
alignment and become pending. Their channels are zero one cycle after that.
The bitslips, the own delays and ``u`` are kept, so training starts from the
old bitslips and the new slot is unwrapped next to the own delays. After
``capture_rst`` falls, each unit restarts as for a bit clock that returns.

When a bit clock stops, the front end is flagged about 21 cycles (175 ns)
after the last bit clock edge and its unit is held in reset. Until then the
strobe repeats the last word of that front end. When the clock returns, the
watch counts eight edges, stops the edge clock, resets the divider and the
IDDRX2F while it is stopped, restarts the edge clock on the edge that starts
slot 1 and releases the unit, which takes 32 to 35 cycles. The front end is
trained in the next interval. A capture reset and a conditioning reset
restart every unit in the same way.

The restart waits for slot 1 because the divider phase is set by the
restart edge. A restart on the eighth beat edge would depend on the cycle in
which the reset ended. For example, one more reset copy between ``cond_rst``
and the watches can make them miss the first beat edge after the reset. In
the case ``slot_limit`` they then restart five cycles later, every front end
gets the other divider phase, its markers move by 5.56 ns and the first
common delay becomes 2 instead of 3. With the fixed slot, a change in the
reset latency moves the restart by whole sample periods, which keeps the
phase.

Which slot the restart needs, and which top-level cases depend on it, is
derived under Timing budget (Restart slot).

A jump of ``pattern_count`` that is not the next count moves every slot.
The array then treats every front end as after a capture reset, except that
the units are not held and the own delays are dropped. The jump is known a
cycle ahead, because the pattern phase loads 3 into the count on the edge
after it sees a toggle, so the jump flag is a register set from that toggle
when the count is not 2. The simulation assertion ``count_jump_matches``
compares it with the count in every cycle.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - capture ``f``
     - conditioning
     - ``word``, ``marker``
     - mesochronous, taken one cycle after the slot in which the marker was seen to change
     - routed delay at most 4.0 ns, see below
   * - capture ``f``
     - conditioning
     - ``beat`` (divided bit clock by 4)
     - ``sync_bits``, edge count
     - one conditioning cycle
   * - conditioning
     - capture ``f``
     - ``slip``
     - quasi-static, ``sync_bits`` and two equal samples, changed only while ``f`` trains and followed by 8 ignored periods
     - one capture cycle (11.1 ns)
   * - conditioning
     - capture ``f``
     - ``hold``
     - ``reset_sync`` on the capture clock
     - none
   * - conditioning
     - capture ``f``
     - ``eclk_stop``, ``divider_rst``
     - ECLKSYNCB STOP and CLKDIVF and IDDRX2F RST, stepped 8 cycles apart while the unit is held
     - none

There is no multicycle or false path inside one clock.

The capture to conditioning crossing is the timing exception. nextpnr treats
the capture and conditioning clocks as unrelated and does not time these
paths, so the place-and-route script must bound them. For every front end
``f`` it must report the routed delay, clock-to-out included, from each
flop of ``g_front_end[f].unit.word`` and ``g_front_end[f].unit.marker`` to
their loads ``g_front_end[f].retime.held_word``,
``g_front_end[f].retime.check_word`` and ``g_front_end[f].retime.marker_meta``,
and fail when any path exceeds 4.0 ns. Below ``capture_array`` the nets are
``word[96f+95:96f]`` and ``marker[f]``.

Timing budget
-------------

A word stays 33.3 ns at the sampling flops. A front end's words are taken
at least 8.33 ns after its marker was seen to change, and its next
transition comes at least 16.7 ns after that edge, because the marker was
not seen one slot earlier. The margins of each front end are therefore the
following. Figures marked assumed are not from a data sheet or a routed
design.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - Slot spacing from the measurement
     - 8.33
     - 16.67
   * - Routed delay difference between a word bit and the marker (4.0 ns rule)
     - -4.00
     - -4.00
   * - Flop setup, hold and clock-to-out spread (assumed)
     - -0.30
     - -0.30
   * - Peak jitter of the bit clock and the conditioning clock (assumed)
     - -0.50
     - -0.50
   * - Drift between two checks 2.1 ms apart (assumed)
     - -0.50
     - -0.50
   * - Margin
     - 3.03
     - 11.37

All four front ends carry the same sample when their transitions, as seen
at the sampling flops, lie within 16.7 ns, half a word. The transitions then
use at most three slots, a free slot remains and the order of the front ends
is known.

.. list-table::
   :header-rows: 1

   * - Contribution to the transition spread
     - ns
   * - Gearing, two divider phases
     - 5.56
   * - Front-end output timing between devices (assumed)
     - 2.00
   * - Board skew of reference and LVDS lines between front ends (assumed)
     - 1.00
   * - Edge clock, divider and global clock insertion between banks (assumed)
     - 1.00
   * - Routing of the crossing between front ends (4.0 ns rule)
     - 4.00
   * - Jitter and drift (assumed)
     - 1.00
   * - Total
     - 14.56
   * - Limit
     - 16.67

The routed seeds of ``runs/pnr-09`` put the crossing well inside the 4.0 ns
rule. A word bit arrived at most 2.82 ns after the marker of its own front
end, a marker at most 0.87 ns after a word bit, and the markers of the four
front ends of one seed lay within 0.74 ns of each other. With these figures
the margins above become 4.22 ns for setup and 14.49 ns for hold, and the
transition spread 11.30 ns. The bit-level budget of the deserializers is in
:doc:`timing_budgets`.

Late front ends
~~~~~~~~~~~~~~~

A front end that is late against the others, as seen at the sampling flops,
is handled as follows. The bound of 25 ns is three slots, because a
transition three slots late falls in the slot before the others' transitions.

.. list-table::
   :header-rows: 1

   * - Lateness
     - Result
   * - up to 16.7 ns
     - kept with the right sample, except in the gearing cases of the slot rule above
   * - 16.7 to 25 ns, all four slots used
     - one front end is flagged, the others are kept with one sample
   * - 16.7 to 25 ns, two slots after the others
     - ordered by the votes when it drifted there from a right choice, else by the gearing. With the longer wait it is kept with the right sample, with the shorter wait it is taken as two slots early and carries the previous sample, with equal waits it is flagged
   * - more than 25 ns
     - taken as one slot early and not flagged. Its channels carry the previous sample in every event

Within the budget a front end is at most 14.56 ns late, and at most 9.0 ns
apart from the gearing, so only the first row applies, without its
exception. The other rows describe a board outside the budget.

A transition more than 25 ns late gives the same masks, the same gearing and
the same ramp check as one that is 8.33 ns early. The ramp of each front end
is checked only against its own previous word, and the front ends are not
required to start their ramps together, so no check in the array can catch
it. The budget must keep the spread below 16.7 ns. In simulation the
testbench catches it, because the slot-margin check requires every marker
to follow the last bit of its word by less than 25 ns and the line-store
check compares every word with the model.

A test of the flag needs transitions that fill all four slots, for example
four front ends about 9 ns apart.

Restart slot
~~~~~~~~~~~~

The restart of an edge clock sets the phase of its capture clock against the
pattern. Times in this section are taken from the start of a sample period
(``pattern_count`` 0, 4 or 8), at the pins and with the delays of the
simulation models. A sample period of 33.33 ns holds four slots of 8.33 ns,
six bit-clock periods of 5.56 ns and three capture-clock periods of
11.11 ns, because the pattern and every bit clock are locked to the same
reference. A slot is therefore 1.5 bit-clock periods long.

The watch lowers ``eclk_stop`` on the edge that starts slot ``R``, at
``t_R`` = 8.33 ``R`` ns. The ECLKSYNCB takes STOP on two falling edges of the
bit clock, so the edge clock resumes with the first rising edge after the
second falling one, 8.33 to 13.89 ns after ``t_R``. The CLKDIVF was released
while the clock was stopped, and that edge becomes the first capture-clock
edge. Every later capture-clock edge therefore lies within one bit time
(2.78 ns) of ``t_R`` modulo 11.11 ns, whatever the phase of the front end.
This 5.56 ns window is what the restart slot fixes.

Let ``w`` be the end of the last bit of a word at the pins. The IDDRX2F
presents the word's last group on the first capture-clock edge after that
bit, which is either ``w`` + 1.39 ns (bitslip 3, 7 or 11, no wait) or
``w`` + 6.94 ns (bitslip 1, 5 or 9, a wait of two bit times). The marker
toggles one capture cycle and 50 ps later, 12.55 or 18.11 ns after ``w``,
which are the two latencies that the slot-margin check of the testbench
reports. Only one of the two edges lies in the window. A front end thus has
no wait when ``w`` modulo 11.11 ns lies in the 5.56 ns from ``t_R`` - 4.17
to ``t_R`` + 1.39 ns, and the full wait otherwise.

.. list-table::
   :header-rows: 1

   * - Restart slot
     - ``t_R`` (ns)
     - No wait for ``w`` modulo 11.11 ns in (ns)
   * - 0
     - 0
     - 6.94 to 11.11 and 0 to 1.39
   * - 1
     - 8.33
     - 4.17 to 9.72
   * - 2
     - 16.67
     - 1.39 to 6.94
   * - 3
     - 25.00
     - 9.72 to 11.11 and 0 to 4.17

Restart slots two apart give every front end the opposite divider phase. As
``w`` grows, the phase changes every 5.56 ns, and at every other change the
marker moves 5.56 ns earlier while the word moves later. A front end that is
later at the pins can therefore be seen earlier, which the gearing order of
the slot rule allows for.

The markers of all front ends fall into three windows per sample period,
each 5.56 ns wide and centred 0.05 ns after ``t_R``, ``t_R`` + 11.11 and
``t_R`` + 22.22 ns. A step of ``R`` moves these windows by one slot, and the
slot edges map onto themselves, so every restart slot gives the same
distances between markers and slot edges, with the slot labels turned by
one. The setup and hold margins of the budget above are the same for every
slot. With slot 1 the windows are centred at 8.38, 19.49 and 30.60 ns. A
marker in the first window is seen in slot 1 or 2, one in the second in slot
3 and one in the third in slot 0.

The slot therefore acts only through the divider phase that it gives each
front end. Two front ends whose words end ``d`` apart can have markers
``d`` + 5.56 ns apart, which is the gearing term of the transition spread.
The divider phase changes every 5.56 ns of ``w``, and the terms of the
budget that differ between front ends at the pins (front-end output timing,
board skew, insertion, jitter and drift) add up to 5.00 ns. A restart slot
could keep all four front ends in one phase only if the common phase of the
board's words were known to 0.56 ns. It is not, because no document fixes
the front-end latency, and the routed delay of ``eclk_stop`` to each
ECLKSYNCB moves ``t_R`` for that front end and is not bounded. Every slot
thus keeps the 5.56 ns term, which leaves a spread of 14.56 ns against the
limit of 16.67 ns, and 9.00 ns apart from the gearing against 13.89 ns.
Every slot keeps every front end inside the window of the budget, and no
slot does better on a board whose phases are not known.

What the design needs is one fixed slot for every restart. The divider phase
is then a function of ``w`` alone, and a restart after a stopped bit clock,
a capture reset or a conditioning reset gives the same phase again, unless
jitter or drift has moved ``w`` across a change of phase. The design uses
slot 1 (``RESTART_SLOT`` of ``capture_clock_watch``), and the derivation
gives no reason to move it.

The top-level cases set ``w`` through the front-end phases (``w`` equals the
phase modulo 33.33 ns), so each case sees one set of divider phases per
slot. The table gives, for each restart slot, the slots in which front ends
0 to 3 are first seen and the spread of their markers in ns.

.. list-table::
   :header-rows: 1

   * - Case
     - ``w`` (ns)
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - ``reduced``
     - 1.0, 2.5, 4.0, 5.5
     - 2 3 3 3, 10.06
     - 3 3 3 3, 4.06
     - 3 2 2 3, 4.06
     - 2 2 2 3, 10.06
   * - ``front_end_skew``, ``slot_rule``
     - 1.5, 4.0, 7.0, 9.5
     - 3 3 3 3, 2.56
     - 3 3 3 3, 2.56
     - 2 2 0 0, 13.56
     - 2 2 0 0, 13.56
   * - ``slot_wrap`` (start)
     - 4.0, 5.0, 6.0, 6.0
     - 3 3 3 3, 2.00
     - 3 3 3 3, 4.56
     - 2 3 3 3, 2.00
     - 2 3 3 3, 7.56
   * - ``slot_anchor``
     - 24.2 for all four
     - 2 2 2 2, 0
     - 2 2 2 2, 0
     - 1 1 1 1, 0
     - 1 1 1 1, 0
   * - ``slot_limit`` (start)
     - 18.2, 20.7, 23.7, 26.2
     - 0 0 2 2, 13.56
     - 0 0 2 2, 13.56
     - 1 1 1 1, 2.56
     - 1 1 1 1, 2.56
   * - ``slot_margin``
     - 0, 8.0, 9.7, 4.0
     - 2 3 3 3, 9.70
     - 3 3 3 3, 4.14
     - 3 0 0 2, 11.26
     - 2 0 0 2, 15.26
   * - ``front_end_skew_late``
     - 1.0, 2.5, 4.0, 20.5
     - 2 3 3 0, 19.50
     - 3 3 3 0, 13.94
     - 3 2 2 1, 23.56
     - 2 2 2 1, 25.06
   * - ``front_end_skew_outside``
     - 2, 12, 22, 31
     - 3 3 1 2, 23.44
     - 3 0 1 2, 23.44
     - 2 0 1 2, 34.56
     - 2 3 1 2, 34.56

The table takes the phases without drift. A marker within the drift of a
slot edge can be seen one slot later, as front end 2 of ``reduced`` and
``front_end_skew_late`` with slots 2 and 3, whose marker at 16.55 ns lies
0.12 ns before the edge of slot 2. Apart from that, and from the own delay
of a flagged front end, the table agrees with the first ``FE_SLOT`` report
of every case with slot 1, and of ``reduced``, ``slot_limit``,
``slot_margin`` and the two skew cases with the other slots
(``runs/capture-restart-slot.md``). The cases inside the budget keep their
markers within 16.67 ns with every slot. ``slot_margin`` spreads its words
over 9.7 ns, 0.7 ns more than the budget apart from the gearing, and still
stays within 15.26 ns. Three cases fail with other slots
(``runs/capture-restart-slot.md``), each for a reason that lies outside the
budget.

* ``front_end_skew_outside`` spreads its words over 29 ns. Only slot 1 puts
  the four front ends into four different slots, so that one of them is
  flagged as the case requires. With the other slots one slot stays free,
  all four front ends are kept, and their words span more than one sample.
* ``front_end_skew_late`` puts front end 3 19.5 ns after front end 0 at the
  pins. With slot 1 front ends 0 to 2 wait two bit times and front end 3
  does not, which brings the spread down to 13.94 ns, inside the window.
  With slots 0, 2 and 3 it is 19.50 to 25.06 ns, where the rules for late
  front ends above and the drift decide.
* ``slot_limit`` lies inside the budget with every slot, but it needs a
  first delay of exactly 3, so that three steps of 5 ns reach 5, the top of
  the derived range. Slots 0 and 1 give 3. With slots 2 and 3 every front
  end is seen in slot 1 and the first delay is 2.

If you move the restart slot, ``slot_limit`` needs other starting phases,
and the two skew cases test other divider phases of a board outside the
budget.

Two simulation checks hold the restart. The assertion ``restart_in_slot`` of
``capture_clock_watch`` fails a restart of the start sequence in any slot
other than ``RESTART_SLOT``. The testbench check ``capture restart`` fails a
restart while ``pattern_locked`` of the frontend is low, because the slot
labels are only known once the count is locked. The watch does not see the
lock, so the restart follows it by timing alone. The count locks on the
second pattern edge after a conditioning reset, within about 230 ns, while
the start sequence needs eight beat edges (at least 156 ns) and 24 cycles
(200 ns) before the restart, so the restart comes more than 100 ns after the
lock. A moved pattern edge also clears the lock for one pattern period
without a reset, and a restart in that period would be reported.

Simulation models
-----------------

The models in ``sim/ecp5/`` are written from the documented behaviour of
the primitives, use ``timescale 1ps/1ps`` and run in Verilator 5 with
``--timing`` and in Icarus 13 with ``-g2012``.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - ``IDDRX2F``
     - takes ``D`` on both edges of ``ECLK`` and on each rising ``SCLK`` presents the four bits received before the ``ECLK`` rising edge that ``SCLK`` follows, ``Q0`` first (a rising-edge bit). ``RST`` clears the outputs. ``ALIGNWD`` has no effect.
   * - ``DELAYG``
     - passes ``A`` to ``Z`` after ``DEL_VALUE`` taps of 25 ps (transport delay). Each input change is forked off on its own, because Verilator hands some pin changes to a delayed assignment late.
   * - ``ECLKSYNCB``
     - passes ``ECLKI``. ``STOP`` is taken on two falling edges, so the output stops and restarts low.
   * - ``CLKDIVF``
     - ``DIV`` "2.0" or "4.0" (any other value stops the simulation). The first output rising edge comes on the first input edge after ``RST`` falls, 50 ps after it. A rising ``ALIGNWD`` holds the count for one input cycle.
   * - ``EHXPLLL``
     - measures ``CLKI`` and raises ``LOCK`` after ``LOCK_CYCLES`` (default 64) input periods within 0.5 % of each other. The feedback output is aligned with the ``CLKI`` rising edge. An output's phase is ``CPHASE - (DIV - 1) + FPHASE / 8`` VCO periods. The outputs are low while the model is unlocked. ``LOCK`` falls 1.5 input periods after the input stops. A testbench sets the variable ``force_unlock`` to drop the lock and clears it to let the model lock again, and can move outputs at that loss with ``relock_shift`` and ``run_unlocked`` (see :doc:`testbench`, Pattern relock case). ``CLKFB`` and the dynamic phase inputs are not used.
   * - ``OSCG``
     - 310 MHz / ``DIV``. ``CORNER`` -1 or +1, or the plusargs ``+oscg_slow`` and ``+oscg_fast``, runs at the end of the ``TOLERANCE`` range (0.15, assumed).
   * - ``ODDRX1F``
     - takes ``D0`` and ``D1`` on the rising ``SCLK`` edge and drives ``D0`` while ``SCLK`` is high and ``D1`` while it is low.

Results
-------

``capture_array`` alone, synthesized with
``read_slang --empty-blackboxes <yosys>/ecp5/cells_bb.v`` followed by the
sources and ``synth_ecp5 -nowidelut``, uses the following.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - LUT4
     - 1,756
   * - CCU2C
     - 278
   * - TRELLIS_FF
     - 2,449
   * - IDDRX2F
     - 32
   * - ECLKSYNCB
     - 6
   * - CLKDIVF
     - 4
   * - Block RAM, multipliers
     - 0

It is lint-clean with ``verilator --lint-only -Wall --timing --timescale
1ps/1ps`` together with the models of ``IDDRX2F``, ``ECLKSYNCB`` and
``CLKDIVF``.

Out of context, at a third above their clocks on seeds 1 to 4, the modules
reach the following (``flow/ooc_unit.sh``, recorded in
``runs/capture-slot-rule.md``). ``capture_unit`` itself cannot be placed out
of context, because its IDDRX2F inputs must come from pads.

.. list-table::
   :header-rows: 1

   * - Module
     - Target (MHz)
     - Fmax (MHz)
   * - ``capture_gearing``
     - 120
     - 375.8 to 383.0
   * - ``capture_control``
     - 160
     - 167.0 to 173.7

The routed-delay rule is checked by the crossing check of every seed and
held on the four seeds of ``runs/pnr-09``. The assumed figures of the budget
have not been measured, and hold was not checked out of context.
