// SDRAM pads

module sdram_pads (
    input  logic        clk,
    input  logic        mem_clk_shifted,

    input  logic [19:0] command,
    input  logic [31:0] data,
    input  logic        release_data,
    output logic [31:0] captured,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    localparam int CONTROL_BITS = 24;

    // control pins from output registers, the command bits power up inactive
    localparam int HIGH_FIRST = 19;
    localparam int HIGH_LAST = 22;

    logic [CONTROL_BITS-1:0] control, pins;

    assign control = {command, 4'b0000};

    for (genvar k = 0; k < CONTROL_BITS; k++) begin : g_control
        if (k >= HIGH_FIRST && k <= HIGH_LAST) begin : g_high
            (* keep *) OFS1P3BX out (
                .D(control[k]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pins[k])
            );
        end else begin : g_low
            (* keep *) OFS1P3DX out (
                .D(control[k]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pins[k])
            );
        end
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_addr, sdram_dqm} = pins;

    // data pins with output, tristate and input registers
    logic [31:0] dq_drive, dq_release, dq_pad_in;

    for (genvar k = 0; k < 32; k++) begin : g_dq
        (* keep *) OFS1P3DX drive (
            .D(data[k]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(dq_drive[k])
        );
        (* keep *) OFS1P3BX tristate (
            .D(release_data), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(dq_release[k])
        );
        (* keep *) IFS1P3DX sample (
            .D(dq_pad_in[k]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(captured[k])
        );
        BB buffer (.I(dq_drive[k]), .T(dq_release[k]), .O(dq_pad_in[k]), .B(sdram_dq[k]));
    end

    // clock pin from the shifted clock
    ODDRX1F clock (.SCLK(mem_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

endmodule
