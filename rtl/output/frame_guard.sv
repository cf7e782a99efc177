// Whole-packet guard

module frame_guard (
    input  logic        clk,
    input  logic        rst,
    input  logic        source_reset,

    input  logic [32:0] fifo_head,
    input  logic        fifo_empty,
    output logic        fifo_pop,

    output logic        frame_valid,
    input  logic        frame_ready,
    output logic [31:0] frame_data,
    output logic        frame_start
);

    typedef enum logic [1:0] {IDLE, PASS, PAD} state_t;
    state_t state, state_next;

    logic [1:0] index;
    logic in_pixels;
    logic [4:0] groups_left, size_groups;
    logic [9:0] size_rows;
    logic [10:0] words_left;
    logic [15:0] frame_number;
    logic [2:0] quiet, quiet_next;
    logic pop_enable, produce, take, last_word;
    logic words_one, groups_one, size_empty;
    logic [31:0] word;

    // The pop comes straight from a flop, which the FIFO ignores while it is
    // empty, and the head word and empty flag are registered before any
    // choice is made, so a word popped in one cycle has landed in the next.
    logic [32:0] landed_word;
    logic landed, popped, empty_seen, room;

    assign fifo_pop = pop_enable;

    always_ff @(posedge clk)
        landed_word <= fifo_head;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            popped <= 1'b0;
            empty_seen <= 1'b1;
        end else begin
            popped <= pop_enable;
            empty_seen <= fifo_empty;
        end
    end

    assign landed = popped && !empty_seen;

    // Landed words pass a two-word buffer, so the ready of the bridge never
    // reaches the FIFO.
    logic [1:0] buffer_valid, buffer_valid_next;
    logic [32:0] buffer_word [2];

    assign take = frame_valid && frame_ready;

    // take landed words, or make zero words while padding
    // A word popped in the cycle in which the memory reset is first seen
    // lands after the change to padding and is still sent as data, as it was
    // taken before the padding began.
    always_comb begin
        word = landed_word[31:0];
        produce = 1'b0;
        case (state)
            IDLE:    produce = landed && landed_word[32];
            PASS:    produce = landed;
            default: begin
                produce = landed || !buffer_valid[1];
                if (!landed)
                    word = (index == 2'd1 && !in_pixels) ? {16'd0, frame_number} : '0;
            end
        endcase
    end

    // count the packet from its size word, NC / 8 groups of 2 NR words
    assign last_word = in_pixels ? (words_one && groups_one) : (index == 2'd3 && size_empty);

    always_comb begin
        state_next = state;
        if (produce && last_word)
            state_next = IDLE;
        else if (state == IDLE && produce)
            state_next = PASS;
        else if (state == PASS && source_reset)
            state_next = PAD;

        case ({produce, take})
            2'b10:   buffer_valid_next = {buffer_valid[0], 1'b1};
            2'b01:   buffer_valid_next = {1'b0, buffer_valid[1]};
            default: buffer_valid_next = buffer_valid;
        endcase
    end

    // Hold off reading while the memory side is in reset and for a few
    // cycles after, until the FIFO has certainly been emptied from both
    // sides, so no word of a truncated frame is taken after its padding.
    // Pop only while the buffered words, the landed word and the pop in
    // flight leave room for one more, which needs no FIFO signal.
    assign quiet_next = source_reset ? 3'd4 : (quiet != '0) ? quiet - 1'b1 : '0;
    assign room = !buffer_valid[1] && !(buffer_valid[0] && (landed || pop_enable))
                  && !(landed && pop_enable);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            quiet <= '0;
            pop_enable <= 1'b0;
        end else begin
            quiet <= quiet_next;
            pop_enable <= (quiet_next == '0) && (state_next != PAD) && room;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (landed && buffer_valid[1])
            $error("%m: frame_buffer_room failed, a word landed on a full buffer");
`endif

    // move the buffer
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            buffer_valid <= '0;
            buffer_word[0] <= '0;
            buffer_word[1] <= '0;
        end else begin
            buffer_valid <= buffer_valid_next;
            case ({produce, take})
                2'b10: buffer_word[buffer_valid[0]] <= {state == IDLE, word};
                2'b01: buffer_word[0] <= buffer_word[1];

                // a new word can only meet a pop while one word is held
                2'b11: buffer_word[0] <= {state == IDLE, word};
                default: ;
            endcase
        end
    end

    assign frame_valid = buffer_valid[0];
    assign frame_start = buffer_word[0][32];
    assign frame_data = buffer_word[0][31:0];

    // keep the frame number and size from the header
    always_ff @(posedge clk) begin
        if (produce && !last_word && !in_pixels) begin
            if (index == 2'd0)
                frame_number <= word[15:0];
            if (index == 2'd2) begin
                size_groups <= word[23:19];
                size_rows <= word[9:0];
                size_empty <= (word[23:19] == '0) || (word[9:0] == '0);
            end
        end
    end

    // step through header and pixels
    // The ends of a row and of the groups are kept as flags beside their
    // counters, so the last-word decision needs no wide compare.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            index <= '0;
            in_pixels <= 1'b0;
            groups_left <= '0;
            words_left <= '0;
            groups_one <= 1'b0;
            words_one <= 1'b0;
        end else begin
            state <= state_next;
            if (produce) begin
                if (last_word) begin
                    index <= '0;
                    in_pixels <= 1'b0;
                end else if (!in_pixels) begin
                    index <= index + 1'b1;
                    if (index == 2'd3) begin
                        in_pixels <= 1'b1;
                        groups_left <= size_groups;
                        groups_one <= (size_groups == 5'd1);
                        words_left <= {size_rows, 1'b0};
                        words_one <= 1'b0;
                    end
                end else if (!words_one) begin
                    words_left <= words_left - 1'b1;
                    words_one <= (words_left == 11'd2);
                end else begin
                    words_left <= {size_rows, 1'b0};
                    words_one <= 1'b0;
                    groups_left <= groups_left - 1'b1;
                    groups_one <= (groups_left == 5'd2);
                end
            end
        end
    end

endmodule
