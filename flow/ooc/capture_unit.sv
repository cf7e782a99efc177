// Capture unit stand-in for out-of-context runs

// The dclk port carries the divided capture clock here, and fabric flops
// take the place of ECLKSYNCB, CLKDIVF and IDDRX2F. Those primitives need a
// bank's edge clock and pins, which an out-of-context run does not have.
module capture_unit #(
    parameter int FRONT_END = 0
) (
    input  logic        dclk,
    input  logic [7:0]  data,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        eclk_stop,
    input  logic        divider_rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hold,
    input  logic [3:0]  slip,

    output logic [95:0] word,
    output logic        marker,
    output logic        beat
);

    logic sclk;
    logic rst;

    assign sclk = dclk;

    reset_sync capture_reset (
        .clk(sclk), .async_rst(hold), .rst(rst)
    );

    // shift four bits a cycle, earliest bit in bit 3
    logic [7:0][3:0] group;

    always_ff @(posedge sclk) begin
        for (int lane = 0; lane < 8; lane++)
            group[lane] <= {group[lane][2:0], data[lane]};
    end

    capture_gearing gearing (
        .sclk(sclk), .rst(rst), .group(group), .slip(slip), .word(word), .marker(marker)
    );

    /* verilator lint_off PROCASSINIT */
    logic beat_half = 1'b0;
    logic beat_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge sclk) begin
        beat_half <= ~beat_half;
        if (beat_half)
            beat_toggle <= ~beat_toggle;
    end

    assign beat = beat_toggle;

endmodule
