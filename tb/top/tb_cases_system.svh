// Safety, reset and register cases

  // settings of these cases, 1 if the case is one of them
  function automatic bit configure_system_case();
`ifdef TB_NETLIST
    return 1'b0;
`else
    case (case_name)
      "safety_reset": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 2500.0;
      end
      "safety_clock", "safety_heartbeat", "resets_safety", "resets_bridge": time_limit_us = 3000.0;
      "safety_lock", "registers": begin
        disruptive = 1;
        time_limit_us = 2500.0;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
`endif
  endfunction

`ifndef TB_NETLIST

  localparam logic [15:0] OUTPUT_ENABLE_REGISTER = 16'h0006;

  // ------------------------------------------------------------------
  // pulser force-off and arming, timed on the oscillator

  int  oscillator_edges;
  int  enable_fall_edge = -1;
  int  enable_rise_edge = -1;
  int  force_release_edge = -1;
  real enable_fall_time = -1.0;

  always @(posedge dut.safety_clk)
    oscillator_edges++;

  always @(negedge pulser_enable) begin
    enable_fall_time = $realtime;
    enable_fall_edge = oscillator_edges;
  end

  always @(posedge pulser_enable)
    enable_rise_edge = oscillator_edges;

  always @(negedge dut.pulser_force_off)
    force_release_edge = oscillator_edges;

  // The pulsers must be off no later than limit_ns after the cause began.
  task automatic check_off_within(string why, string source, real since, real limit_ns, int since_edge = -1,
                                  int limit_edges = -1);
    bit ok;
    string edges_text;
    if ($realtime < since + limit_ns * 1000.0)
      #(since + limit_ns * 1000.0 - $realtime);
    ok = pulser_enable === 1'b0 && pulser_ctrl === '0 && enable_fall_time >= since
         && enable_fall_time <= since + limit_ns * 1000.0;
    edges_text = "";
    if (limit_edges >= 0) begin
      ok &= enable_fall_edge - since_edge <= limit_edges;
      edges_text = $sformatf(" and %0d oscillator edges, %0d seen", limit_edges, enable_fall_edge - since_edge);
    end
    if (enable_fall_time < since)
      check("safety", 0, $sformatf("pulsers not off %0.1f ns after %s, enable %b, controls %h", limit_ns, why,
                                   pulser_enable, pulser_ctrl));
    else
      check("safety", ok, $sformatf("pulsers off %0.3f ns after %s (%0.1f ns allowed%s, %s), enable %b, controls %h",
                                    (enable_fall_time - since) / 1000.0, why, limit_ns, edges_text, source,
                                    pulser_enable, pulser_ctrl));
    pulser.set_must_be_off(1);
  endtask

  task automatic expect_safety_status(string what, logic [31:0] expected);
    expect_register({"SAFETY_STATUS ", what}, SAFETY_STATUS_ADDRESS, 32'hffff_ffff, expected);
  endtask

  // An arm while a cause is present must leave the pulsers off.
  task automatic arm_refused(string why, logic [31:0] status_expected);
    write_register(ARM_ADDRESS, ARM_VALUE);
    #5us;
    check("safety", pulser_enable === 1'b0 && dut.pulser_force_off === 1'b1,
          $sformatf("arm refused while %s, enable %b", why, pulser_enable));
    expect_safety_status({"after the refused arm while ", why}, status_expected);
  endtask

  // The cause has gone, and the pulsers stay off until the host arms them.
  task automatic still_off_until_armed(string why, logic [31:0] status_expected);
    int i;
    wait_next_fire(1.0);
    i = fired.size() - 1;
    check("safety", fired[i].state != DECIDED && !fired[i].armed && pulser_enable === 1'b0,
          $sformatf("event %0d frame %0d fired without pulses after %s, before any arm", fired[i].index,
                    fired[i].frame, why));
    expect_safety_status({"still latched after ", why}, status_expected);
  endtask

  // The enable rises two oscillator edges after the force-off is released.
  task automatic arm_and_check();
    arm_pulsers();
    check("safety", enable_rise_edge - force_release_edge == 2,
          $sformatf("pulser_enable rose %0d oscillator edges after the accepted arm, 2 expected",
                    enable_rise_edge - force_release_edge));
  endtask

  // Every channel of the next event fires at its TX_DELAY in 6.25 ns steps.
  task automatic check_next_fire_delays();
    int i, k, mismatches;
    wait_next_fire(30.0);
    i = fired.size() - 1;
    k = fired[i].index;
    if (!fired[i].armed) begin
      check("pulser", 0, $sformatf("event %0d frame %0d fired with the pulsers off after the arm", k, fired[i].frame));
      return;
    end
    for (int ch = 0; ch < 32; ch++)
      pulser.expect_delay(5'(ch), int'(register_of(16'(16'h2200 + 32 * k + ch), 32'h0) & 32'hfff));
    pulser.check_fire_delays(pulser.event_count() - 1, mismatches);
    check("pulser", mismatches == 0, $sformatf("event %0d frame %0d: pulser_monitor fire delays against TX_DELAY, %0d mismatches",
                                               k, fired[i].frame, mismatches), 32);
  endtask

  // ------------------------------------------------------------------
  // one case per force-off cause

  task automatic safety_reset_case();
    real since;
    int  since_edge;
    bit  was_armed;
    // The restarted sequence numbers frames from 0 again, so the reset comes
    // before the first frame packet, which the host would see out of order.
    bring_up();

    // reset the transmit domain after the pulses of an event
    wait_next_fire(40.0);
    was_armed = pulser_enable === 1'b1;
    soft_reset(5'b00010, "the transmit domain");
    @(posedge dut.tx_rst);
    since = $realtime;
    since_edge = oscillator_edges;
    check_off_within("the transmit reset", "Safety block, Asynchronous paths", since, 20.0);
    check("safety", was_armed, "pulsers armed when the transmit reset came");
    check("safety", enable_fall_edge == since_edge, "force-off without an oscillator edge");
    wait (dut.tx_rst === 1'b0);
    #5us;
    expect_safety_status("after the transmit reset", 32'h12);

    // restart the sequence without arming
    send_registers(1);
    start_imaging();
    still_off_until_armed("the transmit reset", 32'h12);
    still_off_until_armed("the transmit reset", 32'h12);

    arm_and_check();
    check_next_fire_delays();
    wait_frames(1);
  endtask

  task automatic safety_clock_case();
    logic [31:0] value, safety_value, timeouts_before, period;
    logic [15:0] status, safety_status;
    real since, started, safety_time;
    int  since_edge;
    bring_up();
    wait_frames(1);

    // Stop the transmit clock between the pulses of two events, just as its
    // crossing acknowledges a read, so the acknowledge stays high.
    wait_next_fire(2.0);
    period = register_of(EVENT_PERIOD_ADDRESS, 32'd333328) & 32'h00ff_fff0;
    read_register(TIMEOUTS_ADDRESS, timeouts_before, status);
    fork
      read_register(EVENT_PERIOD_ADDRESS, value, status);
      begin
        @(posedge dut.register_crossing[1].crossing.ack);
        check("safety", pulser_enable === 1'b1 && pulser_ctrl === '0, "armed and between pulses when the clock stops");
        note("tb", 0, "transmit clock stops");
        since = $realtime;
        since_edge = oscillator_edges;
        force dut.tx_clk = 1'b0;
      end
    join
    check("register", status == 0 && value == period,
          $sformatf("read acknowledged as the clock stopped: EVENT_PERIOD 0x%h, status %0d, 0x%h expected", value,
                    status, period));
    check_off_within("the transmit clock stopped", "Safety block, Causes", since, 9700.0, since_edge, 20);
    expect_safety_status("with the transmit clock stopped", 32'h22);
    arm_refused("the transmit clock is stopped", 32'h22);

    // the acknowledge stays high, so the next read times out without blocking the queue
    started = $realtime;
    fork
      read_register(EVENT_COUNT_ADDRESS, value, status);
      begin
        #1us;
        read_register(SAFETY_STATUS_ADDRESS, safety_value, safety_status);
        safety_time = $realtime;
      end
    join
    check("register", status == 1 && $realtime - started > 10.24e6,
          $sformatf("read of the stopped transmit domain ended with status %0d after %0.2f us", status,
                    ($realtime - started) / 1.0e6));
    check("register", safety_status == 0 && safety_value == 32'h22 && safety_time - started > 10.24e6,
          $sformatf("read of SAFETY_STATUS queued behind it answered 0x%h, status %0d", safety_value, safety_status));
    expect_register("time-out counted", TIMEOUTS_ADDRESS, 32'hffff_ffff, timeouts_before + 1);

    // the clock returns, and the cause stays latched
    note("tb", 0, "transmit clock runs again");
    release dut.tx_clk;
    #20us;
    expect_register("transmit domain answers again", EVENT_PERIOD_ADDRESS, 32'hffff_ffff, period);
    expect_safety_status("with the transmit clock running again", 32'h22);
    still_off_until_armed("the transmit clock returned", 32'h22);

    arm_and_check();
    check_next_fire_delays();
    wait_frames(1);
  endtask

  task automatic safety_lock_case();
    real since;
    int  since_edge;
    bring_up();
    wait_frames(1);

    // PLL B loses lock between the pulses of two events
    wait_next_fire(2.0);
    check("safety", pulser_enable === 1'b1 && pulser_ctrl === '0, "armed and between pulses when the lock goes");
    note("tb", 0, "PLL B loses lock");
    since = $realtime;
    since_edge = oscillator_edges;
    dut.clocks.pll_b.force_unlock = 1'b1;
    check_off_within("the loss of PLL B lock", "Safety block, Asynchronous paths", since, 20.0);
    check("safety", enable_fall_edge == since_edge, "force-off without an oscillator edge");
    #5us;
    expect_safety_status("with PLL B unlocked", 32'h52);
    arm_refused("PLL B is unlocked", 32'h52);

    // The handover of an event comes just after the next fire, so the lock
    // returns only after that, and the handover meets the engine in reset.
    wait_next_fire(5.0);
    dut.clocks.pll_b.force_unlock = 1'b0;
    wait (dut.pll_lock_b === 1'b1 && dut.engine_rst === 1'b0);
    note("tb", 0, "PLL B locked again");
    expect_register("handover dropped in the engine reset", EVENTS_LOST_ADDRESS, 32'hffff_ffff, 32'h0001_0000);
    send_geometry();
    #20us;
    expect_safety_status("with PLL B locked again", 32'h52);
    still_off_until_armed("PLL B locked again", 32'h52);

    arm_and_check();
    check_next_fire_delays();
    wait_frames(1);
  endtask

  // Stop the heartbeats. The force-off must come between HEARTBEAT_LIMIT and
  // HEARTBEAT_LIMIT + 3 oscillator cycles after the last one, the scaled
  // form of 205,856 to 205,859 cycles (100 ms at 2.06 MHz).
  int  heartbeat_edge = -1;
  real heartbeat_time = -1.0;

  always @(dut.heartbeat_toggle) begin
    heartbeat_edge = oscillator_edges;
    heartbeat_time = $realtime;
  end

  task automatic safety_heartbeat_case();
    int  limit, cycles;
    real deadline;
    limit = dut.pulser_safety.HEARTBEAT_LIMIT;
    note("tb", 0, $sformatf("heartbeat limit %0d oscillator cycles", limit));
    if (limit > 20000) begin
      check("safety", 0, $sformatf("HEARTBEAT_LIMIT %0d would need %0.0f us, the top-level testbench needs a limit of 20,000 or less",
                                   limit, real'(limit) * 0.413));
      return;
    end
    bring_up();
    wait_frames(1);

    // stop the heartbeats
    host.stop_heartbeat();
    deadline = $realtime + real'(limit + 200) * 500.0e3;
    while (dut.pulser_force_off !== 1'b1 && $realtime < deadline)
      #1us;
    cycles = enable_fall_edge - heartbeat_edge;
    check("safety", pulser_enable === 1'b0 && pulser_ctrl === '0 && cycles >= limit && cycles <= limit + 3,
          $sformatf("pulsers off %0d oscillator cycles (%0.1f us) after the last heartbeat, %0d to %0d allowed (Safety block, Causes)",
                    cycles, (enable_fall_time - heartbeat_time) / 1.0e6, limit, limit + 3));
    pulser.set_must_be_off(1);
    expect_safety_status("after the heartbeat time-out", 32'h82);
    arm_refused("no heartbeat comes", 32'h82);

    // heartbeats resume, and they do not arm
    host.start_heartbeat(heartbeat_us);
    #100us;
    expect_safety_status("with heartbeats again", 32'h82);
    still_off_until_armed("the heartbeats resumed", 32'h82);

    arm_and_check();
    check_next_fire_delays();
    wait_frames(1);
  endtask

  // ------------------------------------------------------------------
  // configuration-time resets of the bridge and safety domains

  // first register access after a safety reset, in oscillator cycles
  int  safety_access_cycles = -1;
  bit  safety_counting;
  int  safety_cycles;

  always @(posedge dut.safety_clk) begin
    if (dut.pulser_safety.watchdog_rst === 1'b1) begin
      safety_counting = 1;
      safety_cycles = 0;
      safety_access_cycles = -1;
    end else if (safety_counting) begin
      safety_cycles++;
      if (dut.rb_valid[4] === 1'b1) begin
        safety_access_cycles = safety_cycles;
        safety_counting = 0;
      end
    end
  end

  // Both domains are reset only at configuration. The testbench sets the
  // reset synchronizer of one of them to its power-up value and lets it run
  // out on its own clock, as after configuration.
  task automatic configuration_reset(string domain, int cycles);
    note("tb", 0, $sformatf("configuration reset of the %s domain for %0d cycles", domain, cycles));
    if (domain == "bridge") begin
      force dut.clocks.bridge_reset.chain = '1;
      repeat (cycles) @(posedge bridge_clk);
      release dut.clocks.bridge_reset.chain;
    end else begin
      // set the lock latch to its configuration value as well
      force dut.clocks.safety_reset.chain = '1;
      force dut.pulser_safety.lock_cause = 1'b1;
      #1;
      release dut.pulser_safety.lock_cause;
      repeat (cycles) @(posedge dut.safety_clk);
      release dut.clocks.safety_reset.chain;
    end
  endtask

  // several register reads in flight at once
  logic [31:0] queued_value [8];
  logic [15:0] queued_status [8];
  int          queued_done;

  task automatic queue_reads(logic [15:0] address [8], int count);
    queued_done = 0;
    for (int i = 0; i < count; i++)
      fork
        automatic int k = i;
        begin
          read_register(address[k], queued_value[k], queued_status[k]);
          queued_done++;
        end
      join_none
  endtask

  task automatic resets_safety_case();
    logic [15:0] addresses [8];
    real since, ended;
    int  since_edge;
    bit  rising;
    bring_up();
    wait_frames(1);

    // reads of SAFETY_STATUS queued while frames flow
    wait_next_fire(40.0);
    foreach (addresses[i])
      addresses[i] = SAFETY_STATUS_ADDRESS;
    queue_reads(addresses, 8);
    wait (dut.rb_valid[4] === 1'b1);
    @(negedge dut.safety_clk);
    since = $realtime;
    since_edge = oscillator_edges;
    fork
      configuration_reset("safety", 4);
      check_off_within("the safety reset", "Safety block, Resets", since, 20.0);
    join
    check("reset", enable_fall_edge == since_edge,
          $sformatf("pulsers off before any oscillator edge of the safety reset, %0d edges", enable_fall_edge - since_edge));
    wait (dut.safety_rst === 1'b0);
    ended = $realtime;
    wait (queued_done == 8);

    // Reads before the reset see the armed state, later ones the reset.
    rising = 1;
    foreach (queued_value[i]) begin
      rising &= queued_status[i] == 0;
      if (i > 0 && queued_value[i - 1] != 32'h01)
        rising &= queued_value[i] != 32'h01;
    end
    check("reset", rising && queued_value[7] == 32'h52,
          $sformatf("8 queued reads of SAFETY_STATUS answered with status 0, last 0x%h (0x52 expected), values %p",
                    queued_value[7], queued_value));
    check("reset", safety_access_cycles == 4,
          $sformatf("first access reached the safety domain in cycle %0d after its reset, 4 expected", safety_access_cycles));
    expect_safety_status("after the safety reset", 32'h52);

    // events go on without pulses, and frames still compare
    still_off_until_armed("the safety reset", 32'h52);
    wait_frames(1);

    arm_and_check();
    check_next_fire_delays();
    wait_frames(1);
  endtask

  // bridge pins in the cycles after its reset, sampled mid-cycle
  logic [8:1] restart_data_oe, restart_oe_n, restart_rd_n, restart_wr_n;
  logic       heartbeat_at_reset, arm_at_reset, toggles_kept;

  task automatic watch_bridge_restart();
    @(negedge dut.host_bridge.bus_rst);
    for (int c = 1; c <= 8; c++) begin
      @(negedge bridge_clk);
      restart_data_oe[c] = dut.bridge_data_oe;
      restart_oe_n[c] = bridge_oe_n;
      restart_rd_n[c] = bridge_rd_n;
      restart_wr_n[c] = bridge_wr_n;
      if (c == 5)
        toggles_kept = dut.heartbeat_toggle === heartbeat_at_reset && dut.arm_toggle === arm_at_reset;
    end
  endtask

  // The host drops the requests that the reset lost and expects a header.
  task automatic host_link_reset();
    int lost;
    lost = host.pending_sequence.size();
    host.pending_sequence.delete();
    host.pending_tag.delete();
    host.pending_type.delete();
    host.pending_posted.delete();
    host.in_packet = 0;
    host.holding = 0;
    note("tb", 0, $sformatf("host drops %0d requests and the packet in progress", lost));
  endtask

  task automatic resets_bridge_case();
    logic [15:0] addresses [8];
    int  frames_before, gap_percent, first_read, kept_frame;
    real reset_time;
    bit  cut_frame, strobes_released;
    bring_up();
    wait_frames(1);

    // queue writes to the slow safety domain while a frame packet is sent
    while (!(host.in_packet && host.packet_kind == 8'h83 && host.packet.size() > 16))
      @(posedge bridge_clk);
    for (int i = 0; i < 8; i++)
      host.post_write(SAFETY_STATUS_ADDRESS, 32'h0);
    while (host.to_device.size() != 0)
      @(posedge bridge_clk);
    @(negedge bridge_clk);
    cut_frame = host.in_packet && host.packet_kind == 8'h83;
    check("reset", cut_frame && host.pending_sequence.size() > 0,
          $sformatf("bridge reset with %0d requests open, frame packet in progress %0d",
                    host.pending_sequence.size(), cut_frame));

    // reset the bridge, with host reads waiting when it ends
    heartbeat_at_reset = dut.heartbeat_toggle;
    arm_at_reset = dut.arm_toggle;
    gap_percent = host.rxf_gap_percent;
    host.rxf_gap_percent = 0;
    host.rxf_gap_left = 0;
    reset_time = $realtime;
    fork
      configuration_reset("bridge", 6);
      watch_bridge_restart();
      begin
        #1;
        strobes_released = bridge_wr_n === 1'b1 && bridge_rd_n === 1'b1 && bridge_oe_n === 1'b1
                           && dut.bridge_data_oe === 1'b0;
        host_link_reset();
        frames_before = host.frame_count();
        addresses = '{OUTPUT_ENABLE_REGISTER, TIMEOUTS_ADDRESS, FRAMES_SENT_ADDRESS, FRAMES_DROPPED_ADDRESS,
                      STATUS_ADDRESS, SAFETY_STATUS_ADDRESS, ID_ADDRESS, ID_ADDRESS};
        queue_reads(addresses, 7);
      end
    join
    host.rxf_gap_percent = gap_percent;
    check("reset", strobes_released, "strobes high and data pins released at once by the bridge reset");

    // pins in cycles 1 to 8, cycle 1 being the first after the reset
    first_read = 0;
    for (int c = 8; c >= 1; c--)
      if (restart_rd_n[c] === 1'b0)
        first_read = c;
    check("reset", restart_data_oe[1] === 1'b0 && restart_data_oe[2] === 1'b1 && restart_wr_n === 8'hff
          && restart_oe_n[4] === 1'b0 && first_read == 5,
          $sformatf("after the bridge reset: data driven %b, oe_n %b, rd_n %b, wr_n %b by cycle (8 to 1), first read strobe in cycle %0d, 5 expected",
                    restart_data_oe, restart_oe_n, restart_rd_n, restart_wr_n, first_read));
    check("reset", toggles_kept, "heartbeat and arm toggles unchanged by the bridge reset");

    wait (queued_done == 7);
    check("reset", queued_status[0] == 0 && queued_value[0] == 32'h0 && queued_value[1] == 32'h0
          && queued_value[2] == 32'h0 && queued_value[3] == 32'h0,
          $sformatf("first reads after the bridge reset: OUTPUT_ENABLE 0x%h, TIMEOUTS 0x%h, FRAMES_SENT 0x%h, FRAMES_DROPPED 0x%h",
                    queued_value[0], queued_value[1], queued_value[2], queued_value[3]));
    check("reset", queued_value[5] == 32'h01 && queued_value[4][1:0] == 2'b01 && pulser_enable === 1'b1
          && enable_fall_time < reset_time,
          $sformatf("pulsers not forced off by the bridge reset, SAFETY_STATUS 0x%h, STATUS 0x%h", queued_value[5],
                    queued_value[4]));
    check("reset", queued_value[6] == 32'h4246_0001, $sformatf("ID 0x%h after the bridge reset", queued_value[6]));

    // no frame goes out until OUTPUT_ENABLE is set, and the frame kept meanwhile comes first
    @(posedge dut.image_memory.buffers.frame_done);
    #1;
    kept_frame = int'(dut.image_memory.buffers.frame_number);
    #20us;
    check("reset", host.frame_count() == frames_before,
          $sformatf("%0d frame packets sent with OUTPUT_ENABLE 0", host.frame_count() - frames_before));
    write_register(OUTPUT_ENABLE_REGISTER, register_of(OUTPUT_ENABLE_REGISTER, 32'h1));
    wait_frames(1);
    check("reset", host.frame_count() > frames_before && int'(host.frame_number[frames_before]) == kept_frame,
          $sformatf("first frame packet after the bridge reset is frame %0d, kept while the output was off",
                    host.frame_count() > frames_before ? int'(host.frame_number[frames_before]) : -1));
    expect_register("no frame dropped", FRAMES_DROPPED_ADDRESS, 32'hffff_ffff, 32'h0);
    check("reset", pulser_enable === 1'b1 && enable_fall_time < reset_time, "pulsers armed throughout");
  endtask

  // ------------------------------------------------------------------
  // register map, status packets and a stopped sequence

  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
  } register_value_t;

  task automatic expect_values(string what, register_value_t entries [$]);
    logic [31:0] value;
    logic [15:0] status;
    int wrong;
    wrong = 0;
    foreach (entries[i]) begin
      read_register(entries[i].address, value, status);
      if (status != 0 || (value & entries[i].mask) != entries[i].value) begin
        wrong++;
        $display("[%s] tb: 0x%h reads 0x%h with status %0d, 0x%h under mask 0x%h expected", time_text(),
                 entries[i].address, value, status, entries[i].value, entries[i].mask);
      end
    end
    check("register", wrong == 0, $sformatf("%s: %0d registers, %0d wrong", what, entries.size(), wrong), entries.size());
  endtask

  task automatic write_all(logic [15:0] addresses [$], logic [31:0] value, logic [15:0] expected_status, string what);
    logic [15:0] status;
    int wrong;
    wrong = 0;
    foreach (addresses[i]) begin
      host.write_reg_status(addresses[i], value, status);
      if (status != expected_status) begin
        wrong++;
        $display("[%s] tb: write of 0x%h answered with status %0d", time_text(), addresses[i], status);
      end
    end
    check("register", wrong == 0, $sformatf("%s: %0d writes answered with status %0d", what, addresses.size(),
                                            expected_status), addresses.size());
  endtask

  task automatic registers_case();
    register_value_t defaults [$], read_only [$];
    logic [15:0] unknown [$], unlisted [$], fixed [$];
    logic [31:0] value;
    logic [15:0] status;
    int wrong, packets, fires, last_index;

    // values after configuration, before any write
    pulser.set_must_be_off(1);
    wait (dut.pll_lock_a === 1'b1 && dut.pll_lock_b === 1'b1 && dut.pll_lock_c === 1'b1);
    wait_memory_ready();
    host.start_heartbeat(heartbeat_us);
    defaults = '{
      '{ID_ADDRESS, 32'hffff_ffff, 32'h4246_0001}, '{STATUS_ADDRESS, 32'hff, 32'h02},
      '{TIMEOUTS_ADDRESS, 32'hffff_ffff, 32'h0}, '{FRAMES_SENT_ADDRESS, 32'hffff_ffff, 32'h0},
      '{FRAMES_DROPPED_ADDRESS, 32'hffff_ffff, 32'h0}, '{OUTPUT_ENABLE_REGISTER, 32'hffff_ffff, 32'h0},
      '{16'h1000, 32'hffff_ffff, 32'd715827883}, '{16'h1001, 32'hf, 32'd8},
      '{WINDOW_DELAY_ADDRESS, 32'hffff, 32'd0}, '{16'h1003, 32'hffff_ffff, 32'hffff_ffff},
      '{FE_STATUS_ADDRESS, 32'hffff_f0ff, 32'h0000_f0f0}, '{EVENTS_LOST_ADDRESS, 32'hffff_ffff, 32'h0},
      '{EVENT_PERIOD_ADDRESS, 32'hffff_ffff, 32'd333328}, '{EVENTS_PER_FRAME_ADDRESS, 32'hffff_ffff, 32'd16},
      '{RUN_ADDRESS, 32'hffff_ffff, 32'd0}, '{EVENTS_DELAYED_ADDRESS, 32'hffff_ffff, 32'd0},
      '{EVENT_COUNT_ADDRESS, 32'hffff_ffff, 32'd0},
      '{IMG_COLS_ADDRESS, 32'hffff_ffff, 32'd192}, '{IMG_ROWS_ADDRESS, 32'hffff_ffff, 32'd512},
      '{16'h3002, 32'hffff_ffff, 32'hffff_f0c9}, '{16'h3003, 32'hffff_ffff, 32'd41},
      '{16'h3004, 32'hffff_ffff, 32'd30}, '{16'h3005, 32'hffff_ffff, 32'd6},
      '{16'h3006, 32'hffff_ffff, 32'd1024}, '{16'h3007, 32'hffff_ffff, 32'd7},
      '{FRAME_COUNT_ADDRESS, 32'hffff_ffff, 32'd0}, '{16'h4001, 32'hffff_ffff, 32'd0},
      '{16'h4002, 32'hffff_ffff, 32'd16}, '{SAFETY_STATUS_ADDRESS, 32'hffff_ffff, 32'h52}
    };
    expect_values("values after configuration", defaults);

    // domains that do not exist answer with status 2
    unknown = '{16'h5000, 16'h7000, 16'ha123, 16'hffff};
    wrong = 0;
    foreach (unknown[i]) begin
      read_register(unknown[i], value, status);
      if (status != 2 || value != 0)
        wrong++;
    end
    check("register", wrong == 0, $sformatf("reads of %0d addresses in unknown domains answered with status 2 and 0, %0d wrong",
                                            unknown.size(), wrong), unknown.size());
    write_all(unknown, 32'hffff_ffff, 16'd2, "writes to unknown domains");

    // addresses a domain does not list read 0 and ignore writes
    unlisted = '{16'h0007, 16'h10ff, 16'h2100, 16'h3100, 16'h40ff, 16'h6002};
    write_all(unlisted, 32'hffff_ffff, 16'd0, "writes to unlisted addresses");
    read_only.delete();
    foreach (unlisted[i])
      read_only.push_back('{unlisted[i], 32'hffff_ffff, 32'h0});
    expect_values("unlisted addresses after the writes", read_only);

    // read-only registers ignore writes, and other domains keep their values
    fixed = '{ID_ADDRESS, STATUS_ADDRESS, TIMEOUTS_ADDRESS, FRAMES_SENT_ADDRESS, FRAMES_DROPPED_ADDRESS,
              FE_STATUS_ADDRESS, EVENTS_LOST_ADDRESS, EVENTS_DELAYED_ADDRESS, EVENT_COUNT_ADDRESS,
              FRAME_COUNT_ADDRESS, SAFETY_STATUS_ADDRESS};
    write_all(fixed, 32'h1234_5678, 16'd0, "writes to read-only registers");
    expect_values("every value after the ignored writes", defaults);

    // stored widths and limits of the transmit registers
    read_only = '{'{EVENTS_PER_FRAME_ADDRESS, 32'hffff_ffff, 32'd1}};
    write_register(EVENTS_PER_FRAME_ADDRESS, 32'd0);
    expect_values("EVENTS_PER_FRAME after a write of 0", read_only);
    read_only = '{'{EVENTS_PER_FRAME_ADDRESS, 32'hffff_ffff, 32'd16}};
    write_register(EVENTS_PER_FRAME_ADDRESS, 32'd17);
    expect_values("EVENTS_PER_FRAME after a write of 17", read_only);
    read_only = '{'{EVENT_PERIOD_ADDRESS, 32'hffff_ffff, 32'h0034_5670}, '{16'h4002, 32'hffff_ffff, 32'hc8}};
    write_register(EVENT_PERIOD_ADDRESS, 32'h1234_567f);
    write_register(16'h4002, 32'd200);
    expect_values("EVENT_PERIOD and LOG_OFFSET after writes", read_only);

    // normal start-up rewrites every register
    bring_up();
    wait_frames(1);

    // status packets on every change of STATUS while bit 1 is set
    write_register(OUTPUT_ENABLE_REGISTER, 32'h3);
    packets = host.status_count;
    wait_next_fire(40.0);
    soft_reset(5'b00100, "the engine domain with status packets on");
    expect_forced_off("the engine reset", 2000.0);
    #5us;
    send_geometry();
    check("register", host.status_count > packets && host.status_word(0)[1:0] == 2'b10,
          $sformatf("%0d status packets after the engine reset, last STATUS 0x%h", host.status_count - packets,
                    host.status_word(0)));
    read_register(FE_STATUS_ADDRESS, value, status);
    check("register", host.status_word(1) == value, $sformatf("status packet FE_STATUS 0x%h, register 0x%h",
                                                               host.status_word(1), value));
    packets = host.status_count;
    arm_pulsers();
    #5us;
    check("register", host.status_count > packets && host.status_word(0) == 32'h05,
          $sformatf("status packet after the arm, STATUS 0x%h", host.status_word(0)));
    write_register(OUTPUT_ENABLE_REGISTER, 32'h1);
    wait_frames(1);

    // RUN = 0 stops the sequence after the current event, and RUN = 1 goes on with the next one
    wait_next_fire(1.0);
    write_register(RUN_ADDRESS, 32'd0);
    fires = event_total();
    last_index = fired[fired.size() - 1].index;
    #400us;
    check("case", event_total() == fires, $sformatf("%0d events fired in 400 us after RUN = 0", event_total() - fires));
    expect_register("imaging shown while stopped", STATUS_ADDRESS, 32'hff, 32'h05);
    expect_register("event count while stopped", EVENT_COUNT_ADDRESS, 32'hffff_ffff, 32'(fires));
    start_imaging();
    wait_next_fire(1.0);
    check("case", fired[fired.size() - 1].index == (last_index + 1) % frame_events,
          $sformatf("event %0d fires after the restart, event %0d fired before the stop",
                    fired[fired.size() - 1].index, last_index));
    wait_frames(1);
  endtask

`endif

  task automatic run_system_case(output bit handled);
    handled = 1'b1;
`ifndef TB_NETLIST
    case (case_name)
      "safety_reset": safety_reset_case();
      "safety_clock": safety_clock_case();
      "safety_lock": safety_lock_case();
      "safety_heartbeat": safety_heartbeat_case();
      "resets_safety": resets_safety_case();
      "resets_bridge": resets_bridge_case();
      "registers": registers_case();
      default: handled = 1'b0;
    endcase
`else
    handled = 1'b0;
`endif
  endtask
