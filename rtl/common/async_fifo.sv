// Dual-clock FIFO

// power-up values of these flops are intended, not a missing reset
/* verilator lint_off PROCASSINIT */

module async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 9,
    parameter bit OUTPUT_REGISTER = 1'b0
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
    if (!OUTPUT_REGISTER) begin : read_head
        assign rd_address = pop ? rd_ptr_plus[DEPTH_LOG2-1:0] : rd_ptr[DEPTH_LOG2-1:0];

        always_ff @(posedge rd_clk)
            rd_data <= storage[rd_address];
    end

    // With OUTPUT_REGISTER, rd_data is the word taken by the last pop, held
    // in the output register of the block RAM from the cycle after the pop.
    // The head waits in the read latch, which loads only on a pop or while
    // empty, so rd_en reaches the enable pins and never the address. The
    // array above then has no load in synthesis and is removed.
    if (OUTPUT_REGISTER) begin : storage_ram
        localparam int SLICES = (WIDTH + 35) / 36;

        logic [SLICES*36-1:0] write_word;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [SLICES*36-1:0] read_word;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [8:0]           write_address, read_address;
        logic                 read_enable;

        initial begin
            if (DEPTH_LOG2 != 9)
                $fatal(1, "%m: an output register needs 512 words, not %0d", DEPTH);
        end

        assign write_word = (SLICES*36)'(wr_data);
        assign write_address = 9'(wr_ptr[DEPTH_LOG2-1:0]);

        // read the head while empty, the word after it on a pop
        assign rd_address = rd_empty ? rd_ptr[DEPTH_LOG2-1:0] : rd_ptr_plus[DEPTH_LOG2-1:0];
        assign read_address = 9'(rd_address);
        assign read_enable = rd_en || rd_empty;

        for (genvar s = 0; s < SLICES; s++) begin : slice
            logic [35:0] data_in, data_out;

            assign data_in = write_word[36*s +: 36];
            assign read_word[36*s +: 36] = data_out;

            PDPW16KD #(
                .DATA_WIDTH_W(36),
                .DATA_WIDTH_R(36),
                .GSR("DISABLED"),
                .REGMODE("OUTREG"),
                .RESETMODE("SYNC")
            ) ram (
                .CLKW(wr_clk), .CEW(push),
                .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
                .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
                .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]),
                .ADW5(write_address[5]), .ADW4(write_address[4]), .ADW3(write_address[3]),
                .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
                .DI35(data_in[35]), .DI34(data_in[34]), .DI33(data_in[33]), .DI32(data_in[32]),
                .DI31(data_in[31]), .DI30(data_in[30]), .DI29(data_in[29]), .DI28(data_in[28]),
                .DI27(data_in[27]), .DI26(data_in[26]), .DI25(data_in[25]), .DI24(data_in[24]),
                .DI23(data_in[23]), .DI22(data_in[22]), .DI21(data_in[21]), .DI20(data_in[20]),
                .DI19(data_in[19]), .DI18(data_in[18]), .DI17(data_in[17]), .DI16(data_in[16]),
                .DI15(data_in[15]), .DI14(data_in[14]), .DI13(data_in[13]), .DI12(data_in[12]),
                .DI11(data_in[11]), .DI10(data_in[10]), .DI9(data_in[9]), .DI8(data_in[8]),
                .DI7(data_in[7]), .DI6(data_in[6]), .DI5(data_in[5]), .DI4(data_in[4]),
                .DI3(data_in[3]), .DI2(data_in[2]), .DI1(data_in[1]), .DI0(data_in[0]),
                .CLKR(rd_clk), .CER(read_enable), .OCER(pop), .RST(1'b0),
                .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
                .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]),
                .ADR10(read_address[5]), .ADR9(read_address[4]), .ADR8(read_address[3]),
                .ADR7(read_address[2]), .ADR6(read_address[1]), .ADR5(read_address[0]),
                .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
                .DO35(data_out[35]), .DO34(data_out[34]), .DO33(data_out[33]), .DO32(data_out[32]),
                .DO31(data_out[31]), .DO30(data_out[30]), .DO29(data_out[29]), .DO28(data_out[28]),
                .DO27(data_out[27]), .DO26(data_out[26]), .DO25(data_out[25]), .DO24(data_out[24]),
                .DO23(data_out[23]), .DO22(data_out[22]), .DO21(data_out[21]), .DO20(data_out[20]),
                .DO19(data_out[19]), .DO18(data_out[18]), .DO17(data_out[17]), .DO16(data_out[16]),
                .DO15(data_out[15]), .DO14(data_out[14]), .DO13(data_out[13]), .DO12(data_out[12]),
                .DO11(data_out[11]), .DO10(data_out[10]), .DO9(data_out[9]), .DO8(data_out[8]),
                .DO7(data_out[7]), .DO6(data_out[6]), .DO5(data_out[5]), .DO4(data_out[4]),
                .DO3(data_out[3]), .DO2(data_out[2]), .DO1(data_out[1]), .DO0(data_out[0])
            );
        end

        assign rd_data = read_word[WIDTH-1:0];

`ifndef SYNTHESIS
        // compare with the word at the read pointer on every pop
        logic [WIDTH-1:0] reference_word;
        logic             reference_valid = 1'b0;

        always_ff @(posedge rd_clk) begin
            if (pop) begin
                reference_word <= storage[rd_ptr[DEPTH_LOG2-1:0]];
                reference_valid <= 1'b1;
            end
        end

        always @(posedge rd_clk)
            if (reference_valid && rd_data !== reference_word)
                $error("%m: taken_word_matches failed, %h against %h, read pointer %0d",
                       rd_data, reference_word, rd_ptr);
`endif
    end

endmodule
