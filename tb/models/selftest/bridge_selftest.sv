// Bridge host model self-test
`timescale 1ps/1ps

// Device side of the bridge bus with a register file, for loopback only.
module bridge_device_stub (
  input  logic       clk,
  inout  wire [31:0] data,
  input  logic       txe_n,
  input  logic       rxf_n,
  output logic       wr_n,
  output logic       rd_n,
  output logic       oe_n
);

  localparam int IDLE = 0;
  localparam int TURN = 1;
  localparam int READ = 2;
  localparam int WRITE = 3;

  string       fault;
  int          state = IDLE;
  logic [31:0] outgoing [$];
  logic [31:0] incoming [$];
  logic [31:0] registers [0:255];
  logic [31:0] drive;
  logic        drive_enable;
  int          read_words;
  int          heartbeats;
  bit          cine_as_status;
  bit          cine_cut;

  assign data = drive_enable ? drive : 32'bz;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    wr_n = 1'b1;
    rd_n = 1'b1;
    oe_n = 1'b1;
    drive_enable = 1'b0;
    drive = '0;
    foreach (registers[i])
      registers[i] = 32'h1000 + i;
  end

  // queue a whole packet
  task automatic send(logic [31:0] word);
    outgoing.push_back(word);
  endtask

  task automatic send_frame(logic [15:0] number, logic [15:0] columns, logic [15:0] rows);
    send({8'h83, 8'h00, number});
    send({16'h0, number});
    send({columns, rows});
    send(32'h0);
    for (int i = 0; i < columns * rows / 4; i++)
      send({number[7:0], 8'(i >> 16), 16'(i)});
  endtask

  // host packets
  always @(posedge clk) begin
    logic [31:0] head, address, value;
    if (incoming.size() > 0) begin
      head = incoming[0];
      address = incoming.size() > 1 ? incoming[1] : 32'h0;
      value = incoming.size() > 2 ? incoming[2] : 32'h0;
      case (head[31:24])
        8'h01:
          if (incoming.size() >= 3) begin
            registers[address[7:0]] = value;
            send({8'h82, fault == "tag" ? head[23:16] + 8'd1 : head[23:16], 16'h0});
            repeat (3) void'(incoming.pop_front());
          end
        8'h02:
          if (incoming.size() >= 2) begin
            send({8'h81, head[23:16], 16'h0});
            send(registers[address[7:0]]);
            repeat (2) void'(incoming.pop_front());
          end
        8'h03: begin
          heartbeats++;
          void'(incoming.pop_front());
        end
        8'h04:
          if (incoming.size() >= 2) begin
            if (cine_as_status) begin
              send({8'h85, head[23:16], 16'd1});
              send(32'h0000_0004);
              send(32'h0000_0f0f);
            end else begin
              send({8'h84, head[23:16], fault == "cine_record" ? address[15:0] + 16'd1 : address[15:0]});
              for (int i = 0; i < 8 + 32768; i++)
                send(cine_cut && i >= 100 ? 32'h0 : 32'hc000_0000 + i);

              // a cut packet, completed with zeros and followed by reason 3
              if (fault == "cut_frame")
                send_frame(16'd3, 16'd8, 16'd8);
              if (cine_cut || fault == "cut_tag" || fault == "cut_frame") begin
                send({8'h85, fault == "cut_tag" ? head[23:16] + 8'd1 : head[23:16], 16'd3});
                send(32'h0000_0004);
                send(32'h0000_0f0f);
              end
            end
            repeat (2) void'(incoming.pop_front());
          end
        default:
          void'(incoming.pop_front());
      endcase
    end
  end

  // bus
  always @(posedge clk) begin
    if (rd_n === 1'b0 && rxf_n === 1'b0) begin
      incoming.push_back(data);
      read_words++;
    end
    if (wr_n === 1'b0 && txe_n === 1'b0)
      void'(outgoing.pop_front());

    case (state)
      IDLE:
        if (outgoing.size() > 0) begin
          state = WRITE;
          wr_n <= 1'b0;
          drive_enable <= 1'b1;
          drive <= outgoing[0];
        end else if (rxf_n === 1'b0) begin
          state = fault == "rd" ? READ : TURN;
          oe_n <= 1'b0;
          rd_n <= fault == "rd" ? 1'b0 : 1'b1;
          drive_enable <= fault == "oe";
        end
      TURN: begin
        state = READ;
        rd_n <= 1'b0;
      end
      READ:
        if (rxf_n === 1'b1 || outgoing.size() > 0) begin
          state = IDLE;
          rd_n <= 1'b1;
          oe_n <= 1'b1;
          drive_enable <= 1'b0;
        end
      WRITE:
        if (outgoing.size() == 0) begin
          state = IDLE;
          wr_n <= 1'b1;
          drive_enable <= 1'b0;
        end else if (txe_n === 1'b1 && fault == "hold") begin
          drive <= ~drive;
        end else begin
          drive <= outgoing[0];
        end
      default: state = IDLE;
    endcase
  end

endmodule

module bridge_selftest;

  import tb_pkg::*;

  wire  [31:0] data;
  logic        clk, txe_n, rxf_n, wr_n, rd_n, oe_n;
  int          failures;
  string       fault;

  bridge_host_model #(.NAME("host"), .FREQ_PPM(150.0), .DRIFT_PS_PER_US(20.0), .DRIFT_MAX_PS(300.0),
                      .RESPONSE_TIMEOUT_US(3000.0)) host (
    .bridge_clk(clk), .bridge_data(data), .bridge_txe_n(txe_n), .bridge_rxf_n(rxf_n),
    .bridge_wr_n(wr_n), .bridge_rd_n(rd_n), .bridge_oe_n(oe_n)
  );

  bridge_device_stub device (
    .clk(clk), .data(data), .txe_n(txe_n), .rxf_n(rxf_n), .wr_n(wr_n), .rd_n(rd_n), .oe_n(oe_n)
  );

  function automatic void check(bit condition, string what);
    if (!condition) begin
      failures++;
      note("bench", 0, $sformatf("check failed: %s", what));
    end
  endfunction

  task automatic write_expected_frame(string path, logic [15:0] number, int words);
    int file;
    file = $fopen(path, "w");
    for (int i = 0; i < words; i++)
      $fdisplay(file, "%h", {number[7:0], 8'(i >> 16), 16'(i)});
    $fclose(file);
  endtask

  // error kind that each planted fault must raise
  function automatic string fault_kind(string name);
    if (name == "tag") return "unexpected response";
    if (name == "rd") return "read without oe";
    if (name == "oe") return "bus contention";
    if (name == "hold") return "held word";
    if (name == "frame_order") return "frame order";
    if (name == "cine_record") return "cine header";
    if (name == "cut_tag") return "unexpected response";
    if (name == "cut_frame") return "cut order";
    return "";
  endfunction

  task automatic loopback();
    logic [31:0] value;
    logic [15:0] status;
    int mismatches;

    // register round trips
    note("bench", 1, "register writes and reads");
    for (int i = 0; i < 20; i++)
      host.write_reg(16'(i), 32'hab00_0000 + i);
    for (int i = 0; i < 20; i++) begin
      host.read_reg(16'(i), value, status);
      check(value == 32'hab00_0000 + i && status == 0, $sformatf("register %0d reads %h status %0d", i, value, status));
    end
    host.read_reg(16'd40, value, status);
    check(value == 32'h1000 + 40, "register 40 keeps its reset value");

    // register list from a file
    host.load_regs("bridge_model_regs.txt");
    host.read_reg(16'h0003, value, status);
    check(value == 32'hc0, "regs.txt write to 0x3");

    // heartbeats
    host.start_heartbeat(2.0);
    #9us;
    host.stop_heartbeat();
    #1us;
    check(device.heartbeats == 5, $sformatf("%0d heartbeats in 9 us at 2 us", device.heartbeats));

    // frames, the second after the host has paused
    note("bench", 1, "frames");
    device.send_frame(16'd7, 16'd16, 16'd64);
    #20us;
    host.pause_host();
    device.send_frame(16'd9, 16'd8, 16'd32);
    #5us;
    check(host.frame_count() == 1, "no frame while the host pauses");
    host.resume_host();
    #20us;
    check(host.frame_count() == 2, $sformatf("%0d frames received", host.frame_count()));
    write_expected_frame("bridge_frame_7.hex", 16'd7, 16 * 64 / 4);
    host.check_frame(0, "bridge_frame_7.hex", mismatches);
    check(mismatches == 0, "frame 7 matches");

    // cine record
    note("bench", 1, "cine read");
    host.cine_read(16'd17, status);
    check(status == 0 && host.cine_word(8) == 32'hc000_0008 && host.cine_count() == 8 + 32768, "cine record");

    // cine read cut by a memory reset, then a register read behind it
    device.cine_cut = 1;
    host.cine_read(16'd33, status);
    check(status == 16'h8503 && host.cine_word(99) == 32'hc000_0063 && host.cine_word(100) == 32'h0
          && host.cine_cuts == 1, $sformatf("cut cine read gives status %h", status));
    device.cine_cut = 0;
    host.read_reg(16'd40, value, status);
    check(status == 0 && value == 32'h1000 + 40, "register read after a cut cine read");

    // cine read answered by a status packet, then a status change
    device.cine_as_status = 1;
    host.cine_read(16'd18, status);
    check(status == 16'h8501 && host.status_word(1) == 32'h0f0f, $sformatf("cine read gives status %h", status));
    device.send({8'h85, 8'h00, 16'd2});
    device.send(32'h0000_0005);
    device.send(32'h0000_0f0f);
    #2us;
    check(host.status_count == 3, $sformatf("%0d status packets", host.status_count));
  endtask

  task automatic planted();
    logic [31:0] value;
    logic [15:0] status;
    if (fault == "frame_order") begin
      device.send_frame(16'd7, 16'd8, 16'd8);
      device.send_frame(16'd6, 16'd8, 16'd8);
      #5us;
    end else if (fault == "cine_record" || fault == "cut_tag" || fault == "cut_frame") begin
      host.cine_read(16'd18, status);
      for (int i = 0; i < 300 && host.responses_done == 0; i++)
        #10us;
      #5us;
    end else begin
      host.write_reg(16'd1, 32'h5);
      host.read_reg(16'd1, value, status);
      device.send_frame(16'd7, 16'd8, 16'd8);
      #5us;
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    #200ns;
    if (fault == "")
      loopback();
    else
      planted();

    #1us;
    host.report();
    summary();
    if (fault == "") begin
      check(error_count == 0, "no model errors");
      if (failures == 0)
        $display("RESULT PASS");
      else
        $display("RESULT FAIL %0d checks failed", failures);
    end else if (fault_kind(fault) != "" && count_kind(fault_kind(fault)) > 0)
      $display("RESULT PASS planted fault %s gives %s", fault, fault_kind(fault));
    else
      $display("RESULT FAIL planted fault %s does not give %s", fault, fault_kind(fault));
    $finish;
  end

endmodule
