// Crossbar lane with rotation

// power-up values of the event flops are intended, not a missing reset
/* verilator lint_off PROCASSINIT */

module lane (
    input  logic        clk,
    input  logic        rst,

    // event constants
    input  logic        set_buffer,
    input  logic        set_flagged,
    input  logic        setup_buffer,
    input  logic        setup_flagged,

    // pixel at s0
    input  logic [15:0] radius,
    input  logic [15:0] radius_phase,
    input  logic        radius_distant,
    input  logic        in_aperture,
    input  logic [15:0] transmit,
    input  logic [15:0] transmit_phase,
    input  logic        transmit_distant,

    // line store, three cycles from address to data
    output logic [9:0]  ls_addr_even,
    output logic [9:0]  ls_addr_odd,
    input  logic [35:0] ls_data_even,
    input  logic [35:0] ls_data_odd,

    output logic signed [17:0] lane_i,
    output logic signed [17:0] lane_q
);

    logic buffer = 1'b0;
    logic flagged = 1'b0;

    always_ff @(posedge clk) begin
        if (set_buffer)
            buffer <= setup_buffer;
        if (set_flagged)
            flagged <= setup_flagged;
    end

    // total path S without its two finest bits, and the rotation index
    // (the transmit phase already carries the +128 of the index rounding)
    logic [14:0] path;
    logic [7:0]  phase;
    logic        usable;

    always_ff @(posedge clk) begin
        path <= 15'(({1'b0, transmit} + {1'b0, radius}) >> 2);
        phase <= 8'((radius_phase + transmit_phase) >> 8);
        usable <= in_aperture && !radius_distant && !transmit_distant && !flagged;
    end

    // weight, bank addresses and rotation index
    logic [9:0] sample;
    logic       in_store;
    logic       weight;
    logic [2:0] fraction;
    logic       odd;
    logic [7:0] index;

    assign sample = path[12:3];
    assign in_store = !path[14] && !path[13] && !(&sample);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ls_addr_even <= '0;
            ls_addr_odd <= '0;
        end else begin
            ls_addr_even <= {buffer, sample[9:1] + 9'(sample[0])};
            ls_addr_odd <= {buffer, sample[9:1]};
        end
    end

    always_ff @(posedge clk) begin
        weight <= usable && in_store;
        fraction <= path[2:0];
        odd <= sample[0];
        index <= phase;
    end

    // Weight the odd bank word by fc, or by 8 - fc when n is odd, so that
    // the banks need no swap: 8 s[n] + fc (s[n+1] - s[n]) is then the same
    // integer as 8 s_even + share (s_odd - s_even).
    logic [2:0][3:0] share_wait;
    logic [3:0][8:0] index_wait;

    always_ff @(posedge clk) begin
        share_wait <= {share_wait[1:0], odd && fraction == '0, odd ? -fraction : fraction};
        index_wait <= {index_wait[2:0], {weight, index}};
    end

    // interpolate and round to 17 bits
    logic signed [16:0] a, b;

    lane_interpolate interpolate_i (
        .clk, .even(ls_data_even[35:18]), .odd(ls_data_odd[35:18]), .share(share_wait[2]), .rounded(a)
    );

    lane_interpolate interpolate_q (
        .clk, .even(ls_data_even[17:0]), .odd(ls_data_odd[17:0]), .share(share_wait[2]), .rounded(b)
    );

    // multiplier operands
    logic signed [17:0] sum_ab, a_operand, b_operand;
    logic signed [17:0] table_c, table_dm, table_dp;

    always_ff @(posedge clk) begin
        sum_ab <= 18'(a) + 18'(b);
        a_operand <= 18'(a);
        b_operand <= 18'(b);
    end

    // read one cycle earlier, for the output register of the table RAM
    rotation_table rotation (
        .clk, .weight(index_wait[3][8]), .index(index_wait[3][7:0]),
        .c(table_c), .dm(table_dm), .dp(table_dp)
    );

    // Register the three products in the multiplier output registers. A
    // product flop in the fabric adds a route behind each multiplier, and
    // the multipliers may sit far from their operands.
    logic [2:0][17:0] multiplicand, multiplier;
    logic [2:0][35:0] product;
    logic signed [35:0] k1, k2, k3;

    assign multiplicand = {table_dp, table_dm, table_c};
    assign multiplier = {b_operand, a_operand, sum_ab};

    for (genvar m = 0; m < 3; m++) begin : rotation_product
        /* verilator lint_off PINMISSING */
        MULT18X18D #(
            .REG_OUTPUT_CLK("CLK0"),
            .REG_OUTPUT_CE("CE0"),
            .REG_OUTPUT_RST("RST0"),
            .RESETMODE("SYNC"),
            .GSR("DISABLED")
        ) multiply (
            .A17(multiplicand[m][17]), .A16(multiplicand[m][16]), .A15(multiplicand[m][15]),
            .A14(multiplicand[m][14]), .A13(multiplicand[m][13]), .A12(multiplicand[m][12]),
            .A11(multiplicand[m][11]), .A10(multiplicand[m][10]), .A9(multiplicand[m][9]),
            .A8(multiplicand[m][8]), .A7(multiplicand[m][7]), .A6(multiplicand[m][6]),
            .A5(multiplicand[m][5]), .A4(multiplicand[m][4]), .A3(multiplicand[m][3]),
            .A2(multiplicand[m][2]), .A1(multiplicand[m][1]), .A0(multiplicand[m][0]),
            .B17(multiplier[m][17]), .B16(multiplier[m][16]), .B15(multiplier[m][15]),
            .B14(multiplier[m][14]), .B13(multiplier[m][13]), .B12(multiplier[m][12]),
            .B11(multiplier[m][11]), .B10(multiplier[m][10]), .B9(multiplier[m][9]),
            .B8(multiplier[m][8]), .B7(multiplier[m][7]), .B6(multiplier[m][6]), .B5(multiplier[m][5]),
            .B4(multiplier[m][4]), .B3(multiplier[m][3]), .B2(multiplier[m][2]), .B1(multiplier[m][1]),
            .B0(multiplier[m][0]),
            .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0),
            .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0),
            .C2(1'b0), .C1(1'b0), .C0(1'b0),
            .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
            .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
            .P35(product[m][35]), .P34(product[m][34]), .P33(product[m][33]), .P32(product[m][32]),
            .P31(product[m][31]), .P30(product[m][30]), .P29(product[m][29]), .P28(product[m][28]),
            .P27(product[m][27]), .P26(product[m][26]), .P25(product[m][25]), .P24(product[m][24]),
            .P23(product[m][23]), .P22(product[m][22]), .P21(product[m][21]), .P20(product[m][20]),
            .P19(product[m][19]), .P18(product[m][18]), .P17(product[m][17]), .P16(product[m][16]),
            .P15(product[m][15]), .P14(product[m][14]), .P13(product[m][13]), .P12(product[m][12]),
            .P11(product[m][11]), .P10(product[m][10]), .P9(product[m][9]), .P8(product[m][8]),
            .P7(product[m][7]), .P6(product[m][6]), .P5(product[m][5]), .P4(product[m][4]),
            .P3(product[m][3]), .P2(product[m][2]), .P1(product[m][1]), .P0(product[m][0])
        );
        /* verilator lint_on PINMISSING */
    end

    assign k1 = signed'(product[0]);
    assign k2 = signed'(product[1]);
    assign k3 = signed'(product[2]);

    // combine and drop 15 bits
    always_ff @(posedge clk) begin
        lane_i <= 18'((k1 - k3) >>> 15);
        lane_q <= 18'((k1 + k2) >>> 15);
    end

endmodule
