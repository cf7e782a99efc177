Cine Loop
=========

The cine loop keeps the conditioned channel data of the last frames in the
SDRAM, so that you can freeze it and read any event back over the bridge while
imaging goes on. The engine copies the line-store buffer of every event that
the memory wants into the cine FIFO, after the event's image and before it
hands the buffer back. The memory writes these records into a ring of frame
slots, and the bridge returns a record on a host cine read. The record and
header formats and the rules of the ring, the freeze and the reads are those
of :doc:`specification` (Cine loop).

Engine copy
-----------

Decision
~~~~~~~~

When the last pixel of an event reaches the pixel FIFO word register, the
lanes have made their last read of the event's buffer. In that cycle the
engine control samples ``cine_wanted``, which has passed two synchronizer
flops. If it is low, the buffer is released as in an event without a copy. If
it is high, the control starts the copy unit (``cine_copy``) and waits until
the unit reports its last word. Only then is the buffer released and the next
waiting buffer taken, so the copy and the next image never use the line store
at the same time, and the buffer handshake with the front end keeps its rules.

Data path
~~~~~~~~~

The copy moves the buffer out through the line store's own output registers
(``read_data_even`` and ``read_data_odd`` of each channel), which it uses as a
shift chain towards channel 0. For sample pair ``p``, every channel reads
address ``p`` of the even and the odd bank of the copied buffer, and all 32
output registers are loaded in the same cycle. In each of the next 31 cycles
every register takes the word of the channel above it. Channel 0's register
is the head of the chain, so the engine takes the 72-bit words from
``ls_data_even[0]`` and ``ls_data_odd[0]`` in channel order, one per cycle. No
multiplexer of the 32 channel words is needed, and the chain only joins
neighbouring channels. The address of pair ``p + 1`` is issued in the cycle in
which pair ``p`` is loaded, so its load follows the last shift of pair ``p``
without a gap.

Behind the head, four rounders form ``sat16((x + 2) >>> 2)`` of the four
components, a channel of a flagged front end gives a word of zeros, and the
header word goes ahead of the data. The words pass through a queue of 16 words
in distributed RAM into the register that drives ``cine_data``.
``cine_valid`` is the valid bit of that register ANDed with ``cine_ready``, so
a word is written only in a cycle in which ``cine_ready`` is high.

Flow control
~~~~~~~~~~~~

The copy unit issues one command per cycle (header, load or shift) while fewer
than 16 words have been issued and not yet written to the cine FIFO. The count
covers the words on their way to the head, in the queue and in the output
register, so the queue cannot overflow. At a count of 16 no command is issued,
and the output registers of the line store hold their words through their
clock enables. A low ``cine_ready`` therefore pauses the copy with no word
lost or repeated. Only the output register and the count see ``cine_ready``,
and no control path from it reaches the line store in the same cycle. With
``cine_ready`` high, the copy runs at one word per cycle.

Line store controls
~~~~~~~~~~~~~~~~~~~

The engine drives four registered controls into the front end.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ls_copy``
     - 1
     - high during a copy, when every bank reads ``ls_copy_address`` instead of its lane's address
   * - ``ls_copy_address``
     - 10
     - ``{buffer, p}`` of the pair to read
   * - ``ls_load``
     - 1
     - with ``ls_copy``, every output register loads from its banks
   * - ``ls_shift``
     - 1
     - with ``ls_copy``, every output register except channel 31's loads the word of the channel above

With ``ls_copy`` high and neither ``ls_load`` nor ``ls_shift``, the output
registers hold. With ``ls_copy`` low, every output register loads from its
banks in every cycle, whatever the other controls are, which is the line store
without the copy. All four are 0 after an engine reset.

The line store registers the controls again once per group of eight channels
and once per channel, and keeps every copy, so no net fans out across the die.
The load and shift controls are registered once more, because the bank word
passes the output register of its block RAM before the output register of the
line store. A command in the engine's register in cycle ``c`` acts on the
output registers at the end of cycle ``c + 3``, and the engine sees the new
head in cycle ``c + 4``. This is ``HEAD_DELAY`` of ``cine_copy`` (4), which must change with
any register added on this path. The address must reach the engine's register
at least one cycle before the load command, because the bank word register
follows the address by two cycles and the load control by one. ``ls_copy`` rises with the start of the copy,
one cycle ahead of the header, which leaves a spare cycle before the first
load (see Timing).

Buffer choice
~~~~~~~~~~~~~

Each channel has one block RAM per bank and buffer. The RAM of the buffer that
is not addressed is held at 0 through its synchronous reset, and the two
RAM outputs of a bank are ORed. The choice between a bank word and the word of
the channel above then takes one LUT4 per bit, as the buffer multiplexer did
before. A two-way multiplexer after the buffer multiplexer would take a second
LUT4 for each of the 2,304 output bits.

Resets
~~~~~~

A reset of the engine domain stops a copy at once. The control, the copy
unit, its queue and its output register are cleared, and the line store
controls return to 0. The engine does not release the buffer, which the
front end frees as it frees every buffer that it handed over. The memory
empties the cine FIFO from both sides and abandons the frame that it was
recording.

A reset of the memory domain holds ``cine_ready`` low, so a copy in progress
waits with its words held in the line store and the queue. It resumes when
``cine_ready`` rises again. The cine writer discards the rest of that record,
because after its reset it takes records only from an event 0 while recording
is set.

Timing
~~~~~~

Every path of the copy is a single-cycle path in the engine clock, except one.
nextpnr times the reset input of a 36-bit block RAM against the write clock,
so the path from the per-channel copy register and the lane address to that
reset is reported as a crossing from ``engine_clk`` to ``cond_clk`` and is not
held to the engine period. Its source changes only between events, when the
lane buffer changes, or when ``ls_copy`` changes a spare cycle ahead of the
first load of a copy and after its last shift, so the value is settled at
least one cycle before any read that uses it and holds in the cycle after it,
when the reset also acts on the RAM's output register. nextpnr connects the
one reset of a ``PDPW16KD`` to both reset pins of the RAM. The crossing script
assigns both to the read clock and does not list them. The ``buffer_select_settled``
assertion of the line store checks the settled bit at every copy load, and
``lane_buffer_settled`` in ``engine.sv`` checks it at the lane read of every
issued pixel.

Resources and runs
------------------

The figures below are from Yosys ``synth_ecp5 -nowidelut`` of each block alone
(``read_slang`` of its sources). The rows marked before are the blocks of
commit ``dde7b2b``, and the other rows the sources that add the copy on top of
it.

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - CCU2C
     - FF
     - Other
   * - line store, before
     - 2,448
     - 0
     - 2,368
     - 128 DP16KD
   * - line store, with the copy
     - 3,187
     - 0
     - 2,771
     - 128 DP16KD
   * - line store, with a multiplexer per bit instead of the OR
     - 5,403
     - 0
     - 2,835
     - 128 DP16KD
   * - engine control, before
     - 586
     - 158
     - 910
     -
   * - engine control, with the copy
     - 597
     - 158
     - 913
     -
   * - ``cine_copy``
     - 136
     - 53
     - 199
     - 17 DPR16X4

The copy thus adds about 890 LUT4, 53 CCU2C, 605 flip-flops and 17
distributed RAMs. Most of the line store figure is the address choice of the
64 banks (10 bits each).

``flow/ooc_unit.sh line_store 120 "1"`` placed and routed the line store
alone with the copy at 123.21 MHz for ``engine_clk`` on seed 1, against a
target of 120 MHz. Its worst path runs from a block RAM output through the
choice LUT to an output register (4.44 ns logic, 3.67 ns routing). The same
synthesis and ``nextpnr-ecp5 --out-of-context --freq 120 --seed 1`` of the
line store of ``dde7b2b`` gave 145.60 MHz on the same kind of path with
2.42 ns of routing, because its output registers had no neighbour to reach.

Checks
------

The engine and conditioning unit benches never raise ``cine_wanted``, so they
check that the copy logic leaves the image and the line store reads unchanged.
The ``cine_copy`` unit bench runs the copy unit with the line store and
checks every word of five records against the specification, with random
``cine_ready`` stalls, flagged front ends and an engine reset in a copy.
The records themselves, with stalls and resets, are checked against the model
by the top-level cine cases (see :doc:`testbench`).

Memory and bridge
-----------------

The cine writer in the memory block reads the cine FIFO on the memory clock,
drives ``cine_wanted`` and places each record in its slot of the ring. The
cine reader serves host cine reads. Both are described in :doc:`memory`
(Cine loop), together with the cine FIFO and ``cine_ready``. The cine read
request and the cine data and status packets are described in :doc:`bridge`.
