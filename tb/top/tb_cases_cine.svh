// Cine loop cases

`ifndef TB_NETLIST

  localparam logic [15:0] CINE_CONTROL_ADDRESS = 16'h4001;
  localparam logic [15:0] CINE_FRAMES_ADDRESS  = 16'h4003;
  localparam logic [15:0] CINE_STATUS_ADDRESS  = 16'h4004;
  localparam logic [31:0] CINE_STATUS_RESET    = 32'h3c00_0002;
  localparam int          CINE_RECORD_WORDS    = 16384;
  localparam int          CINE_HOST_WORDS      = 8 + 2 * CINE_RECORD_WORDS;
  localparam logic [15:0] CINE_REFUSED         = 16'h8501;
  localparam logic [15:0] CINE_CUT             = 16'h8503;

  // ------------------------------------------------------------------
  // expected records, cine_e{k}.hex with header words 0 to 2 left to fill

  logic [31:0] cine_expected [16][$];
  bit          cine_loaded;
  bit          cine_enabled_once;

  task automatic load_cine_vectors();
    bit ok;
    logic [31:0] words [$];
    for (int k = 0; k < config_events; k++) begin
      read_words($sformatf("%s/cine_e%0d.hex", vector_dir, k), words, ok);
      check("vectors", ok && words.size() == CINE_HOST_WORDS,
            $sformatf("cine_e%0d.hex holds %0d words, %0d expected", k, words.size(), CINE_HOST_WORDS));
      cine_expected[k] = words;
    end
    cine_loaded = 1;
  endtask

  function automatic logic [31:0] flag_mask(logic [3:0] flags);
    logic [31:0] mask;
    for (int f = 0; f < 4; f++)
      mask[8 * f +: 8] = {8{flags[f]}};
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // ring model of the memory domain, fed by the cine FIFO and the host

  bit ring_control;
  int ring_frames_setting = 60;
  int ring_length = 60;
  bit ring_held [60];
  int ring_frame [60];
  int ring_last [60];
  int ring_count;
  int ring_newest;
  int ring_next;
  bit ring_fresh = 1;
  bit ring_recording;
  int ring_slot;
  int ring_record_frame;
  int ring_expect;
  bit ring_reading;
  int ring_completed;

  function automatic bit ring_frozen();
    return !ring_control && !ring_recording;
  endfunction

  function automatic logic [31:0] ring_status();
    return {2'b0, 6'(ring_length), 2'b0, 6'(ring_count), 2'b0, 6'(ring_newest), 5'b0, ring_reading,
            ring_frozen(), ring_recording};
  endfunction

  function automatic void ring_reset();
    ring_control = 0;
    ring_frames_setting = 60;
    ring_length = 60;
    foreach (ring_held[s])
      ring_held[s] = 0;
    ring_count = 0;
    ring_newest = 0;
    ring_next = 0;
    ring_fresh = 1;
    ring_recording = 0;
    ring_reading = 0;
  endfunction

  function automatic void ring_write_control(bit value);
    ring_control = value;
    if (ring_frozen())
      ring_fresh = 1;
  endfunction

  function automatic void ring_abandon();
    if (!ring_recording)
      return;
    ring_next = ring_slot;
    ring_recording = 0;
    if (ring_frozen())
      ring_fresh = 1;
    note("cine", 1, $sformatf("frame %0d abandoned in slot %0d", ring_record_frame, ring_slot));
  endfunction

  // A record reaches the memory. Returns its record number, or -1 if discarded.
  function automatic int ring_record(int frame, int index, bit last);
    int number;
    if (ring_recording && index != ring_expect)
      ring_abandon();
    if (!ring_recording) begin
      if (index != 0 || !ring_control || ring_reading)
        return -1;

      // the first frame after a reset or a freeze empties the loop
      if (ring_fresh) begin
        foreach (ring_held[s])
          ring_held[s] = 0;
        ring_count = 0;
        ring_length = (ring_frames_setting >= 1 && ring_frames_setting <= 60) ? ring_frames_setting : 60;
        ring_next = 0;
        ring_fresh = 0;
      end
      ring_slot = ring_next;
      if (ring_held[ring_slot]) begin
        ring_held[ring_slot] = 0;
        ring_count--;
      end
      ring_recording = 1;
      ring_record_frame = frame;
      ring_expect = 0;
    end

    number = 16 * ring_slot + index;
    if (last) begin
      ring_held[ring_slot] = 1;
      ring_frame[ring_slot] = ring_record_frame;
      ring_last[ring_slot] = index;
      ring_count++;
      ring_newest = ring_slot;
      ring_next = (ring_slot + 1) % ring_length;
      ring_recording = 0;
      ring_completed++;
      if (ring_frozen())
        ring_fresh = 1;
    end else begin
      ring_expect = index + 1;
    end
    return number;
  endfunction

  function automatic bit ring_accepts(int record);
    int slot;
    slot = record >> 4;
    return ring_frozen() && !ring_reading && slot < 60 && ring_held[slot] && (record & 15) <= ring_last[slot];
  endfunction

  // ------------------------------------------------------------------
  // cine FIFO writes, engine clock

  typedef struct {
    int          frame;
    int          index;
    bit          last;
    logic [3:0]  flags;
    logic [31:0] zero;
    int          number;
    real         time_seen;
  } cine_header_t;

  cine_header_t cine_headers [$];
  logic [3:0]   handover_flags [int];
  logic [31:0]  record_zero [int];
  logic [3:0]   record_flags [int];

  bit          cine_in_record;
  cine_header_t cine_current;
  int          cine_words_seen;
  int          cine_mismatches;
  int          cine_records_done;
  int          cine_records_cut;
  bit          cine_engine_reset_seen;
  bit          cine_memory_reset_seen;

  always @(dut.filled_toggle)
    if ($realtime > 0)
      fork
        begin
          #1;
          handover_flags[int'(dut.filled_frame) * 16 + int'(dut.filled_index)] = dut.filled_flags;
        end
      join_none

  always @(posedge dut.engine_clk) begin
    if (dut.engine_rst === 1'b1 && !cine_engine_reset_seen) begin
      cine_engine_reset_seen = 1;
      if (cine_in_record)
        note("cine", 1, $sformatf("record of event %0d frame %0d cut by the engine reset after %0d words",
                                  cine_current.index, cine_current.frame, cine_words_seen));
      cine_records_cut += cine_in_record;
      cine_in_record = 0;
      ring_abandon();
    end else if (dut.engine_rst !== 1'b1) begin
      cine_engine_reset_seen = 0;
    end

    if (dut.cine_valid === 1'b1) begin
      if (dut.cine_ready !== 1'b1)
        fail("tb", "cine ready", "cine word written while cine_ready is low");
      cine_word(dut.cine_data);
    end
  end

  always @(posedge dut.mem_clk)
    if (dut.mem_rst === 1'b1 && !cine_memory_reset_seen) begin
      cine_memory_reset_seen = 1;
      ring_reset();
      note("cine", 1, "memory reset, the loop holds no frame");
    end else if (dut.mem_rst !== 1'b1) begin
      cine_memory_reset_seen = 0;
    end

  function automatic void cine_word(logic [64:0] word);
    if (!cine_enabled_once) begin
      fail("tb", "cine copy", $sformatf("cine word %h written although recording was never set", word));
      return;
    end
    if (word[64])
      cine_header(word);
    else
      cine_data(word[63:0]);
  endfunction

  function automatic void cine_header(logic [64:0] word);
    int key, window;
    bit fields_ok;
    if (cine_in_record) begin
      cine_records_cut++;
      check("cine copy", 0, $sformatf("header %h after %0d data words of event %0d frame %0d", word, cine_words_seen,
                                      cine_current.index, cine_current.frame));
    end
    cine_current.frame = int'(word[15:0]);
    cine_current.index = int'(word[19:16]);
    cine_current.last = word[20];
    cine_current.flags = word[27:24];
    cine_current.time_seen = $realtime;
    key = cine_current.frame * 16 + cine_current.index;

    // the header repeats the handover, and zero channels follow every flag
    fields_ok = word[63:28] == '0 && word[23:21] == '0 && handover_flags.exists(key)
                && handover_flags[key] == cine_current.flags
                && cine_current.last == (cine_current.index == frame_events - 1);
    window = -1;
    foreach (fired[j])
      if (fired[j].state == FILLED && fired[j].index == cine_current.index && fired[j].frame == cine_current.frame)
        window = j;
    cine_current.zero = flag_mask(cine_current.flags);
    if (window >= 0)
      cine_current.zero |= flag_mask(fired[window].flags) | ~fired[window].enable;
    if (!fields_ok)
      check("cine copy", 0, $sformatf("header %h does not match the handover of event %0d frame %0d", word,
                                      cine_current.index, cine_current.frame));
    record_zero[key] = cine_current.zero;
    record_flags[key] = cine_current.flags;

    cine_current.number = ring_record(cine_current.frame, cine_current.index, cine_current.last);
    cine_headers.push_back(cine_current);
    cine_in_record = 1;
    cine_words_seen = 0;
    cine_mismatches = 0;
    note("cine", 1, $sformatf("copy of event %0d frame %0d, flags %b, %s", cine_current.index, cine_current.frame,
                              cine_current.flags, cine_current.number >= 0
                              ? $sformatf("record %0d", cine_current.number) : "discarded by the memory"));
  endfunction

  function automatic void cine_data(logic [63:0] data);
    int k, channel;
    logic [63:0] expected;
    if (!cine_in_record) begin
      check("cine copy", 0, $sformatf("data word %h without a header", data));
      return;
    end
    k = cine_current.index;
    channel = cine_words_seen % 32;
    if (!cine_loaded || k >= config_events)
      expected = 'x;
    else if (cine_current.zero[channel])
      expected = '0;
    else
      expected = {cine_expected[k][8 + 2 * cine_words_seen + 1], cine_expected[k][8 + 2 * cine_words_seen]};
    if (data !== expected) begin
      cine_mismatches++;
      if (cine_mismatches <= 8)
        $display("[%s] cine: event %0d frame %0d word %0d is %h, %h expected", time_text(), k, cine_current.frame,
                 cine_words_seen, data, expected);
    end
    cine_words_seen++;
    if (cine_words_seen == CINE_RECORD_WORDS) begin
      cine_in_record = 0;
      cine_records_done++;
      check("cine copy", cine_mismatches == 0,
            $sformatf("event %0d frame %0d against cine_e%0d.hex: %0d words, %0d mismatches, zero channels %h", k,
                      cine_current.frame, k, cine_words_seen, cine_mismatches, cine_current.zero),
            CINE_RECORD_WORDS);
    end
  endfunction

  // ------------------------------------------------------------------
  // host side

  task automatic cine_control(bit value);
    if (value)
      cine_enabled_once = 1;
    write_register(CINE_CONTROL_ADDRESS, 32'(value));
    ring_write_control(value);
    note("cine", 0, $sformatf("CINE_CONTROL = %0d", value));
  endtask

  task automatic cine_frames(int value);
    write_register(CINE_FRAMES_ADDRESS, 32'(value));
    ring_frames_setting = value & 63;
  endtask

  // Newest slot means nothing while the loop is empty.
  task automatic expect_cine_status(string what);
    logic [31:0] mask;
    mask = ring_count == 0 ? 32'h3f3f_0007 : 32'h3f3f_3f07;
    expect_register($sformatf("CINE_STATUS %s", what), CINE_STATUS_ADDRESS, mask, ring_status() & mask);
  endtask

  task automatic wait_frozen(real limit_us = 2000.0);
    logic [31:0] value;
    logic [15:0] status;
    real deadline;
    deadline = $realtime + limit_us * 1.0e6;
    value = '0;
    while (!value[1] && $realtime < deadline) begin
      #10us;
      read_register(CINE_STATUS_ADDRESS, value, status);
    end
    check("case", value[1] && !value[0], $sformatf("loop frozen, CINE_STATUS 0x%h", value));
  endtask

  // wait for the next copy of an event, then let the memory take its header
  task automatic wait_copy(int index, bit recorded_only = 0, real after_us = 20.0);
    int seen;
    seen = cine_headers.size();
    forever begin
      while (cine_headers.size() == seen)
        #1us;
      if ((index < 0 || cine_headers[seen].index == index) && (!recorded_only || cine_headers[seen].number >= 0))
        break;
      seen++;
    end
    #(after_us * 1.0e6);
  endtask

  task automatic wait_packet_words(int count);
    while (!(host.in_packet && host.packet_kind == 8'h84 && host.packet.size() >= count))
      @(posedge bridge_clk);
  endtask

  task automatic wait_recorded(int count, real limit_us = 3000.0);
    real deadline;
    deadline = $realtime + limit_us * 1.0e6;
    while (ring_completed < count && $realtime < deadline)
      #10us;
    check("case", ring_completed >= count, $sformatf("%0d frames recorded, %0d wanted", ring_completed, count));
  endtask

  // Freeze while the last record of a frame is copied, so that frame is the newest.
  task automatic freeze_in_last_record(int frame = -1);
    int seen;
    seen = cine_headers.size();
    forever begin
      while (cine_headers.size() == seen)
        #1us;
      if (cine_headers[seen].number >= 0 && cine_headers[seen].last && (frame < 0 || cine_headers[seen].frame == frame))
        break;
      seen++;
    end
    #20us;
    cine_control(0);
  endtask

  // Compare a record at the host with the vectors and the frame the ring model holds.
  task automatic compare_record(int record, string what);
    int slot, k, key, mismatches, channel;
    logic [31:0] expected, zero;
    logic [31:0] header [8];
    slot = record >> 4;
    k = record & 15;
    key = ring_frame[slot] * 16 + k;
    zero = record_zero.exists(key) ? record_zero[key] : 32'h0;
    for (int i = 0; i < 8; i++)
      header[i] = cine_expected[k][i];
    header[0] |= 32'(ring_frame[slot] & 16'hffff);
    header[1] |= 32'(record);
    header[2] |= record_flags.exists(key) ? flag_mask(record_flags[key]) : 32'h0;
    mismatches = 0;
    for (int i = 0; i < CINE_HOST_WORDS && i < host.cine_count(); i++) begin
      channel = ((i - 8) >> 1) % 32;
      if (i < 8)
        expected = header[i];
      else if (zero[channel])
        expected = '0;
      else
        expected = cine_expected[k][i];
      if (host.cine_word(i) !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          $display("[%s] cine: record %0d word %0d is %h, %h expected", time_text(), record, i, host.cine_word(i),
                   expected);
      end
    end
    check("cine read", mismatches == 0 && host.cine_count() == CINE_HOST_WORDS,
          $sformatf("%s: record %0d, event %0d of frame %0d, %0d words, %0d mismatches", what, record, k,
                    ring_frame[slot], host.cine_count(), mismatches),
          CINE_HOST_WORDS);
  endtask

  // The same record in the SDRAM models, header at 0xF40000 + 8 r.
  task automatic compare_sdram_record(int record);
    int slot, k, key, mismatches;
    logic [23:0] base;
    logic [31:0] zero, expected_low, expected_high;
    slot = record >> 4;
    k = record & 15;
    key = ring_frame[slot] * 16 + k;
    zero = record_zero.exists(key) ? record_zero[key] : 32'h0;
    mismatches = 0;
    base = 24'(32'h040000 + 32'h4000 * record);
    for (int w = 0; w < CINE_RECORD_WORDS; w++) begin
      expected_low = zero[w % 32] ? 32'h0 : cine_expected[k][8 + 2 * w];
      expected_high = zero[w % 32] ? 32'h0 : cine_expected[k][8 + 2 * w + 1];
      if (sdram_a.mem_peek(base + 24'(w)) !== expected_low || sdram_b.mem_peek(base + 24'(w)) !== expected_high)
        mismatches++;
    end
    base = 24'(32'hf40000 + 8 * record);
    if (sdram_a.mem_peek(base) !== 32'(ring_frame[slot] & 16'hffff)
        || sdram_b.mem_peek(base) !== (32'(record) | (32'(k) << 16) | (32'(k == ring_last[slot]) << 20))
        || sdram_a.mem_peek(base + 24'd1) !== (record_flags.exists(key) ? flag_mask(record_flags[key]) : 32'h0)
        || sdram_b.mem_peek(base + 24'd1) !== 32'h0)
      mismatches++;
    check("cine memory", mismatches == 0,
          $sformatf("record %0d of frame %0d in the SDRAM models: %0d data words and header, %0d mismatches", record,
                    ring_frame[slot], CINE_RECORD_WORDS, mismatches),
          CINE_RECORD_WORDS);
  endtask

  task automatic read_record(int record, string what, bit with_memory = 1);
    logic [15:0] status;
    bit accepted;
    accepted = ring_accepts(record);
    host.cine_read(16'(record), status);
    if (!accepted) begin
      check("case", status == CINE_REFUSED, $sformatf("%s: read of record %0d answered with 0x%h, refusal 0x%h expected",
                                                      what, record, status, CINE_REFUSED));
      return;
    end
    check("case", status == 16'h0, $sformatf("%s: read of record %0d answered with 0x%h", what, record, status));
    if (status == 16'h0) begin
      compare_record(record, what);
      if (with_memory)
        compare_sdram_record(record);
    end
  endtask

  // The registers are written before RUN, so frame 0 is the first recorded.
  task automatic cine_bring_up(int frames, bit record);
    pulser.set_must_be_off(1);
    note("tb", 0, "waiting for the PLLs");
    wait (dut.pll_lock_a === 1'b1 && dut.pll_lock_b === 1'b1 && dut.pll_lock_c === 1'b1);
    wait_memory_ready();
    host.start_heartbeat(heartbeat_us);
    expect_register("identity", ID_ADDRESS, 32'hffff_ffff, 32'h4246_0001);
    load_cine_vectors();
    expect_register("CINE_STATUS after configuration", CINE_STATUS_ADDRESS, 32'hffff_ffff, CINE_STATUS_RESET);
    expect_register("CINE_CONTROL after configuration", CINE_CONTROL_ADDRESS, 32'hffff_ffff, 32'h0);
    expect_register("CINE_FRAMES after configuration", CINE_FRAMES_ADDRESS, 32'hffff_ffff, 32'd60);
    send_registers();
    train_front_ends(budget_mask);
    arm_pulsers();
    if (frames != 60)
      cine_frames(frames);
    if (record)
      cine_control(1);
    start_imaging();
  endtask

  // ------------------------------------------------------------------
  // memory traffic by client, from the arbiter grants

  localparam int CLIENTS = 5;

  longint client_bursts [CLIENTS];
  longint memory_cycles;
  real    traffic_start;
  longint traffic_bursts [CLIENTS];
  longint traffic_cycles;
  longint traffic_pins;

  always @(posedge dut.mem_clk) begin
    memory_cycles++;
    for (int c = 0; c < CLIENTS; c++)
      if (dut.image_memory.arbiter.taken[c] === 1'b1)
        client_bursts[c]++;
  end

  function automatic longint pin_bursts();
    return longint'(sdram_a.count_read) + longint'(sdram_a.count_write);
  endfunction

  function automatic void traffic_mark();
    traffic_start = $realtime;
    traffic_cycles = memory_cycles;
    traffic_pins = pin_bursts();
    for (int c = 0; c < CLIENTS; c++)
      traffic_bursts[c] = client_bursts[c];
  endfunction

  // Each burst moves 8 words of 8 bytes. The busy fraction counts 8 data
  // cycles per burst at the pins.
  function automatic void traffic_report(string what);
    real seconds, rate [CLIENTS], busy, total;
    longint bursts [CLIENTS];
    seconds = ($realtime - traffic_start) * 1.0e-12;
    total = 0.0;
    for (int c = 0; c < CLIENTS; c++) begin
      bursts[c] = client_bursts[c] - traffic_bursts[c];
      rate[c] = real'(bursts[c]) * 64.0 / seconds / 1.0e6;
      total += rate[c];
    end
    busy = 8.0 * real'(pin_bursts() - traffic_pins) / real'(memory_cycles - traffic_cycles);
    note("tb", 0, $sformatf("%s: memory busy %0.1f %%, accumulation %0.1f MB/s (write %0.1f, read %0.1f), cine write %0.1f MB/s, output %0.1f MB/s, cine read %0.1f MB/s, total %0.1f MB/s",
                            what, 100.0 * busy, rate[0] + rate[1], rate[0], rate[1], rate[3], rate[2], rate[4], total));
  endfunction

`endif

  // ------------------------------------------------------------------
  // settings of the cine cases, 1 if the case is one of them

  function automatic bit configure_cine_case();
`ifdef TB_NETLIST
    return 1'b0;
`else
    case (case_name)
      "cine_wrap", "cine_freeze_read", "cine_resume": time_limit_us = 6000.0;
      "cine_host_stall": begin
        host.response_timeout_us = 6000.0;
        time_limit_us = 8000.0;
      end
      "cine_reset_write", "cine_reset_read", "cine_reset_engine": begin
        disruptive = 1;
        time_limit_us = 6000.0;
      end
      "full_cine", "full_curved_cine": begin
        host.response_timeout_us = 5000.0;
        period_override = -1;
        frame_limit_us = 38000.0;
        time_limit_us = 115000.0;
      end
      "cine_abandon": time_limit_us = 8000.0;
      "cine_restart": begin
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 8000.0;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
`endif
  endfunction

  // ------------------------------------------------------------------
  // cases

  task automatic run_cine_case(output bit handled);
    handled = 1'b1;
`ifndef TB_NETLIST
    case (case_name)
      "cine_wrap": cine_wrap();
      "cine_freeze_read": cine_freeze_read();
      "cine_host_stall": cine_host_stall();
      "cine_reset_write": cine_reset_write();
      "cine_reset_read": cine_reset_read();
      "cine_reset_engine": cine_reset_engine();
      "cine_resume": cine_resume();
      "full_cine", "full_curved_cine": full_cine();
      "cine_abandon": cine_abandon();
      "cine_restart": cine_restart();
      default: handled = 1'b0;
    endcase
`else
    handled = 1'b0;
`endif
  endtask

`ifndef TB_NETLIST

  // A ring of 2 slots records 5 frames, so frames 0 to 2 are overwritten.
  task automatic cine_wrap();
    cine_bring_up(2, 1);
    expect_cine_status("before the first record");

    wait_copy(0, 1);
    expect_cine_status("while frame 0 is recorded");
    wait_recorded(1);
    wait_copy(0, 1);
    expect_cine_status("with one frame held");
    wait_recorded(2);
    wait_copy(0, 1);
    expect_cine_status("after the ring wrapped");
    check("case", ring_count == 1 && ring_recording && ring_slot == 0,
          $sformatf("third frame started in slot %0d, %0d frames held", ring_slot, ring_count));

    wait_recorded(4);
    freeze_in_last_record();
    wait_frozen();
    expect_cine_status("frozen after a wrap");
    check("case", ring_completed == 5 && ring_count == 2 && ring_length == 2,
          $sformatf("%0d frames recorded into a ring of %0d, %0d held", ring_completed, ring_length, ring_count));

    // every slot holds a frame of the second pass
    read_record(0, "slot 0 after two wraps");
    check("case", host.cine_count() > 0 && host.cine_word(0) == 32'(ring_frame[0]) && ring_frame[0] >= 2,
          $sformatf("slot 0 holds frame %0d, frames 0 to 2 overwritten", host.cine_word(0)));
    compare_sdram_record(17);
    read_record(32, "slot beyond the ring");
    read_record(2, "event beyond the last of the frame");
    wait_frames(1);
  endtask

  task automatic cine_freeze_read();
    int compared_before, copies_frozen;
    cine_bring_up(60, 1);
    wait_recorded(1);
    wait_copy(0, 1);
    read_record(0, "read while recording");

    // the frame being recorded is completed before the loop is frozen
    cine_control(0);
    read_record(0, "read before the last header of the frame");
    check("case", ring_recording && ring_count == 1, "frame 1 still recorded after CINE_CONTROL = 0");
    wait_frozen();
    copies_frozen = cine_headers.size();
    expect_cine_status("frozen with two frames");

    // every record of the newest frame while imaging goes on
    compared_before = frames_compared;
    for (int k = 0; k <= ring_last[ring_newest]; k++)
      read_record(16 * ring_newest + k, "newest frame");
    compare_sdram_record(0);
    read_record(16 * (ring_newest + 1), "slot not held");
    read_record(16 * ring_newest + ring_last[ring_newest] + 1, "event beyond the last of the frame");
    wait_frames(1);
    check("case", frames_compared >= compared_before + 2,
          $sformatf("%0d frames compared during and after the reads", frames_compared - compared_before));
    check("case", cine_headers.size() == copies_frozen,
          $sformatf("%0d records copied after the loop was frozen", cine_headers.size() - copies_frozen));
  endtask

  // The host stops reading for 20 us in every 80 us, and stalls at random
  // in 10 % of its cycles, during the read of a record.
  task automatic cine_host_stall();
    int held_before, compared_before;
    bit reading;
    cine_bring_up(60, 1);
    freeze_in_last_record();
    wait_frozen();
    held_before = events_held_back;
    compared_before = frames_compared;
    host.txe_stall_percent = 10;
    reading = 1;
    fork
      begin
        read_record(ring_last[0], "read under host stalls");
        reading = 0;
      end
      while (reading) begin
        #60us;
        if (reading)
          host.pause_host();
        #20us;
        host.resume_host();
      end
    join
    host.txe_stall_percent = 4;
    check("case", events_held_back == held_before,
          $sformatf("%0d events held back during the read", events_held_back - held_before));
    wait_frames(1);
    check("case", events_held_back == held_before && frames_compared > compared_before,
          $sformatf("%0d events held back, %0d frames compared after the stalls", events_held_back - held_before,
                    frames_compared - compared_before));
  endtask

  // memory reset in a cine write, then a cine read as the first access
  task automatic cine_reset_write();
    logic [15:0] status;
    cine_bring_up(60, 1);
    wait_recorded(1);
    wait_copy(0, 1, 30.0);
    check("case", ring_recording, "memory reset while frame 1 is written");
    soft_reset(5'b01000, "the memory domain in a cine write");
    host.cine_read(16'd0, status);
    check("reset", status == CINE_REFUSED && reset_access_cycles[3] >= 0,
          $sformatf("cine read as the first access %0d cycles after the memory reset answered with 0x%h", reset_access_cycles[3],
                    status));
    expect_register("CINE_STATUS after the memory reset", CINE_STATUS_ADDRESS, 32'hffff_ffff, CINE_STATUS_RESET);
    expect_register("CINE_CONTROL after the memory reset", CINE_CONTROL_ADDRESS, 32'hffff_ffff, 32'h0);
    expect_register("CINE_FRAMES after the memory reset", CINE_FRAMES_ADDRESS, 32'hffff_ffff, 32'd60);

    // recording restarts in slot 0 of an empty loop
    wait (pixel_in_event && pixel_event == 1);
    cine_control(1);
    freeze_in_last_record();
    wait_frozen();
    expect_cine_status("after recording again");
    check("case", ring_count == 1 && ring_frame[0] > 0, $sformatf("slot 0 holds frame %0d after the reset", ring_frame[0]));
    read_record(0, "first frame after the memory reset");
    wait_frames(1);
  endtask

  // memory reset in a cine read: zeros to the end, then reason 3
  task automatic cine_reset_read();
    logic [15:0] status;
    int first_wrong, nonzero_after, record;
    logic [31:0] expected;
    cine_bring_up(60, 1);
    freeze_in_last_record();
    wait_frozen();
    record = ring_last[0];
    fork
      host.cine_read(16'(record), status);
      begin
        wait_packet_words(4000);
        soft_reset(5'b01000, "the memory domain in a cine read");
      end
    join
    check("case", status == CINE_CUT, $sformatf("cut cine read answered with 0x%h, 0x%h expected", status, CINE_CUT));

    // the words before the cut match, every word after it is zero
    first_wrong = -1;
    nonzero_after = 0;
    for (int i = 8; i < host.cine_count(); i++) begin
      expected = record_zero[ring_frame[0] * 16 + record][((i - 8) >> 1) % 32] ? 32'h0 : cine_expected[record][i];
      if (first_wrong < 0 && host.cine_word(i) !== expected)
        first_wrong = i;
      if (first_wrong >= 0 && host.cine_word(i) !== 32'h0)
        nonzero_after++;
    end
    check("case", host.cine_count() == CINE_HOST_WORDS && first_wrong >= 3999 && nonzero_after == 0,
          $sformatf("cut packet of %0d words, first word off the record %0d, %0d non-zero words after it", host.cine_count(),
                    first_wrong, nonzero_after));
    check_reset_access(3, "memory reset in a cine read", CINE_STATUS_ADDRESS, CINE_STATUS_RESET);
    read_record(record, "after the memory reset");
    wait_frames(1);
  endtask

  // engine reset in a copy: that frame is abandoned, the next takes its slot
  task automatic cine_reset_engine();
    int abandoned;
    cine_bring_up(60, 1);
    wait_recorded(1);
    wait_copy(0, 1, 30.0);
    abandoned = ring_record_frame;
    soft_reset(5'b00100, "the engine domain in a cine copy");
    check_reset_access(2, "engine reset", IMG_COLS_ADDRESS, 32'd192);
    send_geometry();
    check("case", cine_records_cut == 1 && !ring_recording,
          $sformatf("%0d copies cut, frame %0d abandoned", cine_records_cut, abandoned));
    freeze_in_last_record();
    wait_frozen();
    expect_cine_status("after the engine reset");
    check("case", ring_count == 2 && ring_newest == 1 && ring_frame[1] > abandoned,
          $sformatf("slot 1 holds frame %0d after frame %0d was abandoned", ring_frame[1], abandoned));
    read_record(16, "frame after the engine reset");
    wait_frames(1);
  endtask

  // A write of 1 during a read waits for the read, and the next event 0 empties the loop.
  task automatic cine_resume();
    logic [15:0] status;
    bit data_first;
    int copies_before, copies_at_write, frame_before;
    cine_bring_up(60, 1);
    freeze_in_last_record();
    wait_frozen();
    frame_before = ring_frame[0];
    cine_frames(3);
    expect_cine_status("frozen, the new ring length not yet taken");

    copies_before = cine_headers.size();
    fork
      read_record(0, "read while recording is resumed", 0);
      begin
        wait_packet_words(2000);
        cine_enabled_once = 1;
        write_register(CINE_CONTROL_ADDRESS, 32'h1);
        data_first = host.cine_pending_sequence.size() == 0;
        copies_at_write = cine_headers.size();
        ring_write_control(1);
      end
    join
    check("case", data_first && copies_at_write == copies_before,
          $sformatf("write of 1 during the read answered after the cine data %0d, %0d copies before its response",
                    data_first, copies_at_write - copies_before));

    wait_copy(0, 1);
    expect_cine_status("recording again in an emptied loop");
    freeze_in_last_record();
    wait_frozen();
    expect_cine_status("frozen after the resume");
    check("case", ring_count == 1 && ring_length == 3 && ring_frame[0] != frame_before,
          $sformatf("loop of %0d frames holds frame %0d in slot 0, frame %0d before", ring_length, ring_frame[0],
                    frame_before));
    read_record(0, "first frame after the resume");
  endtask

  // ------------------------------------------------------------------
  // full size: three frames recorded under host stalls, then reads

  task automatic full_cine();
    real period_ns, expected_ns, fire;
    int held_before;
    expected_ns = real'(frame_events) * real'(register_of(EVENT_PERIOD_ADDRESS, 32'd333328)) * TX_PERIOD / 1000.0;
    host.txe_stall_percent = 20;
    cine_bring_up(60, 1);

    // Frame n runs from its fire of event 0 to the next one. Wait 1 ns past
    // each fire, because the fire is recorded in the same time step.
    wait_next_fire(0.0, 0);
    #1ns;
    for (int n = 0; n < 3; n++) begin
      fire = fire_of_index(0, n);
      held_before = events_held_back;
      traffic_mark();
      if (n == 2)
        fork
          freeze_in_last_record(2);
        join_none
      wait_next_fire(0.0, 0);
      #1ns;
      period_ns = (fire_of_index(0, n + 1) - fire) / 1000.0;
      traffic_report($sformatf("frame %0d", n));
      check("case", fire >= 0.0 && period_ns > expected_ns - 0.001 && period_ns < expected_ns + 0.001
            && events_held_back == held_before,
            $sformatf("frame %0d: period %0.4f ms, %0.4f ms expected, %0d events held back, %0d records copied", n,
                      period_ns / 1.0e6, expected_ns / 1.0e6, events_held_back - held_before, cine_records_done));
    end
    check("case", ring_completed == 3 && frames_compared >= 2,
          $sformatf("%0d frames recorded, %0d frame packets compared", ring_completed, frames_compared));

    // two records of the frozen loop while frame 3 is imaged
    wait_frozen(2000.0);
    held_before = events_held_back;
    traffic_mark();
    read_record(16 * ring_newest, "full-size record, event 0");
    read_record(16 * ring_newest + ring_last[ring_newest], "full-size record, last event");
    traffic_report("reads in frame 3");
    check("case", events_held_back == held_before,
          $sformatf("%0d events held back during the reads", events_held_back - held_before));
  endtask

  // ------------------------------------------------------------------
  // abandon and restart of a frame being recorded

  task automatic cine_abandon_frame();
    write_register(CINE_CONTROL_ADDRESS, 32'h2);
    ring_write_control(0);
    ring_abandon();
    note("cine", 0, "CINE_CONTROL = 0x2");
  endtask

  // RUN is cleared after the fire of event 0 of frame 1, so that frame never completes.
  task automatic cine_abandon();
    logic [31:0] value;
    logic [15:0] status;
    real written;
    int fires;
    cine_bring_up(60, 1);

    // stop the events inside frame 1
    wait_next_fire(1.0, 0);
    wait_next_fire(1.0, 0);
    write_register(RUN_ADDRESS, 32'd0);
    note("tb", 0, $sformatf("RUN = 0 after the fire of event 0 of frame %0d", fired[fired.size() - 1].frame));
    fires = event_total();
    wait_copy(0, 1);
    check("case", ring_recording && ring_record_frame == 1 && ring_slot == 1 && ring_count == 1,
          $sformatf("frame %0d recorded in slot %0d with %0d frames held after RUN = 0", ring_record_frame, ring_slot,
                    ring_count));

    // a freeze waits for a frame boundary that never comes
    cine_control(0);
    for (int poll = 0; poll < 4; poll++) begin
      #100us;
      read_register(CINE_STATUS_ADDRESS, value, status);
      check("case", status == 0 && value[1:0] == 2'b01,
            $sformatf("CINE_STATUS 0x%h %0d us after CINE_CONTROL = 0, still recording and not frozen", value,
                      100 * (poll + 1)));
    end
    expect_cine_status("with the events stopped");
    read_record(0, "read before the abandon");
    check("case", event_total() == fires, $sformatf("%0d events fired after RUN = 0", event_total() - fires));

    // abandon, then frozen at once
    written = $realtime;
    cine_abandon_frame();
    read_register(CINE_STATUS_ADDRESS, value, status);
    check("case", status == 0 && value[1:0] == 2'b10 && $realtime - written < 5.0e6,
          $sformatf("CINE_STATUS 0x%h read %0.2f us after the write of 0x2, frozen expected within 5 us", value,
                    ($realtime - written) / 1.0e6));
    expect_register("CINE_CONTROL after the abandon", CINE_CONTROL_ADDRESS, 32'hffff_ffff, 32'h0);
    expect_cine_status("after the abandon");

    // the abandoned slot is free, the complete frame is kept
    read_record(16, "event 0 of the abandoned frame");
    read_record(17, "event 1 of the abandoned frame");
    for (int k = 0; k <= ring_last[0]; k++)
      read_record(k, "complete frame kept by the abandon");
    check("case", ring_count == 1 && ring_frame[0] == 0 && ring_held[0] && !ring_held[1],
          $sformatf("%0d frames held after the abandon, slot 0 holds frame %0d", ring_count, ring_frame[0]));

    // record again into an emptied loop
    cine_control(1);
    start_imaging();
    wait_copy(0, 1);
    check("case", ring_recording && ring_slot == 0 && ring_count == 0 && cine_headers[cine_headers.size() - 1].number == 0,
          $sformatf("frame %0d recorded into slot %0d of a loop holding %0d frames", ring_record_frame, ring_slot,
                    ring_count));
    expect_cine_status("recording again after the abandon");
    freeze_in_last_record();
    wait_frozen();
    expect_cine_status("frozen after recording again");
    check("case", ring_count == 1 && ring_frame[0] >= 2,
          $sformatf("slot 0 holds frame %0d, %0d frames held", ring_frame[0], ring_count));
    read_record(0, "first frame after the abandon");
    read_record(16, "slot emptied by the resume");
    wait_frames(1);
  endtask

  // A transmit reset after event 0 of frame 2 restarts the sequence at event 0
  // of frame 0, which arrives while frame 2 is recorded in slot 0.
  task automatic cine_restart();
    int seen, before_reset, restart_header, copies;
    cine_bring_up(2, 1);

    // reset inside the window of event 0 of frame 2
    do
      wait_next_fire(40.0, 0);
    while (fired[fired.size() - 1].frame != 2);
    before_reset = cine_headers.size();
    host.frame_restart = 1;
    soft_reset(5'b00010, "the transmit domain after event 0 of frame 2");
    expect_forced_off("the transmit reset", 2000.0);
    check_reset_access(1, "transmit reset", RUN_ADDRESS, 32'd0);
    recover_transmit();

    // wait for the copy of the restarted event 0
    restart_header = -1;
    seen = before_reset;
    while (restart_header < 0) begin
      while (cine_headers.size() == seen)
        #1us;
      if (cine_headers[seen].index == 0 && cine_headers[seen].frame == 0)
        restart_header = seen;
      seen++;
    end
    #20us;

    // frame 2 started in slot 0, then the new event 0 took that slot over
    copies = 0;
    for (int h = before_reset; h < restart_header; h++)
      if (cine_headers[h].frame == 2) begin
        copies++;
        check("case", cine_headers[h].index == 0 && cine_headers[h].number == 0,
              $sformatf("copy of event %0d frame 2 as record %0d before the restarted event 0", cine_headers[h].index,
                        cine_headers[h].number));
      end
    check("case", copies == 1 && cine_headers[restart_header].number == 0 && ring_recording
          && ring_record_frame == 0 && ring_slot == 0 && ring_count == 1,
          $sformatf("restarted event 0 as record %0d after %0d copies of frame 2, frame %0d in slot %0d, %0d frames held",
                    cine_headers[restart_header].number, copies, ring_record_frame, ring_slot,
                    ring_count));
    expect_cine_status("after the restarted event 0");

    // every record of every held slot carries the frame of its slot
    freeze_in_last_record(0);
    wait_frozen();
    expect_cine_status("frozen after the restart");
    check("case", ring_count == 2 && ring_frame[0] == 0 && ring_frame[1] == 1,
          $sformatf("slot 0 holds frame %0d and slot 1 frame %0d, %0d frames held", ring_frame[0], ring_frame[1],
                    ring_count));
    for (int slot = 0; slot < 2; slot++)
      for (int k = 0; k <= ring_last[slot]; k++)
        read_record(16 * slot + k, $sformatf("held slot %0d after the restart", slot));
    wait_frames(1);
  endtask

`endif
