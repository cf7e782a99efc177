// Register access and domain reset cases

  // settings of these cases, 1 if the case is one of them
  function automatic bit configure_regbus_case();
`ifdef TB_NETLIST
    return 1'b0;
`else
    case (case_name)
      "regbus_reset_conditioning": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 2500.0;
      end
      "regbus_reset_memory": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 4000.0;
      end
      "regbus_reset_transmit": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 4000.0;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
`endif
  endfunction

`ifndef TB_NETLIST

  // The crossing leaves reset on the second domain edge after the reset
  // synchronizer output falls, and the register logic takes a request that
  // waited through the reset on the fourth edge after that. The testbench
  // counts cycles from the synchronizer output, so it expects cycle 6.
  localparam int CROSSING_RELEASE_EDGES = 2;
  localparam int FIRST_ACCESS_EDGE = 4;
  localparam int FIRST_ACCESS_CYCLE = CROSSING_RELEASE_EDGES + FIRST_ACCESS_EDGE;

  // The transmit crossing leaves reset one edge later, and its access
  // passes one more register, so the sequencer takes it in cycle 8.
  localparam int TRANSMIT_FIRST_ACCESS_CYCLE = FIRST_ACCESS_CYCLE + 2;

  // a domain reset of about 16 bridge cycles, as SOFT_RESET gives
  localparam int HELD_RESET_CYCLES = 20;

  localparam logic [15:0] CHANNEL_ENABLE_ADDRESS = 16'h1003;
  localparam logic [15:0] LOG_OFFSET_ADDRESS = 16'h4002;

  // ------------------------------------------------------------------
  // writes taken by the register logic, slot 0 conditioning, slot 1 memory,
  // slot 2 transmit

  bit          watch_on [3];
  logic [15:0] watch_address [3];
  int          watch_edges [3];
  int          watch_takes [3];
  int          watch_take_edge [3];
  int          watch_release_edge [3];
  real         watch_take_time [3];
  logic [31:0] watch_data [3][4];

  // An access is taken at the domain edge that sees rb_valid high. The
  // crossing and the register logic are reset together and at once, so a
  // strobe seen at an edge is never one that a reset has cut.
  for (genvar i = 0; i < 2; i++) begin : regbus_watch
    localparam int DOMAIN = i == 0 ? 0 : 3;

    always @(posedge dut.domain_clk[DOMAIN]) begin
      if (watch_on[i]) begin
        watch_edges[i]++;
        if (dut.rb_valid[DOMAIN] === 1'b1 && dut.rb_write[DOMAIN] === 1'b1 && dut.rb_addr[DOMAIN] == watch_address[i]) begin
          if (watch_takes[i] < 4)
            watch_data[i][watch_takes[i]] = dut.rb_wdata[DOMAIN];
          watch_takes[i]++;
          if (watch_take_edge[i] < 0)
            watch_take_edge[i] = watch_edges[i];
          note("tb", 1, $sformatf("write of 0x%h = 0x%h taken at edge %0d of the request, take %0d", dut.rb_addr[DOMAIN],
                                  dut.rb_wdata[DOMAIN], watch_edges[i], watch_takes[i]));
        end
        if (dut.m_req[DOMAIN] !== 1'b1 && watch_release_edge[i] < 0)
          watch_release_edge[i] = watch_edges[i];
      end
    end
  end

  // The transmit sequencer writes a table two edges after the crossing's
  // rb_valid, and a reset in between cuts the write. Slot 2 therefore
  // counts the table write itself.
  always @(posedge dut.tx_clk) begin
    if (watch_on[2]) begin
      watch_edges[2]++;
      if ((|dut.event_sequencer.table_write) === 1'b1 && dut.rb_addr[1] == watch_address[2]) begin
        if (watch_takes[2] < 4)
          watch_data[2][watch_takes[2]] = dut.rb_wdata[1];
        watch_takes[2]++;
        if (watch_take_edge[2] < 0) begin
          watch_take_edge[2] = watch_edges[2];
          watch_take_time[2] = $realtime;
        end
        note("tb", 1, $sformatf("table write of 0x%h = 0x%h at edge %0d of the request, take %0d", dut.rb_addr[1],
                                dut.rb_wdata[1], watch_edges[2], watch_takes[2]));
      end
      if (dut.m_req[1] !== 1'b1 && watch_release_edge[2] < 0)
        watch_release_edge[2] = watch_edges[2];
    end
  end

  function automatic string slot_name(int slot);
    case (slot)
      0: return "conditioning";
      1: return "memory";
      default: return "transmit";
    endcase
  endfunction

  function automatic int slot_domain(int slot);
    case (slot)
      0: return 0;
      1: return 3;
      default: return 1;
    endcase
  endfunction

  task automatic slot_edges(int slot, int count);
    repeat (count)
      case (slot)
        0: @(posedge dut.cond_clk);
        1: @(posedge dut.mem_clk);
        default: @(posedge dut.tx_clk);
      endcase
  endtask

  function automatic logic slot_request(int slot);
    return dut.m_req[slot_domain(slot)];
  endfunction

  task automatic wait_request(int slot);
    case (slot)
      0: wait (dut.m_req[0] === 1'b1);
      1: wait (dut.m_req[3] === 1'b1);
      default: wait (dut.m_req[1] === 1'b1);
    endcase
  endtask

  function automatic void watch_start(int slot, logic [15:0] address);
    watch_on[slot] = 0;
    watch_address[slot] = address;
    watch_edges[slot] = 0;
    watch_takes[slot] = 0;
    watch_take_edge[slot] = -1;
    watch_release_edge[slot] = -1;
    watch_take_time[slot] = -1.0;
  endfunction

  // ------------------------------------------------------------------
  // reset of one domain alone, at a chosen edge

  // Set the domain's reset synchronizer to all ones, as the soft reset's
  // asynchronous input does, so the reset rises at once. The conditioning
  // bit of SOFT_RESET resets the capture units too.
  task automatic assert_slot_reset(int slot);
    if (slot == 0) begin
      force dut.clocks.cond_reset.chain = '1;
      force dut.clocks.capture_reset.chain = '1;
    end else if (slot == 1) begin
      sdram_a.controller_reset();
      sdram_b.controller_reset();
      force dut.clocks.memory_reset.chain = '1;
    end else begin
      force dut.clocks.tx_reset.chain = '1;
    end
  endtask

  // The chain then runs out on the domain clock, so the reset falls on the
  // third edge after the release.
  task automatic release_slot_reset(int slot);
    if (slot == 0) begin
      release dut.clocks.cond_reset.chain;
      release dut.clocks.capture_reset.chain;
    end else if (slot == 1) begin
      release dut.clocks.memory_reset.chain;
    end else begin
      release dut.clocks.tx_reset.chain;
    end
    if (slot == 0) begin
      wait (dut.cond_rst === 1'b0);
      new_sample_labels("a conditioning reset");
    end else if (slot == 1) begin
      wait (dut.mem_rst === 1'b0);
    end else begin
      wait (dut.tx_rst === 1'b0);
    end
  endtask

  // answer of the request sent by the cases below
  logic [31:0] regbus_value;
  logic [15:0] regbus_status;
  bit          regbus_answered;

  // Send a write and reset its domain 1 ns after the given edge, counted
  // from the rise of the request at the crossing. Edge 0 sends it without
  // a reset.
  task automatic write_across_reset(int slot, logic [15:0] address, logic [31:0] data, int reset_edge,
                                    output logic [15:0] status);
    watch_start(slot, address);
    regbus_answered = 0;
    fork
      begin
        host.write_reg_status(address, data, regbus_status);
        regbus_answered = 1;
      end
    join_none

    // count edges from the request
    wait_request(slot);
    watch_on[slot] = 1;
    if (reset_edge > 0) begin
      slot_edges(slot, reset_edge);
      #1ns;
      assert_slot_reset(slot);
      slot_edges(slot, HELD_RESET_CYCLES);
      release_slot_reset(slot);
    end

    // leave room for a repeated access after the answer
    wait (regbus_answered);
    slot_edges(slot, 64);
    watch_on[slot] = 0;
    status = regbus_status;
  endtask

  // Find the edges of the take and of the fall of the request with a write
  // that has no effect.
  task automatic measure_crossing(int slot, logic [15:0] address, logic [31:0] data, output int take_edge,
                                  output int release_edge);
    logic [15:0] status;
    write_across_reset(slot, address, data, 0, status);
    take_edge = watch_take_edge[slot];
    release_edge = watch_release_edge[slot];
    check("register", status == 0 && watch_takes[slot] == 1 && take_edge > 2 && release_edge > take_edge,
          $sformatf("%s crossing without a reset: write of 0x%h taken %0d times at edge %0d of the request, request low from edge %0d, status %0d",
                    slot_name(slot), address, watch_takes[slot], take_edge, release_edge, status));
  endtask

  // One write with a side effect per reset position, from two edges before
  // the take to one edge after the request falls. A reset this short ends
  // well inside the time-out, so the write must act exactly once and be
  // answered with status 0 wherever the reset meets it.
  task automatic sweep_side_effect(int slot, logic [15:0] address, logic [31:0] data, int take_edge, int release_edge,
                                   int first_offset);
    logic [15:0] status;
    int offsets [$];
    int takes;
    bit ok;
    string place;
    offsets.push_back(first_offset);
    for (int k = -2; k <= release_edge - take_edge + 1; k++)
      if (k != first_offset)
        offsets.push_back(k);
    foreach (offsets[n]) begin
      if (slot == 1)
        while (host.in_packet)
          @(posedge bridge_clk);
      note("tb", 0, $sformatf("write of 0x%h = 0x%h, %s reset %0d edges after the take", address, data,
                              slot_name(slot), offsets[n]));
      write_across_reset(slot, address, data, take_edge + offsets[n], status);
      takes = watch_takes[slot];
      ok = takes == 1 && status == 0;
      if (offsets[n] < 0)
        place = $sformatf("%0d edges before the take", -offsets[n]);
      else if (offsets[n] == 0)
        place = "just after the edge of the take";
      else
        place = $sformatf("%0d edges after the take", offsets[n]);
      check("register", ok,
            $sformatf("write of 0x%h = 0x%h with the %s reset %s: taken %0d times, first at edge %0d, answered with status %0d (once with status 0 expected)",
                      address, data, slot_name(slot), place, takes, watch_take_edge[slot], status));
      #2us;
    end
  endtask

  // second request of the time-out position
  logic [15:0] later_status;
  bit          later_answered;

  // Hold the reset from just after the take until the write has timed out,
  // then send a second write to the same register while the domain is still
  // in reset. The first must end with status 1 and the second must wait for
  // the domain, so each is taken once, in order, with its own data.
  task automatic write_through_timeout(int slot, logic [15:0] address, logic [31:0] data, logic [31:0] later_data,
                                       int take_edge);
    logic [15:0] status;
    bit ok;
    string taken;
    watch_start(slot, address);
    regbus_answered = 0;
    later_answered = 0;
    note("tb", 0, $sformatf("write of 0x%h = 0x%h, %s reset from just after the take until its time-out", address, data,
                            slot_name(slot)));
    fork
      begin
        host.write_reg_status(address, data, regbus_status);
        regbus_answered = 1;
      end
    join_none
    wait_request(slot);
    watch_on[slot] = 1;
    slot_edges(slot, take_edge);
    #1ns;
    assert_slot_reset(slot);
    wait (regbus_answered);
    status = regbus_status;

    // queue the second write behind the cut one
    fork
      begin
        host.write_reg_status(address, later_data, later_status);
        later_answered = 1;
      end
    join_none
    #2us;
    release_slot_reset(slot);
    wait (later_answered);
    slot_edges(slot, 64);
    watch_on[slot] = 0;

    ok = status == 1 && later_status == 0 && watch_takes[slot] == 2 && watch_data[slot][0] == data
         && watch_data[slot][1] == later_data;
    taken = "";
    for (int n = 0; n < watch_takes[slot] && n < 4; n++)
      taken = {taken, $sformatf(" 0x%h", watch_data[slot][n])};
    check("register", ok,
          $sformatf("write of 0x%h = 0x%h cut by a %s reset until the time-out answered with status %0d (1 expected), a write of 0x%h behind it with status %0d (0 expected), %0d takes with data%s",
                    address, data, slot_name(slot), status, later_data, later_status, watch_takes[slot], taken));
    #2us;
  endtask

  // ------------------------------------------------------------------
  // first access after a reset

  // Hold the domain in reset until the request waits at its crossing, so the
  // access arrives in the first cycle that the crossing can deliver.
  task automatic first_access(int slot, bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                              output logic [15:0] status);
    int held, expected_cycle;
    bit waiting;
    string kind;
    if (write)
      kind = "write";
    else
      kind = "read";
    assert_slot_reset(slot);
    regbus_answered = 0;
    fork
      begin
        if (write)
          host.write_reg_status(address, data, regbus_status);
        else
          host.read_reg(address, regbus_value, regbus_status);
        regbus_answered = 1;
      end
    join_none
    held = 0;
    while (held < HELD_RESET_CYCLES || (slot_request(slot) !== 1'b1 && held < 4096)) begin
      slot_edges(slot, 1);
      held++;
    end
    waiting = slot_request(slot) === 1'b1;
    slot_edges(slot, 2);
    release_slot_reset(slot);
    wait (regbus_answered);
    value = regbus_value;
    status = regbus_status;
    expected_cycle = slot == 2 ? TRANSMIT_FIRST_ACCESS_CYCLE : FIRST_ACCESS_CYCLE;
    check("reset", waiting && reset_access_cycles[slot_domain(slot)] == expected_cycle,
          $sformatf("%s of 0x%h waiting %0d at the end of the %s reset reached the domain in cycle %0d, %0d expected",
                    kind, address, waiting, slot_name(slot), reset_access_cycles[slot_domain(slot)],
                    expected_cycle));
  endtask

  // ------------------------------------------------------------------
  // transmit table writes across a reset

  // One table write per reset position, from two edges before the write to
  // one edge after the request falls, each with a value that the entry does
  // not hold yet. The entry must read the new value afterwards, and the
  // write must be answered with status 0 and written once.
  task automatic sweep_table_write(logic [15:0] address, logic [31:0] mask, int take_edge, int release_edge);
    logic [31:0] value, data;
    logic [15:0] status, read_status;
    string place;
    for (int k = -2; k <= release_edge - take_edge + 1; k++) begin
      read_register(address, value, read_status);
      data = (value + 32'h0000_0101) & mask;
      if (k < 0)
        place = $sformatf("%0d edges before the table write", -k);
      else if (k == 0)
        place = "just after the edge of the table write";
      else
        place = $sformatf("%0d edges after the table write", k);
      note("tb", 0, $sformatf("write of 0x%h = 0x%h, transmit reset %s", address, data, place));
      write_across_reset(2, address, data, take_edge + k, status);
      read_register(address, value, read_status);
      check("register", status == 0 && read_status == 0 && value == data && watch_takes[2] == 1,
            $sformatf("write of 0x%h = 0x%h with the transmit reset %s: written %0d times, answered with status %0d, reads 0x%h (0x%h expected)",
                      address, data, place, watch_takes[2], status, value, data));
      #2us;
    end
  endtask

  // A write and a SOFT_RESET write of bit 1 right behind it on the bus. The
  // host model holds bridge_rxf_n high for gap cycles after the last word of
  // the write and makes no random gaps meanwhile. A gap of two cycles or
  // more ends the read burst of the bridge, which takes the bus back, so
  // the gap on the bus is then four cycles longer.
  task automatic write_before_soft_reset(logic [15:0] address, logic [31:0] data, int gap,
                                         output logic [15:0] status, output logic [15:0] reset_status,
                                         output int bus_gap);
    logic [7:0]  tag;
    logic [31:0] unused;
    int          write_ticket, reset_ticket, saved_gap, third_word, fourth_word;
    longint      base;
    bit          gap_set;
    saved_gap = host.rxf_gap_percent;
    host.rxf_gap_percent = 0;
    while (host.rxf_gap_left > 0 || host.to_device.size() > 0)
      @(posedge bridge_clk);

    // queue both packets at once
    base = host.words_out;
    tag = host.take_tag();
    write_ticket = host.expect_response(8'h82, tag, 0);
    host.to_device.push_back(host.header(8'h01, tag, 16'h0));
    host.to_device.push_back({16'h0, address});
    host.to_device.push_back(data);
    tag = host.take_tag();
    reset_ticket = host.expect_response(8'h82, tag, 0);
    host.to_device.push_back(host.header(8'h01, tag, 16'h0));
    host.to_device.push_back({16'h0, SOFT_RESET_ADDRESS});
    host.to_device.push_back(32'h2);

    // open the gap once the second word is taken, so it follows the third
    gap_set = 0;
    third_word = -1;
    fourth_word = -1;
    while (fourth_word < 0) begin
      @(posedge bridge_clk);
      #1ps;
      if (!gap_set && host.words_out >= base + 2) begin
        gap_set = 1;
        if (gap > 0)
          host.rxf_gap_left = gap + 1;
      end
      if (third_word < 0 && host.words_out >= base + 3)
        third_word = host.cycles;
      if (host.words_out >= base + 4)
        fourth_word = host.cycles;
    end
    bus_gap = fourth_word - third_word - 1;

    host.wait_done(write_ticket, status, unused);
    host.wait_done(reset_ticket, reset_status, unused);
    host.rxf_gap_percent = saved_gap;
  endtask

  int unsigned race_random = 32'h2545_f491;

  function automatic int unsigned next_race_random();
    race_random ^= race_random << 13;
    race_random ^= race_random >> 17;
    race_random ^= race_random << 5;
    return race_random;
  endfunction

  // Race a write to a random entry of TX_DELAY or MUX_PATTERN against a
  // transmit soft reset, with RUN 0. A write answered with status 0 must
  // have taken effect, and one answered with status 1 may have or not.
  task automatic soft_reset_races(int races);
    logic [15:0] address, status, reset_status, read_status;
    logic [31:0] mask, old, data, value;
    int gap, bus_gap, most_gap;
    int written_new, timed_out_new, timed_out_old, failed;
    int before_reset, after_reset, not_written, zero_gap, zero_gap_failed;
    real started;
    string table_name, kind;
    bit ok;
    written_new = 0;
    timed_out_new = 0;
    timed_out_old = 0;
    failed = 0;
    before_reset = 0;
    after_reset = 0;
    not_written = 0;
    zero_gap = 0;
    zero_gap_failed = 0;
    most_gap = 0;
    for (int race = 0; race < races; race++) begin
      // alternate the tables and the gaps, half of them without a gap
      gap = race % 2 == 0 ? 0 : 1 + (race / 2) % 4;
      if (race % 4 < 2) begin
        address = 16'(16'h2200 + next_race_random() % 512);
        mask = 32'h0000_0fff;
        table_name = "TX_DELAY";
      end else begin
        address = 16'(16'h2400 + next_race_random() % 64);
        mask = 32'hffff_ffff;
        table_name = "MUX_PATTERN";
      end

      read_register(address, old, read_status);
      data = next_race_random() & mask;
      if (data == old)
        data = ~old & mask;
      started = $realtime;
      watch_start(2, address);
      watch_on[2] = 1;
      write_before_soft_reset(address, data, gap, status, reset_status, bus_gap);
      slot_edges(2, 64);
      watch_on[2] = 0;
      read_register(address, value, read_status);

      // where the reset met the write
      if (watch_takes[2] == 0) begin
        not_written++;
        kind = "not written";
      end else if (tx_reset_rise > started && watch_take_time[2] < tx_reset_rise) begin
        before_reset++;
        kind = "written before the reset";
      end else begin
        after_reset++;
        kind = "written after the reset";
      end
      if (bus_gap > most_gap)
        most_gap = bus_gap;

      ok = reset_status == 0 && read_status == 0 && watch_takes[2] <= 1
           && ((status == 0 && value == data) || (status == 1 && (value == data || value == old)));
      if (!ok)
        failed++;
      else if (status == 0)
        written_new++;
      else if (value == data)
        timed_out_new++;
      else
        timed_out_old++;
      if (bus_gap == 0) begin
        zero_gap++;
        if (!ok)
          zero_gap_failed++;
      end
      check("register", ok,
            $sformatf("race %0d: %s 0x%h = 0x%h (was 0x%h), SOFT_RESET 0x2 %0d bridge cycles behind it: answered %0d and %0d, reads 0x%h, %s",
                      race, table_name, address, data, old, bus_gap, status, reset_status, value, kind));
    end
    note("tb", 0, $sformatf("%0d soft reset races: %0d answered 0 with the new value, %0d answered 1 with the new value, %0d answered 1 with the old value, %0d failed",
                            races, written_new, timed_out_new, timed_out_old, failed));
    note("tb", 0, $sformatf("%0d written before the reset, %0d after it, %0d not written; %0d races without a bus gap, %0d of them failed; longest bus gap %0d cycles",
                            before_reset, after_reset, not_written, zero_gap, zero_gap_failed, most_gap));
  endtask

  // ------------------------------------------------------------------
  // cases

  task automatic regbus_reset_conditioning_case();
    logic [31:0] value;
    logic [15:0] status;
    int take_edge, release_edge;
    bring_up();
    wait_frames(1);

    // FE_TRAIN of front end 1 across a conditioning reset, in mid-traffic
    wait_next_fire(20.0);
    measure_crossing(0, WINDOW_DELAY_ADDRESS, register_of(WINDOW_DELAY_ADDRESS, 32'd0), take_edge, release_edge);
    disturbed |= 4'b0010;
    sweep_side_effect(0, FE_TRAIN_ADDRESS, 32'h2, take_edge, release_edge, 0);
    disturbed |= 4'b0100;
    write_through_timeout(0, FE_TRAIN_ADDRESS, 32'h2, 32'h4, take_edge);

    // a read as the first access returns the default
    write_register(WINDOW_DELAY_ADDRESS, 32'd5);
    note("tb", 0, "read of WINDOW_DELAY waiting at the end of a conditioning reset");
    first_access(0, 0, WINDOW_DELAY_ADDRESS, 32'h0, value, status);
    check("reset", status == 0 && value == 32'd0,
          $sformatf("first access after the conditioning reset: WINDOW_DELAY reads 0x%h with status %0d, 0 expected", value, status));

    // a write as the first access is kept
    note("tb", 0, "write of WINDOW_DELAY waiting at the end of a conditioning reset");
    first_access(0, 1, WINDOW_DELAY_ADDRESS, 32'd3, value, status);
    read_register(WINDOW_DELAY_ADDRESS, value, status);
    check("reset", status == 0 && value == 32'd3,
          $sformatf("write of 3 as the first access after the conditioning reset: WINDOW_DELAY reads 0x%h with status %0d", value, status));
    write_register(WINDOW_DELAY_ADDRESS, register_of(WINDOW_DELAY_ADDRESS, 32'd0));
    expect_register("channels after the resets", CHANNEL_ENABLE_ADDRESS, 32'hffff_ffff,
                    register_of(CHANNEL_ENABLE_ADDRESS, 32'hffff_ffff));

    // every front end is trained again and a frame compares
    wait_frames(1);
    expect_register("front ends after the resets", FE_STATUS_ADDRESS, 32'h0000_f0ff, 32'h0000_000f);
  endtask

  task automatic regbus_reset_memory_case();
    logic [31:0] value;
    logic [15:0] status;
    int take_edge, release_edge, compared;
    cine_bring_up(60, 1);
    wait_frames(1);

    // the first abandon comes while a frame is recorded
    wait_copy(0, 1, 30.0);
    check("case", ring_recording, "frame recorded when the abandon writes start");
    measure_crossing(1, LOG_OFFSET_ADDRESS, register_of(LOG_OFFSET_ADDRESS, 32'd16), take_edge, release_edge);
    sweep_side_effect(1, CINE_CONTROL_ADDRESS, 32'h2, take_edge, release_edge, 0);
    while (host.in_packet)
      @(posedge bridge_clk);
    write_through_timeout(1, CINE_CONTROL_ADDRESS, 32'h2, 32'h0, take_edge);
    ring_abandon();
    ring_write_control(0);
    expect_register("CINE_CONTROL after the abandons", CINE_CONTROL_ADDRESS, 32'hffff_ffff, 32'h0);
    expect_cine_status("after the abandons");

    // a read as the first access returns the default
    cine_frames(2);
    note("tb", 0, "read of CINE_FRAMES waiting at the end of a memory reset");
    first_access(1, 0, CINE_FRAMES_ADDRESS, 32'h0, value, status);
    check("reset", status == 0 && value == 32'd60,
          $sformatf("first access after the memory reset: CINE_FRAMES reads 0x%h with status %0d, 60 expected", value, status));

    // a write as the first access is kept
    note("tb", 0, "write of CINE_FRAMES waiting at the end of a memory reset");
    first_access(1, 1, CINE_FRAMES_ADDRESS, 32'd5, value, status);
    ring_frames_setting = 5;
    read_register(CINE_FRAMES_ADDRESS, value, status);
    check("reset", status == 0 && value == 32'd5,
          $sformatf("write of 5 as the first access after the memory reset: CINE_FRAMES reads 0x%h with status %0d", value, status));
    cine_frames(60);
    expect_register("LOG_OFFSET after the resets", LOG_OFFSET_ADDRESS, 32'hffff_ffff,
                    register_of(LOG_OFFSET_ADDRESS, 32'd16));

    // recording starts again in slot 0, and a frame compares meanwhile
    compared = frames_compared;
    cine_control(1);
    freeze_in_last_record();
    wait_frozen();
    expect_cine_status("after recording again");
    read_record(0, "first frame after the memory resets");
    if (frames_compared == compared)
      wait_frames(1);
  endtask

  task automatic regbus_reset_transmit_case();
    logic [31:0] value, old;
    logic [15:0] status;
    logic [15:0] delay_address, pattern_address;
    int take_edge, release_edge;
    bring_up();

    // stop after the first event and let its window end
    wait_next_fire(1.0);
    write_register(RUN_ADDRESS, 32'd0);
    note("tb", 0, "RUN = 0, table writes raced by transmit soft resets");
    #150us;
    soft_reset_races(120);

    // a reset at each edge around the table write
    delay_address = 16'h2200 + 16'(32 * 1 + 7);
    pattern_address = 16'h2400 + 16'(4 * 1 + 2);
    read_register(delay_address, old, status);
    measure_crossing(2, delay_address, old, take_edge, release_edge);
    sweep_table_write(delay_address, 32'h0000_0fff, take_edge, release_edge);
    sweep_table_write(pattern_address, 32'hffff_ffff, take_edge, release_edge);
    read_register(delay_address, old, status);
    write_through_timeout(2, delay_address, (old + 32'd3) & 32'hfff, (old + 32'd5) & 32'hfff, take_edge);
    read_register(delay_address, value, status);
    check("register", status == 0 && value == ((old + 32'd5) & 32'hfff),
          $sformatf("TX_DELAY 0x%h reads 0x%h with status %0d after the write behind the time-out", delay_address,
                    value, status));

    // a read as the first access returns the default
    write_register(EVENTS_PER_FRAME_ADDRESS, 32'd1);
    note("tb", 0, "read of EVENTS_PER_FRAME waiting at the end of a transmit reset");
    first_access(2, 0, EVENTS_PER_FRAME_ADDRESS, 32'h0, value, status);
    check("reset", status == 0 && value == 32'd16,
          $sformatf("first access after the transmit reset: EVENTS_PER_FRAME reads 0x%h with status %0d, 16 expected", value, status));

    // a table write as the first access is kept
    read_register(delay_address, old, status);
    note("tb", 0, "write of TX_DELAY waiting at the end of a transmit reset");
    first_access(2, 1, delay_address, (old + 32'd9) & 32'hfff, value, status);
    read_register(delay_address, value, status);
    check("reset", status == 0 && value == ((old + 32'd9) & 32'hfff),
          $sformatf("write of 0x%h as the first access after the transmit reset: TX_DELAY 0x%h reads 0x%h with status %0d",
                    (old + 32'd9) & 32'hfff, delay_address, value, status));

    // the transmit registers and tables again, then a compared frame
    recover_after_relock();
    wait_frames(1);
  endtask

`endif

  task automatic run_regbus_case(output bit handled);
    handled = 1'b1;
`ifndef TB_NETLIST
    case (case_name)
      "regbus_reset_conditioning": regbus_reset_conditioning_case();
      "regbus_reset_memory": regbus_reset_memory_case();
      "regbus_reset_transmit": regbus_reset_transmit_case();
      default: handled = 1'b0;
    endcase
`else
    handled = 1'b0;
`endif
  endtask
