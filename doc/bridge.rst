Bridge Block
============

The bridge block (``rtl/bridge/bridge.sv``) connects the image to the
application processor through the 32-bit synchronous FIFO bridge. It runs
on the 100 MHz clock that the bridge device supplies. It reads host packets,
acts on heartbeats and soft resets as they arrive, queues register requests
and serves them one at a time through the register bus crossings of the top
level, and sends responses, status packets, cine data packets and frame
packets back without ever interleaving two packets. The packet formats and the register map are
those of :doc:`interface` (Bridge bus, Packets, Register map).

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``bridge.sv``
     - status synchronizers, dropped-frame counter input, instances
   * - ``bridge_bus.sv``
     - I/O registers, bus direction, write and read strobes
   * - ``packet_receiver.sv``
     - packet parser, heartbeat and soft reset decode, request queue
   * - ``register_master.sv``
     - request execution, time-outs, bridge registers, responses
   * - ``packet_transmitter.sv``
     - choice between response and frame packets, frame length count, cine data words after their header, transmit register
   * - ``cine_stream.sv``
     - cine data FIFO read through landing registers, two-word buffer, halves in order, zero words after a memory reset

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
     - bridge clock and bridge-domain reset
   * - ``bridge_data_out``, ``bridge_data_oe``
     - out
     - 32, 1
     - data to drive on ``bridge_data`` and its output enable
   * - ``bridge_data_in``
     - in
     - 32
     - ``bridge_data`` as seen at the pins
   * - ``bridge_txe_n``, ``bridge_rxf_n``
     - in
     - 1, 1
     - bridge has space, bridge has data
   * - ``bridge_wr_n``, ``bridge_rd_n``, ``bridge_oe_n``
     - out
     - 1 each
     - write strobe, read strobe, bus turn-around
   * - ``frame_valid``, ``frame_ready``, ``frame_data``, ``frame_start``
     - in, out, in, in
     - 1, 1, 32, 1
     - frame packets from the output block
   * - ``m_req``
     - out
     - 6
     - request per domain: 0 conditioning, 1 transmit, 2 engine, 3 memory, 4 safety, 5 spare (never raised)
   * - ``m_write``, ``m_addr``, ``m_wdata``
     - out
     - 1, 16, 32
     - request payload, shared by all domains
   * - ``m_ack``, ``m_rdata``
     - in
     - 6, 6 x 32
     - acknowledge and read data per domain
   * - ``heartbeat_toggle``, ``arm_toggle``
     - out
     - 1, 1
     - to the safety block, one change per heartbeat and per arming write
   * - ``soft_reset_pulse``
     - out
     - 5
     - one bridge cycle per ``SOFT_RESET`` write, bit ``k`` from data bit ``k``
   * - ``output_enable``
     - out
     - 1
     - ``OUTPUT_ENABLE`` bit 0, to the memory block
   * - ``frames_dropped_toggle``
     - in
     - 1
     - memory domain, one change per dropped frame
   * - ``cine_out_pop``, ``cine_out_data``, ``cine_out_empty``
     - out, in, in
     - 1, 64, 1
     - read side of the cine data FIFO in the memory block
   * - ``forced_off``
     - in
     - 1
     - safety domain level
   * - ``domain_reset``
     - in
     - 4
     - reset levels of conditioning, transmit, engine and memory (bits 0 to 3)

The parameters ``TIMEOUT`` (default 1,024) and ``QUEUE_DEPTH_LOG2``
(default 4) must keep their defaults in the image.

The top level connects the data pins as follows, and must add nothing else
to either net::

    assign bridge_data = bridge_data_oe ? bridge_data_out : 'z;
    .bridge_data_in(bridge_data)

Bridge bus
----------

Every data bit and the three strobes leave from I/O registers, and every data
bit and both flags are sampled by I/O registers (attribute ``syn_useioff``,
with ``ioff_dir`` "input" on the input registers), each behind a DELAYG of
110 taps in the same I/O cell that removes the input hold fault of
:doc:`timing_budgets` (Bridge bus at 100 MHz).
nextpnr-ecp5 packs them into the I/O logic and stops with "Failed to pack
flipflop ... with 'syn_useioff' set into IOLOGIC" if a register does not
connect straight to its pin, so the block cannot be placed out of context.
The output enable of the data pins stays in the fabric, because the bus
always idles for a whole cycle between the two directions.

The flags reach the logic one cycle after the edge at which the bridge
sampled the strobes. The image therefore knows whether a word was taken
only in the cycle after it was offered.

The bus loads its output register from the transmit register of
``packet_transmitter.sv`` (``tx_valid``, ``tx_data``, ``tx_mark``), so the
choice of the next word starts and ends on flops and never waits for the
flags. The transmitter fills that register only while it is empty. Because
the bus takes at most one word every two cycles, the register is always
refilled before the bus can take again, and the bus rate is unchanged.

.. list-table:: Bus states
   :header-rows: 1

   * - State
     - ``bridge_data_oe``
     - ``bridge_oe_n``
     - ``bridge_rd_n``
     - ``bridge_wr_n``
     - Next
   * - drive
     - 1
     - 1
     - 1
     - write strobes
     - release, when the host has data and the bus can be handed over
   * - release
     - 0
     - 1
     - 1
     - 1
     - handover
   * - handover
     - 0
     - 0
     - 1
     - 1
     - read
   * - read
     - 0
     - 0
     - 0
     - 1
     - return, when reading stops
   * - return
     - 0
     - 1
     - 1
     - 1
     - drive

The table gives the pin values during each state. After reset the bus is in
the return state and then parks in the drive state.

Writing. A word is offered with ``bridge_wr_n`` low for one cycle, and the
next cycle always has ``bridge_wr_n`` high while the image looks at the
sampled ``bridge_txe_n``. A word that was not taken stays on the bus and is
offered again in the cycle after the image sees ``bridge_txe_n`` low. The
next word is offered only after the last one was taken, so the order is kept
for any pattern of ``bridge_txe_n``. The bus carries at most one word every
two cycles, 200 MB/s.

.. list-table:: Writing words A and B, with A refused once
   :header-rows: 1

   * - Cycle
     - ``bridge_wr_n``
     - ``bridge_data``
     - ``bridge_txe_n`` at the end of the cycle
     - Image
   * - 1
     - 0
     - A
     - 1
     - offers A, which is not taken
   * - 2
     - 1
     - A
     - 0
     - sees the refusal
   * - 3
     - 1
     - A
     - 0
     - sees ``bridge_txe_n`` low
   * - 4
     - 0
     - A
     - 0
     - offers A, which is taken
   * - 5
     - 1
     - A
     - 0
     - sees A taken and loads B
   * - 6
     - 0
     - B
     - 0
     - offers B, which is taken

Reading. When the host has data, the image releases the bus for one cycle,
drives ``bridge_oe_n`` low for one cycle, and then holds ``bridge_rd_n`` low.
A word is taken at every edge at which ``bridge_rd_n`` and ``bridge_rxf_n``
are both low. Reading stops, with ``bridge_rd_n`` and ``bridge_oe_n`` rising
together, when ``bridge_rxf_n`` was seen high, when the request queue is
nearly full, or when words have waited to be sent for 32 cycles. One cycle
with nobody driving follows before the image drives the bus again.

Direction. The image hands the bus to the host when the host has data, the
queue has room and no offered word is waiting for its flag, provided that
nothing waits to be sent, that ``bridge_txe_n`` is high, or that reads have
waited for 32 cycles. When both directions have work, each keeps the bus for
32 cycles in turn.

Host packets
------------

The receiver takes one word per cycle. In the header position it accepts the
types 0x01 (write), 0x02 (read), 0x03 (heartbeat) and 0x04 (cine read). Any
other word in the header position is dropped, and the next word is taken as
a header again.

A heartbeat toggles ``heartbeat_toggle`` in the cycle after its header
arrives. A write to ``SOFT_RESET`` (0x0002) sets ``soft_reset_pulse`` to bits
4:0 of its data word for one cycle, in the cycle after the data word arrives,
if the queue takes the write. The write is then queued like any other and
gets its write response in order. Both act before any request that waits in
the queue.

Reads, writes and cine reads enter a queue of 16 requests in distributed
RAM. The oldest request is moved from the RAM into a head register, which
the master decodes, so 17 requests can wait in all. Reading from the bridge
stops while 12 or more requests wait in the RAM, because up to three words
are already on their way and the check is one cycle old. A heartbeat that the
host sends behind them then waits until the master has taken some requests,
which with every request timing out is at most 10.24 us per request.

The throttle keeps the queue from filling. If a request still arrives while
all 16 entries are taken, it is dropped. It gets no response and has no
effect, and for a write to ``SOFT_RESET`` this includes the reset pulse.
``STATUS`` bit 3 is set by the first dropped request and stays set until the
bridge is reset, so you can read it, or take the status packet of reason 2
that its change sends, to learn that a request was lost. The case
``queue_full_soft_reset`` forces the throttle off to reach this state.

Register master
---------------

The master serves one request at a time, in queue order. It starts a request
when the last word of the previous response has been loaded into the
transmit register, and only from a head that was already in place in the
previous cycle. A request therefore waits three cycles from its last word to
its start when the queue is empty. The domain port, the ``ARM`` match and
the bridge register that a local read returns are decoded from the head in
that previous cycle, so a read of a bridge register returns its value of the
cycle before the request starts. The simulation assertion ``head_steady``
fails if a request is ever taken from a head that changed after its decode.
Bits 15:12 of the address select the domain.

.. list-table::
   :header-rows: 1

   * - Bits 15:12
     - Domain
     - Served by
   * - 0
     - bridge
     - the master itself, in one cycle
   * - 1
     - conditioning
     - port 0
   * - 2
     - transmit
     - port 1
   * - 3
     - engine
     - port 2
   * - 4
     - memory
     - port 3
   * - 6
     - safety
     - port 4
   * - 5, 7 to 15
     - none
     - response with status 2 at once

A request to a port follows the four-phase handshake of
``rtl/common/regbus_cdc.sv``. The master loads the next payload, waits until
``m_ack`` of the port is low, shows the payload and raises ``m_req`` on the
same edge, waits for ``m_ack``, takes
``m_rdata``, drops ``m_req`` and makes the response with status 0. It does not
wait for ``m_ack`` to fall, so a request to another port can start at once.

While ``m_req`` of a port is low, its ``m_ack`` is the domain's busy flag
rather than its acknowledge. Busy is set from the first synchronizer stage
that sees the request until the acknowledge has fallen, and it reaches the
bridge through its own two-stage synchronizer, which resets to 1. The master
registers ``m_ack`` and ``m_rdata`` of the port before it acts on them, and
it counts an acknowledge only if ``m_req`` was high in the sampled cycle. It
ignores the busy flag in the first two cycles of the wait, because those
samples were taken before a request dropped in the previous cycle had
fallen. The
domain starts an access only after it has seen the request on two edges in
a row, so at least one of those samples is newer than the busy flag that the
master saw low. After a domain reset the first sample needs no older one,
because the first synchronizer stage resets to 1, which also holds busy high
from the first edge. An access is therefore never started, and never
answered, for a request that the master dropped without an acknowledge.
This adds two bridge cycles to every access and one to its response, one domain cycle to every access
except the first after a domain reset, and one more domain cycle to the wait
between two requests to the same domain.

A reset of the domain alone clears the crossing's synchronizer and
acknowledge, but not its done marker. The marker is set on the edge at which
the register logic takes a write, which the domain reports on ``rb_taken``,
and cleared when the crossing has seen the request fall. In every domain but
transmit that is the edge at which ``rb_valid`` is high. The transmit domain
takes a write two edges later, and a reset in between leaves the marker
clear, so the write is made again after the reset. A request that is still
high after the reset is answered without a second access when the marker is
set, with read data 0, and is run again otherwise, which is always the case
for a read. Busy includes the marker, and in reset busy shows the marker
alone, so the master raises no new request to the domain before the domain
has seen the cut one fall. The marker and busy take power-up values from
initial blocks, as the reset copies do. The outcome for each phase of an
access is given in :doc:`interface` (Register access and a domain reset).

Because a payload changes only on the edge that raises a request, a domain
that starts a timed-out request late sees the payload of that request or of a
request to another domain, whose address it ignores. It never sees the next
request to itself, which the master raises only after busy has fallen.
Loading the payload as the request leaves the queue would let a domain that
leaves a long reset just before the time-out take the next write to itself
early, and again when that write is raised.

If 1,024 bridge cycles pass from the start of the request without an
acknowledge, the master drops ``m_req``, makes a response with status 1 and
adds one to ``TIMEOUTS``. The wait for a low ``m_ack`` at the start counts
toward the same limit, so a port whose acknowledge is stuck high costs one
time-out and never blocks the queue. The time-out flag passes a register
like ``m_ack``, so an acknowledge seen in the 1,024th cycle still wins, and
the time-out response is made in the cycle after it.

A write of 0x0000_A55A to ``ARM`` (0x6001) toggles ``arm_toggle`` when the
master starts it, which is after every request queued before it has been
answered. The write also goes to the safety domain on port 4.

A cine read starts as a write of the record to 0x4005 on port 3. Bit 0 of
the read data of that access tells whether the memory block accepted the
read. If it did, the master hands the transmitter the header
``{8'h84, tag, record}``, and the transmitter follows it with the 32,776 words
of the record from the cine data FIFO, the low half of each 64-bit word
first. The master starts the next request only when the last of these words
has been loaded into the transmit register. If the read was refused or
the write timed out, the master reads ``FE_STATUS`` (0x1004) on port 0 under
the same time-out rule and answers a status packet of reason 1. A time-out
of the start write counts in ``TIMEOUTS``.

If the memory domain is reset while a cine read is being served, from the
accepted start write to the last word, the transmitter sends zero words in
place of the rest of the record. The master then reads ``FE_STATUS`` and
sends a status packet of reason 3 with the request's tag. The reset is seen
through the ``STATUS`` synchronizer of the memory reset bit. No frame packet
starts while the master serves a cine read, so the status packet follows the
cine data packet directly.

Address 0x4005 belongs to the bridge. A host read or write of it is
answered with status 2 at once and never reaches the memory domain.

.. list-table:: Responses
   :header-rows: 1

   * - Request
     - Response
   * - write
     - ``{8'h82, tag, status}``
   * - read
     - ``{8'h81, tag, status}``, then the data (0 unless the status is 0)
   * - cine read, accepted
     - ``{8'h84, tag, record}``, then 8 header words and 32,768 data words
   * - cine read, refused or timed out
     - ``{8'h85, tag, 16'd1}``, then ``STATUS``, then ``FE_STATUS``
   * - cine read, cut by a memory reset
     - the cine data packet completed with zero words, then ``{8'h85, tag, 16'd3}``, ``STATUS`` and ``FE_STATUS``
   * - change of ``STATUS``
     - ``{8'h85, 8'h00, 16'd2}``, then ``STATUS``, then ``FE_STATUS``

In a status packet ``STATUS`` is the value in the cycle in which the packet is
made, and ``FE_STATUS`` is 0xFFFF_FFFF if its read timed out. That value is
impossible for a real ``FE_STATUS``, whose bits 31:16 read 0.

Status packets. While ``OUTPUT_ENABLE`` bit 1 is set, a change of any
``STATUS`` bit marks a status packet as pending. Several changes before the
packet is made give one packet. The master serves a pending status packet
and the queue alternately, so neither can hold up the other. Clearing bit 1
forgets a pending packet. A cine read is always answered, whatever bit 1 is.

Cine stream
-----------

The cine data FIFO is placed in the memory block, across the die from the
bridge, so the stream keeps every FIFO signal between flops.
``cine_out_pop`` is driven by a flop, and the FIFO ignores a pop while it is
empty. The head word and the empty flag are registered in every cycle, so a
word popped in one cycle is known to have landed in the next, and only then
enters the two-word buffer. The pop for the next cycle is raised only while
the buffered words, the landed word and the pop in flight leave room for one
more, which needs no FIFO signal. The simulation assertion
``cine_buffer_room`` fails if a word ever lands on a full buffer.

A drained word is replaced in the buffer four cycles later, while the
remaining word still has two halves to send, so the stream keeps up with the
bus. Words are kept only if a cine read was being served in the cycle of
their pop, as before.

Bridge registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset value
     - Contents
   * - 0x0000
     - ``ID``
     - 0x4246_0001
     - constant
   * - 0x0001
     - ``STATUS``
     - see below
     - bit 0 armed, bit 1 forced off, bit 2 imaging, bit 3 request dropped by a full queue, bits 7:4 conditioning, transmit, engine and memory in reset
   * - 0x0002
     - ``SOFT_RESET``
     - 0
     - write-only, reads 0
   * - 0x0003
     - ``TIMEOUTS``
     - 0
     - 32-bit count of requests ended by time-out, wraps
   * - 0x0004
     - ``FRAMES_SENT``
     - 0
     - 32-bit count of frame packets whose last word the bridge device took, wraps
   * - 0x0005
     - ``FRAMES_DROPPED``
     - 0
     - 32-bit count of changes of ``frames_dropped_toggle``, wraps
   * - 0x0006
     - ``OUTPUT_ENABLE``
     - 0
     - bit 0 sends frames, bit 1 sends status packets

Every other address of the bridge domain reads 0 and ignores writes, with
status 0. The ``STATUS`` bits are the input levels after two-stage
synchronizers, so they are two to three bridge cycles old.

Frames. ``OUTPUT_ENABLE`` bit 0 goes to the memory block as the level
``output_enable``, and the memory block takes a frame for output only while
it is set. A frame that is not taken is dropped by the memory block and
counted in ``FRAMES_DROPPED``. The bridge itself sends every frame packet
that reaches it, so a frame that had started when bit 0 was cleared is still
sent whole. ``OUTPUT_ENABLE`` resets to 0, so you must set bit 0 to receive
frames.

Order of events
---------------

.. list-table::
   :header-rows: 1

   * - Events that meet
     - Outcome
   * - a host write to ``ID``, ``STATUS``, ``TIMEOUTS``, ``FRAMES_SENT`` or ``FRAMES_DROPPED``, and a hardware update
     - The write is ignored and answered with status 0. Only the hardware changes these registers.
   * - a read of a counter and its increment in the same cycle
     - The read returns the value before the increment.
   * - a request that times out and a later read of ``TIMEOUTS``
     - The count is raised in the cycle the response is made, so the later read includes it.
   * - a write to ``SOFT_RESET`` and requests queued before it
     - The reset acts on arrival and can overtake them. It holds the domain for 16 bridge cycles plus the domain's own reset synchronizer, about 0.2 us, well inside the 10.24 us time-out. A request to that domain is served after the reset with status 0 and takes place either before the reset, whose defaults then replace a written value, or after it, on the reset values. Wait for every response before a soft reset if the order matters.
   * - a read of ``STATUS`` right after a soft reset
     - The reset bits pass the top-level stretcher, the domain's reset synchronizer and the synchronizers of ``STATUS``, so the read may or may not show the reset.
   * - a heartbeat and queued requests
     - The heartbeat acts on arrival.
   * - an arming write and queued writes before it
     - ``arm_toggle`` changes after every earlier request has been answered, so the arm follows the configuration written before it.
   * - a write to ``OUTPUT_ENABLE`` bit 0 and a frame being sent
     - The frame is finished. The new value reaches the memory block through its synchronizer and applies from the next frame it reads out.
   * - a response and a frame packet waiting together
     - At a packet boundary the response goes first. A frame packet that has started is sent to its end before any response.
   * - a pending status packet and a queued request
     - They are served alternately.
   * - two requests to one domain after a time-out
     - The second starts only after ``m_ack`` of that domain is low.
   * - a cine read and the requests behind it
     - The requests wait until the cine data packet or the status packet has been sent, at least 0.33 ms for an accepted read. Heartbeats and soft resets still act on arrival.
   * - a cine data packet and a frame packet
     - The cine data packet is a response, so it goes first at a packet boundary, and a frame packet that has started is sent to its end before it. No frame packet starts from the start write of a cine read until its last packet has been made.

Resets
------

The bridge domain is reset at configuration only (see :doc:`clocks`). There
is no soft reset bit for it, so the host cannot cut its own link.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the bridge
   * - bridge domain
     - The strobes rise and the data pins are released at once. The parser, the queue, the master, the response and the transmitter are cleared, ``m_req`` falls, and the counters and ``OUTPUT_ENABLE`` return to 0, which stops frame output. The payload registers keep their value. A register request that was cut off is not answered, and it takes place in its domain with its own payload or not at all. The master takes no request until every port shows ``m_ack`` low, or for at most 1,024 cycles, so no answer of the cut request can be taken for a later one. A packet being sent is cut off, and the host must expect its next packet to start with a header. ``heartbeat_toggle`` and ``arm_toggle`` are not reset, so a reset cannot look like a heartbeat or an arm. The crossing FIFO of the output block is emptied from both sides.
   * - memory domain
     - A frame packet that has started is completed with zero words by the output block (see :doc:`output`). A cine data packet is completed with zero words and followed by a status packet of reason 3. ``STATUS`` bit 7 is set while the reset lasts. The memory block clears ``frames_dropped_toggle`` in its reset, which would look like a dropped frame. The toggle therefore passes two more flops than the reset level of ``STATUS``, and a change is not counted while that level is high or for 4 cycles after it falls.
   * - any other domain
     - Its ``STATUS`` bit is set while the reset lasts. A request to it waits in the domain's ``regbus_cdc`` and is served after a soft reset of about 0.2 us with status 0. A write that the domain took before the reset is answered without a second access. The read data of the crossing takes no reset, so an acknowledge that reaches the bridge after the reset began still carries its data. Only a reset that lasts 10.24 us, such as a lost PLL lock, ends the request with status 1.

Counting the first cycle after the bridge reset ends as cycle 1, the bus
drives the data pins from cycle 2. The first write strobe can come in cycle
4, because a word passes the transmit register first, and the first read
strobe in cycle 5 (release, handover and the registered flags before it).

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals and method
     - Routed delay bound
   * - Bridge
     - every domain
     - ``m_req``, payload, acknowledge, busy flag and ``m_rdata`` through the ``regbus_cdc`` instances of the top level
     - payload under one destination period
   * - Bridge
     - Safety
     - ``heartbeat_toggle``, ``arm_toggle``, synchronized in the safety block
     - under 100 ns
   * - Bridge
     - Top level
     - ``soft_reset_pulse``, one bridge cycle from a register, stretched and synchronized by the top level
     - none
   * - Bridge
     - Memory
     - ``output_enable`` level from a register, synchronized in the memory block
     - under 8 ns
   * - Memory
     - Bridge
     - cine data FIFO (``async_fifo`` in the memory block), read on the bridge clock
     - as the pointers of that FIFO, see :doc:`memory`
   * - Memory
     - Bridge
     - ``frames_dropped_toggle``, two-stage synchronizer and two more flops, edge detect
     - under 10 ns
   * - Safety, top level, each domain
     - Bridge
     - ``forced_off`` and ``domain_reset``, one five-bit two-stage synchronizer, then armed and imaging derived from its outputs
     - under 10 ns

A toggle that changes at most once per 100 ns is never missed by a two-stage
synchronizer on 100 MHz, and dropped frames come at most once per frame. The
status levels are independent bits, so a sample that mixes old and new bits
is still a valid state. The block has no multicycle or false path inside one
clock.

Known hazards
-------------

These cases arise only when a domain's clock stops in the middle of an access
and later runs again, which the register bus cannot tell from a slow domain,
or when a domain leaves a reset of 10.24 us or more within two of its cycles
before the time-out.

- Its ``regbus_cdc`` can start an access, when the clock runs again, with the
  payload that the master shows at that moment, which may belong to a request
  to another domain. Every domain must therefore compare all 16 address bits,
  so that an access with another domain's address reads 0 and writes nothing.
  A sample taken on the edge at which the master changes the payload can mix
  two payloads, which no check covers.
  The answer of such an access is never taken for a later request, because
  the busy flag holds the next request to that domain back until it ends.
  While the clock is stopped, every request to that domain ends with status 1.
- A cine start write that timed out can still start a read in the memory
  block when its clock runs again. The words of such a read are popped and
  dropped while no cine read is being served, so the read ends and the loop
  can record again. A cine read served while such words arrive can receive
  them as its own.

Resources and timing
--------------------

.. list-table:: Yosys ``synth_ecp5 -nowidelut`` of ``bridge`` alone
   :header-rows: 1

   * - Bridge
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - without the cine read (commit 099ac16)
     - 752
     - 74
     - 15
     - 464
     - 0
     - 0
   * - with the cine read (commit ea898e5)
     - 1,042
     - 82
     - 16
     - 648
     - 0
     - 0
   * - with the landing registers of the cine stream
     - 1,005
     - 82
     - 16
     - 714
     - 0
     - 0
   * - with the transmit register as well
     - 959
     - 82
     - 16
     - 748
     - 0
     - 0
   * - with the queue head register and the decode ahead in the master
     - 990
     - 84
     - 16
     - 894
     - 0
     - 0

The cine read and the timing changes below cost about 210 LUT4 and 280
flip-flops in the bridge.
``cine_stream`` alone synthesizes to 133 LUT4, 8 CCU2C and 215 flip-flops,
most of them its landing register and two-word buffer, and the rest lies in
the master and the transmitter. The cine
data FIFO itself is counted in :doc:`memory`. The last three rows and the timing
below come from ``flow/ooc_unit.sh bridge 133 "1 2 3 4"``, the first from the
same synthesis of the bridge files of commit 099ac16.

.. list-table:: Out-of-context maximum frequency of ``bridge`` after routing, 133 MHz target
   :header-rows: 1

   * - Bridge
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - commit ea898e5
     - 150.7 MHz
     - 141.1 MHz
     - 154.1 MHz
     - 151.3 MHz
   * - with the landing registers of the cine stream
     - 155.0 MHz
     - 154.9 MHz
     - 143.4 MHz
     - 143.9 MHz
   * - with the transmit register as well
     - 144.4 MHz
     - 146.2 MHz
     - 155.0 MHz
     - 152.9 MHz
   * - with the queue head register and the decode ahead in the master
     - 202.1 MHz
     - 201.6 MHz
     - 192.6 MHz
     - 183.2 MHz

In the routed whole design of ``runs/pnr-04`` (seed 1) the bridge clock
reached 95.1 MHz. With the changes below it met 100 MHz on all four seeds
of ``runs/pnr-09`` (108.5 to 119.3 MHz). Its worst path ran from the read pointer of the cine data
FIFO, whose block RAM has a clock-to-output of about 4.3 ns, across the die
(3.24 ns of routing) into the pop and buffer decisions of the stream and on
to a buffer register, 10.52 ns in all. The empty flag passed three LUT levels
in the stream after the four of the FIFO, and the pop took it back into the
FIFO. With the landing registers the head word and the empty flag reach a
flop with no LUT on the bridge side, and the pop leaves a flop and passes the
two LUT levels of the FIFO's read pointer. An out-of-context run of one unit
does not time these paths. They were counted in a synthesis of the FIFO
(64 x 512) and the stream with their hierarchy kept, which is not part of the
repository. The four levels of the empty flag inside the FIFO remain ahead
of the route across the die.

Before the transmit register, the data of the bus output register passed
three LUT levels of word choice after the response words, the cine buffer
and the frame buffer, and its load enable passed the bus flags and the
transmitter state. Now both start on flops next to the bus, and the word
choice ends on the transmit register. The worst out-of-context paths of the
bridge then ran from the read pointer of the request queue through its
distributed RAM and the master to the transmit register, one RAM level and
five or six LUT levels, 144.4 to 155.0 MHz.

The queue head is now a register, and the master decodes it a cycle before
it can take it, samples ``m_ack`` and ``m_rdata`` of the port into flops and
keeps its time-out flag in a flop. The response fields are picked from flops
only. No path from the queue RAM or the register ports passes the master any
more. The worst paths run from the master state through the take decision
to the enable of the queue read pointer (seed 4, five LUT levels, 1.29 ns of
logic and 4.16 ns of routing) and through the transmitter and the bus (seeds
1 to 3, four to six LUT levels). The latter lie outside the master and were
not changed.

Three changes keep the queue and the acknowledge off the response path. The
receiver classifies each address as it queues it (``request_local``,
``request_refused`` and the bridge register index ``request_register``), the
queue's head flag is a register made from the next pointers, and the
response words load in every cycle without a waiting response, so the finish
decision drives only ``response_valid``. Before them, seed 1 reached
123.2 MHz on a path from the queue's read pointer through the domain decode
to the response registers, and later seed 4 reached 132.2 MHz through the
bridge register decode and 132.6 MHz from the selected acknowledge to the
load enable of the response words.
The out-of-context run has no pins, so the I/O registers of the bus are
plain flops there.

Placed together with the output block and a small test generator, the two
blocks take 1,895 LUT4 positions (``TRELLIS_COMB``), 1,218 flops and 4 block
RAMs, against a plan of 3,500 LUTs and 8 RAMs for log compression, bridge,
registers and cine DMA.

In the place-and-route run described in :doc:`output`, with the bridge pins
on their sites, nextpnr-ecp5 0.11.1 packed all 35 output registers and 34
input registers of the bus into 37 I/O logic cells. The bridge clock reached
109.5 to 120.6 MHz in seeds 1 to 4. Every critical path of the bridge clock
ran from the synchronized write pointer of the output FIFO through its empty
flag and read pointer to the distributed RAM read, inside ``async_fifo``, so
the aim of 133 MHz is not met for that reason. nextpnr does not time the
pins, and no timing budget of the bridge bus has been checked.

What was checked
----------------

The cine read was simulated with Verilator in a scratch testbench that is
not part of the repository. It joined the bridge, the ``regbus_cdc``
crossings of the conditioning and memory domains, the memory block with both
SDRAM models and the testbench host model of the project, with 10% write
stalls of the bridge device. It read two records of a recorded frame word by
word, with a register read queued behind a cine read, and checked status 2
for host accesses to 0x4005 and to an unknown domain, status packets of
reason 1 for an empty loop, an event above the last and a read after a
memory reset, and a memory reset in the middle of a cine data packet, which
ended with 32,776 words, zeros at the end and a status packet of reason 3.
A cine read to a memory domain held in reset ended with reason 1 after the
time-out and raised ``TIMEOUTS`` by one. All 27 checks passed. A bridge reset
during a cine data packet and the stopped-clock hazard above were not
simulated in this bench. In the top-level testbench the cases ``reduced``,
``host_stall``, ``cine_freeze_read``, ``cine_reset_read`` (a memory reset in
a cine data packet) and ``cine_reset_engine`` passed. An earlier version of
the transmitter started a waiting frame packet between a cut cine data
packet and its status packet of reason 3, which ``cine_reset_read`` caught.

The busy flag of the register crossing was checked in the top-level case
``resets_bridge``, in which a reset of the bridge alone cuts off a write to
the safety domain. Before the flag, the first read of ``SAFETY_STATUS``
returned the answer of that write (0 with status 0). With it, the seven
reads queued behind the reset are answered 4.1 us after it ends, and
``SAFETY_STATUS`` reads 0x01. The cases ``registers``, ``reduced``,
``host_stall``, ``abandon_reads``, ``separate_resets``, ``resets_safety``,
``resets_memory``, ``resets_transmit`` and ``resets_engine`` pass as well.
The time-out and stopped-clock cases were exercised only in a scratch
testbench of ``regbus_cdc`` with random clock ratios, resets and stalls,
which is not part of the repository. It found no stale answer. It did find
accesses with the payload of another port after a domain left a long reset
just before a time-out, which is the hazard listed above.

The landing registers of the cine stream and the transmit register were
simulated in the top-level cases ``reduced``, ``cine_freeze_read``,
``cine_host_stall``, ``cine_reset_read`` and ``resets_bridge`` after each of
the two changes, and with the transmit register in all 39 cases of
``make sim-ci`` and in the four-state run (``make sim-icarus``), all of which
passed. The assertion ``cine_buffer_room`` never failed. The record read
under host stalls ended 0.5 us earlier than before. In ``cine_freeze_read``
the second record was reported 26 us later, because the host model waits for
an idle bus after a cine data packet, and four frame packets that had waited
during the read now followed it without a pause. The planted faults of the
stream and the transmitter were not run again.

The queue head register, the decode ahead in the master and the landing
registers of the frame guard were checked with ``make lint`` (clean),
``make unit`` (7 of 7 benches passed) and the top-level cases ``reduced``,
``registers``, ``host_stall``, ``abandon_reads``, ``safety_heartbeat``,
``resets_bridge``, ``cine_freeze_read``, ``cine_host_stall``,
``cine_abandon``, ``cine_restart``, ``cine_wrap``, ``cine_resume``,
``cine_reset_read`` and ``separate_resets``, each run alone, and then in all
39 cases of ``make sim-ci``, which passed in 1,110 s. The assertions
``head_steady`` and ``frame_buffer_room`` never failed. The four-state run
(``make sim-icarus``) passed 11 of 11 checks. The netlist smoke test and the
planted faults were not run again.
