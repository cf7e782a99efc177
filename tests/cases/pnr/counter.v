// One-clock counter for the Fmax checks
module counter (
    input  wire clk,
    input  wire d,
    output wire q
);
    reg [15:0] count;
    always @(posedge clk) count <= count + {15'd0, d};
    assign q = count[15];
endmodule
