// Two pattern toggle flops, each with its falling-edge sampler
module phase(input a, input b, output y);
  reg pattern_toggle = 0;
  always @(posedge a) pattern_toggle <= ~pattern_toggle;
  reg toggle_half;
  always @(negedge b) toggle_half <= pattern_toggle;
  reg s; always @(posedge b) s <= toggle_half;
  assign y = s;
endmodule
module t(input a, input b, input c, output y0, output y1);
  phase u0(.a(a), .b(b), .y(y0));
  phase u1(.a(a), .b(c), .y(y1));
endmodule
