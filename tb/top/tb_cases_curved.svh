// Curved geometry cases

  localparam logic [15:0] IMG_DZ_ADDRESS    = 16'h3004;
  localparam logic [15:0] GEOM_MODE_ADDRESS = 16'h3008;
  localparam logic [15:0] GEOM_RHO_ADDRESS  = 16'h3009;
  localparam logic [15:0] GEOM_LAST_ADDRESS = 16'h300a;
  localparam logic [15:0] GEOM_TABLE_ADDRESS = 16'h3800;

  // ------------------------------------------------------------------
  // vectors of the geometry a case changes to

  logic [15:0] next_address [$];
  logic [31:0] next_value [$];

  function automatic logic [31:0] next_register(logic [15:0] address, logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    foreach (next_address[i])
      if (next_address[i] == address)
        value = next_value[i];
    return value;
  endfunction

  // The pixel and frame checks take the image size and the frame length from
  // the first vectors, so the next ones must keep both.
  task automatic load_next_vectors();
    bit ok;
    logic [1151:0] wide [$];
    logic [31:0] words [$];
    int columns, rows, per_frame;
    read_registers({next_dir, "/regs.txt"}, next_address, next_value, ok);
    if (!ok)
      return;

    next_events = 0;
    while (next_events < 16 && file_exists($sformatf("%s/adc_e%0d.hex", next_dir, next_events)))
      next_events++;
    for (int k = 0; k < next_events; k++) begin
      read_wide($sformatf("%s/cond_e%0d.hex", next_dir, k), wide, ok);
      cond_next[k] = wide;
      read_words($sformatf("%s/partial_e%0d.hex", next_dir, k), words, ok);
      partial_words[NEXT_SET][k] = words;
    end
    read_words({next_dir, "/accum.hex"}, words, ok);
    accum_words[NEXT_SET] = words;
    if (!file_exists({next_dir, "/frame.hex"}))
      fail("vectors", "file", $sformatf("cannot open %s/frame.hex", next_dir));

    columns = int'(next_register(IMG_COLS_ADDRESS, 32'd192));
    rows = int'(next_register(IMG_ROWS_ADDRESS, 32'd512));
    per_frame = int'(next_register(EVENTS_PER_FRAME_ADDRESS, 32'd16));
    next_loaded = next_events == config_events && columns == image_columns && rows == image_rows
                  && per_frame == frame_events;
    check("vectors", next_loaded,
          $sformatf("%s: %0d events, %0d per frame, %0d x %0d image, against %0d, %0d and %0d x %0d of the first vectors",
                    next_dir, next_events, per_frame, columns, rows, config_events, frame_events, image_columns,
                    image_rows));
    if (!next_loaded)
      finish_run();
  endtask

  // ------------------------------------------------------------------
  // settings of the curved cases, 1 if the case is one of them

  function automatic bit configure_curved_case();
`ifdef TB_NETLIST
    return 1'b0;
`else
    case (case_name)
      "curved_frame", "curved_sources": begin
        frames_wanted = 2;
        strict_frames = 1;
        frame_limit_us = 2500.0;
        time_limit_us = 5000.0;
      end
      "curved_restart", "curved_depth_change", "curved_to_linear": begin
        strict_frames = 1;
        time_limit_us = 5000.0;
      end
      "curved_engine_reset": begin
        strict_frames = 1;
        disruptive = 1;
        time_limit_us = 6000.0;
      end
      "curved_cine": time_limit_us = 8000.0;
      default: return 1'b0;
    endcase
    return 1'b1;
`endif
  endfunction

`ifndef TB_NETLIST

  // ------------------------------------------------------------------
  // scheduling slots of the engine control in its RUN state, and those of
  // them that issued no row

  longint run_slots;
  longint empty_slots;
  longint empty_slots_held;
  bit     credits_held;
  bit     credit_hold_stop;
  int     credit_holds;

  always @(posedge dut.engine_clk)
    if (dut.beamformer_engine.control.decide === 1'b1
        && dut.beamformer_engine.control.state == dut.beamformer_engine.control.RUN) begin
      run_slots++;
      if (dut.beamformer_engine.control.schedule_row !== 1'b1) begin
        empty_slots++;
        if (credits_held)
          empty_slots_held++;
      end
    end

  // Hold px_free at 0 for a while, as a memory that stops taking pixels
  // would. Any value up to the free entries is a valid credit, so the
  // images must not change.
  task automatic hold_pixel_credits();
    while (!credit_hold_stop) begin
      wait (pixel_in_event || credit_hold_stop);
      repeat ($urandom_range(200, 40)) @(posedge dut.engine_clk);
      if (credit_hold_stop)
        break;
      force dut.px_free = 10'd0;
      credits_held = 1;
      repeat ($urandom_range(120, 16)) @(posedge dut.engine_clk);
      release dut.px_free;
      credits_held = 0;
      credit_holds++;
    end
  endtask

  // ------------------------------------------------------------------
  // register sequences

  // Post the case's writes in one address range, in file order.
  task automatic post_range(logic [15:0] low, logic [15:0] high);
    int sent;
    sent = 0;
    foreach (reg_address[i])
      if (reg_address[i] >= low && reg_address[i] <= high && reg_address[i] != RUN_ADDRESS) begin
        host.post_write(reg_address[i], reg_override.exists(reg_address[i]) ? reg_override[reg_address[i]] : reg_value[i]);
        sent++;
      end
    host.wait_responses();
    note("tb", 1, $sformatf("%0d register writes sent to 0x%h..0x%h", sent, low, high));
  endtask

  // Events decided from now on take the next vectors. The sequencer has
  // stopped by now and prepares the next event again when RUN is set, so
  // that event also takes the new transmit tables.
  task automatic change_to_next_vectors();
    reg_address = next_address;
    reg_value = next_value;
    use_next = 1;
    note("tb", 0, $sformatf("events from record %0d on are compared with %s", fired.size(), next_dir));
  endtask

  // Change the geometry with RUN at 0, in the order of the user guide: the
  // start table, GEOM_LAST and GEOM_RHO, the event table with the other
  // registers, the image registers, and GEOM_MODE last.
  task automatic send_geometry_change();
    post_range(GEOM_TABLE_ADDRESS, 16'h3fff);
    post_range(GEOM_LAST_ADDRESS, GEOM_LAST_ADDRESS);
    post_range(GEOM_RHO_ADDRESS, GEOM_RHO_ADDRESS);
    post_range(16'h3400, 16'h37ff);
    post_range(16'h0000, 16'h2fff);
    post_range(16'h4000, 16'hffff);
    post_range(16'h3000, 16'h3007);
    write_register(GEOM_MODE_ADDRESS, register_of(GEOM_MODE_ADDRESS, 32'h0));
    note("tb", 0, $sformatf("geometry changed, GEOM_MODE = %0d", register_of(GEOM_MODE_ADDRESS, 32'h0)));
  endtask

  // After an engine reset the image registers read their reset values, and
  // the GEOM registers keep what regs.txt wrote. Only the image registers
  // are written again, so any pass-over that follows comes from the reset.
  task automatic engine_after_reset(string what);
    check_reset_access(2, what, IMG_COLS_ADDRESS, 32'd192);
    expect_register("IMG_ROWS after the engine reset", IMG_ROWS_ADDRESS, 32'hffff, 32'd512);
    expect_register("IMG_X0 after the engine reset", 16'h3002, 32'hffff, 32'h0000_f0c9);
    expect_register("IMG_DX after the engine reset", 16'h3003, 32'hffff, 32'd41);
    expect_register("IMG_DZ after the engine reset", IMG_DZ_ADDRESS, 32'hffff, 32'd30);
    expect_register("APOD_FNUM after the engine reset", 16'h3005, 32'hffff, 32'd6);
    expect_register("PHASE_KAPPA after the engine reset", 16'h3006, 32'hffff, 32'd1024);
    expect_register("SUM_SHIFT after the engine reset", 16'h3007, 32'hffff, 32'd7);
    expect_register("GEOM_MODE kept through the engine reset", GEOM_MODE_ADDRESS, 32'hffff_ffff,
                    register_of(GEOM_MODE_ADDRESS, 32'd0));
    expect_register("GEOM_RHO kept through the engine reset", GEOM_RHO_ADDRESS, 32'hffff_ffff,
                    register_of(GEOM_RHO_ADDRESS, 32'd10390));
    expect_register("GEOM_LAST kept through the engine reset", GEOM_LAST_ADDRESS, 32'hffff_ffff,
                    register_of(GEOM_LAST_ADDRESS, 32'd511));

    post_range(16'h3000, 16'h3007);
    note("tb", 0, "image registers written again after the reset");
  endtask

  // ------------------------------------------------------------------
  // handovers and the end of the latest engine reset

  real handover_time [int];
  real engine_reset_end = -1.0;

  always @(dut.filled_toggle)
    if ($realtime > 0)
      fork
        begin
          #1;
          handover_time[int'(dut.filled_frame) * 16 + int'(dut.filled_index)] = $realtime;
        end
      join_none

  always @(negedge dut.engine_rst)
    engine_reset_end = $realtime;

  // ------------------------------------------------------------------
  // helpers of the cases

  function automatic bit left_engine(int index, int frame);
    return frame_records.exists(frame) && frame_records[frame].seen[index]
           && !(pixel_in_event && pixel_event == index && pixel_frame == frame);
  endfunction

  task automatic wait_beamformed(int index, int frame, real limit_us = 500.0);
    real deadline;
    deadline = $realtime + limit_us * 1.0e6;
    while (!left_engine(index, frame) && $realtime < deadline)
      #1us;
    check("case", left_engine(index, frame), $sformatf("event %0d of frame %0d has left the engine", index, frame));
  endtask

  // stop the events right after the fire of an event, and return its frame
  task automatic stop_after_fire(int index, output int frame);
    wait_next_fire(1.0, index);
    frame = fired[fired.size() - 1].frame;
    write_register(RUN_ADDRESS, 32'd0);
    note("tb", 0, $sformatf("RUN = 0 after the fire of event %0d of frame %0d", index, frame));
  endtask

  // The sequence after the last fire, which prepares the next event, ends
  // 172 us after it at the latest.
  task automatic wait_stopped(int index, int frame);
    wait_beamformed(index, frame);
    wait_after_fire(180.0);
  endtask

  task automatic wait_next_compared(real limit_us = 2500.0);
    int earlier;
    real deadline;
    earlier = packets_of(NEXT_SET);
    deadline = $realtime + limit_us * 1.0e6;
    while (packets_of(NEXT_SET) == earlier && $realtime < deadline)
      #10us;
    check("case", packets_of(NEXT_SET) > earlier,
          $sformatf("a frame packet compared with %s within %0.0f us", next_dir, limit_us));
  endtask

  function automatic int packets_of(int set);
    int count;
    count = 0;
    foreach (packet_set[i])
      if (packet_set[i] == set)
        count++;
    return count;
  endfunction

  // The first frame packet numbered after a frame, and the set it was compared with.
  task automatic check_first_after(int frame, int set, string what);
    int found;
    found = -1;
    for (int p = 0; p < packet_set.size() && found < 0; p++)
      if ((int'(host.frame_number[p]) & 16'hffff) > frame)
        found = p;
    check("case", found >= 0 && packet_set[found] == set,
          $sformatf("%s: first frame packet after frame %0d is frame %0d, compared with set %0d (%0d expected)", what,
                    frame, found >= 0 ? int'(host.frame_number[found]) & 16'hffff : -1,
                    found >= 0 ? packet_set[found] : -1, set));
  endtask

  function automatic bit packet_arrived(int frame, int set);
    for (int p = 0; p < packet_set.size(); p++)
      if ((int'(host.frame_number[p]) & 16'hffff) == frame && packet_set[p] == set)
        return 1;
    return 0;
  endfunction

  task automatic expect_curved(bit curved, string what);
    check("vectors", register_of(GEOM_MODE_ADDRESS, 32'h0) == 32'(curved),
          $sformatf("%s: GEOM_MODE %0d in regs.txt, %0d expected", what, register_of(GEOM_MODE_ADDRESS, 32'h0), curved));
  endtask

  // The depth-step vectors differ from the first only in IMG_DZ.
  function automatic bit only_depth_differs();
    if (next_address.size() != reg_address.size())
      return 0;
    foreach (reg_address[i])
      if (next_address[i] != reg_address[i] || (reg_address[i] != IMG_DZ_ADDRESS && next_value[i] != reg_value[i]))
        return 0;
    return next_register(IMG_DZ_ADDRESS, 32'd30) != register_of(IMG_DZ_ADDRESS, 32'd30);
  endfunction

  // An event handed over after the latest engine reset must never reach
  // the pixel FIFO.
  task automatic check_passed_over(int frame, int index, string what);
    int key;
    key = 16 * frame + index;
    check("case", handover_time.exists(key) && handover_time[key] > engine_reset_end && frame_records.exists(frame)
          && !frame_records[frame].seen[index],
          $sformatf("%s: event %0d of frame %0d handed over %0.1f us after the reset ended, reached the pixel FIFO %0d",
                    what, index, frame, handover_time.exists(key) ? (handover_time[key] - engine_reset_end) / 1.0e6 : -1.0,
                    frame_records.exists(frame) ? frame_records[frame].seen[index] : 0));
  endtask

  // first event of the frame whose ZV lies above GEOM_RHO, or -1
  function automatic int far_source_event();
    for (int k = 0; k < frame_events; k++)
      if (register_of(16'(16'h3401 + 64 * k), 32'h0) > register_of(GEOM_RHO_ADDRESS, 32'd10390))
        return k;
    return -1;
  endfunction

  // start entry read by the most weighted lanes of event 0
  task automatic most_used_entry(output int entry, output int uses);
    logic [1151:0] delays [$];
    bit ok;
    int count [512];
    int element [32];
    int x0, dx, column, difference;
    read_wide({vector_dir, "/delay_e0.hex"}, delays, ok);
    x0 = int'(signed'(register_of(16'h3002, -32'sd3895)));
    dx = int'(signed'(register_of(16'h3003, 32'd41)));
    for (int c = 0; c < 32; c++)
      element[c] = int'(signed'(register_of(16'(16'h3420 + c), 32'h0)));
    foreach (count[m])
      count[m] = 0;
    foreach (delays[p]) begin
      column = (p / (8 * image_rows)) * 8 + p % 8;
      for (int c = 0; c < 32; c++) begin
        difference = x0 + column * dx - element[c];
        if (difference < 0)
          difference = -difference;
        if (delays[p][24 * c + 21] && difference < 512)
          count[difference]++;
      end
    end
    entry = 0;
    for (int m = 1; m < 512; m++)
      if (count[m] > (entry == 0 ? 0 : count[entry]) && register_of(16'(GEOM_TABLE_ADDRESS + 4 * m), 32'h0) != '0)
        entry = m;
    uses = count[entry];
  endtask

  function automatic int source_depths();
    logic [31:0] depths [$];
    bit known;
    for (int k = 0; k < frame_events; k++) begin
      known = 0;
      foreach (depths[d])
        if (depths[d] == register_of(16'(16'h3401 + 64 * k), 32'h0))
          known = 1;
      if (!known)
        depths.push_back(register_of(16'(16'h3401 + 64 * k), 32'h0));
    end
    return depths.size();
  endfunction

  // ------------------------------------------------------------------
  // cases

  task automatic run_curved_case(output bit handled);
    handled = 1'b1;
    case (case_name)
      "curved_frame": curved_frame();
      "curved_sources": curved_sources();
      "curved_restart": curved_restart();
      "curved_depth_change": curved_depth_change();
      "curved_to_linear": curved_to_linear();
      "curved_engine_reset": curved_engine_reset();
      "curved_cine": curved_cine();
      default: handled = 1'b0;
    endcase
  endtask

  // Host stalls as in the full-size case, and px_free held at 0, so that
  // scheduling slots of the engine stay empty inside curved rows.
  task automatic curved_frame();
    expect_curved(1, "curved frame");
    host.txe_stall_percent = 20;
    bring_up();
    fork
      hold_pixel_credits();
    join_none
    wait_frames(frames_wanted);
    credit_hold_stop = 1;
    note("tb", 0, $sformatf("%0d scheduling slots in RUN, %0d without a row, %0d of them in %0d holds of px_free",
                            run_slots, empty_slots, empty_slots_held, credit_holds));
    check("case", empty_slots_held > 0,
          $sformatf("%0d empty row slots while px_free was held at 0", empty_slots_held));
  endtask

  // One event has ZV above RHO, so every lane of it has weight 0 and its
  // pixels must all be zero.
  task automatic curved_sources();
    int far, nonzero, frames_far;
    expect_curved(1, "curved sources");
    check("vectors", source_depths() >= 2,
          $sformatf("%0d virtual-source depths in the %0d events of a frame", source_depths(), frame_events));
    far = far_source_event();
    nonzero = 0;
    if (far >= 0)
      foreach (partial_words[0][far][p])
        if (partial_words[0][far][p][23:0] != '0)
          nonzero++;
    check("vectors", far >= 0 && nonzero == 0 && partial_words[0][far].size() == image_pixels,
          $sformatf("event %0d has ZV %0d above GEOM_RHO %0d, and %0d of its partials are not zero", far,
                    far >= 0 ? register_of(16'(16'h3401 + 64 * far), 32'h0) : 0, register_of(GEOM_RHO_ADDRESS, 32'd10390),
                    nonzero));
    bring_up();
    wait_frames(frames_wanted);

    frames_far = 0;
    if (far >= 0)
      foreach (frame_records[f])
        if (frame_records[f].complete[far])
          frames_far++;
    check("case", frames_far >= frames_wanted,
          $sformatf("event %0d with ZV above GEOM_RHO gave zero pixels in %0d frames", far, frames_far));
  endtask

  // Linear imaging is stopped after event 0, the geometry changed to curved
  // and RUN set again. Event 1 of the stopped frame is passed over, so that
  // frame never reaches the host.
  task automatic curved_restart();
    int frame;
    expect_curved(0, "linear frames before the change");
    bring_up();
    wait_frames(1);

    stop_after_fire(0, frame);
    forbidden_frames.push_back(frame);
    wait_stopped(0, frame);
    change_to_next_vectors();
    expect_curved(1, "after the change");
    send_geometry_change();
    start_imaging();
    wait_next_compared();

    check("case", handover_flags.exists(16 * frame + 1) && frame_records.exists(frame) && !frame_records[frame].seen[1],
          $sformatf("event 1 of frame %0d handed over %0d, reached the pixel FIFO %0d", frame,
                    handover_flags.exists(16 * frame + 1), frame_records[frame].seen[1]));
    check_first_after(frame - 1, NEXT_SET, "curved restart");
  endtask

  // IMG_DZ alone is changed at a frame boundary, with the start table left as it is.
  task automatic curved_depth_change();
    int frame;
    expect_curved(1, "curved depth change");
    check("vectors", only_depth_differs(),
          $sformatf("%s and %s differ only in IMG_DZ (%0d and %0d)", vector_dir, next_dir,
                    register_of(IMG_DZ_ADDRESS, 32'd30), next_register(IMG_DZ_ADDRESS, 32'd30)));
    bring_up();
    wait_frames(1);

    stop_after_fire(frame_events - 1, frame);
    wait_stopped(frame_events - 1, frame);
    change_to_next_vectors();
    write_register(IMG_DZ_ADDRESS, register_of(IMG_DZ_ADDRESS, 32'd30));
    note("tb", 0, $sformatf("IMG_DZ = %0d", register_of(IMG_DZ_ADDRESS, 32'd30)));
    start_imaging();
    wait_next_compared();

    check("case", packet_arrived(frame, 0), $sformatf("frame %0d before the change compared with %s", frame, vector_dir));
    check_first_after(frame, NEXT_SET, "new depth step");
  endtask

  // GEOM_MODE = 0 is written while the last curved event of a frame is
  // beamformed, which must finish that frame in the curved geometry.
  task automatic curved_to_linear();
    int frame;
    real deadline;
    bit during;
    expect_curved(1, "curved frames before the change");
    bring_up();
    wait_frames(1);

    stop_after_fire(frame_events - 1, frame);
    deadline = $realtime + 500.0e6;
    while (!(pixel_in_event && pixel_event == frame_events - 1 && pixel_frame == frame) && $realtime < deadline)
      #100ns;
    wait (pixel_count >= 100 || !pixel_in_event);
    write_register(GEOM_MODE_ADDRESS, 32'h0);
    during = pixel_in_event && pixel_event == frame_events - 1 && pixel_frame == frame;
    check("case", during, $sformatf("GEOM_MODE = 0 answered while event %0d of frame %0d streamed its pixels (%0d issued)",
                                    frame_events - 1, frame, pixel_count));
    wait_stopped(frame_events - 1, frame);

    change_to_next_vectors();
    expect_curved(0, "after the change");
    send_geometry_change();
    start_imaging();
    wait_next_compared();

    check("case", packet_arrived(frame, 0), $sformatf("frame %0d, curved to its last event, compared with %s", frame,
                                                      vector_dir));
    check_first_after(frame, NEXT_SET, "linear after curved");
  endtask

  // Engine resets in curved mode with RUN left set, inside event 0 and
  // between events 0 and 1, where the host writes only the image registers
  // again. Event 1 of either frame must be passed over. Then, with RUN
  // cleared, a reset between fields 2 and 3 of a table entry that was first
  // filled with wrong values (design review finding 35).
  task automatic curved_engine_reset();
    int cut_frame, between_frame, stopped_frame, entry, uses;
    logic [15:0] base, status;
    expect_curved(1, "curved engine reset");
    bring_up();
    wait_frames(1);

    // reset inside event 0
    wait_next_fire(0.0, 0);
    wait (pixel_in_event && pixel_event == 0);
    #5us;
    cut_frame = pixel_frame;
    forbidden_frames.push_back(cut_frame);
    soft_reset(5'b00100, $sformatf("the engine domain inside event 0 of frame %0d", cut_frame));
    engine_after_reset("engine reset inside a curved event");
    wait_frames(1);
    check_passed_over(cut_frame, 1, "engine reset inside event 0");

    // reset between events 0 and 1 of a frame
    do
      wait_next_fire(0.0, 0);
    while (fired[fired.size() - 1].frame <= cut_frame);
    between_frame = fired[fired.size() - 1].frame;
    wait_beamformed(0, between_frame);
    check("case", !pixel_in_event && !handover_flags.exists(16 * between_frame + 1),
          $sformatf("engine idle between events 0 and 1 of frame %0d at the reset", between_frame));
    forbidden_frames.push_back(between_frame);
    soft_reset(5'b00100, $sformatf("the engine domain between events 0 and 1 of frame %0d", between_frame));
    engine_after_reset("engine reset between curved events");
    wait_frames(1);
    check_passed_over(between_frame, 1, "engine reset between events");

    // reset between fields 2 and 3 of the entry that most lanes read
    most_used_entry(entry, uses);
    check("vectors", entry > 0 && uses > 0,
          $sformatf("start entry %0d is read by %0d weighted lanes of event 0", entry, uses));
    base = 16'(GEOM_TABLE_ADDRESS + 4 * entry);
    stop_after_fire(frame_events - 1, stopped_frame);
    wait_stopped(frame_events - 1, stopped_frame);
    for (int f = 0; f < 4; f++)
      write_register(base + 16'(f), register_of(base + 16'(f), 32'h0) + 32'd97);
    for (int f = 0; f < 3; f++)
      write_register(base + 16'(f), register_of(base + 16'(f), 32'h0));
    soft_reset(5'b00100, $sformatf("the engine domain between fields 2 and 3 of start entry %0d", entry));
    host.write_reg_status(base + 16'd3, register_of(base + 16'd3, 32'h0), status);
    check("reset", status == 0 && reset_access_cycles[2] >= 0,
          $sformatf("field 3 of entry %0d written as the first access, %0d cycles after the engine reset, status %0d",
                    entry, reset_access_cycles[2], status));

    // the order of the user guide after an engine reset
    post_range(16'h3000, 16'h3007);
    write_register(GEOM_MODE_ADDRESS, register_of(GEOM_MODE_ADDRESS, 32'h0));
    start_imaging();
    wait_frames(1);
    check_first_after(stopped_frame, 0, "start entry written across an engine reset");
  endtask

  // one curved frame recorded, then every record of it read
  task automatic curved_cine();
    expect_curved(1, "curved cine");
    cine_bring_up(60, 1);
    wait_recorded(1);
    freeze_in_last_record();
    wait_frozen();
    expect_cine_status("frozen after curved frames");
    for (int k = 0; k <= ring_last[ring_newest]; k++)
      read_record(16 * ring_newest + k, "curved frame");
    read_record(16 * ring_newest + ring_last[ring_newest] + 1, "event beyond the last of the frame");
    wait_frames(1);
  endtask

`endif
