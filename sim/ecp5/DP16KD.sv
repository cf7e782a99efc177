// DP16KD simulation model

// string settings of different lengths are compared as zero-extended values
/* verilator lint_off WIDTHEXPAND */
// global reset and initialization settings have no effect in simulation
/* verilator lint_off UNUSEDPARAM */

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0,
    parameter INIT_DATA = "STATIC"
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                 DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA,
    input  logic CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
                 DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                 DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB,
    input  logic CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
                 DOB4, DOB3, DOB2, DOB1, DOB0);

    // A 36-bit port A writes DIB:DIA and a 36-bit port B reads DOB:DOA, as in
    // the pseudo dual-port mode. Every other width is a true dual port.
    localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    function automatic bit known_width(input int width);
        return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    initial begin
        if (!known_width(DATA_WIDTH_A) || !known_width(DATA_WIDTH_B))
            $fatal(1, "%m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
            $fatal(1, "%m: a 36-bit port needs 36 bits on both ports");
        if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
            $fatal(1, "%m: REGMODE %s, %s is not known", REGMODE_A, REGMODE_B);
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "%m: RESETMODE %s is not known", RESETMODE);
    end

    // gather the scalar pins
    logic [17:0] data_in_a, data_in_b;
    logic [13:0] address_a, address_b;
    logic [2:0]  select_a, select_b;
    logic        clock_a, clock_b;

    assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                        DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                        DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
                        ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
                        ADB0};
    assign select_a = {CSA2, CSA1, CSA0};
    assign select_b = {CSB2, CSB1, CSB0};
    assign clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    assign clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

    // Each chip-select decode is written as "0bXYZ", and its last three
    // characters give the select value for CS2, CS1 and CS0.
    localparam logic [2:0] DECODE_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    localparam logic [2:0] DECODE_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    // The array is 1024 words of 18 bits. INITVAL row r holds words 16r to
    // 16r+15, each in 20 bits.
    function automatic logic [319:0] init_row(input int row);
        case (row)
            0: return INITVAL_00;
            1: return INITVAL_01;
            2: return INITVAL_02;
            3: return INITVAL_03;
            4: return INITVAL_04;
            5: return INITVAL_05;
            6: return INITVAL_06;
            7: return INITVAL_07;
            8: return INITVAL_08;
            9: return INITVAL_09;
            10: return INITVAL_0A;
            11: return INITVAL_0B;
            12: return INITVAL_0C;
            13: return INITVAL_0D;
            14: return INITVAL_0E;
            15: return INITVAL_0F;
            16: return INITVAL_10;
            17: return INITVAL_11;
            18: return INITVAL_12;
            19: return INITVAL_13;
            20: return INITVAL_14;
            21: return INITVAL_15;
            22: return INITVAL_16;
            23: return INITVAL_17;
            24: return INITVAL_18;
            25: return INITVAL_19;
            26: return INITVAL_1A;
            27: return INITVAL_1B;
            28: return INITVAL_1C;
            29: return INITVAL_1D;
            30: return INITVAL_1E;
            31: return INITVAL_1F;
            32: return INITVAL_20;
            33: return INITVAL_21;
            34: return INITVAL_22;
            35: return INITVAL_23;
            36: return INITVAL_24;
            37: return INITVAL_25;
            38: return INITVAL_26;
            39: return INITVAL_27;
            40: return INITVAL_28;
            41: return INITVAL_29;
            42: return INITVAL_2A;
            43: return INITVAL_2B;
            44: return INITVAL_2C;
            45: return INITVAL_2D;
            46: return INITVAL_2E;
            47: return INITVAL_2F;
            48: return INITVAL_30;
            49: return INITVAL_31;
            50: return INITVAL_32;
            51: return INITVAL_33;
            52: return INITVAL_34;
            53: return INITVAL_35;
            54: return INITVAL_36;
            55: return INITVAL_37;
            56: return INITVAL_38;
            57: return INITVAL_39;
            58: return INITVAL_3A;
            59: return INITVAL_3B;
            60: return INITVAL_3C;
            61: return INITVAL_3D;
            62: return INITVAL_3E;
            63: return INITVAL_3F;
            default: return '0;
        endcase
    endfunction

    // The array is written from both clocks. Writes are nonblocking, so a
    // read on the same edge sees the old word.
    /* verilator lint_off MULTIDRIVEN */
    logic [17:0] storage [1024];
    /* verilator lint_on MULTIDRIVEN */

    initial begin
        logic [319:0] row;
        for (int w = 0; w < 1024; w++) begin
            row = init_row(w / 16);
            storage[w] = row[(w % 16) * 20 +: 18];
        end
    end

    // Word of the array that holds the addressed data. Words of 1, 2 or 4
    // bits sit in one byte, 8 data bits to each 9-bit byte.
    function automatic int word_index(input int width, input logic [13:0] address);
        if (width >= 9)
            return int'(address[13:4]);
        return (int'(address) / width) * width / 16;
    endfunction

    function automatic int low_bit(input int width, input logic [13:0] address);
        int position;
        if (width == 18)
            return 0;
        if (width == 9)
            return address[3] ? 9 : 0;
        position = ((int'(address) / width) * width) % 16;
        return (position / 8) * 9 + position % 8;
    endfunction

    // data of one port taken from its word
    function automatic logic [17:0] extract(input int width, input logic [13:0] address,
                                            input logic [17:0] word);
        logic [17:0] value;
        value = '0;
        for (int b = 0; b < width; b++)
            value[b] = word[low_bit(width, address) + b];
        return value;
    endfunction

    // word after a write, bits 1:0 of the address being the byte enables of an 18-bit port
    function automatic logic [17:0] merge(input int width, input logic [13:0] address,
                                          input logic [17:0] value, input logic [17:0] word);
        logic [17:0] result;
        result = word;
        if (width == 18) begin
            if (address[0])
                result[8:0] = value[8:0];
            if (address[1])
                result[17:9] = value[17:9];
        end else begin
            for (int b = 0; b < width; b++)
                result[low_bit(width, address) + b] = value[b];
        end
        return result;
    endfunction

    logic [17:0] latched_a, latched_b, registered_a, registered_b;
    logic        enabled_a, enabled_b;

    assign enabled_a = CEA && select_a == DECODE_A;
    assign enabled_b = CEB && select_b == DECODE_B;

    if (WIDE) begin : pseudo_dual_port
        logic [8:0] write_address, read_address;

        assign write_address = address_a[13:5];
        assign read_address = address_b[13:5];

        logic [17:0] low_word, high_word;

        assign low_word = storage[2 * write_address];
        assign high_word = storage[2 * write_address + 1];

        // write the enabled 9-bit bytes from port A, bits 3:0 of its address
        always @(posedge clock_a) begin
            if (enabled_a && WEA) begin
                storage[2 * write_address] <= {address_a[1] ? data_in_a[17:9] : low_word[17:9],
                                               address_a[0] ? data_in_a[8:0] : low_word[8:0]};
                storage[2 * write_address + 1] <= {address_a[3] ? data_in_b[17:9] : high_word[17:9],
                                                   address_a[2] ? data_in_b[8:0] : high_word[8:0]};
            end
        end

        // read both halves on port B
        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge clock_b or posedge RSTB) begin
                if (RSTB)
                    {latched_b, latched_a} <= '0;
                else if (enabled_b)
                    {latched_b, latched_a} <= {storage[2 * read_address + 1], storage[2 * read_address]};
            end

            always @(posedge clock_b or posedge RSTB) begin
                if (RSTB)
                    {registered_b, registered_a} <= '0;
                else if (OCEB)
                    {registered_b, registered_a} <= {latched_b, latched_a};
            end
        end else begin : synchronous
            always @(posedge clock_b) begin
                if (RSTB)
                    {latched_b, latched_a} <= '0;
                else if (enabled_b)
                    {latched_b, latched_a} <= {storage[2 * read_address + 1], storage[2 * read_address]};
            end

            always @(posedge clock_b) begin
                if (RSTB)
                    {registered_b, registered_a} <= '0;
                else if (OCEB)
                    {registered_b, registered_a} <= {latched_b, latched_a};
            end
        end

        assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
                DOA3, DOA2, DOA1, DOA0} = (REGMODE_B == "OUTREG") ? registered_a : latched_a;
        assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
                DOB3, DOB2, DOB1, DOB0} = (REGMODE_B == "OUTREG") ? registered_b : latched_b;
    end else begin : true_dual_port
        logic [9:0]  index_a, index_b;
        logic [17:0] word_a, word_b, written_a, written_b;

        assign index_a = 10'(word_index(DATA_WIDTH_A, address_a));
        assign index_b = 10'(word_index(DATA_WIDTH_B, address_b));
        assign word_a = storage[index_a];
        assign word_b = storage[index_b];
        assign written_a = merge(DATA_WIDTH_A, address_a, data_in_a, word_a);
        assign written_b = merge(DATA_WIDTH_B, address_b, data_in_b, word_b);

        // write, then show the old, the new or the previous output
        always @(posedge clock_a) begin
            if (enabled_a && WEA)
                storage[index_a] <= written_a;
        end

        always @(posedge clock_b) begin
            if (enabled_b && WEB)
                storage[index_b] <= written_b;
        end

        function automatic logic [17:0] shown(input string mode, input logic write, input logic [17:0] previous,
                                              input logic [17:0] old, input logic [17:0] new_data);
            if (!write || mode == "READBEFOREWRITE")
                return old;
            if (mode == "WRITETHROUGH")
                return new_data;
            return previous;
        endfunction

        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge clock_a or posedge RSTA) begin
                if (RSTA)
                    latched_a <= '0;
                else if (enabled_a)
                    latched_a <= shown(WRITEMODE_A, WEA, latched_a, extract(DATA_WIDTH_A, address_a, word_a),
                                       extract(DATA_WIDTH_A, address_a, written_a));
            end

            always @(posedge clock_b or posedge RSTB) begin
                if (RSTB)
                    latched_b <= '0;
                else if (enabled_b)
                    latched_b <= shown(WRITEMODE_B, WEB, latched_b, extract(DATA_WIDTH_B, address_b, word_b),
                                       extract(DATA_WIDTH_B, address_b, written_b));
            end

            always @(posedge clock_a or posedge RSTA) begin
                if (RSTA)
                    registered_a <= '0;
                else if (OCEA)
                    registered_a <= latched_a;
            end

            always @(posedge clock_b or posedge RSTB) begin
                if (RSTB)
                    registered_b <= '0;
                else if (OCEB)
                    registered_b <= latched_b;
            end
        end else begin : synchronous
            always @(posedge clock_a) begin
                if (RSTA)
                    latched_a <= '0;
                else if (enabled_a)
                    latched_a <= shown(WRITEMODE_A, WEA, latched_a, extract(DATA_WIDTH_A, address_a, word_a),
                                       extract(DATA_WIDTH_A, address_a, written_a));
            end

            always @(posedge clock_b) begin
                if (RSTB)
                    latched_b <= '0;
                else if (enabled_b)
                    latched_b <= shown(WRITEMODE_B, WEB, latched_b, extract(DATA_WIDTH_B, address_b, word_b),
                                       extract(DATA_WIDTH_B, address_b, written_b));
            end

            always @(posedge clock_a) begin
                if (RSTA)
                    registered_a <= '0;
                else if (OCEA)
                    registered_a <= latched_a;
            end

            always @(posedge clock_b) begin
                if (RSTB)
                    registered_b <= '0;
                else if (OCEB)
                    registered_b <= latched_b;
            end
        end

        assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
                DOA3, DOA2, DOA1, DOA0} = (REGMODE_A == "OUTREG") ? registered_a : latched_a;
        assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
                DOB3, DOB2, DOB1, DOB0} = (REGMODE_B == "OUTREG") ? registered_b : latched_b;
    end

endmodule
