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

    // three products, registered on both sides of the multipliers
    logic signed [35:0] k1, k2, k3;

    always_ff @(posedge clk) begin
        k1 <= table_c * sum_ab;
        k2 <= table_dm * a_operand;
        k3 <= table_dp * b_operand;
    end

    // combine and drop 15 bits
    always_ff @(posedge clk) begin
        lane_i <= 18'((k1 - k3) >>> 15);
        lane_q <= 18'((k1 + k2) >>> 15);
    end

endmodule
