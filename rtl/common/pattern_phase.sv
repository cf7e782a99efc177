// 100 ns pattern phase

module pattern_phase #(
    parameter int PERIOD = 12
) (
    input  logic clk,
    input  logic rst,
    input  logic pattern_toggle,
    output logic [$clog2(PERIOD)-1:0] count,
    output logic locked,
    output logic toggle_seen
);

    // The toggle changes on a rising edge common to every PLL A output. It
    // is taken on the falling edge half a period later, so the skew of the
    // two global trees is covered by half a period on either side instead
    // of by a minimum routed delay. The count then equals the number of
    // cycles since the latest toggle edge, modulo PERIOD.
    (* async_reg = "true" *) logic toggle_half;
    (* async_reg = "true" *) logic [2:0] stage;
    logic [1:0] settle;

    // The falling-edge flop takes no reset. A reset on it is timed from the
    // rising-edge reset copy in half a period, and its contents are ignored
    // until the stages have refilled anyway.
    initial toggle_half = 1'b0;

    (* synchronizer = "true" *)
    always_ff @(negedge clk)
        toggle_half <= pattern_toggle;

    // ignore the flops' contents until they have refilled after reset
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage <= '0;
            settle <= '0;
        end else begin
            stage <= {stage[1:0], toggle_half};
            if (settle != 2'd3)
                settle <= settle + 1'b1;
        end
    end

    assign toggle_seen = (stage[2] ^ stage[1]) && (settle == 2'd3);

    // locked after an edge lands where the count expected it
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count <= '0;
            locked <= 1'b0;
        end else if (toggle_seen) begin
            count <= ($clog2(PERIOD))'(3 % PERIOD);
            locked <= (count == ($clog2(PERIOD))'(2 % PERIOD));
        end else begin
            count <= (count == ($clog2(PERIOD))'(PERIOD - 1)) ? '0 : count + 1'b1;
        end
    end

endmodule
