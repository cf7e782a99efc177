// Distance recurrence ring

module distance_ring #(
    parameter int RADIUS_BITS = 16,
    parameter int STEP_BITS = 22
) (
    input  logic                   clk,

    input  logic [STEP_BITS-1:0]   step,
    input  logic                   load_next,
    input  logic [RADIUS_BITS-1:0] start_radius,
    input  logic [RADIUS_BITS:0]   start_remainder,
    input  logic [15:0]            start_phase,
    input  logic                   start_distant,
    input  logic [15:0]            kappa,

    output logic [RADIUS_BITS-1:0] radius,
    output logic [15:0]            phase,
    output logic                   distant
);

    localparam int WIDTH_BITS = RADIUS_BITS + 1;
    localparam int REST_BITS = RADIUS_BITS + 1;
    localparam int FIRST_BITS = (STEP_BITS > REST_BITS ? STEP_BITS : REST_BITS) + 1;

    // Remainder width in front of digit k. After the digits above k the
    // remainder is below 2^(k+1) (2 (R + d) + 2^(k+1)), and R + d stays
    // under 2^RADIUS_BITS while the column is not distant.
    function automatic int remainder_bits(input int k);
        if (k >= 5)
            return FIRST_BITS;
        if (k < 0)
            return REST_BITS;
        return k + RADIUS_BITS + 2;
    endfunction

    // ring state at rest, the pixel at s0
    logic [RADIUS_BITS-1:0] rest_radius;
    logic [REST_BITS-1:0]   rest_remainder;
    logic [15:0]            rest_phase;
    logic                   rest_distant;

    assign radius = rest_radius;
    assign phase = rest_phase;
    assign distant = rest_distant;

    // per digit stage, index 5 - k holds the input of digit k
    logic [5:0][FIRST_BITS-1:0] stage_remainder;
    logic [5:0][WIDTH_BITS-1:0] stage_width;
    logic [5:0][15:0]           stage_phase;
    logic [5:0][5:0]            stage_digits;
    logic [5:0]                 stage_distant;

    logic [REST_BITS-1:0]   final_remainder;
    logic [RADIUS_BITS-1:0] final_radius;
    logic [15:0]            final_phase;
    logic [2:0]             final_digits;
    logic                   final_distant;

    // Start from the configuration values so that an idle ring never
    // carries unknowns in simulation. Every column is loaded before use.
    // The widths start at 2^k, as for R = 0, so that a bit that is constant
    // in use also starts at its constant value and is not kept as a flop
    // (it would be merged across all rings).
    initial begin
        rest_radius = '0;
        rest_remainder = '0;
        rest_phase = '0;
        rest_distant = 1'b1;
        stage_remainder = '0;
        for (int i = 0; i < 6; i++)
            stage_width[i] = WIDTH_BITS'(1 << (5 - i));
        stage_phase = '0;
        stage_digits = '0;
        stage_distant = '1;
        final_remainder = '0;
        final_radius = '0;
        final_phase = '0;
        final_digits = '0;
        final_distant = 1'b1;
    end

    // Multiples 0 to 7 of kappa, rewritten in a loop of eight cycles. The
    // phase then takes d kappa in two additions instead of one per digit.
    // The loop needs 16 cycles after kappa changes, far less than the setup
    // of an event, and it takes no domain reset because every pass rebuilds
    // it. The sum restarts from 0 through its flop reset, which is cheaper
    // than 16 gates and adds one control set of 16 flops.
    logic [15:0] multiples [8];
    logic [2:0]  fill_index;
    logic [15:0] fill_value;

    initial begin
        fill_index = '0;
        fill_value = '0;
    end

    always_ff @(posedge clk) begin
        fill_index <= fill_index + 3'd1;
        fill_value <= fill_index == 3'd7 ? '0 : fill_value + kappa;
        multiples[fill_index] <= fill_value;
    end

    // s0: add the row step, start the width at 2R + 32
    always_ff @(posedge clk) begin
        stage_remainder[0] <= FIRST_BITS'(rest_remainder) + FIRST_BITS'(step);
        stage_width[0] <= {rest_radius, 1'b0} + WIDTH_BITS'(32);
        stage_phase[0] <= rest_phase;
        stage_digits[0] <= '0;
        stage_distant[0] <= rest_distant;
    end

    // digits 5 to 0, one per cycle

    for (genvar k = 5; k >= 0; k--) begin : digit
        localparam int IN_BITS = remainder_bits(k);
        localparam int OUT_BITS = remainder_bits(k - 1);
        localparam int S = 5 - k;

        logic [IN_BITS-1:0]  remainder_in;
        logic [IN_BITS-k:0]  difference;
        logic                accept;
        logic [OUT_BITS-1:0] remainder_out;
        // The last digit leaves W = 2 R, so its bit 0 is dropped.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [WIDTH_BITS-1:0] width_out;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [15:0]         phase_out;

        assign remainder_in = stage_remainder[S][IN_BITS-1:0];

        // try T = W << k against the running remainder, whose low k bits pass
        assign difference = {1'b0, remainder_in[IN_BITS-1:k]} - (IN_BITS - k + 1)'(stage_width[S]);
        assign accept = !difference[IN_BITS-k];

        if (k > 0) begin : split
            assign remainder_out = {accept ? difference[OUT_BITS-k-1:0] : remainder_in[OUT_BITS-1:k],
                                    remainder_in[k-1:0]};
        end else begin : whole
            assign remainder_out = accept ? difference[OUT_BITS-1:0] : remainder_in[OUT_BITS-1:0];
        end

        // keep W at 2 (R + d) + 2^k for the next digit, adding 3 or -1 at bit k - 1
        if (k > 1) begin : step_width
            logic [WIDTH_BITS-k:0] width_high;

            assign width_high = stage_width[S][WIDTH_BITS-1:k-1] + (accept ? (WIDTH_BITS - k + 1)'(3) : '1);
            assign width_out = {width_high, stage_width[S][k-2:0]};
        end else if (k == 1) begin : step_width_low
            assign width_out = stage_width[S] + (accept ? WIDTH_BITS'(3) : '1);
        end else begin : last_width
            assign width_out = stage_width[S] + (accept ? WIDTH_BITS'(1) : '1);
        end

        // add 8 d[5:3] kappa once digits 5 to 3 are known
        if (k == 2) begin : add_high
            assign phase_out = {stage_phase[S][15:3] + multiples[stage_digits[S][2:0]][12:0],
                                stage_phase[S][2:0]};
        end else begin : pass_phase
            assign phase_out = stage_phase[S];
        end

        if (k > 0) begin : to_next
            always_ff @(posedge clk) begin
                stage_remainder[S+1] <= FIRST_BITS'(remainder_out);
                stage_width[S+1] <= width_out;
                stage_phase[S+1] <= phase_out;
                stage_digits[S+1] <= {stage_digits[S][4:0], accept};
                stage_distant[S+1] <= stage_distant[S];
            end
        end else begin : to_final
            always_ff @(posedge clk) begin
                final_remainder <= remainder_out;
                final_radius <= width_out[WIDTH_BITS-1:1];
                final_phase <= phase_out;
                final_digits <= {stage_digits[S][1:0], accept};
                final_distant <= stage_distant[S];
            end
        end
    end

    // s7: close the row, or start a new column
    always_ff @(posedge clk) begin
        if (load_next) begin
            rest_radius <= start_radius;
            rest_remainder <= start_remainder;
            rest_phase <= start_phase;
            rest_distant <= start_distant;
        end else begin
            rest_radius <= final_radius;
            rest_remainder <= final_remainder;
            rest_phase <= final_phase + multiples[final_digits];
            rest_distant <= final_distant || final_radius[RADIUS_BITS-1];
        end
    end

endmodule
