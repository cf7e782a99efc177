Accumulation Protocol
=====================

The accumulator adds the partial image of every transmit event into one of
three image buffers in SDRAM. It runs in the memory clock domain and reads the
engine's words from the pixel FIFO. For event 0 of a frame it writes each
partial without reading. For every later event it prefetches the stored sums in
read bursts, adds the partials and writes the results back in bursts. One
arbiter in front of the SDRAM controller serves the accumulator, the output
read and the cine clients. The formats of the pixel words and of the image
buffers are given in :doc:`specification` (Blocks and their boundaries) and
:doc:`interface` (SDRAM). This document fixes the order in which the memory
block may do things, and what it does when a clock domain is reset.

The rules below are model-checked in Murphi. The models are in
``formal/murphi/``, and their results are at the end of this document.

Terms
-----

A burst is 8 words of 64 bits, or 16 pixels. Burst ``j`` of buffer ``b``
starts at word address ``0x10000 b + 8 j`` and holds pixels ``16 j`` to
``16 j + 15`` in issue order. A full 192 x 512 image is 6,144 bursts, and one
bank row holds 64 of them.

A command is issued when the SDRAM controller has accepted it from the
arbiter. The controller must execute issued commands strictly in the order it
accepted them, and it never interrupts a burst. Every ordering rule in this
document relies on that. Ownership of a buffer changes when a command is
issued, not when it is executed, so a command may still wait in the
controller after its buffer has changed hands.

Pixel stream
------------

Each event reaches the memory domain as one descriptor followed by its pixels
in issue order, exactly as the engine produced them. The engine never writes
more words than ``px_free`` shows, so no word is ever lost in normal
operation. The accumulator keeps one of the states below.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``IDLE``
     - No frame is being built. Every word is taken and discarded until a descriptor of event 0, which starts a frame.
   * - ``EVENT``
     - Taking the pixels of the current event.
   * - ``BETWEEN``
     - The last pixel of an event that was not the frame's last has been taken. The next word must be the descriptor of the next event.
   * - ``DRAIN``
     - The frame was abandoned. The accumulator waits for its commands in flight and then empties its buffers.

Event 0 fixes the size of the frame. The accumulator counts its pixels up to
the one marked last (bit 46), and keeps the count ``n`` and the number of
bursts ``B = ceil(n / 16)`` with the buffer. Every later event of the frame
must carry exactly ``n`` pixels. The engine must therefore hold ``IMG_COLS``
and ``IMG_ROWS`` constant from the start of event 0 to the end of the frame.
Because ``n`` is a multiple of 8, a frame whose ``n`` is not a multiple of 16
has a last burst with 8 padding pixels. They are written as zero in every
event, and the output never sends them.

The accumulator checks every word it takes. A word that breaks one of these
rules abandons the frame:

* In ``EVENT`` the word must be a pixel whose issue index equals the number of
  pixels already taken in this event. In an event other than 0 the last flag
  must be set on pixel ``n - 1`` and on no other pixel.
* In ``BETWEEN`` the word must be a descriptor with the next event index and
  the frame number of event 0.

The word that broke the rule is left in the FIFO. After the drain the
accumulator is ``IDLE`` and treats that word like any other, so a descriptor
of event 0 starts the next frame at once. These checks are how the memory
domain notices an engine or transmit reset in the middle of a frame. It
needs no reset signal from those domains.

Read-modify-write pipeline
--------------------------

.. list-table::
   :header-rows: 1

   * - Storage
     - Width
     - Depth
     - Contents
   * - Pixel FIFO
     - 48 bits
     - 1,024 words
     - descriptors and pixels from the engine, dual-clock
   * - Prefetch FIFO
     - 64 bits
     - 64 words (8 bursts)
     - stored sums returned by accumulation reads
   * - Write-back buffer
     - 64 bits
     - 64 words (8 bursts)
     - new sums waiting for their write burst
   * - Read tag FIFO
     - 2 bits
     - reads in flight in the controller
     - the client of each issued read, in issue order

The depths of the pixel FIFO, prefetch FIFO and write-back buffer are set for
throughput. The protocol itself needs only one burst in the prefetch FIFO and
one in the write-back buffer.

Reads. In every event other than 0 the read generator requests bursts 0 to
``B - 1`` in order, starting when the event's descriptor has been taken. It
requests a burst only while the prefetch FIFO has 8 free words after the
words reserved by its reads in flight. It reserves the 8 words when the read
is issued, so returning data are never stalled. The padding words of the
last burst are read like any other.

Adder. The adder takes one pixel per cycle from the pixel FIFO when the
write-back buffer has room for the word the pixel belongs to, counting the
word in the adder stage. In event 0 the sum is the partial itself. In later
events the adder also needs the prefetch word that holds the pixel's stored
sum, and waits for it. It adds I and Q separately modulo 2^16 and pops the
prefetch word after its odd pixel. The sum passes through one register, the
adder stage, before it enters the write-back buffer. If the RTL needs more
pipeline registers between the pixel FIFO and the write-back buffer, the
event boundary and the frame completion must count every one of them.

Padding. When the event's last pixel leaves the last burst short, the adder
then appends zero words up to the end of the burst, one per cycle. In events
other than 0 each such step first pops the prefetch word of the same
position, so the padding read back never reaches the next event.

Writes. A burst is ready for writing when all 8 of its words, padding
included, are in the write-back buffer. The accumulation write request
is raised while a ready burst has not been issued. An issued burst keeps its
words in the write-back buffer until the controller has taken them during the
write burst.

Event boundary. The accumulator takes the descriptor of the next event only
when the adder stage is empty, the padding is done and every burst in the
write-back buffer has been issued. Without this rule a read of event ``k + 1``
can be issued while the write of the same burst in event ``k`` still waits,
and the stored sum then misses event ``k``. That happens only in small images,
because in a full image the read of burst ``j`` comes thousands of bursts
after the write of burst ``j``. With the rule, every read of event ``k + 1``
is issued after every write of event ``k``, and the controller keeps that
order, so each read returns the sum through event ``k``. Within one event the
read of a burst always comes before its write, because the write needs the
read data. The pipeline empties once per event boundary, which costs about 20
memory cycles of the 260,000 in an event.

Because a burst is written only when it is full, a sum in the adder stage or
a missing padding word always leaves an unissued burst behind, so the first
two conditions follow from the third. They are stated anyway, because a
design that writes a short last burst early loses that, and the model then
finds a read overtaking a write (see the testbench cases). Waiting longer,
until the writes have executed and every read has returned, is also
correct.

The memory block splits its datapath between the two devices (Datapath per
side in :doc:`memory`). The split puts fixed delays between a decision and
the data moves that carry it out, but it moves no decision. The arbiter
still captures one request at a time, the controller still executes commands
in the order it accepts them, and the accumulator still takes the event
boundary. Its count of write-back words starts at the take decision, so it
covers every register added between the adder and the write-back buffer. The
order of reads and writes at an event boundary is therefore unchanged, and
the models, which check the order of decisions and commands, need no change.
Simulation assertions check the added delays instead.

Arbiter
-------

.. list-table::
   :header-rows: 1

   * - Client
     - Command
     - Order at the end of a batch
   * - accumulation write
     - write burst
     - 1 or 2 (alternates with accumulation read)
   * - accumulation read
     - read burst
     - 1 or 2 (alternates with accumulation write)
   * - output read
     - read burst
     - 3
   * - cine write
     - write burst
     - 4
   * - host cine read
     - read burst
     - 5

The controller refreshes first whenever a refresh is due. Otherwise the
granted client keeps the grant for up to 4 bursts in a row, as long as it
still requests and its next burst lies in the row that is open in its bank.
Such a batch avoids read-to-write turnarounds and row changes, which the 70%
efficiency needs. At the end of a batch the grant goes to the first client in
the order of the table that requests. The accumulation client that did not
hold the last batch comes first, so reads and writes of the accumulator
alternate in batches and neither can starve the other.

A client raises a request only when it can take the whole burst. A read client
has reserved room for 8 words, and a write client holds all 8 words. A client
may withdraw a request only in a cycle in which it is not granted. At every
issued read the controller pushes the client into the read tag FIFO, and each
returning burst goes to the client at its head.

The output read and the cine clients are served only in the gaps of the
accumulation traffic. This is enough, because the engine needs 1.09 ms of each
2.08 ms event, the output needs about 0.11 ms of memory time per frame and a
record takes about 0.14 ms.

Cine traffic
------------

The cine clients need no model of their own, for the reasons below.

* Their addresses never meet the image buffers. Records lie at word
  addresses 0x040000 to 0xF3FFFF and headers from 0xF40000, while the image
  buffers end below 0x030000. A cine command can delay an accumulation or
  output command but never change the data it reads or writes, and the rules
  above depend only on the order of commands to one buffer, which the
  arbiter keeps because it captures one request at a time.
* A host cine read touches only a held frame of a frozen loop. The loop is
  frozen only after the header burst of the last record of the frame
  recorded last has been issued, and no frame starts while a read is in progress. Every
  write of the record is therefore issued before the first read of it, every
  later write to its slot after the last read, and the controller executes
  commands in the order it accepts them. Writes of an abandoned frame that
  are still draining go to a slot that is not held, and a read of that slot
  is refused.
* Returned read data reach their client through the tag shift register in
  issue order, as for the output read, and the cine reader reserves room for
  a burst in its FIFO before it requests it, so returns never stall.
* Neither cine client holds anything that another client waits for. The
  writer waits only for grants, and the reader for grants and for the bridge
  to empty the cine data FIFO, which it does at the bus rate. The
  accumulation clients come first at the end of every batch, so a cine batch
  delays them by at most 4 bursts.

Image buffers
-------------

Each image buffer is in one of four states, and every buffer in ``READY`` also
sits in the ready queue in the order in which its frame completed. With the
state the memory block keeps the frame number, the OR of the flagged front
ends of all events, the pixel count ``n`` and the burst count ``B``.

.. list-table::
   :header-rows: 1

   * - State
     - Owner
     - Who may access it
   * - ``FREE``
     - none
     - nobody
   * - ``ACCUM``
     - accumulator
     - accumulation reads and writes
   * - ``READY``
     - ready queue
     - nobody
   * - ``OUTPUT``
     - output read
     - output reads

.. list-table::
   :header-rows: 1

   * - Transition
     - When
   * - ``FREE`` to ``ACCUM``
     - The accumulator takes a descriptor of event 0. It picks the lowest-numbered ``FREE`` buffer.
   * - ``READY`` to ``ACCUM``
     - The accumulator takes a descriptor of event 0 and no buffer is ``FREE``. The frame at the head of the ready queue is dropped and counted in ``FRAMES_DROPPED``, and its buffer is used.
   * - ``ACCUM`` to ``READY``
     - The adder stage is empty, the padding is done and every burst of the frame's last event has been issued. ``FRAME_COUNT`` counts it, and the buffer joins the tail of the ready queue.
   * - ``ACCUM`` to ``FREE``
     - The frame is abandoned, at the start of the drain.
   * - ``READY`` to ``OUTPUT``
     - The output read is idle and the ready queue is not empty. It takes the head, which is the oldest finished frame.
   * - ``OUTPUT`` to ``FREE``
     - The output read has issued the read of the frame's last burst.

At most one buffer is ``ACCUM`` and at most one is ``OUTPUT``. When a
descriptor of event 0 is taken no buffer is ``ACCUM``, so at least two of the
three are ``FREE`` or ``READY``, and the accumulator always finds a buffer.
Acquisition therefore never waits for the output or the host. A buffer becomes
``READY`` only after its last write has been issued, and it leaves ``OUTPUT``
only after its last read has been issued, so the controller's order keeps
every output read clear of every accumulation write to the same buffer.

The output read sends the ``n`` pixels of its buffer on ``out_data`` with
``out_first`` on pixel 0 and ``out_last`` on pixel ``n - 1``, and holds the
frame number and flags on ``out_frame`` and ``out_flags``. It reserves room
for a burst before it requests it, like the accumulator. When
``OUTPUT_ENABLE`` bit 0 is clear the output takes no frame, so every frame is
dropped in turn and counted.

Abandoning a frame
------------------

A frame is abandoned when a word breaks a stream rule. The buffer goes back
to ``FREE`` at once. The accumulator withdraws its requests that are not
granted and enters ``DRAIN``. A request granted in the cycle of the abandon
counts as issued. In ``DRAIN`` the accumulator waits until every read it
issued has returned and every write it issued has taken its data from the
write-back buffer. It drops all read data that arrive in ``DRAIN``, then
empties the prefetch FIFO, the adder stage and the write-back buffer, stops
any padding, and goes to ``IDLE``.

The drain never cancels an issued command. Writes of the abandoned frame that
were issued may reach the buffer after it is ``FREE``, which is harmless
because a buffer is read again only after a new event 0 has written it, and
that write is issued later. The last write of the frame completed just before
may also still wait in the controller, and it must execute with its own data.

Read data for the accumulator must never arrive outside ``EVENT`` and
``DRAIN``. The RTL should assert this, because stale sums taken by the next
frame would show only as wrong pixels.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - memory domain alone
     - The pixel FIFO is emptied from both sides and ``px_free`` reads 0 until the memory domain is out of reset, so the engine holds its pixels. Every buffer becomes ``FREE``, the ready queue is emptied and the SDRAM is initialized again, so all stored frames are lost. The frame being built and the frame being read out are lost. The accumulator leaves reset in ``IDLE`` and discards the rest of the event the engine was sending. The next descriptor of event 0 starts a new frame.
   * - engine domain alone
     - The pixel FIFO is emptied from both sides, and the words the engine had written but the accumulator had not yet taken are lost. The next word the accumulator takes breaks a stream rule unless the reset fell exactly between two events, so the frame being built is abandoned. ``READY`` and ``OUTPUT`` buffers are kept and the output goes on. The next descriptor of event 0 starts a new frame.
   * - transmit domain alone
     - The event sequence restarts at event 0 of a new frame. The frame being built is abandoned when that descriptor arrives.

Note that an engine reset between two events loses no word. The accumulator
then continues the frame with the next event if the engine sends it, which is
correct because no partial of that frame was lost.

The first word after a memory reset needs no special case, because the
accumulator starts in ``IDLE``. The first pixel FIFO write after an engine
reset is accepted as soon as ``px_free`` is non-zero, which the dual-clock
FIFO shows only after both of its sides have left reset.

Model checking
--------------

Two Murphi models check the rules above. The message model contains the
engine, the pixel FIFO, the accumulator, the arbiter, the SDRAM controller,
the three image buffers, the output read and a host. Read data or a command
that a state does not expect is an error, while an unexpected pixel FIFO word
is handled by the stream rules. The pipeline model runs the read-modify-write
path cycle by cycle, with the pixel FIFO, the prefetch FIFO, the adder stage,
the write-back buffer, the controller queue and the read latency, and with
only the stalls that this document states.

You run both with ``make model``. The target needs ``rumur`` (Debian package
``rumur``) and a C compiler, writes everything under ``build/model/`` and
prints a line for every step. It fails on a violated property, a scenario that
was never reached, a missing ``rumur``, a verifier that does not compile, or a
run longer than 300 s (``MODEL_TIMEOUT`` changes the limit). It also plants a
bad rule in copies of the models and fails unless each copy is caught with
the expected message.

.. list-table:: Model sizes
   :header-rows: 1

   * - Quantity
     - Message model
     - Pipeline model
   * - Image
     - 1 or 2 bursts, one message per burst
     - 2 to 6 pixels, 2 words per burst, one pixel per word
   * - Events per frame
     - 3
     - 3
   * - Image buffers
     - 3
     - 1
   * - Pixel FIFO
     - 2 words
     - 2 words
   * - Prefetch FIFO
     - 2 bursts
     - 2 bursts
   * - Write-back buffer
     - 1 burst
     - 2 bursts
   * - Controller
     - 2 queued commands, 1 read response
     - 2 queued commands, one beat per cycle, read data 3 cycles after the beat
   * - Arbiter
     - any grant order
     - the order and batches of this document, batches of 2
   * - Upsets
     - one engine reset, one memory reset or a host that stops reading, one kind per run
     - one engine reset
   * - Stored sums
     - modulo 4
     - modulo 4

The partial of every event is a fixed non-zero function of the frame, the
event and the burst, so a lost, repeated or stale addition changes the stored
sum. The frame number is reduced to its lowest bit.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - At most one buffer is ``ACCUM`` and at most one ``OUTPUT``, each has its owner, and every ``READY`` buffer sits in the ready queue exactly once.
   * - Data
     - Every write carries the sum of its frame's partials up to its event, and the host receives the sums of all events.
   * - Order
     - Every stored sum carries the event and frame of its last write. A read of event ``k`` must find event ``k - 1`` of the same frame, and prefetch data reach the adder in pixel order.
   * - Messages
     - Read data for a client with no read in flight, accumulator read data outside ``EVENT`` and ``DRAIN``, stale data entering the prefetch FIFO, and write data missing at the write burst are errors.
   * - Deadlock
     - Rumur's deadlock check, and liveness: from every state a frame can still complete and, unless the host has stopped, reach the host. In the pipeline model every output request can still be served.
   * - Scenarios
     - Cover statements for drops, abandons, drains, resets with commands in flight, held descriptors and padding must each be reached.

The models leave out the following:

* The cine write and host cine read clients, for the reasons given under
  Cine traffic. Read data routing is checked with two read clients.
* Refresh, row changes, bank timing and bus turnarounds, which only delay
  commands. The batch condition on the open row is not modelled, so every
  burst counts as being in the open row.
* A change of image size between frames without a reset. The size is fixed
  for a run and changes only when the engine is reset.
* Two upsets in one run, and a memory reset in the pipeline model.
* The output block, the bridge, ``OUTPUT_ENABLE`` and the counters.
* FIFO depths of 8 bursts. The models use 1 and 2 bursts. No rule depends on
  a depth, but that is argued, not checked.

Because the message model allows any grant order, it says nothing about
starvation under the fixed order. The pipeline model checks that order.

Testbench cases
---------------

Each counterexample found while the models were written is a case that the
RTL testbench must contain. The rule in the last column is the one that fixed
it.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Rule
   * - Output takes a frame whose last write still waits
     - The last write of event 2 is issued and the buffer becomes ``READY``. The output takes it and issues its first read before the write has executed.
     - Ownership changes at issue, and the controller keeps the order, so the output reads the final sums.
   * - Abandon right after a completion
     - A frame completes with its last write still in the controller. Event 0 of the next frame starts and is abandoned after an engine reset.
     - The drain never cancels an issued command, so the completed frame keeps its last write.
   * - Read overtakes write at an event boundary
     - An image of one burst. The write of event 0 waits, the descriptor of event 1 is taken, and the read of event 1 executes first. This is the barrier taken out on purpose.
     - Event boundary rule.
   * - Last pixel in the adder stage
     - An image of 3 pixels, the last burst half padding, in a first pipeline model that wrote a short last burst as soon as its last pixel arrived. The last pixel of event 0 was in the adder stage while every burst in the write-back buffer was issued. The descriptor of event 1 was taken, and the reads of bursts 0 and 1 were issued before the write of burst 1 of event 0.
     - The event boundary counts the adder stage and the padding, and a burst is written only when it is full.
   * - Reads in flight at an abandon
     - The read of event 1 is issued, the engine is reset and re-sends the descriptor, and the frame is abandoned. The read data arrive after the accumulator has left ``DRAIN``.
     - The drain waits for every issued read and drops its data.
   * - Write granted in the cycle of the abandon
     - A write is granted in the cycle in which a word breaks a stream rule. The drain empties the write-back buffer before the write burst has taken its words.
     - A request granted in that cycle counts as issued, and the drain waits for issued writes.

The testbench must also contain the scenarios that the covers reach: a frame
dropped because no buffer is free, a host that stops reading while
acquisition continues, a memory reset with commands in the controller, an
engine reset inside an event, a transmit restart that sends event 0 in the
middle of a frame, and an image whose pixel count is 8 more than a multiple
of 16.
