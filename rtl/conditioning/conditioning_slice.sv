// Conditioning slice

module conditioning_slice (
    input  logic        clk,
    input  logic        rst,

    // one sample of four channels, held for four cycles
    input  logic [47:0] words,
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic [1:0]  sample_phase,
    input  logic [9:0]  sample_output,
    input  logic [1:0]  channel,

    // window settings, taken from the cycle before config_load
    input  logic        config_load,
    input  logic [3:0]  config_enable,
    input  logic [3:0]  config_dc_shift,
    input  logic        config_buffer,
    input  logic signed [15:0] nco_minus_cos,
    input  logic signed [15:0] nco_minus_sin,

    // line store write
    output logic        write_valid,
    output logic        write_buffer,
    output logic [1:0]  write_channel,
    output logic [9:0]  write_index,
    output logic [35:0] write_data
);

    // Every channel state below circulates through exactly four registers,
    // so it returns to its update stage when the same channel's next sample
    // arrives. The window control must therefore keep samples exactly four
    // cycles apart.

    // Every slice keeps its own control registers and oscillator copy. The
    // keep attribute stops Yosys from merging them across the slices, which
    // would route one register to all eight slices.
    logic       valid_1, valid_2, valid_3, valid_4, valid_5, valid_6;
    logic       first_1, first_2, first_3, first_4, first_5;
    logic [1:0] phase_1, phase_2, phase_3, phase_4, phase_5, phase_6;
    logic [1:0] channel_1, channel_2, channel_3, channel_4, channel_5, channel_6;
    logic [9:0] output_1, output_2, output_3, output_4, output_5, output_6;

    // delay the control with the data
    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
        end else begin
            valid_1 <= sample_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        first_1 <= sample_first;
        first_2 <= first_1;
        first_3 <= first_2;
        first_4 <= first_3;
        first_5 <= first_4;
        phase_1 <= sample_phase;
        phase_2 <= phase_1;
        phase_3 <= phase_2;
        phase_4 <= phase_3;
        phase_5 <= phase_4;
        phase_6 <= phase_5;
        channel_1 <= channel;
        channel_2 <= channel_1;
        channel_3 <= channel_2;
        channel_4 <= channel_3;
        channel_5 <= channel_4;
        channel_6 <= channel_5;
        output_1 <= sample_output;
        output_2 <= output_1;
        output_3 <= output_2;
        output_4 <= output_3;
        output_5 <= output_4;
        output_6 <= output_5;
    end

    // Copy the window settings next to the slice. The registers follow the
    // settings every cycle and load the copies on config_load, one cycle
    // after the acceptance, so the copies hold what the acceptance took.
    // The DC shift is first used in the fourth cycle after the acceptance.
    (* keep *) logic [3:0] enable_1, dc_shift_1;
    (* keep *) logic [3:0] channel_enable, dc_shift;

    (* keep *) always_ff @(posedge clk) begin
        enable_1 <= config_enable;
        dc_shift_1 <= config_dc_shift;
        if (config_load) begin
            channel_enable <= enable_1;
            dc_shift <= dc_shift_1;
        end
    end

    // The window buffer is itself loaded at the acceptance, so its copy
    // is taken straight on config_load.
    (* keep *) always_ff @(posedge clk) begin
        if (config_load)
            write_buffer <= config_buffer;
    end

    // pick the channel word
    logic signed [11:0] sample_1;

    always_ff @(posedge clk)
        sample_1 <= words[12 * channel +: 12];

    // remove the DC offset
    logic signed [24:0] dc_state_0, dc_state_2, dc_state_3, dc_state_4;
    logic signed [24:0] dc_start;
    logic signed [25:0] dc_diff_2, dc_step_3;
    logic signed [12:0] minus_highpass_2;

    assign dc_start = first_1 ? '0 : dc_state_0;

    always_ff @(posedge clk) begin
        minus_highpass_2 <= 13'(dc_start >>> 12) - 13'(sample_1);
        dc_diff_2 <= (26'(sample_1) <<< 12) - 26'(dc_start);
        dc_state_2 <= dc_start;

        dc_step_3 <= dc_diff_2 >>> dc_shift;
        dc_state_3 <= dc_state_2;

        dc_state_4 <= 25'(dc_state_3 + dc_step_3);
        dc_state_0 <= dc_state_4;
    end

    // The oscillator supplies its table values negated. Multiplied by the
    // negated high-pass output they give vi directly and -vq, so the Q
    // rounding below subtracts.
    logic signed [15:0] minus_cos_2, minus_sin_2;
    logic signed [28:0] product_3 [2];

    (* keep *) always_ff @(posedge clk) begin
        minus_cos_2 <= nco_minus_cos;
        minus_sin_2 <= nco_minus_sin;
    end

    // Instantiate the multipliers to use their output registers as
    // product_3. The 2.6 ns multiply then ends inside the block, and no
    // route follows it in the same cycle.
    for (genvar part = 0; part < 2; part++) begin : multiplier
        logic signed [17:0] a, b;
        // the product has 29 significant bits
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] p;
        /* verilator lint_on UNUSEDSIGNAL */

        assign a = 18'(minus_highpass_2);
        assign b = 18'(part == 0 ? minus_cos_2 : minus_sin_2);

        /* verilator lint_off PINMISSING */
        MULT18X18D #(
            .REG_OUTPUT_CLK("CLK0"),
            .REG_OUTPUT_CE("CE0"),
            .REG_OUTPUT_RST("RST0"),
            .RESETMODE("SYNC"),
            .GSR("DISABLED")
        ) multiply (
            .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
            .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]),
            .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
            .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
            .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]),
            .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
            .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
            .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
            .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
            .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
            .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
            .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
            .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]),
            .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
            .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
            .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]),
            .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
        );
        /* verilator lint_on PINMISSING */

        assign product_3[part] = 29'(p);
    end

    // Register the products in the fabric before the weighting. The route
    // from a multiplier to the fabric then ends in a flop, and the adder
    // that weighs by three starts from a flop placed beside it.
    logic signed [28:0] product_4 [2];

    always_ff @(posedge clk)
        for (int part = 0; part < 2; part++)
            product_4[part] <= product_3[part];

    // decimate by three
    logic signed [31:0] decimated_6 [2];

    for (genvar part = 0; part < 2; part++) begin : decimator
        logic signed [31:0] term_5;
        logic signed [31:0] sum_start, sum;
        logic signed [31:0] pending_sum_0, pending_sum_6, pending_sum_7, pending_sum_8;
        logic signed [28:0] carry_0, carry_6, carry_7, carry_8;

        // weigh v by 3, 2 or 1 ahead of the accumulation
        always_ff @(posedge clk) begin
            case (phase_4)
                2'd0:    term_5 <= 32'(product_4[part]) + (32'(product_4[part]) <<< 1);
                2'd1:    term_5 <= 32'(product_4[part]) <<< 1;
                default: term_5 <= 32'(product_4[part]);
            endcase
        end

        // Output m sums v[3m-2..3m+2] with weights 1,2,3,2,1. The pending sum
        // holds output m, and the carry holds v[3m+1] for output m+1. The
        // term has weight 2 at n mod 3 = 1 and weight 1 at n mod 3 = 2, so
        // v is taken back from it there.
        assign sum_start = first_5 ? '0 : pending_sum_0;
        assign sum = sum_start + term_5;

        always_ff @(posedge clk) begin
            decimated_6[part] <= sum;
            if (phase_5 == 2'd2)
                pending_sum_6 <= 32'(carry_0) + (term_5 <<< 1);
            else
                pending_sum_6 <= sum;
            carry_6 <= (phase_5 == 2'd1) ? 29'(term_5 >>> 1) : carry_0;

            pending_sum_7 <= pending_sum_6;
            pending_sum_8 <= pending_sum_7;
            pending_sum_0 <= pending_sum_8;
            carry_7 <= carry_6;
            carry_8 <= carry_7;
            carry_0 <= carry_8;
        end
    end

    // round to 18 bits, zeros for a disabled channel
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= valid_6 && phase_6 == 2'd2;
    end

    always_ff @(posedge clk) begin
        write_channel <= channel_6;
        write_index <= output_6;
        write_data <= '0;
        if (channel_enable[channel_6])
            write_data <= {18'((decimated_6[0] + 32'sd8192) >>> 14),
                           18'((32'sd8192 - decimated_6[1]) >>> 14)};
    end

endmodule
