// Lane adder tree and scaling

module adder_tree (
    input  logic              clk,
    input  logic [3:0]        shift,
    input  logic [31:0][17:0] lane_i,
    input  logic [31:0][17:0] lane_q,
    output logic [11:0]       partial_i,
    output logic [11:0]       partial_q
);

    // sum pairs, one level per cycle, one bit wider per level
    logic signed [18:0] level1_i [16], level1_q [16];
    logic signed [19:0] level2_i [8], level2_q [8];
    logic signed [20:0] level3_i [4], level3_q [4];
    logic signed [21:0] level4_i [2], level4_q [2];
    logic signed [22:0] total_i, total_q;

    always_ff @(posedge clk) begin
        for (int n = 0; n < 16; n++) begin
            level1_i[n] <= 19'(signed'(lane_i[2*n])) + 19'(signed'(lane_i[2*n+1]));
            level1_q[n] <= 19'(signed'(lane_q[2*n])) + 19'(signed'(lane_q[2*n+1]));
        end
        for (int n = 0; n < 8; n++) begin
            level2_i[n] <= 20'(level1_i[2*n]) + 20'(level1_i[2*n+1]);
            level2_q[n] <= 20'(level1_q[2*n]) + 20'(level1_q[2*n+1]);
        end
        for (int n = 0; n < 4; n++) begin
            level3_i[n] <= 21'(level2_i[2*n]) + 21'(level2_i[2*n+1]);
            level3_q[n] <= 21'(level2_q[2*n]) + 21'(level2_q[2*n+1]);
        end
        for (int n = 0; n < 2; n++) begin
            level4_i[n] <= 22'(level3_i[2*n]) + 22'(level3_i[2*n+1]);
            level4_q[n] <= 22'(level3_q[2*n]) + 22'(level3_q[2*n+1]);
        end
        total_i <= 23'(level4_i[0]) + 23'(level4_i[1]);
        total_q <= 23'(level4_q[0]) + 23'(level4_q[1]);
    end

    // add 2^(SH-1), shift right by SH, clip to +-2047
    logic [22:0]        half;
    logic signed [22:0] rounded_i, rounded_q;
    logic signed [22:0] shifted_i, shifted_q;

    always_ff @(posedge clk) begin
        half <= (23'(1) << shift) >> 1;
        rounded_i <= total_i + half;
        rounded_q <= total_q + half;
        shifted_i <= rounded_i >>> shift;
        shifted_q <= rounded_q >>> shift;
        partial_i <= clip(shifted_i);
        partial_q <= clip(shifted_q);
    end

    // Clip with gates rather than constant loads, which synthesis would map
    // to flop set and reset nets of their own.
    function automatic logic [11:0] clip(input logic signed [22:0] value);
        logic high, low;
        high = value > 23'sd2047;
        low = value < -23'sd2047;
        return (value[11:0] & ~{12{high || low}}) | (12'h7ff & {12{high}}) | (12'h801 & {12{low}});
    endfunction

endmodule
