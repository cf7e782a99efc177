// Reset synchronizer

// the power-up value holds the domain in reset after configuration
/* verilator lint_off PROCASSINIT */

module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic async_rst,
    output logic rst
);

    logic [STAGES-1:0] chain = '1;

    // assert at once, release on the clock
    (* synchronizer = "true" *)
    always_ff @(posedge clk or posedge async_rst) begin
        if (async_rst)
            chain <= '1;
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign rst = chain[STAGES-1];

endmodule
