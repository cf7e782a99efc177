Design Review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show, each with its failing case. A second
reading of the plan and the requirements gave four more cases, and writing
the specification gave the rest. Every fault below was fixed in the
specification before the RTL was written, unless the table says otherwise.
The last column names the test or run that covers the fault. Every test
named here ran and passed at commit ``a6e2123`` (``make test``), except the
routed-delay bound of finding 3, whose first place-and-route run is
recorded in ``runs/pnr-01``.

The cine loop changed the architecture after the first release of the
plan, so its specification was reviewed in the same way by a reviewer who
had only the requirements and the cine sections of the documents. Findings
20 to 24 are that review. The datapath per side of the memory block changed the
architecture again, and its section of :doc:`memory` was reviewed in the same
way against the requirements (rates, buffer depths, crossings and a memory
reset alone in mid-traffic). Findings 25 to 28 are that review. The rates,
the side FIFO bounds, the block RAM count and the order at the event boundary
were recomputed and held. The tests named in rows 25 to 28 ran and passed at
``273030a`` (``make unit`` and ``make sim-ci``). The routed timing of row 25
was first met on every seed in ``runs/pnr-24``. For finding 17 the datapath registers lost their
resets, which brought the design to 855 control sets; it then placed
without the reset mapping but did not route, so the flow keeps the mapping
(``runs/pnr-03``).

The curved-array geometry of release 2.0 changed the architecture again. Its
plan was reviewed by one reviewer who had the requirements, the plan and the
linear geometry of this specification, working a convex probe of 50 mm
radius, 128 elements at 0.41 mm pitch, a 60 degree sector of 192 x 512 pixels
and a depth step of 30 (findings 29 to 33). The changed specification was then
reviewed before its RTL by a reviewer who had no part in it and had only the
requirements and the changed specification (findings 34 to 41). That reviewer
simulated every table index from 0 to 511 over 512 rows for radii of 40 to
60 mm and every depth step, found no row needing more than six digits and an
integer path within 1.23 ``u`` of the exact geometry, and found the pass-over
at event 0 to hold with the accumulator and cine rules. The tests named in
rows 29 to 41 ran and passed in the release 2.0 run at ``ff5f214``
(``make pytest``, ``make unit`` and ``make sim-ci``), and so did the logic
check of ``make synth``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An event of 333,333 transmit cycles is 5 cycles off the 100 ns period shared by the 160, 120 and 30 MHz clocks, so the 16 events of a frame see 16 different transmit-to-sample offsets (up to 56 degrees at 5 MHz) and do not add coherently.
     - serious
     - The event is 333,328 cycles (30.0005 frames/s). Events fire at pattern count 0 of the 100 ns pattern and are held back only in whole 100 ns steps. The window, the oscillator and the decimator restart at a fixed count after the fire.
     - top-level case ``event_offset``, with events held back for a buffer
   * - 2
     - The bitslip can present a word 0 to 30.6 ns after its last bit, so two front ends can be one sample apart in the common slot. A repeated sync word hides the transitions, and a conditioning reset or PLL A relock can put the slot on a transition.
     - serious
     - Gearing presents each word on the first capture-clock edge after its last bit. Training and the check use a ramp. A marker per word is sampled at all four slots, and the slot is chosen again after a conditioning reset, relock or retrain.
     - top-level cases ``front_end_skew`` and ``front_end_skew_outside``
   * - 3
     - The nearest edges of the 160 MHz and 120 MHz clocks are 2.08 ns apart, so the event start cannot be timed as an ordinary related-clock path, and nextpnr has no multicycle constraint.
     - serious
     - The event start is a level launched and captured only on coinciding edges, 25 ns apart, with its routed delay bounded by a script.
     - RTL assertions on the launch and capture phases, and the crossing report of the place-and-route run
   * - 4
     - A full-scale 16-bit partial summed over 16 events needs 20 bits, so bright targets clip after 2 events while their sidelobes keep adding.
     - serious
     - The adder-tree output is scaled and clipped to plus or minus 2,047 per event, so 16 events fit 16 bits.
     - model test ``test_fullscale16`` and top-level case ``fullscale16``
   * - 5
     - A register read to a capture unit whose bit clock has stopped never gets an acknowledge, the host stream and the heartbeat stall, and after 100 ms the pulsers are forced off.
     - serious
     - Capture registers live in the conditioning domain. Register requests time out with an error response. Heartbeat and soft resets are decoded ahead of the register queue.
     - top-level case ``stopped_bit_clock``
   * - 6
     - Row 511 on axis reads samples 1,022 and 1,023, and an element 10 mm to the side needs about sample 1,030, so the bank address wraps to the ring-down at the start of the buffer.
     - moderate
     - A lane gets zero weight when sample ``n + 1`` is past 1,023. The depth step is programmable and its default of 30 u keeps every aperture path of row 511 inside the store.
     - model tests ``test_deep_offaxis`` and ``test_default_depth_step``, top-level case ``deep_offaxis``
   * - 7
     - The three-multiplier rotation multiplies a sum of I and Q, which needs 19 bits from 18-bit samples, and MULT18X18D takes 18 bits, so a full-scale echo at 45 degrees wraps and flips sign.
     - moderate
     - Interpolated I and Q are rounded to 17 bits before the rotation.
     - model test ``test_rot45``, lane unit test at the 18-bit extremes
   * - 8
     - PLL A's lock falls 50 ns after an edge of the 2.4 MHz safety clock and returns 200 ns later. Both neighbouring edges sample it high, so the watchdog sees nothing and the pulsers stay armed.
     - serious
     - Each lock input sets a latch asynchronously, and the latch drives the pulser force-off and enable directly. It is released only after lock has returned and the host has armed again.
     - top-level case ``lock_glitch``
   * - 9
     - After a retrain a front end's divided clock restarts two bit times later, the latest word transition moves past a sample-period boundary, and the common slot wraps to slot 0 of the next period. The window then opens one ADC sample early on all 32 channels, so events 7 to 15 are 60 degrees off events 0 to 6.
     - serious
     - The slot is kept as an unwrapped delay from the sample-period reference, and the window start moves with it, so the same ADC sample stays first.
     - top-level case ``slot_wrap``
   * - 10
     - Neither domain can tell which of its edges coincide with the other's. After separate soft resets the transmit counter can launch 6.25 ns after a coincidence and the conditioning counter capture 8.33 ns after one, leaving 2.08 ns, and the start lands 25 ns late in some events.
     - serious
     - PLL A makes a 10 MHz clock whose toggle both domains sample, and both set their 100 ns pattern counters from it after every reset or relock.
     - top-level case ``separate_resets``, RTL assertions on the launch and capture phases
   * - 11
     - The chosen slot is the first one that follows the latest transition. With the transition 0.3 ns before slot 2, slot 2 is chosen, and routing skew or jitter corrupts words at the sampling edge while the short check still passes.
     - moderate
     - The slot after the first one at which all four markers are new is used, which leaves at least 8.33 ns for the data to settle.
     - top-level case ``slot_margin``
   * - 12
     - A lane at ``n = 1023`` addresses the even bank at ``(n + 1) >> 1 = 512``, which does not fit 9 bits and, if carried, would flip the buffer bit of the address.
     - minor
     - Bank addresses are taken modulo 512. Such a lane has weight 0.
     - model test of the weight rule, engine unit test
   * - 13
     - The plan's scaling rule asks that typical speckle fills the 12-bit partial and that only a full-scale point target clips. With 32 lanes these two cannot both hold at one ``SUM_SHIFT``.
     - minor
     - The point-target rule is kept (``SUM_SHIFT`` 7). Speckle at -21 dBFS then reaches a partial RMS of 28 to 82.
     - model figures run
   * - 14
     - Two front ends on one side of the device need two clock dividers, and nextpnr-ecp5 promotes every edge clock to ECLK0 of its bank, so the second divider cannot be reached and packing fails.
     - serious
     - Front ends 1 and 3 feed their divider from a second edge-clock buffer on the same pin. The skew between the two trees is not timed.
     - pack run of the whole design
   * - 15
     - With the internal oscillator at the fast end of its range, a watchdog counted for 100 ms at the slowest oscillator expires after 73.9 ms.
     - minor
     - The host must send a heartbeat at least every 73.9 ms.
     - safety unit test
   * - 16
     - The plan gives the line store 128 of its 154 block RAMs and the lanes none, but a 256-entry rotation table in logic costs 387 LUT4 and 47 CCU2C per lane, about 15,400 LUT4 sites for 32 lanes.
     - moderate
     - Each lane keeps its rotation table in one DP16KD, which brings the device to 177 of 208 block RAMs.
     - synthesis utilization check (``make synth``)
   * - 17
     - At 177 block RAMs (85%) the static placer never brought block RAM overlap under its 70% spreading target, and with gated registers on their own reset nets neither placer could legalise the flops.
     - serious
     - The lanes' block RAMs are placed by ``scripts/floorplan.py``, and synchronous resets are mapped to logic before flop mapping.
     - ``runs/pnr-01``
   * - 18
     - The 10 MHz pattern clock has one load, so it was routed on fabric wires and reached its flop 8.1 ns after the other PLL A clocks, which puts the pattern toggle near the next 120 MHz edge.
     - serious
     - The pattern clock drives a global buffer (DCCA).
     - crossing check of every routed seed (``runs/pnr-24``: pattern toggle 0.46 ns against 2.0 ns)
   * - 19
     - The flags of an event were taken a cycle after the check result, when a retrain started by ``FE_TRAIN`` had already flagged its front end, so a good window was zero-weighted, and a front end flagged only during the fill was not flagged at all.
     - moderate
     - The event carries the union of the flags seen from its window start to its check result.
     - top-level case ``front_end_skew``
   * - 20
     - The host clears ``RUN`` (or a transmit reset or a lost PLL A lock stops the events) while frame F is being recorded, after event 6. Record 7 never arrives, so the frame is never completed, the loop never freezes and every cine read is refused.
     - serious
     - Writing 1 to ``CINE_CONTROL`` bit 1 abandons the frame being recorded at once, and the documents tell you to freeze before you clear ``RUN``.
     - top-level case ``cine_abandon``
   * - 21
     - The memory document's table started a new frame in the next slot when an event 0 arrived during a recording, which would leave a slot of 15 records of one frame counted as held.
     - moderate
     - The writer restarts the slot of the frame being recorded, which the RTL already did. The documents now agree.
     - top-level case ``cine_reset_engine`` (frame abandoned and recorded again)
   * - 22
     - A host that keeps cine reads queued holds frame packets back for the 315 ms of a whole loop, so about nine frames are dropped.
     - minor
     - Stated in :doc:`interface` (Where requests meet). Frames are not interleaved with cine packets.
     - none, by design
   * - 23
     - Fifteen queued cine reads hold a heartbeat back for at least 1.3 ms, not the 41 us that the interface stated.
     - minor
     - The interface states the delay and asks you to keep fewer than 12 requests open.
     - none, documentation
   * - 24
     - The line store's buffer bit reaches a block RAM output reset that nextpnr times against the write clock, so its engine-clock path is not held to the engine period by the tool.
     - minor
     - The bit changes only between events and ahead of a copy. Simulation assertions check that it is settled before it is used.
     - ``buffer_select_settled`` assertion in every case with a cine copy
   * - 25
     - The cine word register in the centre fed the select in front of each side's write data register, so 32 bits per side crossed half the die and a LUT in one 8 ns cycle. Register-to-register arcs of 101 to 132 tiles took 7.3 to 7.7 ns in ``runs/pnr-09``.
     - minor
     - The cine writer pops on the controller's pull, a cycle ahead of the accumulator, and its word passes a register in the centre and a register at each side before the select.
     - cine cases of ``make sim-ci`` (``cine_wrap``, ``cine_freeze_read``, ``cine_reset_write``, ``cine_reset_read``), bit-exact, and the memory clock of every routed seed from ``runs/pnr-24`` on
   * - 26
     - A memory reset asserts while a WRITE or ACTIVE leaves the side command registers. One side's reset copy sets before the clock edge and the other's after it, so one device takes the command and the other does not, leaving a stray write with released data or an open bank on one device.
     - moderate
     - The stray command is on the pins at most one cycle after the assertion. The controller waits 16 cycles after the release and its PRECHARGE ALL reaches the pins 5 cycles after its decision, so at least 22 cycles separate the two, against tRAS of 6 and WRITE to PRECHARGE of 9. Nothing stored survives a memory reset (every image buffer is ``FREE`` and the cine loop holds no frame), so the stray write hits no data that is kept.
     - ``resets_memory``, ``cine_reset_write`` and ``cine_reset_read`` with the timing checks of the SDRAM model. Simulation asserts both copies together, so the skew itself is argued, not simulated, and no case resets inside a write burst on purpose.
   * - 27
     - The sides run open loop. A register added later to one side's operation or pull stream only would shift that side's pops, pushes or write data by a cycle, and nothing in the hardware would notice.
     - moderate
     - The stream delays are named in the accumulator (``OPERATION_DELAY``, ``PUSH_DELAY``, ``HEAD_DELAY``) and the count of prefetched words is derived from them. ``sides_in_step`` compares every launch and capture register of the two sides in every cycle, and ``side_prefetch_ready``, ``side_writeback_ready`` and ``side_fifo_bounds`` check each side's FIFOs against the centre's counts.
     - every case of ``make unit`` and ``make sim-ci``, where an RTL ``$error`` fails the case
   * - 28
     - The latency table gave the command and the write data but not the output enable. An enable one cycle early drives DQ against the last beat of a read, one cycle late leaves the first write beat undriven.
     - moderate
     - The table now gives the enable. It passes two controller registers and one side register before the I/O register, so it drives the pins in cycles ``d + 5`` to ``d + 12``, with the data. The 13-cycle READ to WRITE spacing is counted at the pins and is unchanged.
     - DQ contention and timing checks of the SDRAM model in ``make unit`` and in ``reduced`` and ``cine_freeze_read`` of ``make sim-ci``
   * - 29
     - Staging the next eight curved starts inside each generator, with a per-column offset RAM and adder, adds about 90 LUT4 positions per generator, above a tenth of the logic. A shared table cannot serve 32 lanes that load in the same cycle, and a copy per lane needs 64 block RAMs against 26 free. The start phase was also left out of the start values.
     - serious
     - One shared start unit forms the starts of both geometries, phase included, and streams them into a staging RAM per generator that replaces the offset accumulator. The bar is taken over the generators and the start unit together.
     - ``flow/module_logic.sh`` per module before and after, ``runs/delay-logic.md``
   * - 30
     - A per-column offset carried with the column state is added on every ring pass. With one empty row slot in seven at a 15 degree angle difference, row 511 comes out 49 path units (1.5 samples) long.
     - serious
     - The offset is added only on issued rows, in the receive and the transmit generators.
     - ``curved_frame`` with memory stalls and empty row slots, bit-exact; engine unit bench with the curved configurations
   * - 31
     - The host stops at event 9, selects the curved geometry and restarts. Events 10 to 15 are curved and add onto a linear partial sum, and the mixed frame is sent and recorded unflagged.
     - serious
     - The geometry is latched at event 0, and a write to it makes the engine pass over events until the next event 0, so the frame in progress is abandoned.
     - ``curved_restart``
   * - 32
     - A transmit start taken from the chord table misses the virtual source depth. At a 10 degree difference the transmit distance starts 824 path units off.
     - serious
     - The transmit generator keeps its own full square root per column start, with ``Dv_0`` formed from ``b`` and the source radius, and a step offset from ``w``.
     - ``curved_sources``, bit-exact, and the model's check of the integer paths against the exact geometry
   * - 33
     - A table holding ``B`` ties it to ``IMG_DZ``. A depth change from 30 to 31 leaves row 511 up to 40 path units off at 30 degrees until the table is rewritten.
     - moderate
     - The table holds ``b`` and ``w``, and ``B`` and the start phase are formed with ``IMG_DZ`` and ``PHASE_KAPPA`` as each start is produced.
     - ``curved_depth_change``
   * - 34
     - The weight rule for a grid difference above 511 was not limited to curved mode, where linear ``m`` is a distance in ``u``. With the linear defaults 167 of 192 columns lie more than 511 ``u`` from the virtual source and would go black.
     - serious
     - The rule applies in curved mode only, against ``GEOM_LAST``.
     - every linear case of ``make sim-ci`` and the linear engine unit bench, unchanged and bit-exact (``full`` and ``reduced`` have lanes with ``m`` above 511)
   * - 35
     - Fields 0 to 2 of a table entry are held until field 3 stores them. An engine reset between field 2 and field 3 cleared them, so entry 100 of a 50 mm probe was stored as zero, 88.5 samples off at row 0 with full weight, and the table cannot be read back.
     - serious
     - The held fields and the table take no domain reset. The table stays write-only (known issue).
     - ``curved_engine_reset``, which resets the engine between field 2 and field 3 of an entry
   * - 36
     - ``b`` below 2^22 holds only up to 60 degrees at the largest radius, and at 40 mm ``b`` and ``w`` overflow from index 456 and 460, with no rule for the entries above.
     - moderate
     - ``b`` has 23 bits, and ``GEOM_LAST`` gives the largest index written. A lane or column above it gets weight 0.
     - model table range tests, ``curved_edges`` at index 382
   * - 37
     - Changing ``GEOM_RHO`` or the table without a ``GEOM_MODE`` write started no pass-over, so a frame stopped at event 8 and finished with a new table was 7.7 samples off. The time after which no event is in the engine was not stated.
     - moderate
     - A write to any ``GEOM`` register or table entry passes over events to the next event 0. The specification gives the order of writes and the 10 ms wait after clearing ``RUN``.
     - ``curved_restart``, and the engine unit bench, which writes each ``GEOM`` register and a table entry in turn
   * - 38
     - An engine reset between events 5 and 6 of a curved frame returned ``GEOM_MODE`` to 0, and events 6 to 15 were added in linear mode.
     - moderate
     - The ``GEOM`` registers take no domain reset, and after an engine reset in curved mode the engine passes over events until event 0.
     - ``curved_engine_reset``
   * - 39
     - ``ZV`` above ``RHO`` made ``RHO - ZV`` wrap as an unsigned value, with no stated outcome.
     - moderate
     - Every lane of such an event gets weight 0.
     - ``curved_sources`` (one event with ``ZV`` above ``RHO``) and the model tests
   * - 40
     - The change had no budget against the tenth of logic, and the curved state per lane is at least 14,336 bits.
     - moderate
     - The logic is measured per module before and after, and the budget is derived in :doc:`specification` (Logic, block RAM and multipliers).
     - ``runs/delay-logic.md``
   * - 41
     - ``IMG_COLS`` and ``IMG_ROWS`` had no stated clamp, so 192 x 1,023 looked like it would overrun the image buffer.
     - moderate
     - The interface states the clamp that the engine already applies (0 taken as the smallest size, larger values as 192 columns and 512 rows).
     - none, documentation
