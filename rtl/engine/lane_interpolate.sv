// Lane interpolation and rounding

module lane_interpolate (
    input  logic               clk,
    input  logic signed [17:0] first,
    input  logic signed [17:0] second,
    input  logic [2:0]         fraction,
    output logic signed [16:0] rounded
);

    // partial products of d fc
    logic signed [18:0] difference;
    logic signed [18:0] times_four, times_two, times_one;
    logic signed [17:0] base;

    assign difference = 19'(second) - 19'(first);

    always_ff @(posedge clk) begin
        times_four <= fraction[2] ? difference : '0;
        times_two <= fraction[1] ? difference : '0;
        times_one <= fraction[0] ? difference : '0;
        base <= first;
    end

    // 8 s[n] + 8 + d fc in two sums, the 8 entering as a carry at bit 3
    logic signed [19:0] high_part;
    logic signed [22:0] high_sum, low_sum;

    assign high_part = 20'(base) + 20'(times_one >>> 3) + 20'sd1;

    always_ff @(posedge clk) begin
        high_sum <= {high_part, times_one[2:0]};
        low_sum <= (23'(times_four) <<< 2) + (23'(times_two) <<< 1);
    end

    // (y + 1) >>> 1 = (8 s[n] + d fc + 8) >>> 4, and only +65536 needs the clip
    logic signed [17:0] halved;

    assign halved = 18'((high_sum + low_sum) >>> 4);

    always_ff @(posedge clk)
        rounded <= (!halved[17] && halved[16]) ? 17'sd65535 : halved[16:0];

endmodule
