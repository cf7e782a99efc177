// Word alignment in the capture clock

module capture_gearing (
    input  logic            sclk,
    input  logic            rst,
    input  logic [7:0][3:0] group,
    input  logic [3:0]      slip,

    output logic [95:0]     word,
    output logic            marker
);

    // take the slip only after two equal samples, so a multi-bit change
    // caught half way never selects a third position
    logic [3:0] slip_sync;
    logic [3:0] slip_last;
    logic [3:0] slip_used;

    sync_bits #(.WIDTH(4)) slip_crossing (
        .clk(sclk), .rst(rst), .d(slip), .q(slip_sync)
    );

    always_ff @(posedge sclk or posedge rst) begin
        if (rst) begin
            slip_last <= '0;
            slip_used <= '0;
        end else begin
            slip_last <= slip_sync;
            if (slip_sync == slip_last)
                slip_used <= slip_sync;
        end
    end

    // Realign each lane by the slip's bit offset, so that a word is always
    // the last three aligned nibbles. Slip s ends a word on bit s mod 4 of
    // the group that arrives in gear phase s / 4, one step of s moves the
    // boundary one bit later, and each word is registered on the first edge
    // that has its last bit.
    logic [1:0] gear_phase;
    logic [1:0] last_bit;
    logic [7:0][3:0] group_last;
    logic [7:0][3:0] nibble;
    logic [7:0][7:0] nibble_history;
    logic [7:0][7:0] history_next;
    logic [95:0] word_next;

    assign last_bit = slip_used[1:0];

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            nibble[lane] = 4'({group_last[lane], group[lane]} >> (2'd3 - last_bit));
            history_next[lane] = 8'({nibble_history[lane], nibble[lane]});
            word_next[12*lane +: 12] = {nibble_history[lane], nibble[lane]};
        end
    end

    always_ff @(posedge sclk or posedge rst) begin
        if (rst) begin
            gear_phase <= '0;
            group_last <= '0;
            nibble_history <= '0;
            word <= '0;
            marker <= 1'b0;
        end else begin
            gear_phase <= (gear_phase == 2'd2) ? 2'd0 : gear_phase + 2'd1;
            group_last <= group;

            nibble_history <= history_next;

            if (gear_phase == slip_used[3:2]) begin
                word <= word_next;
                marker <= ~marker;
            end
        end
    end

endmodule
