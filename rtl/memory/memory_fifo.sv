// Single-clock FIFO

module memory_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH_LOG2 = 6,
    parameter bit HEAD_IN_RAM = 1'b0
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

    // A word is never fetched in the cycle of its write, so the collision
    // behaviour of the RAM is left open. Yosys would otherwise build a
    // bypass register and a select behind the RAM output.
    (* no_rw_check *) logic [WIDTH-1:0] storage [DEPTH];
    // unread when the RAM holds the head
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] fetched;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (push)
            storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end

    always_ff @(posedge clk) begin
        if (fetch)
            fetched <= storage[read_pointer[DEPTH_LOG2-1:0]];
    end

    if (HEAD_IN_RAM) begin : ram_head
        // Instantiate the RAM so that its output register holds the head,
        // enabled by move. The slow clock-to-output of the array then ends
        // inside the block. The staged word is the internal read latch,
        // which cannot be seen, so staged reads as zero. The inferred array
        // above has no load here and is removed.
        logic [35:0] write_word;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] read_word;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [8:0]  write_address, read_address;

        initial begin
            if (WIDTH > 36 || DEPTH_LOG2 > 9)
                $fatal(1, "%m: %0d x %0d does not fit one PDPW16KD", DEPTH, WIDTH);
        end

        assign write_word = 36'(push_data);
        assign write_address = 9'(write_pointer[DEPTH_LOG2-1:0]);
        assign read_address = 9'(read_pointer[DEPTH_LOG2-1:0]);

        PDPW16KD #(
            .DATA_WIDTH_W(36),
            .DATA_WIDTH_R(36),
            .GSR("DISABLED"),
            .REGMODE("OUTREG"),
            .RESETMODE("SYNC")
        ) ram (
            .CLKW(clk), .CEW(push),
            .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
            .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
            .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]),
            .ADW5(write_address[5]), .ADW4(write_address[4]), .ADW3(write_address[3]),
            .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
            .DI35(write_word[35]), .DI34(write_word[34]), .DI33(write_word[33]), .DI32(write_word[32]),
            .DI31(write_word[31]), .DI30(write_word[30]), .DI29(write_word[29]), .DI28(write_word[28]),
            .DI27(write_word[27]), .DI26(write_word[26]), .DI25(write_word[25]), .DI24(write_word[24]),
            .DI23(write_word[23]), .DI22(write_word[22]), .DI21(write_word[21]), .DI20(write_word[20]),
            .DI19(write_word[19]), .DI18(write_word[18]), .DI17(write_word[17]), .DI16(write_word[16]),
            .DI15(write_word[15]), .DI14(write_word[14]), .DI13(write_word[13]), .DI12(write_word[12]),
            .DI11(write_word[11]), .DI10(write_word[10]), .DI9(write_word[9]), .DI8(write_word[8]),
            .DI7(write_word[7]), .DI6(write_word[6]), .DI5(write_word[5]), .DI4(write_word[4]),
            .DI3(write_word[3]), .DI2(write_word[2]), .DI1(write_word[1]), .DI0(write_word[0]),
            .CLKR(clk), .CER(fetch), .OCER(move), .RST(1'b0),
            .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
            .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]),
            .ADR10(read_address[5]), .ADR9(read_address[4]), .ADR8(read_address[3]),
            .ADR7(read_address[2]), .ADR6(read_address[1]), .ADR5(read_address[0]),
            .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
            .DO35(read_word[35]), .DO34(read_word[34]), .DO33(read_word[33]), .DO32(read_word[32]),
            .DO31(read_word[31]), .DO30(read_word[30]), .DO29(read_word[29]), .DO28(read_word[28]),
            .DO27(read_word[27]), .DO26(read_word[26]), .DO25(read_word[25]), .DO24(read_word[24]),
            .DO23(read_word[23]), .DO22(read_word[22]), .DO21(read_word[21]), .DO20(read_word[20]),
            .DO19(read_word[19]), .DO18(read_word[18]), .DO17(read_word[17]), .DO16(read_word[16]),
            .DO15(read_word[15]), .DO14(read_word[14]), .DO13(read_word[13]), .DO12(read_word[12]),
            .DO11(read_word[11]), .DO10(read_word[10]), .DO9(read_word[9]), .DO8(read_word[8]),
            .DO7(read_word[7]), .DO6(read_word[6]), .DO5(read_word[5]), .DO4(read_word[4]),
            .DO3(read_word[3]), .DO2(read_word[2]), .DO1(read_word[1]), .DO0(read_word[0])
        );

        assign head = read_word[WIDTH-1:0];
        assign staged = '0;
    end else begin : inferred_head
        always_ff @(posedge clk) begin
            if (move)
                head <= fetched;
        end

        // the word that moves to the head at the next pop
        assign staged = fetched;
    end

    assign staged_valid = fetched_valid;

endmodule
