// Transmit reset tree

// the power-up value holds every copy in reset after configuration
/* verilator lint_off PROCASSINIT */

module transmit_reset_tree #(
    parameter int STAGES = 0,
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              async_rst,
    output logic [COPIES-1:0] rst
);

    if (STAGES == 1) begin : one_stage
        $error("STAGES must be 0 or at least 2");
    end

    logic source;

    // synchronize the release where the input is not yet a flop
    if (STAGES > 0) begin : release_sync
        logic [STAGES-1:0] chain = '1;

        always_ff @(posedge clk or posedge async_rst) begin
            if (async_rst)
                chain <= '1;
            else
                chain <= {chain[STAGES-2:0], 1'b0};
        end

        assign source = chain[STAGES-1];
    end else begin : direct
        assign source = async_rst;
    end

    // Every copy asserts with the input and releases one edge after the
    // source. The copies carry the same logic, so each is a flop of its own
    // with keep, or Yosys merges them back into one net across the block.
    for (genvar i = 0; i < COPIES; i++) begin : copy
        (* keep *) logic held = 1'b1;

        (* keep *)
        always_ff @(posedge clk or posedge async_rst) begin
            if (async_rst)
                held <= 1'b1;
            else
                held <= source;
        end

        assign rst[i] = held;
    end

endmodule
