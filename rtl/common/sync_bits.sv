// Level synchronizer

module sync_bits #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    (* async_reg = "true" *) logic [WIDTH-1:0] stage1;
    (* async_reg = "true" *) logic [WIDTH-1:0] stage2;

    (* synchronizer = "true" *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
