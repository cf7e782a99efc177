// Reset copy

// the power-up value holds the copy in reset after configuration
/* verilator lint_off PROCASSINIT */

// a copy may also be read as a level, by logic or a synchronizer
/* verilator lint_off SYNCASYNCNET */

module reset_copy #(
    parameter int STAGES = 1
) (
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

    // A second stage, set by the first, splits a copy whose input and loads
    // lie far apart into two flop-to-flop routes.
    if (STAGES == 2) begin : second
        logic held_again;

        initial held_again = 1'b1;

        (* keep *)
        always_ff @(posedge clk or posedge held) begin
            if (held)
                held_again <= 1'b1;
            else
                held_again <= held;
        end

        assign rst = held_again;
    end else begin : first
        assign rst = held;
    end

    if (STAGES != 1 && STAGES != 2) begin : stages_check
        $error("reset_copy: STAGES must be 1 or 2");
    end

endmodule
