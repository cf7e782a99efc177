Bit-Exact Model
===============

The Python package ``model/`` computes every unit boundary of the receive
chain with the integer formulas of the specification, from synthetic channel
data to the bytes of the output frame. It uses NumPy with 64-bit integers, and
floating point only for the constant tables, the acoustic input and the
figures. The RTL must match the vectors it writes bit for bit. Every quantity
of the engine is in the path unit ``u`` = 4.8125 um of the specification.

.. list-table::
   :header-rows: 1

   * - Module
     - Unit
     - Output
   * - ``frontend``
     - acoustic echoes, ADC quantization, serializer and deserializer
     - 12-bit window samples, serial bit stream
   * - ``conditioning``
     - DC high-pass, oscillator mixing, decimation by 3
     - 18-bit I and Q, 1,024 per channel
   * - ``linestore``
     - packing into 36-bit words, even and odd banks, paired reads
     - samples ``n`` and ``n+1`` per lane
   * - ``delay``
     - receive and transmit recurrences, weight, phase
     - ``S``, ``n``, ``fc``, rotation index ``i`` and ``w`` per lane
   * - ``lane``
     - interpolation, 17-bit rounding, three-multiplier rotation, weight
     - ``LI``, ``LQ`` per lane
   * - ``adder``
     - adder tree and scaling
     - ``PI``, ``PQ`` per pixel
   * - ``accumulate``
     - event accumulation
     - 16-bit ``AI``, ``AQ`` per pixel
   * - ``logcomp``
     - magnitude estimate and logarithm
     - 8-bit pixel
   * - ``frame``
     - column-major order, four pixels to a word
     - frame packet pixel words
   * - ``cine``
     - cine copy, record and header layout, ring of the memory domain
     - 64-bit record words, header words, ``CINE_STATUS``

The other modules hold the tables (``tables``), the probe geometry
(``geometry``), the configurations and register writes (``config``), the
run of a whole configuration (``image``), the vector writer (``vectors``),
the figures (``figures``) and the check of the curved delays against exact
geometry (``curved_check``).

Running the model
-----------------

Run every command from the repository root. The vector writer needs only
Python 3 and NumPy, and the tests also need pytest, Verilator and Yosys.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``python3 -m model.vectors --config reduced --out build/model/reduced``
     - vectors of the reduced case
     - 1 s
   * - ``python3 -m model.vectors --config full --out build/model/full``
     - vectors of the full image (26 MB)
     - 22 s
   * - ``python3 -m model.vectors --config full_curved --out build/model/full_curved``
     - vectors of the full curved image
     - 21 s
   * - ``python3 -m model.figures``
     - ``runs/model-figures.md``, linear and curved figures and the curved check
     - 48 s
   * - ``python3 -m model.curved_check``
     - largest path error of every curved configuration, exit status 1 on a failure
     - 5 s
   * - ``python3 scripts/gen_tables.py``
     - ``rtl/generated/bf_tables.sv``
     - 1 s
   * - ``python3 -m pytest -q tests/test_model*.py``
     - model tests
     - 30 s

The times were measured on the development machine. The
``--config`` names are ``reduced``, ``full``, ``fullscale16``,
``deep_offaxis``, ``rot45``, ``curved_reduced``, ``curved_sources``,
``curved_edges``, ``curved_short``, ``curved_long`` and ``full_curved``,
described under Configurations below. Each case is seeded, so two runs write
identical files.

The generated table package ``bf_tables`` contains the functions
``nco_cos`` and ``nco_sin`` (16-bit signed), ``rot_c``, ``rot_dm`` and
``rot_dp`` (18-bit signed), all indexed by ``idx[7:0]``, and ``log_lt``
(5-bit unsigned, indexed by ``m[4:0]``). The values are taken from
``model/tables.py``, so the model and the RTL share one source. If you change
a table, run the generator and commit its output, because a test compares the
committed file with a fresh one.

Acoustic input
--------------

The probe is a linear array of 128 elements at a pitch of 62 u (298.4 um).
Element ``e`` lies at ``x = 62 e - 3937`` u, so the array is symmetric about
``x = 0``. Event ``k`` of a 16-event frame connects the 32 elements from
``a_k = round(96 k / 15)``, which runs from 0 to 96 and spans the array. The
element on channel ``ch`` is the one of that aperture with ``e mod 32 = ch``.
The virtual source sits behind the centre of the aperture, at
``XV = 62 a_k - 2976`` u and ``ZV = 2078`` u (10.00 mm).

A scatterer at ``(x, z)`` returns an echo to element ``e`` at the time
``(T + R) / c`` after time zero, with
``T = sqrt((x - XV)^2 + (z + ZV)^2) - ZV`` and
``R = sqrt((x - XE)^2 + z^2)``, both computed in floating point from the
real positions. Time zero is the event start, at which the pulser with
``TX_DELAY`` 0 fires, and window sample ``n`` is taken at
``(WINDOW_DELAY + n) / 30 MHz``. Because the decimation filter is centred on
sample ``3m``, baseband sample ``m`` then corresponds to a path of ``32 m`` u,
as the engine assumes.

The echo is a Gaussian-windowed 5 MHz burst with a fractional bandwidth of
60 % at -6 dB (a Gaussian sigma of 124.9 ns), cut off at 20 ADC samples on
each side of its centre. Each channel adds white Gaussian noise of 2 LSB RMS
and a constant offset drawn from -16 to +16 LSB, which exercises the DC
high-pass. The sum is rounded and clipped to -2,048 to +2,047. Point targets
have zero carrier phase. Speckle scatterers are placed uniformly at 30 per
mm² of their region, with Rayleigh amplitudes (scale 24 LSB) and uniform
phases.

The input leaves out attenuation, element directivity and spreading loss, so
every channel sees the same echo amplitude. It also assumes an ideal virtual
source, without the 6.25 ns steps of the real fire delays.

Derived defaults
----------------

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Reason
   * - ``IMG_COLS``, ``IMG_ROWS``
     - 192, 512
     - full image
   * - ``IMG_DX``
     - 41 u (0.197 mm)
     - ``floor(7874 / 191)``, the widest step at which 192 columns fit on the array
   * - ``IMG_X0``
     - -3,895 u
     - puts column 95 on ``x = 0``, so the columns run from -3,895 to +3,936 u against elements at -3,937 to +3,937 u
   * - ``IMG_DZ``
     - 30 u (0.144 mm)
     - the largest step at which every aperture lane of row 511 stays inside the store (below)
   * - ``APOD_FNUM``, ``PHASE_KAPPA``
     - 6, 1,024
     - specification defaults
   * - ``SUM_SHIFT``
     - 7
     - a point target clips only at full scale (below)
   * - ``EVT_XV``, ``EVT_ZV``, ``EVT_XE``
     - as under Acoustic input
     - 16 events spanning the array
   * - ``TX_DELAY``
     - ``round((sqrt((XE - XV)^2 + ZV^2) - ZV) / 2)``
     - 6.25 ns is two path units
   * - ``MUX_PATTERN``
     - bit ``e mod 32`` of word ``e div 32`` set for the 32 elements of the aperture
     - consistent with ``EVT_XE``
   * - ``WINDOW_DELAY``
     - 0
     - window starts at the event start
   * - ``EVENT_PERIOD``
     - 333,328 (full), 48,000 (other cases)
     - the short period only shortens testbench runs

Every event uses the same fire delays by position in its aperture, from the
outer element to the centre: 106, 93, 81, 70, 59, 50, 41, 33, 26, 19, 14, 9,
6, 3, 1 and 0 steps, mirrored on the other half.

Depth step. At row 511 the dynamic aperture admits lanes with
``|x_c - XE| <= 2 z / FN4``, that is up to a third of the depth to the side.
The longest path of such a lane is the one whose column is far from the
virtual source of its event, because the transmit path then grows as well.
The table gives the largest ``n + 1`` over all 16 events, all 192 columns and
all aperture lanes of row 511, computed with the recurrences.

.. list-table::
   :header-rows: 1

   * - ``IMG_DZ``
     - Depth of row 511
     - Largest ``n + 1``
   * - 29
     - 71.3 mm
     - 983
   * - 30
     - 73.8 mm
     - 1,017
   * - 31
     - 76.2 mm
     - 1,050

With the default of 30, no lane of the default image loses its weight to the
store limit. A test repeats the check for 30 and 31.

Sum shift. A full-scale 5 MHz echo of amplitude 2,047 conditions to a
baseband magnitude of about ``9 x 2,047`` = 18,400, and the 17-bit rounding
halves that to 9,200 per lane. Thirty-two coherent lanes sum to about 295,000,
which a shift of 7 scales to 2,300, so this estimate puts the clip at 89 % of
full scale. The model loses a little more to the pulse bandwidth and the
interpolation. For a target seen by all 32 lanes its partial reaches 2,047 at
full scale and peaks at 1,992 at 95 %, so it clips above about 97 %. A shift
of 6 would clip a target at half scale. With a shift of 7,
speckle of 177 LSB RMS at the ADC (-21 dBFS) gives partials of 28 to 82 RMS,
rising with depth, and peaks of 250. Speckle therefore uses only the lower
part of the 12-bit range, which is the cost of keeping strong targets
unclipped.

Curved probe
------------

A configuration is curved when its image holds ``"geometry": "curved"``. It
then also holds ``"rho"`` (``GEOM_RHO``), ``"last"`` (``GEOM_LAST``, written
``ML`` below) and the start table, and the configuration holds a ``"probe"``
description. Linear images carry none of these
keys and are read as linear, so their ``config.json`` and every other vector
file are the same as before the curved geometry was added.

The probe has 128 elements at a pitch of 0.41 mm on an arc of radius
10,390 u (50.0 mm). The grid step is a third of the element pitch,
``G = (0.41 / 50) / 3`` rad (0.1566 degrees), and element ``e`` lies at grid
index ``3 e - 190``, so the elements run from -190 to +191. Cartesian
positions have their origin at the apex of the arc (grid index 0), with
``z`` into the body. The centre is then ``C = (0, -RHO)``, and a point at
radius ``q`` from ``C`` and grid index ``i`` lies at
``(q sin(i G), q cos(i G) - RHO)``.

The event table uses the apertures of the linear probe. The element on
channel ``ch`` has ``EVT_XE = 3 e - 190``. The virtual source lies on the
radial line of ``XV = (3 a_k - 190 + 3 (a_k + 31) - 190) div 2 = 3 a_k - 144``,
``ZV`` behind the face. ``TX_DELAY`` is
``round((|source to element| - ZV) / 2)`` in floating point, with the
source at ``RHO - ZV`` from ``C``. When ``ZV`` is above ``RHO`` the source
lies beyond ``C`` and every element is nearer to it than ``ZV``, so the
delays of that event are clamped at 0. At ``ZV = RHO + 100`` none of them
rounds below 0, and at ``ZV`` = 32,767 they reach -29 steps before the
clamp.

The acoustic input is the one of the linear probe with these positions.
The transmit path of a scatterer is ``|source to scatterer| - ZV``, so the
wave passes the face point on the source's line at time zero. Point targets
are given by their depth below the face and their grid index, and speckle is
placed in the Cartesian coordinates.

Start table. ``geometry.start_table`` computes ``R0``, ``E0``, ``b`` and
``w`` for ``m`` = 0 up to the largest entry that a configuration reads,
rounding half up, and raises an error when an entry reaches the width of its
field. The model takes ``1 - cos d`` as ``2 sin^2(d / 2)`` to keep the small
angles exact. The default probe fits all 512 entries, because ``m`` = 511 is
80.03 degrees, where ``b`` is 4,398,389 against 2^23. For ``RHO`` from 1 to
16,383 only ``w`` can reach its limit, at about 89.9996 degrees, because
``b`` is at most ``512 RHO`` = 8,388,096 up to 90 degrees and ``R0`` at most
``2 RHO`` < 32,768. The tests therefore exercise the ``b`` limit with a
radius of 20,000, which ``GEOM_RHO`` cannot hold. The recurrences of both
forms raise ``delay.DigitOverflow`` when a row needs a seventh digit, which
happens when the remainder after the step is above ``2 R``.

Lanes of weight 0. In curved mode a lane whose ``m`` is above ``ML`` gets
weight 0, and so does every lane of a column whose ``mv`` is above ``ML``
and every lane of an event whose ``ZV`` is above ``RHO``. No error is
raised. A lane still starts its receive recurrence from entry ``m & 511``,
so its ``n``, ``fc`` and ``i`` in the delay file come from that entry. The
specification does not say how the transmit start of such a column or event
is formed. The model's reading is that it is formed as the hardware forms a
far transmit entry, with ``b = w = 0``, so ``Dv_0 = ZV^2`` and ``Bv = 0``,
which makes ``T_r = r DZ``. Linear mode has none of these rules, and a test shows that
linear lanes with ``m`` above 511 keep their weight.

Register writes. A curved configuration writes the whole start table after
``SUM_SHIFT``, as ``GEOM_TABLE`` fields 0, 1, 2 and 3 for each ``m`` from 0
to the largest entry that the engine reads. A lane reads entry ``m & 511``,
and a source reads entry ``mv`` only when ``mv`` is below 512 and ``ZV`` is
not above ``RHO``. ``GEOM_LAST`` follows with the largest entry written,
then ``GEOM_RHO`` and ``GEOM_MODE`` = 1. The conditioning and transmit
registers follow as in the linear case, and ``RUN`` is still last.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Entries written
     - ``GEOM_TABLE`` writes
     - ``GEOM_LAST``
   * - ``curved_reduced``
     - 0 to 72
     - 292
     - 72
   * - ``curved_sources``
     - 0 to 75
     - 304
     - 75
   * - ``curved_edges``
     - 0 to 382
     - 1,532
     - 382
   * - ``curved_short``
     - 0 to 66
     - 268
     - 66
   * - ``curved_long``
     - 0 to 199
     - 800
     - 199
   * - ``full_curved``
     - 0 to 382
     - 1,532
     - 382

Every lane and source of these configurations lies within the table, so
``ML`` excludes a lane only in the tests, which move the columns past entry
511 or lower ``ML`` below the entries written.

Depth step of the full curved image. ``IMG_X0`` = -191 and ``IMG_DX`` = 2
put 192 columns on the odd grid indices from -191 to +191, which span the
array. The largest ``n + 1`` of the aperture lanes of row 511, over all 16
events and all columns, is given below. ``full_curved`` uses 28, the largest
step at which every aperture lane stays inside the store. Row 511 then lies
68.9 mm below the face.

.. list-table::
   :header-rows: 1

   * - ``IMG_DZ``
     - Largest ``n + 1``
   * - 27
     - 975
   * - 28
     - 1,013
   * - 29
     - 1,050
   * - 30
     - 1,088

Exact geometry. ``python3 -m model.curved_check`` computes, for every
weighted lane and pixel of every curved configuration, the floating-point
path from the source to the pixel and back to the element. It uses the same
grid positions and compares that path with ``S``. It also reports the
largest growth of ``R`` and ``V`` in one row. Each square carried by the
recurrences differs from the exact square by the rounding of its start value
and ``r`` times the rounding of its step offset. Both roots are at least
``r DZ``, and the transmit square at least ``(r DZ + ZV)^2``, so the
difference of the roots does not grow with the row. With ``D1`` and ``Dv1``
the exact squares of ``m = mv = 1`` and ``RHO_V = RHO - ZV``, the rounding
moves the receive root by at most::

    eR = 0.5 / (sqrt(D1 - 0.5) + sqrt(D1)) + 31/1024 + 1 / (4 DZ)

and the transmit root by at most::

    eT = (0.5 + RHO_V/512) / (sqrt(Dv1 - 0.5 - RHO_V/512) + sqrt(Dv1))
         + (0.5 + DZ RHO_V / 65536) / (2 DZ)

Here ``31/1024`` comes from the truncation of ``b >> 4`` and the rounding
of ``b`` and ``B``. The two floors add 0 to 2 u, so the check fails unless
``-(eR + eT) < exact - S < 2 + eR + eT`` on every weighted lane. The bound
is largest for a source on the face (``curved_sources`` event 0, 0.078
sample), because ``Dv1`` is then only the square of a short chord. The
largest error found is 0.0654 sample (2.093 u, in ``curved_sources``), and
``runs/model-figures.md`` lists every configuration. Lanes of weight 0 are
not compared, so the check names each event without a weighted lane (event 4
of ``curved_sources``) and fails a configuration that has none at all. A test
shows that the check fails when one ``b`` entry is 1,000 too large.

Figures. ``python3 -m model.figures`` measures the curved point targets on
``full_curved`` with ``IMG_X0`` -96 and ``IMG_DX`` 1, which puts the targets
on column 96. The main lobe is narrower than a column of ``full_curved``
itself, so its own grid would give the column step instead of the width.
Lateral widths are taken in angle and converted to millimetres at the
target's radius.

Vector files
------------

``python3 -m model.vectors`` writes the files below into its ``--out``
directory. Every value is in lower-case hexadecimal, two's complement in the
stated width, one record per line. Where a line holds several channels or
lanes, channel 31 is leftmost and channel 0 rightmost. Event files are
numbered ``k = 0`` upwards in firing order.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Line
   * - ``config.json``
     - one document
     - every parameter of the case, with the event table, fire delays and multiplexer words, and for a curved case the probe, the start table and the element and source positions
   * - ``regs.txt``
     - one per write
     - ``AAAA DDDDDDDD``, register address and data
   * - ``adc_e{k}.hex``
     - 3,072
     - 32 x 3 digits, the 12-bit window sample of each channel
   * - ``serial_e{k}.hex``
     - 18,432
     - 16 digits, two bits per channel for one bit-clock period
   * - ``cond_e{k}.hex``
     - 1,024
     - 32 x 9 digits, ``{I[17:0], Q[17:0]}`` of each channel
   * - ``delay_e{k}.hex``
     - one per pixel
     - 32 x 6 digits, ``{w, n[9:0], fc[2:0], i[7:0]}`` of each lane, ``w`` at bit 21
   * - ``lane_e{k}.hex``
     - one per pixel
     - 32 x 9 digits, ``{LI[17:0], LQ[17:0]}`` of each lane after the weight
   * - ``partial_e{k}.hex``
     - one per pixel
     - 6 digits, ``{PI[11:0], PQ[11:0]}``
   * - ``accum.hex``
     - one per pixel
     - 8 digits, ``{AI[15:0], AQ[15:0]}`` after the last event
   * - ``frame.hex``
     - ``NC x NR / 4``
     - 8 digits, one pixel word of the frame packet
   * - ``cine_e{k}.hex``
     - 32,776
     - 8 digits, the words of a cine data packet after its packet header: 8 record header words, then 32,768 data words

Pixel files are in issue order, ``p = (g NR + r) 8 + (c mod 8)``. The delay
and lane files are written only for the small cases, not for ``full``. In the
delay file ``n[9:0]`` is the low 10 bits of ``S >> 5`` for every lane,
including lanes of weight 0, whose ``S >> 5`` can pass 1,023.

Cine records. ``cine_e{k}.hex`` holds the record of event ``k`` in the order
the host receives it, the low half of each 64-bit word first. The data words
assume no flagged front end and zero the channels that ``CHANNEL_ENABLE``
turns off. Header word 1 carries the event index and the last-event bit, and
the frame number (word 0), the record number (bits 15:0 of word 1) and the
channel flag mask (word 2) are 0, because they depend on the run. Your
testbench fills them in and zeroes the channels of flagged front ends.

Serial stream. Line ``t`` holds bit slots ``2t`` and ``2t+1`` of every
channel. Channel ``ch`` occupies bits ``2ch+1`` (slot ``2t``, rising edge)
and ``2ch`` (slot ``2t+1``, falling edge) of the 64-bit line, so channel 31
is in the leftmost digit. Word ``w`` of the window starts on line ``6w`` with
its bit 11, so lines ``6w`` to ``6w+5`` carry bits 11 and 10, 9 and 8, and so
on down to 1 and 0. For example, a word 0x800 on channel 0 and 0x400 on
channel 31 give ``4000000000000002`` on line ``6w``. The stream starts
exactly at the window, and any bitslip or lane skew is left to the testbench.

Register writes. ``regs.txt`` lists the writes in the order a host sends them
to configure one case: the engine event table (``EVT_XV``, ``EVT_ZV`` and the
32 ``EVT_XE`` of each event), the geometry (``IMG_COLS`` to ``SUM_SHIFT``),
the conditioning (``NCO_INC``, ``DC_SHIFT``, ``WINDOW_DELAY``,
``CHANNEL_ENABLE``), the transmit registers (``EVENT_PERIOD``,
``EVENTS_PER_FRAME``, every ``TX_DELAY``, then every ``MUX_PATTERN``),
``LOG_OFFSET``, ``OUTPUT_ENABLE`` = 1 and last ``RUN`` = 1. A curved case
adds the start table, ``GEOM_LAST``, ``GEOM_RHO`` and ``GEOM_MODE`` after
``SUM_SHIFT`` (see Curved probe). Note that
``RUN`` bit 1 (the alignment check) is left clear, because the vectors hold
no test-pattern words between windows. Signed values are written as 32-bit
two's complement.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - Name
     - Image
     - Events
     - Contents
     - Checks
   * - ``reduced``
     - 16 x 64, ``IMG_X0`` -328
     - 2 (apertures from 45 and 51)
     - speckle over the image and one 800 LSB target at column 8, row 40
     - testbench frame at full widths
   * - ``full``
     - 192 x 512, defaults
     - 16
     - 1,000 LSB targets on column 95 at rows 139, 277 and 416 (20, 40 and 60 mm), speckle at x = 6 to 16 mm and z = 10 to 70 mm
     - figures, full-length runs
   * - ``fullscale16``
     - 8 x 32, ``IMG_DZ`` 63, ``APOD_FNUM`` 1, ``SUM_SHIFT`` 6
     - 16
     - a 2,200 LSB target (clipped at the ADC) at column 4, row 28
     - every partial of the target pixel at 2,047, accumulation without saturation
   * - ``deep_offaxis``
     - 8 x 512, ``IMG_DZ`` 32
     - 1 (aperture from 64)
     - a 1,000 LSB target on row 511 at ``x = 0``, with the aperture 0.15 to 9.4 mm to its side
     - 281 lane reads past sample 1,023, all with weight 0
   * - ``rot45``
     - 8 x 64
     - 1 (aperture from 48)
     - a full-scale target whose echo has a baseband phase of 45 degrees on every channel
     - lane inputs with ``|a|`` and ``|b|`` both near 6,000, rotation ranges
   * - ``curved_reduced``
     - curved, 16 x 64, ``IMG_X0`` -16, ``IMG_DX`` 2
     - 2 (apertures from 45 and 51)
     - speckle at x = -2 to 2 mm and z = 2 to 9.5 mm, one 800 LSB target at grid index 0 (column 8), row 40
     - curved testbench frame
   * - ``curved_sources``
     - curved, 16 x 64, ``IMG_X0`` -16, ``IMG_DX`` 2, ``IMG_DZ`` 63
     - 5 (apertures from 48, 44, 52, 48 and 48, ``ZV`` 0, 1,000, 2,078, 5,000 and 10,490)
     - 800 LSB targets at grid index 0, row 16 and grid index -7, row 48
     - a source on the face, a growth of 63 in both recurrences, a source beyond the centre whose lanes all have weight 0
   * - ``curved_edges``
     - curved, 8 x 64, ``IMG_X0`` -191, ``IMG_DX`` 2, ``IMG_DZ`` 63, ``APOD_FNUM`` 0
     - 1 (aperture from 96)
     - a 1,500 LSB target at grid index -185, row 40
     - ``m`` up to 382 and ``mv`` up to 335, every lane weighted
   * - ``curved_short``
     - curved, 8 x 1, ``IMG_X0`` -10, ``IMG_DX`` 3
     - 2 (apertures from 45 and 51)
     - a 1,500 LSB target 30 u below the face at grid index 0
     - shortest image, 8 weighted lanes (``m`` = 0) per event
   * - ``curved_long``
     - curved, 8 x 512, ``IMG_X0`` -8, ``IMG_DX`` 2, ``IMG_DZ`` 31
     - 1 (aperture from 96)
     - a 1,000 LSB target at grid index 0, row 500, with the aperture at the edge of the sector
     - longest column, 4,195 aperture lane reads past sample 1,023, all with weight 0
   * - ``full_curved``
     - curved, 192 x 512, ``IMG_X0`` -191, ``IMG_DX`` 2, ``IMG_DZ`` 28
     - 16
     - 1,000 LSB targets at grid index 0 on rows 148, 297 and 445 (20, 40 and 60 mm), speckle at x = 6 to 16 mm and z = 10 to 70 mm
     - full-length curved runs

Because the image always starts at the face, a small image is shallow. The
full-scale case therefore uses the largest depth step and an F-number of
0.25, which bring all 16 apertures onto a target at 8.5 mm, and a shift of 6,
which drives every event's partial to the clip. The target pixel accumulates
to 32,752 in I. The deep case uses a depth step of 32, at which row 511 on
axis reads samples 1,022 and 1,023 as in the review case, so the outer lanes
of the off-axis aperture pass the store. In ``rot45`` each channel's carrier
phase is set so that its own echo is at 45 degrees in baseband. That input is
not physical, and the rotated lanes do not add coherently, but it puts I and Q
of every lane near their largest value for a full-scale echo.

The columns of ``curved_edges`` lie at one edge of the sector and its
aperture at the other, so ``m`` reaches the largest entry of a full-size
image. The chord of those lanes (about 10,400 u) stays above ``2 z_r`` on
every one of its 64 rows, even at ``APOD_FNUM`` 1, so the case uses
``APOD_FNUM`` 0 to give them weight 1. The target pixels of ``full_curved``
lie midway between columns 95 and 96, because its columns are on odd grid
indices. ``curved_sources`` puts the source of event 0 on the face at grid
index 0, which is column 8, and element 68 on column 15, so both paths grow
by exactly 63 per row there. Its event 4 has ``ZV = RHO + 100``, so its
partials are 0, and its transmit path grows by exactly ``DZ`` per row.

Error bounds
------------

The tests hold the model to the bounds below, against the closed forms or a
floating-point reference.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
   * - ``R_r``, ``V_r`` from the recurrences
     - equal to ``floor(sqrt(D_r))`` and ``floor(sqrt(Dv_r))`` for every lane, column and row of the full image and all 16 events
   * - Total delay ``S``
     - ``0 <= (T + R)/u - S < 2`` against the floating-point distance of the same integer positions
   * - Total delay ``S``, curved
     - within the bound of Curved probe, below 0.08 sample, for every weighted lane of the curved configurations
   * - DC high-pass output
     - ``0 <= y - y_float < 1 + 2^(K-12)``
   * - I and Q, for the same ``y`` and phase index
     - within 1.63 of exact cosines (table rounding ``9 x 4,095 x 0.5 / 2^14`` plus the final rounding)
   * - Rotation
     - within ``1 + (|a| + |b|) / 2^16`` of ``(32767/32768) (a + jb) exp(j 2 pi i / 256)``
   * - Log output
     - from -1.91 to +2.02 around ``16 log2 |A|`` for ``|A| >= 1,024``, from the magnitude estimate (-2.8 % to +6.8 %) and the table
   * - 5 MHz tone
     - baseband magnitude within 2 % of ``9 A``

The acoustic input uses the integer positions of the event table in floating
point, so the only delay errors of the beamformer are the floors of the two
square roots and the coarse fraction.

Reading of the specification
----------------------------

The model implements the specification as written. Where the text leaves a
choice, the model makes the one below, and the RTL must make the same.

* The line store read of sample ``n = 1,023`` puts the even bank at address
  ``(n+1) >> 1`` = 512, which does not fit 9 bits. The model keeps the low 9
  bits (it reads sample 0) and relies on the zero weight of that lane.
* Lanes of weight 0 still carry their computed ``n``, ``fc`` and ``i`` in the
  delay file, truncated to the field widths.
* The tables round half up. No entry lies within 10^-6 of a tie, so any
  rounding rule gives the same tables.
* ``LT[31]`` = 16, so ``lg`` at ``m = 31`` equals ``lg`` at the next power of
  two. The output is monotonic but not strictly.
* The weight rule ``S >= 0`` can never fail, because ``V_r >= z_r + ZV``.
* The model's full square root has 18 digits, so it requires
  ``Dv_0 < 2^36`` and rejects larger values. The register widths keep
  ``Dv_0`` below 2^33 in linear mode and below 2^31 in curved mode.
* The register map gives no defaults for ``IMG_X0``, ``IMG_DX``, ``IMG_DZ``,
  ``SUM_SHIFT`` and the event table. The values under Derived defaults are
  the model's.
* With the specified scaling, ``|I|`` and ``|Q|`` stay below 73,710. Both at
  that extreme would need 19 bits for ``a + b`` without the 17-bit rounding,
  and they fit 18 bits with it. A real full-scale echo reaches only about
  9,200 in ``a`` and ``b``, so the ``rot45`` case cannot approach the 18-bit
  limit. The lane test therefore also drives the 18-bit extremes of the line
  store through a whole lane.

* A cine record that breaks the event order abandons the frame. When that
  record is itself of event 0, the model starts the next frame with it in
  the same slot, as the accumulator does with a descriptor of event 0.
* The model of the ring (``cine.CineLoop``) takes a frame as held when its
  last record reaches the memory. The memory holds it only once that
  record's header is written, so compare ``CINE_STATUS`` with the model away
  from the last record of a frame, or once the loop is frozen.
* The specification gives weight 0 to a lane whose ``m`` is above ``ML``
  but does not say which entry its receive recurrence starts from, which
  shows in the ``n``, ``fc`` and ``i`` of the delay file. The model reads
  entry ``m & 511`` (see Curved probe, Lanes of weight 0, for the transmit
  start). No configuration has such a lane.
* No entry of the curved start table of the default probe lies within
  0.0015 of a rounding tie, so any rounding rule gives the same entries.
* The step offsets are added on the steps to issued rows only, so the
  seventh-digit error is raised for those steps and not for the step after
  the last row, which the scalar form computes but never issues.

The model does not cover capture errors, channel flags, timing inside a unit,
the frame packet headers or the events passed over after a ``GEOM_MODE``
write.
