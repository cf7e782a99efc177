// SDRAM pads

module sdram_pads (
    input  logic        clk,
    input  logic        rst,
    input  logic        mem_clk_shifted,

    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] addr,
    input  logic [63:0] dq_out,
    input  logic        dq_oe,
    output logic [63:0] dq_in,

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
    inout  wire  [31:0] sdram_b_dq
);

    localparam int CONTROL_BITS = 24;

    // Each device gets its own fabric copies of the command and data so that
    // the two sides of the die are reached from nearby flops. The command
    // passes two copies, to match the registered write data. The keep
    // attributes stop the copies being merged.
    localparam logic [CONTROL_BITS-1:0] CONTROL_IDLE = {1'b1, 4'b1111, 2'b00, 13'd0, 4'b0000};

    logic [CONTROL_BITS-1:0] early_a, early_b, control_a, control_b;
    logic [31:0]             data_a, data_b;
    logic [3:0]              release_a, release_b;
    logic [63:0]             captured;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            early_a <= CONTROL_IDLE;
            control_a <= CONTROL_IDLE;
            release_a <= '1;
        end else begin
            early_a <= {1'b1, cs_n, ras_n, cas_n, we_n, ba, addr, 4'b0000};
            control_a <= early_a;
            release_a <= {4{!dq_oe}};
        end
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            early_b <= CONTROL_IDLE;
            control_b <= CONTROL_IDLE;
            release_b <= '1;
        end else begin
            early_b <= {1'b1, cs_n, ras_n, cas_n, we_n, ba, addr, 4'b0000};
            control_b <= early_b;
            release_b <= {4{!dq_oe}};
        end
    end

    (* keep *)
    always_ff @(posedge clk)
        data_a <= dq_out[31:0];

    (* keep *)
    always_ff @(posedge clk)
        data_b <= dq_out[63:32];

    always_ff @(posedge clk)
        dq_in <= captured;

    // control pins from output registers, the command bits power up inactive
    localparam int HIGH_FIRST = 19;
    localparam int HIGH_LAST = 22;

    logic [CONTROL_BITS-1:0] pins_a, pins_b;

    for (genvar k = 0; k < CONTROL_BITS; k++) begin : g_control
        if (k >= HIGH_FIRST && k <= HIGH_LAST) begin : g_high
            (* keep *) OFS1P3BX out_a (
                .D(control_a[k]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pins_a[k])
            );
            (* keep *) OFS1P3BX out_b (
                .D(control_b[k]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pins_b[k])
            );
        end else begin : g_low
            (* keep *) OFS1P3DX out_a (
                .D(control_a[k]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pins_a[k])
            );
            (* keep *) OFS1P3DX out_b (
                .D(control_b[k]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pins_b[k])
            );
        end
    end

    assign {sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
            sdram_a_ba, sdram_a_addr, sdram_a_dqm} = pins_a;
    assign {sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
            sdram_b_ba, sdram_b_addr, sdram_b_dqm} = pins_b;

    // data pins with output, tristate and input registers
    logic [63:0] dq_drive, dq_release, dq_pad_in;
    logic [63:0] data_both;
    logic [7:0]  release_both;

    assign data_both = {data_b, data_a};
    assign release_both = {release_b, release_a};

    for (genvar k = 0; k < 64; k++) begin : g_dq
        (* keep *) OFS1P3DX drive (
            .D(data_both[k]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(dq_drive[k])
        );
        (* keep *) OFS1P3BX tristate (
            .D(release_both[k / 8]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(dq_release[k])
        );
        (* keep *) IFS1P3DX sample (
            .D(dq_pad_in[k]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(captured[k])
        );
    end

    for (genvar k = 0; k < 32; k++) begin : g_buffer
        BB buffer_a (.I(dq_drive[k]), .T(dq_release[k]), .O(dq_pad_in[k]), .B(sdram_a_dq[k]));
        BB buffer_b (.I(dq_drive[k + 32]), .T(dq_release[k + 32]), .O(dq_pad_in[k + 32]), .B(sdram_b_dq[k]));
    end

    // clock pins from the shifted clock
    ODDRX1F clock_a (.SCLK(mem_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_a_clk));
    ODDRX1F clock_b (.SCLK(mem_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_b_clk));

endmodule
