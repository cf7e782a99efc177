Clock and reset plan
====================

Every internal clock except the bridge clock derives from the 30 MHz board
oscillator on ``ref_clk``, which also clocks the front ends. Three PLLs make
the conditioning, transmit, engine and memory clocks, and the fourth is spare.
The front ends supply their own bit clocks, the bridge device supplies the
bridge clock, and the safety watchdog runs on the internal oscillator, so it
depends on none of the others.

Clocks
------

===============  ==================  ================  ===========================  ===============================================
Clock            Frequency           Tolerance         Source                       Used by
===============  ==================  ================  ===========================  ===============================================
Reference        30 MHz              50 ppm (assumed)  ``ref_clk`` (AD1)            PLLs A, B and C
Bit clock f      180 MHz DDR         reference         ``fe_dclk_p[f]``, ECLKSYNCB  IDDRX2F of front end f
Capture f        90 MHz              reference         CLKDIVF, bit clock / 2       word alignment and gearing of front end f
Conditioning     120 MHz             reference         PLL A CLKOP                  capture retiming, conditioning, line store
                                                                                    writes, capture unit registers
Transmit         160 MHz             reference         PLL A CLKOS                  event sequencer, pulser output registers, SPI
Pattern          10 MHz              reference         PLL A CLKOS2                 ``pattern_toggle`` registers, one per domain
Engine           90 MHz              reference         PLL B CLKOP                  delay generators, lanes, adder tree, line store
                                                                                    reads, cine copy
Memory           125 MHz             reference         PLL C CLKOP                  SDRAM controller, arbiter, accumulator,
                                                                                    cine DMA
SDRAM clock      125 MHz, 172.5 deg  reference         PLL C CLKOS                  ODDRX1F on ``sdram_a_clk`` and ``sdram_b_clk``
Bridge           100 MHz             50 ppm (assumed)  ``bridge_clk`` (E17)         FIFO bridge, packet layer, register master
Safety           2.42 MHz nominal    15 % (assumed)    OSCG, DIV 128                safety watchdog
===============  ==================  ================  ===========================  ===============================================

Every tolerance is plus or minus, and a clock marked reference follows the
reference.

The LPF constrains only the three clock inputs (``ref_clk`` at 30 MHz, each
``fe_dclk_p`` at 180 MHz, ``bridge_clk`` at 100 MHz). nextpnr derives the PLL
outputs, the divided capture clocks and the oscillator from them. In a run of
nextpnr-ecp5 0.11.1 on a throwaway design with the parameters below, it
derived 120.0, 160.0, 10.0, 90.0, 125.0 and 2.4 MHz, and 90.0 MHz for every
capture clock.

PLLs
----

The output frequency is 30 MHz x CLKFB_DIV / CLKI_DIV on CLKOP, the VCO runs
at CLKOP_DIV times that, and each other output divides the VCO by its own
divider. The ECP5 limits used are a phase detector of 3.125 to 400 MHz and a
VCO of 400 to 800 MHz. A CPHASE of DIV - 1 gives zero phase, every further
count delays the output by one VCO period, and each FPHASE step adds one
eighth of a VCO period.

======================  ===========  ===========  ===========
EHXPLLL parameter       PLL A        PLL B        PLL C
======================  ===========  ===========  ===========
CLKI_DIV                1            1            6
CLKFB_DIV               4            3            25
FEEDBK_PATH             CLKOP        CLKOP        CLKOP
Phase detector          30 MHz       30 MHz       5 MHz
VCO                     480 MHz      720 MHz      750 MHz
CLKOP_DIV               4 (120 MHz)  8 (90 MHz)   6 (125 MHz)
CLKOP_CPHASE / FPHASE   3 / 0        7 / 0        5 / 0
CLKOS_DIV               3 (160 MHz)               6 (125 MHz)
CLKOS_CPHASE / FPHASE   2 / 0                     7 / 7
CLKOS2_DIV              48 (10 MHz)
CLKOS2_CPHASE / FPHASE  47 / 0
Site                    EHXPLL_LL    any          any
======================  ===========  ===========  ===========

You must place PLL A on the lower-left PLL with the attribute
``(* BEL = "X2/Y94/EHXPLL_LL" *)``, because AD1 reaches only that PLL
directly. Without it nextpnr gives the dedicated input to whichever PLL it
meets first. PLLs B and C take the reference over the primary clock network,
which adds input jitter. That is acceptable because their domains meet the
others only through FIFOs and handshakes.

``ecppll`` was run as a cross-check. For 90 MHz it chose CLKI_DIV 1 and
CLKFB_DIV 3, and for 125 MHz with a 172.5 degree second output it chose
CLKI_DIV 6 and CLKFB_DIV 25, the same input and feedback dividers as above,
though it picked lower VCOs (630 and 625 MHz). Asked for 120, 160 and
10 MHz, it chose a 600 MHz VCO and returned 200 MHz on the second output, so
the values of PLL A are derived by hand here.

Coinciding edges
~~~~~~~~~~~~~~~~

All three outputs of PLL A are at zero phase, so the 120 MHz and 160 MHz
rising edges coincide every 25 ns, and every rising edge of the 10 MHz clock
is one of them. Elsewhere their nearest edges are 2.08 ns apart. The
``pattern_toggle`` registers on the 10 MHz clock change every 100 ns, one
copy for each of the conditioning and transmit domains so that each sits
beside its sampler, and each domain samples its copy on the falling edge of
its own clock, half a period after the common rising edge that launched it. The
skew between the global trees then only has to stay under half a period on
either side, and the routed delay needs no lower bound. When a domain sees it
change, its previous edge was the start of the 100 ns pattern, and its
pattern counter (modulo 12 at 120 MHz, modulo 16 at 160 MHz) is set there.
Every third conditioning edge and every fourth transmit edge from that point
is a coinciding edge. The counters follow the toggle all the time, so the
pattern is found again within 100 ns after every reset or relock.

Capture clocks
--------------

Each bit clock enters on the ``PCLKTn_1`` pin of its bank, drives an
ECLKSYNCB onto an edge clock for the IDDRX2F of its 8 data pairs, and a
CLKDIVF (DIV "2.0") makes the 90 MHz capture clock on a global net. Each side
has two CLKDIVF. CLKDIV0 takes ECLK0 of either bank of the side and CLKDIV1
takes ECLK1.

=========  =====  ==================  ====================================  ============
Front end  Pin    IDDRX2F edge clock  CLKDIVF fed from                      CLKDIVF
=========  =====  ==================  ====================================  ============
0          N6     bank 7 ECLK0        the same edge clock                   CLKDIV_L0
1          P5     bank 6 ECLK0        second ECLKSYNCB, ECLKSYNC1_BK6       CLKDIV_L1
2          N27    bank 2 ECLK0        the same edge clock                   CLKDIV_R0
3          P28    bank 3 ECLK0        second ECLKSYNCB, ECLKSYNC1_BK3       CLKDIV_R1
=========  =====  ==================  ====================================  ============

Front ends 1 and 3 need a second ECLKSYNCB on the same pin, placed with a BEL
attribute, to drive their CLKDIVF. nextpnr-ecp5 0.11.1 promotes every edge
clock to ECLK0 of its bank and then requires the CLKDIVF of the same index,
so two front ends on one side fail in packing ("failed to route bank 2 ECLK0
to X126/Y46/CLKDIV0.CLKI"), with or without BEL attributes on the ECLKSYNCB
and CLKDIVF. The second ECLKSYNCB was placed and routed in the throwaway
design. Note that the divided clock of these two front ends then comes from
a second edge-clock tree whose skew to the first is not timed by nextpnr.
Both trees start at the same pin through identical buffers, so the skew is
expected to be small against the 5.56 ns bit period. ``scripts/skew_report.py``
compares, for every CLKDIVF, the edge clock at its IDDRX2F with the edge clock
at the CLKDIVF input and fails above 1.0 ns, the figure assumed for edge
clock and divider insertion in the capture timing budget. nextpnr has no
delay for the ECLKSYNCB or the CLKDIVF, so that figure covers only the routing
of the two trees, and the buffers themselves are bounded only by their being
identical cells on one pin. On the left side an ECLKBRIDGECS between the pin and the ECLKSYNCB
of front end 1 (both bridge inputs on the pin) also routes, with one edge
clock (bank 6 ECLK1) for both the IDDRX2F and the CLKDIVF. It does not help
on the right side, where nextpnr gives a bridged clock ECLK0.

After every capture reset, and when a stopped bit clock returns, the CLKDIVF
is held in reset while the ECLKSYNCB (both of them for front ends 1 and 3) is
stopped, and the edge clock is restarted after the reset is released, on the
conditioning edge that starts slot 1 of the 100 ns pattern (``pattern_count``
1, 5 or 9). The capture clock then starts in a phase of the bit clock that
depends on the front end and not on the cycle in which the reset ended (see
Capture start-up below and :doc:`capture`, Resets).

Safety clock
------------

OSCG with DIV 128 gives 310 MHz / 128 = 2.42 MHz. Its tolerance is taken as
plus or minus 15 % (assumed, the datasheet range is to be confirmed), which
gives 2.06 to 2.79 MHz. The 100 ms heartbeat timeout must hold at the slowest
oscillator, so the watchdog counts 205,859 cycles. At the fastest oscillator
that is 73.9 ms, so the host must send a heartbeat more often than every
73.9 ms.

SDRAM interface timing
----------------------

Commands, addresses and write data leave from I/O output registers on the
memory clock, and read data is captured by I/O input registers on the same
clock. The SDRAM clock pins are driven by ODDRX1F (D0 = 1, D1 = 0) from
CLKOS, which lags CLKOP by a phase ``p`` chosen so that one value suits
writes and reads. The controller registers read data on the fourth
memory-clock edge after the edge that launches the READ command (CAS latency
3 plus one cycle), 16 ns after the memory-clock edge whose SDRAM clock edge
starts the word.

The budget is derived in :doc:`timing_budgets` (SDRAM at 125 MHz). Its I/O
register and buffer delays come from the device database. The SDRAM timing,
the board flight (counted twice for a read, out on the clock and back on the
data) and the 0.40 ns skew between the clock and data paths are assumed.
Every ``p`` from 2.61 to 4.75 ns meets the setup and hold of writes and
reads.

The phase is set to 3.833 ns (172.5 degrees), which is 2 7/8 VCO periods, so
CLKOS_CPHASE is 5 + 2 = 7 and CLKOS_FPHASE is 7.

=====================  ========
Margin at 3.833 ns
=====================  ========
Write setup            1.224 ns
Write hold             2.812 ns
Read setup             0.915 ns
Read hold              2.126 ns
=====================  ========

The window must be recomputed when the parts are chosen.

Clock crossings
---------------

Every crossing is listed here with its method and the bound on its routed
delay that the place-and-route checks must report. The bounds are kept in
``constraints/crossings.csv``, one rule per row below or per part of a row.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals and method
     - Routed delay bound
   * - Capture f
     - Conditioning
     - captured words and their marker toggles, mesochronous retiming at one common slot chosen during training
     - under 4.0 ns (capture timing budget)
   * - Capture f
     - Conditioning
     - ``beat`` (bit clock divided by 4), ``sync_bits`` and an edge count
     - under 8.3 ns
   * - Conditioning
     - Capture f
     - ``slip`` value of each front end as a level, two-stage synchronizer, taken after two equal samples
     - under 11.1 ns
   * - Conditioning
     - Capture f
     - ``hold`` into the capture reset synchronizer, and ``divider_rst`` into the IDDRX2F resets, changed only while the unit is held
     - under 11.1 ns
   * - Pattern
     - Conditioning, transmit
     - ``pattern_toggle``, sampled on the falling edge after each pattern start
     - under 2.0 ns, half the 160 MHz period less 1.0 ns for tree skew and setup
   * - Transmit
     - Conditioning
     - ``event_start_toggle``, launched at pattern count 0 and captured only on a coinciding edge 25 ns later, its fields stable from 100 ns before
     - toggle under 20 ns, fields under 100 ns
   * - Transmit
     - Conditioning
     - ``pattern_on`` level, two-stage synchronizer
     - under 8.3 ns
   * - Conditioning
     - Transmit
     - ``buffer_free`` levels, two-stage synchronizers
     - under 6.25 ns
   * - Conditioning
     - Engine
     - line store RAMs, and ``filled_toggle`` through a two-stage synchronizer, its fields launched one conditioning cycle before it and held until the next handover
     - toggle under 11.1 ns, fields under 11.1 ns
   * - Engine
     - Conditioning
     - ``release_toggle``, two-stage synchronizer, and ``release_buffer``, set one cycle before the toggle and held until the next release
     - under 8.3 ns
   * - Engine
     - Conditioning
     - engine reset level, two-stage synchronizer (``engine_reset_sync``)
     - under 8.3 ns
   * - Engine
     - Memory
     - pixel FIFO (``px_*``) and cine copy FIFO, Gray pointers through two-stage synchronizers
     - pointer skew under 8 ns
   * - Memory
     - Engine
     - read pointers of the same FIFOs (``px_free``)
     - pointer skew under 11.1 ns
   * - Engine, memory
     - Memory, engine
     - reset handshake of the pixel FIFO and the cine copy FIFO (``wr_pending``, ``rd_pending`` and their echoes), two-stage synchronizers
     - under 8 ns
   * - Memory
     - Engine
     - ``cine_wanted`` level, two-stage synchronizer
     - under 11.1 ns
   * - Engine, bridge
     - Memory
     - engine and bridge reset levels into the cine writer and reader (``sync_cine_resets``), two-stage synchronizer
     - under 8 ns
   * - Memory
     - Bridge
     - output FIFO (``frame_*``) and cine data FIFO, Gray pointers
     - pointer skew under 10 ns
   * - Bridge
     - Memory
     - read pointers of the same FIFOs
     - pointer skew under 8 ns
   * - Memory
     - Bridge
     - output FIFO storage (distributed RAM) read by the bridge, written before the pointer that shows it
     - under 10 ns
   * - Memory, bridge
     - Bridge, memory
     - reset handshake of the output FIFO and the cine data FIFO, two-stage synchronizers, and the memory reset level into the output reader
     - under 8 ns into memory, under 10 ns into the bridge
   * - Memory
     - Bridge
     - ``frames_dropped_toggle``, two-stage synchronizer
     - under 10 ns
   * - Bridge
     - Memory
     - ``output_enable`` level, two-stage synchronizer
     - under 8 ns
   * - Bridge
     - every domain
     - ``regbus_cdc`` request and acknowledge handshake, two-stage synchronizers, address and data held until the acknowledge
     - address, data and request under 6.25 ns
   * - every domain
     - Bridge
     - acknowledge of the same handshake, and the read data held until it
     - under 10 ns
   * - every domain
     - Bridge
     - ``STATUS`` levels (domain resets, ``forced_off``), ``sync_bits``
     - under 10 ns
   * - Bridge
     - Conditioning, transmit, engine, memory
     - ``SOFT_RESET`` bits, asynchronous assertion of the domain reset synchronizer
     - under 6.25 ns
   * - Bridge
     - Safety
     - ``heartbeat_toggle`` and ``arm_toggle``, two-stage synchronizers
     - under 100 ns
   * - Transmit
     - Safety
     - transmit-clock toggle, two-stage synchronizer
     - under 100 ns
   * - PLL locks
     - Safety
     - lock levels through two-stage synchronizers, and the loss-of-lock latch set asynchronously by any lock low
     - latch set under 20 ns
   * - Safety
     - Transmit
     - ``pulser_force_off``, asynchronous clear of the pulser output registers and ``pulser_enable``, released on the third transmit edge through a two-stage synchronizer and one copy flop per pin group
     - under 20 ns

The pattern toggle rule keeps every change ahead of the falling edge that
samples it, so each domain takes the change on the first falling edge after
the pattern start and its pattern count is exact. Its lower bound of 0.0 ns
is not a hold requirement, because the sample lies half a period from both
rising edges. The event start needs no lower bound either, because its
capture flops load only on the coinciding edge 25 ns after the launch.

The filled fields change one conditioning cycle (8.33 ns) before
``filled_toggle``, and the engine queues the field sample of the edge one
period (11.11 ns) after its first synchronizer stage catches the toggle.
With a toggle route of 0 or more, a field is therefore taken correctly while
its route stays under 8.33 + 11.11 ns less setup and the skew of the two
clock trees, about 18 ns. The rules bound the toggle and the fields alike at
0 to 11.1 ns, in the same way as ``release_buffer``, which leads
``release_toggle`` by one engine cycle and has the bound of its toggle. The
crossing check of every place-and-route run checks the routed figures.

The 10 MHz clock drives a global buffer (DCCA), because with one load
nextpnr otherwise routes it on fabric wires, where it arrived 8.1 ns after
the other PLL A clocks in the first place-and-route run. The loss-of-lock
latch forces the pulsers off without any clock. Its release reaches the
pulser registers through a synchronizer on the transmit clock, so the
registers leave the clear on a clock edge, and with a stopped transmit clock
they stay cleared.

The 64 pulser controls leave from I/O registers on the 160 MHz global clock,
so their skew is the clock-tree skew across banks 0 and 1 plus the output
buffers. nextpnr does not report pin-to-pin skew, so ``scripts/skew_report.py``
adds the clock arrival at each output register to its route to the pad and
fails on a spread above 6.25 ns, or when any of the 64 is not in an I/O
register. Note that nextpnr-ecp5 0.11.1 gives a global clock net no delay from
its DCCA to any load, and has no clock-to-out for the I/O register and no
output buffer delay, so the spread it can show is close to zero by
construction. The real spread is bounded by the device's primary clock skew
and the output delay spread of one I/O type in the family datasheet, which
are not in this repository and remain a known issue.

Dual-clock FIFO
~~~~~~~~~~~~~~~

Every FIFO between two clocks is an ``async_fifo``. Each side keeps its
pointer and the successor of its pointer, in binary and in Gray code, so a
push or a pop only selects between flops. The Gray pointer crosses through
a two-stage ``sync_bits`` and is decoded to binary in a register of its own
for the level. The block RAM is written at the write pointer and read at
the next read pointer, which is the read pointer or its successor chosen by
the pop.

.. list-table:: ``async_fifo`` flags and levels
   :header-rows: 1

   * - Port
     - Formed by
     - Timing
   * - ``rd_empty``
     - flop, loaded with a Gray compare of the next read pointer and the synchronized write pointer, set while either side is in reset
     - one LUT level from flops to the read address
   * - ``wr_full``
     - flop, loaded with a Gray compare of the next write pointer and the synchronized read pointer with its two top bits inverted, ORed with the reset state
     - one LUT from flops
   * - ``rd_level``, ``wr_level``
     - subtraction of the decoded pointer of the other side from the own pointer
     - carry chain from flops, unchanged

The flags are exactly the pointer compares that they replace, cycle for
cycle, so a user sees the same empty and full cycles as from a level
compare. ``rd_empty`` stays high through the first cycle after a reset,
when the pointers are equal anyway. ``wr_full`` gets the reset state after
its flop, because it must fall in the first cycle after a reset, as
``wr_level`` does, and a user that pushes on a level credit in that cycle
would otherwise lose the word. A user may pop only while ``rd_empty`` is
low. The FIFO ignores a pop while empty and a push while full.

The cine FIFO sets ``OUTPUT_REGISTER``, which places the array in
``PDPW16KD`` blocks of 512 x 36 with ``REGMODE`` ``OUTREG``. The head then
waits in the read latch of the RAM. The latch loads the read pointer while
the FIFO is empty and the successor on a pop, and holds otherwise, so
``rd_en`` drives only the read enable and never the address. The output
register loads on a pop, and ``rd_data`` is the word of the last pop from
the next cycle on, not the head. Pointers, flags and levels are the same as
without the option. In simulation ``taken_word_matches`` compares
``rd_data`` after every pop with the word at the read pointer.

Either side's reset is held as a request until the other side has seen it
through two flops and echoed it back, so a reset of one side empties both
ends. The pointers, the synchronizers and the flags of a side are reset while
its own request or the request of the other side is seen.

Place-and-route checks
~~~~~~~~~~~~~~~~~~~~~~

Every seed of ``make pnr`` runs three checks on the routed design. The
post-route hook ``scripts/nextpnr_net_delays.py`` writes every cell, net and
routed sink delay to ``routed_design.json``, and nextpnr writes the SDF
with the delays of its logic cells.

=============================  ================================================================
Script                         Fails when
=============================  ================================================================
``check_timing.py``            the log is unreadable or has no complete routed timing section,
                               a line about a clock or hold is not parsed, a constrained clock
                               that clocks registers is missing from the final table, a clock
                               misses its target or has no constraint, or any
                               ``Hold/min time violations`` line appears
``check_crossings.py``         a crossing matches no rule of ``constraints/crossings.csv``, a
                               rule matches no crossing, a bound is missed or unknown, or a
                               synchronizer samples anything but a flop of the launching clock
``skew_report.py``             the pulser spread or the edge-clock skew of a front end is over
                               its bound, or a figure is missing
=============================  ================================================================

The crossing check finds crossings by their clocks, not by names. It traces
the clock pin of every register (flop, I/O register, block RAM port,
distributed RAM write port) back through DCCA and edge-clock buffers to its
source, a PLL output, a CLKDIVF, the OSCG or an input pin, and a clock made
in logic counts as a source of its own. It then carries the launching clocks
of every register output through the logic to each register input, so a path
through LUTs and carry chains is found as well as a direct net. A block RAM
written on one clock and read on another is a crossing of its own. The route
measure is the routed delay from the launching register to the capturing
pin, with the SDF delay of every LUT on the way, and the skewed measure adds
the launch clock arrival and subtracts the capture clock arrival.

Synchronizers are marked in the RTL. Every ``always_ff`` block that holds
the first flop of a synchronizer carries ``(* synchronizer = "true" *)``,
which Yosys copies to each flop of the block and nextpnr keeps on the cell.
The post-route dump writes this mark and the ``src`` attribute of every
cell. You must mark any new synchronizer the same way, because an unmarked
one is checked as a plain register.

.. list-table:: Marked synchronizer blocks
   :header-rows: 1

   * - Module
     - Flops of the marked block
   * - ``sync_bits``
     - ``stage1``, ``stage2``
   * - ``reset_sync``
     - ``chain``
   * - ``pattern_phase``
     - ``toggle_half`` (falling edge)
   * - ``regbus_cdc``
     - ``req_stage1``, ``req_at_s``
   * - ``async_fifo``
     - ``rd_pending_at_wr``, ``wr_pending_echo`` and ``wr_pending_at_rd``, ``rd_pending_echo``
   * - ``frontend``
     - ``engine_reset_sync``, ``release_sync``, ``release_last``
   * - ``safety``
     - ``alive_stage``, ``heartbeat_stage``, ``arm_stage`` and their ``_last`` flops
   * - ``capture_retime``
     - ``marker_meta``, ``marker_sync``, ``marker_last``

The release chain of ``transmit_reset_tree`` in ``pulser_outputs``
(``clear_sync.release_sync.chain``) carries no mark, so the pulser force-off
rule in ``constraints/crossings.csv`` names every flop under ``clear_sync``
as a sink instead. The check of a path through logic into a synchronizer does
not cover these flops.

A rule that names a synchronizer matches only marked flops, by any RTL name
of the flop output (``register_crossing[0].crossing.sync_busy.stage1``). The
first flop of a synchronizer drives nets inside its own module, so Yosys has
no other name to give that output, and where the output is also a port, the
RTL name stays among the aliases that the dump writes. These rules leave the
launching register open, since the clocks and the synchronizer identify the
crossing. A rule without a synchronizer covers held data, such as FIFO
storage, register payloads and event fields. It names the launching register
by any name of its output, its cell or its source line, and the capturing
register by its cell and port or its source line. These are the only rules
that a new netlist can still break, and a break shows up as an unlisted
crossing.

Every crossing into a sampled pin of a marked flop must come straight from a
flop of the launching clock, with no LUT, carry or distributed RAM between,
because logic ahead of a synchronizer can glitch and the synchronizer then
passes the glitch on as a valid level. The asynchronous reset of a marked
flop is exempt, since a reset synchronizer takes its sources ORed on
``async_rst`` and synchronizes only the release. A reset pin in
``LSR_OVER_CE`` mode is sampled and is not exempt.

On the four routed seeds of ``runs/pnr-09``, with the marks of a netlist
that has the same cell names, every crossing matched a rule and every rule
met its bound: 1,618 paths, of which 195 end at a synchronizer. Three of
those fail the direct rule on every seed, all into
``host_bridge.sync_status.stage1``. ``imaging`` is formed from ``tx_rst``
and ``forced_off`` of two domains in one LUT, and ``armed`` is the inverse
of ``status_forced_off`` in a LUT of its own. The transmit reset
(``domain_reset[1]``) and ``forced_off`` already cross as bits of their own
in that ``sync_bits``, so ``imaging`` and ``armed`` can be formed after it,
in the bridge domain.

nextpnr-ecp5 0.11.1 prints the hold line only when it finds violations, and
it prints no hold slack, so a clean hold result is shown only by the absence
of that line in a complete log. It times hold only within a clock and
between clocks that it traces through logic to one driver, so the clocks of
different PLL outputs, dividers and pins are never checked against each
other, which is what the crossing rules are for. In a small case
(``tests/cases/pnr/hold_launch.v``, run by ``tests/test_pnr_checks.py``) it
reported hold violations when the
launch clock passes through eight LUTs and none when the capture clock
does, which is the case that breaks hold in hardware. The crossing check
finds that path, because a clock made in logic is a clock of its own.

Resets
------

Every domain has its own reset synchronizer (``reset_sync``, three flops)
with asynchronous assertion. Its output falls on the third edge of the domain
clock after every source has gone inactive. The synchronizer flops start
asserted after configuration, so every domain starts in reset and leaves it
once its other sources are inactive. A soft reset bit comes from a register
in the bridge domain (``SOFT_RESET``) and is stretched to 16 bridge cycles in
``clock_reset``, so it asserts without glitches and every domain sees it.

==============  ===============  =================================================================
Domain          Clock            Reset asserted by
==============  ===============  =================================================================
Safety          OSCG             configuration only
Conditioning    PLL A CLKOP      configuration, PLL A lock low, ``SOFT_RESET`` bit 0
Capture         PLL A CLKOP      configuration, PLL A lock low, ``SOFT_RESET`` bit 0 or bit 4
Transmit        PLL A CLKOS      configuration, PLL A lock low, ``SOFT_RESET`` bit 1
Capture f       capture f        conditioning reset, ``SOFT_RESET`` bit 4, stopped bit clock of front end f
Engine          PLL B CLKOP      configuration, PLL B lock low, ``SOFT_RESET`` bit 2
Memory          PLL C CLKOP      configuration, PLL C lock low, ``SOFT_RESET`` bit 3
Bridge          ``bridge_clk``   configuration only
==============  ===============  =================================================================

The capture reset is synchronized on the conditioning clock and acts on the
four front ends through their clock watches (``capture_clock_watch``). A
watch also holds its front end while the bit clock is stopped. Each capture
unit has a ``reset_sync`` of its own on its capture clock, whose input is the
``hold`` of the watch. A retrain moves the bitslip and never resets the
capture unit. The 10 MHz pattern flop has no reset, only a power-up value,
and runs whenever PLL A runs.

The safety domain must never be reset by a PLL or soft reset, because it is
the domain that forces the pulsers off. The bridge has no soft reset bit, so
the host cannot cut its own link. A dual-clock FIFO is reset from both sides
together, with each side released on its own clock. No release order between
domains is needed, because every crossing sees the reset state of both sides
and no port accepts a transfer while the logic behind it is in reset.

Capture start-up
~~~~~~~~~~~~~~~~

After a capture reset, and when a stopped bit clock returns, the clock watch
of the front end runs this sequence on the conditioning clock while ``hold``
stays high:

1. It waits for eight changes of ``beat`` (bit clock divided by 4), about
   180 ns.
2. It stops the ECLKSYNCB (both of them for front ends 1 and 3) for 24
   cycles, and asserts the CLKDIVF and IDDRX2F reset in cycles 8 to 15 of
   that stop, so the capture clock starts in a known phase of the bit clock.
3. It releases ``hold`` in cycle 31, and the capture unit leaves reset three
   capture-clock edges later.

A front end therefore starts capturing about 0.5 us after its capture reset
ends or its bit clock returns.

Reset tree
~~~~~~~~~~

A synchronizer output never drives the flops of its domain directly. It
drives registered copies of itself, which are placed near the logic that
they reset, so no reset net spans the die within one cycle. Every copy is a
flop (``reset_copy``, ``memory_reset`` or a copy of ``transmit_reset_tree``)
that is set asynchronously by its input and loaded with its input on the
domain clock. A copy therefore asserts together with its input, without a
clock, and releases exactly one edge after it. The transmit domain's unit
copy and its register crossing copy have a second flop, set by the first,
because the transmit synchronizer and the sequencer can lie farther apart
than one 6.25 ns route. Both release on the same edge, one later than a
single copy.

The top level gives every unit instance its own stage-1 copy of each domain
reset that the unit uses. Inside most units, every region, group or part
takes a stage-2 copy of that. The table gives, for each group of flops, the
edge of its own clock on which its reset is released, counted from the edge
on which the synchronizer output falls. For most flops that is the second
edge, which is the fifth after the last reset source went inactive, and it
is where the reset of a domain ends. Every cycle count after a reset in the
documents (for example the first register access, or the bridge pins after a
bridge reset) counts from there.

.. list-table:: Reset release per group of flops
   :header-rows: 1

   * - Flops
     - Domain reset
     - Copies on the path
     - Released on edge
   * - ``engine``: registers, control, transmit distance, cine copy, each group of eight lanes
     - engine
     - ``engine_unit_reset``, then one copy per part
     - 2
   * - ``line_store`` (engine side of the frontend): copy and channel controls per group of eight, output registers per channel
     - engine
     - ``frontend_engine_reset``, then one copy per group and per channel
     - 2
   * - ``frontend`` conditioning side: registers, window control, each die side, each slice, each front end's clock watch and retiming, and the capture control's state machine and slot choice
     - conditioning
     - ``frontend_cond_reset``, then one copy per part
     - 2
   * - engine reset level seen by the frontend (``engine_reset_sync``)
     - engine
     - ``frontend_engine_reset``, then two flops on the conditioning clock
     - seen 2 to 3 conditioning edges after the copy
   * - capture unit f
     - capture
     - ``frontend_capture_reset``, a register in the clock watch, the start-up sequence, then ``reset_sync`` on the capture clock
     - after the start-up sequence
   * - ``memory``: stream, accumulator, buffers, output read, cine writer, cine reader, arbiter, controller, side A, side B, registers
     - memory
     - ``memory_unit_reset``, then one ``memory_reset`` per part (11)
     - 2
   * - ``memory`` FIFO sides on the memory clock (pixel and cine FIFO read sides, cine data FIFO write side)
     - memory
     - ``memory_unit_reset``, the part's ``memory_reset``, then the FIFO's own copy
     - 3
   * - ``memory`` engine side: pixel free count, cine handshake
     - engine
     - ``memory_engine_reset``
     - 1
   * - ``frame_output``: pixel side and log compression, and on the bridge clock ``frame_guard``
     - memory, bridge
     - ``output_unit_reset`` or ``output_bridge_reset``, then one copy per part
     - 2
   * - ``bridge``: status synchronizers, bus, packet receiver, register master, packet transmitter, cine stream
     - bridge
     - ``bridge_unit_reset``, then one copy per part
     - 2
   * - ``transmit``: sequencer, registers, SPI shifters, pin registers
     - transmit
     - ``transmit_unit_reset`` (two flops), then four copies of ``transmit_reset_tree``
     - 3
   * - ``pulser_outputs``: timer and the four pin groups
     - transmit, and ``pulser_force_off``
     - ``transmit_unit_reset`` (two flops), the pulser copy of ``transmit_reset_tree``, then two synchronizer flops and five copies (``clear_sync``)
     - 6
   * - ``safety`` watchdog
     - safety
     - ``safety_unit_reset``, then ``watchdog_reset``
     - 2
   * - ``regbus_cdc`` and ``async_fifo`` sides
     - each side's own
     - the stage-1 copy that the user passes in, then one copy per side
     - 2, and 3 on the transmit side of its register crossing
   * - soft reset stretcher in ``clock_reset``
     - bridge
     - two copies in a chain
     - 2

A crossing or a FIFO is normally passed a stage-1 copy, because it makes its
own stage 2. The memory block passes the copies of its parts instead, so the
memory-clock sides of its three FIFOs release one edge after the part that
uses them, and their flags show empty or full for that edge. The pulser
clear is released through its own synchronizer, because it is also driven by
``pulser_force_off`` from the safety domain (see :doc:`safety`). The reset
levels that cross into another domain (into the frontend, the memory and the
output block) are taken from the copies of the unit that reads them, and the
status levels of the bridge (``STATUS``) and the safety block straight from
the synchronizers.

The netlist of ``make synth`` at ``5fbbbce`` held all 96 ``reset_copy``
flops of its RTL. The memory, transmit and frontend side copies came later
and have not been counted in a netlist.

Every copy flop carries a ``keep`` attribute. Yosys otherwise merges the copies
of one reset, which have the same clock, set and data, back into one flop.
You can count the ``reset_copy`` flops in the netlist of ``make synth`` by the
names of their ``TRELLIS_FF`` cells, which end in ``_reset.held_TRELLIS_FF_Q``.
The memory and transmit copies are found under the instance names of
``memory_reset`` and ``transmit_reset_tree``.
