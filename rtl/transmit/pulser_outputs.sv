// Pulser fire timing

module pulser_outputs (
    input  logic        clk,
    input  logic        rst,
    input  logic        pulser_force_off,

    input  logic [11:0] delay_word,
    input  logic [4:0]  delay_slot,
    input  logic        delay_valid,
    input  logic        launch,

    output logic [63:0] pulser_ctrl
);

    // Channels are grouped by the pin columns of the top edge (pins.csv):
    // 0 to 9, 10 to 18 and 19 to 27 in bank 0, 28 to 31 in bank 1. Each
    // group has its own copies of the table word, the write slot, the timer
    // and the clear, placed near its pins.
    localparam int GROUPS = 4;

    function automatic int group_of(int ch);
        if (ch < 10)
            return 0;
        if (ch < 19)
            return 1;
        if (ch < 28)
            return 2;
        return 3;
    endfunction

    // Force-off and reset clear everything below at once. The clear is
    // released on the third transmit edge, so the output registers leave it
    // on a clock edge and stay cleared while the clock is stopped. Copy
    // GROUPS clears the timer, the others their group.
    logic [GROUPS:0] clear;

    transmit_reset_tree #(.STAGES(2), .COPIES(GROUPS + 1)) clear_sync (
        .clk(clk),
        .async_rst(pulser_force_off || rst),
        .rst(clear)
    );

    // count from the launch and park at 8,191
    // The park is flagged one count ahead, which keeps the increment chain
    // out of the timer's clock enable.
    logic [12:0] timer;
    logic        timer_parked;

    always_ff @(posedge clk or posedge clear[GROUPS]) begin
        if (clear[GROUPS]) begin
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

    // copy the shared state per group
    // Every copy is one register stage behind its source, so a group sees
    // the timer one cycle late and the table word three cycles after its
    // read. The copies carry the same logic and must stay apart.
    logic [GROUPS-1:0][12:0] group_timer;
    logic [GROUPS-1:0][11:0] group_word;
    logic [GROUPS-1:0][4:0]  group_slot;
    logic [GROUPS-1:0]       group_valid;

    for (genvar g = 0; g < GROUPS; g++) begin : group
        (* keep *) logic [12:0] timer_copy;
        (* keep *) logic [11:0] word_copy;
        (* keep *) logic [4:0]  slot_copy;
        (* keep *) logic        valid_copy;

        (* keep *)
        always_ff @(posedge clk or posedge clear[g]) begin
            if (clear[g])
                timer_copy <= '1;
            else
                timer_copy <= timer;
        end

        (* keep *)
        always_ff @(posedge clk) begin
            word_copy <= delay_word;
            slot_copy <= delay_slot;
            valid_copy <= delay_valid;
        end

        assign group_timer[g] = timer_copy;
        assign group_word[g] = word_copy;
        assign group_slot[g] = slot_copy;
        assign group_valid[g] = valid_copy;
    end

    // Each channel is positive while the timer is 0 to 15 cycles past its
    // delay and negative while it is 16 to 31 past. A timer below the delay
    // wraps to 4,097 or more, and the parked timer (8,191) is 4,096 or more
    // past any delay, so both are out of range. The range check is split
    // over two edges to keep the subtraction apart from the wide compare.
    for (genvar ch = 0; ch < 32; ch++) begin : channel
        localparam int G = group_of(ch);

        // Store the word of this slot through a registered select. An event
        // fires only after all 32 delays have been stored, so the shadow
        // needs no reset.
        logic        shadow_write;
        logic [11:0] shadow;

        always_ff @(posedge clk) begin
            shadow_write <= group_valid[G] && group_slot[G] == 5'(ch);
            if (shadow_write)
                shadow <= group_word[G];
        end

        // only the borrow of the low four bits matters
        /* verilator lint_off UNUSEDSIGNAL */
        logic [12:0] offset;
        /* verilator lint_on UNUSEDSIGNAL */

        assign offset = group_timer[G] - {1'b0, shadow};

        logic offset_high_zero;
        logic offset_middle_zero;
        logic offset_second_half;
        logic drive_positive;
        logic drive_negative;

        always_ff @(posedge clk or posedge clear[G]) begin
            if (clear[G]) begin
                offset_high_zero <= 1'b0;
                offset_middle_zero <= 1'b0;
                offset_second_half <= 1'b0;
                drive_positive <= 1'b0;
                drive_negative <= 1'b0;
            end else begin
                offset_high_zero <= offset[12:9] == '0;
                offset_middle_zero <= offset[8:5] == '0;
                offset_second_half <= offset[4];
                drive_positive <= offset_high_zero && offset_middle_zero && !offset_second_half;
                drive_negative <= offset_high_zero && offset_middle_zero && offset_second_half;
            end
        end

        // The output registers must be fed straight from a flop with an
        // asynchronous clear, or nextpnr leaves them in the fabric (with the
        // attribute it stops with an error instead).
        (* syn_useioff = 1 *) logic [1:0] output_register;

        always_ff @(posedge clk or posedge clear[G]) begin
            if (clear[G])
                output_register <= '0;
            else
                output_register <= {drive_negative, drive_positive};
        end

        assign pulser_ctrl[2 * ch +: 2] = output_register;
    end

endmodule
