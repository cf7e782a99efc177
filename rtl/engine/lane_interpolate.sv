// Lane interpolation and rounding

module lane_interpolate (
    input  logic               clk,
    input  logic signed [17:0] even,
    input  logic signed [17:0] odd,
    input  logic [3:0]         share,
    output logic signed [16:0] rounded
);

    // register d and the recoded share
    logic signed [18:0] difference;
    logic signed [17:0] base;
    logic               times_four, times_eight;
    logic [1:0]         low_select;

    always_ff @(posedge clk) begin
        difference <= 19'(odd) - 19'(even);
        base <= even;
        times_four <= share >= 4'd3 && share <= 4'd6;
        times_eight <= share[3] || share[2:0] == 3'd7;
        low_select <= share[1:0];
    end

    // Recode d share as G + H with G in {0, 4d, 8d} and H in {0, d, 2d, -d},
    // so 3 is 4d - d and 7 is 8d - d. The sums wrap at 23 bits, which is
    // exact because 8 s[n] + d fc + 8 always fits.
    logic [22:0] wide;
    // bit 0 of G is always 0 and is not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] coarse;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        negate;
    logic [22:0] upper_sum;
    logic [22:0] fine_sum;

    assign wide = 23'(difference);
    assign coarse = ((wide << 2) & {23{times_four}}) | ((wide << 3) & {23{times_eight}});
    assign negate = &low_select;

    // Take -d as ~d + 1 and put the 1 in bit 0 of G, which is always 0.
    // H is gated rather than loaded with 0 to keep it off the flop resets.
    always_ff @(posedge clk) begin
        upper_sum <= {20'(base) + coarse[22:3] + 20'd1, coarse[2:1], negate};
        fine_sum <= (wide & {23{low_select == 2'd1}}) | ((wide << 1) & {23{low_select == 2'd2}})
                  | (~wide & {23{negate}});
    end

    // (y + 1) >>> 1 = (8 s[n] + d fc + 8) >>> 4, and only +65536 needs the clip
    logic signed [22:0] total;
    logic signed [17:0] halved;

    assign total = signed'(upper_sum + fine_sum);
    assign halved = 18'(total >>> 4);

    // The clip becomes a flop set and reset on one net for all 17 flops,
    // which costs no logic and packs with the adder that feeds them.
    always_ff @(posedge clk)
        rounded <= (!halved[17] && halved[16]) ? 17'sd65535 : halved[16:0];

endmodule
