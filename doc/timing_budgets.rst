Interface timing budgets
========================

Every external interface of the image is launched and captured at the pins by
I/O registers, except for a few static levels. The budgets below add up, for
every edge, where the data leaves, how long it travels on the board, where the
capturing clock samples it and what the capturing register needs. A budget
whose margin comes out negative is a design fault, and its required fix is
given with it.

Sources of the figures
----------------------

Three kinds of figures are used, and each table says which is which.

.. list-table::
   :header-rows: 1

   * - Kind
     - Source
     - Used for
   * - routed
     - the four seeds of ``runs/pnr-09`` (netlist of ``80e8003``), read from
       ``routed_design.json`` and ``routed.sdf`` of each seed, and for the
       bridge inputs and the front-end data seed 1 of ``runs/io-delay.md``
       (netlist of ``5e582f4``)
     - fabric routes to and from the pads, clock routes from the pins,
       crossing delays, which signals sit in I/O registers
   * - device
     - the speed-grade 8 cell timing of the Project Trellis database, cells
       ``IOLOGIC`` and ``PIO``
     - I/O register clock-to-out, setup and hold, and the pad buffers, which
       nextpnr does not take from the database
   * - assumed
     - stated here with the reason, because no reference document of the
       project holds them
     - the external devices, the board, and the clock network delays that
       neither nextpnr nor the database models

You can list the routed I/O figures of a seed with ``scripts/io_report.py``.
It reads the routed dump and lists, for
every port and pad pin, the I/O register that serves it, its clock and the
routed wire to the pad, followed by the pads driven from the fabric. It fails
when a pin that the budgets below take as registered in the I/O logic is
served by anything else or by another clock, or has no routed delay::

    python3 scripts/io_report.py build/pnr/seed1/routed_design.json

It then checks that every bridge input and every front-end data pin reaches
its register (IREG or IDDRX2F) through the input delay of its own I/O cell,
with a tap count above zero. From the routed pad wires, the routed clock
path, the tap count of each cell and the figures below, it computes the
bridge input and front-end capture margins of every pin and prints the
smallest of each edge. A margin that is not positive fails. ``make pnr`` runs
it as the sixth post-route step, so every routed seed recomputes both
budgets.

All four seeds of ``runs/pnr-09`` passed its first 13 rules. It failed, as it
must, on a copy of the seed 1 dump in which one pulser register had been
turned into a fabric flop. On the four seeds of ``runs/pnr-24``, which have
no input delay, it fails 67 of its checks (66 pins without a delay and the
bridge input hold budget). Seed 1 of ``runs/io-delay.md`` passes all 19
rules.

nextpnr-ecp5 0.11.1 gives every global clock load the same arrival (0.150 ns
on every seed). It gives the input register a fixed 0.500 ns clock-to-out,
0.100 ns setup and no hold, the output register no clock-to-out, the pad
buffers no delay, and the wires between register and pad fixed delays (0.050
ns into the input register, 0.100 ns from the output register). The budgets
keep those wire delays and take the register and buffer figures from the
device table below.

.. list-table:: Device figures, speed grade 8
   :header-rows: 1

   * - Cell and mode
     - Arc
     - ns
   * - ``IOLOGIC`` OREG
     - clock to ``IOLDO``
     - 1.018
   * - ``IOLOGIC`` TSREG
     - clock to ``IOLTO``
     - 0.763
   * - ``IOLOGIC`` IREG
     - ``DI`` setup / hold
     - 0.317 / 0.258
   * - ``IOLOGIC`` ODDRX1F
     - clock to ``IOLDO``
     - 0.739 to 0.743
   * - ``IOLOGIC`` IDDRX2F
     - ``DI`` setup / hold at ``ECLK``
     - 0.284 / 0.098
   * - ``PIO`` LVCMOS25
     - output, enable to output, input
     - 1.736 to 1.766, 1.747 to 1.940, 0.826 to 0.876
   * - ``PIO`` LVCMOS33
     - output, enable to output, input
     - 1.819 to 2.193, 2.113 to 2.542, 0.921 to 0.970
   * - ``PIO`` LVDS
     - input
     - 0.437

The following figures are assumed for every interface.

.. list-table::
   :header-rows: 1

   * - Figure (assumed)
     - Value
     - Reason
   * - Skew between two loads of the primary clock network, PLL output phase
       error included
     - 0.40 ns
     - nextpnr gives no delay from a DCCA to its loads, and the family data
       sheet figure is not in the repository
   * - Insertion of the bridge clock from the DCCA to an I/O register
     - 0.50 to 2.00 ns
     - the bridge clock is not compensated by a PLL, and nextpnr models only
       the 0.574 ns from its pad to the DCCA
   * - ECLKSYNCB and edge-clock buffer delay
     - 0 to 0.50 ns
     - nextpnr has no delay for these cells
   * - Board flight of one trace, each way
     - 0.4 to 0.8 ns
     - 6 to 12 cm of trace at about 6.7 ps/mm, taken at opposite ends for
       clock and data, since no board layout exists yet
   * - Tap delay of the input delay (``DELAYG``)
     - 21.25 to 28.75 ps (25 ps, plus or minus 15%)
     - neither the Trellis database nor nextpnr has a delay for the cell, and
       the family data sheet figure is not in the repository. The spread
       stands for process, voltage and temperature, since the delay line is
       not calibrated

Front-end LVDS at 360 Mb/s
--------------------------

The bit clock is centred in every bit (see :doc:`specification`, Serial word
format), so at the pins each sampling edge lies half a bit (1.389 ns) from
both ends of its bit. The data pin feeds its IDDRX2F through the LVDS buffer
and the 0.050 ns pad wire. The clock passes the same buffer, the routed 0.250
ns to the ECLKSYNCB, the ECLKSYNCB and the edge clock tree, and reaches the
IDDRX2F 0.350 ns after its buffer on every seed. Measured against the data,
the sampling edge therefore lies 0.300 to 0.800 ns later than at the pins,
and the spread is the assumed ECLKSYNCB delay.

Every data pin passes a ``DELAYG`` of 18 taps (``USER_DEFINED``) in the
IOLOGIC of its IDDRX2F, which moves the data 0.383 to 0.518 ns later against
the sampling edge. Seed 1 of ``runs/io-delay.md`` has every one of the 32
delays in the cell of its IDDRX2F, with the same 0.050 ns pad wire and
0.350 ns clock path as before.

.. list-table:: Front-end figures (assumed, no front end is chosen)
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Data valid window of the front end around the bit centre
     - plus or minus 1.089 ns (0.30 ns lost at each end)
     - typical of a 12-bit serial LVDS converter output at this rate
   * - Bit clock jitter at the receiver
     - 0.10 ns at each end
     - the front ends run from the 30 MHz reference, which also feeds the PLLs
   * - Length mismatch between a data pair and its bit clock pair
     - 0.05 ns
     - pairs of one front end are routed as a group

All times are from the bit-clock edge at the pins. The capture edge is given
at the pin, that is less the data path and the input delay, taken at its
longest for setup and its shortest for hold.

.. list-table:: Bit capture in the IDDRX2F with 18 taps
   :header-rows: 1

   * - Edge
     - Launch (ns)
     - Flight (ns)
     - Capture edge (ns)
     - Setup or hold (ns)
     - Margin (ns)
   * - Setup, start of valid data (latest)
     - -0.989
     - 0.050
     - -0.217
     - 0.284
     - 0.438
   * - Hold, end of valid data (earliest)
     - 0.989
     - -0.050
     - 0.418
     - 0.098
     - 0.423

Without the delay the margins were 0.955 ns (setup) and 0.041 ns (hold), and
the hold margin rested on the assumed ECLKSYNCB delay alone. As functions of
the delay ``d``, the margins are 0.955 - ``d`` and 0.041 + ``d``, so every
delay from 0 to 0.955 ns meets both, and 0.457 ns centres the window. At 18
taps both margins stay above 0.4 ns over the assumed tap range, and any tap
delay from 0 to 53 ps meets both.

Gearing and the slot rule
~~~~~~~~~~~~~~~~~~~~~~~~~

The IDDRX2F hands four bits per capture cycle to the gearing on the divided
clock. The CLKDIVF input sees the edge clock 0.000 ns (front ends 0 and 2) or
0.150 ns (front ends 1 and 3, second ECLKSYNCB) from the IDDRX2F edge clock on
every seed, against the 1.0 ns assumed in the capture budget
(``scripts/skew_report.py``). From the gearing on, the words are timed by
nextpnr in the capture clock, and the crossing into the conditioning clock is
budgeted per word in :doc:`capture` (Timing budget). The routed crossing
delays of the four seeds, clock-to-out included, are these.

.. list-table::
   :header-rows: 1

   * - Path
     - Routed (ns)
     - Bound (ns)
   * - Word bit to ``held_word`` and ``check_word``
     - 0.369 to 3.363
     - 4.0
   * - Marker to ``marker_meta``
     - 0.513 to 1.248
     - 4.0
   * - Largest word bit after its own marker, one front end
     - 2.815 (seed 1, front end 3)
     - 4.0
   * - Largest marker after a word bit of its own front end
     - 0.872 (seed 3, front end 1)
     - 4.0
   * - Spread of the markers of the four front ends, one seed
     - 0.207 to 0.735
     - 4.0

With the routed figures in place of the 4.0 ns rule the slot margins of
:doc:`capture` become 4.22 ns for setup (3.03 ns with the rule) and 14.49 ns
for hold (11.37 ns). The slot rule needs the transitions of all front ends at
the sampling flops within 16.67 ns, and within 13.89 ns when the gearing wait
is taken off. With the rule these spreads are 14.56 and 9.00 ns, and with the
routed marker spread they are 11.30 and 5.74 ns.

SDRAM at 125 MHz
----------------

Both devices are driven alike from their own pins, so one budget covers both.
On every seed all command, address, mask and data pins of both devices sit in
I/O registers on PLL C CLKOP (OREG, TSREG and IREG), and both clock pins come
from ODDRX1F on CLKOS. The clock and the data pass the same kind of global
tree from the same PLL, so their insertion cancels and only the assumed 0.40
ns skew is counted. CLKOS lags CLKOP by the phase ``p``, set to 3.833 ns
(172.5 degrees, CLKOS_CPHASE 7, CLKOS_FPHASE 7) in :doc:`clocks`.

.. list-table:: SDRAM figures (assumed, a 143 MHz class 2.5 V SDR SDRAM, since the parts are not chosen)
   :header-rows: 1

   * - Figure
     - Value
   * - Access time from the clock at CAS latency 3 (tAC)
     - 5.4 ns max
   * - Output hold from the clock (tOH)
     - 2.7 ns min
   * - Input setup (tIS) and hold (tIH)
     - 1.5 and 0.8 ns

All times are from the memory-clock edge at the PLL output. A command, an
address and a write word leave the output register on edge ``n`` and are
taken by the SDRAM on its clock edge ``n``, which leaves the ODDRX1F ``p``
later. The controller registers read data on the fourth memory-clock edge
after the edge that launches the READ command on the pins (``READ_CAPTURE``
4). That is two periods (16 ns) after the memory-clock edge whose SDRAM clock
edge starts the word at CAS latency 3. For the reads, the capture edge is given at the pin,
that is less the input buffer and the 0.050 ns pad wire.

.. list-table:: SDRAM edges at ``p`` = 3.833 ns
   :header-rows: 1

   * - Edge
     - Launch (ns)
     - Flight (ns)
     - Capture edge (ns)
     - Setup or hold (ns)
     - Margin (ns)
   * - Command and write data setup
     - 2.884
     - 0.800
     - 6.808
     - 1.900
     - 1.224
   * - Command and write data hold
     - 10.854
     - 0.400
     - 7.242
     - 1.200
     - 2.812
   * - Read data setup
     - 12.642
     - 0.800
     - 15.074
     - 0.717
     - 0.915
   * - Read data hold
     - 17.508
     - 0.400
     - 15.124
     - 0.658
     - 2.126

The launch of a command is the OREG, the 0.100 ns wire and the LVCMOS25
output, and the capture edge is the SDRAM clock at the device (ODDRX1F, the
same wire and buffer, flight), earliest for setup and latest for hold. The launch of read data is the SDRAM clock at the device plus tAC, or
one period later plus tOH. The setup and hold column adds the 0.40 ns skew to
the device figures. As functions of ``p``, the margins are ``p`` - 2.609
(write setup), 6.645 - ``p`` (write hold), 4.748 - ``p`` (read setup) and
``p`` - 1.707 (read hold), so every ``p`` from 2.61 to 4.75 ns meets all four.
The phase of 3.833 ns sits 0.15 ns above the centre of that window and needs
no change. One FPHASE step less, 3.667 ns (CLKOS_FPHASE 6 in
``clock_reset.sv``), would raise the smallest margin from 0.915 ns (read
setup) to 1.058 ns (write setup). That change is optional and has not been
made. If you move the phase, keep it inside the window and change only
CLKOS_CPHASE and CLKOS_FPHASE.

The read edges count the board flight twice, out on the SDRAM clock and back
on the data. The clock and the data leave through the same buffer type in
the same bank, so each edge takes their delays from the device table, at
opposite ends of its range.

The data bus changes direction only with the controller's turn-around cycles
(``TURNAROUND`` in ``sdram_controller``), and the output enable leaves from a
TSREG on the same clock as the data, so it needs no budget of its own.

Bridge bus at 100 MHz
---------------------

The bridge drives ``bridge_clk`` and samples and drives its bus on the rising
edge. In the image, ``bridge_clk`` enters on E17 (PCLKT1_1) and reaches its
DCCA at X67/Y0/TDCC1 through general routing, which router1 chose by
congestion: 0.574 ns on most seeds and 0.946 ns on one, which moved the
capture by 0.372 ns and failed the hold budget below. The pre-route script
``scripts/bridge_clock_route.py`` therefore binds and locks the route of
least delay, 0.574 ns, before router1 runs, and fails the run when no route
within 0.600 ns exists. The clock drives the global network without a PLL.
Every data bit, ``bridge_txe_n``, ``bridge_rxf_n`` and the three strobes sit
in I/O registers on that clock. The bus enable is the exception. It comes from
the flop ``bridge_data_oe`` through an inverting LUT, and its routed delay
from the clock pad to the enable of each data pad, global tree excluded, is
2.46 to 5.78 ns on the four seeds of ``runs/pnr-09`` and has not been read since.

.. list-table:: Bridge figures (assumed, no bridge data sheet is in the repository)
   :header-rows: 1

   * - Figure
     - Value
     - Reason
   * - Bridge clock to output (data, ``bridge_txe_n``, ``bridge_rxf_n``)
     - 1.0 to 7.0 ns
     - typical of a 100 MHz 245-mode USB FIFO bridge
   * - Bridge input setup and hold
     - 1.0 and 0.5 ns
     - as above
   * - Bridge output enable after ``bridge_oe_n`` falls, disable after it rises
     - 1.0 ns min, 3.0 ns max
     - as above

All times are from the clock edge at the bridge pin. The clock reaches an I/O
register of the image 2.395 to 4.344 ns later: flight, LVCMOS33 input, the
routed 0.574 ns and the assumed insertion.

.. list-table:: Bridge edges without an input delay
   :header-rows: 1

   * - Edge
     - Launch (ns)
     - Flight (ns)
     - Capture edge (ns)
     - Setup or hold (ns)
     - Margin (ns)
   * - Image output setup at the bridge
     - 7.655
     - 0.800
     - 10.000
     - 1.000
     - 0.545
   * - Image output hold at the bridge
     - 5.332
     - 0.400
     - 0.000
     - 0.500
     - 5.232
   * - Bridge output setup at the image
     - 7.000
     - 0.800
     - 11.375
     - 0.317
     - 3.258
   * - Bridge output hold at the image
     - 1.000
     - 0.400
     - 3.373
     - 0.258
     - **-2.231**

Without a delay the input hold margin is negative. The clock pays its input
buffer, the routing to the DCCA and the global tree before it reaches the
input registers, while the data pays only its buffer, so a word that the
bridge changes 1.0 ns after its clock edge is already gone when the image
samples it. The window for a delay on the inputs is 2.231 to 3.258 ns, the
two margins above.

Each of the 34 bridge inputs (``bridge_data[31:0]``, ``bridge_txe_n``,
``bridge_rxf_n``) therefore passes a ``DELAYG`` of 110 taps
(``USER_DEFINED``), placed in ``beamformer_top`` between the pad and the
input register. The delay and the register sit in the SIOLOGIC of the pin,
together with the output register of each data pin (mode ``IREG_OREG``).
Seed 1 of ``runs/io-delay.md`` has all 34 delays at 110 taps and every data
pin with its OREG and IREG in one SIOLOGIC. The bus enable still comes from
the fabric.

Note that nextpnr packs an input register behind a ``DELAYG`` into the I/O
cell only when the register carries ``ioff_dir`` "input" beside
``syn_useioff``, and leaves it in the fabric otherwise. IFS1P3DX cannot be
used on the data pins, because nextpnr rejects the net that ties its enable
high as a second clock enable beside the ``tx_take`` enable of the output
register. ``DEL_MODE`` "SCLK_ZEROHOLD" is not used, because the delay it
gives is not known in this flow.

.. list-table:: Bridge inputs with 110 taps, routed seed 1
   :header-rows: 1

   * - Edge
     - Launch (ns)
     - Flight (ns)
     - Capture edge (ns)
     - Setup or hold (ns)
     - Margin (ns)
   * - Bridge output setup at the image
     - 7.000
     - 0.800
     - 8.213
     - 0.317
     - 0.096
   * - Bridge output hold at the image
     - 1.000
     - 0.400
     - 1.035
     - 0.258
     - 0.107

The capture edge takes the delay at its longest (3.163 ns) for setup and at
its shortest (2.338 ns) for hold. 110 taps balance the two margins over the
assumed tap range. Hold fails below 20.3 ps a tap and setup fails above
29.6 ps a tap, so both margins stay positive only while the real tap delay
lies within about 19% of 25 ps. Before a board is built, you must check the
tap delay against the family data sheet and, if it differs, take the tap
count again from the window. A PLL that compensates the clock insertion would
give more margin, but ``bridge_clk`` sits on a PCLK pin, not a PLL input.

The bus changes direction with a free cycle on both sides (modes ``RELEASE``
and ``RETURN`` of ``bridge_bus``), so the slow bus enable does not fight the
bridge.

.. list-table:: Bus turn-around
   :header-rows: 1

   * - Change
     - One side stops driving, latest (ns)
     - Other side starts driving, earliest (ns)
     - Margin (ns)
   * - Image to bridge, at the bridge pins
     - 12.887
     - 16.732
     - 3.845
   * - Bridge to image, at the image pins
     - 12.255
     - 16.394
     - 4.139

SPI to the front ends and the multiplexer
-----------------------------------------

``fe_spi_sclk``, ``fe_spi_mosi``, the four ``fe_spi_cs_n``,
``mux_spi_sclk``, ``mux_spi_mosi``, ``mux_spi_le`` and ``mux_clr`` leave from
I/O registers on the 160 MHz transmit clock in bank 4. Each SCLK edge is 8
transmit cycles (50 ns) from the nearest data or select change (see
:doc:`transmit`), and every line leaves through the same register and buffer
type. Two lines can therefore differ by the clock skew (0.40 ns), the spread
of the LVCMOS33 output (0.374 ns) and an assumed 0.50 ns of trace and load
difference, 1.274 ns in all, which the table carries in the flight column.

.. list-table:: SPI edges (device setup and hold 10 ns, assumed, no part is chosen)
   :header-rows: 1

   * - Edge
     - Launch (ns)
     - Flight (ns)
     - Capture edge (ns)
     - Setup or hold (ns)
     - Margin (ns)
   * - MOSI or select to SCLK rising, setup
     - 0.000
     - 1.274
     - 50.000
     - 10.000
     - 38.726
   * - SCLK rising to MOSI change, hold
     - 50.000
     - -1.274
     - 0.000
     - 10.000
     - 38.726

``fe_spi_miso`` is not used. ``fe_reset_n`` leaves from a fabric flop
(routed 1.20 to 2.12 ns to its pad) and is a 1 us level, so it needs no
budget.

Pulser controls
---------------

The 64 controls leave from SIOLOGIC output registers on the transmit clock in
banks 0 and 1 (every seed), so no fabric routing lies between the registers
and the pins. nextpnr reports the same clock arrival at all 64 registers and
the same 0.100 ns pad wire, a spread of 0.000 ns on every seed
(``scripts/skew_report.py``), because it does not time the global tree or the
output buffers. The spread against one 6.25 ns focusing step is therefore
built from the following.

.. list-table::
   :header-rows: 1

   * - Contribution to the spread
     - ns
     - Kind
   * - Routed clock arrival and pad wire
     - 0.000
     - routed
   * - OREG clock to output, same on every pin
     - 0.000
     - device
   * - LVCMOS33 output, slowest against fastest corner
     - 0.374
     - device
   * - Primary clock skew across banks 0 and 1
     - 0.400
     - assumed
   * - Trace mismatch to the pulsers
     - 0.200
     - assumed
   * - Load and slew differences between pulser inputs
     - 0.500
     - assumed
   * - Total
     - 1.474
     -
   * - Margin against 6.25 ns
     - 4.776
     -

The corner spread of the output buffer is far more than two buffers of one
die differ by, so the total is pessimistic.

Reference clock
---------------

The 30 MHz reference enters on AD1 (LLC_GPLL0T_IN) and reaches PLL A through
the dedicated 0.250 ns input (routed, every seed). PLLs B and C take it over
fabric routing, 5.21 to 5.29 ns and 4.16 to 4.47 ns on the four seeds. That
delay only moves the phase of the engine and memory clocks against the
others, which meet them only through FIFOs and handshakes, so it needs no
bound. The front ends sample on the same reference, and the fixed phase of
their bit clocks against the conditioning clock is measured by training. Only
its variation enters the capture budget (1.0 ns jitter and drift, assumed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Phase detector of PLL A and B, and of PLL C
     - 30 MHz and 5 MHz
     - 3.125 to 400 MHz
   * - VCO of PLL A, B and C
     - 480, 720 and 750 MHz
     - 400 to 800 MHz
   * - Reference tolerance (assumed)
     - plus or minus 50 ppm
     - moves the frame rate by the same fraction and every internal clock
       with it, so no crossing changes

Safety oscillator and the heartbeat
-----------------------------------

The watchdog runs on OSCG with DIV 128, 2.42 MHz nominal and, with the
tolerance of plus or minus 15 % assumed in :doc:`safety`, 2.0586 to 2.7852
MHz. The pulsers are forced off at most 205,859 oscillator cycles after the
last heartbeat (synchronizer and edge detector included).

.. list-table:: Heartbeat bound
   :header-rows: 1

   * - Step
     - Time
   * - Heartbeat header word to ``heartbeat_toggle``, input register and one bridge cycle
     - 0.020 us
   * - ``heartbeat_toggle`` crossing to the safety synchronizer, rule bound
     - 0.100 us
   * - 205,859 cycles at 2.0586 MHz
     - 99,999.818 us
   * - ``pulser_force_off`` to the output register clear, rule bound
     - 0.020 us
   * - Clear to pad, taken as the OREG clock-to-out and the LVCMOS33 output (device)
     - 0.003 us
   * - Total, against 100 ms
     - 99,999.961 us, margin 0.039 us

The count is the largest that meets 100 ms at the slowest oscillator, so the
margin is below one oscillator period. At the fastest oscillator the same
count lasts 73.91 ms, and you must send a heartbeat more often than that. Both figures rest on the assumed tolerance.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Smallest margin
     - State
   * - Front-end LVDS, bit capture
     - 0.423 ns (hold)
     - met with 18 taps of input delay
   * - Front-end words into the conditioning clock
     - 3.03 ns with the rule, 4.22 ns routed
     - met
   * - SDRAM A and B
     - 0.915 ns (read setup)
     - met at the present phase
   * - Bridge bus
     - 0.096 ns (input setup)
     - met with 110 taps of input delay, while the tap delay lies between
       20.3 and 29.6 ps
   * - SPI and multiplexer
     - 38.726 ns
     - met
   * - Pulser controls
     - 4.776 ns of 6.25 ns
     - met
   * - Heartbeat
     - 0.039 us of 100 ms
     - met at the assumed tolerance

These budgets were computed from the routed files of the four seeds and the
Project Trellis cell timing, and the bridge input and front-end capture
budgets from seed 1 of ``runs/io-delay.md`` (``5e582f4``). The release 1.1
run (``runs/release-1.1.md``, ``4232596``) recomputed those two budgets from
the routed files of all four seeds with ``scripts/io_report.py`` and got the
same margins on every seed. No figure here was
measured on a board, no external part is chosen, and the tap delay of the
input delay is assumed.
