// Receive beamformer top level

module beamformer_top #(
    parameter int HEARTBEAT_LIMIT = 205856
) (
    input  logic        ref_clk,

    input  logic [3:0]  fe_dclk_p,
    input  logic [31:0] fe_data_p,

    output logic        sdram_a_clk,
    output logic        sdram_a_cke,
    output logic        sdram_a_cs_n,
    output logic        sdram_a_ras_n,
    output logic        sdram_a_cas_n,
    output logic        sdram_a_we_n,
    output logic [1:0]  sdram_a_ba,
    output logic [12:0] sdram_a_addr,
    output logic [3:0]  sdram_a_dqm,
    inout  wire  [31:0] sdram_a_dq,

    output logic        sdram_b_clk,
    output logic        sdram_b_cke,
    output logic        sdram_b_cs_n,
    output logic        sdram_b_ras_n,
    output logic        sdram_b_cas_n,
    output logic        sdram_b_we_n,
    output logic [1:0]  sdram_b_ba,
    output logic [12:0] sdram_b_addr,
    output logic [3:0]  sdram_b_dqm,
    inout  wire  [31:0] sdram_b_dq,

    input  logic        bridge_clk,
    inout  wire  [31:0] bridge_data,
    input  logic        bridge_txe_n,
    input  logic        bridge_rxf_n,
    output logic        bridge_wr_n,
    output logic        bridge_rd_n,
    output logic        bridge_oe_n,

    output logic [63:0] pulser_ctrl,
    output logic        pulser_enable,

    output logic        fe_spi_sclk,
    output logic        fe_spi_mosi,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        fe_spi_miso,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  fe_spi_cs_n,
    output logic        fe_reset_n,

    output logic        mux_spi_sclk,
    output logic        mux_spi_mosi,
    output logic        mux_spi_le,
    output logic        mux_clr,

    output logic [1:0]  status_led
);

    // clocks and resets
    logic cond_clk, tx_clk, engine_clk, mem_clk, mem_clk_shifted, safety_clk;
    logic [1:0] pattern_toggle;
    logic pll_lock_a, pll_lock_b, pll_lock_c;
    logic cond_rst, capture_rst, tx_rst, engine_rst, mem_rst, bridge_rst, safety_rst;
    logic [4:0] soft_reset_pulse;

    clock_reset clocks (
        .ref_clk(ref_clk),
        .bridge_clk(bridge_clk),
        .cond_clk(cond_clk),
        .tx_clk(tx_clk),
        .engine_clk(engine_clk),
        .mem_clk(mem_clk),
        .mem_clk_shifted(mem_clk_shifted),
        .safety_clk(safety_clk),
        .pattern_toggle(pattern_toggle),
        .pll_lock_a(pll_lock_a),
        .pll_lock_b(pll_lock_b),
        .pll_lock_c(pll_lock_c),
        .soft_reset_pulse(soft_reset_pulse),
        .cond_rst(cond_rst),
        .capture_rst(capture_rst),
        .tx_rst(tx_rst),
        .engine_rst(engine_rst),
        .mem_rst(mem_rst),
        .bridge_rst(bridge_rst),
        .safety_rst(safety_rst)
    );

    // Every unit takes its own registered copy of each domain reset that it
    // uses, and copies it again per region inside, so no reset net spans the
    // die. The status levels below come straight from the synchronizers.
    logic [3:0] domain_reset;
    assign domain_reset = {mem_rst, engine_rst, tx_rst, cond_rst};

    // register bus, one crossing per domain
    localparam int DOMAINS = 6;
    logic [DOMAINS-1:0]       m_req;
    logic                     m_write;
    logic [15:0]              m_addr;
    logic [31:0]              m_wdata;
    logic [DOMAINS-1:0]       m_ack;
    logic [DOMAINS-1:0][31:0] m_rdata;

    logic [4:0]        rb_valid;
    logic [4:0]        rb_write;
    logic [4:0][15:0]  rb_addr;
    logic [4:0][31:0]  rb_wdata;
    logic [4:0][31:0]  rb_rdata;
    logic [4:0]        rb_taken;

    logic [4:0] domain_clk;
    logic [4:0] domain_rst;
    assign domain_clk = {safety_clk, mem_clk, engine_clk, tx_clk, cond_clk};
    assign domain_rst = {safety_rst, mem_rst, engine_rst, tx_rst, cond_rst};

    localparam logic [19:0] DOMAIN_CODE = {4'd6, 4'd4, 4'd3, 4'd2, 4'd1};

    for (genvar d = 0; d < 5; d++) begin : register_crossing
        logic bridge_side_rst, domain_side_rst;

        reset_copy bridge_side_reset (.clk(bridge_clk), .rst_in(bridge_rst), .rst(bridge_side_rst));
        // The transmit copies take two stages, so the unit and its crossing
        // release on the same edge.
        reset_copy #(.STAGES(d == 1 ? 2 : 1)) domain_side_reset (
            .clk(domain_clk[d]), .rst_in(domain_rst[d]), .rst(domain_side_rst)
        );

        logic        access_valid, access_write;
        logic [15:0] access_addr;
        logic [31:0] access_wdata;

        // The transmit tables answer from their RAM output registers, one
        // cycle later, and the transmit access passes one more register.
        // The sequencer writes two edges after rb_valid, so it reports its
        // own take to the crossing.
        regbus_cdc #(.DOMAIN(DOMAIN_CODE[4*d +: 4]), .READ_CYCLES(d == 1 ? 3 : 1)) crossing (
            .m_clk(bridge_clk),
            .m_rst(bridge_side_rst),
            .m_req(m_req[d]),
            .m_write(m_write),
            .m_addr(m_addr),
            .m_wdata(m_wdata),
            .m_ack(m_ack[d]),
            .m_rdata(m_rdata[d]),
            .s_clk(domain_clk[d]),
            .s_rst(domain_side_rst),
            .rb_valid(access_valid),
            .rb_write(access_write),
            .rb_addr(access_addr),
            .rb_wdata(access_wdata),
            .rb_rdata(rb_rdata[d]),
            .rb_taken(rb_taken[d])
        );

        // Register the transmit access next to the sequencer. The crossing
        // is pulled toward the bridge, and the sequencer decodes the address
        // and write data in several logic levels behind it (runs/release-2.0.md).
        if (d == 1) begin : access_stage
            logic        staged_valid, staged_write;
            logic [15:0] staged_addr;
            logic [31:0] staged_wdata;

            always_ff @(posedge domain_clk[d] or posedge domain_side_rst) begin
                if (domain_side_rst) begin
                    staged_valid <= 1'b0;
                    staged_write <= 1'b0;
                    staged_addr <= '0;
                    staged_wdata <= '0;
                end else begin
                    staged_valid <= access_valid;
                    staged_write <= access_write;
                    staged_addr <= access_addr;
                    staged_wdata <= access_wdata;
                end
            end

            assign rb_valid[d] = staged_valid;
            assign rb_write[d] = staged_write;
            assign rb_addr[d] = staged_addr;
            assign rb_wdata[d] = staged_wdata;
        end else begin : access_direct
            assign rb_valid[d] = access_valid;
            assign rb_write[d] = access_write;
            assign rb_addr[d] = access_addr;
            assign rb_wdata[d] = access_wdata;
            assign rb_taken[d] = access_valid && access_write;
        end
    end

    // the spare domain never answers, so its requests time out
    /* verilator lint_off UNUSEDSIGNAL */
    logic spare_request;
    /* verilator lint_on UNUSEDSIGNAL */
    assign spare_request = m_req[5];
    assign m_ack[5] = 1'b0;
    assign m_rdata[5] = '0;

    // transmit to front end
    logic        event_start_toggle;
    logic [3:0]  event_index;
    logic [15:0] event_frame;
    logic        event_buffer;
    logic        event_last;
    logic [1:0]  buffer_free;
    logic        pattern_on;

    // front end to engine
    logic        filled_toggle;
    logic        filled_buffer;
    logic [3:0]  filled_index;
    logic [15:0] filled_frame;
    logic        filled_last;
    logic [3:0]  filled_flags;
    logic        release_toggle;
    logic        release_buffer;
    logic [31:0][9:0]  ls_addr_even;
    logic [31:0][9:0]  ls_addr_odd;
    logic [31:0][35:0] ls_data_even;
    logic [31:0][35:0] ls_data_odd;
    logic        ls_copy;
    logic [9:0]  ls_copy_address;
    logic        ls_load;
    logic        ls_shift;

    logic frontend_cond_rst, frontend_capture_rst, frontend_engine_rst;

    reset_copy frontend_cond_reset (.clk(cond_clk), .rst_in(cond_rst), .rst(frontend_cond_rst));
    reset_copy frontend_capture_reset (.clk(cond_clk), .rst_in(capture_rst), .rst(frontend_capture_rst));
    reset_copy frontend_engine_reset (.clk(engine_clk), .rst_in(engine_rst), .rst(frontend_engine_rst));

    frontend receive_frontend (
        .fe_dclk_p(fe_dclk_p),
        .fe_data_p(fe_data_p),
        .cond_clk(cond_clk),
        .engine_clk(engine_clk),
        .cond_rst(frontend_cond_rst),
        .capture_rst(frontend_capture_rst),
        .engine_rst(frontend_engine_rst),
        .pattern_toggle(pattern_toggle[0]),
        .rb_valid(rb_valid[0]),
        .rb_write(rb_write[0]),
        .rb_addr(rb_addr[0]),
        .rb_wdata(rb_wdata[0]),
        .rb_rdata(rb_rdata[0]),
        .event_start_toggle(event_start_toggle),
        .event_index(event_index),
        .event_frame(event_frame),
        .event_buffer(event_buffer),
        .event_last(event_last),
        .pattern_on(pattern_on),
        .buffer_free(buffer_free),
        .filled_toggle(filled_toggle),
        .filled_buffer(filled_buffer),
        .filled_index(filled_index),
        .filled_frame(filled_frame),
        .filled_last(filled_last),
        .filled_flags(filled_flags),
        .release_toggle(release_toggle),
        .release_buffer(release_buffer),
        .ls_addr_even(ls_addr_even),
        .ls_addr_odd(ls_addr_odd),
        .ls_data_even(ls_data_even),
        .ls_data_odd(ls_data_odd),
        .ls_copy(ls_copy),
        .ls_copy_address(ls_copy_address),
        .ls_load(ls_load),
        .ls_shift(ls_shift)
    );

    // engine to memory
    logic        px_valid;
    logic [47:0] px_data;
    logic [9:0]  px_free;
    logic        cine_valid;
    logic [64:0] cine_data;
    logic        cine_ready;
    logic        cine_wanted;

    logic engine_unit_rst;

    reset_copy engine_unit_reset (.clk(engine_clk), .rst_in(engine_rst), .rst(engine_unit_rst));

    engine beamformer_engine (
        .clk(engine_clk),
        .rst(engine_unit_rst),
        .rb_valid(rb_valid[2]),
        .rb_write(rb_write[2]),
        .rb_addr(rb_addr[2]),
        .rb_wdata(rb_wdata[2]),
        .rb_rdata(rb_rdata[2]),
        .filled_toggle(filled_toggle),
        .filled_buffer(filled_buffer),
        .filled_index(filled_index),
        .filled_frame(filled_frame),
        .filled_last(filled_last),
        .filled_flags(filled_flags),
        .release_toggle(release_toggle),
        .release_buffer(release_buffer),
        .ls_addr_even(ls_addr_even),
        .ls_addr_odd(ls_addr_odd),
        .ls_data_even(ls_data_even),
        .ls_data_odd(ls_data_odd),
        .ls_copy(ls_copy),
        .ls_copy_address(ls_copy_address),
        .ls_load(ls_load),
        .ls_shift(ls_shift),
        .px_valid(px_valid),
        .px_data(px_data),
        .px_free(px_free),
        .cine_valid(cine_valid),
        .cine_data(cine_data),
        .cine_ready(cine_ready),
        .cine_wanted(cine_wanted)
    );

    // memory to output
    logic        out_valid;
    logic        out_ready;
    logic [31:0] out_data;
    logic        out_first;
    logic        out_last;
    logic [15:0] out_frame;
    logic [3:0]  out_flags;
    logic [4:0]  out_groups;
    logic [9:0]  out_last_row;
    logic        output_enable;
    logic [7:0]  log_offset;
    logic        frames_dropped_toggle;
    logic        cine_out_pop;
    logic [63:0] cine_out_data;
    logic        cine_out_empty;

    logic memory_unit_rst, memory_engine_rst, memory_bridge_rst;

    reset_copy memory_unit_reset (.clk(mem_clk), .rst_in(mem_rst), .rst(memory_unit_rst));
    reset_copy memory_engine_reset (.clk(engine_clk), .rst_in(engine_rst), .rst(memory_engine_rst));
    reset_copy memory_bridge_reset (.clk(bridge_clk), .rst_in(bridge_rst), .rst(memory_bridge_rst));

    memory image_memory (
        .clk(mem_clk),
        .rst(memory_unit_rst),
        .mem_clk_shifted(mem_clk_shifted),
        .engine_clk(engine_clk),
        .engine_rst(memory_engine_rst),
        .px_valid(px_valid),
        .px_data(px_data),
        .px_free(px_free),
        .cine_valid(cine_valid),
        .cine_data(cine_data),
        .cine_ready(cine_ready),
        .cine_wanted(cine_wanted),
        .bridge_clk(bridge_clk),
        .bridge_rst(memory_bridge_rst),
        .cine_out_pop(cine_out_pop),
        .cine_out_data(cine_out_data),
        .cine_out_empty(cine_out_empty),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_first(out_first),
        .out_last(out_last),
        .out_frame(out_frame),
        .out_flags(out_flags),
        .out_groups(out_groups),
        .out_last_row(out_last_row),
        .output_enable(output_enable),
        .log_offset(log_offset),
        .frames_dropped_toggle(frames_dropped_toggle),
        .rb_valid(rb_valid[3]),
        .rb_write(rb_write[3]),
        .rb_addr(rb_addr[3]),
        .rb_wdata(rb_wdata[3]),
        .rb_rdata(rb_rdata[3]),
        .sdram_a_clk(sdram_a_clk),
        .sdram_a_cke(sdram_a_cke),
        .sdram_a_cs_n(sdram_a_cs_n),
        .sdram_a_ras_n(sdram_a_ras_n),
        .sdram_a_cas_n(sdram_a_cas_n),
        .sdram_a_we_n(sdram_a_we_n),
        .sdram_a_ba(sdram_a_ba),
        .sdram_a_addr(sdram_a_addr),
        .sdram_a_dqm(sdram_a_dqm),
        .sdram_a_dq(sdram_a_dq),
        .sdram_b_clk(sdram_b_clk),
        .sdram_b_cke(sdram_b_cke),
        .sdram_b_cs_n(sdram_b_cs_n),
        .sdram_b_ras_n(sdram_b_ras_n),
        .sdram_b_cas_n(sdram_b_cas_n),
        .sdram_b_we_n(sdram_b_we_n),
        .sdram_b_ba(sdram_b_ba),
        .sdram_b_addr(sdram_b_addr),
        .sdram_b_dqm(sdram_b_dqm),
        .sdram_b_dq(sdram_b_dq)
    );

    // output to bridge
    logic        frame_valid;
    logic        frame_ready;
    logic [31:0] frame_data;
    logic        frame_start;

    logic output_unit_rst, output_bridge_rst;

    reset_copy output_unit_reset (.clk(mem_clk), .rst_in(mem_rst), .rst(output_unit_rst));
    reset_copy output_bridge_reset (.clk(bridge_clk), .rst_in(bridge_rst), .rst(output_bridge_rst));

    frame_output log_output (
        .clk(mem_clk),
        .rst(output_unit_rst),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_first(out_first),
        .out_last(out_last),
        .out_frame(out_frame),
        .out_flags(out_flags),
        .out_groups(out_groups),
        .out_last_row(out_last_row),
        .log_offset(log_offset),
        .bridge_clk(bridge_clk),
        .bridge_rst(output_bridge_rst),
        .frame_valid(frame_valid),
        .frame_ready(frame_ready),
        .frame_data(frame_data),
        .frame_start(frame_start)
    );

    // bridge
    logic [31:0] bridge_data_out;
    logic        bridge_data_oe;
    logic        heartbeat_toggle;
    logic        arm_toggle;
    // armed is the safety bench's view, the bridge derives its own
    /* verilator lint_off UNUSEDSIGNAL */
    logic        armed;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        forced_off;
    logic        imaging;

    assign bridge_data = bridge_data_oe ? bridge_data_out : 'z;

    // The bridge clock reaches the input registers through its buffer, the
    // DCCA and the global tree, but the data only through its buffer. Every
    // bridge input is delayed 110 taps (2.75 ns at 25 ps a tap) to remove
    // the hold violation that this leaves.
    localparam int BRIDGE_DELAY_TAPS = 110;

    logic [31:0] bridge_data_delayed;
    logic        bridge_txe_delayed, bridge_rxf_delayed;

    for (genvar k = 0; k < 32; k++) begin : g_bridge_data_delay
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(BRIDGE_DELAY_TAPS)) data_delay (
            .A(bridge_data[k]), .Z(bridge_data_delayed[k])
        );
    end

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(BRIDGE_DELAY_TAPS)) txe_delay (
        .A(bridge_txe_n), .Z(bridge_txe_delayed)
    );
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(BRIDGE_DELAY_TAPS)) rxf_delay (
        .A(bridge_rxf_n), .Z(bridge_rxf_delayed)
    );

    logic bridge_unit_rst;

    reset_copy bridge_unit_reset (.clk(bridge_clk), .rst_in(bridge_rst), .rst(bridge_unit_rst));

    bridge host_bridge (
        .clk(bridge_clk),
        .rst(bridge_unit_rst),
        .bridge_data_out(bridge_data_out),
        .bridge_data_oe(bridge_data_oe),
        .bridge_data_in(bridge_data_delayed),
        .bridge_txe_n(bridge_txe_delayed),
        .bridge_rxf_n(bridge_rxf_delayed),
        .bridge_wr_n(bridge_wr_n),
        .bridge_rd_n(bridge_rd_n),
        .bridge_oe_n(bridge_oe_n),
        .frame_valid(frame_valid),
        .frame_ready(frame_ready),
        .frame_data(frame_data),
        .frame_start(frame_start),
        .m_req(m_req),
        .m_write(m_write),
        .m_addr(m_addr),
        .m_wdata(m_wdata),
        .m_ack(m_ack),
        .m_rdata(m_rdata),
        .heartbeat_toggle(heartbeat_toggle),
        .arm_toggle(arm_toggle),
        .soft_reset_pulse(soft_reset_pulse),
        .output_enable(output_enable),
        .frames_dropped_toggle(frames_dropped_toggle),
        .cine_out_pop(cine_out_pop),
        .cine_out_data(cine_out_data),
        .cine_out_empty(cine_out_empty),
        .forced_off(forced_off),
        .domain_reset(domain_reset)
    );

    // transmit
    logic pulser_force_off;
    logic tx_alive_toggle;

    logic transmit_unit_rst;

    // The transmit reset synchronizer and the sequencer can be placed at
    // opposite ends of the die, beyond one 6.25 ns route (runs/pnr-14).
    reset_copy #(.STAGES(2)) transmit_unit_reset (.clk(tx_clk), .rst_in(tx_rst), .rst(transmit_unit_rst));

    transmit event_sequencer (
        .clk(tx_clk),
        .rst(transmit_unit_rst),
        .pattern_toggle(pattern_toggle[1]),
        .rb_valid(rb_valid[1]),
        .rb_write(rb_write[1]),
        .rb_addr(rb_addr[1]),
        .rb_wdata(rb_wdata[1]),
        .rb_rdata(rb_rdata[1]),
        .rb_taken(rb_taken[1]),
        .event_start_toggle(event_start_toggle),
        .event_index(event_index),
        .event_frame(event_frame),
        .event_buffer(event_buffer),
        .event_last(event_last),
        .buffer_free(buffer_free),
        .pattern_on(pattern_on),
        .pulser_force_off(pulser_force_off),
        .tx_alive_toggle(tx_alive_toggle),
        .pulser_ctrl(pulser_ctrl),
        .fe_spi_sclk(fe_spi_sclk),
        .fe_spi_mosi(fe_spi_mosi),
        .fe_spi_cs_n(fe_spi_cs_n),
        .fe_reset_n(fe_reset_n),
        .mux_spi_sclk(mux_spi_sclk),
        .mux_spi_mosi(mux_spi_mosi),
        .mux_spi_le(mux_spi_le),
        .mux_clr(mux_clr)
    );

    // safety
    logic safety_unit_rst;

    reset_copy safety_unit_reset (.clk(safety_clk), .rst_in(safety_rst), .rst(safety_unit_rst));

    safety #(.HEARTBEAT_LIMIT(HEARTBEAT_LIMIT)) pulser_safety (
        .clk(safety_clk),
        .rst(safety_unit_rst),
        .pll_lock_a(pll_lock_a),
        .pll_lock_b(pll_lock_b),
        .pll_lock_c(pll_lock_c),
        .domain_reset(domain_reset),
        .tx_alive_toggle(tx_alive_toggle),
        .heartbeat_toggle(heartbeat_toggle),
        .arm_toggle(arm_toggle),
        .rb_valid(rb_valid[4]),
        .rb_write(rb_write[4]),
        .rb_addr(rb_addr[4]),
        .rb_wdata(rb_wdata[4]),
        .rb_rdata(rb_rdata[4]),
        .pulser_force_off(pulser_force_off),
        .pulser_enable(pulser_enable),
        .armed(armed),
        .forced_off(forced_off)
    );

    // imaging while the transmit domain runs and the pulsers are not forced off
    assign imaging = !tx_rst && !forced_off;

    // status lights
    assign status_led = {forced_off, imaging};

endmodule
