Interface
=========

This document gives everything that can be seen at the device pins, over the
bridge and in the SDRAM, to the level needed to verify the image from outside.
The pin of every port is in ``constraints/pins.csv`` and the pin and bank
plan in :doc:`pinout`.

Top-level ports
---------------

LVDS inputs appear at the top level as their true pin only. The complement
pin of each pair is given in the pin table.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
     - Function
   * - ``ref_clk``
     - in
     - 1
     - LVCMOS25
     - 30 MHz reference, also the front-end sampling clock
   * - ``fe_dclk_p``
     - in
     - 4
     - LVDS
     - 180 MHz DDR bit clock of front end ``f``
   * - ``fe_data_p``
     - in
     - 32
     - LVDS
     - serial data of channel ``c``, front end ``c / 8``
   * - ``sdram_a_clk``, ``sdram_b_clk``
     - out
     - 1 each
     - LVCMOS25
     - 125 MHz SDRAM clocks
   * - ``sdram_{a,b}_cke``, ``_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``
     - out
     - 1 each
     - LVCMOS25
     - SDRAM command, same on both devices
   * - ``sdram_{a,b}_ba``, ``sdram_{a,b}_addr``
     - out
     - 2, 13
     - LVCMOS25
     - bank and row or column address
   * - ``sdram_{a,b}_dqm``
     - out
     - 4
     - LVCMOS25
     - byte masks (always 0; every access is whole words)
   * - ``sdram_a_dq``, ``sdram_b_dq``
     - inout
     - 32 each
     - LVCMOS25
     - memory word bits 31:0 (A) and 63:32 (B)
   * - ``bridge_clk``
     - in
     - 1
     - LVCMOS33
     - 100 MHz clock from the USB FIFO bridge
   * - ``bridge_data``
     - inout
     - 32
     - LVCMOS33
     - bridge data bus
   * - ``bridge_txe_n``, ``bridge_rxf_n``
     - in
     - 1 each
     - LVCMOS33
     - bridge has space, bridge has data
   * - ``bridge_wr_n``, ``bridge_rd_n``, ``bridge_oe_n``
     - out
     - 1 each
     - LVCMOS33
     - write strobe, read strobe, bus turn-around
   * - ``pulser_ctrl``
     - out
     - 64
     - LVCMOS33
     - pulser channel ``k`` uses ``2k`` (positive) and ``2k+1`` (negative)
   * - ``pulser_enable``
     - out
     - 1
     - LVCMOS33
     - high-voltage pulser enable, high when armed
   * - ``fe_spi_sclk``, ``fe_spi_mosi``, ``fe_spi_cs_n``
     - out
     - 1, 1, 4
     - LVCMOS33
     - front-end configuration SPI, the four selects driven together
   * - ``fe_spi_miso``
     - in
     - 1
     - LVCMOS33
     - not read by the image
   * - ``fe_reset_n``
     - out
     - 1
     - LVCMOS33
     - front-end reset, low for 1 us (160 transmit cycles) after every transmit reset
   * - ``mux_spi_sclk``, ``mux_spi_mosi``, ``mux_spi_le``, ``mux_clr``
     - out
     - 1 each
     - LVCMOS33
     - high-voltage multiplexer shift register
   * - ``status_led``
     - out
     - 2
     - LVCMOS33
     - 0: imaging, 1: pulsers forced off

Every output has a defined level from configuration and while its domain is
in reset:

.. list-table::
   :header-rows: 1

   * - Ports
     - Domain
     - Level after configuration and in reset
   * - ``pulser_ctrl``, ``pulser_enable``
     - transmit, safety
     - low (``pulser_enable`` until the pulsers are armed, ``pulser_ctrl`` until an event fires)
   * - ``sdram_{a,b}_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``
     - memory
     - high (command inhibit)
   * - ``sdram_{a,b}_cke``
     - memory
     - low after configuration, high from the first memory-clock edge of the reset
   * - ``sdram_{a,b}_ba``, ``_addr``, ``_dqm``
     - memory
     - low
   * - ``sdram_a_dq``, ``sdram_b_dq``
     - memory
     - released
   * - ``bridge_wr_n``, ``bridge_rd_n``, ``bridge_oe_n``
     - bridge
     - high
   * - ``bridge_data``
     - bridge
     - released in reset, then driven by the image while ``bridge_oe_n`` is high
   * - ``fe_spi_cs_n``
     - transmit
     - high
   * - ``fe_spi_sclk``, ``fe_spi_mosi``, ``mux_spi_sclk``, ``mux_spi_mosi``, ``mux_spi_le``
     - transmit
     - low
   * - ``mux_clr``
     - transmit
     - high until the first multiplexer pattern is latched
   * - ``status_led``
     - transmit, safety
     - bit 0 low, bit 1 high

Bridge bus
----------

The bridge is a 245-mode synchronous FIFO with a 32-bit bus, clocked by
``bridge_clk``. Every transfer is a whole 32-bit word, and every signal is
sampled and driven on the rising edge.

To read, the image sees ``bridge_rxf_n`` low, stops driving the bus for one
cycle, drives ``bridge_oe_n`` low for one cycle to hand the bus to the
bridge, and then drives ``bridge_rd_n`` low.
A word is transferred on every rising edge at which ``bridge_rd_n`` and
``bridge_rxf_n`` are both low. The bridge drives data while
``bridge_oe_n`` is low, and the image drives the bus only while
``bridge_oe_n`` is high.

To write, the image drives a word and ``bridge_wr_n`` low. A word is
transferred on every rising edge at which ``bridge_wr_n`` and
``bridge_txe_n`` are both low. The image asserts ``bridge_wr_n`` for one
cycle at a time and at most every other cycle, so it writes at most 200 MB/s.
When ``bridge_txe_n`` goes high the image holds the word that was not taken
and strobes it again. While both directions have words waiting, the bus
changes direction after 32 cycles.

Packets
-------

Every packet starts with a header word: type in bits 31:24, tag in bits
23:16 and a type-specific field in bits 15:0. The host chooses the tag, and
the response to a request carries the same tag.

.. list-table:: Host to device
   :header-rows: 1

   * - Type
     - Name
     - Words after the header
     - Meaning
   * - 0x01
     - register write
     - address, data
     - write ``data`` to register ``address`` (bits 15:0)
   * - 0x02
     - register read
     - address
     - read register ``address``
   * - 0x03
     - heartbeat
     - none
     - restarts the 100 ms watchdog; no response
   * - 0x04
     - cine read
     - record
     - send cine record ``record`` (bits 15:0, ``16 x frame slot + event``) of the frozen loop

.. list-table:: Device to host
   :header-rows: 1

   * - Type
     - Name
     - Words after the header
     - Meaning
   * - 0x81
     - read response
     - data
     - field: status (0 done, 1 timed out, 2 no such register)
   * - 0x82
     - write response
     - none
     - field: status as for a read
   * - 0x83
     - frame
     - 3 + NC x NR / 4
     - field: frame number bits 15:0; then frame number, ``{NC, NR}`` in bits 31:16 and 15:0, channel flag mask, then the pixels
   * - 0x84
     - cine data
     - 8 + 32,768
     - field: record number; then the 8 header words and the 32,768 data words of the record (see :doc:`specification`, Cine loop)
   * - 0x85
     - status
     - 2
     - field: reason (1 cine read refused, 2 change of ``STATUS``, 3 cine read cut by a memory reset); then the ``STATUS`` register and the ``FE_STATUS`` register

Register reads, register writes and cine reads are answered in the order
they were sent. A
request to a clock domain whose clock has stopped, or that is held in reset
for that long, ends after 1,024 bridge cycles (10.24 us) with status 1. A
write answered with status 1 has taken effect once or not at all, so read the
register back if you need to know which. Heartbeats and writes
to ``SOFT_RESET`` are decoded as the words arrive, ahead of the register
queue, so they take effect even when a register request is waiting for its
time-out.

Frame pixels are packed four to a word, byte ``4i + j`` of the frame in bits
``8j+7:8j`` of word ``i``. Frame bytes are in column-major order, so byte
``c NR + r`` is column ``c``, row ``r``. Frames, responses, cine data and
status packets are never interleaved: a packet is sent whole before the next.

Register map
------------

Register addresses are 16-bit word addresses. Bits 15:12 select the clock
domain that holds the register. A register not listed reads as 0 and ignores
writes, with status 0 inside a domain and status 2 for an unknown domain
(5, 7 to 15). Register bits not named read as 0 and ignore writes. The reset
value is taken at every reset of the register's domain. The event tables of
the engine and the transmit domain are cleared only by configuration and keep
their contents through a domain reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - R
     - bridge
     - 0x4246_0001
     - identifier
   * - 0x0001
     - ``STATUS``
     - R
     - bridge
     -
     - bit 0 pulsers armed, bit 1 forced off, bit 2 imaging, bit 3 request dropped, bits 7:4 domains in reset (conditioning, transmit, engine, memory)
   * - 0x0002
     - ``SOFT_RESET``
     - W
     - bridge
     - 0
     - bit 0 conditioning and capture, 1 transmit, 2 engine, 3 memory, 4 capture units; acts as the data word arrives and reads as 0
   * - 0x0003
     - ``TIMEOUTS``
     - R
     - bridge
     - 0
     - accesses ended by time-out, including the ``FE_STATUS`` reads of status packets, 32 bits, wraps
   * - 0x0004
     - ``FRAMES_SENT``
     - R
     - bridge
     - 0
     - frames sent to the host, counted when the last word is taken, 32 bits, wraps
   * - 0x0005
     - ``FRAMES_DROPPED``
     - R
     - bridge
     - 0
     - frames not taken by the host in time, 32 bits, wraps
   * - 0x0006
     - ``OUTPUT_ENABLE``
     - RW
     - bridge
     - 0
     - bit 0 sends frames, bit 1 sends status packets of reason 2
   * - 0x1000
     - ``NCO_INC``
     - RW
     - conditioning
     - 715,827,883
     - oscillator increment, 32 bits
   * - 0x1001
     - ``DC_SHIFT``
     - RW
     - conditioning
     - 8
     - DC high-pass shift ``K``, bits 3:0
   * - 0x1002
     - ``WINDOW_DELAY``
     - RW
     - conditioning
     - 0
     - ADC samples from the event start to the first window sample, bits 15:0
   * - 0x1003
     - ``CHANNEL_ENABLE``
     - RW
     - conditioning
     - 0xFFFF_FFFF
     - bit ``c`` enables channel ``c``
   * - 0x1004
     - ``FE_STATUS``
     - R
     - conditioning
     - 0x0000_F0F0
     - bits 3:0 aligned, 7:4 flagged, 11:8 bit clock running, 15:12 retrain pending
   * - 0x1005
     - ``FE_TRAIN``
     - W
     - conditioning
     - 0
     - bit ``f`` starts a retrain of front end ``f``, reads as 0
   * - 0x1006
     - ``EVENTS_LOST``
     - R
     - conditioning
     - 0
     - see :doc:`conditioning`, Registers
   * - 0x1007
     - ``WINDOW_STATUS``
     - R
     - conditioning
     -
     - see :doc:`conditioning`, Registers
   * - 0x1008 + f
     - ``FE_SLOT``
     - R
     - conditioning
     - 0
     - front end ``f``: bitslip (0 to 11) in bits 3:0, own slot delay in bits 15:8 as an 8-bit two's complement value
   * - 0x2000
     - ``EVENT_PERIOD``
     - RW
     - transmit
     - 333,328
     - transmit cycles per event, bits 23:4 kept and bits 3:0 read as 0, so a multiple of 16
   * - 0x2001
     - ``EVENTS_PER_FRAME``
     - RW
     - transmit
     - 16
     - 1 to 16; a write of 0 stores 1 and a write above 16 stores 16
   * - 0x2002
     - ``RUN``
     - RW
     - transmit
     - 0
     - bit 0 fires events, bit 1 runs the alignment check after each window
   * - 0x2003
     - ``EVENTS_DELAYED``
     - R
     - transmit
     - 0
     - events held back for a free buffer, 32 bits, wraps
   * - 0x2004
     - ``EVENT_COUNT``
     - R
     - transmit
     - 0
     - events fired since reset, 32 bits, wraps
   * - 0x2200 + 32k + ch
     - ``TX_DELAY``
     - RW
     - transmit
     - 0, not reset
     - fire delay of pulser channel ``ch`` in event ``k``, in 6.25 ns steps, bits 11:0
   * - 0x2400 + 4k + w
     - ``MUX_PATTERN``
     - RW
     - transmit
     - 0, not reset
     - multiplexer word ``w`` (elements ``32w`` to ``32w+31``) of event ``k``
   * - 0x3000
     - ``IMG_COLS``
     - RW
     - engine
     - 192
     - columns NC, bits 7:3 kept, so a multiple of 8; the engine takes 0 as 8 and more than 192 as 192
   * - 0x3001
     - ``IMG_ROWS``
     - RW
     - engine
     - 512
     - rows NR, bits 9:0; the engine takes 0 as 1 and more than 512 as 512
   * - 0x3002
     - ``IMG_X0``
     - RW
     - engine
     - -3,895
     - lateral position of column 0 in ``u``, or its grid index in curved mode, signed 16 bits
   * - 0x3003
     - ``IMG_DX``
     - RW
     - engine
     - 41
     - column spacing in ``u``, or in grid steps in curved mode, signed 16 bits. Values outside 1 to 255 may be written and are used as written.
   * - 0x3004
     - ``IMG_DZ``
     - RW
     - engine
     - 30
     - depth step in ``u``, 1 to 63, bits 5:0
   * - 0x3005
     - ``APOD_FNUM``
     - RW
     - engine
     - 6
     - four times the F-number, bits 7:0
   * - 0x3006
     - ``PHASE_KAPPA``
     - RW
     - engine
     - 1,024
     - phase per path unit, bits 15:0
   * - 0x3007
     - ``SUM_SHIFT``
     - RW
     - engine
     - 7
     - adder-tree output shift, 1 to 15, bits 3:0
   * - 0x3008
     - ``GEOM_MODE``
     - RW
     - engine
     - 0
     - bit 0 selects the curved geometry; not reset
   * - 0x3009
     - ``GEOM_RHO``
     - RW
     - engine
     - 10,390
     - probe radius in ``u`` for the curved geometry, 1 to 16,383, bits 13:0; not reset
   * - 0x300A
     - ``GEOM_LAST``
     - RW
     - engine
     - 511
     - largest grid difference of the curved table, bits 8:0; not reset
   * - 0x3400 + 64k
     - ``EVT_XV``
     - RW
     - engine
     - 0, not reset
     - virtual source lateral position of event ``k``, or its grid index in curved mode, signed 16 bits
   * - 0x3401 + 64k
     - ``EVT_ZV``
     - RW
     - engine
     - 0, not reset
     - virtual source distance behind the face of event ``k``, 0 to 32,767
   * - 0x3420 + 64k + ch
     - ``EVT_XE``
     - RW
     - engine
     - 0, not reset
     - element position on channel ``ch`` in event ``k``, or its grid index in curved mode, signed 16 bits
   * - 0x3800 + 4m + f
     - ``GEOM_TABLE``
     - W
     - engine
     - 0, not reset
     - field ``f`` of the curved start entry ``m`` (0 to 511): 0 ``R0`` bits 14:0, 1 ``E0`` bits 15:0, 2 ``b`` bits 22:0, 3 ``w`` bits 15:0. A write of field 3 stores the entry with the fields 0 to 2 written last, which no domain reset clears. Reads return 0.
   * - 0x4000
     - ``FRAME_COUNT``
     - R
     - memory
     - 0
     - frames completed in SDRAM, 32 bits, wraps
   * - 0x4001
     - ``CINE_CONTROL``
     - RW
     - memory
     - 0
     - bit 0 records, writing 0 freezes at the next frame boundary; writing 1 to bit 1 abandons the frame being recorded at once (reads as 0)
   * - 0x4002
     - ``LOG_OFFSET``
     - RW
     - memory
     - 16
     - log-compression offset, bits 7:0
   * - 0x4003
     - ``CINE_FRAMES``
     - RW
     - memory
     - 60
     - ring length ``L`` in frames, bits 5:0, 1 to 60; 0 and values above 60 are taken as 60 when recording starts
   * - 0x4004
     - ``CINE_STATUS``
     - R
     - memory
     -
     - bit 0 recording a frame, bit 1 frozen, bit 2 cine read in progress, bits 13:8 newest slot, bits 21:16 frames held, bits 29:24 ring length in use
   * - 0x6000
     - ``SAFETY_STATUS``
     - R
     - safety
     - 0x52
     - bit 0 armed, bit 1 forced off, bits 7:4 cause (reset, clock, lock, heartbeat), see :doc:`safety`
   * - 0x6001
     - ``ARM``
     - W
     - safety
     - 0
     - writing 0x0000_A55A arms the pulsers after a force-off, any other value does nothing, reads as 0

SDRAM
-----

The two x32 devices run in lockstep as one 64-bit memory of 2^24 words,
burst length 8, CAS latency 3. A word address ``A`` maps to column
``A[8:0]``, bank ``A[10:9]`` and row ``A[23:11]``.

.. list-table::
   :header-rows: 1

   * - Word addresses
     - Contents
   * - 0x000000 + 0x10000 b
     - image buffer ``b`` (0 to 2), pixel ``p`` (issue order) in half ``p & 1`` of word ``p >> 1``, ``{I[15:0], Q[15:0]}``
   * - 0x040000 + 0x4000 r
     - cine record ``r = 16 s + k`` of frame slot ``s`` (0 to 59) and event ``k``; sample ``m`` of channel ``ch`` in half ``m & 1`` of word ``32 (m >> 1) + ch``, ``{I[15:0], Q[15:0]}``
   * - 0xF40000 + 8 r
     - header of record ``r``: 32-bit header words ``2i`` and ``2i + 1`` in the low and high halves of word ``i`` (``i`` = 0 to 3), words 4 to 7 are 0

Programming a convex probe
--------------------------

A convex probe uses the same registers as a linear one, with lateral values
given as indices on an angle grid (see :doc:`specification`, Curved arrays).
Choose the grid step ``G`` so that every element and every image column lies
on it. A third of the element pitch is the usual choice, because it lets the
columns fall between elements. For a probe of 50 mm radius and 128 elements
at 0.41 mm pitch, ``G`` = 0.41 / 50 / 3 rad, element ``e`` is at index
``3e - 190``, and a 192-column sector of about 60 degrees has
``IMG_X0`` = -191 and ``IMG_DX`` = 2. The largest grid difference is then 382.

Fill the table from the formulas of the specification for every ``m`` from 0
to the largest grid difference you will use. For that probe
(``RHO`` = 10,390 ``u``) the entries are:

.. list-table::
   :header-rows: 1

   * - ``m``
     - Angle (degrees)
     - ``R0``
     - ``E0``
     - ``b``
     - ``w``
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 0.157
     - 28
     - 23
     - 20
     - 0
   * - 100
     - 15.66
     - 2,831
     - 572
     - 197,485
     - 2,433
   * - 382
     - 59.82
     - 10,362
     - 8,621
     - 2,645,736
     - 32,594

The event table holds the grid index of each channel's element in
``EVT_XE``, the grid index of the virtual source's radial line in ``EVT_XV``
and its distance behind the face in ``EVT_ZV``, which must not exceed
``RHO``. The fire delays in ``TX_DELAY`` are yours to compute, as for a linear
probe, from the distance of each element to the virtual source less ``ZV``,
in 6.25 ns steps. The multiplexer patterns do not change with the geometry.

Write a new geometry in this order:

1. Clear ``RUN`` bit 0 and wait 10 ms.
2. Write the table, four words per entry with field 3 last.
3. Write ``GEOM_LAST`` and ``GEOM_RHO``.
4. Write the event table, ``TX_DELAY``, ``MUX_PATTERN`` and the image registers (``IMG_X0``, ``IMG_DX``, ``IMG_DZ``, ``APOD_FNUM`` and the others you use).
5. Write ``GEOM_MODE`` = 1.
6. Set ``RUN`` again.

The engine passes over every event until the next event 0, so the first
frame you receive is wholly curved. Its pixels are the sector in column and
row order, column ``c`` on the radial line at angle ``x_c G`` and row ``r`` at
``RHO + r DZ`` from the centre, and you scan-convert it for display. To return
to a linear probe, follow the same order with the linear event table and
image registers and write ``GEOM_MODE`` = 0. The table is kept, so a later
change back to the same convex probe needs only steps 1 and 3 to 6. A change
of ``IMG_DZ`` alone needs no new table.

After an engine reset the ``GEOM`` registers and the table keep their
contents, but the image registers return to their reset values. Clear
``RUN``, write the image registers again and write ``GEOM_MODE`` before you
set ``RUN``.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
pixel, buffer or bus, or states that their order is free.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A host write and a hardware update of a read-only register (``ID``, ``STATUS``, ``TIMEOUTS``, ``FRAMES_SENT``, ``FRAMES_DROPPED``, ``FE_STATUS``, ``FE_SLOT``, ``EVENTS_LOST``, ``WINDOW_STATUS``, ``EVENTS_DELAYED``, ``EVENT_COUNT``, ``FRAME_COUNT``, ``SAFETY_STATUS``)
     - The write is ignored and answered with status 0. Only the hardware changes these registers.
   * - A read of a counter or status register and its update in the same cycle
     - The read returns the value before the update.
   * - A write to ``FE_TRAIN`` and the end of a training step of the same front end
     - The write wins. The front end stays pending and is trained again in the next check interval.
   * - Two writes to one register
     - They take effect in the order they were sent, and the second value stays. A read sent between them returns the first value.
   * - A write to a register and the event that latches it
     - The conditioning registers are taken at the acceptance of an event start, the engine registers at the start of an event (``IMG_COLS`` and ``IMG_ROWS`` at event 0) and ``EVENT_PERIOD`` at the next fire. A write in the cycle of the latch reaches the following event. ``EVENTS_PER_FRAME`` must be changed only while ``RUN`` is 0, because the sequencer compares it with the event index up to two cycles late, so a write just before a fire can end a frame at the old length.
   * - A write to any ``GEOM`` register or table entry and the events of a frame
     - Every event that the engine takes after the write is passed over until the next event 0, its buffer released without pixels or a cine copy, and the memory abandons the unfinished frame at that event 0. A write to ``GEOM_RHO``, ``GEOM_LAST`` or ``GEOM_TABLE`` does the same. An event taken in the cycle of the write, or before it, is beamformed in the geometry latched at its frame's event 0. ``GEOM_MODE``, ``GEOM_RHO`` and ``GEOM_LAST`` are latched at event 0 and at the first event after an engine reset.
   * - A write to ``GEOM_TABLE`` and a curved event
     - The table is read for every group of eight columns while the event runs, so a write during a curved event can give that event a mix of old and new entries. Write the table only while ``RUN`` is 0 and the last event has left the engine, or while the geometry is linear.
   * - A write to the engine event table and the setup read of the same entry
     - The write holds the read off for one cycle. The event being set up or the next use of the entry sees the new value, and the order is free.
   * - A write to ``TX_DELAY`` or ``MUX_PATTERN`` and the sequencer read of the same table
     - They never collide, because the register access has the RAM port in its cycle. An event reads its 32 delays and multiplexer word 3 when it is prepared, 158.6 to 158.9 us after the previous fire (128.0 to 128.2 us without ``RUN`` bit 1). Word ``w`` (2 to 0) is read as the first bit of word ``w + 1`` appears on ``mux_spi_mosi``, so word 2 is read as the shift starts and words 1 and 0 3.2 and 6.4 us later (see :doc:`transmit`, Alignment check and multiplexer). A write reaches an event only if it comes before the read of its word. The sequencer notes every cycle in which ``RUN`` is 0 from the start of a preparation on. If it reaches the ready state with such a cycle noted, it stops, and once ``RUN`` is set again it prepares the event again, reading the delays and the four words and shifting and latching the pattern once more. An event already decided when ``RUN`` is cleared still fires, within 100 ns. Apart from that, the first event after any clear of ``RUN`` fires with the tables as written while ``RUN`` was 0 and with the pattern latched from them. A clear during the receive window or the check comes before the preparation, whose reads take the new words anyway. A restart during a preparation costs one more preparation, about 13 us, before the first event.
   * - An accumulation read and the pending write of the same pixel
     - The accumulator takes the next event's descriptor only when the adder stage is empty, the padding is done and every write burst of the event has been issued. The controller executes commands in the order it accepts them, so every read of event ``k + 1`` returns the sum through event ``k``. Within one event the read of a burst always comes before its write (see :doc:`protocol`, Read-modify-write pipeline).
   * - An output read and the accumulation of one image buffer
     - They never share a buffer, because a buffer is owned by the accumulator or by the output read. A buffer becomes ready only after its last write has been issued and free only after its last read has been issued, so the controller's order keeps the two apart. When a descriptor of event 0 drops the oldest ready frame in the cycle in which the idle output read would take it, the accumulator wins and the output takes the next ready frame one cycle later.
   * - A host cine read and a cine write
     - They never touch one record. A read is accepted only while the loop is frozen, and recording resumes only at an event 0 that arrives while no read is in progress. A write of 1 to ``CINE_CONTROL`` during a read therefore takes effect at the first event 0 after the read has issued its last burst.
   * - A write of 0 to ``CINE_CONTROL`` and a frame being recorded
     - The frame is completed. A cine read before its last header has been written is refused with reason 1, because the loop is not yet frozen (``CINE_STATUS`` bit 1). If the events stop before the frame ends (``RUN`` cleared, a transmit reset or a lost PLL A lock), the frame is never completed, so write 0x2 to abandon it and freeze at once. Freezing before you clear ``RUN`` keeps the frame.
   * - An event 0 and a frame being recorded
     - The frame being recorded is abandoned and the new frame starts in its slot, so a held slot never mixes the records of two frames.
   * - Back-to-back cine reads and frame packets
     - No frame packet starts while a cine read is served, and the next queued cine read starts right after a packet. A host that keeps cine reads queued therefore holds frames back, and each frame not sent before its buffer is needed is dropped and counted in ``FRAMES_DROPPED``. Reading the whole loop takes at least 315 ms, about nine frames.
   * - A write to ``CINE_FRAMES`` and recording
     - The value is taken only when recording starts, at the first frame after a freeze or a reset.
   * - A cine read and the register queue
     - The bridge serves a cine read as the oldest request and starts the next request only after the cine data packet or the status packet has been sent. A cine read therefore holds the register responses behind it for at least 0.33 ms, and heartbeats and soft resets are still decoded ahead of the queue.
   * - A cine read to a memory domain in reset, or one that times out
     - Answered with a status packet of reason 1 after the time-out of 10.24 us.
   * - Clients in one SDRAM bank
     - A refresh that is due goes first. Otherwise the granted client keeps the grant for up to 4 bursts while it requests and its next burst lies in the open row of its bank. At the end of a batch the grant goes to the first requesting client in this order: the accumulation client that did not hold the last accumulation batch, the other accumulation client, the output read, the cine write and the host cine read. Commands execute in the order the arbiter captured them, and a burst is never interrupted (see :doc:`memory`, Arbiter).
   * - Alignment-check SPI traffic and multiplexer programming
     - They use separate buses (``fe_spi_*`` and ``mux_spi_*``) and are never active together. After every window the front-end ramp frame, the check and the front-end normal frame come first, then the multiplexer words of the next event are shifted and latched, and only then can the next event fire (see :doc:`transmit`, Alignment check and multiplexer). Without ``RUN`` bit 1 only the multiplexer is programmed.
   * - Two register requests to one domain
     - The bridge serves one request at a time, in the order they arrived, and answers in that order. It starts a request to a domain only when that domain has finished every earlier request it saw, so a request after a time-out waits for the domain to finish the old one and never receives its answer. A domain never stalls an access it has received.
   * - A reset of the bridge domain and a register request in flight
     - The request is not answered. It takes place once in its domain, with its own address and data, or not at all (see Register access and a domain reset). The bridge takes its first request after the reset only when no domain is still working on an old one, at most 10.24 us after the reset, so the answer to that request is its own.
   * - A heartbeat or a write to ``SOFT_RESET``, and queued register requests
     - Both act as they arrive, ahead of the queue, so a soft reset can overtake earlier requests. The ``SOFT_RESET`` write itself is queued and answered in order. Reading from the bridge stops while 12 or more requests wait, and a heartbeat behind them waits at most 10.24 us for each register request, and for each cine read at least the 0.33 ms of its packet, that must leave the queue first. You should therefore keep fewer than 12 requests open and keep taking device data while you send heartbeats. A write of the arming value to ``ARM`` acts only when the bridge starts it, after every earlier request has been answered.
   * - A frame packet and responses on the bridge
     - Packets are never interleaved. At a packet boundary a waiting response goes first, and a frame packet that has started is sent to its end. A full-size frame packet of 24,580 words therefore holds a response back for at least 0.49 ms. A pending status packet and a queued request are served alternately.
   * - A reset of the register's domain and a register access in flight
     - A write is never repeated. It takes effect once and is answered with status 0, unless the reset lasts until the time-out, such as a lost PLL lock, which gives status 1. The table below gives the outcome for each phase of the access. A soft reset holds the domain for 16 bridge cycles plus its own synchronizer and copies, about 0.2 us, well inside the 10.24 us time-out.

Register access and a domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access is taken on the domain clock edge at which the domain's register
logic sees it, which is also the edge at which its crossing marks it as
done. In the conditioning, engine, memory and safety domains that is the
edge at which the crossing presents the access. In the transmit domain the
access passes two registers after the crossing (a register beside the
sequencer and the decoded access step), so the tables and control registers
are written two edges after the crossing presents it, and the crossing marks
the write done on that later edge. A transmit reset that falls between the
two leaves the write untaken, and the crossing makes the access again after
the reset, so the write takes effect once and is answered with status 0. A
reset of the bridge domain withdraws the request, which is then never
answered.

.. list-table::
   :header-rows: 1

   * - Phase of the access when the reset asserts
     - Write, reset of its domain
     - Read, reset of its domain
     - Reset of the bridge domain
   * - Request not yet seen by the domain
     - Takes effect once after the reset, on the reset values, and is answered with status 0.
     - Runs after the reset and returns the value after the reset, status 0.
     - Not answered. Never takes place.
   * - Request seen by the domain, access not yet taken
     - As above, once after the reset.
     - As above.
     - Not answered. Takes place once with its own address and data, or not at all.
   * - Access taken on the edge at which the reset asserts
     - Either taken before the reset, whose defaults then replace its effect, and answered as in the next row, or not taken and run once after the reset. Never both.
     - Runs again after the reset and returns the value after the reset.
     - Not answered. Has taken place once.
   * - Access taken, acknowledge cut off by the reset
     - Not run again. The domain answers it after the reset without a second access, with status 0 and read data 0, so a cut cine start write reads as refused and is answered with a status packet of reason 1. The reset defaults replace the written value.
     - Runs again after the reset and returns the value after the reset, status 0. Reads have no side effect.
     - Not answered. Has taken place once.
   * - Reset still asserted at the time-out
     - Answered with status 1. The write has taken effect once if it was taken before the reset, and otherwise not at all, except that a domain that leaves the reset within two of its cycles before the time-out can still take it once. A request that waited behind it for the domain is not started and also ends with status 1.
     - Answered with status 1 and data 0.
     - Not answered.

The next request to a domain waits until the domain has left its reset and
has seen the cut request fall, so it is never taken for the cut one. The
cycle counts after a reset are given in :doc:`specification` (Resets of one
domain).

Notes on the maps
~~~~~~~~~~~~~~~~~

You must set ``OUTPUT_ENABLE`` bit 0 to receive frames and bit 1 to receive
status packets of reason 2.

Frame packets carry tag 0. Frame numbers start again at 0 after a reset of
the transmit domain.

A status packet gives its reason in the header field. Reason 1 answers a
cine read that was not accepted (see :doc:`specification`, Cine loop), and
reason 3 follows a cine data packet that a memory reset cut short and that
was completed with zero words. Both carry the request's tag. Reason 2 reports a change of ``STATUS`` while
``OUTPUT_ENABLE`` bit 1 is set and carries tag 0. Several changes before the
packet is made give one packet. In both, the ``FE_STATUS`` word is
0xFFFF_FFFF when its read timed out, a value that a real ``FE_STATUS`` never
has.

A reset of the memory domain while a frame packet is being sent completes the
packet with zero words up to the length of its size word. If the reset comes
before the size word, word 1 is ``{0, frame}``, the size word is 0 and the
packet ends after word 3, so a host must accept a frame of 0 x 0 pixels. A
reset of the bridge domain cuts a packet off, and the next packet starts with
a header.

``RUN`` = 2 makes dry events at the same period. They have no event start,
no pulses and no count, but the alignment check runs, and the sequencer
then shifts and latches the multiplexer pattern of the next event. The front
ends can therefore be trained before imaging. After a reset of the
conditioning or transmit domain the front ends are trained only while bit 1
is set.

``WINDOW_DELAY`` has an upper limit set by the event sequence, given in
:doc:`specification` (Event timing).

The watchdog times out after 100 ms at its slowest oscillator and after
73.9 ms at its fastest, so you must send a heartbeat at least every 73.9 ms.

A host word in the header position whose type is not 0x01 to 0x04 is dropped
without a response, and the next word is taken as a header again. The words
of a packet with an unknown type are therefore read as headers as well, and
one whose bits 31:24 are 0x01 to 0x04 starts a request.

``STATUS`` bit 2 is high while the transmit domain is out of reset and the
pulsers are not forced off. It does not show ``RUN``. Bit 3 is set when a
request reached a full request queue and was dropped without a response or
any effect, and it stays set until the bridge is reset. The read throttle of
the bridge keeps the queue from filling, so the bit is expected to stay 0.

A reset of the conditioning, transmit, engine or memory domain forces the
pulsers off, whether it comes from ``SOFT_RESET`` or a lost PLL lock, so you
must arm them again after it.

``CINE_CONTROL`` resets to 0, so nothing is recorded until you set bit 0.
To read the loop, write 0, wait until ``CINE_STATUS`` bit 1 is set, then
read the records of the slots that ``CINE_STATUS`` names. The held frames are
the ``n`` slots ending at the newest slot and counting down modulo the ring
length, where ``n`` is the number of frames held. The header of each record
gives its frame number.

Address 0x4005 of the memory domain is used by the bridge to start a cine
read. A host register access to it is answered with status 2, as for an
unknown register.
