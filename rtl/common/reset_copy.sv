// Reset copy

// the power-up value holds the copy in reset after configuration
/* verilator lint_off PROCASSINIT */

// a copy may also be read as a level, by logic or a synchronizer
/* verilator lint_off SYNCASYNCNET */

module reset_copy (
    input  logic clk,
    input  logic rst_in,
    output logic rst
);

    logic held;

    // Set the power-up value in an initial block. Verilator gives the loads
    // no reset edge at time zero from a declaration initializer.
    initial held = 1'b1;

    // Assert with the input at once and release one edge after it. Keep
    // the flop, or synthesis merges the copies of one reset back into one.
    (* keep *)
    always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in)
            held <= 1'b1;
        else
            held <= rst_in;
    end

    assign rst = held;

endmodule
