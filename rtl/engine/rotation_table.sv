// Rotation coefficients

module rotation_table (
    input  logic               clk,
    input  logic               weight,
    input  logic [7:0]         index,
    output logic signed [17:0] c,
    output logic signed [17:0] dm,
    output logic signed [17:0] dp
);

    // C and Dm are stored in one block RAM, Dp = Dm + 2 C is added after the
    // read. The upper half holds zeros, which a lane of weight 0 reads, so
    // its products and output are 0 without gating the data.
    function automatic logic [35:0] table_word(input int address);
        if (address >= 256)
            return '0;
        return {3'b000, 16'(bf_tables::rot_c(8'(address))), 17'(bf_tables::rot_dm(8'(address)))};
    endfunction

    // INITVAL row r holds the 18-bit halves 16 r to 16 r + 15, each in a
    // 20-bit field, and half 2 a + 1 is the upper half of word a
    function automatic logic [319:0] initial_row(input int row);
        logic [319:0] bits;
        logic [35:0]  word;
        bits = '0;
        for (int half = 0; half < 16; half++) begin
            word = table_word((16 * row + half) / 2);
            bits[20 * half +: 18] = half[0] ? word[35:18] : word[17:0];
        end
        return bits;
    endfunction

    // Instantiate the RAM to use its output register, which the inferred
    // memory does not. The read then takes two cycles and the slow
    // clock-to-output of the array stays inside the block.
    // the three top bits of the 36-bit word are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  address;

    assign address = {!weight, index};

    PDPW16KD #(
        .DATA_WIDTH_W(36),
        .DATA_WIDTH_R(36),
        .REGMODE("OUTREG"),
        .RESETMODE("SYNC"),
        .GSR("DISABLED"),
        .INITVAL_00(initial_row(0)),
        .INITVAL_01(initial_row(1)),
        .INITVAL_02(initial_row(2)),
        .INITVAL_03(initial_row(3)),
        .INITVAL_04(initial_row(4)),
        .INITVAL_05(initial_row(5)),
        .INITVAL_06(initial_row(6)),
        .INITVAL_07(initial_row(7)),
        .INITVAL_08(initial_row(8)),
        .INITVAL_09(initial_row(9)),
        .INITVAL_0A(initial_row(10)),
        .INITVAL_0B(initial_row(11)),
        .INITVAL_0C(initial_row(12)),
        .INITVAL_0D(initial_row(13)),
        .INITVAL_0E(initial_row(14)),
        .INITVAL_0F(initial_row(15)),
        .INITVAL_10(initial_row(16)),
        .INITVAL_11(initial_row(17)),
        .INITVAL_12(initial_row(18)),
        .INITVAL_13(initial_row(19)),
        .INITVAL_14(initial_row(20)),
        .INITVAL_15(initial_row(21)),
        .INITVAL_16(initial_row(22)),
        .INITVAL_17(initial_row(23)),
        .INITVAL_18(initial_row(24)),
        .INITVAL_19(initial_row(25)),
        .INITVAL_1A(initial_row(26)),
        .INITVAL_1B(initial_row(27)),
        .INITVAL_1C(initial_row(28)),
        .INITVAL_1D(initial_row(29)),
        .INITVAL_1E(initial_row(30)),
        .INITVAL_1F(initial_row(31)),
        .INITVAL_20(initial_row(32)),
        .INITVAL_21(initial_row(33)),
        .INITVAL_22(initial_row(34)),
        .INITVAL_23(initial_row(35)),
        .INITVAL_24(initial_row(36)),
        .INITVAL_25(initial_row(37)),
        .INITVAL_26(initial_row(38)),
        .INITVAL_27(initial_row(39)),
        .INITVAL_28(initial_row(40)),
        .INITVAL_29(initial_row(41)),
        .INITVAL_2A(initial_row(42)),
        .INITVAL_2B(initial_row(43)),
        .INITVAL_2C(initial_row(44)),
        .INITVAL_2D(initial_row(45)),
        .INITVAL_2E(initial_row(46)),
        .INITVAL_2F(initial_row(47)),
        .INITVAL_30(initial_row(48)),
        .INITVAL_31(initial_row(49)),
        .INITVAL_32(initial_row(50)),
        .INITVAL_33(initial_row(51)),
        .INITVAL_34(initial_row(52)),
        .INITVAL_35(initial_row(53)),
        .INITVAL_36(initial_row(54)),
        .INITVAL_37(initial_row(55)),
        .INITVAL_38(initial_row(56)),
        .INITVAL_39(initial_row(57)),
        .INITVAL_3A(initial_row(58)),
        .INITVAL_3B(initial_row(59)),
        .INITVAL_3C(initial_row(60)),
        .INITVAL_3D(initial_row(61)),
        .INITVAL_3E(initial_row(62)),
        .INITVAL_3F(initial_row(63)),
        .INIT_DATA("STATIC")
    ) contents (
        .DI35(1'b0), .DI34(1'b0), .DI33(1'b0), .DI32(1'b0), .DI31(1'b0), .DI30(1'b0), .DI29(1'b0),
        .DI28(1'b0), .DI27(1'b0), .DI26(1'b0), .DI25(1'b0), .DI24(1'b0), .DI23(1'b0), .DI22(1'b0),
        .DI21(1'b0), .DI20(1'b0), .DI19(1'b0), .DI18(1'b0), .DI17(1'b0), .DI16(1'b0), .DI15(1'b0),
        .DI14(1'b0), .DI13(1'b0), .DI12(1'b0), .DI11(1'b0), .DI10(1'b0), .DI9(1'b0), .DI8(1'b0),
        .DI7(1'b0), .DI6(1'b0), .DI5(1'b0), .DI4(1'b0), .DI3(1'b0), .DI2(1'b0), .DI1(1'b0), .DI0(1'b0),
        .ADW8(1'b0), .ADW7(1'b0), .ADW6(1'b0), .ADW5(1'b0), .ADW4(1'b0), .ADW3(1'b0), .ADW2(1'b0),
        .ADW1(1'b0), .ADW0(1'b0),
        .BE3(1'b0), .BE2(1'b0), .BE1(1'b0), .BE0(1'b0),
        .CEW(1'b0), .CLKW(clk),
        .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .ADR13(address[8]), .ADR12(address[7]), .ADR11(address[6]), .ADR10(address[5]),
        .ADR9(address[4]), .ADR8(address[3]), .ADR7(address[2]), .ADR6(address[1]), .ADR5(address[0]),
        .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
        .CER(1'b1), .OCER(1'b1), .CLKR(clk),
        .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
        .RST(1'b0),
        .DO35(word[35]), .DO34(word[34]), .DO33(word[33]), .DO32(word[32]), .DO31(word[31]),
        .DO30(word[30]), .DO29(word[29]), .DO28(word[28]), .DO27(word[27]), .DO26(word[26]),
        .DO25(word[25]), .DO24(word[24]), .DO23(word[23]), .DO22(word[22]), .DO21(word[21]),
        .DO20(word[20]), .DO19(word[19]), .DO18(word[18]), .DO17(word[17]), .DO16(word[16]),
        .DO15(word[15]), .DO14(word[14]), .DO13(word[13]), .DO12(word[12]), .DO11(word[11]),
        .DO10(word[10]), .DO9(word[9]), .DO8(word[8]), .DO7(word[7]), .DO6(word[6]), .DO5(word[5]),
        .DO4(word[4]), .DO3(word[3]), .DO2(word[2]), .DO1(word[1]), .DO0(word[0])
    );

    always_ff @(posedge clk) begin
        c <= 18'(signed'(word[32:17]));
        dm <= 18'(signed'(word[16:0]));
        dp <= 18'(signed'(word[16:0])) + (18'(signed'(word[32:17])) <<< 1);
    end

endmodule
