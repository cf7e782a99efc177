// Rotation coefficients

module rotation_table (
    input  logic               clk,
    input  logic               weight,
    input  logic [7:0]         index,
    output logic signed [17:0] c,
    output logic signed [17:0] dm,
    output logic signed [17:0] dp
);

    // C and Dm are stored in one block RAM, Dp = Dm + 2 C is added after the
    // read. The upper half holds zeros, which a lane of weight 0 reads, so
    // its products and output are 0 without gating the data.
    logic [32:0] contents [512];
    logic [32:0] word;

    initial begin
        for (int i = 0; i < 256; i++) begin
            contents[i] = {16'(bf_tables::rot_c(8'(i))), 17'(bf_tables::rot_dm(8'(i)))};
            contents[256 + i] = '0;
        end
    end

    always_ff @(posedge clk)
        word <= contents[{!weight, index}];

    always_ff @(posedge clk) begin
        c <= 18'(signed'(word[32:17]));
        dm <= 18'(signed'(word[16:0]));
        dp <= 18'(signed'(word[16:0])) + (18'(signed'(word[32:17])) <<< 1);
    end

endmodule
