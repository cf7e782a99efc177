// The bridge clock pad driving a small shift register through its global buffer
module t(input bridge_clk, input d, output reg [7:0] q);
  always @(posedge bridge_clk) q <= {q[6:0], d};
endmodule
