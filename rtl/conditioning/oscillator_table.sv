// Oscillator table RAM

module oscillator_table
    import bf_tables::*;
(
    input  logic               clock,
    input  logic [7:0]         address,
    output logic signed [15:0] cos_inverted,
    output logic signed [15:0] sin_inverted
);

    // Each 36-bit word a holds the inverted sine over the inverted cosine of
    // table index a. An INITVAL row holds eight words as sixteen 18-bit
    // halves, each in 20 bits, the low half first. Words 256 to 511 stay 0.
    function automatic logic [319:0] table_row(input int row);
        logic [319:0] bits;
        logic [35:0]  word;

        bits = '0;
        for (int slot = 0; slot < 8; slot++) begin
            if (row < 32) begin
                word = {4'b0000, ~nco_sin(8'(8 * row + slot)), ~nco_cos(8'(8 * row + slot))};
                bits[40 * slot +: 18] = word[17:0];
                bits[40 * slot + 20 +: 18] = word[35:18];
            end
        end
        return bits;
    endfunction

    // The address register and the output register of the RAM stand for the
    // table index and the inverted values. Neither has a reset, so the first
    // value after reset comes from the phase, which is held at 0 in reset.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] spare;
    /* verilator lint_on UNUSEDSIGNAL */

    PDPW16KD #(
        .DATA_WIDTH_W(36),
        .DATA_WIDTH_R(36),
        .REGMODE("OUTREG"),
        .RESETMODE("SYNC"),
        .GSR("DISABLED"),
        .INITVAL_00(table_row(0)),
        .INITVAL_01(table_row(1)),
        .INITVAL_02(table_row(2)),
        .INITVAL_03(table_row(3)),
        .INITVAL_04(table_row(4)),
        .INITVAL_05(table_row(5)),
        .INITVAL_06(table_row(6)),
        .INITVAL_07(table_row(7)),
        .INITVAL_08(table_row(8)),
        .INITVAL_09(table_row(9)),
        .INITVAL_0A(table_row(10)),
        .INITVAL_0B(table_row(11)),
        .INITVAL_0C(table_row(12)),
        .INITVAL_0D(table_row(13)),
        .INITVAL_0E(table_row(14)),
        .INITVAL_0F(table_row(15)),
        .INITVAL_10(table_row(16)),
        .INITVAL_11(table_row(17)),
        .INITVAL_12(table_row(18)),
        .INITVAL_13(table_row(19)),
        .INITVAL_14(table_row(20)),
        .INITVAL_15(table_row(21)),
        .INITVAL_16(table_row(22)),
        .INITVAL_17(table_row(23)),
        .INITVAL_18(table_row(24)),
        .INITVAL_19(table_row(25)),
        .INITVAL_1A(table_row(26)),
        .INITVAL_1B(table_row(27)),
        .INITVAL_1C(table_row(28)),
        .INITVAL_1D(table_row(29)),
        .INITVAL_1E(table_row(30)),
        .INITVAL_1F(table_row(31)),
        .INITVAL_20(table_row(32)),
        .INITVAL_21(table_row(33)),
        .INITVAL_22(table_row(34)),
        .INITVAL_23(table_row(35)),
        .INITVAL_24(table_row(36)),
        .INITVAL_25(table_row(37)),
        .INITVAL_26(table_row(38)),
        .INITVAL_27(table_row(39)),
        .INITVAL_28(table_row(40)),
        .INITVAL_29(table_row(41)),
        .INITVAL_2A(table_row(42)),
        .INITVAL_2B(table_row(43)),
        .INITVAL_2C(table_row(44)),
        .INITVAL_2D(table_row(45)),
        .INITVAL_2E(table_row(46)),
        .INITVAL_2F(table_row(47)),
        .INITVAL_30(table_row(48)),
        .INITVAL_31(table_row(49)),
        .INITVAL_32(table_row(50)),
        .INITVAL_33(table_row(51)),
        .INITVAL_34(table_row(52)),
        .INITVAL_35(table_row(53)),
        .INITVAL_36(table_row(54)),
        .INITVAL_37(table_row(55)),
        .INITVAL_38(table_row(56)),
        .INITVAL_39(table_row(57)),
        .INITVAL_3A(table_row(58)),
        .INITVAL_3B(table_row(59)),
        .INITVAL_3C(table_row(60)),
        .INITVAL_3D(table_row(61)),
        .INITVAL_3E(table_row(62)),
        .INITVAL_3F(table_row(63)),
        .INIT_DATA("STATIC")
    ) block (
        .DI35(1'b0), .DI34(1'b0), .DI33(1'b0), .DI32(1'b0), .DI31(1'b0), .DI30(1'b0), .DI29(1'b0),
        .DI28(1'b0), .DI27(1'b0), .DI26(1'b0), .DI25(1'b0), .DI24(1'b0), .DI23(1'b0), .DI22(1'b0),
        .DI21(1'b0), .DI20(1'b0), .DI19(1'b0), .DI18(1'b0), .DI17(1'b0), .DI16(1'b0), .DI15(1'b0),
        .DI14(1'b0), .DI13(1'b0), .DI12(1'b0), .DI11(1'b0), .DI10(1'b0), .DI9(1'b0), .DI8(1'b0),
        .DI7(1'b0), .DI6(1'b0), .DI5(1'b0), .DI4(1'b0), .DI3(1'b0), .DI2(1'b0), .DI1(1'b0), .DI0(1'b0),
        .ADW8(1'b0), .ADW7(1'b0), .ADW6(1'b0), .ADW5(1'b0), .ADW4(1'b0), .ADW3(1'b0), .ADW2(1'b0),
        .ADW1(1'b0), .ADW0(1'b0),
        .BE3(1'b0), .BE2(1'b0), .BE1(1'b0), .BE0(1'b0), .CEW(1'b0),
        .CLKW(clock),
        .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .ADR13(1'b0), .ADR12(address[7]), .ADR11(address[6]), .ADR10(address[5]), .ADR9(address[4]),
        .ADR8(address[3]), .ADR7(address[2]), .ADR6(address[1]), .ADR5(address[0]), .ADR4(1'b0),
        .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
        .CER(1'b1), .OCER(1'b1), .CLKR(clock),
        .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
        .RST(1'b0),
        .DO35(spare[3]), .DO34(spare[2]), .DO33(spare[1]), .DO32(spare[0]),
        .DO31(sin_inverted[15]), .DO30(sin_inverted[14]), .DO29(sin_inverted[13]), .DO28(sin_inverted[12]),
        .DO27(sin_inverted[11]), .DO26(sin_inverted[10]), .DO25(sin_inverted[9]), .DO24(sin_inverted[8]),
        .DO23(sin_inverted[7]), .DO22(sin_inverted[6]), .DO21(sin_inverted[5]), .DO20(sin_inverted[4]),
        .DO19(sin_inverted[3]), .DO18(sin_inverted[2]), .DO17(sin_inverted[1]), .DO16(sin_inverted[0]),
        .DO15(cos_inverted[15]), .DO14(cos_inverted[14]), .DO13(cos_inverted[13]), .DO12(cos_inverted[12]),
        .DO11(cos_inverted[11]), .DO10(cos_inverted[10]), .DO9(cos_inverted[9]), .DO8(cos_inverted[8]),
        .DO7(cos_inverted[7]), .DO6(cos_inverted[6]), .DO5(cos_inverted[5]), .DO4(cos_inverted[4]),
        .DO3(cos_inverted[3]), .DO2(cos_inverted[2]), .DO1(cos_inverted[1]), .DO0(cos_inverted[0])
    );

endmodule
