Receive Beamformer Specification
================================

The image receives 32 channels from four 8-channel front ends, conditions
them to complex baseband at 10 MS/s, stores one receive window per channel
and transmit event, and forms a 192 x 512 complex image of every event by
delay-and-sum. Sixteen events add into one frame in external SDRAM. Each
finished frame is log-compressed to 8 bits and sent to the application
processor over a 32-bit synchronous FIFO bridge, which also carries the
register bus and the cine read-out. The device is the LFE5U-85F, speed grade
8, package CABGA756.

The receive chain follows the order of the point-of-care SoC system in the
reference "SoC-based point-of-care ultrasound system" (section III):
deserialization and word alignment, DC removal, mixing to baseband,
decimation, per-event storage, beamforming, synthetic-aperture accumulation
and log compression. Pulse compression is not part of this image.

Every formula in this document is exact integer arithmetic. The Python model
in ``model/`` implements the same formulas, and the RTL must match it bit for
bit at every unit boundary. In this document ``>>>`` is an arithmetic right
shift (floor division by a power of two), ``clip(x, lo, hi)`` limits ``x`` to
``[lo, hi]`` and ``satN(x)`` is ``clip(x, -2^(N-1), 2^(N-1)-1)``.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Channels, lanes
     - 32 (front end ``f`` carries channels ``8f`` to ``8f+7``)
   * - ADC rate, width
     - 30 MS/s, 12-bit two's complement
   * - Baseband rate
     - 10 MS/s (decimation by 3)
   * - Receive window
     - 3,072 ADC samples, 1,024 baseband samples per channel and event
   * - Sample path length ``ls``
     - c / 10 MHz = 154 um at c = 1,540 m/s
   * - Path unit ``u``
     - ``ls`` / 32 = 4.8125 um; every position and distance of the engine is an integer number of ``u``
   * - Image
     - up to 192 columns x 512 rows; columns a multiple of 8
   * - Events per frame
     - 1 to 16 (16 in normal imaging)

Serial word format
------------------

Each front-end channel sends one 12-bit sample per 33.3 ns on its LVDS pair,
two bits per period of the 180 MHz bit clock (DDR, 360 Mb/s). Bits are sent
most significant first. Bit ``k`` (``k = 0`` is bit 11 of the sample) of the
word occupies bit slot ``12 w + k`` of the stream, and a rising bit-clock
edge is centred in every even slot, a falling edge in every odd slot. There
is no frame clock, so the capture finds the word boundary by bitslip while the
front end sends a test pattern.

The training pattern is a 12-bit ramp: sample ``j+1`` equals sample ``j`` plus
one, modulo 4,096. A wrong word boundary or a wrong slot breaks the ramp and
shows up as an error in the check.

Conditioning
------------

A conditioning slice serves 4 channels, one per 120 MHz cycle of each
33.3 ns sample. The receive window of an event restarts every state below, so
every event is processed from the same initial conditions. Window sample
``n`` (``n = 0`` to 3,071) of channel ``c`` is ``x[n]``.

DC high-pass, with shift ``K`` (register ``DC_SHIFT``, 4 to 12, default 8) and
a 25-bit state ``s`` that starts at 0::

    y[n]   = x[n] - (s[n] >>> 12)                 13-bit signed
    s[n+1] = s[n] + (((x[n] << 12) - s[n]) >>> K)

Oscillator, with 32-bit increment ``INC`` (register ``NCO_INC``, default
``round(2^32 * 5 MHz / 30 MHz)`` = 715,827,883) and phase that starts at 0::

    p[n]  = (n * INC) mod 2^32
    idx   = p[n] >> 24                            8 bits
    COS[i] = round(32767 * cos(2 pi i / 256))     16-bit signed
    SIN[i] = round(32767 * sin(2 pi i / 256))
    vi[n] =  y[n] * COS[idx]                      29-bit signed
    vq[n] = -(y[n] * SIN[idx])

Decimation by 3 with the taps 1, 2, 3, 2, 1 (second-order CIC), using
``v[-1] = v[-2] = 0``, then scaling to 18 bits::

    z[m] = v[3m-2] + 2 v[3m-1] + 3 v[3m] + 2 v[3m+1] + v[3m+2]
    I[m] = (zi[m] + 2^13) >>> 14                  18-bit signed, m = 0 to 1,023
    Q[m] = (zq[m] + 2^13) >>> 14

The largest ``|I|`` is 4,095 x 32,767 x 9 / 2^14 < 73,710, so no saturation
is needed.

Line store
----------

Each channel has two buffers of 1,024 words of 36 bits, ``{I[17:0], Q[17:0]}``
with I in bits 35:18. Each buffer is two 512 x 36 block RAMs, one for the
even and one for the odd samples: sample ``m`` of buffer ``b`` is at address
``m >> 1`` of bank ``m & 1``. One read of both banks returns samples ``n`` and
``n+1``, with the even bank at address ``(n+1) >> 1`` and the odd bank at
``n >> 1``, both taken modulo 512, so ``n = 1023`` reads sample 0 in the even
bank (that lane has weight 0). The read data appear two engine cycles after
the address.

Engine geometry
---------------

The probe is a linear array. Positions are integers in ``u`` on the lateral
axis ``x``, and depth ``z`` is zero at the array face.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Register
     - Meaning
   * - ``X0``, ``DX``
     - ``IMG_X0``, ``IMG_DX``
     - lateral position of column 0 and column spacing; ``x_c = X0 + c DX``
   * - ``DZ``
     - ``IMG_DZ``
     - depth step, 1 to 63; ``z_r = r DZ`` for row ``r``
   * - ``NC``, ``NR``
     - ``IMG_COLS``, ``IMG_ROWS``
     - columns (multiple of 8, 8 to 192) and rows (1 to 512)
   * - ``FN4``
     - ``APOD_FNUM``
     - four times the receive F-number (default 6, F = 1.5)
   * - ``KAPPA``
     - ``PHASE_KAPPA``
     - phase per path unit, ``round(2^16 f0 / (32 x 10 MHz))``, 1,024 at 5 MHz
   * - ``SH``
     - ``SUM_SHIFT``
     - adder-tree output shift, 1 to 15
   * - ``XE[k][ch]``
     - event table
     - lateral position of the element on channel ``ch`` in event ``k``
   * - ``XV[k]``, ``ZV[k]``
     - event table
     - virtual source of event ``k`` at ``(XV, -ZV)``, ``ZV >= 0``

Pixel order. Pixels are issued in groups of 8 columns. Within group ``g`` the
rows are issued in order, and within a row the columns ``8g`` to ``8g+7``.
The issue index of pixel ``(c, r)`` is
``p = (g NR + r) 8 + (c mod 8)`` with ``g = c div 8``. The same column comes
back every 8 cycles at full rate, which is the time a lane has to close its
delay recurrence.

Receive distance. For each lane and column the squared distance
``D_r = (x_c - XE)^2 + z_r^2`` is carried with ``R_r = floor(sqrt(D_r))``
and the remainder ``E_r = D_r - R_r^2``. Row 0 is at the face, so
``R_0 = |x_c - XE|`` and ``E_0 = 0`` exactly. From one row to the next, with
``A_r = (2r + 1) DZ^2``::

    E' = E_r + A_r
    delta = the largest integer in 0..63 with delta (2 R_r + delta) <= E'
    R_{r+1} = R_r + delta
    E_{r+1} = E' - delta (2 R_r + delta)
    A_{r+1} = A_r + 2 DZ^2

``delta`` is found by six restoring square-root digits, bit 5 first: with
``W = 2 R_r`` and a running remainder, digit ``k`` tries
``T = (W << k) + (1 << 2k)``, accepts when ``T`` is not above the remainder,
subtracts ``T`` and adds ``2^(k+1)`` to ``W``. The distance grows by at most
``DZ`` per row, so six digits always suffice.

Transmit distance. One shared generator carries the path from the virtual
source, ``Dv_r = (x_c - XV)^2 + (z_r + ZV)^2``, ``V_r = floor(sqrt(Dv_r))``
and ``T_r = V_r - ZV``. ``V_0`` is a full integer square root of ``Dv_0``,
and each later row uses the same six-digit step with
``Av_r = (2 (z_r + ZV) + DZ) DZ``.

Total delay. ``S = T_r + R_r`` in ``u``. The sample index is ``n = S >> 5``,
the fraction ``f = S & 31`` and the coarse fraction ``fc = f >> 2``.

Weight. The lane weight is 1 when all of the following hold and 0 otherwise:
``FN4 |x_c - XE| <= 2 z_r`` (dynamic receive aperture), ``n + 1 <= 1023``
(the path lies inside the store), ``S >= 0`` and the channel is enabled and
not flagged by its capture unit for this event.

Phase. ``ph = (S KAPPA) mod 2^16``. In hardware ``ph`` is carried in the
recurrences by adding ``KAPPA << k`` for every accepted digit, so no
multiplier is needed.

Curved arrays
~~~~~~~~~~~~~

The engine also forms sector images for a convex probe, whose elements lie
on an arc of radius ``RHO`` about a centre ``C``. Set ``GEOM_MODE`` bit 0 to
select it. Angles are integers on one grid of step ``G`` radians, chosen by
the host for the probe (a third of the element pitch, for example). In this
mode the lateral registers and table entries hold grid indices instead of
positions, and everything else keeps its linear meaning.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Register
     - Meaning in curved mode
   * - ``x_c = X0 + c DX``
     - ``IMG_X0``, ``IMG_DX``
     - grid index of column ``c``; the column is the radial line from ``C`` at angle ``x_c G``
   * - ``XE[k][ch]``
     - event table
     - grid index of the element on channel ``ch``
   * - ``XV[k]``, ``ZV[k]``
     - event table
     - virtual source on the radial line of index ``XV``, ``ZV`` behind the face, so at ``RHO - ZV`` from ``C``; ``ZV <= RHO``
   * - ``RHO``
     - ``GEOM_RHO``
     - probe radius, 1 to 16,383
   * - ``ML``
     - ``GEOM_LAST``
     - largest grid difference in the table, 0 to 511
   * - ``R0[m]``, ``E0[m]``, ``b[m]``, ``w[m]``
     - ``GEOM_TABLE``
     - start values for the grid difference ``m``, 0 to ``ML``

Row ``r`` of a column lies at ``RHO + r DZ`` from ``C``, so row 0 lies on the
arc and the depth step is radial. The host scan-converts the sector. For a
lane and a column the grid difference is ``m = |x_c - XE|`` and the angle
difference is ``d = m G``. The host fills the table once per probe and grid,
with every value rounded half up::

    D0[m] = round(4 RHO^2 sin^2(m G / 2))      squared chord, element to row 0
    R0[m] = floor(sqrt(D0[m])),  E0[m] = D0[m] - R0[m]^2
    b[m]  = round(512 RHO (1 - cos(m G)))     2 RHO (1 - cos d) in 1/256 u
    w[m]  = round(65536 (1 - cos(m G)))

``R0`` must stay below 32,768, ``b`` below 2^23 and ``w`` below 2^16, which
holds for ``d`` up to 89 degrees at the largest radius. Set ``ML`` to the
largest ``m`` you have written, and no larger than the largest ``m`` for which
these limits hold. Every start value
below is a function of ``m``, ``IMG_DZ``, ``PHASE_KAPPA`` and the event
table, so the table does not change with the image or the depth step.

Receive distance. The squared distance from the element to row ``r`` is
``D0 + r^2 DZ^2 + r DZ 2 RHO (1 - cos d)``, so the linear recurrence holds
with a constant step offset ``B`` per column::

    R_0 = R0[m],  E_0 = E0[m],  B = (DZ (b[m] >> 4) + 8) >> 4
    E' = E_r + A_r + B

and ``delta``, ``R_{r+1}`` and ``E_{r+1}`` as in the linear case. In linear
mode ``R_0 = m``, ``E_0 = 0`` and ``B = 0``, which is the linear recurrence.
The offset belongs to the column's row step, so it is added once per row of
the column and never on a cycle that issues no row.

Transmit distance. With ``mv = |x_c - XV|`` and ``RHO_V = RHO - ZV``, the
path from the virtual source to row ``r`` follows the same shared generator::

    Dv_0 = ZV^2 + ((RHO_V b[mv] + 128) >> 8)
    Bv   = (2 DZ RHO_V w[mv] + 32768) >> 16
    Av_r = (2 (z_r + ZV) + DZ) DZ + Bv

``V_0`` is the full integer square root of ``Dv_0`` and ``T_r = V_r - ZV`` as
in the linear case. In linear mode ``Bv = 0`` and ``Dv_0`` is the linear one.

Weight and phase. The rules of the linear case apply with ``R_0`` of the
column in place of ``|x_c - XE|``. The receive aperture is
``FN4 R_0 <= 2 z_r``, a limit on ``|d|`` that widens with the row, because the
chord grows with the angle difference. In curved mode a lane whose ``m`` is above
``ML`` gets weight 0 for the column, and so does every lane of a column whose
``mv`` is above ``ML``. Every lane of an event whose ``ZV`` is above ``RHO``
gets weight 0. Linear mode has none of these rules. Their distances are still
formed, and the testbench compares them. A lane reads entry ``m mod 512``, and
the transmit start of such a column or event is formed with ``b`` and ``w``
taken as 0, so ``Dv_0 = ZV^2`` and ``Bv = 0``. The start phase is ``(R_0 KAPPA) mod 2^16``
in both modes.

Rounding. The table and the step offsets are rounded, so the integer
distances differ from the exact geometry. The model computes both for the
curved configurations and reports the largest difference of the total path
``S`` in samples (see :doc:`model`). The six digits of a row hold a growth
of at most 63. The exact distance grows by at most ``DZ`` per row, but the
rounding can add one, so the model fails any configuration in which a row
needs more than six digits, and the bit-exact cases cover ``DZ`` = 63.

Changing the geometry. ``GEOM_MODE``, ``GEOM_RHO`` and ``GEOM_LAST`` are
taken at event 0 of a frame, as the image size is, and at the first event
after an engine reset. A write to any ``GEOM`` register or table entry makes
the engine pass over every event until the next event 0. Their buffers are
released without pixels or a cine copy, so the frame in progress is never
finished and the memory abandons it at the next event 0 (see
:doc:`protocol`). The next frame is wholly in the new geometry. The table is
read while an event is beamformed and is not latched, and the event table
and the other image registers are taken at every event, so change a geometry
in this order. Clear ``RUN`` and wait 10 ms, which is longer than any event
stays in the engine after its fire. Write the table, ``GEOM_LAST``,
``GEOM_RHO``, the event table and the image registers, then ``GEOM_MODE``,
and set ``RUN`` again. ``IMG_DZ`` is taken at every event and is not part of
the table, so a change of the depth step between frames needs no new table.

The ``GEOM`` registers and the table, including the fields 0 to 2 of an
entry not yet stored, take no domain reset. After an engine reset in curved
mode the engine passes over every event until the next event 0, so no frame
mixes events from before and after the reset. The image registers do return
to their reset values, so you must write them again before you set ``RUN``.
In linear mode an engine reset acts as before.

Start values. The engine forms the column starts of the next group of eight
columns while the current group runs, 256 receive starts and 8 transmit
starts. This takes about 600 cycles, so a group of fewer than about 80 rows
waits for its starts. A full-size image does not.

Lane arithmetic
---------------

Interpolation between samples ``s[n]`` and ``s[n+1]``, on I and Q alike::

    y = s[n] + (((s[n+1] - s[n]) * fc) >>> 3)      18-bit signed
    a = sat17((y_I + 1) >>> 1)
    b = sat17((y_Q + 1) >>> 1)

Rotation by the phase, with three multipliers. The table holds, for
``i = 0`` to 255, ``C = round(32767 cos(2 pi i / 256))``,
``Sn = round(32767 sin(2 pi i / 256))``, ``Dm = Sn - C`` and ``Dp = C + Sn``::

    i  = ((ph + 128) >> 8) mod 256
    k1 = C[i]  * (a + b)                           a + b fits 18 bits
    k2 = Dm[i] * a
    k3 = Dp[i] * b
    LI = (k1 - k3) >>> 15                          = (a C - b Sn) >>> 15
    LQ = (k1 + k2) >>> 15                          = (a Sn + b C) >>> 15

A lane with weight 0 outputs zero. ``a + b`` needs 18 bits, which is why I and
Q are rounded to 17 bits before the rotation; the multipliers take 18 x 18.

Adder tree and scaling. The 32 lane outputs are summed exactly (23 bits), and
the per-event partial is::

    PI = clip((sum(LI) + 2^(SH-1)) >>> SH, -2047, 2047)
    PQ = clip((sum(LQ) + 2^(SH-1)) >>> SH, -2047, 2047)

Sixteen partials of at most 2,047 add to at most 32,752, which fits the
16-bit stored components without saturation.

Accumulation
------------

For every pixel, event 0 of a frame writes ``A = P`` without reading, and
every later event ``k`` writes ``A_k = A_{k-1} + P_k`` in 16-bit I and Q. The
frame is complete after the write of its last event's last pixel.

Log compression
---------------

For the accumulated ``(AI, AQ)`` of each pixel::

    mx  = max(|AI|, |AQ|),  mn = min(|AI|, |AQ|)
    mag = mx + (mn >> 2) + (mn >> 3)              17 bits unsigned
    L   = floor(log2(mag))                        for mag > 0
    m   = 5 bits after the leading one of mag, zero-filled when L < 5
    LT[j] = round(16 log2(1 + j / 32)),  j = 0 to 31
    lg  = 16 L + LT[m]
    out = clip(lg - LOG_OFFSET, 0, 255), and 0 when mag = 0

``LOG_OFFSET`` is a register (default 16). The output frame is column-major:
byte ``c NR + r`` is pixel ``(c, r)``.

Cine loop
---------

The cine loop keeps the conditioned channel data of the last frames, as
the line store held them, so that you can read any event of a frozen loop
over the bridge while imaging goes on.

Copy. After the engine has issued the last pixel of an event, and while the
memory wants records (``cine_wanted``, below), it copies the event's buffer
into the cine FIFO before it releases the buffer. Each 18-bit component
``x`` of a line-store word becomes::

    c = sat16((x + 2) >>> 2)

The copy is sample-major. Word ``w = 32 p + ch`` (``p`` = 0 to 511,
``ch`` = 0 to 31) of a record is 64 bits and holds samples ``2p`` and
``2p + 1`` of channel ``ch``, sample ``m`` in half ``m & 1``, each half
``{I[15:0], Q[15:0]}``. The samples of a channel whose front end is flagged
for the event (``filled_flags`` bit ``ch >> 3``) are 0. A channel that
``CHANNEL_ENABLE`` turns off is copied as the line store holds it, which is
0. A record is 16,384 words, 131,072 bytes.

Record header. The memory adds eight 32-bit words ahead of each record:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - frame number in bits 15:0 (the ``event_frame`` of the event), bits 31:16 are 0
   * - 1
     - record number ``r`` in bits 15:0, event index ``k`` in bits 19:16, bit 20 set for the last event of the frame
   * - 2
     - channel flag mask, bit ``ch`` set when channel ``ch`` was zeroed for a flagged front end
   * - 3 to 7
     - 0

Ring. The loop is a ring of ``L`` frame slots, where ``L`` is ``CINE_FRAMES``
(1 to 60, default 60) taken when recording starts. Record ``r = 16 s + k``
holds event ``k`` of the frame in slot ``s``. Slots of frames with fewer than
16 events keep their upper records unused.

Recording. A frame is recorded when its event 0 reaches the memory while
``CINE_CONTROL`` bit 0 is set and no cine read is in progress. The first
frame recorded after a reset or after a freeze empties the loop, takes ``L``
and goes into slot 0. Each later frame goes into the slot after the previous
one, modulo ``L``. When a frame starts in a slot that holds the oldest frame
of a full ring, that frame is no longer held. The records of a frame must
arrive as events 0, 1, 2 and so on up to the last event of the frame. A
record out of that order abandons the frame, whose slot is then not held,
and recording starts again at the next event 0 in the same slot. An event 0
that arrives while a frame is being recorded is such a record and starts the
new frame in that slot at once. A frame is held, and becomes the newest, when the header of its last record has been
written.

Freeze. Writing 0 to ``CINE_CONTROL`` bit 0 freezes the loop at the next
frame boundary. A frame being recorded is completed, and no further frame is
started. The loop is frozen when bit 0 is 0 and no frame is being recorded
(``CINE_STATUS`` bit 1). Writing 1 again resumes recording at the next event
0, which empties the loop. A frame whose events stop before its last event
would keep the loop from freezing, so writing 1 to ``CINE_CONTROL`` bit 1
abandons the frame being recorded at once. Its slot is then not held.

Reading. A host cine read of record ``r`` is accepted only while the loop is
frozen, no other cine read is in progress, the slot ``r >> 4`` holds a frame
and ``r & 15`` is not above the index of that frame's last event. An
accepted read returns the eight header words and the 32,768 data words of
the record, low half of each 64-bit word first, as a cine data packet. A read
that is not accepted is answered with a status packet of reason 1.

``cine_wanted``. The memory asks the engine for records with a level that is
high while ``CINE_CONTROL`` bit 0 is set or a frame is being recorded. The
engine samples it once per event, when the event's last pixel has been
issued, and copies that event only if it is high. Events that are not
copied are not seen by the memory, so a frame whose event 0 was copied but a
later event was not is abandoned by the order rule above.

Blocks and their boundaries
---------------------------

The top level ``beamformer_top`` holds the PLLs, the reset synchronizers, the
100 ns pattern reference and one register-bus crossing per clock domain. Each
block below lives in one clock domain except where a port says otherwise.

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Contents
   * - ``frontend``
     - capture clocks, conditioning 120 MHz, engine 90 MHz (line store reads)
     - capture units, retiming and slot choice, training and checks, conditioning slices, window control, line store and buffer states
   * - ``engine``
     - 90 MHz
     - delay and apodization generators, transmit-distance generator, lanes, adder tree, pixel issue and credits
   * - ``memory``
     - 125 MHz, engine 90 MHz (pixel FIFO write side)
     - pixel FIFO, accumulator, SDRAM controller and arbiter, image buffers, output read, cine
   * - ``output``
     - 125 MHz, bridge 100 MHz (FIFO read side)
     - log compression, column-major reorder, output FIFO
   * - ``bridge``
     - 100 MHz
     - bridge bus, packets, register master and time-outs, heartbeat and soft resets
   * - ``transmit``
     - 160 MHz
     - event sequencer, fire delays, pulser output registers, front-end and multiplexer SPI
   * - ``safety``
     - internal oscillator
     - watchdog, arming, loss-of-lock latch, pulser force-off

Register bus. Every domain receives register accesses from its own
``regbus_cdc`` as a one-cycle ``rb_valid`` with ``rb_write``, ``rb_addr``
(16 bits) and ``rb_wdata`` (32 bits). The domain must present ``rb_rdata``
registered on the clock edge that sees ``rb_valid``, and hold it for the next
cycle. The transmit domain is the exception: it answers ``TX_DELAY`` and
``MUX_PATTERN`` reads from the block RAM output registers on the second edge
after ``rb_valid``, and its crossing takes the read data one cycle later.
Every access is answered, and a domain never stalls the bus.

100 ns pattern. PLL A also makes a 10 MHz clock, whose edges are common edges
of the 120 MHz and 160 MHz clocks. A flop on it toggles every 100 ns
(``pattern_toggle``). The conditioning and transmit domains each synchronize
it and set their cycle counters (modulo 12 and modulo 16) from its edges, so
both domains know the coinciding edges after any reset or relock without a
shared reset.

.. list-table:: Boundary signals
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``event_start_toggle``, ``event_index[3:0]``, ``event_frame[15:0]``, ``event_buffer``, ``event_last``
     - transmit to frontend
     - toggles at the fire, on a transmit edge at pattern count 0; the fields are stable from 100 ns before the toggle until the next toggle; ``event_last`` marks the last event of a frame
   * - ``buffer_free[1:0]``
     - frontend to transmit
     - level per line-store buffer, high while the buffer is free; the transmit domain fires only into a free buffer and waits for its flag to fall before the next fire
   * - ``pattern_on``
     - transmit to frontend
     - level, high while the front ends send the ramp for the alignment check after a window
   * - ``filled_toggle``, ``filled_buffer``, ``filled_index[3:0]``, ``filled_frame[15:0]``, ``filled_last``, ``filled_flags[3:0]``
     - frontend to engine
     - toggles when a buffer is filled and checked; ``filled_flags`` marks the front ends whose channels must get zero weight
   * - ``release_toggle``, ``release_buffer``
     - engine to frontend
     - toggles when the engine no longer needs a buffer
   * - ``ls_addr_even[c][9:0]``, ``ls_addr_odd[c][9:0]``
     - engine to frontend, engine clock
     - ``{buffer, address[8:0]}`` of lane ``c`` for the even and odd banks
   * - ``ls_data_even[c][35:0]``, ``ls_data_odd[c][35:0]``
     - frontend to engine, engine clock
     - the words at those addresses, two engine cycles later
   * - ``ls_copy``, ``ls_copy_address[9:0]``, ``ls_load``, ``ls_shift``
     - engine to frontend, engine clock
     - copy controls of the line-store output registers during a cine copy (see :doc:`cine`)
   * - ``px_valid``, ``px_data[47:0]``, ``px_free[9:0]``
     - engine to memory, engine clock
     - pixel FIFO write; ``px_free`` is a lower bound on the free entries, and the engine never has more pixels in flight than it shows
   * - ``cine_valid``, ``cine_data[64:0]``, ``cine_ready``
     - engine to memory, engine clock
     - cine FIFO write; the engine writes a word only in a cycle in which ``cine_ready`` is high, and ``cine_ready`` is registered and never overstates the room
   * - ``cine_wanted``
     - memory to engine, not synchronized
     - level, high while the memory wants records (see Cine loop); the engine synchronizes it
   * - ``out_valid``, ``out_ready``, ``out_data[31:0]``, ``out_first``, ``out_last``, ``out_frame[15:0]``, ``out_flags[3:0]``, ``out_groups[4:0]``, ``out_last_row[9:0]``
     - memory to output, memory clock
     - finished frame in issue order, ``{I[15:0], Q[15:0]}``, with valid and ready handshake; ``out_groups[4:0]`` and ``out_last_row[9:0]`` give ``NC / 8`` and ``NR - 1`` from the event descriptor
   * - ``frame_valid``, ``frame_ready``, ``frame_data[31:0]``, ``frame_start``
     - output to bridge, bridge clock
     - frame packet words (header words first, ``frame_start`` on the header)
   * - ``heartbeat_toggle``, ``arm_toggle``
     - bridge to safety
     - toggle on every heartbeat, and on a write of the arming value
   * - ``pulser_force_off``
     - safety to transmit
     - asynchronous clear of the pulser output registers

Pixel FIFO words. A word with bit 47 set is an event descriptor that comes
before the event's first pixel: bits 46:43 event index, bit 42 last event of
the frame, bits 41:26 frame number, bits 25:22 flagged front ends, bits 20:16
the number of column groups ``NC / 8`` and bits 9:0 the last row ``NR - 1``. A word
with bit 47 clear is a pixel: bit 46 marks the event's last pixel, bits 45:29
the issue index ``p``, bits 23:12 ``PI`` and bits 11:0 ``PQ``.

Cine FIFO words. A word with bit 64 set is a record header that comes before
the record's 16,384 data words: bits 15:0 frame number, bits 19:16 event
index, bit 20 last event of the frame, bits 27:24 flagged front ends, and the
other bits 0. A word with bit 64 clear is a data word in the record order
above. Every header is followed by exactly 16,384 data words unless the
engine domain is reset.

Event timing
------------

The transmit domain fires one event every ``EVENT_PERIOD`` transmit cycles.
The default of 333,328 cycles at 160 MHz is 2.083300 ms, which is exactly
20,833 periods of the 100 ns pattern. Sixteen events make a frame of
33.3328 ms, or 30.0005 frames per second against the 30 frames per second
that the scanner must deliver.

Every event fires on the transmit edge at which the pattern count becomes 0.
An event that finds no free line-store buffer is held back in whole 100 ns
steps and counted once in ``EVENTS_DELAYED``, so it still fires at pattern
count 0. Pulser channel ``ch`` of event ``k`` rises ``TX_DELAY[k][ch]``
transmit cycles after that edge.

The frontend captures the start on the coinciding edge 25 ns after the fire
and times the receive window from the fire edge. With ``D`` the value of
``WINDOW_DELAY``, window sample ``n`` belongs to the sample period that
begins::

    t(n) = (D + n + 3) x 33.33 ns after the fire edge

The offset of the first sample, ``(D + 3) x 33.33 ns``, depends neither on the
slot delay of the capture array nor on a hold-back, so it is identical in
every event and the 16 events add coherently. In conditioning cycles, sample
0 is taken in cycle ``T(0) = F + 12 + 4 D + u``, where ``F`` is the cycle that
starts at the fire edge and ``u`` the slot delay. A testbench checks
``T(0) - F - u = 12 + 4 D`` in every event (see :doc:`conditioning`, Window
timing).

Window sample ``n`` of front end ``f`` is the word whose first bit reaches its
pairs of ``fe_data_p`` at::

    a(n) = t(n) + 8.33 ns x u_f - L

Here ``u_f`` is the own delay of the front end (``FE_SLOT``), and the capture
latency ``L`` is 54.2 to 68.1 ns. It is the sum of the 33.33 ns of the word,
the time from its last bit to the marker, which is set by the divider phase
(see :doc:`capture`, Restart slot), and 8.33 to 16.67 ns from the marker to
the edge that loads the word, which is set by where the marker falls in its
conditioning cycle. The range of ``L`` is shorter than a word, so ``u_f``
selects exactly one word.

When the common slot is first chosen after a conditioning reset, the first
bit of sample ``n`` reaches the pins of the latest front end of the common set
from ``(D + n + 1) x 33.33 + 9.7 ns`` to ``(D + n + 2) x 33.33 + 9.7 ns``
after the fire edge. This range is set by the restart slot and holds whatever
the phase of the front end. The other front ends of the set give their word
of the same ADC sample. Within the capture budget, later choices keep the
same words, so ``a(n)`` then moves only with the jitter and drift of the bit
clocks.

These figures take the delays of the simulation models. On the device, the
clock insertion delays, the routed marker delay (see :doc:`capture`, Clock
crossings) and the route of ``eclk_stop`` change ``L`` and move the range by
an amount that is fixed for a routed design.

Note that the model's acoustic input takes window sample ``n`` at
``(D + n) / 30 MHz`` after the fire. The front end took the sample earlier
than ``a(n)`` by its own latency from sampling to the first bit at the pins,
which no document fixes, and after a conditioning reset ``a(n)`` is 43.1 to
76.4 ns later than the model's instant. The difference is the same in every
event. It moves the image in depth and does not affect coherence.

The receive window is 3,072 ADC samples (102.4 us), which give 1,024
baseband samples per channel. Sample 0 restarts the DC filter, the oscillator
phase and the decimator. The buffer enters the check state 17 conditioning
cycles after the last sample, which is 102.6 us after the fire at ``D = 0``.

The sequencer starts the front-end frame that selects the ramp 128 us after
the fire, so the window must be finished by then. The buffer enters the check state in
cycle ``F + 12,313 + 4 D + u`` with ``u`` up to 7, and 128 us is 15,360
conditioning cycles, so ``WINDOW_DELAY`` must not exceed 760. The hardware
does not enforce this limit.

After the window the sequencer runs the alignment check and programs the
multiplexer for the next event (see :doc:`transmit`, Alignment check and
multiplexer). The event budget is the following.

.. list-table::
   :header-rows: 1

   * - Interval
     - Time after the fire
     - Transmit cycles
   * - Receive window at ``D = 0``
     - 0.1 to 102.6 us
     -
   * - Alignment check (``RUN`` bit 1)
     - 128.0 to 158.6 us
     -
   * - Multiplexer programming
     - to 171.9 us
     -
   * - Earliest next fire with the check
     - 172.0 us
     - 27,520
   * - Earliest next fire without the check
     - 141.4 us
     - 22,624
   * - Default event period
     - 2,083.3 us
     - 333,328
   * - Spare with the check
     - 1,911.3 us
     - 305,808

Budgets
-------

The figures below derive the main rates, times and sizes from the
specification and set them against what the block documents report. Where
the requirements give a figure of their own, it stays the target, and the
arithmetic is recorded next to it.

Memory traffic
~~~~~~~~~~~~~~

The memory is 64 bits wide at 125 MHz, a peak of 1,000 MB/s, and the
requirements budget 700 MB/s at 70% efficiency. At 480 events per second a
full 192 x 512 image moves the following.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Per event
     - Per second
   * - Accumulation, 98,304 pixels x (4 B read + 4 B write)
     - 786,432 B
     - 377.5 MB/s
   * - Output reads, 393,216 B per frame / 16 events
     - 24,576 B
     - 11.8 MB/s
   * - Cine writes, 32 x 1,024 samples x 4 B
     - 131,072 B
     - 62.9 MB/s
   * - Total
     - 942,080 B
     - 452.2 MB/s

The total is 65% of 700 MB/s, or 1.35 ms of each 2.083 ms event at 70%
efficiency. The loop takes 60 x 16 x 131,072 B = 120 MiB of the 128 MiB,
and its headers 960 x 64 B. A record is written as 2,048 data bursts and one
header burst, 131,136 B. A host cine read moves the same amount at the
lowest priority, in the gaps that the other clients leave.

Event 0 of a frame writes without reading, so the accumulation actually
moves 15.5 / 16 of its figure, 365.7 MB/s. The budget keeps the 377 MB/s of
the requirements.

The controller was measured in a Verilator run of the memory block at full
image size with an engine faster than the memory (see :doc:`memory`, Sizes
and bandwidth). A read-modify-write event took 107,725 memory cycles
(0.862 ms), which is 91.3% efficiency.

.. list-table::
   :header-rows: 1

   * - Memory time per event
     - Time
     - Share of 2.083 ms
   * - Budget, 942,080 B at 700 MB/s
     - 1.35 ms
     - 65%
   * - Accumulation, measured
     - 0.862 ms
     - 41%
   * - Output reads, 384 bursts
     - about 0.03 ms
     - 1.4%
   * - Cine writes at 91.3%, derived and not run
     - 0.14 ms
     - 7%
   * - Measured and derived together
     - 1.04 ms
     - 50%

The requirements state that the memory sets the pace of an event. With the
measured efficiency the engine (1.10 ms, below) is slower than the memory,
and the accumulator keeps up with every pixel. Both fit in the event.

Engine time
~~~~~~~~~~~

The engine issues one pixel per 90 MHz cycle, so 98,304 pixels take
1.092 ms. With the event setup of about 820 cycles an event takes about
99,200 cycles (1.10 ms), 53% of the 2.083 ms event (see :doc:`engine`).

Cine copy
~~~~~~~~~

The copy of a record takes 16,384 engine cycles (182 us) at one word per
cycle, after the event's image, so an event that is copied keeps the engine
busy for about 1.28 ms of the 2.083 ms event. The buffer is released only
after the copy, 0.18 ms later than without it.

Line store
~~~~~~~~~~

The line store has two buffers, so a buffer filled in event ``k`` must be
free before event ``k + 2`` fills it. That is 4.167 ms after the fire of
event ``k``, or 4.06 ms after its fill ends. The engine finished event
``k - 1`` before the fire of event ``k``, so it takes the buffer as soon as it
is handed over.

.. list-table::
   :header-rows: 1

   * - Buffer of event ``k``
     - Time after the fire of event ``k``
   * - Fill ends, check state
     - 102.6 us
   * - Handed to the engine after the check (``check_done``)
     - about 132.4 us
   * - Handed to the engine without the check (``CHECK_WAIT``)
     - 239.1 us
   * - Released by the engine, 1.10 ms later, or 1.28 ms with the cine copy
     - 1.23 to 1.52 ms
   * - Filled again by event ``k + 2``
     - 4.167 ms
   * - Margin
     - at least 2.65 ms

Pins
~~~~

The image uses 304 of the 352 user pins (:doc:`pinout`), that is
1 + 72 + 2 x 57 + 38 + 64 + 15 for the reference clock, the front ends, the
two SDRAMs, the bridge, the pulser controls and the bottom bank. The 13 pins
of configuration bank 8 are reserved for the flash, which makes 317 of the 365
bonded pins. The requirements give about 300 of 365 and the plan about 305 of
352. The 304 agree with the requirements when the user pins in use are
counted against every bonded pin.

Logic, block RAM and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A LUT4 position below is one LUT4 or half a CCU2C. The plan figures are those
of the requirements. Every figure comes from one whole-design synthesis of
the RTL of commit ``0eab76d`` with the flow of ``make synth``, which maps
synchronous resets to logic before the flops are mapped (Yosys
``synth_ecp5 -nowidelut``). Each cell is counted in the block that Yosys's
flattened cell name names. Logic that Yosys merged across a boundary is
counted where its name puts it, so the split between the delay generators
and the lanes is approximate, and their sum (35,391) is the firmer figure.
Block RAMs count DP16KD and PDPW16KD.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan LUTs
     - LUT4 positions
     - Plan RAMs
     - Block RAMs
     - Plan mults
     - MULT18X18D
   * - LVDS capture, gearing, alignment (4)
     - 2,400
     - 2,106
     - 0
     - 0
     - 0
     - 0
   * - Conditioning slices (8), with oscillator, window and buffer control
     - 10,400
     - 7,893
     - 0
     - 0
     - 16
     - 16
   * - Line store (32), with the cine copy path
     - 2,560
     - 2,271
     - 128
     - 128
     - 0
     - 0
   * - Delay and apodization generators (32 x 539)
     - 16,000
     - 17,263
     - 0
     - 0
     - 0
     - 0
   * - Crossbar lanes with rotation (32 x 567)
     - 11,200
     - 18,128
     - 0
     - 32
     - 96
     - 96
   * - Adder tree
     - 2,500 with the accumulator
     - 991
     - 8
     - 0
     - 0
     - 0
   * - Transmit-distance generator, engine control, event table, cine copy
     - not planned
     - 2,341
     - 0
     - 1
     - 0
     - 0
   * - SDRAM controller and arbiter, with accumulator and output read
     - 2,000
     - 1,569
     - 6
     - 9
     - 0
     - 0
   * - Log compression, bridge, registers, cine DMA (output 1,016, bridge 855, cine 1,200)
     - 3,500
     - 3,071
     - 8
     - 8
     - 0
     - 0
   * - Transmit sequencer, SPI, safety watchdog (transmit 1,274, safety 92)
     - 2,000
     - 1,366
     - 4
     - 2
     - 0
     - 0
   * - Top level: PLLs, resets, register crossings, I/O registers
     - not planned
     - 259
     - 0
     - 0
     - 0
     - 0
   * - Sum of the rows
     - 52,560
     - 57,258
     - 154
     - 180
     - 112
     - 112

The line store keeps its 128 block RAMs. The rotation tables take one
PDPW16KD per lane, because a table in LUTs would cost about 15,400 LUT4
positions (see :doc:`engine`), and the cine FIFOs take four. Since that
synthesis the frontend reads its two oscillator tables from block RAM, and
``make synth`` at ``e12cf60`` counts 182 block RAMs (10 DP16KD and 172
PDPW16KD), 88% of the device. The delay
generators and the lanes together exceed their budgets by 8,191 positions,
which :doc:`engine` lists as a known issue. Without the mapping of
synchronous resets to logic the same RTL takes 54,424 positions, but it did
not route (``runs/pnr-03``).

``scripts/check_utilization.py`` passed on the statistics of the same run.

The curved geometry may add less than a tenth to the delay generation logic,
which is the 32 generators, the start unit with its table and start bus, and
the engine control and registers that formed the linear starts. At release
1.1 (``4232596``) that logic took 21,020 positions, or 23,324 when a
TRELLIS_DPR16X4 is counted as the six LUT4 positions of its three slices, so
the bar is 23,122 and 25,656. The curved state per lane is the staging RAM of
16 entries of 70 bits, which holds the next group's starts beside the current
group's step offsets and aperture values, in 18 distributed RAMs. It replaces
the two offset accumulators of each generator and their negations, which took
about 120 positions. ``make synth`` synthesizes each of these modules alone and
fails when the sum reaches the bar (``runs/delay-logic.md``). The table takes
two of the free block RAMs (184 of 208) and the start unit two of the free
multipliers (114 of 156).

.. list-table::
   :header-rows: 1

   * - Resource
     - Plan
     - Whole design
     - Device
     - Use
   * - LUT4 positions (29,224 LUT4 + 2 x 14,017 CCU2C)
     - 52,560
     - 57,258
     - 83,640
     - 68%
   * - Flip-flops
     -
     - 61,192
     - 83,640
     - 73%
   * - Block RAM (146 DP16KD, 34 PDPW16KD)
     - 154
     - 180
     - 208
     - 87%
   * - 18 x 18 multipliers (MULT18X18D)
     - 112
     - 112
     - 156
     - 72%
   * - PLLs (EHXPLLL)
     - 3
     - 3
     - 4
     - 75%

The LUT4 figure leaves out the 516 distributed RAMs (``TRELLIS_DPR16X4``),
which take slices of their own. The whole design is 4,698 LUT4 positions
(8.9%) above the plan, while the requirements ask for about 52,600 LUTs.
That figure stays the target. The block RAMs are 26 above the plan, because
the rotation tables, the event table and the cine FIFOs add 37 while the
other blocks use 11 fewer than planned. The block RAMs (87%) and the
flip-flops (73%) are the fullest resources.

Resets of one domain
--------------------

Each clock domain has its own reset. You can reset the capture units and
the conditioning, transmit, engine and memory domains alone with
``SOFT_RESET``, and each of them also follows the lock of its PLL. The bridge
and safety domains are reset only at configuration (see :doc:`clocks`,
Resets). The table gives what a reset of one domain alone does. Every reset
of the conditioning, transmit, engine or memory domain also sets the reset
cause of the safety block, so the pulsers stay forced off until you arm them
again (see :doc:`safety`). ``STATUS`` bits 7:4 show those four domains while
they are in reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Data in flight
     - Frame being built
     - Pulsers
     - First register access after the reset
     - First data transfer after the reset
   * - Capture units (``SOFT_RESET`` bit 4 holds all four, a retrain or a stopped bit clock holds one)
     - The unit's words are lost. Its channels are zero six conditioning cycles after ``capture_rst`` rises, or 175 ns after its bit clock stops.
     - Goes on. The front end is flagged, so its channels get zero weight in any window it cuts and in every later event until it is trained, and the frame's flag mask shows it.
     - Not affected.
     - Answered normally, because the capture registers are in the conditioning domain. ``FE_STATUS`` shows the front end not aligned, flagged and pending.
     - The unit restarts as for a returning bit clock (32 cycles) and is trained in the next check interval from its old bitslip. Its channels return at the choice of a common slot that includes it.
   * - Conditioning (``SOFT_RESET`` bit 0, PLL A lock), also every capture unit
     - A window in progress is abandoned and its buffer freed, and a buffer waiting for its check is freed. Neither event is handed over or counted. A buffer owned by the engine stays owned.
     - Loses the abandoned event. The accumulator abandons the frame at the next descriptor, whose event index breaks a stream rule (see :doc:`protocol`).
     - Forced off. Events keep firing without pulses.
     - Reads the defaults, for example ``FE_STATUS`` = 0x0000_F0F0.
     - ``buffer_free`` rises when the pattern phase has locked, at most 200 ns after the reset, and the next event start is accepted. The channels stay zero until every front end is trained in the next interval, which starts at the end of the reset if ``pattern_on`` is high then (see :doc:`capture`, Training and checks), so ``RUN`` bit 1 must be set. The sample labelling can move by whole samples across this reset (see :doc:`capture`).
   * - Transmit (``SOFT_RESET`` bit 1, PLL A lock)
     - An event already fired goes on through the frontend and the engine, and an event decided but not fired is dropped. A front-end SPI frame is cut short, ``pattern_on`` falls and ``mux_clr`` opens every switch.
     - Abandoned when the restarted sequence sends event 0, whose frame number starts again at 0.
     - Cleared at once without a clock and forced off.
     - Reads the defaults (``RUN`` = 0), and the ``TX_DELAY`` and ``MUX_PATTERN`` tables keep their contents.
     - No event fires until you set ``RUN``. The first event fires after its multiplexer pattern is latched and the pattern phase has locked. ``fe_reset_n`` stays low for 1 us after the reset, so the front ends are retrained at the next check.
   * - Engine (``SOFT_RESET`` bit 2, PLL B lock)
     - The event being beamformed is abandoned, and so is a cine copy in progress. The pixel FIFO and the cine FIFO are emptied from both sides, and the memory abandons the frame it was recording. The frontend frees every buffer it handed over, and frees and counts in ``EVENTS_LOST`` a buffer that reaches its handover during the reset.
     - Abandoned at the next word unless the reset fell between two events (see :doc:`protocol`). In curved mode the engine passes over events until the next event 0, so the frame is abandoned in either case. Finished frames are kept and the output goes on.
     - Forced off.
     - Reads the reset values (``IMG_COLS`` = 192). The event table, the ``GEOM`` registers and the curved table keep their contents.
     - The first handover after the reset is taken, and that event latches the image size whatever its index. Its pixels enter the FIFO once ``px_free`` is non-zero.
   * - Memory (``SOFT_RESET`` bit 3, PLL C lock), also the output block
     - The pixel FIFO is emptied, and ``px_free`` reads 0 so the engine holds its pixels. The cine FIFO is emptied and ``cine_ready`` and ``cine_wanted`` are low, so a cine copy in progress waits. The SDRAM pins show COMMAND INHIBIT within two cycles, which can cut a burst. A frame packet that has started on the bridge is completed with zero words (see :doc:`output`). A cine data packet that has started is completed with zero words and followed by a status packet of reason 3 with the request's tag.
     - Lost, together with every finished frame and the frame being read out. Every image buffer is ``FREE``. The cine loop holds no frame, and a read in progress ends.
     - Forced off.
     - Answered normally, with ``FRAME_COUNT`` = 0, ``LOG_OFFSET`` = 16, ``CINE_CONTROL`` = 0, ``CINE_FRAMES`` = 60 and ``CINE_STATUS`` = 0x3C00_0002 (frozen, empty). A cine read is refused with a status packet of reason 1.
     - A pixel write is accepted once ``px_free`` is non-zero, and a cine write once ``cine_ready`` is high. The accumulator discards words until a descriptor of event 0, the cine writer discards records until recording is set and an event 0 arrives, and their SDRAM accesses wait for the initialization (about 0.8 us).
   * - Bridge (configuration only)
     - The strobes rise and the data pins are released at once. Queued requests and responses are lost, a packet being sent is cut off, and the rest of the frame being read out is dropped. A cine read in progress ends in the memory, which empties the cine data FIFO and issues no further read burst.
     - Not affected in the memory. ``OUTPUT_ENABLE`` returns to 0, so no frame is sent until you set bit 0.
     - Not forced off by this reset. The heartbeat and arming toggles take no reset, so the reset neither arms nor counts as a heartbeat.
     - The counters and ``OUTPUT_ENABLE`` read 0.
     - The bus drives the data pins from the second cycle after the reset, a write strobe can come in cycle 4 and a read strobe in cycle 5. The next frame packet starts with its header.
   * - Safety (configuration only)
     - None.
     - Not affected. Events keep firing without pulses.
     - Forced off before any clock edge, until you arm them.
     - ``SAFETY_STATUS`` reads 0x52 (reset and lock causes) after configuration, because the lock latch starts set, and 0x12 after a safety reset alone, until the first accepted arm.
     - ``pulser_enable`` rises two oscillator edges after the first accepted arm.

A loss of PLL A lock resets the conditioning, capture and transmit domains
together, PLL B the engine and PLL C the memory. Every loss of lock also sets
the lock cause, which forces the pulsers off in the same way.

Register accesses across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect at most once, whatever reset of one domain
meets it. The crossing of each domain (``regbus_cdc``) keeps a done marker
that no reset clears. It is set on the edge at which the domain's register
logic takes a write, and cleared only when the crossing, out of reset, has
seen the request fall. A request that is still high after a reset of the
domain is then answered without a second access if its marker is set, and
run once otherwise. A read cut by a reset is always run again, because no
read has a side effect. While the marker is set, the domain shows busy to the bridge, in
reset too, so the next request to the domain waits until the cut one has
been seen to fall. The outcome for each phase of an access is given in
:doc:`interface` (Register access and a domain reset).

The crossing and the register logic of a domain leave reset on the same
edge, the second after the synchronizer output falls and the third in the
transmit domain (see :doc:`clocks`, Reset tree). Counting that edge as edge
0 of the domain clock, a request behaves as follows:

.. list-table::
   :header-rows: 1

   * - Domain clock edge
     - Crossing after a reset of its domain
   * - 1
     - First sample of ``m_req``. Busy is high from this edge.
   * - 3
     - ``rb_valid`` is high from this edge if ``m_req`` was high at edge 1 and the marker is clear, and the register logic takes the access at edge 4. With the marker set, the acknowledge rises here instead and ``rb_valid`` stays low. With ``m_req`` low at edge 1, the marker is cleared here.
   * - ``k + 3``
     - ``rb_valid`` is high from this edge for a request first seen high at edge ``k``, for ``k`` of 2 or later.

In the transmit domain the access passes a register beside the sequencer
and the sequencer's decode step, so the sequencer takes it two edges later
(edge 6 after a reset), and the crossing marks a write done on that edge.
The acknowledge of an access that was run rises one edge after the edge at
which the register logic took it.
