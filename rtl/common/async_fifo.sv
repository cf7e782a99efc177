// Dual-clock FIFO

// power-up values of these flops are intended, not a missing reset
/* verilator lint_off PROCASSINIT */

module async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 9
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic [DEPTH_LOG2:0] wr_level,

    input  logic             rd_clk,
    input  logic             rd_rst,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty = 1'b1,
    output logic [DEPTH_LOG2:0] rd_level
);

    localparam int DEPTH = 1 << DEPTH_LOG2;
    localparam int PW = DEPTH_LOG2 + 1;
    localparam logic [PW-1:0] FULL_GRAY = PW'(3) << (PW - 2);

    function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
        logic [PW-1:0] b;
        b[PW-1] = g[PW-1];
        for (int i = PW - 2; i >= 0; i--)
            b[i] = b[i+1] ^ g[i];
        return b;
    endfunction

    logic [WIDTH-1:0] storage [DEPTH];

    // own copies of both resets
    logic wr_rst_local, rd_rst_local;

    reset_copy wr_reset (.clk(wr_clk), .rst_in(wr_rst), .rst(wr_rst_local));
    reset_copy rd_reset (.clk(rd_clk), .rst_in(rd_rst), .rst(rd_rst_local));

    // Each side's reset is held as a request until the other side has
    // seen it, so a short reset on either side empties both ends together.
    logic wr_pending = 1'b1;
    logic rd_pending = 1'b1;
    (* async_reg = "true" *) logic [1:0] rd_pending_at_wr = 2'b11;
    (* async_reg = "true" *) logic [1:0] wr_pending_at_rd = 2'b11;
    (* async_reg = "true" *) logic [1:0] wr_pending_echo = 2'b11;
    (* async_reg = "true" *) logic [1:0] rd_pending_echo = 2'b11;
    logic wr_in_reset, rd_in_reset;

    (* synchronizer = "true" *)
    always_ff @(posedge wr_clk) begin
        rd_pending_at_wr <= {rd_pending_at_wr[0], rd_pending};
        wr_pending_echo  <= {wr_pending_echo[0], wr_pending_at_rd[1]};
    end

    (* synchronizer = "true" *)
    always_ff @(posedge rd_clk) begin
        wr_pending_at_rd <= {wr_pending_at_rd[0], wr_pending};
        rd_pending_echo  <= {rd_pending_echo[0], rd_pending_at_wr[1]};
    end

    always_ff @(posedge wr_clk or posedge wr_rst_local) begin
        if (wr_rst_local)
            wr_pending <= 1'b1;
        else if (wr_pending_echo[1])
            wr_pending <= 1'b0;
    end

    always_ff @(posedge rd_clk or posedge rd_rst_local) begin
        if (rd_rst_local)
            rd_pending <= 1'b1;
        else if (rd_pending_echo[1])
            rd_pending <= 1'b0;
    end

    assign wr_in_reset = wr_pending || rd_pending_at_wr[1];
    assign rd_in_reset = rd_pending || wr_pending_at_rd[1];

    // write side
    logic [PW-1:0] wr_ptr, wr_ptr_plus, wr_ptr_gray, wr_ptr_gray_plus;
    logic [PW-1:0] rd_ptr_gray_at_wr, rd_ptr_at_wr;
    logic [PW-1:0] rd_ptr, rd_ptr_plus, rd_ptr_gray, rd_ptr_gray_plus;
    logic [PW-1:0] wr_ptr_gray_at_rd, wr_ptr_at_rd;
    logic [DEPTH_LOG2-1:0] rd_address;
    logic          full_compare, full_if_push, full_if_hold, push;
    logic          empty_if_pop, empty_if_hold, pop;

    sync_bits #(.WIDTH(PW)) sync_rd_ptr (
        .clk(wr_clk), .rst(wr_in_reset), .d(rd_ptr_gray), .q(rd_ptr_gray_at_wr)
    );

    // decode the Gray pointer in a cycle of its own to keep it off the level path
    always_ff @(posedge wr_clk or posedge wr_in_reset) begin
        if (wr_in_reset)
            rd_ptr_at_wr <= '0;
        else
            rd_ptr_at_wr <= from_gray(rd_ptr_gray_at_wr);
    end
    assign wr_level = wr_ptr - rd_ptr_at_wr;

    assign push = wr_en && !wr_full;

    always_ff @(posedge wr_clk) begin
        if (push)
            storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // The pointer and its successor are both held, in binary and in Gray
    // code, so a push only selects between flops.
    always_ff @(posedge wr_clk or posedge wr_in_reset) begin
        if (wr_in_reset) begin
            wr_ptr <= '0;
            wr_ptr_plus <= PW'(1);
            wr_ptr_gray <= '0;
            wr_ptr_gray_plus <= to_gray(PW'(1));
        end else if (push) begin
            wr_ptr <= wr_ptr_plus;
            wr_ptr_plus <= wr_ptr_plus + 1'b1;
            wr_ptr_gray <= wr_ptr_gray_plus;
            wr_ptr_gray_plus <= to_gray(wr_ptr_plus + 1'b1);
        end
    end

    // Compare the pointers of the next cycle for the full flag. In Gray code
    // the FIFO is full when the two top bits differ and the rest match. Both
    // outcomes of the push are compared from flops and the push only picks
    // one, so the reset and full decode stay out of the compare. The reset
    // state is added after the flop, because wr_full must fall in the first
    // cycle after a reset, as the level does.
    assign full_if_push = (wr_ptr_gray_plus == (rd_ptr_gray_at_wr ^ FULL_GRAY));
    assign full_if_hold = (wr_ptr_gray == (rd_ptr_gray_at_wr ^ FULL_GRAY));

    always_ff @(posedge wr_clk or posedge wr_in_reset) begin
        if (wr_in_reset)
            full_compare <= 1'b0;
        else
            full_compare <= push ? full_if_push : full_if_hold;
    end
    assign wr_full = wr_in_reset || full_compare;

    // read side
    sync_bits #(.WIDTH(PW)) sync_wr_ptr (
        .clk(rd_clk), .rst(rd_in_reset), .d(wr_ptr_gray), .q(wr_ptr_gray_at_rd)
    );

    always_ff @(posedge rd_clk or posedge rd_in_reset) begin
        if (rd_in_reset)
            wr_ptr_at_rd <= '0;
        else
            wr_ptr_at_rd <= from_gray(wr_ptr_gray_at_rd);
    end
    assign rd_level = wr_ptr_at_rd - rd_ptr;

    assign pop = rd_en && !rd_empty;
    assign rd_address = pop ? rd_ptr_plus[DEPTH_LOG2-1:0] : rd_ptr[DEPTH_LOG2-1:0];

    always_ff @(posedge rd_clk or posedge rd_in_reset) begin
        if (rd_in_reset) begin
            rd_ptr <= '0;
            rd_ptr_plus <= PW'(1);
            rd_ptr_gray <= '0;
            rd_ptr_gray_plus <= to_gray(PW'(1));
        end else if (pop) begin
            rd_ptr <= rd_ptr_plus;
            rd_ptr_plus <= rd_ptr_plus + 1'b1;
            rd_ptr_gray <= rd_ptr_gray_plus;
            rd_ptr_gray_plus <= to_gray(rd_ptr_plus + 1'b1);
        end
    end

    // Compare the pointers of the next cycle for the empty flag, both
    // outcomes of the pop as for the full flag. The flop is set through the
    // reset, which leaves it high in the first cycle after, when the pointers
    // are still equal.
    assign empty_if_pop = (rd_ptr_gray_plus == wr_ptr_gray_at_rd);
    assign empty_if_hold = (rd_ptr_gray == wr_ptr_gray_at_rd);

    always_ff @(posedge rd_clk or posedge rd_in_reset) begin
        if (rd_in_reset)
            rd_empty <= 1'b1;
        else
            rd_empty <= pop ? empty_if_pop : empty_if_hold;
    end

    // show-ahead output, rd_data is the head word while not empty
    always_ff @(posedge rd_clk)
        rd_data <= storage[rd_address];

endmodule
