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
        localparam int SLICES = (WIDTH + 35) / 36;

        logic [SLICES*36-1:0] write_word;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [SLICES*36-1:0] read_word;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [8:0]           write_address, read_address;

        initial begin
            if (DEPTH_LOG2 > 9)
                $fatal(1, "%m: %0d words do not fit a PDPW16KD", DEPTH);
        end

        assign write_word = (SLICES*36)'(push_data);
        assign write_address = 9'(write_pointer[DEPTH_LOG2-1:0]);
        assign read_address = 9'(read_pointer[DEPTH_LOG2-1:0]);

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
                .CLKW(clk), .CEW(push),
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
                .CLKR(clk), .CER(fetch), .OCER(move), .RST(1'b0),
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
