// Level into the project's synchronizer
module synchronizer_top (
    input  logic a_clk,
    input  logic b_clk,
    input  logic rst,
    input  logic x,
    input  logic z,
    output logic y
);
    logic launch;
    logic other;

    always_ff @(posedge a_clk) begin
        launch <= x;
        other <= z;
    end

`ifdef THROUGH_LOGIC
    sync_bits sync_level (.clk(b_clk), .rst(rst), .d(launch ^ other), .q(y));
`else
    sync_bits sync_level (.clk(b_clk), .rst(rst), .d(launch), .q(y));
`endif
endmodule
