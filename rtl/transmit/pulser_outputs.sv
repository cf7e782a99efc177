// Pulser fire timing

module pulser_outputs (
    input  logic              clk,
    input  logic              rst,
    input  logic              pulser_force_off,

    input  logic [31:0][11:0] delay,
    input  logic              launch,

    output logic [63:0]       pulser_ctrl
);

    logic pulser_clear;

    // Force-off and reset clear everything below at once, and the clear is
    // released only on the second transmit edge, so the output registers
    // leave it on a clock edge and stay cleared while the clock is stopped.
    reset_sync #(.STAGES(2)) clear_sync (
        .clk(clk),
        .async_rst(pulser_force_off || rst),
        .rst(pulser_clear)
    );

    // count from the launch and park at 8,191
    // The park is flagged one count ahead, which keeps the increment chain
    // out of the timer's clock enable.
    logic [12:0] timer;
    logic        timer_parked;

    always_ff @(posedge clk or posedge pulser_clear) begin
        if (pulser_clear) begin
            timer <= '1;
            timer_parked <= 1'b1;
        end else if (launch) begin
            timer <= '0;
            timer_parked <= 1'b0;
        end else if (!timer_parked) begin
            timer <= timer + 1'b1;
            timer_parked <= timer == 13'h1FFE;
        end
    end

    // Each channel is positive while the timer is 0 to 15 cycles past its
    // delay and negative while it is 16 to 31 past. A timer below the delay
    // wraps to 4,097 or more, and the parked timer (8,191) is 4,096 or more
    // past any delay, so both are out of range. The range check is split
    // over two edges to keep the subtraction apart from the wide compare.
    logic [31:0] offset_high_zero;
    logic [31:0] offset_middle_zero;
    logic [31:0] offset_second_half;
    logic [31:0] drive_positive;
    logic [31:0] drive_negative;

    for (genvar ch = 0; ch < 32; ch++) begin : channel
        // only the borrow of the low four bits matters
        /* verilator lint_off UNUSEDSIGNAL */
        logic [12:0] offset;
        /* verilator lint_on UNUSEDSIGNAL */

        assign offset = timer - {1'b0, delay[ch]};

        always_ff @(posedge clk or posedge pulser_clear) begin
            if (pulser_clear) begin
                offset_high_zero[ch] <= 1'b0;
                offset_middle_zero[ch] <= 1'b0;
                offset_second_half[ch] <= 1'b0;
                drive_positive[ch] <= 1'b0;
                drive_negative[ch] <= 1'b0;
            end else begin
                offset_high_zero[ch] <= offset[12:9] == '0;
                offset_middle_zero[ch] <= offset[8:5] == '0;
                offset_second_half[ch] <= offset[4];
                drive_positive[ch] <= offset_high_zero[ch] && offset_middle_zero[ch] && !offset_second_half[ch];
                drive_negative[ch] <= offset_high_zero[ch] && offset_middle_zero[ch] && offset_second_half[ch];
            end
        end
    end

    // The output registers must be fed straight from a flop with an
    // asynchronous clear, or nextpnr leaves them in the fabric (with the
    // attribute it stops with an error instead).
    (* syn_useioff = 1 *) logic [63:0] output_register;

    always_ff @(posedge clk or posedge pulser_clear) begin
        if (pulser_clear) begin
            output_register <= '0;
        end else begin
            for (int ch = 0; ch < 32; ch++) begin
                output_register[2 * ch] <= drive_positive[ch];
                output_register[2 * ch + 1] <= drive_negative[ch];
            end
        end
    end

    assign pulser_ctrl = output_register;

endmodule
