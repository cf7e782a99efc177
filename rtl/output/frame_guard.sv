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
    logic [31:0] word;

    // Words pass a two-word buffer, and the FIFO is popped only on a
    // registered enable, so the ready of the bridge never reaches the FIFO.
    logic [1:0] buffer_valid, buffer_valid_next;
    logic [32:0] buffer_word [2];

    assign fifo_pop = !fifo_empty && pop_enable;
    assign take = frame_valid && frame_ready;

    // take FIFO words, or make zero words while padding
    always_comb begin
        word = fifo_head[31:0];
        produce = 1'b0;
        case (state)
            IDLE:    produce = fifo_pop && fifo_head[32];
            PASS:    produce = fifo_pop;
            default: begin
                produce = !buffer_valid[1];
                word = (index == 2'd1 && !in_pixels) ? {16'd0, frame_number} : '0;
            end
        endcase
    end

    // count the packet from its size word, NC / 8 groups of 2 NR words
    assign last_word = in_pixels ? (words_left == 11'd1 && groups_left == 5'd1)
                                 : (index == 2'd3 && (size_groups == '0 || size_rows == '0));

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
    assign quiet_next = source_reset ? 3'd4 : (quiet != '0) ? quiet - 1'b1 : '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            quiet <= '0;
            pop_enable <= 1'b0;
        end else begin
            quiet <= quiet_next;
            pop_enable <= (quiet_next == '0) && (state_next != PAD) && !buffer_valid_next[1];
        end
    end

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
            end
        end
    end

    // step through header and pixels
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            index <= '0;
            in_pixels <= 1'b0;
            groups_left <= '0;
            words_left <= '0;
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
                        words_left <= {size_rows, 1'b0};
                    end
                end else if (words_left != 11'd1) begin
                    words_left <= words_left - 1'b1;
                end else begin
                    words_left <= {size_rows, 1'b0};
                    groups_left <= groups_left - 1'b1;
                end
            end
        end
    end

endmodule
