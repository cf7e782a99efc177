Memory Block
============

The memory block adds the partial image of every transmit event into one of
three image buffers in the two SDRAMs and hands each finished frame to the
output block. It takes the engine's words from the pixel FIFO, prefetches the
stored sums, adds the new partials and writes the results back, all on the
125 MHz memory clock. One arbiter in front of an in-order SDRAM controller
serves the accumulator, the output read and the cine clients. The rules for
the order of these accesses, the event boundary, the buffer states, frame
drops and resets are those of :doc:`protocol`, and this document describes
how the block implements them.

.. list-table:: Files in ``rtl/memory/``
   :header-rows: 1

   * - File
     - Contents
   * - ``memory.sv``
     - pixel FIFO, ``px_free``, cine FIFO, ``cine_ready``, cine data FIFO, registers, reset copies, streams to the sides and the instances below
   * - ``cine_writer.sv``
     - cine write client, recording rules, ring state and the read check
   * - ``cine_reader.sv``
     - host cine read client
   * - ``accumulator.sv``
     - stream checks, take decision, counts of the side FIFOs, read and write clients, drain
   * - ``image_buffers.sv``
     - buffer states, ready queue, ``FRAME_COUNT`` and the drop toggle
   * - ``output_reader.sv``
     - output read client, read-out FIFO and the ``out_*`` stream
   * - ``memory_arbiter.sv``
     - client capture, batches, pulls and returns by client
   * - ``sdram_controller.sv``
     - initialization, refresh, bank state and command timing
   * - ``memory_side.sv``
     - datapath of one device: command copies, write data, read capture, half adder, prefetch and write-back halves
   * - ``sdram_pads.sv``
     - I/O registers and the clock output of one device
   * - ``memory_fifo.sv``
     - single-clock FIFO with a registered head, used seven times, the four side FIFOs and the read-out FIFO with the head in the output register of their block RAM
   * - ``memory_reset.sv``
     - reset copy of one part

Normal operation
----------------

The engine writes descriptors and pixels into the pixel FIFO on its own
clock. ``px_free`` is registered on the engine clock and never overstates the
room, because the FIFO level seen on the write side lags the reads and the
writes of the current and the previous cycle are taken off. It saturates at
1,023 because the port has 10 bits.

On the memory side the words pass through a register behind the FIFO's block
RAM and an 8-word queue into the accumulator, which takes at most one word per
cycle. A descriptor of event 0
starts a frame in the lowest ``FREE`` buffer, or in the buffer of the oldest
finished frame when none is free, and that frame is dropped. Event 0 writes
each partial as the stored sum. In every later event the read client requests
the bursts of the frame in order, and the adder waits for the prefetched word
of each pixel. I and Q are added separately modulo 2^16. Because each event is
limited to plus or minus 2,047 per component, 16 events stay within plus or
minus 32,752, so the sum never wraps and nothing is saturated.

The adder packs two pixels into one 64-bit word, pixel ``p`` in half
``p & 1``. Each side adds the pixels of its own half and registers the sum
once more before it enters its write-back FIFO (`Datapath per side`_). After the event's last pixel the rest of the last burst is filled
with zero words, and in later events the matching prefetched words are
dropped. Every complete burst joins the write queue, and the write client
requests while the queue holds a burst. The next descriptor is taken only
when the write-back FIFO is empty, so every read of the next event is issued
after every write of this one.

After the last event's last write the buffer becomes ``READY``, joins the
ready queue and ``FRAME_COUNT`` counts it. When the output read is idle and
``output_enable`` is high, it takes the oldest ready frame, reads its bursts
into a 64-word FIFO and sends its ``n`` pixels on ``out_data``. Padding
pixels are never sent. The frame number, the OR of the flagged front ends of
all events, ``NC / 8`` and ``NR - 1`` of event 0's descriptor are held on
``out_frame``, ``out_flags``, ``out_groups`` and ``out_last_row`` for the
whole frame. The buffer is ``FREE`` again as soon as the read of its last
burst has been issued.

Cine loop
---------

The engine writes the records it copies into the cine FIFO on its own clock.
``cine_ready`` is made like ``px_free`` from the level seen on the write side,
less the writes of this cycle and the last, and is high only while one more
word fits. The engine may therefore write in every cycle in which it sees
``cine_ready`` high, and the FIFO never refuses a word.

The cine writer reads the FIFO on the memory clock. The word it works on is
held in the output register of the FIFO's block RAM, which loads on each
pop, and the next word waits in the read latch of the RAM. The writer's pop
therefore reaches only the read enables of the RAM and never its address.
A header word decides what happens to its record, as the table shows. A
record that is not written is read and dropped with its 16,384 data words,
without any SDRAM access.

.. list-table::
   :header-rows: 1

   * - Header word
     - Record
   * - next event index of the frame being recorded
     - written into the frame's slot
   * - event 0, ``CINE_CONTROL`` bit 0 set, no cine read in progress
     - starts a frame, in slot 0 after a reset or a freeze (the loop is emptied and ``CINE_FRAMES`` is taken), in the same slot when a frame is being recorded or was abandoned (the frame being recorded is abandoned), otherwise in the slot after the last one modulo ``L``
   * - any other
     - dropped, and a frame being recorded is abandoned

Data words pass through a 16-word staging FIFO and leave as 2,048 write
bursts, followed by the header burst, whose eight words are made from the
header word. The writer takes the next header word only after the header
burst of the last record has been issued. A header word is decoded in one
cycle and acted on in the next, while it waits at the head of the FIFO. A frame is held, and becomes the
newest, when the header burst of its last record is issued, and the index of
its last event is kept per slot in a 64 x 4 distributed RAM. Starting a frame
in the slot of the oldest frame of a full ring drops that frame from the
count of held frames.

You start a cine read with a cine read packet, and the bridge then writes
the record to 0x4005 (see :doc:`bridge`). The write is accepted when the loop
is frozen, the reader is idle, the slot is below ``L``, lies within the held
frames counted back from the newest, and the event index is not above the
slot's last event. The reader then requests the
header burst and the 2,048 data bursts of the record at the lowest priority.
It keeps the first four words of the header burst, which hold the eight
header words, and every data word, and puts them into the cine data FIFO
(512 x 64 bits), whose read side is on the bridge clock. The reader starts
two cycles after the accepted write, and ``CINE_STATUS`` bit 2 is high from
then until the last burst has been issued.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - memory
     - 125 MHz memory clock and memory-domain reset
   * - ``mem_clk_shifted``
     - in
     - 1
     - shifted
     - 125 MHz clock with the programmed phase for the SDRAM clock pins
   * - ``engine_clk``, ``engine_rst``
     - in
     - 1, 1
     - engine
     - write side of the pixel FIFO
   * - ``px_valid``, ``px_data``
     - in
     - 1, 48
     - engine
     - pixel FIFO write, word format of :doc:`specification`
   * - ``px_free``
     - out
     - 10
     - engine
     - registered lower bound of the free FIFO entries, 0 while either side is in reset
   * - ``cine_valid``, ``cine_data``
     - in
     - 1, 65
     - engine
     - cine FIFO write, word format of :doc:`specification`
   * - ``cine_ready``
     - out
     - 1
     - engine
     - registered, high only when a word written in this cycle fits, low while either side is in reset
   * - ``cine_wanted``
     - out
     - 1
     - memory
     - level from a register, high while ``CINE_CONTROL`` bit 0 is set or a frame is being recorded
   * - ``bridge_clk``, ``bridge_rst``
     - in
     - 1, 1
     - bridge
     - read side of the cine data FIFO
   * - ``cine_out_pop``, ``cine_out_data``, ``cine_out_empty``
     - in, out, out
     - 1, 64, 1
     - bridge
     - cine data FIFO read, ``cine_out_data`` is the head word while ``cine_out_empty`` is low
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - memory
     - pixel handshake, a pixel moves when both are high
   * - ``out_data``
     - out
     - 32
     - memory
     - accumulated pixel ``{I[15:0], Q[15:0]}`` in issue order
   * - ``out_first``, ``out_last``
     - out
     - 1, 1
     - memory
     - pixel 0 and pixel ``n - 1`` of a frame
   * - ``out_frame``, ``out_flags``
     - out
     - 16, 4
     - memory
     - frame number and flagged front ends, held for the frame
   * - ``out_groups``, ``out_last_row``
     - out
     - 5, 10
     - memory
     - ``NC / 8`` and ``NR - 1`` from the descriptor of event 0, held for the frame
   * - ``output_enable``
     - in
     - 1
     - bridge
     - ``OUTPUT_ENABLE`` bit 0, synchronized here
   * - ``log_offset``
     - out
     - 8
     - memory
     - ``LOG_OFFSET`` for the output block
   * - ``frames_dropped_toggle``
     - out
     - 1
     - memory
     - toggles once for every dropped frame
   * - ``rb_valid``, ``rb_write``, ``rb_addr``, ``rb_wdata``, ``rb_rdata``
     - in, in, in, in, out
     - 1, 1, 16, 32, 32
     - memory
     - register bus of the memory domain
   * - ``sdram_a_*``, ``sdram_b_*``
     - out, ``dq`` inout
     - as :doc:`interface`
     - memory
     - both devices get the same command and address, A carries bits 31:0 and B bits 63:32

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x4000
     - ``FRAME_COUNT``
     - R
     - 0
     - frames completed in SDRAM, 32 bits, wraps
   * - 0x4001
     - ``CINE_CONTROL``
     - RW
     - 0
     - bit 0 records, writing 0 freezes the loop at the next frame boundary; writing 1 to bit 1 abandons the frame being recorded, and reads as 0
   * - 0x4002
     - ``LOG_OFFSET``
     - RW
     - 16
     - bits 7:0, exported as ``log_offset``
   * - 0x4003
     - ``CINE_FRAMES``
     - RW
     - 60
     - bits 5:0, ring length taken when recording starts
   * - 0x4004
     - ``CINE_STATUS``
     - R
     - 0x3C00_0002
     - bit 0 recording a frame, bit 1 frozen, bit 2 read in progress, bits 13:8 newest slot, bits 21:16 frames held, bits 29:24 ring length in use
   * - 0x4005
     - cine read start
     - W
     -
     - a write with the record in bits 15:0 starts a cine read, and bit 0 of ``rb_rdata`` of the same access is 1 when the read was accepted

Every other address of the domain reads as 0 and ignores writes. ``rb_rdata``
is registered on the edge that sees ``rb_valid`` and held until the next
access. A write answers with the value before the write. The one exception
is bit 0 of the answer to a 0x4005 write. The record check is registered on
the edge that sees ``rb_valid``, so the bit is formed one gate after that
edge and is held from the next edge on. The register crossing takes the
read data in that cycle, so the bridge sees the same answer at the same
time as from a registered bit. The bridge counts
``FRAMES_DROPPED`` from the toggles of ``frames_dropped_toggle``. Frames are
dropped at most once per descriptor of event 0, far apart in time, so no
toggle can be missed by the two-flop synchronizer on the bridge side.

SDRAM controller
----------------

The two x32 devices form one 64-bit memory with bursts of 8 words, CAS
latency 3 and every word written whole (``dqm`` is always 0). The controller
keeps rows open and executes the requests of the arbiter strictly in the
order it accepts them. It never interrupts a burst, and it never reorders a
refresh against a read or a write. A request that hits the open row of its
bank is issued at once. A miss precharges the bank and activates the row.
The tables give the spacing in memory-clock cycles that the controller
enforces. The device figures are those of the assumed part.

.. list-table:: Device timing
   :header-rows: 1

   * - Parameter
     - Cycles
     - Note
   * - tRCD, ACTIVE to READ or WRITE
     - 3
     -
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 3
     -
   * - tRAS, ACTIVE to PRECHARGE
     - 6
     -
   * - tRC, ACTIVE to ACTIVE of one bank
     - 8
     -
   * - tRRD, ACTIVE to ACTIVE of another bank
     - 2
     - assumed, 14 ns class
   * - tWR, last write data to PRECHARGE
     - 2
     - PRECHARGE 9 cycles after WRITE
   * - tRFC, REFRESH to any command
     - 9
     -
   * - tMRD, LOAD MODE REGISTER to any command
     - 2
     -

.. list-table:: Command spacing on the data bus
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - READ
     - READ
     - 8
   * - READ
     - WRITE
     - 13 (CAS latency, burst and two idle cycles for the bus turn-around)
   * - WRITE
     - READ or WRITE
     - 8
   * - READ
     - PRECHARGE of its bank
     - 8

The mode register is loaded with 0x033 (burst length 8, sequential, CAS
latency 3, burst writes). A refresh is due every 900 cycles (7.2 us). It takes
priority over the next request, precharges all banks once their write
recovery has passed and issues AUTO REFRESH, so the gap between refreshes is
at most 900 cycles plus the longest wait for precharge, about 915 cycles, well
inside 7.8 us. The scratch SDRAM model measured at most 908 cycles.

Pipeline to the pins. The controller decides a command in cycle ``d``. The
command passes two controller registers, two fabric copies at each side and
the I/O output register, so it is on the pins from cycle ``d + 5``. The
controller pulls write data in cycles ``d + 1`` to ``d + 8``, and the words
reach the pins together with the WRITE along the paths given in `Datapath
per side`_. Read data are taken by the I/O input register
``READ_CAPTURE`` cycles after the READ reaches the pins and one cycle later by
a fabric register. ``READ_CAPTURE`` is 4 (CAS latency plus one), which is what
the SDRAM budget in :doc:`timing_budgets` (SDRAM at 125 MHz) requires for the
phase of :doc:`clocks`.
The command, chip select and output-enable I/O registers power up inactive.

Decision timing. Each timer of the controller has a done flag beside it,
loaded a cycle ahead from the value the timer will have, so the command
decision reads flags and compares no timer. The checks of the waiting
request (row hit, open bank, the waits of its bank and of the data bus) are
registered like its row check, and they are trusted only when neither the
request nor the bank state changed in the cycle before. The timers they
read then count down freely, except that a refresh reloads the ACTIVE waits,
so a timer at 1 or 0 is taken as done. A bank loads its own timers when the
request is for it, so the request bank never selects a timer value.
Simulation compares every flag with its timer (``timer_flags_match``,
``head_flags_match``).

Initialization. After configuration the controller waits 16 cycles and then
200 us with COMMAND INHIBIT on the pins, precharges all banks, issues 8 AUTO
REFRESH and loads the mode register. A flag that no reset clears records that
this has been done once. After a later reset of the memory domain the
controller waits the 16 cycles, precharges all banks at once and goes
straight to the 8 refreshes, which takes about 0.8 us. This closes any row
the reset left open within tRAS(max) and keeps the refresh gap short.

Address mapping
---------------

A 24-bit word address ``A`` maps to column ``A[8:0]``, bank ``A[10:9]`` and
row ``A[23:11]``. The arbiter and the controller work with burst addresses
``A >> 3`` (21 bits). Burst ``j`` of image buffer ``b`` is burst address
``0x2000 b + j``, so one row holds 64 bursts and consecutive rows of an image
fall into consecutive banks. Burst ``i`` of cine record ``r`` is burst address
``0x8000 + 0x800 r + i`` and the header of record ``r`` is ``0x1E8000 + r``,
so a record fills 32 rows of one bank after the other.

Arbiter
-------

.. list-table::
   :header-rows: 1

   * - Client
     - Number
     - Command
     - Order at the end of a batch
   * - accumulation write
     - 0
     - write
     - 1 or 2, alternating with accumulation read
   * - accumulation read
     - 1
     - read
     - 1 or 2, alternating with accumulation write
   * - output read
     - 2
     - read
     - 3
   * - cine write
     - 3
     - write
     - 4
   * - host cine read
     - 4
     - read
     - 5

The arbiter holds one request at a time for the controller. When it captures
a request the client is told (``taken``) and counts the burst as issued.
Because only one request is held and the controller keeps order, the order of
capture is the order of the commands on the SDRAM. A client keeps the grant
for up to 4 bursts while it requests, its next burst lies in the same row and
bank as its last one, no refresh is due and no precharge has closed the row.
At the end of a batch the grant goes to the first requesting client in the
order of the table. The accumulation client that did not hold the last
accumulation batch comes first.

Client requests are registered, and each client lowers its request for the
cycle after a capture is reported. The arbiter therefore waits two cycles
after each capture before it captures again, which costs nothing because a
burst occupies the data bus for 8 cycles. The client of every read is carried
beside the command through a shift register as long as the fixed read
latency, which delivers each returning burst to its client in issue order, as
the read tag FIFO of :doc:`protocol` does.

The cine clients follow the same rules as the others. The cine writer
requests while a whole burst waits in its staging FIFO and feeds the write
data straight from its head. The cine reader requests only while the cine
data FIFO has room for the burst on top of the words its reads in flight
will bring.

Sizes and bandwidth
-------------------

.. list-table:: Storage
   :header-rows: 1

   * - Storage
     - Size
     - Implementation
   * - Pixel FIFO
     - 1,024 x 48 bits
     - ``async_fifo``, 3 block RAMs
   * - Stream queue
     - 8 x 48 bits
     - distributed RAM
   * - Prefetch FIFO
     - 64 x 64 bits (8 bursts)
     - a 64 x 32 half at each side, one block RAM each
   * - Write-back FIFO
     - 64 x 64 bits (8 bursts)
     - a 64 x 32 half at each side, one block RAM each
   * - Read-out FIFO
     - 64 x 64 bits (8 bursts)
     - 2 block RAMs, whose output registers hold the head
   * - Cine FIFO
     - 512 x 65 bits
     - ``async_fifo`` with ``OUTPUT_REGISTER``, 2 block RAMs, whose output registers hold the writer's word
   * - Cine staging FIFO
     - 16 x 64 bits (2 bursts)
     - distributed RAM
   * - Cine data FIFO
     - 512 x 64 bits
     - ``async_fifo``, 2 block RAMs
   * - Last event per slot
     - 64 x 4 bits
     - distributed RAM

The pixel FIFO must cover the longest pause of the accumulator while the
engine keeps writing at 90 MHz, plus the few cycles by which ``px_free``
lags. The longest pause in normal operation is a refresh (about 20 cycles)
followed by a batch of 4 output reads and its two turn-arounds (about 60
cycles) and an event boundary (about 40 cycles), so about 120 memory cycles or
90 pixels. A batch of cine bursts takes the place of the output batch in
that sum, because the accumulation clients come first at the end of every
batch. The 1,024 entries fixed by :doc:`protocol` hold 11 us of engine
output, more than ten times that. Only the first 200 us after configuration
fill the FIFO, and the engine then waits on ``px_free``.

An event of the full 192 x 512 image moves 98,304 x 8 B = 786,432 B for the
accumulation, 6,144 read bursts and 6,144 write bursts, or 98,304 data cycles.
A pair of batches, 4 reads and 4 writes, takes 69 cycles for 64 data cycles
(92.8%) because of the read-to-write turn-around. Refresh costs about 2%, and
row changes fall into another bank, where the precharge and activation hide
behind the running bursts. Output reads add 384 bursts per event (1/16 of a
frame of 6,144 bursts). Event 0 writes only, and the adder limits it to one
pixel per cycle.

.. list-table:: Time per event at full size, memory clock 125 MHz
   :header-rows: 1

   * - Case
     - Memory time
     - Share of the 2.083 ms event
   * - Read-modify-write event, derived (91% efficiency)
     - 0.86 ms
     - 41%
   * - Read-modify-write event, simulated with an engine faster than the memory
     - 0.862 ms (107,725 cycles, 91.3%)
     - 41%
   * - Event 0, adder limit of one pixel per cycle
     - 0.786 ms
     - 38%
   * - Output reads of one event, 384 bursts
     - about 0.03 ms
     - 1.4%
   * - Engine at 90 MHz, one pixel per cycle
     - 1.092 ms (engine-bound)
     - 52%

With the engine at 90 MHz the accumulator keeps up with every pixel, and the
pixel FIFO stays nearly empty.

Datapath per side
-----------------

SDRAM A is on the left edge of the die (banks 7 and 6) and SDRAM B on the
right edge (banks 2 and 3). The two devices stay in lockstep on their own
pins and take the same commands, but the datapath of each device is placed
at its own side, so that no data net has to cross the die within one cycle.
The block is divided into a centre and two sides. Side A holds bits 31:0 of
every 64-bit word and side B bits 63:32. The adder puts pixel ``p`` into half
``p & 1``, so side A holds the even pixels and side B the odd ones, and each
side adds its pixels without the other.

.. list-table:: What each part holds
   :header-rows: 1

   * - Function
     - Centre
     - Each side
   * - Command and address
     - controller decision and its two registers
     - own copy of the command in two fabric registers, and the I/O output registers of its device
   * - Write data
     - pull decision, cine staging FIFO and the cine word register
     - cine word register, select between its write-back half and its half of the cine word, data register, output-enable copy, I/O registers
   * - Read capture
     - read-out FIFO, cine reader and cine data FIFO, fed from one register per side
     - I/O input registers, fabric capture register and two alignment registers
   * - Read-modify-write add
     - stream checks, take decision, counts, requests, drain and event boundary
     - adder stage, I and Q sums of its own pixels, zero padding words
   * - FIFOs feeding the datapath
     - pixel FIFO, stream queue, cine FIFO, cine staging FIFO
     - prefetch half and write-back half, 64 x 32 bits, one block RAM each, whose output register is the head
   * - Other
     - arbiter, image buffers, output reader, cine writer and reader, registers
     - its own reset copy

The sides never exchange anything directly. Every stream between the centre
and a side leaves a register in the centre and is taken by a register at the
side, or the other way round, with no logic between them. No side reports
any status to the centre. The centre keeps its own count of every side FIFO, formed from its
own decisions, and the sides only carry out what they are told at a fixed
delay.

.. list-table:: Streams between the centre and the sides
   :header-rows: 1

   * - Stream
     - Direction
     - Content
     - Form
   * - Command
     - centre to both sides
     - ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba``, ``addr``
     - controller output register, two side registers
   * - Output enable
     - centre to both sides
     - drive the data pins
     - controller output register, one side register
   * - Pixel operation
     - centre to both sides
     - pixel, padding step, flush, half, last pixel, stored sum wanted, I and Q (12 bits each)
     - launch register per side, capture register at the side
   * - Write pull
     - centre to both sides
     - accumulator pull, which also selects the write-back half over the cine word
     - launch register per side, capture register at the side
   * - Cine write word
     - centre to both sides
     - 64 bits, each side takes its half
     - register behind the cine staging head, register at the side
   * - Read return
     - centre to both sides
     - prefetch push
     - launch register per side, capture register at the side
   * - Read data
     - each side to the centre
     - 32 bits per side
     - first alignment register at the side, read data register in the centre
   * - Reset
     - unit input to every part
     - memory-domain reset
     - one copy per part, see `Resets`_

Latency
~~~~~~~

One arbiter decision becomes one request to the controller, and the
controller turns it into one command and one run of pull or return marks.
The command and the output enable leave the controller's output registers
and pass the same registers at both sides. The pull, return and operation
marks leave a launch register of their own for each side in the centre and
pass the same number of registers at the side. The launch copies carry keep
attributes so that synthesis cannot merge them. Both devices therefore see
every command, pull and return in the same cycle, and the data of a write reach both sets of
pins together with the WRITE. The table gives the cycle of each step after
the controller decides a command in cycle ``d``, after the first word of a
read reaches the capture register in cycle ``r``, and after the accumulator
takes a pixel in cycle ``t``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Command decided
     - ``d``
   * - Controller registers
     - ``d + 1``, ``d + 2``
   * - Side command registers
     - ``d + 3``, ``d + 4``
   * - Command on the pins of both devices
     - ``d + 5``
   * - Write pull at the controller, cine staging pop
     - ``d + 1`` to ``d + 8``
   * - Pull launch registers, cine word register in the centre
     - ``d + 2`` to ``d + 9``
   * - Pull at the side (write-back half pop), cine word register at the side
     - ``d + 3`` to ``d + 10``
   * - Output enable at the controller
     - ``d + 3`` to ``d + 10``
   * - Side write data register, side output-enable register
     - ``d + 4`` to ``d + 11``
   * - Write data on the pins, pins driven
     - ``d + 5`` to ``d + 12``
   * - First read word in the capture register, read valid at the controller
     - ``r``
   * - Return launch register, first alignment register
     - ``r + 1``
   * - Prefetch half push at the side, read data register in the centre
     - ``r + 2``
   * - Take decision
     - ``t``
   * - Operation launch register
     - ``t + 1``
   * - Operation at the side, prefetch half pop
     - ``t + 2``
   * - Adder stage
     - ``t + 3``
   * - Sum register, write-back half push
     - ``t + 4``

The cine writer pops on the controller's pull, a cycle ahead of the
accumulator, because its word passes a register in the centre and another at
each side before the side selects it. The controller's read delay counts
from its decision to the capture register, and ``READ_CAPTURE`` from the
pins. The 13-cycle spacing from READ to WRITE is counted at the pins and
holds for both devices, because the output enable and the command take the
same path to them. The output read and the cine reader get their words two
cycles later than before, which changes no rule because they
count their reads in flight until the last word has arrived.

Depths and rates
~~~~~~~~~~~~~~~~

The pixel operation stream carries at most one pixel or padding step per
cycle, and each side's data path moves 32 bits per cycle in each direction,
500 MB/s at 125 MHz. No rate changes with the split. Each side adds at most
one pixel per cycle, and on average every other cycle, because the pixels
alternate between the sides. The side FIFOs keep the depths of the 64-bit
FIFOs they replace, and each half fits one block RAM, so the block RAM count
stays at four.

.. list-table::
   :header-rows: 1

   * - Side FIFO
     - Size
     - Bound
   * - Prefetch half
     - 64 x 32 bits
     - The centre reserves 8 words per issued read and requests only while the reservation is at most 56 words. A side pushes a word 2 cycles after the centre sees it return and pops 2 cycles after the centre decides the pop (side A pops at the even pixel, which is earlier still). A side therefore never holds more than the centre reserved 2 cycles before, at most 64 words.
   * - Write-back half
     - 64 x 32 bits
     - The centre counts a word when it decides it (side A's half at the even pixel, a padding word at its step) and takes no pixel while its registered count is above 56. It can decide 2 more words before the check sees them and a padding run adds at most 4, so the count stays at or below 62. A side pushes 4 cycles after the decision and pops 2 cycles after the centre's pull, so it holds at most 2 words more than the centre counts, 64 at most.

Two margins follow from the latencies. The centre counts a returned word as
available 4 cycles after it sees it return, so an operation that uses the
word reaches the side at ``r + 6``, the first cycle in which the word can be
at the head of the side's FIFO (push at ``r + 2``, head 4 cycles later). This
is the same delay from return to use as with one datapath. The centre counts
a write burst as ready when it decides the burst's eighth word. A request,
its capture, the controller decision and the pull registers take at least 6
cycles, so the pull of word ``j`` reaches the side no earlier than
``t + 6 + j``, and the word is at the head of the side's FIFO from
``t + 1 + j`` at the latest.

The sides run open loop, so a register added to one side's stream alone
would go unnoticed by the hardware. The stream delays are therefore named in
the accumulator (``OPERATION_DELAY``, ``PUSH_DELAY``, ``HEAD_DELAY``), and the
delay after which the centre counts a returned word is derived from them.
Simulation assertions check the rest. ``sides_in_step`` compares every launch
and capture register of the two sides and their command and output-enable
copies in every cycle. ``side_prefetch_ready`` fails when an operation needs
a prefetch word that is not at the side's head, ``side_writeback_ready`` when
a pull finds no word, and ``side_fifo_bounds`` when a side FIFO is pushed
while full.

Resets and the event boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre and both sides take their resets from copies of the one unit
reset input. Every copy asserts at once and releases on the same clock edge,
one cycle after the input, so the sides leave reset in the same cycle as the
centre. A memory-domain reset alone in mid-traffic empties the side FIFOs,
clears the operation, pull and return registers and sets the command copies
to COMMAND INHIBIT and the data pins to input, on both sides. Nothing in a
side survives the reset, so the sides restart in step with the centre.

The assertions of the two side copies can fall on either side of a clock
edge, and one device can then take one more command than the other, at most
one cycle after the assertion. A stray ACTIVE leaves a bank open on one
device, and a stray WRITE writes a burst with the data pins released. The
controller waits 16 cycles after the release before it decides PRECHARGE
ALL, which reaches the pins 5 cycles later, so at least 22 cycles separate
the stray command from the precharge. That is more than tRAS (6 cycles) and
the spacing from WRITE to PRECHARGE (9 cycles). A memory reset keeps no
stored data, because every image buffer becomes ``FREE`` and the cine loop
holds no frame, so the stray write cannot damage anything that is read
later. The rest of the reset is as described in `Resets`_.

The order of commands is still decided in the centre by the arbiter and the
controller, and the event boundary is still taken there. The centre counts a
write-back word from the cycle in which it decides it, so the count covers
every register between the take decision and the side FIFOs, as
:doc:`protocol` requires. The next descriptor is taken only when that count
is zero, no burst waits and no write is in flight, which is the condition of
one datapath. Every read of event ``k + 1`` is therefore issued after every
write of event ``k``, and the order of reads and writes at the event boundary
does not change. A side pops its write data two cycles after the centre
counts the pull, and the flush of a drain travels down the operation stream
with the same two cycles, so it reaches a side after the side's last pull.

Resets
------

Every flop of the block takes its reset from one of eleven copies of the
unit's reset input, one per part. A copy is a flop set asynchronously by the
input with the input as its data, so it asserts at once and releases exactly
one cycle after the input. Each copy is kept apart in synthesis, so that no
reset net reaches across the block. The table gives the flops with a reset
on each copy in a synthesis of ``memory`` alone.

.. list-table::
   :header-rows: 1

   * - Copy
     - Part
     - Flops
   * - ``reset_accumulate``
     - accumulator
     - 221
   * - ``reset_controller``
     - SDRAM controller
     - 217
   * - ``reset_cine_write``
     - cine writer, read side of the cine FIFO and its head, reset synchronizer
     - 181, and the FIFO pointers through its reset handshake
   * - ``reset_read_out``
     - output read, ``output_enable`` synchronizer
     - 90
   * - ``reset_side_a``, ``reset_side_b``
     - one side each, and the launch registers of its streams
     - 126 each
   * - ``reset_cine_read``
     - cine reader, write side of the cine data FIFO
     - 67, and the FIFO pointers through its reset handshake
   * - ``reset_buffers``
     - image buffers
     - 50
   * - ``reset_arbiter``
     - arbiter and the delayed returns
     - 50
   * - ``reset_stream``
     - read side of the pixel FIFO, its output register and the queue
     - 21, and the FIFO pointers through its reset handshake
   * - ``reset_registers``
     - register block
     - about 50, reset on the clock

The register copy releases a cycle after the unit's input, when an access
can already arrive. The registers therefore take that copy on the clock, and
an access in the same cycle wins, so the first access after a reset is
answered and written as any other.

A reset of the memory domain alone has these effects.

* The pixel FIFO is emptied from both sides, and ``px_free`` reads 0 until
  both sides are out of reset. The engine holds its pixels.
* The accumulator, the buffer states, the ready queue and the output read
  restart. Every buffer is ``FREE``, and the frame being built, every finished
  frame and the frame being read out are lost. ``out_valid`` is low from the
  reset on. ``FRAME_COUNT`` is 0, ``LOG_OFFSET`` is 16 and ``CINE_CONTROL`` is
  0.
* The cine FIFO and the cine data FIFO are emptied from both sides.
  ``cine_ready`` and ``cine_wanted`` are low, so a copy in progress waits. The
  loop holds no frame, a cine read in progress ends and ``CINE_STATUS`` reads
  0x3C00_0002. The cine writer drops FIFO words until a header word that
  starts a frame, so the rest of a record that the engine sends after the
  reset is dropped.
* The command pins show COMMAND INHIBIT and the data pins are released
  within two cycles of the reset, which can cut a burst. After the reset the
  controller initializes the SDRAM again as described above. Refresh pauses
  for the length of the reset plus about 0.8 us. The stored data are lost
  anyway.

The first register access after the reset is answered normally, because the
register block has no start-up state. The first pixel write is accepted as
soon as ``px_free`` is non-zero. The accumulator leaves reset in ``IDLE`` and
discards words until a descriptor of event 0, which starts a frame. Its
SDRAM accesses wait for the initialization, and its words wait in the pixel
FIFO meanwhile.

A reset of the engine domain alone empties the pixel FIFO from both sides, so
the words not yet taken are lost. The memory domain needs no signal for it.
The next word breaks a stream rule unless the reset fell between two events,
the frame being built is abandoned and its buffer is ``FREE``. ``READY`` and
``OUTPUT`` buffers are kept, and the output goes on. A reset of the transmit
domain shows up as a descriptor of event 0 in the middle of a frame, which
abandons that frame and starts the next.

A reset of the engine domain also empties the cine FIFO. The writer sees the
engine reset through a synchronizer of its own and one register behind it
(see `Engine reset of the cine writer`_), abandons the frame being
recorded, whose slot is used again by the next frame, and drains as the
accumulator does below. A reset of the bridge domain empties the cine data
FIFO. The reader sees it through the same synchronizer, issues no further
burst and drops the data of its reads in flight.

When a frame is abandoned the accumulator lowers its requests, waits two
cycles so that a capture of its last registered request is counted, waits
for every issued read to return and every issued write to take its data,
discards the read data that arrive meanwhile and empties the prefetch and
write-back FIFOs.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Method
     - Bound
   * - pixel FIFO pointers
     - engine to memory and back
     - ``async_fifo``, Gray pointers through two flops, reset held until both sides have seen it
     - routed skew between pointer bits under one period of the receiving clock (8 ns, 11.1 ns)
   * - ``output_enable``
     - bridge to memory
     - ``sync_bits``, level
     - none, the level changes only by register writes
   * - ``frames_dropped_toggle``
     - memory to bridge
     - toggle, synchronized by the bridge
     - toggles at least one event (2 ms) apart
   * - cine FIFO pointers
     - engine to memory and back
     - ``async_fifo``, as the pixel FIFO
     - as the pixel FIFO (8 ns, 11.1 ns)
   * - cine data FIFO pointers
     - memory to bridge and back
     - ``async_fifo``, as the pixel FIFO
     - routed skew between pointer bits under 10 ns and 8 ns
   * - ``engine_rst``, ``bridge_rst``
     - engine and bridge to memory
     - ``sync_bits``, two levels
     - none, a reset lasts several cycles of the memory clock
   * - ``cine_wanted``
     - memory to engine
     - level from a register, synchronized by the engine
     - none, the engine samples it once per event
   * - ``mem_clk_shifted``
     - PLL C to the SDRAM clock pins
     - ODDRX1F only, no data path
     - phase set in :doc:`clocks`

The register bus crosses in ``regbus_cdc`` at the top level. There is no
multicycle or false path inside the memory clock.

Choices at the boundaries
-------------------------

These points are decisions of this block that the contract documents leave
open or do not list.

* ``output_enable`` is a port of this block that is not in the boundary
  table of :doc:`specification`. :doc:`protocol` needs the output read to take
  no frame while ``OUTPUT_ENABLE`` bit 0 is clear, and the bit lives in the
  bridge domain.
* When a descriptor of event 0 drops the oldest frame in the same cycle as the
  idle output read would take it, the accumulator wins and the output takes
  the next ready frame one cycle later.
* Frame start, completion and abandonment reach the buffer states one cycle
  after the accumulator decides them, in the order they happened.
* A burst joins the write queue when its eighth word is written, which for
  the last burst of an event is after the zero padding.
* The event boundary and the end of a frame wait until the write-back FIFO is
  empty, which is up to 8 cycles after the last write has been issued.
* The block sends exactly the ``n`` pixels counted in event 0. It does not
  check that ``n`` equals ``NC x NR`` from the descriptor, which the output
  block relies on.
* The cine writer checks only the event index of a header word against the
  frame being recorded, not its frame number.
* A write to 0x4005 is accepted only when the reader is idle, that is, its
  last burst has also returned, which is about 20 cycles after
  ``CINE_STATUS`` bit 2 falls. The bridge starts the next cine read only after
  the whole packet, so only a direct access of the register bus can see the
  difference.
* The engine and bridge resets reach the cine clients through a
  synchronizer of their own rather than from the FIFOs, whose reset state is
  not a port.

Resources and timing
--------------------

Synthesis was run with ``read_slang`` and ``synth_ecp5 -nowidelut`` on
``memory`` with ``async_fifo`` and ``sync_bits``, after reading the ECP5 cell
library (``read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v``), because
the pads instantiate ``OFS1P3DX``, ``OFS1P3BX``, ``IFS1P3DX``, ``BB`` and
``ODDRX1F``.

.. list-table:: Synthesis of ``memory``
   :header-rows: 1

   * - Resource
     - Used
     - Plan
   * - LUT4 (logic 1,763, carry 384, distributed RAM 72)
     - about 2,220
     - 2,000 for controller and arbiter
   * - Flip-flops, of them 240 in I/O cells
     - 2,289
     -
   * - DP16KD block RAM
     - 9
     - 6 plus 8
   * - I/O cells, ODDRX1F
     - 64 bidirectional, 2
     -

The synthesis figures above predate the changes to ``memory_fifo`` and the
accumulator described below, which remove about 70 LUT4 and 136 flip-flops
from every 64-bit FIFO.

Out-of-context timing was run per unit with ``flow/ooc_unit.sh UNIT 167``, a
third above the 125 MHz clock, on seeds 1 to 4 (``runs/ooc-units.md``). The
figures of ``cine_writer``, ``cine_reader``, ``output_reader``,
``memory_arbiter``, ``memory_fifo``, ``accumulator`` and
``sdram_controller`` are of the current tree. The pads hold I/O registers and
were not run alone.

.. list-table:: Out-of-context maximum frequency after routing, seeds 1 to 4
   :header-rows: 1

   * - Unit
     - Lowest
     - Highest
   * - ``accumulator``
     - 183.2 MHz
     - 190.0 MHz
   * - ``sdram_controller``
     - 188.4 MHz
     - 209.4 MHz
   * - ``output_reader``
     - 189.8 MHz
     - 197.1 MHz
   * - ``image_buffers``
     - 276.2 MHz
     - 291.9 MHz
   * - ``cine_writer``
     - 188.8 MHz
     - 201.1 MHz
   * - ``cine_reader``
     - 268.0 MHz
     - 295.1 MHz
   * - ``memory_arbiter``
     - 204.9 MHz
     - 212.2 MHz
   * - ``memory_fifo``
     - 194.2 MHz
     - 197.8 MHz

Every unit meets 167 MHz on every seed. The accumulator decodes the staged
word of the pixel stream in the cycle before it reaches the head
(``pixel_fits``, ``starts_frame``, ``continues_frame``), so the take decision
selects among registers, and the FIFO arrays carry ``no_rw_check``, so Yosys
puts no bypass select behind their block RAMs. The longest accumulator path
is now the block RAM output into the prefetch head register (5.46 ns). The
whole block was not placed and routed again, and the I/O timing of the SDRAM
interface is budgeted in :doc:`clocks` and was not checked here.

.. list-table:: Cost of the cine loop, Yosys ``synth_ecp5 -nowidelut``
   :header-rows: 1

   * - Synthesis
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - TRELLIS_DPR16X4
     - DP16KD
   * - ``memory`` without the cine loop
     - 1,371
     - 192
     - 1,746
     - 31
     - 9
   * - ``memory`` with the cine loop
     - 2,182
     - 314
     - 2,337
     - 51
     - 13
   * - of which ``cine_writer``
     - 337
     - 52
     - 257
     - 20
     - 0
   * - of which ``cine_reader``
     - 65
     - 34
     - 43
     - 0
     - 0

The two ``memory`` rows come from the synthesis step of
``flow/ooc_unit.sh memory 167 "1 2"``, once on the tree with the cine loop and
once with ``memory.sv`` of commit 099ac16 and without the two clients.
The cine loop therefore costs about 810 LUT4, 120 CCU2C, 590 flip-flops, 20
distributed RAMs and the 4 block RAMs of its two FIFOs. The rest of the
difference to the two clients lies in the FIFO pointers, ``cine_ready``, the
registers and the write data and burst selects of the arbiter, which now see
five live clients. The place-and-route step of that script stops for
``memory``, because nextpnr-ecp5 packs the SDRAM I/O registers only into
pin-constrained I/O cells, so the clients were placed and routed alone.

After the path changes described in `Paths between the units`_, the unit
runs give ``cine_writer`` 403 LUT4, 70 CCU2C, 303 flip-flops and 20
distributed RAMs, and ``cine_reader`` 85 LUT4, 20 CCU2C and 66 flip-flops.

Paths between the units
-----------------------

A unit run does not time the paths through the unit ports, and the paths
between the units of ``memory.sv`` were the slowest of the memory clock on
the routed whole design (101.5 to 104.8 MHz). You cannot run ``memory``
itself with ``flow/ooc_unit.sh``, because nextpnr-ecp5 places the I/O
registers and buffers of ``sdram_pads`` only in pin-constrained I/O cells.
For the figures below, ``sdram_pads`` was replaced by a model of the same
stages in fabric flops, outside the repository, and the block was
synthesized and run with the same commands as the script, at 167 MHz.

.. list-table:: ``memory`` with fabric pads, memory clock after routing
   :header-rows: 1

   * - Tree
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - before the path changes
     - 136.8 MHz
     - 147.2 MHz
     - 138.3 MHz
     - 144.5 MHz
   * - after
     - 155.5 MHz
     - 143.8 MHz
     - 156.0 MHz
     - 156.4 MHz

These paths were changed so that each starts and ends on a flop of the
memory clock, with at most four LUT levels between in these units. nextpnr
reports only the worst path of each clock, so the levels of the others
were counted in the RTL, not read from the reports.

* The 0x4005 write and the record check are registered, the accepted bit
  is formed in the next cycle and the reader starts a cycle later from a
  flop. The held window is compared with two bounds kept in flops.
* A cine header word is decoded in one cycle and acted on in the next.
* The cine burst addresses are flops, set when the burst counters move,
  and the cine read compares the FIFO level with a flop that counts the
  room left beside its reads in flight.
* The output read compares for its last burst when the counter moves, so
  the buffer release is one gate after the capture.
* The pixel and cine FIFO read enables leave out the empty flag, which the
  FIFO applies itself.

Each change that relies on a value settling ahead of its use carries a
simulation assertion (``check_held_matches``, ``next_slot_settled``,
``write_burst_settled``, ``read_burst_matches``, ``last_burst_matches`` and
``cine_start_settled``).

On seeds 5 to 8 the tree after the changes gave 150.3, 156.7, 145.5 and
147.7 MHz. The worst paths left are these:

* the read enable of the cine FIFO, from the cine head valid flag through
  the writer's pop and the pointer select of ``async_fifo`` into the block
  RAM read address (6 LUT levels, seeds 5 and 8)
* the write side of the cine data FIFO, from its level through the full
  flag into the block RAM enables, inside ``async_fifo`` (seeds 2 and 7)
* the registered burst address of the cine writer, from the burst counter
  through its increment and the header compare (a carry chain and 5 LUT
  levels, seed 6)
* the take decision of the accumulator into its prefetch head enables and
  staged decode (6 to 7 LUT levels, seed 1)
* on runs of the trees between, the request decision of
  ``sdram_controller`` from the registered arbiter request (7 LUT levels)
  and the block RAM output of the cine FIFO into the cine head register
  (6.04 ns with no logic)

On seed 2 the block came out lower than before, set by the cine data FIFO
write side, which moved with the placement.

The routed whole design then gave 80 to 105 MHz on the memory clock, with
routing 75 to 90% of the delay of the failing paths, so three more decisions
were moved onto flops:

* ``async_fifo`` forms ``rd_empty`` and ``wr_full`` in flops from the next
  pointers, as described in :doc:`clocks`, so every FIFO user decides on
  flops and the block RAM read address is one LUT after them.
* ``sdram_controller`` decides from done flags and registered checks of the
  waiting request, as described under decision timing in
  `SDRAM controller`_.
* The accumulator keeps the EVENT state, the pixel pop term and the padding
  pop term of the prefetch FIFO in flops formed from the next count, head
  word and padding, so the prefetch pop only adds the head valid, room and
  fit flags.

The pixel pop term is formed for the EVENT state only, because no other
state takes a pixel. The padding pop term relies on padding never meeting a
descriptor, which holds because ``writes_clear`` is low while padding. The
assertion ``prefetch_pop_matches`` checks both terms and the pop against
their direct form.

A unit run leaves these paths untimed, because they start or end at unit
ports. For the figures below each unit was wrapped in registers on every
port, outside the repository, and synthesized and run with the commands of
``flow/ooc_unit.sh`` at 167 MHz. The FIFO was run at 48 bits and 1,024
words, as the pixel FIFO, with both clocks constrained to 167 MHz. LUT levels
were counted on the Yosys netlist of the same runs.

.. list-table:: Units with registered ports, maximum frequency after routing, seeds 1 to 4
   :header-rows: 1

   * - Unit and clock
     - Before
     - After
   * - ``async_fifo`` write clock
     - 156.3, 148.5, 159.6, 149.1 MHz
     - 252.0, 261.0, 254.5, 252.4 MHz
   * - ``async_fifo`` read clock
     - 153.9, 153.2, 152.0, 156.2 MHz
     - 195.1, 195.3, 195.7, 197.0 MHz
   * - ``sdram_controller``
     - 192.9, 192.2, 193.7, 190.4 MHz
     - 225.6, 207.2, 201.0, 209.6 MHz
   * - ``accumulator``
     - 183.7, 166.9, 183.6, 174.0 MHz
     - 177.2, 171.2, 194.9, 172.9 MHz

.. list-table:: LUT levels with registered ports
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``sdram_controller``, any flop to ``req_ready``
     - 4
     - 2
   * - ``sdram_controller``, deepest flop input
     - 6
     - 5
   * - accumulator, prefetch head enable
     - 5
     - 4
   * - accumulator, prefetch move
     - 5
     - 4

The accumulator is still limited by the block RAM output of the write-back
and prefetch FIFOs into their head registers (5.8 ns, of which 4.1 ns is the
RAM clock-to-output), so its figures move with the placement of those RAMs
and not with these changes. The pop of the pixel stream (``word_pop``) is
still 4 LUT levels, and the prefetch read pointer enable inside
``memory_fifo`` is 5. In the unit run of ``sdram_controller`` the deepest
path left goes from ``init_done`` through the read decision into the
PRECHARGE wait of a bank (6 LUT levels in that mapping). The whole design
was not placed and routed with these changes.

Timing of the datapath per side
-------------------------------

The split was timed out of context at 167 MHz with the commands of
``flow/ooc_unit.sh``. The accumulator has no pins and was run with the script
itself. For ``memory_side`` and for the whole block the I/O cells of
``sdram_pads`` were replaced by fabric flops of the same stages, in a copy
outside the repository, as for the figures of `Paths between the units`_.
The whole block was run on three trees: before this work (``47125b8``), with
the registered write-back and the reset copies (``474bd01``), and with the
split (``273030a``). The units were run on the split.

.. list-table:: Out-of-context maximum frequency of the memory clock after routing
   :header-rows: 1

   * - Unit and tree
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``memory``, fabric pads, ``47125b8``
     - 158.6 MHz
     - 152.8 MHz
     - 157.0 MHz
     - 159.0 MHz
   * - ``memory``, fabric pads, ``474bd01``
     - 161.6 MHz
     - 164.7 MHz
     - 168.4 MHz
     - 174.3 MHz
   * - ``memory``, fabric pads, ``273030a``
     - 164.0 MHz
     - 167.3 MHz
     - 170.1 MHz
     - 168.2 MHz
   * - ``memory_side``, fabric pads
     - 171.2 MHz
     - 180.6 MHz
     - 178.0 MHz
     - 197.0 MHz
   * - ``accumulator``
     - 193.9 MHz
     - 210.3 MHz
     - 213.0 MHz
     - 182.5 MHz

Before this work the worst paths of the block ran from the image buffers'
ready queue, the cine reset synchronizer and the controller's read tag, with
4.7 to 4.9 ns of routing. The registered write-back and the
reset copies raise the lowest seed from 152.8 to 161.6 MHz, and the split
to 164.0 MHz. Seed 1 of the split still misses 167 MHz by 3 MHz. On seeds 3 and 4 the worst path is the block
RAM output of side B's write-back half into its head register (4.26 ns
clock-to-output and 1.6 to 1.7 ns of routing). On seeds 1 and 2 it lies in
the centre, in cells that Yosys names after the cine writer, the
``output_enable`` synchronizer, the arbiter's pick and the output read (a
carry chain and four to six LUTs, about 4.2 ns of routing), logic that the
split does not change. With the fabric pads a side took 518 flops, of which
121 stand in for I/O registers, 148 LUT4, 32 CCU2C and 2 block RAMs.

.. list-table:: Synthesis of ``memory`` with its pads, Yosys ``synth_ecp5 -nowidelut``
   :header-rows: 1

   * - Tree
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - TRELLIS_DPR16X4
     - DP16KD
   * - ``474bd01``
     - 2,280
     - 318
     - 2,792
     - 51
     - 13
   * - ``273030a``
     - 2,248
     - 347
     - 3,202
     - 51
     - 13

The split adds 410 flops, for the launch and capture registers of the streams
and the alignment of the read data, and keeps the block RAM count. The whole
design was not placed and routed with these changes, so their effect on the
routed memory clock of ``runs/pnr-09`` (88.6 to 108.3 MHz) is not measured.

Head of the side FIFOs
~~~~~~~~~~~~~~~~~~~~~~

The prefetch and write-back FIFOs of each side keep their head in the output
register of their block RAM. ``memory_fifo`` with ``HEAD_IN_RAM`` set
instantiates a ``PDPW16KD`` with ``REGMODE`` ``OUTREG`` in place of the
inferred RAM. The RAM read enable is the FIFO's fetch and the output
register enable is its move, so every word reaches the head in the same cycle
as before. The read latch of the RAM cannot be seen, so ``staged`` reads as
zero in this mode, and the sides do not use it. The 4.1 to 4.3 ns
clock-to-output of the array now ends inside the block. The side FIFOs still
take one block RAM each, and the block has 128 flops fewer (3,005 in place of
3,133 with the pad stand-in).

.. list-table:: Memory clock of ``memory`` out of context, fabric pads, MHz
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``85f27cb``
     - 168.04
     - 162.95
     - 165.40
     - 165.76
   * - ``2afc80e``
     - 162.65
     - 165.37
     - 165.62
     - 171.00

No worst path ends in a side FIFO on ``2afc80e``. On seeds 1 to 3 the memory
clock is limited by the read address of the cine FIFO. The path starts at
``engine_reset_seen`` (seeds 1 and 2) or at a flop of the pop decode (seed 3)
and runs through the header decode of the writer, its pop and the pointer
select of ``async_fifo`` into the RAM address (five LUT4 and 4.6 ns of
routing). The target of 167 MHz is therefore
still missed on three seeds.

Head of the cine and read-out FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cine FIFO keeps the word of the cine writer in the output register of
its block RAM. With ``OUTPUT_REGISTER`` set, ``async_fifo`` holds the FIFO
head in the read latch of the RAM, which loads only on a pop or while the
FIFO is empty, and loads the output register on each pop (see
:doc:`clocks`). The writer's decode and its pop therefore reach the read
enables of the RAM and not its address, and the head register of the
writer is gone. The writer sees every word in the same cycle as before, and
the pointers and ``cine_ready`` move in the same cycles. The read-out FIFO
sets ``HEAD_IN_RAM``, for which ``memory_fifo`` takes one ``PDPW16KD`` per
36 bits of the word. The pixel FIFO keeps its inferred RAM and the register
behind it, because its 1,024 words need the 18-bit ports of a ``DP16KD``,
which the synthesis scripts cannot instantiate.

.. list-table:: Memory clock of ``memory`` out of context after the change, fabric pads, MHz
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``f7d0f83``
     - 162.65
     - 165.37
     - 165.62
     - 171.00
   * - ``259fe57``
     - 173.07
     - 177.94
     - 167.98
     - 176.68

Every seed now meets 167 MHz. On seeds 1 to 3 the worst path is the
block RAM output of the pixel FIFO into ``pixel_held`` (5.62 to 5.95 ns, of
which 4.26 ns is the clock-to-output), and on seed 4 the arbiter pick into
the controller address. The block keeps its 13 block RAMs and has 129 flops
fewer. On seeds 1 and 3 of the whole design the memory clock met 125 MHz
at 132.38 and 146.24 MHz (``runs/ooc-units.md``), with no worst path in
the cine FIFO.

Engine reset of the cine writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronized engine reset (``engine_reset_seen``) is registered once
more before the cine clients use it. Two kept flops take it, one for the
read enable of the cine FIFO (``engine_reset_at_fifo``) and one for the
writer's request and ring state (``engine_reset_at_writer``), so that each
can be placed beside its loads. The writer's word flag
(``cine_head_usable``) is a register that is high when the head word is
valid and the reset copies are low. The writer's header decode and its pop
therefore carry no reset term. Before this change the synchronizer output
fanned into the read enables, the header decode, the pop and the ring state
in one cycle, and that path set the routed memory clock of ``runs/pnr-22``
and ``runs/pnr-24``.

.. list-table:: Loads of the engine reset, Yosys netlist of ``make ooc`` for ``memory``
   :header-rows: 1

   * - Flop
     - Direct loads
     - Flops and RAMs reached
     - Deepest LUT level
   * - synchronizer output, before
     - 13
     - 165
     - 6
   * - synchronizer output, after
     - 3
     - 3
     - 1
   * - ``engine_reset_at_fifo``
     - 2
     - 42
     - 2
   * - ``engine_reset_at_writer``
     - 9
     - 11
     - 2

The deep cone now starts at ``cine_head_usable``, which takes the place of
the earlier head valid flag and feeds the same decode. The header compare of
the next burst address is made on the burst index itself (one below the
header burst when a capture counts), so it runs beside the increment
instead of after its carry chain. ``write_burst_settled`` and
``burst_flag_matches`` check both registers against their definitions.

The writer now reacts to an engine reset one memory cycle (8 ns) later than
the synchronizer shows it, on assertion and on release. This keeps every
rule for an engine reset during recording (:doc:`specification`, Resets, and
:doc:`cine`, Resets), for these reasons.

* The engine reset is asynchronous to the memory clock, and the
  synchronizer already moves the writer's reaction by up to one cycle, so
  the added cycle is the same as an engine reset that asserts and releases
  8 ns later.
* The read side of the cine FIFO enters reset through its own handshake, as
  before. In the cycle between, the writer can still pop the word in the
  RAM output register, issue a burst that is already staged, or act on a
  header that it has decoded. That word was written before the reset, so
  it belongs to the record that the reset abandons, or it starts a frame
  that the reset abandons in the next cycle, whose slot is then used again.
  A frame whose last header burst is issued in that cycle is complete and
  is held.
* No word is lost or taken twice, because the read port takes no word while
  its copy is high. After the engine reset falls, the read side of the FIFO
  stays empty for at least two engine cycles and two memory cycles, longer
  than the three memory cycles after which the copies fall.

Three simulation checks guard the change. ``head_usable_matches`` in
``memory.sv`` keeps the head valid flag of the earlier form, cleared while
the read port copy is high, and compares the flag with it in every cycle.
``reset_copies_match`` compares the two copies. ``word_blocked_in_reset`` in
``cine_writer.sv`` fails when a word is offered while the writer sees the
reset, which the decode relies on. Each was seen to fail on a planted fault
(``runs/assertions.md``). The out-of-context figures of the change are in
``runs/ooc-units.md``.

What was checked
----------------

The block was simulated with Verilator against a scratch SDRAM model with
timing checks and against the testbench SDRAM model of the project, with a
checker of every output pixel. The runs covered images of 8, 40, 400, 1,032,
4,096 and 98,304 pixels, 1 to 16 events, random stalls of the engine and of
``out_ready``, frame drops, ``output_enable`` low, an engine reset inside an
event, a memory reset inside an event with a register access right after it,
a restart at event 0 inside a frame and a skipped pixel index. All passed. A
run with ``READ_CAPTURE`` set to 5 failed as it should. A four-state Icarus
run showed no unknown control output in the 300 cycles after a reset. The
committed unit testbench, gate-level simulation and the I/O timing on the
board were not run.

The cine loop was simulated with Verilator in a scratch testbench of the
memory block with both SDRAM models, which is not part of the repository. It
recorded frames of two and three events into a ring of two slots, with a
record dropped before event 0, an out-of-order record, a freeze during a
frame, a resume that emptied the loop and an engine reset inside a record,
and compared ``CINE_STATUS``, the SDRAM contents at the record addresses and
four read-backs word by word through the cine data FIFO, with the bridge side
popping at 30% and 100% of its cycles. It also checked the refusals (empty
loop, recording, event above the last, slot outside the ring, second read),
a bridge reset during a read followed by a whole read, and a memory reset
during a read. All 70 checks passed, neither cine FIFO was written while
full outside a reset, and the SDRAM models reported no error. With
the reader keeping five header words instead of four, the read-back checks
failed as they should. ``make unit`` passed, and so did the top-level cases
``reduced`` and ``host_stall``, which leave recording off, and the cine cases
``cine_freeze_read``, ``cine_reset_read`` and ``cine_reset_engine`` of the
top-level testbench. The other cine cases, the full-size run and a synthesis
of the whole design were not run.

The path changes of `Paths between the units`_ were checked on the tree
that holds all of them. ``make lint`` was clean, the seven benches of
``make unit`` passed (the memory bench with 50 checks), and the four-state
``make sim-icarus`` passed its 11 checks. The top-level cases below were
run with ``make sim CASE=<name>``, and each ended with no failed check and
no error, so none of the assertions of the changes fired.

.. list-table:: Top-level cases after the path changes
   :header-rows: 1

   * - Case
     - Checks passed
   * - ``reduced``
     - 56
   * - ``cine_wrap``
     - 223
   * - ``cine_freeze_read``
     - 214
   * - ``cine_host_stall``
     - 198
   * - ``cine_reset_write``
     - 162
   * - ``cine_reset_read``
     - 104
   * - ``cine_resume``
     - 211
   * - ``cine_abandon``
     - 194
   * - ``cine_restart``
     - 338
   * - ``resets_bridge``
     - 74

``make sim-ci SIM_JOBS=3`` then passed all 39 CI cases in 1,563 s. The
whole design was not synthesized or placed and routed with the changes, so
their effect on the routed memory clock is not measured.

The registered FIFO flags, the controller decision and the accumulator pop
terms were checked on the tree that holds all three. A random two-clock
testbench outside the repository ran ``async_fifo`` beside its previous
version at 16 words, with random pushes and pops and with synchronous and
asynchronous resets of both sides, once with the faster clock on each side.
The flags, levels and head word were equal in every cycle over about
102,000 read cycles, of which 4,732 write cycles were full. ``make lint`` was
clean and the seven benches of ``make unit`` passed (the memory bench with 50
checks). With ``head_pre_ready`` loaded one count early and the pixel count
of ``pixel_pops`` not stepped, the memory bench failed on
``head_flags_match`` and ``prefetch_pop_matches``, as it should. The cases
below were run with ``make sim CASE=<name>`` and ended with no failed check
and no error, so none of the new assertions fired.

.. list-table:: Top-level cases after the registered flags and decisions
   :header-rows: 1

   * - Case
     - Checks passed
   * - ``reduced``
     - 56
   * - ``cine_wrap``
     - 223
   * - ``cine_freeze_read``
     - 234
   * - ``cine_host_stall``
     - 198
   * - ``cine_reset_write``
     - 162
   * - ``cine_reset_read``
     - 104
   * - ``resets_bridge``
     - 74
   * - ``separate_resets``
     - 31
   * - ``host_stall``
     - 133

``make sim-ci SIM_JOBS=3`` then passed all 39 CI cases in 1,213 s. The whole
design was not synthesized or placed and routed with these changes, so their
effect on the routed memory clock is not measured.

The registered write-back and the reset copies (``474bd01``) were checked
with ``make lint`` (clean), ``make unit`` (7 of 7 benches, the memory bench
with 50 checks) and ``make sim-ci SIM_JOBS=2`` (39 of 39 cases passed in
4,695 s on a machine shared with other jobs).

The datapath per side (``273030a``) was checked with ``make lint`` (clean)
and ``make unit`` (7 of 7 benches, the memory bench with 50 checks) in the
worktree, and with ``make sim-ci SIM_JOBS=2`` in a fresh export of the commit
(39 of 39 cases passed in 3,187 s, the memory reset cases first). No assertion of the sides fired. The memory reset cases ended as
shown below, with the same checks as before the split.

.. list-table:: Memory reset cases on the datapath per side
   :header-rows: 1

   * - Case
     - Checks passed
   * - ``resets_memory``
     - 55
   * - ``cine_reset_write``
     - 162
   * - ``cine_reset_read``
     - 104

With one register added to the pull stream of side B alone, in a copy outside
the repository, the memory bench failed as it should (37 checks passed, 14
failed). ``sides_in_step`` fired and 13 pixel comparisons failed, among them
``reduced`` with 418 of 1,024 pixels wrong and every odd pixel of the
``small`` cases.

The Murphi models were not run again, because the split changes no order of
decisions or commands (:doc:`protocol`). The four-state run, the netlist
simulation, the full-size runs, line coverage and a synthesis and
place-and-route run of the whole design were not made for these changes.

The engine reset copies and the word flag of `Engine
reset of the cine writer`_ were checked with ``make lint`` (clean),
``make unit SIM_JOBS=2`` (8 of 8 benches, the memory bench with 50 checks)
and the top-level cases below, each run with ``make sim-case-<name>
SIM_JOBS=2``. Every case ended with no failed check and no error, so none
of the new assertions fired. The logs of ``cine_reset_engine`` and
``resets_engine`` equal those of the tree before the change line for line,
with the same time on every stamped line, apart from the path of the vector
files.

.. list-table:: Top-level cases after the engine reset change
   :header-rows: 1

   * - Case
     - Checks passed
   * - ``cine_reset_engine``
     - 160
   * - ``cine_reset_write``
     - 162
   * - ``cine_wrap``
     - 223
   * - ``cine_resume``
     - 211
   * - ``cine_freeze_read``
     - 234
   * - ``resets_engine``
     - 58
   * - ``resets_memory``
     - 55
   * - ``reduced``
     - 56
   * - ``separate_resets``
     - 31

``make synth`` passed its 7 utilization checks with 29,402 LUT4, 14,130
CCU2C and 61,930 flip-flops for the whole design, two flip-flops more than
before, and the four-state ``make sim-icarus`` passed its 11 checks. The
full CI list, the netlist simulation, the full-size runs, line coverage and
a place-and-route run of the whole design were not made for this change.
