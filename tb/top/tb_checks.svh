// Unit-boundary checks

  // ------------------------------------------------------------------
  // expected results by set: 0 all front ends, 1 the variant's front ends
  // disabled, 2 every front end flagged (zero image), 3 all front ends in
  // the geometry that the case changes to

  localparam int NEXT_SET = 3;

  logic [31:0] partial_words [4][16][$];
  logic [31:0] accum_words [4][$];
  bit          variant_loaded;
  bit          next_loaded;
  int          image_columns;
  int          image_rows;
  int          image_pixels;

  function automatic int expected_set(logic [3:0] flags, bit next = 0);
    if (next)
      return flags == 4'h0 ? NEXT_SET : flags == 4'hf ? 2 : -1;
    if (flags == 4'h0)
      return 0;
    if (variant_loaded && flags == variant_mask)
      return 1;
    if (flags == 4'hf)
      return 2;
    return -1;
  endfunction

  int accum_compared;

  // flags and completion of each event of a frame, by frame number
  typedef struct {
    int         events;
    logic [3:0] flags [16];
    bit         complete [16];
    bit         seen [16];
    bit         next [16];
  } frame_record_t;

  frame_record_t frame_records [int];

  // A case that changes the geometry fails every frame that lacks an event
  // or mixes the two sets of vectors, and every frame it interrupted.
  bit strict_frames;
  int forbidden_frames [$];

  function automatic bit frame_forbidden(int frame);
    foreach (forbidden_frames[i])
      if (forbidden_frames[i] == frame)
        return 1;
    return 0;
  endfunction

  // front ends a case disturbed after the latest window, whose check may
  // fail, and front ends outside the capture budget, whose checks may fail
  logic [3:0] disturbed;
  logic [3:0] outside_mask;

`ifndef TB_NETLIST

  // ------------------------------------------------------------------
  // handovers to the engine

  typedef struct {
    int         index;
    int         frame;
    bit         last;
    bit         buffer;
    logic [3:0] flags;
  } handover_t;

  handover_t handovers [$];


  always @(dut.filled_toggle)
    if ($realtime > 0)
      buffer_handed_over();

  task automatic buffer_handed_over();
    handover_t entry;
    int i;
    #1;
    entry.index = int'(dut.filled_index);
    entry.frame = int'(dut.filled_frame);
    entry.last = dut.filled_last;
    entry.buffer = dut.filled_buffer;
    entry.flags = dut.filled_flags;
    handovers.push_back(entry);

    // A flag may only be added after the window when the check of that
    // front end fails, which here needs a disturbance by the case.
    i = -1;
    foreach (fired[j])
      if (fired[j].state == FILLED && fired[j].index == entry.index && fired[j].frame == entry.frame)
        i = j;
    if (i < 0)
      fail("tb", "handover", $sformatf("buffer %0d handed over for event %0d frame %0d with no filled window",
                                       entry.buffer, entry.index, entry.frame));
    else
      check("handover", fired[i].last == entry.last && fired[i].buffer == entry.buffer
            && (fired[i].flags & ~entry.flags & ~outside_mask) == 0
            && (entry.flags & ~fired[i].flags & ~disturbed & ~outside_mask) == 0,
            $sformatf("event %0d frame %0d handed over as buffer %0d, last %0d, flags %b; window buffer %0d, last %0d, flags %b, disturbed %b",
                      entry.index, entry.frame, entry.buffer, entry.last, entry.flags,
                      fired[i].buffer, fired[i].last, fired[i].flags, disturbed));
    disturbed = 4'h0;
    note("engine", 1, $sformatf("buffer %0d handed over, event %0d frame %0d, flags %b", entry.buffer, entry.index,
                                entry.frame, entry.flags));
  endtask

  // ------------------------------------------------------------------
  // pixel FIFO writes, engine clock

  bit         pixel_in_event;
  int         pixel_event;
  int         pixel_frame;
  logic [3:0] pixel_flags;
  int         pixel_set;
  int         pixel_count;
  int         pixel_mismatches;
  bit         pixel_header_ok;
  int         pixels_unexpected;
  int         events_truncated;

  always @(posedge dut.engine_clk)
    if (dut.px_valid === 1'b1)
      pixel_word(dut.px_data);

  function automatic void pixel_word(logic [47:0] word);
    if (word[47])
      pixel_descriptor(word);
    else
      pixel_value(word);
  endfunction

  function automatic void pixel_descriptor(logic [47:0] word);
    int found;
    logic [3:0] window_flags;
    bit window_next;
    if (pixel_in_event) begin
      events_truncated++;
      if (disruptive)
        note("pixels", 1, $sformatf("event %0d frame %0d cut after %0d pixels", pixel_event, pixel_frame, pixel_count));
      else
        check("pixel stream", 0, $sformatf("event %0d frame %0d cut after %0d pixels", pixel_event, pixel_frame, pixel_count));
    end
    pixel_in_event = 1;
    pixel_event = int'(word[46:43]);
    pixel_frame = int'(word[41:26]);
    pixel_flags = word[25:22];
    pixel_count = 0;
    pixel_mismatches = 0;

    // A channel is zero when its front end was flagged in the window or
    // gets zero weight, so both sets of flags decide the expected partial.
    window_flags = 4'h0;
    window_next = 0;
    foreach (fired[j])
      if (fired[j].state == FILLED && fired[j].index == pixel_event && fired[j].frame == pixel_frame) begin
        window_flags = fired[j].flags;
        window_next = fired[j].next;
      end
    pixel_set = expected_set(pixel_flags | window_flags, window_next);

    // the descriptor repeats the handover and the image size
    found = -1;
    foreach (handovers[i])
      if (found < 0 && handovers[i].index == pixel_event && handovers[i].frame == pixel_frame)
        found = i;
    pixel_header_ok = found >= 0 && int'(word[20:16]) == image_columns / 8 && int'(word[9:0]) == image_rows - 1
                      && word[21] == 1'b0 && word[15:10] == '0;
    if (found >= 0) begin
      pixel_header_ok &= handovers[found].last == word[42] && handovers[found].flags == pixel_flags;
      for (int i = 0; i < found; i++)
        note("pixels", 1, $sformatf("handover of event %0d frame %0d never reached the pixel FIFO",
                                    handovers[0].index, handovers[0].frame));
      for (int i = 0; i <= found; i++)
        void'(handovers.pop_front());
    end
    if (!pixel_header_ok)
      $display("[%s] pixels: descriptor %h does not match a handover or the image size", time_text(), word);

    // start the frame record with its event 0
    if (pixel_event == 0 || !frame_records.exists(pixel_frame)) begin
      frame_records[pixel_frame].events = 0;
      for (int k = 0; k < 16; k++) begin
        frame_records[pixel_frame].flags[k] = 4'h0;
        frame_records[pixel_frame].complete[k] = 0;
        frame_records[pixel_frame].seen[k] = 0;
        frame_records[pixel_frame].next[k] = 0;
      end
    end
    frame_records[pixel_frame].flags[pixel_event] = pixel_flags | window_flags;
    frame_records[pixel_frame].complete[pixel_event] = 0;
    frame_records[pixel_frame].seen[pixel_event] = 1;
    frame_records[pixel_frame].next[pixel_event] = window_next;
    note("pixels", 2, $sformatf("descriptor of event %0d frame %0d, flags %b", pixel_event, pixel_frame, pixel_flags));
  endfunction

  function automatic void pixel_value(logic [47:0] word);
    logic [23:0] expected;
    int index;
    bit last;
    if (!pixel_in_event) begin
      pixels_unexpected++;
      if (!disruptive && pixels_unexpected <= 8)
        check("pixel stream", 0, $sformatf("pixel %h without a descriptor", word));
      return;
    end
    index = int'(word[45:29]);
    last = word[46];
    if (pixel_set == 2)
      expected = '0;
    else if (pixel_set >= 0 && pixel_event < config_events && pixel_count < partial_words[pixel_set][pixel_event].size())
      expected = partial_words[pixel_set][pixel_event][pixel_count][23:0];
    else
      expected = 'x;
    if (index != pixel_count || last != (pixel_count == image_pixels - 1) || word[28:24] != '0
        || (pixel_set >= 0 && word[23:0] !== expected)) begin
      pixel_mismatches++;
      if (pixel_mismatches <= 8)
        $display("[%s] pixels: event %0d frame %0d word %0d is %h (index %0d, last %0d), {PI, PQ} %h expected",
                 time_text(), pixel_event, pixel_frame, pixel_count, word, index, last, expected);
    end
    pixel_count++;
    if (last || pixel_count == image_pixels)
      pixel_event_done();
  endfunction

  function automatic void pixel_event_done();
    bit ok;
    pixel_in_event = 0;
    ok = pixel_header_ok && pixel_mismatches == 0 && pixel_count == image_pixels;
    frame_records[pixel_frame].complete[pixel_event] = ok;
    if (pixel_set < 0)
      note("pixels", 1, $sformatf("event %0d frame %0d with flags %b has no expected partial, %0d pixels not compared",
                                  pixel_event, pixel_frame, pixel_flags, pixel_count));
    else
      check("pixel stream", ok, $sformatf("event %0d frame %0d against %s: %0d pixels, %0d mismatches, flags %b",
                                          pixel_event, pixel_frame, set_name(pixel_set), pixel_count,
                                          pixel_mismatches, pixel_flags),
            pixel_count);
  endfunction

  function automatic string set_name(int set);
    case (set)
      0: return "partial of all front ends";
      1: return $sformatf("partial without front ends %b", variant_mask);
      NEXT_SET: return "partial of the next geometry";
      default: return "zero partial";
    endcase
  endfunction

`endif

  // expected set of a frame, -1 when its events differ in flags
  int frame_events;

  function automatic int frame_set(int frame);
    logic [3:0] flags;
`ifdef TB_NETLIST
    return 0;
`endif
    if (!frame_records.exists(frame))
      return -1;
    flags = frame_records[frame].flags[0];
    for (int k = 0; k < frame_events; k++)
      if (frame_records[frame].flags[k] != flags)
        return -1;
    if (!next_loaded)
      return expected_set(flags);

    // every event beamformed, all from one set of vectors
    for (int k = 0; k < frame_events; k++)
      if (!frame_records[frame].seen[k] || frame_records[frame].next[k] != frame_records[frame].next[0])
        return -1;
    return expected_set(flags, frame_records[frame].next[0]);
  endfunction

`ifndef TB_NETLIST

  // ------------------------------------------------------------------
  // accumulated image in the SDRAM models, once its last write is issued

  always @(posedge dut.mem_clk)
    if (dut.image_memory.buffers.frame_done === 1'b1)
      fork
        check_accumulated(int'(dut.image_memory.buffers.accum_buffer), int'(dut.image_memory.buffers.frame_number));
      join_none

  task automatic check_accumulated(int buffer, int frame);
    int set, mismatches;
    string source;
    logic [23:0] address;
    logic [31:0] value, expected;
    set = frame_set(frame);
    note("memory", 1, $sformatf("frame %0d complete in image buffer %0d", frame, buffer));

    // let the last bursts reach the pins
    #2us;
    if (strict_frames && (set < 0 || frame_forbidden(frame))) begin
      check("accumulated image", 0, $sformatf("frame %0d completed in buffer %0d, but it lacks events, mixes the geometries or was interrupted",
                                              frame, buffer));
      return;
    end
    if (set < 0 || set == 2) begin
      note("memory", 1, $sformatf("frame %0d not compared, its events differ in flags", frame));
      return;
    end
    mismatches = 0;
    for (int p = 0; p < image_pixels; p++) begin
      address = 24'(32'h10000 * buffer + (p >> 1));
      value = (p % 2 == 1) ? sdram_b.mem_peek(address) : sdram_a.mem_peek(address);
      expected = p < accum_words[set].size() ? accum_words[set][p] : 'x;
      if (value !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          $display("[%s] memory: frame %0d pixel %0d at word %h is %h, %h expected", time_text(), frame, p,
                   address, value, expected);
      end
    end
    accum_compared++;
    source = {set == 0 ? vector_dir : set == NEXT_SET ? next_dir : variant_dir, "/accum.hex"};
    check("accumulated image", mismatches == 0 && accum_words[set].size() == image_pixels,
          $sformatf("frame %0d in buffer %0d against %s: %0d pixels, %0d mismatches", frame, buffer,
                    source, image_pixels, mismatches),
          image_pixels);
  endtask

  // ------------------------------------------------------------------
  // capture edge clocks restart only while the pattern count is locked

  always @(posedge dut.receive_frontend.cond_clk) begin
    check_restart(0, dut.receive_frontend.capture.g_front_end[0].watch.restarted);
    check_restart(1, dut.receive_frontend.capture.g_front_end[1].watch.restarted);
    check_restart(2, dut.receive_frontend.capture.g_front_end[2].watch.restarted);
    check_restart(3, dut.receive_frontend.capture.g_front_end[3].watch.restarted);
  end

  function automatic void check_restart(int f, logic restarted);
    if (restarted === 1'b1)
      check("capture restart", dut.receive_frontend.pattern_locked === 1'b1,
            $sformatf("restart_locked: front end %0d edge clock restarted at pattern count %0d, pattern lock %b",
                      f, dut.receive_frontend.pattern_count, dut.receive_frontend.pattern_locked));
  endfunction

`endif

  // ------------------------------------------------------------------
  // frame packets at the host

  int frames_seen;
  int frames_compared;
  int packet_set [$];

  initial begin : frame_packets
    int mismatches, set, number;
    string path;
    forever begin
      #1us;
      while (host.frame_count() > frames_seen) begin
        number = int'(host.frame_number[frames_seen]) & 16'hffff;
        set = frame_set(number);
        packet_set.push_back(set);
        if (strict_frames && frame_forbidden(number)) begin
          check("frame packet", 0, $sformatf("frame %0d reached the host, but the case interrupted it", number));
        end else if (set == 0 || set == 1 || set == NEXT_SET) begin
          path = $sformatf("%s/frame.hex", set == 0 ? vector_dir : set == NEXT_SET ? next_dir : variant_dir);
          host.check_frame(frames_seen, path, mismatches);
          frames_compared++;
          check("frame packet", mismatches == 0 && host.frame_columns[frames_seen] == image_columns
                && host.frame_rows[frames_seen] == image_rows,
                $sformatf("frame %0d against %s: %0d x %0d, %0d mismatches", number, path,
                          host.frame_columns[frames_seen], host.frame_rows[frames_seen], mismatches),
                image_pixels);
        end else if (strict_frames && set < 0) begin
          check("frame packet", 0, $sformatf("frame %0d reached the host, but it lacks events or mixes the geometries", number));
        end else begin
          note("host", 1, $sformatf("frame %0d not compared, its events differ in flags", number));
        end
        frames_seen++;
      end
    end
  end

  // ------------------------------------------------------------------
  // pulsers and multiplexer

  function automatic logic [31:0] register_of(logic [15:0] address, logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    foreach (reg_address[i])
      if (reg_address[i] == address)
        value = reg_value[i];
    if (reg_override.exists(address))
      value = reg_override[address];
    return value;
  endfunction

  function automatic void check_multiplexer(int i);
    logic [127:0] expected;
    int k;
    k = fired[i].index;
    for (int w = 0; w < 4; w++)
      expected[32 * w +: 32] = register_of(16'(16'h2400 + 4 * k + w), 32'h0);
    check("multiplexer", mux_latched === expected,
          $sformatf("event %0d frame %0d fires with %h, %h expected", k, fired[i].frame, mux_latched, expected), 128);
  endfunction

  // rise and fall of every control after the latest decision
  real pulse_rise [64];
  real pulse_fall [64];

  function automatic void clear_pulses();
    for (int c = 0; c < 64; c++) begin
      pulse_rise[c] = -1.0;
      pulse_fall[c] = -1.0;
    end
  endfunction

  always @(pulser_ctrl)
    for (int c = 0; c < 64; c++) begin
      if (pulser_ctrl[c] === 1'b1 && pulse_rise[c] < 0.0)
        pulse_rise[c] = $realtime;
      if (pulser_ctrl[c] !== 1'b1 && pulse_rise[c] >= 0.0 && pulse_fall[c] < 0.0)
        pulse_fall[c] = $realtime;
    end

  // Control 2 ch rises TX_DELAY steps after the fire for 16 cycles, then
  // control 2 ch + 1 for the next 16.
  task automatic check_pulses(int i);
    int k, steps, mismatches;
    real start;
    k = fired[i].index;
    #30us;
    mismatches = 0;
    for (int ch = 0; ch < 32; ch++) begin
      steps = int'(register_of(16'(16'h2200 + 32 * k + ch), 32'h0) & 32'hfff);
      start = fired[i].fire_time + real'(steps) * TX_PERIOD;
      if (!near(pulse_rise[2 * ch], start) || !near(pulse_fall[2 * ch], start + 16.0 * TX_PERIOD)
          || !near(pulse_rise[2 * ch + 1], start + 16.0 * TX_PERIOD)
          || !near(pulse_fall[2 * ch + 1], start + 32.0 * TX_PERIOD)) begin
        mismatches++;
        if (mismatches <= 4)
          $display("[%s] pulser: event %0d channel %0d pulses at %0.3f to %0.3f and %0.3f to %0.3f ns, %0d steps after the fire at %0.3f ns expected",
                   time_text(), k, ch, pulse_rise[2 * ch] / 1000.0, pulse_fall[2 * ch] / 1000.0,
                   pulse_rise[2 * ch + 1] / 1000.0, pulse_fall[2 * ch + 1] / 1000.0, steps,
                   fired[i].fire_time / 1000.0);
      end
    end
    check("pulser", mismatches == 0, $sformatf("event %0d frame %0d: 64 controls, %0d channels off their delay",
                                               k, fired[i].frame, mismatches), 64);
  endtask

  function automatic bit near(real value, real expected);
    return value >= 0.0 && value > expected - 2.0 && value < expected + 2.0;
  endfunction
