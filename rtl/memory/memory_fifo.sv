// Single-clock FIFO

module memory_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH_LOG2 = 6
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  flush,

    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,

    input  logic                  pop,
    output logic [WIDTH-1:0]      head,
    output logic                  head_valid,
    output logic [WIDTH-1:0]      staged,
    output logic                  staged_valid,
    output logic [DEPTH_LOG2:0]   count
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // A word is never fetched in the cycle of its write, so the collision
    // behaviour of the RAM is left open. Yosys would otherwise build a
    // bypass register and a select behind the RAM output.
    (* no_rw_check *) logic [WIDTH-1:0] storage [DEPTH];
    logic [WIDTH-1:0]    fetched;
    logic [DEPTH_LOG2:0] write_pointer, read_pointer, read_pointer_plus;
    logic                stored, fetched_valid, move, fetch;

    // The head is a register of its own, so a pop only enables the RAM read
    // and never reaches its address. A word is fetched two cycles after its
    // write at the earliest, and the users never fill more than DEPTH words.
    assign move = fetched_valid && (!head_valid || pop);
    assign fetch = stored && (!fetched_valid || move);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            read_pointer_plus <= 1;
            stored <= 1'b0;
            fetched_valid <= 1'b0;
            head_valid <= 1'b0;
            count <= '0;
        end else if (flush) begin
            write_pointer <= '0;
            read_pointer <= '0;
            read_pointer_plus <= 1;
            stored <= 1'b0;
            fetched_valid <= 1'b0;
            head_valid <= 1'b0;
            count <= '0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (fetch) begin
                read_pointer <= read_pointer_plus;
                read_pointer_plus <= read_pointer_plus + 1'b1;
            end
            stored <= fetch ? (write_pointer != read_pointer_plus) : (write_pointer != read_pointer);
            fetched_valid <= fetch || (fetched_valid && !move);
            head_valid <= move || (head_valid && !pop);
            if (push && !(pop && head_valid))
                count <= count + 1'b1;
            else if (!push && pop && head_valid)
                count <= count - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end

    always_ff @(posedge clk) begin
        if (fetch)
            fetched <= storage[read_pointer[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge clk) begin
        if (move)
            head <= fetched;
    end

    // the word that moves to the head at the next pop
    assign staged = fetched;
    assign staged_valid = fetched_valid;

endmodule
