// Transmit cases

  // settings of these cases, 1 if the case is one of them
  function automatic bit configure_transmit_case();
`ifdef TB_NETLIST
    return 1'b0;
`else
    case (case_name)
      "pattern_relock": begin
        disruptive = 1;
        time_limit_us = 3500.0;
      end
      "run_restart_mux": begin
        run_bits = 2'b11;
        period_override = 0;
        time_limit_us = 3000.0;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
`endif
  endfunction

`ifndef TB_NETLIST

  // ------------------------------------------------------------------
  // pattern edges, transmit reset and pulser activity around a relock

  real tx_reset_rise = -1.0;
  real relock_lost_time = -1.0;
  int  relock_pulses;
  int  relock_starts;

  always @(posedge dut.tx_rst)
    tx_reset_rise = $realtime;

  always @(pulser_ctrl)
    if (relock_lost_time >= 0.0 && pulser_ctrl != '0)
      relock_pulses++;

  always @(dut.event_start_toggle)
    if (relock_lost_time >= 0.0)
      relock_starts++;

  // distance of a time from the pattern grid of a reference edge, 0 to 100 ns
  function automatic real pattern_position(real at, real reference);
    real position;
    position = at - reference - 3.0 * REF_PERIOD * $floor((at - reference) / (3.0 * REF_PERIOD));
    if (position > 3.0 * REF_PERIOD - 2.0)
      position = position - 3.0 * REF_PERIOD;
    return position;
  endfunction

  // state of the transmit domain at the first edge of the moved pattern
  real  moved_edge_time;
  int   stale_edges;
  logic moved_reset, moved_locked, moved_force_off, moved_enable;
  logic [4:0]  moved_clear;
  logic [63:0] moved_controls;

  task automatic watch_moved_edge(real lost_time, real reference, real position);
    stale_edges = 0;
    forever begin
      @(posedge dut.clocks.pattern_clk);
      if (near(pattern_position($realtime, reference) + 1000.0, position + 1000.0))
        break;
      stale_edges++;
    end
    moved_edge_time = $realtime;
    moved_reset = dut.tx_rst;
    moved_locked = dut.event_sequencer.pattern_locked;
    moved_force_off = dut.pulser_force_off;
    moved_clear = dut.event_sequencer.pulsers.clear;
    moved_enable = pulser_enable;
    moved_controls = pulser_ctrl;
    note("tb", 1, $sformatf("first moved pattern edge %0.3f ns after the loss of lock", (moved_edge_time - lost_time) / 1000.0));
  endtask

  // ------------------------------------------------------------------
  // one relock that moves the pattern edge to a count of the old pattern

  task automatic relock_to_count(int count, bit run_unlocked, inout real shift_vco);
    int  decided, k;
    real decide_time, reference, lost_time, expected_position;
    string mode;

    mode = run_unlocked ? "clocks running while unlocked" : "clocks stopped while unlocked";

    // take an event just decided, armed and between pulses
    decided = fired.size();
    wait (fired.size() > decided);
    k = fired.size() - 1;
    decide_time = fired[k].decide_time;
    reference = pattern_edge_time;
    dut.clocks.pll_a.run_unlocked = run_unlocked;
    check("case", pulser_enable === 1'b1 && pulser_ctrl === '0 && fired[k].state == DECIDED,
          $sformatf("count %0d: event %0d frame %0d decided with the pulsers armed and between pulses",
                    count, fired[k].index, fired[k].frame));

    // lose lock half a cycle before the count where the moved edge lands
    lost_time = decide_time + (real'(count) - 0.5) * TX_PERIOD;
    if (lost_time > $realtime)
      #(lost_time - $realtime);
    shift_vco += 3.0 * real'(count);
    dut.clocks.pll_a.relock_shift[0] = shift_vco;
    dut.clocks.pll_a.relock_shift[2] = shift_vco;
    relock_pulses = 0;
    relock_starts = 0;
    relock_lost_time = $realtime;
    note("tb", 0, $sformatf("PLL A loses lock at pattern count %0.1f of event %0d frame %0d, the 120 and 10 MHz outputs move %0d transmit cycles, %s",
                            real'(count) - 0.5, fired[k].index, fired[k].frame, count, mode));
    moved_edge_time = -1.0;
    expected_position = real'(count) * TX_PERIOD;
    fork
      watch_moved_edge(lost_time, reference, expected_position);
    join_none
    dut.clocks.pll_a.force_unlock = 1'b1;
    check_off_within("the loss of PLL A lock", "Safety block, Asynchronous paths", lost_time, 20.0);
    #1us;
    dut.clocks.pll_a.force_unlock = 1'b0;
    wait (dut.pll_lock_a === 1'b1 && dut.tx_rst === 1'b0);
    dut.clocks.pll_a.run_unlocked = 1'b0;
    note("tb", 0, "PLL A locked again");

    // the decided event is dropped by the transmit reset
    foreach (fired[i])
      if (fired[i].state == DECIDED) begin
        fired[i].state = LOST;
        note("event", 1, $sformatf("event %0d frame %0d decided before the loss of lock, dropped", fired[i].index,
                                   fired[i].frame));
      end

    // check the state at the first moved edge
    wait (moved_edge_time > lost_time);
    check("case", moved_reset === 1'b1 || (tx_reset_rise >= lost_time && tx_reset_rise <= moved_edge_time),
          $sformatf("count %0d: transmit reset rose %0.3f ns after the loss of lock, first moved edge after %0.3f ns",
                    count, (tx_reset_rise - lost_time) / 1000.0, (moved_edge_time - lost_time) / 1000.0));
    check("case", moved_locked === 1'b0 && moved_force_off === 1'b1 && moved_clear === '1
          && moved_enable === 1'b0 && moved_controls === '0,
          $sformatf("count %0d: at the first moved edge pattern_locked %b, force-off %b, pulser clear %b, enable %b, controls %h",
                    count, moved_locked, moved_force_off, moved_clear, moved_enable, moved_controls));
    check("case", stale_edges == 0 && moved_edge_time - lost_time < (run_unlocked ? TX_PERIOD : 4.0e6),
          $sformatf("count %0d: moved edge %0.3f ns after an old pattern edge and %0.3f ns after the loss, %0d old edges before it",
                    count, expected_position / 1000.0, (moved_edge_time - lost_time) / 1000.0, stale_edges));
    reference = moved_edge_time;

    // recover as the host does after a relock, and check silence until the arm
    new_sample_labels("a PLL A relock");
    send_registers(1);
    train_front_ends(budget_mask);
    check("safety", relock_pulses == 0 && relock_starts == 0 && pulser_ctrl === '0 && pulser_enable === 1'b0,
          $sformatf("count %0d: %0d pulser control changes and %0d event starts between the loss of lock and the arm",
                    count, relock_pulses, relock_starts));
    relock_lost_time = -1.0;
    arm_pulsers();
    start_imaging();

    // the next fire is at count 0 of the moved pattern, with exact pulses
    check_next_fire_delays();
    k = fired.size() - 1;
    check("case", near(pattern_position(fired[k].fire_time, reference) + 1000.0, 1000.0),
          $sformatf("count %0d: event %0d frame %0d fired %0.3f ns from the moved pattern edge", count,
                    fired[k].index, fired[k].frame, pattern_position(fired[k].fire_time, reference) / 1000.0));
  endtask

  // PLL A relocks with its 120 MHz and 10 MHz outputs moved against the
  // 160 MHz output, to each count that the transmit unit bench lists.
  task automatic pattern_relock_case();
    int  counts [5] = '{9, 10, 13, 14, 15};
    real shift_vco;
    shift_vco = 0.0;
    bring_up();
    foreach (counts[i])
      relock_to_count(counts[i], i % 2 == 1, shift_vco);
    wait_frames(1);
  endtask

  // ------------------------------------------------------------------
  // multiplexer frames and RUN writes

  real mux_first_bit = -1.0;
  real mux_shift_span = -1.0;
  real mux_latch_fall = -1.0;
  int  mux_frame_bits;

  always @(posedge mux_spi_sclk) begin
    if (mux_frame_bits == 0)
      mux_first_bit = $realtime;
    mux_frame_bits++;
  end

  always @(posedge mux_spi_le) begin
    if (mux_frame_bits == 128)
      mux_shift_span = $realtime - mux_first_bit;
    mux_frame_bits = 0;
  end

  always @(negedge mux_spi_le)
    mux_latch_fall = $realtime;

  always @(posedge mux_clr)
    mux_frame_bits = 0;

  // edge at which the transmit register logic sees a RUN write
  real         run_write_seen = -1.0;
  logic [31:0] run_write_value;

  always @(posedge dut.tx_clk)
    if (dut.rb_valid[1] === 1'b1 && dut.rb_write[1] === 1'b1 && dut.rb_addr[1] == RUN_ADDRESS) begin
      run_write_seen = $realtime;
      run_write_value = dut.rb_wdata[1];
    end

  // first multiplexer bit after a time
  task automatic wait_mux_bit(real after, output real bit_time);
    wait (mux_first_bit > after);
    bit_time = mux_first_bit;
    note("tb", 0, $sformatf("first multiplexer bit %0.3f us after the latest fire", (bit_time - last_fire_time) / 1.0e6));
  endtask

  // ------------------------------------------------------------------
  // table changes while RUN is 0

  // Open every second closed switch of a word, or close one element of a
  // channel that the other words leave open, so the pattern still closes at
  // most one element per channel.
  function automatic logic [31:0] changed_word(int k, int w);
    logic [31:0] old, used;
    bit skip;
    old = register_of(16'(16'h2400 + 4 * k + w), 32'h0);
    if (old != '0) begin
      skip = 1;
      for (int b = 0; b < 32; b++)
        if (old[b]) begin
          if (skip)
            old[b] = 1'b0;
          skip = !skip;
        end
      return old;
    end
    used = '0;
    for (int other = 0; other < 4; other++)
      if (other != w)
        used |= register_of(16'(16'h2400 + 4 * k + other), 32'h0);
    for (int c = 0; c < 32; c++)
      if (!used[c])
        return 32'(1) << c;
    return old;
  endfunction

  // Write new delays for every fourth channel from first_channel of event k,
  // and a new word 3 or 2 of its pattern. Both words are read before the
  // first multiplexer bit, so a preparation that missed the writes latches
  // the old word.
  task automatic write_new_tables(int k, int first_channel, output logic [15:0] word_address);
    logic [15:0] address;
    logic [31:0] old, value;
    string text;
    text = "";
    for (int ch = first_channel; ch < 32; ch += 4) begin
      address = 16'(16'h2200 + 32 * k + ch);
      old = register_of(address, 32'h0) & 32'hfff;
      value = old + 24 <= 4095 ? old + 24 : old - 24;
      host.post_write(address, value);
      reg_override[address] = value;
      text = {text, $sformatf(" %0d", value)};
    end
    word_address = 16'(16'h2400 + 4 * k + (register_of(16'(16'h2400 + 4 * k + 3), 32'h0) != '0 ? 3 : 2));
    value = changed_word(k, int'(word_address[1:0]));
    host.post_write(word_address, value);
    reg_override[word_address] = value;
    host.wait_responses();
    note("tb", 0, $sformatf("event %0d: TX_DELAY of channels %0d, %0d, ... set to%s, MUX_PATTERN word %0d set to 0x%h, RUN 0",
                            k, first_channel, first_channel + 4, text, word_address[1:0], value));
  endtask

  function automatic logic [127:0] expected_pattern(int k);
    logic [127:0] pattern;
    for (int w = 0; w < 4; w++)
      pattern[32 * w +: 32] = register_of(16'(16'h2400 + 4 * k + w), 32'h0);
    return pattern;
  endfunction

  // ------------------------------------------------------------------
  // the restarted event at the pins

  // The preparation that the restart cut latched its pattern after the
  // clear. The set must come before that latch, or the case has not tested
  // a quick restart.
  function automatic real first_latch_after(real after);
    foreach (mux.history_time[n])
      if (mux.history_time[n] > after)
        return mux.history_time[n];
    return -1.0;
  endfunction

  task automatic check_quick_restart(string where, real cleared, real set_answered);
    real latch;
    latch = first_latch_after(cleared);
    while (latch < 0.0) begin
      @(posedge mux_spi_le);
      #1ns;
      latch = first_latch_after(cleared);
    end
    check("case", set_answered < latch,
          $sformatf("%s: RUN = 3 answered %0.3f us after the clear, the first latch after the clear came at %0.3f us",
                    where, (set_answered - cleared) / 1.0e6, (latch - cleared) / 1.0e6));
  endtask

  // Event k must fire with the new delays on every channel, after a latch
  // of the new pattern that follows the table writes.
  task automatic check_restarted_event(int k, int decided_before, real written);
    int i, mismatches, latch;
    logic [127:0] expected, latched;
    wait (fired.size() > decided_before);
    i = decided_before;
    check("case", fired[i].index == k, $sformatf("event %0d decided first after the restart, event %0d expected",
                                                 fired[i].index, k));
    wait (fired[i].state != DECIDED);
    if (fired[i].fire_time + 30.0e6 > $realtime)
      #(fired[i].fire_time + 30.0e6 - $realtime);
    note("tb", 0, $sformatf("event %0d of frame %0d fired %0.3f us after the table writes", k, fired[i].frame,
                            (fired[i].fire_time - written) / 1.0e6));
    check("case", fired[i].armed, $sformatf("event %0d frame %0d fired with the pulsers armed", k, fired[i].frame));
    for (int ch = 0; ch < 32; ch++)
      pulser.expect_delay(5'(ch), int'(register_of(16'(16'h2200 + 32 * k + ch), 32'h0) & 32'hfff));
    pulser.check_fire_delays(pulser.event_count() - 1, mismatches);
    check("pulser", mismatches == 0,
          $sformatf("event %0d frame %0d after the restart: pulser_monitor fire delays against the new TX_DELAY, %0d mismatches",
                    k, fired[i].frame, mismatches), 32);

    latch = -1;
    foreach (mux.history_time[n])
      if (mux.history_time[n] < fired[i].fire_time)
        latch = n;
    expected = expected_pattern(k);
    latched = latch >= 0 ? mux.history[latch] : 'x;
    check("multiplexer", latch >= 0 && mux.history_time[latch] > written && latched === expected,
          $sformatf("event %0d frame %0d after the restart: last latch %0.3f us after the table writes holds %h, %h expected",
                    k, fired[i].frame, latch >= 0 ? (mux.history_time[latch] - written) / 1.0e6 : -1.0,
                    latched, expected), 128);
  endtask

  // ------------------------------------------------------------------
  // RUN cleared and set again while the sequencer prepares an event

  task automatic run_restart_mux_case();
    logic [15:0] status, word_address;
    real cleared, first_bit, written, answered, pushed, latency, target, run_changed, latch_rise, latch_fall;
    int  saved_gap, decided;
    bring_up();

    // clear in the receive window of event 1, set in the shift of event 2
    wait_next_fire(3.0, 1);
    write_register(RUN_ADDRESS, 32'd0);
    cleared = $realtime;
    note("tb", 0, "RUN = 0 in the receive window of event 1");
    wait_mux_bit(cleared, first_bit);
    write_new_tables(2, 0, word_address);
    written = $realtime;
    if (first_bit + 1.5e6 > $realtime)
      #(first_bit + 1.5e6 - $realtime);
    decided = fired.size();
    host.write_reg_status(RUN_ADDRESS, 32'd3, status);
    answered = $realtime;
    check("register", status == 0, $sformatf("RUN = 3 answered with status %0d", status));
    note("tb", 0, $sformatf("RUN = 3 %0.3f us after the first multiplexer bit", (answered - first_bit) / 1.0e6));
    check_quick_restart("restart in the shift of event 2", cleared, answered);
    check_restarted_event(2, decided, written);

    // clear in the alignment check after event 0, set in the shift of event 1
    wait_next_fire(1.0, 0);
    wait (fe_spi_cs_n[0] === 1'b0);
    write_register(RUN_ADDRESS, 32'd0);
    cleared = $realtime;
    note("tb", 0, "RUN = 0 in the alignment check after event 0");
    wait_mux_bit(cleared, first_bit);
    write_new_tables(1, 1, word_address);
    written = $realtime;
    if (first_bit + 1.5e6 > $realtime)
      #(first_bit + 1.5e6 - $realtime);
    decided = fired.size();
    host.write_reg_status(RUN_ADDRESS, 32'd3, status);
    answered = $realtime;
    check("register", status == 0, $sformatf("RUN = 3 answered with status %0d", status));
    check_quick_restart("restart in the shift of event 1", cleared, answered);
    check_restarted_event(1, decided, written);

    // clear in the shift of event 2, set in its latch
    // The set is timed from the latency of the clear, so the host model
    // sends both on a bridge edge and without random gaps.
    wait_mux_bit(last_fire_time, first_bit);
    saved_gap = host.rxf_gap_percent;
    host.rxf_gap_percent = 0;
    while (host.rxf_gap_left > 0 || host.to_device.size() > 0)
      @(posedge bridge_clk);
    @(posedge bridge_clk);
    #1ns;
    pushed = $realtime;
    host.post_write(RUN_ADDRESS, 32'd0);
    wait (run_write_seen > pushed);
    latency = run_write_seen - pushed;
    cleared = run_write_seen;
    host.wait_responses();
    note("tb", 0, $sformatf("RUN = 0 in the shift of event 2, seen by the transmit registers %0.3f ns after it was sent",
                            latency / 1000.0));
    write_new_tables(2, 2, word_address);
    written = $realtime;

    // aim 28 ns after the rise of the latch pulse at its pin
    target = first_bit + mux_shift_span + 28000.0 - latency;
    if (target - 11000.0 > $realtime)
      #(target - 11000.0 - $realtime);
    @(posedge bridge_clk);
    #1ns;
    pushed = $realtime;
    decided = fired.size();
    host.post_write(RUN_ADDRESS, 32'd3);
    wait (run_write_seen > pushed);
    run_changed = run_write_seen + TX_PERIOD;
    host.wait_responses();
    host.rxf_gap_percent = saved_gap;
    if (first_bit + mux_shift_span + 300000.0 > $realtime)
      #(first_bit + mux_shift_span + 300000.0 - $realtime);
    latch_rise = first_latch_after(first_bit);
    latch_fall = mux_latch_fall;

    // RUN takes the write one edge after the access is seen, the latch
    // pulse reaches its pin two edges after the sequencer, and READY looks
    // at RUN through one more flop.
    check("case", latch_rise > 0.0 && run_changed >= latch_rise - 2.0 * TX_PERIOD
          && run_changed <= latch_fall - 3.0 * TX_PERIOD,
          $sformatf("restart in the latch of event 2: RUN = 3 taken %0.3f ns after the latch pulse rose at its pin, which was high for %0.3f ns",
                    (run_changed - latch_rise) / 1000.0, (latch_fall - latch_rise) / 1000.0));
    check_restarted_event(2, decided, written);

    wait_frames(1);
  endtask

`endif

  task automatic run_transmit_case(output bit handled);
    handled = 1'b1;
`ifndef TB_NETLIST
    case (case_name)
      "pattern_relock": pattern_relock_case();
      "run_restart_mux": run_restart_mux_case();
      default: handled = 1'b0;
    endcase
`else
    handled = 1'b0;
`endif
  endtask
