// Cases and summary

  // ------------------------------------------------------------------
  // vectors

  task automatic load_vectors();
    bit ok;
    logic [1151:0] wide [$];
    logic [31:0] words [$];
    read_registers({vector_dir, "/regs.txt"}, reg_address, reg_value, ok);
    if (!ok) begin
      check("vectors", 0, $sformatf("no register writes in %s", vector_dir));
      finish_run();
    end

    config_events = 0;
    while (config_events < 16 && file_exists($sformatf("%s/adc_e%0d.hex", vector_dir, config_events)))
      config_events++;
    frame_events = int'(register_of(EVENTS_PER_FRAME_ADDRESS, 32'd16));
    image_columns = int'(register_of(IMG_COLS_ADDRESS, 32'd192));
    image_rows = int'(register_of(IMG_ROWS_ADDRESS, 32'd512));
    image_pixels = image_columns * image_rows;

    for (int k = 0; k < config_events; k++) begin
      read_wide($sformatf("%s/cond_e%0d.hex", vector_dir, k), wide, ok);
      cond_words[k] = wide;
      read_words($sformatf("%s/partial_e%0d.hex", vector_dir, k), words, ok);
      partial_words[0][k] = words;
    end
    read_words({vector_dir, "/accum.hex"}, words, ok);
    accum_words[0] = words;
    if (!file_exists({vector_dir, "/frame.hex"}))
      fail("vectors", "file", $sformatf("cannot open %s/frame.hex", vector_dir));

    // the variant differs only in the disabled front ends
    if (variant_mask != 4'h0) begin
      for (int k = 0; k < config_events; k++) begin
        read_words($sformatf("%s/partial_e%0d.hex", variant_dir, k), words, ok);
        partial_words[1][k] = words;
      end
      read_words({variant_dir, "/accum.hex"}, words, ok);
      accum_words[1] = words;
      if (!file_exists({variant_dir, "/frame.hex"}))
        fail("vectors", "file", $sformatf("cannot open %s/frame.hex", variant_dir));
      variant_loaded = 1;
    end
    if (next_dir != "")
      load_next_vectors();

    check("vectors", config_events > 0 && tb_error_count() == 0,
          $sformatf("%s: %0d events, %0d per frame, %0d x %0d image, %0d register writes", vector_dir,
                    config_events, frame_events, image_columns, image_rows, reg_address.size()));
    if (tb_error_count() != 0 || config_events == 0)
      finish_run();
  endtask

  // ------------------------------------------------------------------
  // case settings

  task automatic configure_case();
    period_override = 16;
    case (case_name)
      "reduced": begin
        frames_wanted = 2;
        time_limit_us = 1500.0;
      end
      "event_offset": begin
        frame_limit_us = 2000.0;
        time_limit_us = 2500.0;
      end
      "front_end_skew": begin
        phase_start = '{1500.0, 4000.0, 7000.0, 9500.0};
        drift_rate = '{6.0, -4.5, 5.0, -7.0};
        drift_max = '{1200.0, 1000.0, 1200.0, 900.0};
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 3000.0;
      end
      "front_end_skew_outside": begin
        phase_start = '{2000.0, 12000.0, 22000.0, 31000.0};
        drift_max = '{200.0, 200.0, 200.0, 200.0};
        budget_mask = 4'b0111;
        outside_mask = 4'b1000;
        variant_mask = 4'b1000;
        run_bits = 2'b11;
        time_limit_us = 1500.0;
      end
      "front_end_skew_late": begin
        phase_start = '{1000.0, 2500.0, 4000.0, 20500.0};
        outside_mask = 4'b1000;
        variant_mask = 4'b1000;
        disruptive = 1;
        run_bits = 2'b11;
        time_limit_us = 1500.0;
      end
      "fullscale16": begin
        frame_limit_us = 3000.0;
        time_limit_us = 3500.0;
      end
      "deep_offaxis": begin
        frames_wanted = 2;
        time_limit_us = 1500.0;
      end
      "stopped_bit_clock": begin
        variant_mask = 4'b0100;
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 2000.0;
      end
      "lock_glitch", "separate_resets", "resets_transmit": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 2000.0;
      end
      "slot_wrap": begin
        phase_start = '{4000.0, 5000.0, 6000.0, 6000.0};
        variant_mask = 4'b1000;
        drift_rate = '{0.0, 0.0, 0.0, 0.0};
        run_bits = 2'b11;
        time_limit_us = 2500.0;
      end
      "slot_margin": begin
        phase_start = '{0.0, 8000.0, 9700.0, 4000.0};
        drift_rate = '{0.0, 0.0, 0.0, 0.0};
        time_limit_us = 1500.0;
      end
      "resets", "resets_conditioning", "resets_engine", "resets_memory", "resets_capture": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = case_name == "resets" ? 9000.0 : 2500.0;
      end
      "small_boundary", "small_padding": time_limit_us = 2500.0;
      "abandon_reads": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 2500.0;
      end
      "host_stall": time_limit_us = 4000.0;
      "full": begin
        period_override = -1;
        frame_limit_us = 38000.0;
        time_limit_us = 40000.0;
      end
      default: begin
        if (!configure_cine_case() && !configure_system_case() && !configure_capture_case()
            && !configure_transmit_case() && !configure_fault_case() && !configure_regbus_case()
            && !configure_curved_case()) begin
          check("case", 0, $sformatf("unknown case %s", case_name));
          finish_run();
        end
      end
    endcase

    // phases and drifts may be set from the command line, in picoseconds
    for (int f = 0; f < 4; f++) begin
      int value;
      if ($value$plusargs($sformatf("phase%0d=%%d", f), value))
        phase_start[f] = real'(value);
      if ($value$plusargs($sformatf("drift%0d=%%d", f), value))
        drift_rate[f] = real'(value);
      if ($value$plusargs($sformatf("drift_max%0d=%%d", f), value))
        drift_max[f] = real'(value);
    end
    if (period_override >= 0)
      reg_override[EVENT_PERIOD_ADDRESS] = 32'(period_override);
`ifdef TB_NETLIST
    reg_override[WINDOW_DELAY_ADDRESS] = 32'd2;
    frames_wanted = 1;
`endif
  endtask

  task automatic start_front_ends();
    drift_allowance = 0.0;
    for (int f = 0; f < 4; f++)
      if (drift_rate[f] != 0.0 && drift_max[f] > 0.0)
        drift_allowance = 500.0;
    fe0.set_phase(phase_start[0]);
    fe1.set_phase(phase_start[1]);
    fe2.set_phase(phase_start[2]);
    fe3.set_phase(phase_start[3]);
    fe0.set_drift(drift_rate[0], drift_max[0]);
    fe1.set_drift(drift_rate[1], drift_max[1]);
    fe2.set_drift(drift_rate[2], drift_max[2]);
    fe3.set_drift(drift_rate[3], drift_max[3]);
  endtask

  // A fire that comes later than the sequence needs was held back for a buffer.
  function automatic void set_natural_interval();
    longint period, earliest;
    period = longint'(register_of(EVENT_PERIOD_ADDRESS, 32'd333328));
    earliest = run_bits[1] ? 27520 : 22624;
    natural_interval = period > earliest ? period : earliest;
    natural_interval = (natural_interval + 15) / 16 * 16 + 160;
  endfunction

  // ------------------------------------------------------------------
  // helpers of the cases

  // wait for the next decision, and then for a time after its fire
  task automatic wait_next_fire(real after_us, int index = -1);
    int count;
    count = fired.size();
    forever begin
      wait (fired.size() > count);
      count = fired.size();
      if (index < 0 || fired[count - 1].index == index)
        break;
    end
    wait_after_fire(after_us);
  endtask

  // a new labelling of the samples, after a reset of the slot choice
  function automatic void new_sample_labels(string why);
    offset_known = 0;
    note("tb", 0, $sformatf("fire-to-first-sample offset measured again after %s", why));
  endfunction

`ifndef TB_NETLIST

  task automatic check_reset_access(int domain, string what, logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic [15:0] status;
    read_register(address, value, status);
    check("reset", status == 0 && value == expected && reset_access_cycles[domain] >= 0,
          $sformatf("%s: first access reached the domain %0d cycles after its reset, 0x%h reads 0x%h with status %0d, 0x%h expected",
                    what, reset_access_cycles[domain], address, value, status, expected));
  endtask

`endif

  // engine registers return to their defaults, the event table is kept
  task automatic send_geometry();
    foreach (reg_address[i])
      if (reg_address[i][15:4] == 12'h300)
        host.post_write(reg_address[i], reg_value[i]);
    host.wait_responses();
  endtask

  task automatic recover_transmit();
    send_registers(1);
    arm_pulsers();
    start_imaging();
  endtask

  // a conditioning reset or relock needs the front ends trained again
  task automatic recover_after_relock();
    send_registers(1);
    train_front_ends(budget_mask);
    arm_pulsers();
    start_imaging();
  endtask

`ifndef TB_NETLIST

  // ------------------------------------------------------------------
  // reset cases

  task automatic reset_conditioning();
    wait_next_fire(40.0);
    write_register(WINDOW_DELAY_ADDRESS, 32'd5);
    soft_reset(5'b00001, "the conditioning domain in a window");
    check_reset_access(0, "conditioning reset", WINDOW_DELAY_ADDRESS, 32'd0);
    expect_register("events lost after the reset", EVENTS_LOST_ADDRESS, 32'hffff_ffff, 32'h0);
    check("reset", windows_abandoned > 0, $sformatf("%0d windows abandoned by the conditioning reset", windows_abandoned));
    new_sample_labels("a conditioning reset");
    wait_frames(1);
  endtask

  task automatic reset_transmit();
    logic [31:0] value;
    logic [15:0] status;
    real reset_time;
    bit saw_fe_reset, saw_mux_clear;
    wait_next_fire(40.0);
    reset_time = $realtime;
    soft_reset(5'b00010, "the transmit domain in a window");
    expect_forced_off("the transmit reset", 2000.0);
    check_reset_access(1, "transmit reset", RUN_ADDRESS, 32'd0);
    expect_register("event period after the reset", EVENT_PERIOD_ADDRESS, 32'hffff_ffff, 32'd333328);
    read_register(SAFETY_STATUS_ADDRESS, value, status);
    check("reset", status == 0 && (value & 32'h13) == 32'h12 && pulser_enable === 1'b0 && pulser_ctrl === '0,
          $sformatf("pulsers forced off by the transmit reset, SAFETY_STATUS 0x%h", value));
    saw_fe_reset = fe_reset_fall > reset_time;
    saw_mux_clear = mux_clear_rise > reset_time;
    check("reset", saw_fe_reset && saw_mux_clear && fe_reset_n === 1'b1,
          $sformatf("front-end reset pulsed %0d, multiplexer cleared %0d", saw_fe_reset, saw_mux_clear));
    recover_transmit();
    wait_frames(1);
  endtask

  task automatic reset_engine();
    wait_next_fire(0.0);
    wait (pixel_in_event);
    #5us;
    soft_reset(5'b00100, "the engine domain inside an event");
    check_reset_access(2, "engine reset", IMG_COLS_ADDRESS, 32'd192);
    send_geometry();
    wait_frames(1);
  endtask

  task automatic reset_memory();
    wait_next_fire(0.0);
    wait (pixel_in_event);
    #3us;
    soft_reset(5'b01000, "the memory domain with commands in flight");
    check_reset_access(3, "memory reset", FRAME_COUNT_ADDRESS, 32'd0);
    wait_frames(1);
  endtask

  task automatic reset_capture();
    logic [31:0] value;
    logic [15:0] status;
    wait_next_fire(110.0);
    soft_reset(5'b10000, "the capture units between windows");
    disturbed = 4'hf;
    #2us;
    read_register(FE_STATUS_ADDRESS, value, status);
    check("reset", status == 0 && value[3:0] == 4'h0 && value[7:4] == 4'hf && value[15:12] == 4'hf,
          $sformatf("capture reset leaves every front end flagged and pending, FE_STATUS 0x%h", value));
    wait_frames(1);
  endtask

`endif

  // ------------------------------------------------------------------
  // cases

  task automatic run_case();
    logic [31:0] value, slot_before [4], slot_after [4];
    logic [15:0] status;
    bit crossed;
    int shifts;
    real period_ns, expected_ns;
`ifdef TB_NETLIST
    if (case_name != "reduced")
      check("case", 0, $sformatf("case %s needs the RTL, only reduced runs on the netlist", case_name));
    bring_up();
    wait_frames(frames_wanted);
`else
    case (case_name)
      "reduced", "fullscale16", "deep_offaxis", "slot_margin", "front_end_skew_outside", "front_end_skew_late": begin
        bring_up();
        wait_frames(frames_wanted);
        if (case_name == "front_end_skew_outside") begin
          read_register(FE_STATUS_ADDRESS, value, status);
          check("case", status == 0 && value[7:4] == 4'b1000 && value[2:0] == 3'b111,
                $sformatf("front end 3 outside the budget is flagged, the others imaging, FE_STATUS 0x%h", value));
        end

        // read the counters just after a fire, with the next one far away
        wait_next_fire(1.0);
        expect_register("events fired", EVENT_COUNT_ADDRESS, 32'hffff_ffff, 32'(event_total()));
        read_register(FRAMES_SENT_ADDRESS, value, status);
        check("register", status == 0 && value >= 32'(frames_seen) && value <= 32'(frames_seen + 1),
              $sformatf("FRAMES_SENT %0d with %0d frames at the host", value, frames_seen));
        expect_register("armed and imaging", STATUS_ADDRESS, 32'hf7, 32'h05);
        check("case", status_led === 2'b01, $sformatf("status_led %b, imaging and not forced off", status_led));
      end

      "event_offset": begin
        bring_up();
        wait_frames(1);

        // read just after a fire, when no event is waiting for a buffer
        wait_next_fire(1.0);
        read_register(EVENTS_DELAYED_ADDRESS, value, status);
        check("case", status == 0 && events_held_back > 0 && value == 32'(events_held_back),
              $sformatf("EVENTS_DELAYED %0d, %0d events seen held back", value, events_held_back));
      end

      "front_end_skew": begin
        bring_up();
        wait_frames(1);
        wait_next_fire(110.0);
        write_register(FE_TRAIN_ADDRESS, 32'h2);
        wait_frames(1);
        wait_next_fire(50.0);
        soft_reset(5'b00001, "the conditioning domain in a window");
        new_sample_labels("a conditioning reset");
        wait_frames(1);
        expect_register("front ends after the retrains", FE_STATUS_ADDRESS, 32'h0000_f0ff, 32'h0000_000f);
      end

      "stopped_bit_clock": begin
        bring_up();
        wait_frames(1);
        wait_next_fire(110.0);
        fe2.stop_clock();
        disturbed |= 4'b0100;
        budget_mask = 4'b1011;
        #5us;
        read_register(FE_STATUS_ADDRESS, value, status);
        check("case", status == 0 && value[10] == 1'b0 && value[6] == 1'b1,
              $sformatf("stopped bit clock of front end 2 answered and flagged, FE_STATUS 0x%h, status %0d", value, status));
        read_register(FE_SLOT_ADDRESS + 16'd2, value, status);
        check("case", status == 0, $sformatf("FE_SLOT of the stopped front end answered, 0x%h, status %0d", value, status));
        wait_frames(1);
        expect_register("no force-off while a front end is stopped", SAFETY_STATUS_ADDRESS, 32'hff, 32'h01);
        domain_in_reset();
      end

      "lock_glitch": begin
        bring_up();
        wait_next_fire(50.0);
        lock_glitch();
        new_sample_labels("a PLL A relock");
        recover_after_relock();
        wait_frames(1);
      end

      "slot_wrap": begin
        bring_up();
        wait_frames(1);
        for (int f = 0; f < 4; f++)
          read_register(FE_SLOT_ADDRESS + 16'(f), slot_before[f], status);

        // move front end 3 two bit times later until its transition crosses a period
        crossed = 0;
        shifts = 0;
        while (!crossed && shifts < 4) begin
          wait_next_fire(110.0);
          shifts++;
          fe3.set_phase(phase_start[3] + real'(shifts) * real'(longint'(2.0 * BIT_TIME)));
          disturbed |= 4'b1000;
          write_register(FE_TRAIN_ADDRESS, 32'h8);
          wait_next_fire(0.0);
          read_register(FE_SLOT_ADDRESS + 16'd3, slot_after[3], status);
          read_register(FE_STATUS_ADDRESS, value, status);
          note("tb", 0, $sformatf("FE_STATUS 0x%h after %0d shifts", value, shifts));
          show_slots();

          // the latest slot is the delay minus one, and it wraps at a period
          crossed = $signed(slot_after[3][15:8]) > $signed(slot_before[3][15:8])
                    && (($signed(slot_after[3][15:8]) - 1) >>> 2) != (($signed(slot_before[3][15:8]) - 1) >>> 2);
        end
        check("case", crossed, $sformatf("front end 3 delay moved from %0d to %0d across a sample period after %0d shifts of two bit times",
                                         $signed(slot_before[3][15:8]), $signed(slot_after[3][15:8]), shifts));
        wait_frames(1);
      end

      "separate_resets": begin
        bring_up();
        wait_next_fire(30.0);
        soft_reset(5'b00010, "the transmit domain");
        expect_forced_off("the transmit reset", 2000.0);
        #37us;
        soft_reset(5'b00001, "the conditioning domain");
        new_sample_labels("a conditioning reset");
        #20us;
        recover_after_relock();
        wait_frames(1);
      end

      "resets_conditioning", "resets_transmit", "resets_engine", "resets_memory", "resets_capture": begin
        bring_up();
        if (case_name != "resets_transmit")
          wait_frames(1);
        case (case_name)
          "resets_conditioning": reset_conditioning();
          "resets_transmit": reset_transmit();
          "resets_engine": reset_engine();
          "resets_memory": reset_memory();
          default: reset_capture();
        endcase
      end

      "resets": begin
        bring_up();
        reset_transmit();
        reset_conditioning();
        reset_engine();
        reset_memory();
        reset_capture();
      end

      "small_boundary", "small_padding": begin
        bring_up();
        wait_frames(2);
      end

      "abandon_reads": begin
        bring_up();
        wait_frames(1);

        // the previous frame has completed when event 0 of the next one starts
        wait (pixel_in_event && pixel_event == 0);
        #1us;
        soft_reset(5'b00100, "the engine just after a frame completed and the next one started");
        send_geometry();

        // reads of event 1 are in flight while its pixels stream
        wait (pixel_in_event && pixel_event == 1);
        #2us;
        soft_reset(5'b00100, "the engine with reads of event 1 in flight");
        send_geometry();
        wait_frames(1);
      end

      "host_stall": begin
        bring_up();
        wait_frames(1);
        host.pause_host();
        repeat (6) @(posedge dut.image_memory.buffers.frame_done);
        host.resume_host();
        wait_frames(1);
        read_register(FRAMES_DROPPED_ADDRESS, value, status);
        check("case", status == 0 && value > 0, $sformatf("FRAMES_DROPPED %0d while the host stopped reading", value));
      end

      "full": begin
        bring_up();
        wait_frames(1);

        // the frame period runs from one fire of event 0 to the next
        if (fire_of_index(0, 1) < 0.0)
          wait_next_fire(0.0, 0);
        period_ns = (fire_of_index(0, 1) - fire_of_index(0, 0)) / 1000.0;
        expected_ns = real'(frame_events) * real'(register_of(EVENT_PERIOD_ADDRESS, 32'd333328)) * TX_PERIOD / 1000.0;
        note("tb", 0, $sformatf("frame period %0.4f ms (%0.4f frames/s), frame at the host %0.3f ms after its last fire",
                                period_ns / 1.0e6, 1.0e9 / period_ns,
                                (host.frame_time[0] - fire_of_index(frame_events - 1, 0)) / 1.0e9));
        check("case", period_ns > expected_ns - 0.001 && period_ns < expected_ns + 0.001 && events_held_back == 0,
              $sformatf("frame period %0.3f ns, %0.3f ns expected, %0d events held back", period_ns, expected_ns,
                        events_held_back));
      end

      default: begin
        bit handled;
        run_cine_case(handled);
        if (!handled)
          run_system_case(handled);
        if (!handled)
          run_capture_case(handled);
        if (!handled)
          run_transmit_case(handled);
        if (!handled)
          run_fault_case(handled);
        if (!handled)
          run_regbus_case(handled);
        if (!handled)
          run_curved_case(handled);
        if (!handled)
          check("case", 0, $sformatf("case %s has no sequence", case_name));
      end
    endcase
`endif
  endtask

  // fire time of the n-th fired event with a given index, or -1
  function automatic real fire_of_index(int index, int n);
    foreach (fired[i])
      if (fired[i].index == index && fired[i].state != DECIDED) begin
        if (n == 0)
          return fired[i].fire_time;
        n--;
      end
    return -1.0;
  endfunction

`ifndef TB_NETLIST

  // PLL A loses lock for 200 ns between two safety-clock edges.
  task automatic lock_glitch();
    logic [31:0] value;
    logic [15:0] status;
    real edge_time;
    @(posedge dut.safety_clk);
    edge_time = $realtime;
    #50ns;
    note("tb", 0, "PLL A loses lock for 200 ns");
    dut.clocks.pll_a.force_unlock = 1'b1;
    expect_forced_off("the loss of lock", 20.0);
    #(edge_time + 250000.0 - $realtime);
    dut.clocks.pll_a.force_unlock = 1'b0;
    check("case", $realtime - edge_time < 410000.0, $sformatf("loss of lock ended %0.1f ns after a safety-clock edge",
                                                              ($realtime - edge_time) / 1000.0));
    #20us;
    read_register(SAFETY_STATUS_ADDRESS, value, status);
    check("case", status == 0 && (value & 32'h43) == 32'h42, $sformatf("forced off by the lock latch, SAFETY_STATUS 0x%h", value));
    #200us;
    read_register(SAFETY_STATUS_ADDRESS, value, status);
    check("case", status == 0 && value[1] && !value[0] && pulser_enable === 1'b0,
          $sformatf("still off 200 us later without an arm, SAFETY_STATUS 0x%h", value));
  endtask

  // A register of a domain held in reset times out, and heartbeats pass it.
  task automatic domain_in_reset();
    logic [31:0] value, timeouts_before;
    logic [15:0] status;
    real started;
    bit heartbeat_seen;
    read_register(TIMEOUTS_ADDRESS, timeouts_before, status);
    note("tb", 0, "PLL B loses lock, the engine domain is held in reset");
    dut.clocks.pll_b.force_unlock = 1'b1;
    #1us;
    started = $realtime;
    fork
      read_register(IMG_COLS_ADDRESS, value, status);
      begin
        logic toggle;
        #2us;
        toggle = dut.heartbeat_toggle;
        host.send_heartbeat();
        #1us;
        heartbeat_seen = dut.heartbeat_toggle !== toggle;
      end
    join
    check("case", status == 1 && $realtime - started > 10.24e6,
          $sformatf("read of the engine in reset ended with status %0d after %0.2f us", status, ($realtime - started) / 1.0e6));
    check("case", heartbeat_seen, "heartbeat decoded while a read waits for its time-out");
    dut.clocks.pll_b.force_unlock = 1'b0;
    expect_register("time-outs counted", TIMEOUTS_ADDRESS, 32'hffff_ffff, timeouts_before + 1);
    read_register(SAFETY_STATUS_ADDRESS, value, status);
    check("case", status == 0 && value[7] == 1'b0, $sformatf("no heartbeat cause, SAFETY_STATUS 0x%h", value));
  endtask

`endif

  // ------------------------------------------------------------------
  // end of the run

  task automatic final_report();
    int fired_count;
    fired_count = 0;
    foreach (fired[i])
      if (fired[i].state != DECIDED)
        fired_count++;
    note("tb", 0, $sformatf("%0d events fired, %0d held back, %0d windows abandoned, %0d starts ignored, %0d frames received, %0d compared, %0d images compared",
                            fired_count, events_held_back, windows_abandoned, starts_ignored, frames_seen,
                            frames_compared, accum_compared));
    host.report();
    sdram_a.report();
    sdram_b.report();
  endtask

  task automatic finish_run();
    int errors, failed;
    final_report();

    // every model error, and any other $error such as an RTL assertion
    errors = int'(tb_pkg::error_count);
    if (tb_error_count() > errors)
      errors = tb_error_count();
    failed = checks_failed + errors;
    tb_pkg::summary();
    check_table();
    $display("[%s] summary: case %s, %0d checks passed, %0d checks failed, %0d errors reported", time_text(), case_name,
             checks_passed, checks_failed, errors);
    $display("%0d passed, %0d failed", checks_passed, failed);
    tb_exit((failed != 0 || checks_passed == 0) ? 1 : 0);
  endtask

  initial begin : main
    int limit_value;
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      check("vectors", 0, "no +vectors=DIR given");
      finish_run();
    end
    void'($value$plusargs("variant=%s", variant_dir));
    void'($value$plusargs("next_vectors=%s", next_dir));
    note("tb", 0, $sformatf("case %s, vectors %s", case_name, vector_dir));
    configure_case();
    if ($value$plusargs("time_limit_us=%d", limit_value))
      time_limit_us = real'(limit_value);
    load_vectors();
    set_natural_interval();
    start_front_ends();

    fork
      begin
        #(time_limit_us * 1.0e6);
        check("case", 0, $sformatf("time limit of %0.0f us reached", time_limit_us));
        finish_run();
      end
      begin
        run_case();
        finish_run();
      end
    join_none
  end
