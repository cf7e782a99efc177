Testbench
=========

Models
------

The self-checking testbenches surround the image with behavioural models of
the parts on the board. They live in ``tb/models/`` and were written from the
contract documents only, never from the RTL. Every model is SystemVerilog with
```timescale 1ps/1ps`` and runs in Verilator 5 with ``--timing`` and in Icarus
13 with ``-g2012``. Each one prints what it does with a time stamp and its
instance name, and reports every violation through ``tb_pkg``, which raises an
``$error`` and counts it. A testbench passes only if ``tb_pkg::error_count``
is 0 at the end.

.. list-table::
   :header-rows: 1

   * - File
     - Model
   * - ``tb_pkg.sv``
     - messages, verbosity and the error count shared by all models
   * - ``fe_model.sv``
     - one 8-channel front end: sampling, serial DDR output, SPI registers
   * - ``sdram_model.sv``
     - one x32 SDR SDRAM with timing checks and sparse storage
   * - ``bridge_host_model.sv``
     - the USB FIFO bridge device and the host behind it
   * - ``spi_mux_model.sv``
     - the shift register and latches of the high-voltage multiplexer
   * - ``pulser_monitor.sv``
     - safety checks and fire times of the 64 pulser controls

Messages and errors
~~~~~~~~~~~~~~~~~~~

A model reports with ``note(source, level, text)`` and ``fail(source, kind,
text)`` from ``tb_pkg``. The kind names the rule, for example ``tRCD``, and
the package counts every message by source and kind. Your testbench can read
the counts, for instance to prove that a planted fault was caught.

.. list-table::
   :header-rows: 1

   * - Item of ``tb_pkg``
     - Use
   * - ``error_count``, ``warning_count``
     - totals of all models
   * - ``count_kind(kind)``, ``count_source(source)``
     - errors and warnings of one kind, or of one model
   * - ``summary()``
     - prints the totals and one line per source and kind
   * - ``clear_counts()``, ``set_verbosity(level)``
     - reset the counts, change the verbosity at run time

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+tb_verbose=N``
     - 1
     - 0 prints errors only, 1 the main steps, 2 every command and packet, 3 every word
   * - ``+tb_message_limit=N``
     - 20
     - errors printed per source and kind, later ones are only counted

Verilator stops at the first ``$error`` unless you raise its limit, so run
every Verilator binary with ``+verilator+error+limit+1000000`` and judge the
run by the count. Verilator is a two-state simulator. It reads an undriven bus
as 0 and resolves two drivers by OR, so the checks for unknown values only
work in Icarus, and a contention check sees only the bits where the model
drives 0 and the other driver 1.

Front end
~~~~~~~~~

``fe_model`` samples its 8 channels on every rising edge of ``ref_clk``.
Sample index 0 is the first edge the model sees, and the index counts on
forever, so your testbench decides which index is window sample 0 and reads
the latest index on ``sample_index``. The word of sample ``n`` is sent
starting at the time of ref edge ``n + FE_LATENCY`` plus the phase. It
occupies 12 bit slots of one twelfth of the measured reference period. Bit 11
goes first, the data lines change at slot boundaries and the bit-clock edge
lies in the middle of each slot, rising in even slots as the Serial word
format of the specification requires. Because every word start is computed
from the latest reference edge, the bit clock stays phase-locked to
``ref_clk``.

The phase is ``PHASE_PS`` plus a drift, a triangle wave that starts at 0, has
a slope of ``DRIFT_PS_PER_US`` and turns at plus and minus ``DRIFT_MAX_PS``.
``set_phase`` and ``set_drift`` change both at run time, and ``slip(slots)``
moves the word boundary by whole bit slots.

Data come from ``load_hex(path, first)``, which reads a window file of the
model (``adc_e{k}.hex``, channel 31 leftmost), keeps channels ``8 INDEX`` to
``8 INDEX + 7`` and assigns its lines to samples ``first`` onward.
``set_sample`` sets one value, later loads override earlier ones, and every
sample outside the loaded ranges is 0.

The SPI registers follow the front-end map assumed in the Transmit block
document (Alignment check and multiplexer). A frame is 24 bits, address then
data, MSB first, sampled on the rising edge of ``spi_sclk`` while
``spi_cs_n`` is low. Register 0x25 = 0x0040 selects the ramp and 0x0000 normal
data, from the first sample taken after the select rises. In the ramp every
channel of sample ``n`` carries ``(n + RAMP_OFFSET) mod 4,096``, so the ramp
runs on across samples and its value tells you the sample index. A low
``reset_n`` clears the registers. ``spi_miso`` is never driven.

.. list-table:: Parameters of ``fe_model``
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``NAME``, ``INDEX``
     - "fe", 0
     - message source, front-end number for ``load_hex``
   * - ``FE_LATENCY``
     - 1
     - samples from the sampling edge to the first bit (assumed)
   * - ``PHASE_PS``
     - 0
     - phase of the word start after its reference edge
   * - ``DRIFT_PS_PER_US``, ``DRIFT_MAX_PS``
     - 0, 0
     - slope and turning points of the phase drift
   * - ``RAMP_OFFSET``
     - 0
     - ramp value of sample 0
   * - ``RESET_SLIP``
     - 0
     - bit slots by which the word boundary moves when ``reset_n`` rises
   * - ``REF_PERIOD_PS``
     - 33,333.333
     - period assumed until two reference edges have been seen

.. list-table:: Tasks of ``fe_model``
   :header-rows: 1

   * - Task or function
     - Effect
   * - ``load_hex(path, first)``, ``set_sample(index, channel, value)``, ``clear_samples()``
     - data source
   * - ``sample_at(index, channel)``, ``register_value(address)``
     - read back the data source and the SPI registers
   * - ``stop_clock()``, ``start_clock()``
     - the bit clock and data stop low within one bit slot, and restart phase-locked at the next word start
   * - ``set_phase(ps)``, ``set_drift(ps_per_us, max_ps)``, ``slip(slots)``
     - timing changes at run time

.. list-table:: Checks of ``fe_model``
   :header-rows: 1

   * - Kind
     - Error when
   * - ``spi frame length``
     - a frame ends with other than 24 bits while ``reset_n`` is high (a frame cut by a reset is ignored)
   * - ``spi value``
     - register 0x25 gets a value other than 0x0040 or 0x0000
   * - ``spi data``, ``spi select``
     - MOSI is unknown at a rising SCLK, or SCLK rises while the select is unknown
   * - ``file``
     - a window file is missing or has a line that cannot be read

SDRAM
~~~~~

``sdram_model`` is one x32 device of the assumed part of the Memory block
document, a 143 MHz-class 2.5 V SDR SDRAM of 4 banks x 8,192 rows x 512
columns x 32 bits with CAS latency 3 and bursts of 8 in sequential order. The
top level needs one model per device. Commands are decoded on the rising
clock edge while CKE is high. Storage is allocated one bank row at a time on
first use, because Icarus has no associative arrays, and a word never written
reads as ``UNWRITTEN`` (unknown by default).

A READ at edge ``r`` puts word ``i`` on DQ after edge ``r + 2 + i``. The model
starts to drive unknown data ``tLZ`` after the first of these edges and
changes to unknown ``tOH`` after each later one, each word is valid from
``tAC`` after its edge, and the bus is released ``tHZ`` after the edge that
follows the last word. Write data are taken at the WRITE edge and the 7
edges after it. A column that is not a multiple of 8 wraps inside its group of
8. ``INPUT_DELAY_PS`` delays every input, clock included, and
``OUTPUT_DELAY_PS`` delays the read data, to stand for the clock-to-pad and
board delays.

The timing figures are parameters in ns. The defaults are assumed figures of
the 143 MHz-class part, chosen so that each one needs exactly the cycle count
of the Memory block's device timing table at 125 MHz, so a controller that is
one cycle short fails.

.. list-table:: Timing of the assumed part
   :header-rows: 1

   * - Parameter
     - Default
     - Cycles at 8 ns
   * - ``T_RCD_NS``, ``T_RP_NS``
     - 20 (assumed)
     - 3
   * - ``T_RAS_NS``, ``T_RAS_MAX_NS``
     - 42, 100,000 (assumed)
     - 6
   * - ``T_RC_NS``
     - 60 (assumed)
     - 8
   * - ``T_RRD_NS``, ``T_WR_NS``
     - 14 (assumed)
     - 2
   * - ``T_RFC_NS``
     - 66 (assumed)
     - 9
   * - ``T_MRD_CK``
     - 2 cycles (assumed)
     - 2
   * - ``T_AC_NS``, ``T_OH_NS``
     - 5.4, 2.7 (assumed, as in the SDRAM interface timing of the clock plan)
     -
   * - ``T_IS_NS``, ``T_IH_NS``
     - 1.5, 0.8 (assumed, as above)
     -
   * - ``T_LZ_NS``, ``T_HZ_NS``
     - 1.0, 5.4 (assumed)
     -
   * - ``T_INIT_US``, ``INIT_REFRESHES``
     - 200, 8
     -
   * - ``T_REF_MS``, ``REFRESH_POSTPONE``
     - 64, 8
     -

Board delays. The controller takes read data on the fourth memory-clock edge
after the READ leaves its pins, 32 ns later, with the SDRAM clock 3.83 ns
behind the memory clock. Word 0 then arrives from ``25.23 + D`` to ``30.53 +
D`` ns after that edge, with ``D`` = ``INPUT_DELAY_PS`` + ``OUTPUT_DELAY_PS``.
The capture lies inside only for ``D`` between 1.47 and 6.77 ns, so in a
testbench without delays the capture falls 1.47 ns after the word has gone. The budget's own corners,
3.4 to 5.3 ns in and 0.4 to 0.8 ns out, give ``D`` from 3.8 to 6.1 ns, and you
should use a value from that range.

Initialization. From the first clock edge the model accepts only NOP and
DESELECT for ``T_INIT_US``. Then it expects PRECHARGE ALL, ``INIT_REFRESHES``
AUTO REFRESH commands and LOAD MODE REGISTER with bank 0 and the value 0x033
(burst 8, sequential, CAS latency 3, burst writes), in that order, before the
first ACTIVE, READ or WRITE. Later PRECHARGE ALL, AUTO REFRESH and LOAD MODE
REGISTER commands are checked only against the timing rules, so the shorter
initialization after a memory-domain reset is accepted.

Refresh. Two rules are checked on every clock edge.

* Rate. Counted from the LOAD MODE REGISTER that ends the initialization, at
  every time ``t`` the number of AUTO REFRESH commands must be at least
  ``floor(t / tREFI) - REFRESH_POSTPONE`` with ``tREFI`` = 64 ms / 8,192 =
  7.8125 us. A controller that refreshes on average less often than every
  7.8125 us therefore fails within a few milliseconds.
* Retention. The model refreshes rows in order with its own counter, as the
  device does, and reports a row whose last refresh (or the initialization)
  lies more than ``T_REF_MS`` back. This is the exact 64 ms rule, and it
  needs runs longer than 64 ms to bite.

Bursts are never interrupted in this design (see the Accumulation Protocol,
Terms), so the model treats every READ, WRITE or BURST TERMINATE inside the 8
cycles of a running burst, and a PRECHARGE that cuts a read burst of its bank,
as an error. A PRECHARGE 8 or more cycles after a READ of its bank is allowed.
Auto precharge is supported.

.. list-table:: Checks of ``sdram_model``
   :header-rows: 1

   * - Kind
     - Error when
   * - ``init wait``, ``init order``
     - a command other than NOP comes within ``T_INIT_US`` of the first edge, or the initialization steps come in another order
   * - ``mode register``
     - LOAD MODE REGISTER with another bank or value than 0x033, or while a bank is open
   * - ``tRCD``, ``tRP``, ``tRAS``, ``tRC``, ``tRRD``, ``tWR``, ``tRFC``, ``tMRD``
     - the spacing is shorter than its parameter (tWR from the last write data to PRECHARGE)
   * - ``tRAS max``
     - a row stays open longer than ``T_RAS_MAX_NS``
   * - ``no open row``, ``activate open bank``, ``refresh open bank``
     - READ or WRITE to a bank without an open row, ACTIVE to an open bank, AUTO REFRESH while a bank is open
   * - ``burst interruption``
     - as described above
   * - ``dq contention``
     - a WRITE comes less than 11 cycles (CAS latency plus burst) after a READ, or DQ differs from a valid word the model drives
   * - ``refresh rate``, ``refresh retention``
     - the two refresh rules above
   * - ``setup``, ``hold``
     - a command, address or write data input changes within ``T_IS_NS`` before or ``T_IH_NS`` after the edge
   * - ``write data unknown``, ``unknown command``, ``unknown address``
     - unknown write data, control pins or address bits that a command uses (Icarus only)
   * - ``dqm``, ``cke``
     - DQM is not 0 during a burst, CKE falls during a burst (clock suspend is not modelled)

Set ``CHECK_SETUP_HOLD`` to 0 to drop the setup and hold checks, for a
testbench whose clock and command change on the same edge.

.. list-table:: Tasks of ``sdram_model``
   :header-rows: 1

   * - Task or function
     - Effect
   * - ``mem_read(address, value)``, ``mem_peek(address)``, ``mem_write(address, value)``
     - direct access by word address (column ``A[8:0]``, bank ``A[10:9]``, row ``A[23:11]``), without timing
   * - ``controller_reset()``
     - call when you reset the memory domain, so that a burst it cuts and the pause of refresh are not errors until the next AUTO REFRESH or LOAD MODE REGISTER
   * - ``ready()``, ``report()``
     - initialization complete, command counts

Bridge and host
~~~~~~~~~~~~~~~

``bridge_host_model`` plays the USB FIFO bridge device on the Bridge bus of
the interface and the host software behind it. It drives ``bridge_clk`` at
10 ns / (1 + ``FREQ_PPM`` x 10^-6), the only clock not derived from the
reference, with rising edges moved by a drift of the same triangle form as
the front end's. It samples ``bridge_wr_n``, ``bridge_rd_n``,
``bridge_oe_n`` and the data on its rising edges, and changes its flags and
data ``CLK_TO_OUT_PS`` after them (1 ns, assumed, which must stay below one
period). It drives the data from ``CLK_TO_OUT_PS`` after ``bridge_oe_n``
falls until ``CLK_TO_OUT_PS`` after it rises. ``bridge_rxf_n`` is low while
host words wait and no gap is running, and ``bridge_txe_n`` is low unless a
stall runs or you have paused the host. Stalls and gaps start at random, with
``TXE_STALL_PERCENT`` and ``RXF_GAP_PERCENT`` per cycle and lengths of 1 to
``TXE_STALL_MAX`` and ``RXF_GAP_MAX`` cycles. The plusargs
``+bridge_txe_stall=P``, ``+bridge_rxf_gap=P``, ``+bridge_seed=S`` and
``+bridge_timeout_us=T`` override the parameters.

The host chooses tags from a counter. Register responses must come in request
order, so a response is matched against the oldest open request. A cine read
is answered either by a cine data packet, whose header field must name the
record that was read, or by a status packet of reason 1 with its tag. A
memory reset can cut a cine data packet, which the image then completes with
zero words and follows at once with a status packet of reason 3 with the same
tag. The host waits for the next packet after the cine data, up to 64 cycles
in which it could take a word, to tell the two apart. A status packet of
reason 2 reports a change of ``STATUS`` and is only counted. Frame packets are stored whole, with their number, size and
flags, for your testbench to compare.

.. list-table:: Tasks of ``bridge_host_model``
   :header-rows: 1

   * - Task or function
     - Effect
   * - ``write_reg(address, data)``
     - sends a write and waits for its response, an error unless the status is 0
   * - ``write_reg_status(address, data, status)``, ``read_reg(address, data, status)``
     - waits for the response and returns its status, 0xFFFF after a time-out
   * - ``post_write(address, data)``, ``wait_responses()``
     - sends a write without waiting (its status must be 0), waits until every request is answered
   * - ``load_regs(path)``
     - sends the writes of a ``regs.txt`` file (lines ``AAAA DDDDDDDD``) and waits for all responses
   * - ``send_heartbeat()``, ``start_heartbeat(period_us)``, ``stop_heartbeat()``
     - one heartbeat, or one every period
   * - ``send_raw(word)``, ``expect_response(type, tag, posted)``
     - sends any word, back to back with the next call in the same time step, and registers the response it must cause
   * - ``cine_read(record, status)``
     - status 0 with the record in ``cine_word(i)`` and ``cine_count()``, 0x8501 for a status packet of reason 1, 0x8503 for a packet cut by a memory reset (its words up to the cut, then zeros), 0xFFFF after a time-out
   * - ``pause_host()``, ``resume_host()``
     - holds ``bridge_txe_n`` high, as a host that stops reading
   * - ``frame_count()``, ``frame_number[i]``, ``frame_columns[i]``, ``frame_rows[i]``, ``frame_flags[i]``, ``frame_word(i, j)``
     - received frames in order of arrival
   * - ``check_frame(i, path, mismatches)``
     - compares frame ``i`` with a ``frame.hex`` file of the model
   * - ``status_count``, ``status_word(k)``, ``report()``
     - status packets, ``STATUS`` and ``FE_STATUS`` of the last one, counts

.. list-table:: Checks of ``bridge_host_model``
   :header-rows: 1

   * - Kind
     - Error when
   * - ``read without oe``, ``write while oe``
     - ``bridge_rd_n`` is low without ``bridge_oe_n`` low in that and the previous cycle, or ``bridge_wr_n`` is low while ``bridge_oe_n`` is low
   * - ``bus contention``
     - the bus differs from the word the bridge drives at a rising edge, so the image drives while ``bridge_oe_n`` is low
   * - ``held word``
     - the next word taken after a refused one is not the refused word
   * - ``unknown strobe``, ``unknown data``
     - a strobe is unknown after ``STARTUP_CYCLES`` edges, or a taken word has unknown bits (Icarus only)
   * - ``packet type``, ``frame size``, ``frame header``, ``frame order``
     - a header of another type than 0x81 to 0x85, a frame size outside 8 to 192 columns (multiple of 8) and 1 to 512 rows, a header field that differs from the frame number, or a frame number that does not increase (modulo 2^16)
   * - ``unexpected response``, ``response order``
     - a response with no open request of its type and tag, a status packet of reason 3 that does not directly follow the cine data of its tag, or a response that overtakes older requests
   * - ``cine header``, ``status reason``, ``cut order``
     - a cine data packet whose header field differs from the record read, a status packet of a reason other than 1 to 3, or a frame packet between a cut cine data packet and its status packet of reason 3
   * - ``write status``, ``response timeout``
     - a posted or ``write_reg`` write answered with a status other than 0, or no response within ``RESPONSE_TIMEOUT_US`` (2 ms)
   * - ``frame data``, ``frame missing``, ``file``
     - results of ``check_frame`` and ``load_regs``

Multiplexer
~~~~~~~~~~~

``spi_mux_model`` follows the multiplexer behaviour assumed in the Transmit
block document. It shifts ``mux_spi_mosi`` in on the rising edge of
``mux_spi_sclk``, so the first of 128 bits ends at element 127. The latches
follow the shift register while ``mux_spi_le`` is high. The output
``latched`` shows the closed switches, which are the latches while
``mux_clr`` is low and none while it is high. Every latch is printed as the
four ``MUX_PATTERN`` words (word 3 first) and kept in ``history``.

.. list-table:: Checks of ``spi_mux_model``
   :header-rows: 1

   * - Kind
     - Error when
   * - ``mux length``
     - ``mux_spi_le`` rises after other than 128 bits since the last latch or the last rise of ``mux_clr``
   * - ``mux latch open``
     - SCLK rises while ``mux_spi_le`` is high
   * - ``mux channel``
     - two closed elements share a channel (element ``e`` is on channel ``e mod 32``), which would short them together
   * - ``mux data``, ``mux clear``
     - MOSI unknown at a rising SCLK, ``mux_clr`` unknown

Pulser monitor
~~~~~~~~~~~~~~

``pulser_monitor`` watches ``pulser_ctrl`` and ``pulser_enable`` on every
change. Call ``set_must_be_off(1)`` from the moment your testbench expects a
force-off to have acted, and ``set_must_be_off(0)`` after a successful arm.

An event starts at the first rising control after all controls have been low
for ``EVENT_GAP_NS`` (5 us). For each event the monitor keeps its start and,
for each of the 32 channels, the time of the first rise of either of its two
controls. To check the fire delays, give each channel its delay in steps with
``expect_delay(channel, steps)`` (or -1 for a channel that must not fire) and
call ``check_fire_delays(event, mismatches)``. For every channel it forms the
residual, fire time minus event start minus steps x 6.25 ns, and the residuals
of all channels must lie within less than one step of each other.

.. list-table:: Checks of ``pulser_monitor``
   :header-rows: 1

   * - Kind
     - Error when
   * - ``pulser without enable``
     - a control is high while ``pulser_enable`` is low
   * - ``pulser while off``
     - a control or the enable is high while the pulsers must be off
   * - ``pulser overlap``
     - controls ``2k`` and ``2k+1`` are high together
   * - ``pulser unknown``
     - a control or the enable is unknown later than ``X_GRACE_NS`` (100 ns) after time 0 (Icarus only)
   * - ``fire delay``, ``fire skew``
     - results of ``check_fire_delays``: a missing or unexpected channel, or residuals spread by one step or more

Model self-test
~~~~~~~~~~~~~~~

Run the self-test from the repository root::

    tb/models/selftest/run.sh

It writes the serial vectors of the reduced case with the Python model,
lints every model with ``verilator --lint-only -Wall``, builds the benches of
``tb/models/selftest/`` and runs every case in Verilator and then in Icarus
(``SIM=verilator`` or ``SIM=icarus`` runs one). It prints one line per case
and ends with ``N passed, M failed``, and it exits non-zero if any case
failed, a tool is missing, a build failed or a case ran past
``CASE_TIMEOUT`` (600 s). Outputs go to ``build/tbmodels/selftest/``, or to
``BUILD``.

.. list-table:: Self-test benches
   :header-rows: 1

   * - Bench
     - Cases
   * - ``sdram_selftest``
     - a correct sequence (initialization, bursts in two banks, wrapped order, auto precharge, direct access, refresh every 7.74 us with traffic) without errors, also with board delays of 4.35 ns in and 0.6 ns out, and one planted fault per check that must raise its kind
   * - ``sdram_selftest`` with ``+plant=trcd``
     - the correct sequence with a WRITE one cycle after ACTIVE, an expected failure that must report ``tRCD``
   * - ``fe_selftest``
     - two front ends, one with latency 2, 700 ps and drift of 40 ps/us up to 150 ps, one with latency 1 and -900 ps, checked at every bit-clock edge for its time, polarity and bit, through a ramp, a stopped clock and two faulty SPI frames
   * - ``fe_vector_selftest``
     - four front ends from ``adc_e0.hex`` against the model's ``serial_e0.hex``, all 18,432 lines
   * - ``bridge_selftest``
     - host against a small device stub with stalls and gaps: register writes and reads, ``load_regs``, heartbeats, two frames around a host pause, a cine record, a cine record cut and followed by reason 3, a cine read answered by a status packet, and one planted device fault per bus and packet check (``cine_record``, ``cut_tag`` and ``cut_frame`` for the cine packets)
   * - ``transmit_selftest``
     - multiplexer patterns, clear and two events of 32 fire delays, and one planted fault per check

The planted phase and slip cases of ``fe_selftest`` are expected failures
that show the edge checks of the bench at work. The cases for unknown write
data and unknown commands run in Icarus only.

.. list-table:: Self-test results
   :header-rows: 1

   * - Simulator
     - Cases
     - Result
     - Wall time
   * - Verilator 5.046
     - 46
     - all passed
     - about 75 s, most of it building
   * - Icarus 13.0
     - 43
     - all passed
     - about 85 s

In a copy of the models with the ``tRCD`` check disabled, the three cases that
need it failed and the script exited non-zero. A missing Icarus and an unknown
simulator name also made it fail.

The self-test does not cover the front end under ``reset_n`` with
``RESET_SLIP``, CKE power-down, which the SDRAM model does not model, or the
electrical contention of the SDRAM outside the valid part of a read word. The
models have not been run against a real part or a data sheet.

Unit testbenches
----------------

Each block with a contract of its own has a self-checking testbench in
``tb/unit/``. The expected values come from the model vectors of
:doc:`model` and from the formulas and rules of :doc:`specification` and the
block documents. The RTL is read only for its ports and for the few probes
named below. Every bench is one Verilator 5 binary, built with ``--timing
--timescale 1ps/1ps`` and ``rtl/generated/*.sv`` first.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make unit``
     - writes the vectors of the configurations in ``UNIT_CONFIGS_<bench>`` of ``mk/unit.mk`` into ``build/unit/vectors/``, then builds and runs every bench, ``SIM_JOBS`` at a time (``UNIT_JOBS`` overrides it)
   * - ``make unit-NAME``
     - one bench, with its log in ``build/unit/NAME.log``
   * - ``make unit-planted``
     - one planted bug per bench, each of which must fail its bench (outside CI), or only those of ``UNIT_PLANTED=NAME``
   * - ``make transmit-distance-planted``
     - seven planted bugs in copies of ``transmit_distance.sv``, each of which must fail the ``transmit_distance`` bench (outside CI)

A bench prints every check as it completes, with the simulated time, the word
``pass`` or ``FAIL`` and the counts behind it, and lists the first mismatches
of a failed check (``+details=N`` sets how many). It ends with ``N passed, M
failed`` and exits non-zero when a check failed, a vector file is missing, a
line has the wrong width or does not parse, the simulated time passes the
bench's limit, or an RTL assertion or a model raised ``$error``. The make
target also fails on a crash, on a run longer than ``UNIT_TIMEOUT`` (600 s)
and on a closing line other than ``N passed, 0 failed``. ``make unit`` prints
one line per bench and closes with ``N passed, M failed`` over the benches.

.. list-table::
   :header-rows: 1

   * - Bench
     - Block
     - Stimulus
     - Compared with
   * - ``engine``
     - ``engine``
     - the 0x3xxx writes of ``regs.txt`` in both geometries, one hand-over per event, a line store that returns ``cond_e{k}.hex`` two cycles after the address, ``px_free`` from a pixel FIFO with random reads
     - ``partial_e{k}.hex`` and the descriptor fields on ``px_data``, ``delay_e{k}.hex`` and ``lane_e{k}.hex`` at the lanes
   * - ``conditioning``
     - ``frontend`` with the capture array bypassed
     - ``adc_e{k}.hex`` on ``sample_words``, event starts on pattern edges
     - ``cond_e{k}.hex``, read back through ``ls_addr`` and ``ls_data``, and the hand-over fields
   * - ``output``
     - ``frame_output``
     - ``accum.hex`` in issue order, random stalls on both sides
     - ``frame.hex`` and the frame packet header of :doc:`output`
   * - ``memory``
     - ``memory`` with two ``sdram_model``
     - pixel FIFO words built from ``partial_e{k}.hex`` and from random partials
     - ``accum.hex`` and the Accumulation rule, on ``out_*``
   * - ``safety``
     - ``safety``
     - locks, domain resets, toggles and register accesses
     - the cause, arming and time-out rules of :doc:`safety`
   * - ``capture``
     - ``capture_array`` with four ``fe_model``
     - the ramp at four bit-clock phases
     - one sample on every channel, settling time, unwrapped slot delay
   * - ``transmit``
     - ``transmit``
     - the pattern toggle with single edges moved, ``EVENT_PERIOD`` and ``TX_DELAY`` writes, a force-off and a transmit reset in mid-pulse, buffer flags from a frontend stand-in
     - the event timing, pulser timing and resets of :doc:`transmit`
   * - ``transmit_distance``
     - ``transmit_distance`` with its ``distance_ring``
     - issue words, ``take`` and ``next`` as the engine control sends them, empty frames between rows, curved entries after each pulse, resets inside an event
     - the transmit distances of :doc:`specification` (Curved arrays, Transmit distance), formed by the bench

Engine
~~~~~~

The bench runs the linear configurations ``reduced``, ``deep_offaxis``,
``fullscale16`` and ``rot45`` and then the curved ones ``curved_reduced``,
``curved_sources``, ``curved_edges``, ``curved_short`` and ``curved_long``.
The pixel FIFOs hold 1,023, 24, 100 and 24 words in turn, read in 100, 40, 70
and 40 % of the cycles, so the credits are exercised from no stall to a stall
on most rows. The engine is reset before each configuration. A read of
``IMG_COLS`` in the first cycle after the reset must return 192.
``GEOM_MODE``, ``GEOM_RHO`` and ``GEOM_LAST`` take no domain reset, so they
must then read the values last written, or 0, 10,390 and 511 after
configuration. Every curved configuration writes ``GEOM_RHO`` = 10,390, so
the bench first writes 1, 12,345 and 300 and resets the engine once more,
which shows each of the three keeping a value other than its reset value.
The registers are written and read back, and every ``GEOM_TABLE`` address
must read 0.

A linear ``regs.txt`` has no ``GEOM`` writes, and a curved ``GEOM_MODE``
survives the reset, so a linear configuration that follows a curved one
starts with a write of ``GEOM_MODE`` = 0. Any ``GEOM`` write makes the engine
pass over events until the next event 0, and every configuration starts with
its event 0.

The lane values are probed in the lanes of ``engine``. The weight, ``fc`` and
``i`` are ``channel[c].datapath.weight``, ``fraction`` and ``index``, and
``n`` is ``{ls_addr_odd[c][8:0], channel[c].datapath.odd}``, all at the weight
register. The lane outputs are ``lane_i`` and ``lane_q``. A lane output
reaches ``px_data`` 9 cycles later (8 in the adder tree and scaling, 1 in the
word register), and the weight register comes 8 cycles before the lane
output. The delay fields are compared for every lane, including lanes of
weight 0. The bank addresses of every lane must follow the line store rule,
modulo 512, which ``deep_offaxis`` exercises with 135 lanes at ``n`` = 1,023
(:doc:`design_review`, finding 12).

Before it trusts its own lane arithmetic, the bench checks it against the lane
and partial files of ``reduced`` event 0. It then adds three cases whose
results it computes with the formulas of the specification (Lane arithmetic)
from the delay file of ``reduced`` event 0.

* Front end 2 flagged in the hand-over, so lanes 16 to 23 must have weight 0.
* Line store words at the 18-bit extremes (:doc:`design_review`, finding
  7): ``a`` = ``b`` = 65,535, ``a`` = ``b`` = -65,536, alternating extremes
  for the largest differences in the interpolation, and random extremes. The geometry gives
  lanes of weight 1 at all four 45-degree indexes (32, 96, 160 and 224).
* An engine reset at pixel 300 of an event. ``px_valid`` must stay low, no
  word of the cut event may follow, and the last configuration of the list
  is run again after it.

A second reset on ``reduced``, with its registers in place, is followed by a
write of the image registers alone and a hand-over of event 1. A reset in
linear mode takes the first hand-over whatever its index, so
event 1 must be beamformed bit-exact before a whole frame follows.

Five cases follow for the curved geometry, on the first curved configuration
of the list (``curved_reduced``). A passed-over event must be released
without a single pixel FIFO word.

* The geometry change (Specification, Curved arrays). Event 0 of ``reduced``
  runs with a FIFO of 24 words read in 40 % of the cycles, and ``GEOM_MODE``
  = 1, the start table, ``GEOM_LAST`` and ``GEOM_RHO`` of ``curved_reduced``
  are written from its pixel 100 on. Event 0 must stay bit-exact with the
  linear vectors. With the engine idle the curved event table and image
  registers are written, and event 1 of the linear frame must be passed
  over. The next frame, events 0 and 1 of ``curved_reduced``, must match its
  model files.
* The flagged front end above, on event 0 of ``curved_reduced``.
* A write of the value it already holds to ``GEOM_MODE``, ``GEOM_RHO``,
  ``GEOM_LAST``, field 0 of start entry 1 and all four fields of that entry,
  each after a beamformed event 0. Event 1 after each write must be passed
  over, and a whole frame must then match the model files.
* An engine reset, after which only the image registers are written again.
  Event 1, handed over first, must be passed over, and the frame after it
  must match, which also shows the start table, the event table and the
  ``GEOM`` registers kept.
* A reset between field 2 and field 3 of a start entry (:doc:`design_review`,
  finding 35). The bench takes the entry that the most weighted lanes of
  event 0 read (entry 3, 660 lanes), stores it with every field 97 too
  large, writes fields 0 to 2 of the right values, resets the engine, and
  writes field 3 and then the image registers. The next frame must match the
  model files, so the entry must be stored from the fields held across the
  reset.

For every curved event whose ``ZV`` lies above ``GEOM_RHO`` (event 4 of
``curved_sources``) the bench checks that ``delay_e{k}.hex`` has no weighted
lane, so that the weight compare covers the rule that every lane of such an
event has weight 0.

Every release must name a buffer that the engine holds and come after the
last pixel of its event.

Conditioning
~~~~~~~~~~~~

The capture array inside ``frontend`` is bypassed by forcing
``sample_strobe``, ``sample_words``, ``slot_delay``, ``fe_flagged`` and
``check_done``. The bench shows window sample ``n`` only in the cycle ``T(n)``
of the window timing in :doc:`conditioning` and random words in every other
cycle, so a sample taken in any other cycle fails the compare. Verilator
passes a forced value on only at its next evaluation, so the bench changes the
forced words 0.5 ns after the clock edge.

.. list-table::
   :header-rows: 1

   * - Window
     - ``D``
     - ``u``
     - Buffer
     - Hand-over after
   * - ``reduced`` event 0
     - 0
     - 0
     - 0
     - a ``check_done`` pulse
   * - ``reduced`` event 1, channels 4 to 7 and 24 to 27 disabled
     - 3
     - -8
     - 1
     - 16,384 cycles without ``pattern_on``
   * - ``rot45`` event 0
     - 0
     - 7
     - 0
     - a ``check_done`` pulse
   * - ``reduced`` event 0
     - 1
     - 5
     - 1
     - a ``check_done`` pulse

The second window runs while the engine holds the first buffer. A start into
a buffer that the engine holds must be ignored and counted in
``EVENTS_LOST``. An engine reset must zero the read data, free the buffer it
held and keep the RAM contents for a read that starts in the first cycle after
it. A conditioning reset inside a window must free both buffers without a
hand-over, and ``CHANNEL_ENABLE`` must read its default in the first cycle
after it.

Output
~~~~~~

The bench first checks its own log compression against ``frame.hex`` of
``reduced``, ``fullscale16`` and ``deep_offaxis``. It then sends five stray
pixels without ``out_first`` and the three frames twice, back to back, with
``out_valid`` in 70 % and ``frame_ready`` in 50 % of the cycles, so the frame
size changes between frames. Two 192 x 512 frames of random sums, with the
extremes of both components, are compressed with offsets 0 and 255 while the
frame fields change at random after ``out_first``. The host stalls for 300 us
during them, and no pixel may be taken in the second half of the stall.

A memory reset of 3 cycles inside a packet must leave a packet of full length,
a correct prefix followed by zero words, and a frame offered in the first
cycle after the reset must pass whole. A bridge reset inside a packet must
keep ``frame_valid`` low during the reset and in the first cycle after it, and
only the next frame may follow, whole.

Memory
~~~~~~

The SDRAM models get 3.4 ns of pin delay in and 0.4 ns out, the fast corner
of the SDRAM interface budget in :doc:`clocks`. The engine side writes only
while ``px_free`` exceeds the words it wrote in its last three cycles by at
least 2. The bench checks that the sums of the partial files equal
``accum.hex`` and then runs these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - ``reduced`` and ``fullscale16``, words in 70 % and ``out_ready`` in 60 % of the cycles
     - one frame each, equal to ``accum.hex``
   * - images of 8 x 1, 8 x 2 and 8 x 3 pixels and a full-scale 8 x 2 image, 16 events each at full engine rate
     - every event boundary meets the write of the same burst in the event before, all four frames exact, 32,752 without wrapping
   * - ``out_ready`` low while frames A to E complete
     - ``FRAME_COUNT`` counts 5, two drops, then A, D and E whole
   * - frame R completes, S is cut by an engine reset in event 0, U gets a new event 0 in its event 1
     - R, T and V whole, nothing of S and U
   * - memory reset of 8 cycles inside event 1
     - ``px_free`` 0 during the reset, ``LOG_OFFSET`` 16 in the first cycle after it, ``FRAME_COUNT`` 0, the next frame whole

Every frame must have ``out_first`` on its first pixel and ``out_last`` on its
last, with its fields held, and the SDRAM models must count no error.

Safety
~~~~~~

The oscillator runs at 2.42, 2.79 and 2.06 MHz, the nominal, fastest and
slowest figures of :doc:`clocks`. At each end, heartbeats 73.0 ms apart (fast)
or 99.0 ms apart (slow) must keep the pulsers armed, and without them the
force-off must come 205,856 to 205,859 cycles after the last heartbeat and
within 100 ms. A stopped transmit toggle must force off within 20 cycles of
its last change. A 200 ns loss of lock and a 200 ns engine reset between two
oscillator edges must force off at once, without a clock edge. The arming
cases are those of :doc:`safety` (Arming and Registers): the power-up value
0x52, refusal during the safety reset, a wrong value, a heartbeat that does
not arm, the enable two edges after an accepted arm, a refused arm that is
not remembered, a transmit reset that is not a lost clock, and an arm that
does not restart the heartbeat count.

Capture
~~~~~~~

The four front ends run at phases of 1.0, 2.5, 4.0 and 5.5 ns and are trained
in a 25 us interval of the ramp. In each watch of 200 sample periods every
strobe must carry one ramp sample on all 32 channels, one more than at the
previous strobe and 4 cycles later. Each front end's words must be taken at
least 8.33 ns after its latest transition, measured from its ``marker`` to
the load of its ``held_word``. The ramp sample less the labelled period (the
strobe cycle less ``u``, divided by 4) must stay constant.

All four phases are then moved later in 8 steps of 4.17 ns, one sample period
in all, with a write to ``FE_TRAIN`` and an interval after each step. The slot
delay must grow by 0 to 2 at each step and by 4 in all, past 3, without
wrapping, while the ramp sample stays in its labelled period. Last, the
transitions are placed 1 ns inside four different slots, a spread of
18.7 ns outside the budget, and exactly one front end must be flagged while
the others still carry one sample.

Transmit
~~~~~~~~

The bench runs ``transmit`` alone on its 160 MHz clock. The pattern toggle
changes 100 ps after every 16th rising edge, as the PLL A flop does, and the
pattern count of an edge is the number of edges since the latest toggle
change. ``EVENT_PERIOD`` is 23,040 cycles (144 us) with ``RUN`` bit 0 alone.
The delays of event 0 spread up to 4,095, those of event 1 are shuffled below
64, and those of the other events lie between 0 and 6, so that the pulses of
a launch end before any later launch can start.

Every fire must change ``event_start_toggle`` at pattern count 0, on the
first count 0 at which the period has passed, with the fields changed exactly
16 cycles earlier, the index and frame in sequence and the other buffer than
the previous fire. Every control is compared in every cycle with the pulse
that starts ``TX_DELAY`` cycles after the fire, and the two controls of a
channel must never be high together.

In 31 events the edge after the decision is moved, late to each count from 0
to 15 (at count 0 one edge is missing) and early to each count from 1 to 15.
No event may fire at a count other than 0. An edge moved to count 10 or
earlier comes before the launch, so no control may rise before the event
fires at a count 0 of the moved pattern, and its pulses must then be exact.
An edge moved early to count 11 or later comes after the launch, so every
channel must start ``TX_DELAY`` cycles after the planned fire. The documents
do not say whether a missing edge unlocks the count, so for a late edge at
count 0 or 11 to 15 the bench accepts either start. Whether an event that
was launched before the move launches again when it fires is also left open,
and those later pulses are not compared.

A force-off in mid-pulse of event 0, a force-off held over a whole event and
a transmit reset in mid-pulse must clear every control within 10 ps, without
a clock edge, and no control may rise again before the next fire, whose
pulses must be exact. In the first cycle after the reset ``EVENT_PERIOD``
must read 333,328, ``RUN`` and ``EVENT_COUNT`` must read 0 and the delay
table its old contents, and the next event must be event 0 of frame 0, after
a multiplexer latch. ``EVENT_COUNT`` must equal the fires seen and
``EVENTS_DELAYED`` must stay 0.

Transmit distance
~~~~~~~~~~~~~~~~~

The bench drives ``transmit_distance`` as the engine control does: a
``start`` or ``next`` pulse per group of eight columns, the curved entries of
its columns after the pulse, ``take`` and ``load_next`` on the issue words,
and ``row`` with the depth step on issued rows only, with random empty frames
between them. It forms every column start and every row with the formulas of
the specification (Curved arrays, Transmit distance, and the linear rule), from
its own table of ``b`` and ``w`` for each probe and grid, and compares
``transmit``, ``transmit_distant`` and ``transmit_phase`` on every issued
row. ``ready`` must rise once per group and never before the starts of its
group are formed.

The 15 events cover both geometries: linear columns near the source, far from
it and beyond 2^17, curved tables up to ``mv`` = 511 at 45 to 89 degrees,
far columns, ``ZV`` = 0 and ``ZV`` = ``RHO``, groups of one row, entries on
the rounding edges of ``Dv_0`` and ``Bv``, and resets while the starts are
formed and inside the rows, each followed by a clean event. Every row must
stay within six digits. ``make transmit-distance`` runs the bench alone.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
     - Simulated
     - Run time
   * - ``engine``
     - 551
     - 1.80 ms
     - 3.3 s
   * - ``conditioning``
     - 27
     - 0.90 ms
     - 1.4 s
   * - ``output``
     - 25
     - 2.27 ms
     - 1.1 s
   * - ``memory``
     - 50
     - 0.81 ms
     - 1.3 s
   * - ``safety``
     - 53
     - 665 ms
     - 3.1 s
   * - ``capture``
     - 62
     - 0.32 ms
     - 1.9 s
   * - ``transmit``
     - 259, of which 12 are listed misses
     - 5.80 ms
     - 1.0 s
   * - ``transmit_distance``
     - 41
     - 0.25 ms
     - 0.03 s

All checks of the first six benches passed on the RTL as it stood when the
benches were written. ``make unit`` took about 140 s from a clean build
folder on 15 cores, most of it in the Verilator builds, and 224 s for the
eight benches with ``SIM_JOBS=2``. ``make unit-planted`` took about 125 s.
On the curved RTL, ``make unit`` with ``SIM_JOBS=4`` and ``UNIT_JOBS=1`` ran
the nine benches in 209 s, seven of them built in that run, and every bench
passed. The engine bench alone passed 369 and failed 41 checks before it
followed the reviewed rules, because ``GEOM_MODE`` kept 1 through the reset
after the curved configurations and the linear events after them were
beamformed as curved ones.

The transmit bench reports 12 listed misses on the current RTL, because
``pattern_phase`` sees a moved edge three cycles after it (the falling-edge
flop and two stages before ``toggle_seen``). An edge moved to count 9 or 10
therefore does not stop the launch at count 11. The pulses start at the
planned fire, and again after the actual fire (701 to 739 control mismatches
in each of the four events). An edge moved to count 13, 14 or 15 does not
stop the fire, so ``event_start_toggle`` changes at count 3, 2 or 1 of the
moved pattern in six events, and ``event_start_phase`` fires for count 13.
These checks go through ``listed_miss`` of ``unit_pkg``, which prints them
with ``MISS`` and the known issue and does not fail the bench, and the two
assertion errors inside them are not counted. Edges moved to the other
counts pass, and no other check fails.

.. list-table:: Planted bugs of ``make unit-planted``
   :header-rows: 1

   * - Bench
     - Bug in a copy of the source
     - First failed check
   * - ``output``
     - ``log_compress.sv``, magnitude without its ``mn >> 3`` term
     - packet words of the model frames
   * - ``safety``
     - ``safety.sv``, lock latch set only on a clock edge
     - force-off at once during the lock glitch
   * - ``engine``
     - ``lane_interpolate.sv``, 17-bit rounding wraps at +65,536
     - partials of the extreme samples
   * - ``conditioning``
     - ``conditioning_slice.sv``, I rounded with 2^12
     - line store words of ``reduced`` event 0
   * - ``memory``
     - ``accumulator.sv``, next descriptor taken before the writes are issued
     - pixels of ``reduced``, then a time-out in the small images
   * - ``capture``
     - ``capture_control.sv``, every front end taken one slot early
     - settling time after training (5.56 ns)
   * - ``transmit``
     - ``transmit.sv``, pulser launch registered from pattern count 9
     - controls of event 0, one cycle early (96 mismatches), with ``launch_exact`` firing, 87 checks failed in all

A missing vector folder, a line with a character that is not hexadecimal, a
simulated-time limit of 100 us (``+limit_us`` of the output bench) and a
``UNIT_TIMEOUT`` of 3 s each made a bench fail. In a copy of
``pulser_outputs.sv`` whose output registers clear only on a clock edge, the
clear checks of the force-off and the transmit reset failed.

The benches do not check the capture units under a stopped bit clock, the
conditioning path with capture data from the serial stream (the top-level
testbench does), the engine with a register write during a curved event, the cine
clients, the memory at the slow corner of the interface budget, or any
behaviour at the gate level. The transmit bench does not run the alignment
check, dry events, events held back for a buffer, a period below the
earliest fire, a frame shorter than 16 events, the ``fe_reset_n`` time, a
reset between the decision and the fire or the edge on which the output
registers leave a force-off.

Top-level testbench
-------------------

The top-level testbench ``tb_top`` puts ``beamformer_top`` on a board made of
the models above: a 30 MHz reference oscillator, four ``fe_model`` front ends,
two ``sdram_model`` devices, the ``bridge_host_model`` host, the
``spi_mux_model`` multiplexer and the ``pulser_monitor``. It drives the image
only through its pins and the host, and it compares the image with the
vectors of the bit-exact model at four unit boundaries. One Verilator binary
runs every case, chosen with ``+case=NAME``. The sources are in
``tb/top/``: ``tb_top.sv`` (board and design), ``tb_events.svh`` (events,
window placement, line-store check), ``tb_checks.svh`` (pixel, image, frame,
pulser and multiplexer checks), ``tb_host.svh`` (register access and
start-up), ``tb_cases.svh`` (cases and summary),
``tb_cases_cine.svh`` (cine cases, cine FIFO check, ring model and memory traffic), ``tb_top_pkg.sv`` (check
counts and file readers), ``tb_dpi.cpp``, ``case_vectors.py``, and the
smoke benches ``tb_smoke.sv`` and ``trellis_io.v``.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make sim-build``
     - builds ``$(BUILD)/sim/obj/tb_top`` (about 7 minutes with 15 jobs in the CI run of ``18c90ef``, most of it in compiling the one C++ file that holds the case coroutine)
   * - ``make sim CASE=reduced``
     - builds the vectors the case needs in ``$(BUILD)/vectors/<config>``, runs the case and keeps its log in ``$(BUILD)/sim/logs/``
   * - ``make sim-ci``
     - runs the CI list below in parallel, 15 at a time and longest first, and ends with ``N passed, M failed`` over the cases
   * - ``make sim-full``
     - ``full_cine`` and ``full_curved_cine`` side by side, each three 192 x 512 frames of 16 events at the default period, recorded into the cine loop under host stalls, with the frame period and the memory traffic of each frame, then two records read (outside CI)
   * - ``make sim-icarus``
     - the four-state smoke run (outside CI)
   * - ``make sim-netlist``
     - the reduced case on the netlist of ``make synth`` (outside CI)
   * - ``make coverage``
     - line coverage of the unit benches and the CI list, built and run in ``$(BUILD)/coverage``, merged with ``verilator_coverage`` and reported per RTL file by ``scripts/coverage_report.py`` (outside CI)

Every case prints its steps as it runs: the start-up, every decision, fire,
window, handover and frame with its time, and one line per check. It ends
with ``N passed, M failed``, where N counts the checks that passed and M the
checks that failed plus every error reported by a model or an RTL assertion.
The binary exits with 1 when M is not 0, when no check passed, when the case
runs past its time limit, or when a vector file is missing or unreadable, so a
case that cannot run fails. Pass ``+verilator+error+limit+1000000``, which the
make targets do, so that Verilator does not stop at the first ``$error``.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+case=NAME``, ``+vectors=DIR``
     - the case and its vector directory (both required)
   * - ``+variant=DIR``
     - vectors of the same case with some front ends disabled, for the expected results of flagged front ends
   * - ``+next_vectors=DIR``
     - vectors of the geometry that a case changes to (``SIM_NEXT_<case>`` in ``mk/sim.mk``)
   * - ``+time_limit_us=T``
     - simulated time after which the case fails (each case has its own default)
   * - ``+phaseF=PS``, ``+driftF=PS_PER_US``, ``+drift_maxF=PS``
     - front-end phase and drift of front end ``F``, replacing the case's values
   * - ``+tb_verbose=N``, ``SIM_ARGS=...``
     - model verbosity, and further plusargs for the make targets

Each testbench binary (the top level, the netlist bench and the unit
benches) is rebuilt when the content of its sources differs from a SHA-256
digest stored beside it in its ``obj`` folder. The digest is taken before
Verilator starts and written only after the build succeeds, so a source that
you edit while Verilator runs is built again by the next ``make``, and an
unchanged copy of the tree with its ``obj`` folders, as the planted faults
use, builds nothing. File times play no part, so restoring an older file
also triggers a rebuild.

Note that the testbench is built with ``-Wno-fatal``, so an elaboration
``$error``, such as the parameter checks of ``transmit.sv``, only warns
there. ``make lint`` and synthesis stop on it.

``case_vectors.py`` writes the vectors. It passes the model's configurations
through, adds the testbench configurations ``offset``, ``small16``,
``small24`` and ``curved_depth`` (``curved_reduced`` with ``IMG_DZ`` = 20), and a suffix ``_offM`` writes a configuration with the channels
of the front ends in the hexadecimal mask ``M`` disabled (``reduced_off8``).

Board
~~~~~

The reference clock rises at 10 ns plus multiples of 33,333.333 ps. The four
front ends have ``FE_LATENCY`` 1, phases of 1.0, 2.5, 4.0 and 5.5 ns and a slow
drift of 2, -1.5, 1 and -2.5 ps/us within plus or minus 0.6 ns, which a case
may change. The host clock is 120 ppm fast with a drift of 150 ps, and the host
stalls ``bridge_txe_n`` and gaps ``bridge_rxf_n`` in 4 % of its cycles. A
heartbeat goes out every 40 us.

Each SDRAM model has ``INPUT_DELAY_PS`` 4,350 and ``OUTPUT_DELAY_PS`` 600.
Their sum of 4.95 ns lies inside the 3.8 to 6.1 ns that the SDRAM section
above derives from the budget of the clock and reset plan. Without them the
read capture falls after the word and every accumulated sum misses the
stored one. The timing checks of the models are on.

Host sequence
~~~~~~~~~~~~~

#. Wait for the three PLL locks and for both SDRAM models to report their
   initialization, then start the heartbeats and read ``ID``.
#. Send every write of ``regs.txt`` except ``RUN``, with the case's
   replacements. Most cases replace ``EVENT_PERIOD`` by 16, which the
   sequencer stretches to its shortest period (141.4 us, or 172 us with the
   alignment check), so that runs stay short.
#. Write ``RUN`` = 2. The dry events send the ramp after each window and
   train the capture units. Poll ``FE_STATUS`` every 10 us until the front
   ends of the case are aligned and unflagged, then read every ``FE_SLOT``.
#. Write ``ARM`` and check that ``SAFETY_STATUS`` reads 0x01.
#. Write ``RUN`` = 1, or 3 in the cases that need the alignment check after
   each window, and compare every frame packet that arrives.

Window placement
~~~~~~~~~~~~~~~~

The front ends must send each event's ``adc_e{k}.hex`` exactly where the
capture takes window samples 0 to 3,071. Window sample ``n`` is taken in
cycle ``T(n) = F + 12 + 4 (D + n) + u`` (Front End, Window timing). The
testbench sees the sequencer decide an event on the pattern edge 100 ns
before its fire, reads ``u`` and ``D`` there, and loads the file into all
four front ends before the first of its samples is taken.

The word held in cycle ``T(0)`` belongs to the latest front end of the common
set. Its words are taken one conditioning cycle after the edge that first saw
the marker change, so the marker changed between 2 and 1 cycles before
``T(0)`` begins. The testbench therefore takes the ADC sample ``j`` whose
last bit on the pair, ``REF_START + (j + FE_LATENCY + 1) T_ref`` plus the
phase, lies nearest to 1.5 cycles plus ``CAPTURE_LATENCY`` before ``T(0)``.
The capture presents a word 12.5 to 18.1 ns after its last bit (measured at
the marker in every window), and ``CAPTURE_LATENCY`` is 19 ns, so the choice
is right for any latency from 6.5 to 31.5 ns. The same rule at ``T(3071)``
must give ``j + 3071``, which shows that the drift did not move a word across
the sampling edge within the window.

The fire-to-first-sample offset is ``j`` minus the fire's ADC sample minus
``D``. It must stay the same in every event, held back for a buffer or not,
and across retrains and slot wraps. Only a conditioning reset or a PLL A
relock starts a new labelling (Capture Array, Retiming and the common slot),
and the testbench then measures the offset again.

Checks
~~~~~~

Each check is one comparison of one event or frame. The expected values come
from the model's vectors and the contract documents, never from the RTL.
Probes inside the design only tell the testbench when to compare and give it
``u``, ``D`` and the flags that select the expected set.

.. list-table::
   :header-rows: 1

   * - Check
     - Compared
     - Expected from
   * - ``event start``
     - the fire lies on a rising edge of the 10 MHz pattern clock, and the frontend accepts the start 4 conditioning cycles (33.3 ns) later
     - Front End, Window timing
   * - ``event offset``
     - ``T(0) - F - u = 12 + 4 D``, the offset above, and the placement over the whole window
     - Front End, Window timing
   * - ``slot margin``
     - for every front end in use, its words are taken at least 8.33 ns after its marker changed (less 0.5 ns when the front ends drift), and the marker follows the last bit of the same ADC sample by 0 to 25 ns
     - Capture Array, Timing budget, and the fe_model phases
   * - ``line store``
     - all 32,768 line-store writes of a window, channel, sample index and word, against ``cond_e{k}.hex``, zero for a flagged front end or a disabled channel, with no sample taken off the strobe
     - model vectors
   * - ``handover``
     - buffer, index, frame, last flag and flags of every ``filled_toggle`` against its window. A flag may be added only for a front end that the case disturbed after the window or that lies outside the budget
     - Front End, Buffer states
   * - ``pixel stream``
     - every pixel FIFO word of an event: descriptor fields and image size, issue index, last flag and ``{PI, PQ}`` against ``partial_e{k}.hex``
     - model vectors
   * - ``accumulated image``
     - the image buffer in both SDRAM models (half ``p & 1`` of word ``p >> 1``), 2 us after the frame's last write was issued, against ``accum.hex``
     - model vectors
   * - ``frame packet``
     - every frame packet at the host, size and all pixel words, against ``frame.hex``
     - model vectors
   * - ``pulser``
     - control ``2 ch`` of every channel rises ``TX_DELAY`` steps after the fire for 16 cycles, then control ``2 ch + 1`` for 16 cycles, within 2 ps
     - Transmit block, Pulser timing
   * - ``multiplexer``
     - the closed switches at each fire against the four ``MUX_PATTERN`` words of the event
     - Transmit block, register map
   * - ``cine copy``
     - every cine FIFO write: header fields against the handover, all 16,384 data words of a record against ``cine_e{k}.hex``, zero for a flagged front end or a disabled channel, and no write while ``cine_ready`` is low
     - model vectors
   * - ``cine read``, ``cine memory``
     - a record read at the host, header and all 32,768 data words, and the same record and header in the SDRAM models at the addresses of the SDRAM map
     - model vectors and the ring model below
   * - ``register``, ``reset``, ``safety``, ``case``
     - register values and statuses, reset behaviour and the steps of each case
     - interface and block documents

A front end that is flagged in its window sends zero samples, and one that is
flagged at the handover gets zero weight, so either makes its channels add
nothing. An event is compared against the vectors of all front ends when
neither set of flags is set, against the variant vectors when the flags equal
the case's variant mask, and against zero when all four are flagged. A frame
is compared when all its events fall into one of these sets.

Cine loop. The testbench keeps a model of the ring (the rules of
``model/cine.py`` in SystemVerilog). It feeds the model every record header
that enters the cine FIFO, every write to ``CINE_CONTROL`` and
``CINE_FRAMES`` once answered, and the resets of the engine and memory
domains. The model gives the expected ``CINE_STATUS``, the frame that each
slot holds and whether a read must be refused. Because the memory takes a
record some time after the engine writes it, the cases change
``CINE_CONTROL`` and read ``CINE_STATUS`` only 20 us or more after a header
and never during the last record of a frame, except when the loop is frozen.

Memory traffic. ``full_cine`` counts the bursts that the arbiter grants to
each client (``dut.image_memory.arbiter.taken``), 64 bytes each, and the
read and write bursts at the pins of ``sdram_a``. It reports the rate of each
client and the busy fraction, eight data cycles per burst over the memory
cycles, for each frame and for the reads. This probe only counts and takes
no part in a check.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Vectors
     - Sequence and checks
   * - ``reduced``
     - reduced
     - two frames of 2 events, every check, ``FRAMES_SENT``
   * - ``event_offset``
     - offset (64 x 256, 4 events)
     - the engine holds a buffer longer than the shortest period, so events wait for a buffer. The offset must not change, and ``EVENTS_DELAYED`` must equal the events seen to fire late
   * - ``front_end_skew``
     - reduced
     - phases 1.5, 4.0, 7.0 and 9.5 ns drifting by 4.5 to 7 ps/us within 0.9 to 1.2 ns, alignment check after every window, a retrain of front end 1 with ``FE_TRAIN``, a conditioning reset in a window, and a frame after each
   * - ``front_end_skew_outside``
     - reduced, reduced_off8
     - phases 2, 12, 22 and 31 ns, whose transitions fill all four slots. Front end 3 must be flagged in ``FE_STATUS``, and the frames must match the vectors without it
   * - ``front_end_skew_late``
     - reduced, reduced_off8
     - front end 3 16.5 ns after front end 2. Every event must carry one sample on all channels or flag front end 3
   * - ``fullscale16``, ``deep_offaxis``
     - the model's configurations
     - every check (16 events on 8 x 32, and 8 x 512 with lanes past sample 1,023)
   * - ``stopped_bit_clock``
     - reduced, reduced_off4
     - stops front end 2 between windows, reads ``FE_STATUS`` and ``FE_SLOT`` (answered by the conditioning domain), compares a frame without it, checks no force-off, then holds the engine in reset through a PLL B loss of lock: a read of ``IMG_COLS`` ends with status 1 after 10.24 us or more, ``TIMEOUTS`` counts it, a heartbeat sent meanwhile reaches the safety domain and the heartbeat cause stays clear
   * - ``lock_glitch``
     - reduced
     - PLL A loses lock for 200 ns, starting 50 ns after a safety-clock edge. The pulsers must be off within 20 ns, and ``SAFETY_STATUS`` must show the lock cause and still show the force-off 200 us later. Start-up, arming and a compared frame follow
   * - ``pattern_relock``
     - reduced
     - PLL A relocks five times in mid-imaging with its 120 and 10 MHz outputs moved, so that the pattern edge lands on count 9, 10, 13, 14 or 15 of the transmit pattern (see Pattern relock case)
   * - ``run_restart_mux``
     - small16
     - ``EVENT_PERIOD`` = 0 and ``RUN`` = 3. ``RUN`` is cleared in the receive window of event 1, in the alignment check after event 0 of the next frame and in the multiplexer shift of event 2, then eight ``TX_DELAY`` entries and one ``MUX_PATTERN`` word of the next event are written after its first multiplexer bit. ``RUN`` = 3 is sent 1.5 us after that bit, behind the writes, or in the third restart timed to land in the latch pulse. That event must fire with the new delays on all 32 channels (``check_fire_delays``), and the last latch before its fire must hold the new pattern
   * - ``slot_wrap``
     - reduced, reduced_off8
     - moves front end 3 two bit times later and retrains it, up to four times, until its own delay crosses a sample period. The offset must not change, and the next frame must compare
   * - ``separate_resets``
     - reduced
     - a transmit soft reset in a window and a conditioning soft reset 37 us later, recovery and a compared frame. The launch and capture assertions of the RTL must stay silent
   * - ``slot_margin``
     - reduced
     - phases 0, 8.0, 9.7 and 4.0 ns without drift, so that the slot margin is checked with transitions near slot edges
   * - ``resets_conditioning``, ``resets_transmit``, ``resets_engine``, ``resets_memory``, ``resets_capture``
     - reduced
     - one soft reset in mid-traffic, a register read waiting when it ends, the reset values and the effects that the block documents give (abandoned window, forced-off pulsers with the reset cause, front-end reset and multiplexer clear, ``IMG_COLS`` 192, ``FRAME_COUNT`` 0, every front end flagged and pending), then a compared frame
   * - ``resets``
     - reduced
     - the five above in one run, transmit first
   * - ``resets_bridge``
     - reduced
     - a bridge reset while a frame packet is sent and 8 writes wait in the queue. The strobes and the data pins are released at once, the data pins are driven in cycle 2 and the first read strobe comes in cycle 5, the first reads return 0 for ``OUTPUT_ENABLE`` and the three counters, the toggles and the pulsers are untouched, no frame goes out until ``OUTPUT_ENABLE`` is set, and the frame kept meanwhile comes first and compares
   * - ``resets_safety``
     - reduced
     - a safety reset while frames flow and 8 reads of ``SAFETY_STATUS`` are queued. The pulsers are off before any oscillator edge, every read is answered with status 0, the first access reaches the domain in cycle 4 and reads 0x52, events fire without pulses and a frame compares until you arm
   * - ``registers``
     - reduced
     - the values of every register after configuration (``SAFETY_STATUS`` 0x52), status 2 and 0 from unknown domains, 0 from unlisted addresses after writes, read-only registers that ignore writes, the limits of ``EVENTS_PER_FRAME`` and the stored bits of ``EVENT_PERIOD``. After start-up, status packets with ``OUTPUT_ENABLE`` = 3 around an engine reset and the arm that follows, then ``RUN`` = 0 for 400 us without a fire and ``RUN`` = 1 going on with the next event, and a compared frame
   * - ``safety_reset``
     - reduced
     - a transmit soft reset 40 us after a fire. The pulsers must be off within 20 ns of the rise of the transmit reset level, and events must fire without pulses, with ``SAFETY_STATUS`` 0x12, until ``ARM``
   * - ``safety_clock``
     - reduced
     - the transmit clock stops 2 us after a fire, in the cycle in which the transmit crossing acknowledges a read. The pulsers must be off within 20 oscillator edges and 9.7 us, ``SAFETY_STATUS`` must read 0x22, and an arm while the clock is stopped is refused. A read of the stopped domain, whose acknowledge is still high, ends with status 1 after 10.24 us, ``TIMEOUTS`` counts it and a read queued behind it is answered. The pulsers stay off after the clock returns until ``ARM``
   * - ``safety_lock``
     - reduced
     - PLL B loses lock 2 us after a fire and locks again after the next fire, so the handover of the event meets the engine in reset. The pulsers must be off within 20 ns, ``SAFETY_STATUS`` must read 0x52, an arm while unlocked is refused, ``EVENTS_LOST`` must read 0x0001_0000, and the pulsers stay off after the relock until ``ARM``
   * - ``safety_heartbeat``
     - reduced
     - the heartbeats stop. The force-off must come ``HEARTBEAT_LIMIT`` to ``HEARTBEAT_LIMIT`` + 3 oscillator cycles after the last heartbeat toggle, ``SAFETY_STATUS`` must read 0x82, an arm without heartbeats is refused, and heartbeats sent again do not arm
   * - ``small_boundary``, ``small_padding``
     - small16 (8 x 2), small24 (8 x 3)
     - two frames of 3 events on images of one burst and of one and a half bursts
   * - ``abandon_reads``
     - reduced
     - an engine reset 1 us into event 0 of a frame, a second one 2 us into the following event 1, then a compared frame
   * - ``host_stall``
     - reduced
     - the host stops reading for six frames. ``FRAMES_DROPPED`` must count, and the frames after must compare
   * - ``full``
     - full
     - one 192 x 512 frame of 16 events at the default period. The frame period must be 16 x 333,328 cycles with no event held back
   * - ``cine_wrap``
     - reduced
     - ``CINE_FRAMES`` = 2, recording from frame 0. ``CINE_STATUS`` while frames 0 to 2 are recorded, a freeze in frame 4, then slot 0 must hold frame 4 and slot 1 frame 3. Reads of a slot beyond the ring and of an event beyond the last are refused
   * - ``cine_freeze_read``
     - reduced
     - a read while recording, and one after ``CINE_CONTROL`` = 0 but before the frame being recorded is complete, are refused with reason 1. Once frozen, every record of the newest frame and one of the oldest are read and compared, a slot not held and an event beyond the last are refused, frames keep arriving, and no record is copied
   * - ``cine_host_stall``
     - reduced
     - a record read while the host stops for 20 us in every 80 us and stalls in 10 % of its cycles. The record must compare and no event may be held back
   * - ``cine_reset_write``
     - reduced
     - a memory reset 30 us into a cine write, a cine read as the first access after it (refused), the register defaults, then recording again into slot 0 and a compared record
   * - ``cine_reset_read``
     - reduced
     - a memory reset after 4,000 words of a cine data packet. The packet must be completed with zeros and followed by reason 3, the first access must read ``CINE_STATUS`` = 0x3C00_0002, and a read must then be refused
   * - ``cine_reset_engine``
     - reduced
     - an engine reset 30 us into a cine copy. The copy is cut, the frame abandoned, the next frame recorded into the same slot and compared
   * - ``cine_resume``
     - reduced
     - a write of 1 sent during a read is answered after the cine data, no event is copied during the read, and the next event 0 empties the loop and takes the new ``CINE_FRAMES``
   * - ``cine_abandon``
     - reduced
     - ``RUN`` = 0 after the fire of event 0 of frame 1, so frame 1 never completes. After ``CINE_CONTROL`` = 0 the loop must not freeze for 400 us and a read is refused. After a write of 0x2, ``CINE_STATUS`` must show the loop frozen within 5 us, both records of slot 1 are refused, and frame 0 must still compare. ``CINE_CONTROL`` = 1 and ``RUN`` then record a new frame into slot 0 of an emptied loop
   * - ``cine_restart``
     - reduced
     - ``CINE_FRAMES`` = 2 and a transmit reset 40 us after the fire of event 0 of frame 2. Frame 2 starts in slot 0, the restarted event 0 of frame 0 must take that slot over, and after a freeze every record of both held slots must carry the frame of its slot and compare
   * - ``full_cine``
     - full
     - frames 0 to 2 recorded under host stalls in 20 % of the cycles, a freeze in the last record of frame 2, and two records read while frame 3 is imaged. Each frame period must be 16 x 333,328 cycles with no event held back, and the memory traffic of each client is reported for each frame and for the reads
   * - ``full_curved_cine``
     - full_curved
     - the sequence and checks of ``full_cine`` on full-size curved frames
   * - ``curved_frame``
     - curved_reduced
     - two curved frames under host stalls in 20 % of the cycles, with ``px_free`` held at 0 for 16 to 120 engine cycles after every 40 to 200 cycles of an event's pixels. The case fails unless scheduling slots of the engine stayed empty while ``px_free`` was held (see Curved geometry cases)
   * - ``curved_sources``
     - curved_sources
     - two curved frames of five events with at least two virtual-source depths. Event 4 has ``ZV`` above ``GEOM_RHO``, so its partial file must be zero and its pixels must be zero in both frames
   * - ``curved_restart``
     - reduced, then curved_reduced
     - linear frames, ``RUN`` = 0 after the fire of event 0, the curved registers in the order of the user guide (start table, ``GEOM_LAST`` and ``GEOM_RHO``, event table and transmit tables, image registers, ``GEOM_MODE``) and ``RUN`` = 1. Event 1 of the stopped frame must be handed over without reaching the pixel FIFO, that frame must never reach the host, and the next frame packet must be curved
   * - ``curved_depth_change``
     - curved_reduced, then curved_depth
     - curved frames, ``RUN`` = 0 after the last event of a frame, ``IMG_DZ`` = 20 alone and ``RUN`` = 1. The frame before the change must compare with the first vectors and the next one with the new depth step. The two sets of ``regs.txt`` must differ only in ``IMG_DZ``
   * - ``curved_to_linear``
     - curved_reduced, then reduced
     - curved frames, ``RUN`` = 0 after the last event of a frame and ``GEOM_MODE`` = 0 while that event streams its pixels. That frame must finish curved and compare. The linear event table, transmit tables and image registers and ``GEOM_MODE`` = 0 follow in the order of the user guide, and the next frame packet must be linear
   * - ``curved_engine_reset``
     - curved_reduced
     - engine resets inside event 0 and between events 0 and 1 of a frame with ``RUN`` set, then one between field 2 and field 3 of a start entry with ``RUN`` cleared (see Curved geometry cases). The image registers must read their reset values and the ``GEOM`` registers their written values. Event 1 after each of the first two resets must be passed over, neither frame may reach the host, and the frame after each reset must compare
   * - ``curved_cine``
     - curved_reduced
     - a curved frame recorded and frozen, every record of it read and compared at the host and in the SDRAM models, and a read beyond its last event refused
   * - ``regbus_reset_conditioning``
     - reduced
     - ``FE_TRAIN`` = 0x2 with a conditioning reset at each edge around its take and one until the time-out, then a read and a write as the first access after a reset, a compared frame and every front end trained again (see Register access and domain resets)
   * - ``regbus_reset_memory``
     - reduced
     - ``CINE_CONTROL`` = 0x2 with a memory reset at each edge around its take while a frame is recorded and one until the time-out, then a read and a write as the first access after a reset, recording again into slot 0, a compared record and a compared frame
   * - ``regbus_reset_transmit``
     - reduced
     - with ``RUN`` = 0, 120 writes to random ``TX_DELAY`` and ``MUX_PATTERN`` entries, each followed on the bus by ``SOFT_RESET`` = 0x2 after the host holds ``bridge_rxf_n`` high for 0 to 4 cycles. A write answered with status 0 must read back its value, and one answered with status 1 its value or the old one. Then a transmit reset at each edge around a table write, each entry read back, one reset until the time-out, a read and a table write as the first access after a reset, and a compared frame

The CI list is every case except ``resets`` (its parts run on their own),
and the full-size cases ``full``, ``full_cine`` and ``full_curved_cine``. A register access that waits through a reset reaches the
domain's register logic on the fourth edge after its crossing leaves reset,
which is cycle 6 counted from the fall of the domain's synchronized reset
(see Register access and domain resets), because ``regbus_cdc`` passes the
request through two flops that are themselves held in reset. The testbench
cannot present an access earlier from the pins.

Safety cases
~~~~~~~~~~~~

Each of the four ``safety_`` cases removes one force-off cause while the
pulsers are armed and imaging runs, and times the fall of ``pulser_enable``
from the start of the cause. The limits are those of :doc:`safety`: 20 ns for
a reset or a lost lock (the asynchronous latch and the routed delay to the
pulser registers), 20 oscillator cycles and 9.7 us for a stopped transmit
clock, and ``HEARTBEAT_LIMIT`` to ``HEARTBEAT_LIMIT`` + 3 cycles after the
last heartbeat. The pulser monitor then holds the pulsers to off, so a single
pulse or a high enable before the arm fails the case. Once the cause has gone,
every case waits for an event that fires without pulses and reads the latched
cause in ``SAFETY_STATUS``. It then writes ``ARM``, checks that
``pulser_enable`` rises two oscillator edges after the force-off is released,
and checks the next event with ``check_fire_delays`` of the pulser monitor
against the ``TX_DELAY`` row of the event, in addition to the ``pulser`` check
that every armed event gets.

Every cause starts between the pulses of two events, because the ``pulser``
check of an event whose pulses are cut by a force-off would fail. A force-off
in the middle of the pulses is covered only by the safety unit bench. A lost
lock also resets the domains of its PLL, which sets the reset latch at the
same instant, so at the top level the force-off by the lock latch cannot be
told from the one by the reset latch. The lock latch alone is timed by the
safety unit bench.

``safety_heartbeat`` reads ``HEARTBEAT_LIMIT`` of the safety block in the
design and fails at once if it is above 20,000 cycles, because the full limit
of 205,856 cycles lasts 85 ms of simulated time. The top level therefore
needs a shorter limit, and the safety unit bench keeps the full one.

Bridge and safety resets
~~~~~~~~~~~~~~~~~~~~~~~~

The bridge and safety domains are reset only at configuration, so no pin or
register can reset one of them alone. ``resets_bridge`` and
``resets_safety`` force the register chain of the domain's ``reset_sync`` in
``clock_reset`` to all ones for 6 bridge cycles or 4 oscillator cycles and
then release it. The reset level therefore rises at once and falls on the
third edge of the domain's own clock after the release, as after
configuration. For the safety domain the lock latch is also set, because it
starts set after configuration.

This models the reset level of the domain, the reset values of its flops and
the crossings that see one side in reset. It does not model the configuration
values of the flops without a reset, which keep their state (the toggle
synchronizers and edge detectors of the safety block, and ``heartbeat_toggle``
and ``arm_toggle`` of the bridge), nor a configuration of the other domains,
which keep running.

At the bridge reset the host model drops its open requests and the packet it
is receiving, as a host driver must when its link is reset, and the bridge
device keeps ``bridge_rxf_n`` low without gaps, so that the first read strobe
comes as early as the bus allows. The case waits until no host word is left
in the device before the reset, so no request is cut in half.

Pattern relock case
~~~~~~~~~~~~~~~~~~~

``pattern_relock`` moves the 100 ns pattern as PLL A would if its output
dividers came out of a loss of lock in another phase, and shows that the
transmit block is held in reset with the pulsers off before it can see the
moved edge. The PLL model takes the move from two variables, which every
other case leaves at its default.

.. list-table::
   :header-rows: 1

   * - Variable of ``EHXPLLL``
     - Default
     - Effect
   * - ``relock_shift[i]``
     - 0.0
     - phase of output ``i`` against the reference in VCO periods, taken when ``LOCK`` falls
   * - ``run_unlocked``
     - 0
     - the outputs run on at the new phase while ``LOCK`` is low, instead of stopping

The case brings the board up and then runs five relocks. Each one waits for
an event to be decided with the pulsers armed and lets PLL A lose lock half a
transmit cycle before count ``c`` of that pattern, for ``c`` = 9, 10, 13, 14
and 15. At the loss, CLKOP and CLKOS2 move ``3 c`` VCO periods (``c``
transmit cycles) later against CLKOS, so the next pattern edge falls on
count ``c``. For 9, 13 and 15 the clocks stop while unlocked, and for 10 and
14 they run on, so the moved edge comes 3.125 ns after the loss. The lock
returns after about 3 us. The host then does what it must after any relock.
It sends the transmit registers, trains the front ends with dry events, arms
the pulsers and sets ``RUN``. For each relock the case checks that:

- the pulsers are off within 20 ns of the loss, and the pulser monitor holds
  them off until the arm,
- at the first edge of the moved pattern ``tx_rst`` has risen since the
  loss, ``pattern_locked`` is low, ``pulser_force_off`` and all five copies
  of the pulser clear are set, and the enable and every control are low,
- no control and no ``event_start_toggle`` changes between the loss and the
  arm,
- the next fire lies at count 0 of the moved pattern and its 32 channels fire
  at their ``TX_DELAY`` (``check_fire_delays``), with the fire-to-first-sample
  offset measured again after the relock and then held.

The event decided before the loss is dropped by the transmit reset, and the
case records it as lost. The run ends with a compared frame. Note that the
model moves CLKOP, the feedback output, against the reference, which a
locked PLL would not do. This only changes the phase of the front-end
sampling against the conditioning clock, which the retraining absorbs.

The case and the cases that share the PLL model were run one at a time in
Verilator 5.046 with ``make sim-case-NAME SIM_JOBS=2`` on a shared machine
with a load of about 15 on 15 cores.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks passed
     - Failed
     - Simulated
     - Wall time
   * - ``pattern_relock``
     - 102
     - 0
     - 2.30 ms
     - 128 s
   * - ``safety_lock``
     - 70
     - 0
     -
     -
   * - ``lock_glitch``
     - 34
     - 0
     -
     -
   * - ``resets_transmit``
     - 37
     - 0
     -
     -
   * - ``reduced``
     - 56
     - 0
     -
     -

In every relock the pulsers were off 0 ns after the loss and ``tx_rst``
rose in the same time step. The first moved edge came 3.125 ns after the
loss with the clocks running and 3.1 to 3.2 us after it with the clocks
stopped. Every first fire after the arm lay 0 ns from the moved edge. The
fire-to-first-sample offset was 0 or 1 sample after the different relocks and
held within each.

Two faults were planted in a copy of the tree, each behind a plusarg, and
each failed the case.

.. list-table::
   :header-rows: 1

   * - Fault in a copy
     - Result
   * - ``tx_reset`` in ``clock_reset`` not set by a loss of PLL A lock
     - 70 passed, 50 failed. At every relock the transmit reset had not risen and ``pattern_locked`` was high at the moved edge, and an event start came between the loss and the arm. The decided event fired off the moved pattern with the pulsers forced off
   * - ``EHXPLLL`` ignores ``relock_shift``
     - 7 passed, 1 failed. No moved edge came, and the case stopped at its time limit of 3,500 us

The case was not run in Icarus or on the netlist. It covers the counts of
the unit bench misses, but not a lock detector that reports the loss after
the outputs have moved.

Full request queue
~~~~~~~~~~~~~~~~~~

The read throttle of the bridge keeps the request queue from filling, so no
host sequence can reach a full queue. ``queue_full_soft_reset`` forces
``rx_room`` of ``packet_receiver`` high to get there. After bring-up, 40 us
after a fire, it holds the engine domain in reset through a loss of PLL B
lock and sends 18 reads of ``IMG_COLS`` back to back, then a ``SOFT_RESET``
write of bit 1 (transmit). The write goes out as raw words, because the host
model must not expect a response to it. The first read waits for its
time-out in the master, the second waits in the head register and the next
16 fill the queue, so the write is the only request dropped. PLL B then locks
again and the reads drain. The case passes when:

* exactly one request meets the full queue,
* ``soft_reset_pulse`` stays 0, before and after the queue drains,
* all 18 reads are answered with status 0 or 1,
* ``STATUS`` bit 3 is set,
* the front ends have not been reset and the multiplexer not cleared since
  the burst, as a transmit reset would do.

The case ends there without imaging again, because the engine reset returns
the engine registers to their defaults. It covers 462 us of simulated time.

.. list-table::
   :header-rows: 1

   * - RTL
     - Checks passed
     - Failed
   * - ``packet_receiver`` of ``394a582``
     - 13
     - 4: a soft reset pulse before and after the drain, ``STATUS`` 0x02 without bit 3, and the front-end reset and multiplexer clear of a transmit reset
   * - with the pulse taken only for a queued write
     - 17
     - 0

Output skid
~~~~~~~~~~~

No top-level case adds a sequence for the skid registers of
``frame_output``. The writer holds back only the first pixel of a group, so
the skid can hold pixels of two frames only in the cycle in which the last
pixel of one frame leaves and the first pixel of the next enters (see
:doc:`output`). The assertion ``pixel_frame_kept`` checks every pixel in
every bench that contains ``frame_output``, and the message ``skid_frame_start`` marks that cycle. The
output unit bench, which sends frames back to back, prints it four times
with the assertion silent. None of the top-level cases ``reduced``,
``host_stall``, ``registers``, ``abandon_reads``, ``cine_freeze_read``,
``resets_memory`` and ``queue_full_soft_reset`` printed it, because in them
the memory block never sent a frame right behind the one before.

Register access and domain resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``regbus_reset_conditioning`` and ``regbus_reset_memory`` cases reset one domain alone while a register
write with a side effect is in flight, and check the rule of the interface
(Register access and a domain reset) that a write acts once and is never
repeated. The write is ``FE_TRAIN`` = 0x2 (retrain front end 1) in the
conditioning domain and ``CINE_CONTROL`` = 0x2 (abandon the frame being
recorded) in the memory domain. The conditioning writes start 20 us into a
window, and the memory writes while a frame is copied into the cine loop.

Each reset is placed on an edge of the domain clock, counted from the rise
of the domain's ``m_req`` at its crossing. The case first sends a write
that changes nothing (``WINDOW_DELAY`` or ``LOG_OFFSET`` with its current
value) and measures the edge at which the register logic takes it and the
first edge at which ``m_req`` is low again. It then sends the side-effect
write once for every reset position from two edges before the take to one
edge after ``m_req`` falls, beginning with a reset 1 ns after the edge of
the take. A write is counted as taken at every domain edge that sees
``rb_valid`` and ``rb_write`` high with its address. The crossing and the
register logic are reset together and at once, so a strobe that the reset
cuts is never counted. Each position must give exactly one take and status
0, because a reset this short ends far inside the time-out.

A last position holds the reset from 1 ns after the take until the write has
timed out, and then sends a second write to the same register (``FE_TRAIN``
= 0x4 or ``CINE_CONTROL`` = 0) while the domain is still in reset, which is
released 2 us later. The first write must end with status 1 and the second
with status 0, and the register logic must take exactly two writes, the
first and then the second with their own data. A second write that the
crossing answered in place of the cut one would show as a missing take.

The reset is made as in the bridge and safety cases, by setting the
domain's ``reset_sync`` chain in ``clock_reset`` to all ones for 20 domain
cycles. The conditioning case sets the capture chain as well, as
``SOFT_RESET`` bit 0 does, and the memory case calls ``controller_reset``
of both SDRAM models first. The reset then rises at once and falls on the
third domain edge after the release, as a soft reset does.

Then each case holds its domain in reset until a request waits at the
crossing, so that the access comes in the first cycle that the crossing can
deliver. The crossing leaves reset on the second domain edge after the
synchronizer output falls and takes the waiting access on its fourth edge
after that (Specification, Register accesses across a reset). The access
must therefore reach the register logic in cycle 6 of
``reset_access_cycles``, which counts from the synchronizer output. The
other reset cases only require the access to arrive.

.. list-table::
   :header-rows: 1

   * - Case
     - First access after a reset
     - Expected
   * - ``regbus_reset_conditioning``
     - read of ``WINDOW_DELAY`` after a write of 5, then a write of 3
     - 0 with status 0, then 3 on a read back
   * - ``regbus_reset_memory``
     - read of ``CINE_FRAMES`` after a write of 2, then a write of 5
     - 60 with status 0, then 5 on a read back
   * - ``regbus_reset_transmit``
     - read of ``EVENTS_PER_FRAME`` after a write of 1, then a write of a ``TX_DELAY`` entry, both in cycle 8 because the transmit crossing leaves reset one edge later and its access passes one more register
     - 16 with status 0, then the written value on a read back

At the end the conditioning case waits for a compared frame and reads
``FE_STATUS`` with every front end aligned, unflagged and not pending. The
memory case reads ``CINE_CONTROL`` = 0 and ``CINE_STATUS`` of an empty
frozen loop after the writes, records a frame into slot 0 again, freezes the
loop, reads and compares record 0, and waits for a compared frame.

Note that neither side effect acting twice can be seen at the pins, because
the domain reset sets every front end pending and empties the cine loop.
The take count at the crossing is therefore the check.

Both cases were run with ``make sim-case-NAME SIM_JOBS=2`` in Verilator
5.046, two cases at a time, on the RTL of ``394a582`` (a crossing without the
done marker) and on that of ``80f487b`` (the done marker and the payload
shown at the raise of ``m_req``). The runs on ``394a582`` were made before
the time-out position was added.

.. list-table::
   :header-rows: 1

   * - RTL
     - Case
     - Checks passed
     - Failed
     - Simulated
     - Wall time
   * - ``394a582``
     - ``regbus_reset_conditioning``
     - 69
     - 2
     - 1.45 ms
     - 90 s
   * - ``394a582``
     - ``regbus_reset_memory``
     - 147
     - 2
     - 2.84 ms
     - 170 s
   * - ``80f487b``
     - ``regbus_reset_conditioning``
     - 68
     - 0
     - 1.44 ms
     - 96 s
   * - ``80f487b``
     - ``regbus_reset_memory``
     - 150
     - 0
     - 2.86 ms
     - 173 s

In both domains the register logic took the write at edge 5 of the request,
and ``m_req`` was low from edge 10 (conditioning) or 11 (memory). On
``394a582`` the write was taken twice with the reset 1 ns after the edge of
the take and one edge later. The second take came at edge 33 or 34, the
fourth edge after the crossing left reset, and the write was answered with
status 0::

    check: FAIL register: write of 0x1005 = 0x00000002 with the conditioning reset just after the edge of the take: taken 2 times, first at edge 5, answered with status 0 (once with status 0 expected)
    check: FAIL register: write of 0x4001 = 0x00000002 with the memory reset just after the edge of the take: taken 2 times, first at edge 5, answered with status 0 (once with status 0 expected)

A reset from two edges after the take onward gave one take on that RTL as
well, because the acknowledge had already reached the bridge side of the
crossing. The window of the fault is therefore two domain edges wide, and a
reset placed by time from the host would seldom hit it. On ``80f487b`` every
position gave one take with status 0, the time-out position gave status 1
and then two takes in order, and the first access after a reset came in
cycle 6 on both RTLs.

Results of the safety and reset cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases were run one at a time from the binary of ``make sim-build`` in
Verilator 5.046, on the working tree of commit ``880d601`` while other
blocks were being changed, with about 14 jobs running on the 15 cores.
``safety_heartbeat`` ran on a copy of ``beamformer_top`` and ``tb_top`` that
passes ``HEARTBEAT_LIMIT`` = 2,000 to the safety block, with about 45 jobs
running.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks passed
     - Failed
     - Wall time
   * - ``safety_reset``
     - 58
     - 0
     - 115 s
   * - ``safety_clock``
     - 79
     - 0
     - 129 s
   * - ``safety_lock``
     - 70
     - 0
     - 122 s
   * - ``safety_heartbeat``
     - 109
     - 0 (off 2,003 cycles, 826.8 us after the last heartbeat)
     - 280 s
   * - ``resets_safety``
     - 73
     - 0
     - 130 s
   * - ``resets_bridge``
     - 74
     - 0
     - 75 s
   * - ``registers``
     - 102
     - 0
     - 158 s

``resets_bridge`` failed on the register crossing before its busy flag was
added: the safety crossing was still serving a queued write when the bridge
reset came, and the master took that write's answer (0 with status 0) for
its first ``SAFETY_STATUS`` read. With the busy flag the reads wait for the
cut write to finish and are answered about 4.1 us after the reset ends (see
:doc:`bridge`).

Every check of these cases was run against faults planted in copies of the
RTL, each copy holding several faults. A check failed for each fault below.

.. list-table::
   :header-rows: 1

   * - Fault in a copy
     - Failed check
   * - transmit clock limit 40 instead of 16 (``safety``)
     - ``safety_clock``, pulsers off within 9.7 us and 20 oscillator edges
   * - heartbeat cause 4 cycles late (``safety``)
     - ``safety_heartbeat``, force-off 2,007 cycles after the last heartbeat
   * - safety reset does not set the reset latch (``safety``)
     - ``resets_safety``, first access reads 0x42
   * - a heartbeat arms (``safety``)
     - events without pulses until ``ARM``, in four cases
   * - enable register loaded straight from the release (``safety``)
     - ``safety_clock``, ``resets_safety``, enable one edge after the arm
   * - transmit reset not passed to the safety block (``beamformer_top``)
     - ``safety_reset``, pulsers off within 20 ns and ``SAFETY_STATUS`` 0x12
   * - channel 5 one step late (``pulser_outputs``)
     - ``check_fire_delays`` and ``pulser`` in every case
   * - a third request flop (``regbus_cdc``)
     - ``resets_safety``, first access in cycle 5
   * - a time-out while waiting for a low acknowledge not counted (``register_master``)
     - ``safety_clock``, ``TIMEOUTS``
   * - ``OUTPUT_ENABLE`` not reset (``register_master``)
     - ``resets_bridge``, first reads and no frame while ``OUTPUT_ENABLE`` is 0
   * - status packets never pending (``register_master``)
     - ``registers``, status packets
   * - domain 5 not refused (``packet_receiver``)
     - ``registers``, status 2 from unknown domains
   * - a bridge reset toggles ``heartbeat_toggle`` (``packet_receiver``)
     - ``resets_bridge``, toggles unchanged
   * - address bits 11:8 ignored (``engine_registers``)
     - ``registers``, values after the ignored writes
   * - a write of 0 to ``EVENTS_PER_FRAME`` stored as 0, ``RUN`` = 0 does not stop (``transmit``)
     - ``registers``, the limit, no fire for 400 us and ``EVENT_COUNT``
   * - handovers dropped in an engine reset not counted (``frontend``)
     - ``safety_lock``, ``EVENTS_LOST``

Some checks were not seen to fail. A lock latch set only on a clock edge
passed ``safety_lock``, because the domain reset of the same PLL forces the
pulsers off at once. An arm accepted while the transmit clock was stopped
passed the refused-arm check, because the clock cause is set again on the
next edge and the pins never change. Two faults of the bridge bus (leaving
reset in the drive state, and the sampled ``bridge_rxf_n`` reset low) gave
the same pins in cycles 1 to 8, so the restart check, the release of the
strobes at the reset and the time-out of the stuck acknowledge itself have no
failing run.

Protocol counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~

The Accumulation Protocol document lists its counterexamples and scenarios.
The table shows the case that runs each one. The engine needs about 11 us to
start an event even on a tiny image, and events are at least 141 us apart, so
the exact interleavings of the traces cannot be produced from the pins. The
cases run the image shapes and resets of the traces at the nearest point the
testbench can reach and compare the results bit for bit.

.. list-table::
   :header-rows: 1

   * - Trace or scenario
     - Case
   * - Output takes a frame whose last write still waits
     - ``small_boundary``, ``small_padding`` (the output reads each frame right after its completion)
   * - Abandon right after a completion, reads in flight at an abandon, write granted in the cycle of the abandon
     - ``abandon_reads``, ``resets_engine``
   * - Read overtakes write at an event boundary
     - ``small_boundary``
   * - Last pixel in the adder stage, an image of 8 more than a multiple of 16 pixels
     - ``small_padding``
   * - Frame dropped for lack of a buffer, host that stops reading
     - ``host_stall``
   * - Memory reset with commands in the controller
     - ``resets_memory``
   * - Engine reset inside an event
     - ``resets_engine``, ``abandon_reads``
   * - Transmit restart that sends event 0 in the middle of a frame
     - ``resets_transmit``, ``separate_resets``

Curved geometry cases
~~~~~~~~~~~~~~~~~~~~~

Three curved cases change the geometry while imaging, and they name the
vectors they change to with ``+next_vectors``. These must have the image size,
the events and the frame length of the first vectors, or the case ends at
once. The case clears ``RUN`` and waits until the last fired event has left
the engine and 180 us have passed since its fire. The testbench sees both,
so it does not wait the 10 ms of the user guide (Interface, Programming a
convex probe). It then writes the new registers in the order of the user
guide and sets ``RUN``:

1. the start table, four words per entry with field 3 last,
2. ``GEOM_LAST`` and ``GEOM_RHO``,
3. the event table, ``TX_DELAY``, ``MUX_PATTERN`` and the other registers of
   ``regs.txt`` except ``RUN``,
4. the image registers (0x3000 to 0x3007),
5. ``GEOM_MODE``.

A linear ``regs.txt`` has no table, ``GEOM_LAST`` or ``GEOM_RHO`` writes, so
a change to a linear probe sends steps 3 to 5 with ``GEOM_MODE`` = 0. Every
event decided after the change takes its window data from the new vectors
and is compared with them, and a frame is compared with the vectors of its
events.

With ``RUN`` cleared, the sequencer prepares the next event after the window
of the last one and then stops. It prepares that event again when ``RUN`` is
set (Transmit block, Registers), so the first event after the change fires
with the new ``TX_DELAY`` and ``MUX_PATTERN`` rows, and the ``pulser`` and
``multiplexer`` checks expect them.

Every curved case except ``curved_cine`` fails a frame packet or a completed
image whose events did not all reach the pixel FIFO from one set of vectors,
and any frame that the case stopped or cut. The other cases leave such a
frame uncompared.

``curved_frame`` counts the scheduling decisions of the engine control
(``decide``, one in every 8 cycles) while ``control.state`` is ``RUN``, and
those that schedule no row (``schedule_row`` low), through references into
``dut.beamformer_engine.control``. Note that these references make every
case depend on those three names. Host stalls do not hold ``px_free`` down,
because the accumulator drops a frame rather than wait for the output, and
the pixel FIFO of 1,024 words holds nearly a whole event of a 16 x 64 image.
The case therefore forces ``px_free`` to 0 in bursts. A lower ``px_free`` is
still a valid credit, so the images must not change. Only the decisions
inside a hold count for the check, because a curved group of fewer than
about 80 rows also waits for its start values.

``curved_sources`` has five events. Event 4 places its virtual source above
the arc (``ZV`` = 10,490 against ``GEOM_RHO`` = 10,390), so every lane of it
has weight 0. Its partial file must be zero in every pixel, and the event must
give zero pixels in both compared frames.

``curved_engine_reset`` resets the engine three times. The first reset comes
5 us into the pixels of event 0 and the second between events 0 and 1 of a
frame, both with ``RUN`` set, as a lost PLL B lock would. After each, the
image registers must read their reset values and ``GEOM_MODE``, ``GEOM_RHO``
and ``GEOM_LAST`` the values of ``regs.txt``. The host writes only the image
registers again, so a pass-over that follows comes from the reset alone.
Event 1 of the frame must be handed over after the reset has ended and must
never reach the pixel FIFO, the frame must never reach the host, and the next
frame must compare. Note that ``curved_reduced`` writes ``GEOM_RHO`` =
10,390, its value after configuration, so here only the ``GEOM_MODE`` and
``GEOM_LAST`` checks tell a kept value from a reset one. The engine unit
bench covers ``GEOM_RHO``.

The third reset follows finding 35 of :doc:`design_review`. With ``RUN``
cleared and the last event out of the engine, the start entry that the most
weighted lanes of event 0 read (entry 3, 660 lanes, counted from
``delay_e0.hex``) is stored with every field 97 too large. Fields 0 to 2 of
its right values follow, then the engine reset, and field 3 is written as the
first access after the reset. The image registers and ``GEOM_MODE`` are
written as the user guide asks after an engine reset, and ``RUN`` is set.
The first frame packet after the stop must compare with the vectors, which
it can only if field 3 stored the entry from the fields held across the
reset.

The seven curved cases were run on the curved RTL with ``make sim-ci
SIM_CI_CASES="..." SIM_JOBS=4``, 445 s after the build.

.. list-table::
   :header-rows: 1

   * - Case
     - Passed
     - Failed
     - Observed
   * - ``curved_frame``
     - 52
     - 0
     - 389 of the 578 decisions without a row (of 1,090) fell inside the 47 holds of ``px_free``, and both frames compared
   * - ``curved_sources``
     - 102
     - 0
     - five virtual-source depths, and event 4 zero in both frames
   * - ``curved_restart``
     - 90
     - 0
     - event 1 of the stopped frame 2 was passed over, and frame 3 was the first packet after frame 1, compared with ``curved_reduced``
   * - ``curved_depth_change``
     - 75
     - 0
     - the frame after the change matched the vectors of the new depth step
   * - ``curved_to_linear``
     - 76
     - 0
     - ``GEOM_MODE`` = 0 was answered at pixel 125 of the last curved event, frame 1 compared curved and frame 2 linear
   * - ``curved_engine_reset``
     - 187
     - 0
     - the passed-over events were handed over 275.6 and 262.0 us after their resets, and field 3 reached the engine 6 cycles after its reset
   * - ``curved_cine``
     - 212
     - 0
     - every record of the frame compared at the host and in the SDRAM models

The first run of ``curved_restart`` and ``curved_to_linear`` with the new
order of writes failed one ``pulser`` check each, while the checks still
expected the old transmit tables for the first event after the change. Its
pulses followed the new ``TX_DELAY`` (29 of 32 channels off the old rows),
which is what the Transmit block document gives, and the checks were changed
to expect it.

Each new check was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Failed checks
   * - RTL copy whose held table fields are cleared by the engine reset, and whose engine does not pass over after a curved reset
     - ``curved_engine_reset``
     - both pass-over checks (event 1 reached the pixel FIFO), the frame packet and image of frame 5, and both events of frame 8 after the entry written across the reset (322 of 1,024 partials wrong in each), 8 checks and 95 frame errors
   * - RTL copy whose ``GEOM`` registers take the domain reset
     - ``curved_engine_reset``
     - ``GEOM_MODE`` and ``GEOM_LAST`` kept through the reset (0 and 511 read), and every frame after the first reset, 27 checks and 832 errors
   * - Testbench copy that holds PLL B unlocked for 15 us in place of the soft reset between fields 2 and 3
     - ``curved_engine_reset``
     - field 3 answered with status 1 after the bridge time-out, and frame 8, which read the entry of wrong values (398 and 404 of 1,024 partials wrong)
   * - ``curved_reduced`` vectors with the start table written as 0
     - ``curved_engine_reset``
     - the choice of an entry for the reset between fields 2 and 3 (entry 0), and every frame
   * - ``curved_sources`` vectors with one word of ``partial_e4.hex`` not zero
     - ``curved_sources``
     - the vector check of event 4, the pixel checks of event 4 in both frames and the zero-pixel check, 4 checks

The engine unit bench was run on six copies of the RTL, each with one planted
bug, in the way of ``make unit-planted``.

.. list-table::
   :header-rows: 1

   * - Bug in a copy of the source
     - Result
   * - ``engine_registers.sv``, ``GEOM`` registers reset by the domain reset
     - 507 passed, 44 failed, first the reset check after 1, 12,345 and 300 were written (0, 10,390 and 511 read)
   * - ``engine_registers.sv``, held table fields cleared by the domain reset
     - 541 passed, 10 failed, all of them in the frame after the entry written across the reset (322 of 1,024 partials wrong in each event)
   * - ``engine_registers.sv``, pass-over after a ``GEOM_MODE`` write only
     - 541 passed, 10 failed, first event 1 after the ``GEOM_RHO`` write (1,025 pixel FIFO words), then the same after ``GEOM_LAST``, field 0 and the whole entry
   * - ``engine_control.sv``, no pass-over after a curved reset
     - 548 passed, 3 failed, first event 1 after the curved reset (1,025 words)
   * - ``engine_control.sv``, pass-over after a linear reset too
     - 341 passed, 1 failed, a time-out of ``reduced`` after the reset, whose event 1 never gave its pixels
   * - ``engine_control.sv``, no pass-over at all
     - 534 passed, 17 failed, among them every pass-over check (the geometry change, each of the five writes and the curved reset, 1,025 words each)

A copy of ``curved_sources`` with one weighted lane in ``delay_e4.hex``
failed the check of weighted lanes above ``GEOM_RHO`` and the weight compare
of event 4 in every run of that configuration (12 checks). A copy of
``curved_reduced`` with the start table written as 0 failed the choice of an
entry for the reset between fields 2 and 3 (entry 0 with ``R0`` = 0).

The whole CI list of 51 cases then passed on the same build (``make sim-ci``
with ``SIM_JOBS=4``, 2,276 s), so the linear cases, which share the pulser and
multiplexer checks changed here, are unaffected. ``full_curved_cine`` was
not run, and the curved cases were not run on the
netlist or with coverage.

Four-state smoke run
~~~~~~~~~~~~~~~~~~~~

``tb_smoke`` runs ``beamformer_top`` alone in Icarus with the reference and
bridge clocks running, the bit clocks running with data low and the host
idle. From 10 us to 60 us it samples every 50 ns the outputs below and fails
if any bit is unknown or high impedance, or if any pulser control or the
pulser enable is high. It takes about 50 s.

.. list-table::
   :header-rows: 1

   * - Outputs checked
   * - ``sdram_a_clk``, ``sdram_b_clk``
   * - ``sdram_{a,b}_cke``, ``_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``, ``_ba``, ``_addr``, ``_dqm``
   * - ``bridge_wr_n``, ``bridge_rd_n``, ``bridge_oe_n``
   * - ``pulser_ctrl``, ``pulser_enable``
   * - ``fe_spi_sclk``, ``fe_spi_mosi``, ``fe_spi_cs_n``, ``fe_reset_n``
   * - ``mux_spi_sclk``, ``mux_spi_mosi``, ``mux_spi_le``, ``mux_clr``
   * - ``status_led``

The data buses ``sdram_a_dq``, ``sdram_b_dq`` and ``bridge_data`` may float
and are not checked.

Netlist smoke run
~~~~~~~~~~~~~~~~~

``make sim-netlist`` writes the JSON netlist of ``make synth`` as Verilog and
builds ``tb_top`` with ``TB_NETLIST`` defined, Yosys's ``simcells.v`` and
ECP5 ``cells_sim.v`` and the models of ``sim/ecp5/``. ``trellis_io.v`` comes
first and replaces the I/O cell of ``cells_sim``. On the netlist the testbench
sees only the pins. It takes the common delay from the largest ``FE_SLOT``
delay, writes ``WINDOW_DELAY`` = 2 so that the window samples can still be
placed after the fire, finds each fire from the first pulse (the channel with
the smallest delay rises on the fire edge) and compares one frame packet. The
build takes about 9 minutes, and the run about 1 ms of simulated time per
minute.

Results of the cases
~~~~~~~~~~~~~~~~~~~~

The cases were run in Verilator 5.046 on the RTL as it stood when this
section was written, with 15 cases at a time. The build takes about 2.5
minutes and the CI list about 3 minutes more.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - CI list, committed models, drift as above
     - 2 of 21 cases pass, the two without drift (``slot_wrap``, ``slot_margin``). In the others no front end ever trains. ``fe_model`` skips a whole word whenever its phase moves between two words, because it rounds the delay to the next word start and then drops any word that starts before the current time. A copy of the model that keeps a word starting less than half a word in the past, and never waits a negative delay, streams without gaps.
   * - CI list, that copy of ``fe_model``, drift as above
     - 20 of 21 cases pass. ``front_end_skew`` fails one ``handover`` check (below).
   * - CI list, committed models, ``SIM_ARGS="+drift0=0 +drift1=0 +drift2=0 +drift3=0"``
     - 19 of 21 cases pass. ``front_end_skew`` fails the ``handover`` check and, after its conditioning reset, never compares a frame again. ``front_end_skew_late`` fails in every window (below).
   * - ``resets``
     - passes with the copy of ``fe_model``
   * - ``full``
     - passes with the copy of ``fe_model`` (142 checks). The frame period is 33.3328 ms (30.0005 frames/s) with no event held back, the frame reaches the host 2.19 ms after the last fire of its frame, and the 36 ms of simulated time take about 20 minutes.
   * - ``cine_wrap``, ``cine_freeze_read``, ``cine_host_stall``, ``cine_reset_write``, ``cine_reset_read``, ``cine_reset_engine``, ``cine_resume``
     - all seven pass, with 104 to 223 checks each and 118 to 216 s of CPU time each. A record read takes about 1.05 ms at the host with the board's stalls (about 125 MB/s) and 2.2 ms under the stalls of ``cine_host_stall``, so that case sets the host time-out to 6 ms.
   * - ``cine_abandon``, ``cine_restart``
     - ``make sim CASE=<name> BUILD=build/h13 SIM_JOBS=4``, built on 238f25e with the cine writer changes that followed it. ``cine_abandon`` passes (194 checks). ``CINE_STATUS`` read 0x3C01_0002 0.42 us after the write of 0x2, and the loop did not freeze in the 400 us before it. ``cine_restart`` passes all of its 338 checks, with both slots read back bit-exact, but fails on one host error (``frame order: frame 0 after frame 1``). The host model treats the frame number that a transmit reset starts again at 0 as out of order, so the case stays failing until that model accepts the restart. Each case takes about 6 minutes when the two are run together.
   * - ``full_cine``
     - three recorded frames of 33.3328 ms each with no event held back, every cine copy and both full-size reads bit-exact, and 433 to 441 MB/s of memory traffic per frame, 44 % busy (see the record of the full-size runs). Its three period checks failed in that run because the case read the fire times in the time step of the fire, which the case now avoids.
   * - ``sim-icarus``
     - does not build. Icarus 13 rejects the packed-array ``localparam`` ``DOMAIN_CODE`` of ``beamformer_top``. With that one parameter written as a 20-bit vector in a copy, the run passed (11 passed, 0 failed) in 50 s, and a copy with ``status_led`` tied to an unknown bit failed it.
   * - ``sim-netlist``
     - fails. On the netlist of ``make synth`` (build about 9 minutes, run about 1.5 minutes, committed models without drift) start-up, training and arming pass and the events fire, but every multiplexer pattern reads as zero and the SDRAM sees no access other than refresh, so no frame arrives (5 passed, 1 failed). The cause, in the netlist or in the simulation models of its block RAMs, has not been found.

Three faults of the RTL show in the skew cases.

* The capture control sets ``fe_flagged`` for a front end whose retrain
  starts in the cycle after ``check_done``, and the frontend takes the flags
  in exactly that cycle. An ``FE_TRAIN`` written after a good window therefore
  gives that window's front end zero weight, against the Capture Array
  document (Flags and status), which promises the check result in the cycle
  of ``check_done`` and the one after it.
* The common slot must leave one unbroken run of free slots. After the
  conditioning reset, with phases 1.5, 4.0, 7.0 and 9.5 ns and no drift, front
  ends 0 and 1 measured slot 2 and front ends 2 and 3 slot 0 (different
  bitslips give different gearing latencies). The free slots 1 and 3 form two
  runs, so front ends 2 and 3 stay flagged in every later event, although all
  four fit in three slots. The Capture Array document states that transitions
  inside 16.7 ns always keep every front end.
* In ``front_end_skew_late`` with the committed front-end model, front end 3
  measured its transitions two slots before front ends 1 and 2 although it is
  16.5 ns later, and the capture took its previous sample without flagging it,
  so every window holds two different samples and 24,510 of its 32,768 words
  differ from the vectors. With the corrected copy of the
  model the divider started in another phase, front end 3 was either in the
  set with the right sample or flagged, and the case passed. The Capture
  Array document does not promise a flag for a front end 16.7 to 25 ns late
  unless the transitions fill all four slots.

The checks were shown to fail on bad input. A copy of the reduced vectors
with one word changed in each of ``cond_e0.hex``, ``partial_e1.hex``,
``accum.hex`` and ``frame.hex`` failed exactly the line-store check of every
event 0, the pixel check of every event 1 and every image and frame check, each
with one mismatch, and the binary exited with 1. A missing vector directory,
an unknown case and a run past its time limit also ended with exit 1.
A copy with one data word changed in ``cine_e0.hex`` and the last-event bit
cleared in ``cine_e1.hex`` failed, in ``cine_freeze_read``, exactly the
``cine copy`` checks of both copies of event 0, the ``cine read`` checks of
both records read and the ``cine memory`` checks of the two records of
event 0, and the binary exited with 1.
Without board delays in the SDRAM models every image check failed, and with
drifts of 10 to 25 ps/us and no drift allowance the slot-margin check failed
by up to 0.13 ns.
