// Reset copy

// the power-up value holds the part in reset after configuration
/* verilator lint_off PROCASSINIT */

module memory_reset (
    input  logic clk,
    input  logic rst_in,
    output logic rst = 1'b1
);

    // Keep every copy apart, so that each drives the flops of one part only.
    // It asserts with its input and releases one cycle after it.
    (* keep *)
    always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in)
            rst <= 1'b1;
        else
            rst <= rst_in;
    end

endmodule
