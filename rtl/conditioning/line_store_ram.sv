// Line store RAM

module line_store_ram (
    input  logic        write_clock,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [35:0] write_data,

    input  logic        read_clock,
    input  logic        read_reset,
    input  logic [8:0]  read_address,
    output logic [35:0] read_data
);

    // Instantiate the RAM to use its output register, which Yosys does not
    // infer. The write enable drives the byte enables, as in the inferred RAM.
    PDPW16KD #(
        .DATA_WIDTH_W(36),
        .DATA_WIDTH_R(36),
        .REGMODE("OUTREG"),
        .RESETMODE("SYNC"),
        .GSR("DISABLED")
    ) block (
        .DI35(write_data[35]), .DI34(write_data[34]), .DI33(write_data[33]), .DI32(write_data[32]),
        .DI31(write_data[31]), .DI30(write_data[30]), .DI29(write_data[29]), .DI28(write_data[28]),
        .DI27(write_data[27]), .DI26(write_data[26]), .DI25(write_data[25]), .DI24(write_data[24]),
        .DI23(write_data[23]), .DI22(write_data[22]), .DI21(write_data[21]), .DI20(write_data[20]),
        .DI19(write_data[19]), .DI18(write_data[18]), .DI17(write_data[17]), .DI16(write_data[16]),
        .DI15(write_data[15]), .DI14(write_data[14]), .DI13(write_data[13]), .DI12(write_data[12]),
        .DI11(write_data[11]), .DI10(write_data[10]), .DI9(write_data[9]), .DI8(write_data[8]),
        .DI7(write_data[7]), .DI6(write_data[6]), .DI5(write_data[5]), .DI4(write_data[4]),
        .DI3(write_data[3]), .DI2(write_data[2]), .DI1(write_data[1]), .DI0(write_data[0]),
        .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]),
        .ADW5(write_address[5]), .ADW4(write_address[4]), .ADW3(write_address[3]),
        .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
        .BE3(write_enable), .BE2(write_enable), .BE1(write_enable), .BE0(write_enable), .CEW(1'b1),
        .CLKW(write_clock),
        .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]),
        .ADR10(read_address[5]), .ADR9(read_address[4]), .ADR8(read_address[3]),
        .ADR7(read_address[2]), .ADR6(read_address[1]), .ADR5(read_address[0]), .ADR4(1'b0),
        .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
        .CER(1'b1), .OCER(1'b1), .CLKR(read_clock),
        .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
        .RST(read_reset),
        .DO35(read_data[35]), .DO34(read_data[34]), .DO33(read_data[33]), .DO32(read_data[32]),
        .DO31(read_data[31]), .DO30(read_data[30]), .DO29(read_data[29]), .DO28(read_data[28]),
        .DO27(read_data[27]), .DO26(read_data[26]), .DO25(read_data[25]), .DO24(read_data[24]),
        .DO23(read_data[23]), .DO22(read_data[22]), .DO21(read_data[21]), .DO20(read_data[20]),
        .DO19(read_data[19]), .DO18(read_data[18]), .DO17(read_data[17]), .DO16(read_data[16]),
        .DO15(read_data[15]), .DO14(read_data[14]), .DO13(read_data[13]), .DO12(read_data[12]),
        .DO11(read_data[11]), .DO10(read_data[10]), .DO9(read_data[9]), .DO8(read_data[8]),
        .DO7(read_data[7]), .DO6(read_data[6]), .DO5(read_data[5]), .DO4(read_data[4]),
        .DO3(read_data[3]), .DO2(read_data[2]), .DO1(read_data[1]), .DO0(read_data[0])
    );

endmodule
