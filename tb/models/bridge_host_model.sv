// USB FIFO bridge and host model
`timescale 1ps/1ps

module bridge_host_model #(
  parameter string NAME                = "host",
  parameter real   FREQ_PPM            = 0.0,
  parameter real   DRIFT_PS_PER_US     = 0.0,
  parameter real   DRIFT_MAX_PS        = 0.0,
  parameter real   CLK_TO_OUT_PS       = 1000.0,
  parameter int    TXE_STALL_PERCENT   = 0,
  parameter int    TXE_STALL_MAX       = 16,
  parameter int    RXF_GAP_PERCENT     = 0,
  parameter int    RXF_GAP_MAX         = 16,
  parameter int    SEED                = 1,
  parameter real   RESPONSE_TIMEOUT_US = 2000.0,
  parameter int    STARTUP_CYCLES      = 8
) (
  output logic       bridge_clk,
  inout  wire [31:0] bridge_data,
  output logic       bridge_txe_n,
  output logic       bridge_rxf_n,
  input  logic       bridge_wr_n,
  input  logic       bridge_rd_n,
  input  logic       bridge_oe_n
);

  import tb_pkg::*;

  localparam logic [7:0] HOST_WRITE     = 8'h01;
  localparam logic [7:0] HOST_READ      = 8'h02;
  localparam logic [7:0] HOST_HEARTBEAT = 8'h03;
  localparam logic [7:0] HOST_CINE      = 8'h04;
  localparam logic [7:0] READ_RESPONSE  = 8'h81;
  localparam logic [7:0] WRITE_RESPONSE = 8'h82;
  localparam logic [7:0] FRAME          = 8'h83;
  localparam logic [7:0] CINE_DATA      = 8'h84;
  localparam logic [7:0] STATUS         = 8'h85;
  localparam int         CINE_WORDS     = 8 + 32768;

  // clock

  real drift_rate = DRIFT_PS_PER_US;
  real drift_max  = DRIFT_MAX_PS;

  function automatic real drift_at(real time_ps);
    real span, position, value;
    if (drift_max <= 0.0 || drift_rate == 0.0)
      return 0.0;
    span = 4.0 * drift_max;
    position = time_ps / 1.0e6 * (drift_rate < 0.0 ? -drift_rate : drift_rate);
    position = position - span * $floor(position / span);
    if (position < drift_max)
      value = position;
    else if (position < 3.0 * drift_max)
      value = 2.0 * drift_max - position;
    else
      value = position - span;
    return drift_rate < 0.0 ? -value : value;
  endfunction

  initial begin : clock
    real period, rise;
    longint cycle;
    period = 10000.0 / (1.0 + FREQ_PPM * 1.0e-6);
    bridge_clk = 1'b0;
    note(NAME, 1, $sformatf("bridge clock period %0.4f ps (%0.1f ppm)", period, FREQ_PPM));
    for (cycle = 1; ; cycle++) begin
      rise = real'(cycle) * period + drift_at(real'(cycle) * period);
      #(rise - $realtime);
      bridge_clk = 1'b1;
      #(rise + period / 2.0 - $realtime);
      bridge_clk = 1'b0;
    end
  end

  // stalls and gaps

  int unsigned random_state = SEED;
  int txe_stall_percent = TXE_STALL_PERCENT;
  int rxf_gap_percent = RXF_GAP_PERCENT;
  int txe_stall_left;
  int rxf_gap_left;
  bit host_paused;

  // set by a case before a transmit reset, whose frame numbers start again at 0
  bit frame_restart;

  real response_timeout_us = RESPONSE_TIMEOUT_US;

  initial begin
    int value;
    if ($value$plusargs("bridge_timeout_us=%d", value)) response_timeout_us = value;
    if ($value$plusargs("bridge_txe_stall=%d", value)) txe_stall_percent = value;
    if ($value$plusargs("bridge_rxf_gap=%d", value)) rxf_gap_percent = value;
    if ($value$plusargs("bridge_seed=%d", value)) random_state = value;
    if (random_state == 0)
      random_state = 1;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic pause_host();
    host_paused = 1;
    note(NAME, 1, "host stops reading");
  endtask

  task automatic resume_host();
    host_paused = 0;
    note(NAME, 1, "host reads again");
  endtask

  // bus

  logic [31:0] to_device [$];
  logic [31:0] data_out;
  logic        data_enable;
  bit          previous_oe_low;
  bit          holding;
  logic [31:0] held_word;
  int          cycles;
  longint      words_in, words_out;

  assign bridge_data = data_enable ? data_out : 32'bz;

  // Outputs follow after CLK_TO_OUT_PS, which must stay below one clock period.
  logic        next_txe_n, next_rxf_n;
  logic [31:0] next_data;

  always @(bridge_oe_n)
    fork
      begin
        #(CLK_TO_OUT_PS);
        data_enable = (bridge_oe_n === 1'b0);
      end
    join_none

  initial begin
    bridge_txe_n = 1'b1;
    bridge_rxf_n = 1'b1;
    data_out = 'x;
    data_enable = 1'b0;
  end

  always @(posedge bridge_clk) begin
    logic wr_n, rd_n, oe_n, txe_n, rxf_n;
    logic [31:0] word;
    wr_n = bridge_wr_n;
    rd_n = bridge_rd_n;
    oe_n = bridge_oe_n;
    txe_n = bridge_txe_n;
    rxf_n = bridge_rxf_n;
    word = bridge_data;
    cycles++;

    // strobe rules
    if (cycles > STARTUP_CYCLES && ^{wr_n, rd_n, oe_n} === 1'bx)
      fail(NAME, "unknown strobe", $sformatf("WR_N %b RD_N %b OE_N %b", wr_n, rd_n, oe_n));
    if (rd_n === 1'b0 && (!previous_oe_low || oe_n !== 1'b0))
      fail(NAME, "read without oe", "RD_N low without OE_N low in this and the previous cycle");
    if (wr_n === 1'b0 && oe_n === 1'b0)
      fail(NAME, "write while oe", "WR_N low while OE_N hands the bus to the bridge");
    if (data_enable && word !== data_out)
      fail(NAME, "bus contention", $sformatf("bus reads %h while the bridge drives %h", word, data_out));
    previous_oe_low = (oe_n === 1'b0);

    // host to device
    if (rd_n === 1'b0 && rxf_n === 1'b0) begin
      if (verbosity() >= 3)
        note(NAME, 3, $sformatf("to device %h", to_device[0]));
      void'(to_device.pop_front());
      words_out++;
    end

    // device to host
    if (wr_n === 1'b0) begin
      if (txe_n === 1'b0) begin
        if (holding && word !== held_word)
          fail(NAME, "held word", $sformatf("word %h sent where %h was refused", word, held_word));
        holding = 0;
        if (^word === 1'bx)
          fail(NAME, "unknown data", $sformatf("word %h from the device", word));
        words_in++;
        receive(word);
      end else if (!holding) begin
        holding = 1;
        held_word = word;
      end
    end

    // flags for the next cycle
    if (txe_stall_left > 0)
      txe_stall_left--;
    else if (txe_stall_percent > 0 && next_random() % 100 < txe_stall_percent)
      txe_stall_left = 1 + next_random() % TXE_STALL_MAX;
    if (rxf_gap_left > 0)
      rxf_gap_left--;
    else if (rxf_gap_percent > 0 && next_random() % 100 < rxf_gap_percent)
      rxf_gap_left = 1 + next_random() % RXF_GAP_MAX;
    next_txe_n = host_paused || txe_stall_left > 0;
    next_rxf_n = to_device.size() == 0 || rxf_gap_left > 0;
    next_data = to_device.size() > 0 ? to_device[0] : 32'hx;
    fork
      begin
        #(CLK_TO_OUT_PS);
        bridge_txe_n = next_txe_n;
        bridge_rxf_n = next_rxf_n;
        data_out = next_data;
      end
    join_none
  end

  // requests

  logic [7:0] next_tag = 8'h00;
  int         next_sequence;

  int         pending_sequence [$];
  logic [7:0] pending_tag [$];
  logic [7:0] pending_type [$];
  bit         pending_posted [$];

  int          done_sequence [$];
  logic [15:0] done_status [$];
  logic [31:0] done_data [$];

  int          cine_pending_sequence [$];
  logic [7:0]  cine_pending_tag [$];
  logic [15:0] cine_pending_record [$];
  logic [31:0] cine_words [$];

  // A memory reset may cut a cine data packet, which is then followed at
  // once by a status packet of reason 3 with the same tag. A frame packet
  // in between is an error of its own, and the cut is still taken.
  bit          cine_cut_open;
  logic [7:0]  cine_cut_tag;
  int          cine_cut_sequence;
  int          cine_cut_frames;
  int          cine_cut_done [$];
  int          cine_cuts;
  int          responses_done;

  function automatic logic [31:0] header(logic [7:0] kind, logic [7:0] tag, logic [15:0] field);
    return {kind, tag, field};
  endfunction

  function automatic int expect_response(logic [7:0] kind, logic [7:0] tag, bit posted);
    pending_sequence.push_back(next_sequence);
    pending_tag.push_back(tag);
    pending_type.push_back(kind);
    pending_posted.push_back(posted);
    next_sequence++;
    return next_sequence - 1;
  endfunction

  function automatic logic [7:0] take_tag();
    next_tag++;
    return next_tag - 8'd1;
  endfunction

  task automatic wait_done(int ticket, output logic [15:0] status, output logic [31:0] value);
    real deadline;
    deadline = $realtime + response_timeout_us * 1.0e6;
    forever begin
      foreach (done_sequence[i])
        if (done_sequence[i] == ticket) begin
          status = done_status[i];
          value = done_data[i];
          done_sequence.delete(i);
          done_status.delete(i);
          done_data.delete(i);
          return;
        end
      if ($realtime >= deadline) begin
        fail(NAME, "response timeout", $sformatf("request %0d unanswered after %0.1f us", ticket, response_timeout_us));
        status = 16'hffff;
        value = 'x;
        return;
      end
      @(posedge bridge_clk);
    end
  endtask

  task automatic write_reg_status(input logic [15:0] address, input logic [31:0] value, output logic [15:0] status);
    logic [7:0] tag;
    logic [31:0] unused;
    int ticket;
    tag = take_tag();
    ticket = expect_response(WRITE_RESPONSE, tag, 0);
    to_device.push_back(header(HOST_WRITE, tag, 16'h0));
    to_device.push_back({16'h0, address});
    to_device.push_back(value);
    note(NAME, 2, $sformatf("write 0x%h = 0x%h, tag %0d", address, value, tag));
    wait_done(ticket, status, unused);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [15:0] status;
    write_reg_status(address, value, status);
    if (status != 0)
      fail(NAME, "write status", $sformatf("write 0x%h = 0x%h ended with status %0d", address, value, status));
  endtask

  // Send a write without waiting. The receive side checks its status.
  task automatic post_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] tag;
    tag = take_tag();
    void'(expect_response(WRITE_RESPONSE, tag, 1));
    to_device.push_back(header(HOST_WRITE, tag, 16'h0));
    to_device.push_back({16'h0, address});
    to_device.push_back(value);
    note(NAME, 2, $sformatf("posted write 0x%h = 0x%h, tag %0d", address, value, tag));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value, output logic [15:0] status);
    logic [7:0] tag;
    int ticket;
    tag = take_tag();
    ticket = expect_response(READ_RESPONSE, tag, 0);
    to_device.push_back(header(HOST_READ, tag, 16'h0));
    to_device.push_back({16'h0, address});
    wait_done(ticket, status, value);
    note(NAME, 2, $sformatf("read 0x%h = 0x%h, status %0d, tag %0d", address, value, status, tag));
  endtask

  task automatic send_heartbeat();
    to_device.push_back(header(HOST_HEARTBEAT, take_tag(), 16'h0));
    note(NAME, 2, "heartbeat");
  endtask

  int heartbeat_generation;

  task automatic start_heartbeat(real period_us);
    int generation;
    heartbeat_generation++;
    generation = heartbeat_generation;
    note(NAME, 1, $sformatf("heartbeat every %0.1f us", period_us));
    fork
      while (generation == heartbeat_generation) begin
        send_heartbeat();
        #(period_us * 1.0e6);
      end
    join_none
  endtask

  task automatic stop_heartbeat();
    heartbeat_generation++;
    note(NAME, 1, "heartbeat stopped");
  endtask

  // Words for malformed packets. Consecutive calls without a delay go out back to back.
  task automatic send_raw(input logic [31:0] word);
    to_device.push_back(word);
    note(NAME, 2, $sformatf("raw word %h", word));
  endtask

  task automatic cine_read(input logic [15:0] record, output logic [15:0] status);
    logic [7:0] tag;
    logic [31:0] unused;
    int ticket;
    tag = take_tag();
    ticket = next_sequence;
    next_sequence++;
    cine_pending_sequence.push_back(ticket);
    cine_pending_tag.push_back(tag);
    cine_pending_record.push_back(record);
    to_device.push_back(header(HOST_CINE, tag, 16'h0));
    to_device.push_back({16'h0, record});
    note(NAME, 1, $sformatf("cine read of record %0d, tag %0d", record, tag));
    wait_done(ticket, status, unused);
    if (status == 16'h0)
      wait_cut(ticket, status);
  endtask

  function automatic logic [31:0] cine_word(int index);
    return cine_words[index];
  endfunction

  function automatic int cine_count();
    return cine_words.size();
  endfunction

  task automatic wait_responses();
    real deadline;
    deadline = $realtime + response_timeout_us * 1.0e6;
    while ((pending_sequence.size() > 0 || to_device.size() > 0) && $realtime < deadline)
      @(posedge bridge_clk);
    if (pending_sequence.size() > 0)
      fail(NAME, "response timeout", $sformatf("%0d requests unanswered after %0.1f us", pending_sequence.size(), response_timeout_us));
  endtask

  // Send a register list of lines "AAAA DDDDDDDD" and wait for every response.
  task automatic load_regs(string path);
    int file, count, lines;
    logic [31:0] address, value;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail(NAME, "file", $sformatf("cannot open %s", path));
      return;
    end
    lines = 0;
    while (!$feof(file)) begin
      count = $fgets(text, file);
      if (count <= 0)
        break;
      if (text == "\n" || text == "")
        continue;
      count = $sscanf(text, "%h %h", address, value);
      if (count != 2 || address > 32'hffff) begin
        fail(NAME, "file", $sformatf("%s line %0d cannot be read", path, lines + 1));
        break;
      end
      post_write(address[15:0], value);
      lines++;
    end
    $fclose(file);
    note(NAME, 1, $sformatf("sent %0d register writes from %s", lines, path));
    wait_responses();
  endtask

  // receive side

  logic [31:0] packet [$];
  logic [7:0]  packet_kind;
  int          packet_length;
  bit          in_packet;

  longint      frame_number [$];
  int          frame_columns [$];
  int          frame_rows [$];
  logic [31:0] frame_flags [$];
  int          frame_first [$];
  logic [31:0] frame_pixels [$];
  real         frame_time [$];
  logic [31:0] last_status [0:1];
  int          status_count;

  // STATUS and FE_STATUS of the last status packet
  function automatic logic [31:0] status_word(bit index);
    return last_status[index];
  endfunction

  function automatic int frame_count();
    return frame_number.size();
  endfunction

  function automatic logic [31:0] frame_word(int frame, int index);
    return frame_pixels[frame_first[frame] + index];
  endfunction

  function automatic int frame_words(int frame);
    return frame_columns[frame] * frame_rows[frame] / 4;
  endfunction

  task automatic receive(logic [31:0] word);
    if (!in_packet) begin
      in_packet = 1;
      packet.delete();
      case (word[31:24])
        READ_RESPONSE:  packet_length = 2;
        WRITE_RESPONSE: packet_length = 1;
        FRAME:          packet_length = 4;
        CINE_DATA:      packet_length = 1 + CINE_WORDS;
        STATUS:         packet_length = 3;
        default: begin
          fail(NAME, "packet type", $sformatf("header %h", word));
          in_packet = 0;
          return;
        end
      endcase
    end
    if (packet.size() == 0)
      packet_kind = word[31:24];
    packet.push_back(word);
    if (packet_kind == FRAME && packet.size() == 3) begin
      packet_length = 4 + int'(word[31:16]) * int'(word[15:0]) / 4;
      if (word[31:16] % 8 != 0 || word[31:16] < 8 || word[31:16] > 192 || word[15:0] < 1 || word[15:0] > 512) begin
        fail(NAME, "frame size", $sformatf("frame of %0d columns and %0d rows", word[31:16], word[15:0]));
        packet_length = 4;
      end
    end
    if (packet.size() == packet_length) begin
      in_packet = 0;
      complete();
    end
  endtask

  // Wait for the next response after the cine data, or for 64 cycles
  // outside a packet in which the device could send, and return 0x8503 if
  // a status packet reports a cut.
  task automatic wait_cut(input int ticket, inout logic [15:0] status);
    int idle, responses;
    responses = responses_done;
    idle = 0;
    while (responses_done == responses && cine_cut_open && idle < 64) begin
      @(posedge bridge_clk);
      if (in_packet)
        idle = 0;
      else if (bridge_txe_n === 1'b0)
        idle++;
    end
    foreach (cine_cut_done[i])
      if (cine_cut_done[i] == ticket) begin
        status = {8'h85, 8'd3};
        cine_cut_done.delete(i);
        break;
      end
  endtask

  task automatic complete();
    logic [7:0] kind, tag;
    logic [15:0] field;
    {kind, tag, field} = packet[0];
    if (kind == FRAME)
      cine_cut_frames++;
    else
      responses_done++;
    if (kind != FRAME && !(kind == STATUS && field == 16'd3))
      cine_cut_open = 0;
    case (kind)
      READ_RESPONSE, WRITE_RESPONSE: response(kind, tag, field, packet.size() > 1 ? packet[1] : 32'h0);
      FRAME: take_frame();
      CINE_DATA: cine(tag, field);
      STATUS: take_status(tag, field);
      default: ;
    endcase
  endtask

  // Responses come in request order, so the oldest request must match.
  task automatic response(logic [7:0] kind, logic [7:0] tag, logic [15:0] status, logic [31:0] value);
    int found;
    found = -1;
    foreach (pending_tag[i])
      if (pending_tag[i] == tag && pending_type[i] == kind) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail(NAME, "unexpected response", $sformatf("type %h tag %0d with no such request", kind, tag));
      return;
    end
    if (found != 0)
      fail(NAME, "response order", $sformatf("type %h tag %0d answered before %0d older requests", kind, tag, found));
    if (pending_posted[found] && status != 0)
      fail(NAME, "write status", $sformatf("posted write tag %0d ended with status %0d", tag, status));
    if (!pending_posted[found]) begin
      done_sequence.push_back(pending_sequence[found]);
      done_status.push_back(status);
      done_data.push_back(value);
    end
    pending_sequence.delete(found);
    pending_tag.delete(found);
    pending_type.delete(found);
    pending_posted.delete(found);
    note(NAME, 3, $sformatf("response type %h tag %0d status %0d data %h", kind, tag, status, value));
  endtask

  task automatic take_frame();
    logic [15:0] field;
    logic [31:0] size;
    longint number;
    int columns, rows;
    field = 16'(packet[0]);
    size = packet[2];
    number = longint'(packet[1]);
    columns = int'(size[31:16]);
    rows = int'(size[15:0]);
    if (field != 16'(number))
      fail(NAME, "frame header", $sformatf("header field %0d, frame number %0d", field, number));
    if (frame_number.size() > 0) begin
      longint previous;
      logic [15:0] step;
      previous = frame_number[frame_number.size() - 1];
      step = 16'(number - previous);
      if (frame_restart && number == 0) begin
        frame_restart = 0;
        note(NAME, 1, "frame numbers start again at 0");
      end else if (step == 0 || step > 16'h7fff)
        fail(NAME, "frame order", $sformatf("frame %0d after frame %0d", number, previous));
      else if (step > 1)
        note(NAME, 1, $sformatf("%0d frames missing before frame %0d", step - 1, number));
    end
    frame_number.push_back(number);
    frame_columns.push_back(columns);
    frame_rows.push_back(rows);
    frame_flags.push_back(packet[3]);
    frame_first.push_back(frame_pixels.size());
    frame_time.push_back($realtime);
    for (int i = 4; i < packet.size(); i++)
      frame_pixels.push_back(packet[i]);
    note(NAME, 1, $sformatf("frame %0d received, %0d x %0d, flags %h", number, columns, rows, packet[3]));
  endtask

  // Reason 1 refuses a cine read, reason 2 reports a change of STATUS and
  // reason 3 follows a cine data packet cut by a memory reset.
  task automatic take_status(logic [7:0] tag, logic [15:0] reason);
    last_status[0] = packet[1];
    last_status[1] = packet[2];
    status_count++;
    note(NAME, 1, $sformatf("status packet, tag %0d, reason %0d, STATUS %h, FE_STATUS %h", tag, reason, packet[1], packet[2]));
    if (reason == 16'd1) begin
      if (cine_pending_tag.size() == 0 || cine_pending_tag[0] != tag) begin
        fail(NAME, "unexpected response", $sformatf("status packet of reason 1 with tag %0d and no cine read", tag));
        return;
      end
      done_sequence.push_back(cine_pending_sequence[0]);
      done_status.push_back({8'h85, reason[7:0]});
      done_data.push_back(32'h0);
      void'(cine_pending_sequence.pop_front());
      void'(cine_pending_tag.pop_front());
      void'(cine_pending_record.pop_front());
    end else if (reason == 16'd3) begin
      if (!cine_cut_open || cine_cut_tag != tag) begin
        fail(NAME, "unexpected response", $sformatf("status packet of reason 3 with tag %0d not right after its cine data", tag));
        return;
      end
      if (cine_cut_frames > 0)
        fail(NAME, "cut order", $sformatf("%0d frame packets between the cut cine data and its status packet, tag %0d",
                                          cine_cut_frames, tag));
      cine_cut_open = 0;
      cine_cuts++;
      cine_cut_done.push_back(cine_cut_sequence);
    end else if (reason != 16'd2) begin
      fail(NAME, "status reason", $sformatf("status packet of reason %0d, tag %0d", reason, tag));
    end
  endtask

  task automatic cine(logic [7:0] tag, logic [15:0] field);
    if (cine_pending_tag.size() == 0 || cine_pending_tag[0] != tag) begin
      fail(NAME, "unexpected response", $sformatf("cine data tag %0d with no such request", tag));
      return;
    end
    if (field != cine_pending_record[0])
      fail(NAME, "cine header", $sformatf("cine data tag %0d names record %0d, record %0d was read", tag, field,
                                          cine_pending_record[0]));
    cine_cut_open = 1;
    cine_cut_frames = 0;
    cine_cut_tag = tag;
    cine_cut_sequence = cine_pending_sequence[0];
    cine_words.delete();
    for (int i = 1; i < packet.size(); i++)
      cine_words.push_back(packet[i]);
    done_sequence.push_back(cine_pending_sequence[0]);
    done_status.push_back(16'h0);
    done_data.push_back(32'h0);
    void'(cine_pending_sequence.pop_front());
    void'(cine_pending_tag.pop_front());
    void'(cine_pending_record.pop_front());
    note(NAME, 1, $sformatf("cine data of record %0d received, tag %0d", field, tag));
  endtask

  // Compare a received frame with the model's frame.hex.
  task automatic check_frame(input int frame, input string path, output int mismatches);
    int file, count, index;
    logic [31:0] expected;
    mismatches = 0;
    if (frame >= frame_count()) begin
      fail(NAME, "frame missing", $sformatf("frame %0d of %0d received", frame, frame_count()));
      mismatches = -1;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail(NAME, "file", $sformatf("cannot open %s", path));
      mismatches = -1;
      return;
    end
    index = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%h\n", expected);
      if (count != 1) begin
        fail(NAME, "file", $sformatf("%s line %0d cannot be read", path, index + 1));
        mismatches = -1;
        break;
      end
      if (index < frame_words(frame) && frame_word(frame, index) !== expected) begin
        mismatches++;
        fail(NAME, "frame data", $sformatf("frame %0d word %0d is %h, %h expected", frame_number[frame], index,
                                           frame_word(frame, index), expected));
      end
      index++;
    end
    $fclose(file);
    if (mismatches >= 0 && index != frame_words(frame)) begin
      fail(NAME, "frame size", $sformatf("frame %0d has %0d words, %s has %0d", frame_number[frame],
                                         frame_words(frame), path, index));
      mismatches++;
    end
    note(NAME, 1, $sformatf("frame %0d against %s: %0d mismatches", frame_number[frame], path, mismatches));
  endtask

  task automatic report();
    note(NAME, 0, $sformatf("%0d words to the device, %0d from it, %0d frames, %0d status packets, %0d cut cine reads, %0d requests open",
                            words_out, words_in, frame_count(), status_count, cine_cuts,
                            pending_sequence.size() + cine_pending_sequence.size()));
  endtask

endmodule
