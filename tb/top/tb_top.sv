// Top-level testbench
`timescale 1ps/1ps

module tb_top;

  import tb_pkg::*;
  import tb_top_pkg::*;

  import "DPI-C" function int tb_error_count();
  import "DPI-C" function void tb_exit(input int code);

  // board timing
  localparam real REF_PERIOD  = 100000.0 / 3.0;
  localparam real REF_START   = 10000.0;
  localparam real COND_PERIOD = REF_PERIOD / 4.0;
  localparam real TX_PERIOD   = 6250.0;
  localparam real BIT_TIME    = REF_PERIOD / 12.0;
  localparam int  FE_LATENCY  = 1;

  // The capture presents a word 12.5 to 18.1 ns after its last bit, as
  // measured at the markers. The sample choice uses 19 ns and stays right
  // for any latency from 6.5 to 31.5 ns.
  localparam real CAPTURE_LATENCY = 19000.0;

  // ------------------------------------------------------------------
  // run controls

  string case_name = "reduced";
  string vector_dir = "";
  string variant_dir = "";
  string next_dir = "";
  real   time_limit_us = 4000.0;

  // case settings
  real        phase_start [4] = '{1000.0, 2500.0, 4000.0, 5500.0};
  real        drift_rate [4] = '{2.0, -1.5, 1.0, -2.5};
  real        drift_max [4] = '{600.0, 600.0, 600.0, 600.0};
  logic [3:0] budget_mask = 4'hf;
  logic [3:0] variant_mask = 4'h0;
  logic [1:0] run_bits = 2'b01;
  int         frames_wanted = 1;
  bit         disruptive = 0;
  longint     period_override = -1;
  real        heartbeat_us = 40.0;
  real        frame_limit_us = 1500.0;

  // register writes of the case, and replacements the case makes
  logic [15:0] reg_address [$];
  logic [31:0] reg_value [$];
  logic [31:0] reg_override [logic [15:0]];

  // ------------------------------------------------------------------
  // nets

  logic        ref_clk = 1'b0;
  wire  [3:0]  fe_dclk;
  wire  [31:0] fe_data;

  wire         sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire  [1:0]  sdram_a_ba;
  wire  [12:0] sdram_a_addr;
  wire  [3:0]  sdram_a_dqm;
  wire  [31:0] sdram_a_dq;
  wire         sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire  [1:0]  sdram_b_ba;
  wire  [12:0] sdram_b_addr;
  wire  [3:0]  sdram_b_dqm;
  wire  [31:0] sdram_b_dq;

  wire         bridge_clk;
  wire  [31:0] bridge_data;
  wire         bridge_txe_n, bridge_rxf_n, bridge_wr_n, bridge_rd_n, bridge_oe_n;

  wire  [63:0] pulser_ctrl;
  wire         pulser_enable;
  wire         fe_spi_sclk, fe_spi_mosi, fe_reset_n;
  wire  [3:0]  fe_spi_cs_n;
  wire  [3:0]  fe_spi_miso;
  wire         mux_spi_sclk, mux_spi_mosi, mux_spi_le, mux_clr;
  wire  [1:0]  status_led;
  wire  [127:0] mux_latched;

  // ------------------------------------------------------------------
  // reference clock, edge j at REF_START + j REF_PERIOD

  initial begin : reference_clock
    for (longint j = 0; ; j++) begin
      #(REF_START + real'(j) * REF_PERIOD - $realtime);
      ref_clk = 1'b1;
      #(REF_START + (real'(j) + 0.5) * REF_PERIOD - $realtime);
      ref_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // board models

  fe_model #(.NAME("fe0"), .INDEX(0), .FE_LATENCY(FE_LATENCY)) fe0 (
    .ref_clk(ref_clk), .reset_n(fe_reset_n), .spi_sclk(fe_spi_sclk), .spi_mosi(fe_spi_mosi),
    .spi_cs_n(fe_spi_cs_n[0]), .spi_miso(fe_spi_miso[0]), .dclk(fe_dclk[0]), .data(fe_data[7:0]),
    .sample_index()
  );

  fe_model #(.NAME("fe1"), .INDEX(1), .FE_LATENCY(FE_LATENCY)) fe1 (
    .ref_clk(ref_clk), .reset_n(fe_reset_n), .spi_sclk(fe_spi_sclk), .spi_mosi(fe_spi_mosi),
    .spi_cs_n(fe_spi_cs_n[1]), .spi_miso(fe_spi_miso[1]), .dclk(fe_dclk[1]), .data(fe_data[15:8]),
    .sample_index()
  );

  fe_model #(.NAME("fe2"), .INDEX(2), .FE_LATENCY(FE_LATENCY)) fe2 (
    .ref_clk(ref_clk), .reset_n(fe_reset_n), .spi_sclk(fe_spi_sclk), .spi_mosi(fe_spi_mosi),
    .spi_cs_n(fe_spi_cs_n[2]), .spi_miso(fe_spi_miso[2]), .dclk(fe_dclk[2]), .data(fe_data[23:16]),
    .sample_index()
  );

  fe_model #(.NAME("fe3"), .INDEX(3), .FE_LATENCY(FE_LATENCY)) fe3 (
    .ref_clk(ref_clk), .reset_n(fe_reset_n), .spi_sclk(fe_spi_sclk), .spi_mosi(fe_spi_mosi),
    .spi_cs_n(fe_spi_cs_n[3]), .spi_miso(fe_spi_miso[3]), .dclk(fe_dclk[3]), .data(fe_data[31:24]),
    .sample_index()
  );

  // board delays inside the read window of the clock plan's SDRAM budget
  sdram_model #(.NAME("sdram_a"), .INPUT_DELAY_PS(4350.0), .OUTPUT_DELAY_PS(600.0)) sdram_a (
    .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n),
    .cas_n(sdram_a_cas_n), .we_n(sdram_a_we_n), .ba(sdram_a_ba), .addr(sdram_a_addr),
    .dqm(sdram_a_dqm), .dq(sdram_a_dq)
  );

  sdram_model #(.NAME("sdram_b"), .INPUT_DELAY_PS(4350.0), .OUTPUT_DELAY_PS(600.0)) sdram_b (
    .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n),
    .cas_n(sdram_b_cas_n), .we_n(sdram_b_we_n), .ba(sdram_b_ba), .addr(sdram_b_addr),
    .dqm(sdram_b_dqm), .dq(sdram_b_dq)
  );

  bridge_host_model #(
    .NAME("host"), .FREQ_PPM(120.0), .DRIFT_PS_PER_US(4.0), .DRIFT_MAX_PS(150.0),
    .TXE_STALL_PERCENT(4), .TXE_STALL_MAX(24), .RXF_GAP_PERCENT(4), .RXF_GAP_MAX(12)
  ) host (
    .bridge_clk(bridge_clk), .bridge_data(bridge_data), .bridge_txe_n(bridge_txe_n),
    .bridge_rxf_n(bridge_rxf_n), .bridge_wr_n(bridge_wr_n), .bridge_rd_n(bridge_rd_n),
    .bridge_oe_n(bridge_oe_n)
  );

  spi_mux_model #(.NAME("mux")) mux (
    .mux_spi_sclk(mux_spi_sclk), .mux_spi_mosi(mux_spi_mosi), .mux_spi_le(mux_spi_le),
    .mux_clr(mux_clr), .latched(mux_latched)
  );

  pulser_monitor #(.NAME("pulser")) pulser (
    .pulser_ctrl(pulser_ctrl), .pulser_enable(pulser_enable)
  );

  // ------------------------------------------------------------------
  // design

  // the heartbeat limit is shortened so a time-out fits a top-level case
`ifdef TB_NETLIST
  beamformer_top dut (
`else
  beamformer_top #(.HEARTBEAT_LIMIT(2000)) dut (
`endif
    .ref_clk(ref_clk),
    .fe_dclk_p(fe_dclk),
    .fe_data_p(fe_data),
    .sdram_a_clk(sdram_a_clk), .sdram_a_cke(sdram_a_cke), .sdram_a_cs_n(sdram_a_cs_n),
    .sdram_a_ras_n(sdram_a_ras_n), .sdram_a_cas_n(sdram_a_cas_n), .sdram_a_we_n(sdram_a_we_n),
    .sdram_a_ba(sdram_a_ba), .sdram_a_addr(sdram_a_addr), .sdram_a_dqm(sdram_a_dqm),
    .sdram_a_dq(sdram_a_dq),
    .sdram_b_clk(sdram_b_clk), .sdram_b_cke(sdram_b_cke), .sdram_b_cs_n(sdram_b_cs_n),
    .sdram_b_ras_n(sdram_b_ras_n), .sdram_b_cas_n(sdram_b_cas_n), .sdram_b_we_n(sdram_b_we_n),
    .sdram_b_ba(sdram_b_ba), .sdram_b_addr(sdram_b_addr), .sdram_b_dqm(sdram_b_dqm),
    .sdram_b_dq(sdram_b_dq),
    .bridge_clk(bridge_clk), .bridge_data(bridge_data), .bridge_txe_n(bridge_txe_n),
    .bridge_rxf_n(bridge_rxf_n), .bridge_wr_n(bridge_wr_n), .bridge_rd_n(bridge_rd_n),
    .bridge_oe_n(bridge_oe_n),
    .pulser_ctrl(pulser_ctrl), .pulser_enable(pulser_enable),
    .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_miso(1'b0),
    .fe_spi_cs_n(fe_spi_cs_n), .fe_reset_n(fe_reset_n),
    .mux_spi_sclk(mux_spi_sclk), .mux_spi_mosi(mux_spi_mosi), .mux_spi_le(mux_spi_le),
    .mux_clr(mux_clr),
    .status_led(status_led)
  );

  `include "tb_events.svh"
  `include "tb_checks.svh"
  `include "tb_host.svh"
  `include "tb_cases.svh"
  `include "tb_cases_cine.svh"
  `include "tb_cases_system.svh"
  `include "tb_cases_capture.svh"
  `include "tb_cases_transmit.svh"
  `include "tb_cases_faults.svh"
  `include "tb_cases_regbus.svh"
  `include "tb_cases_curved.svh"

endmodule
