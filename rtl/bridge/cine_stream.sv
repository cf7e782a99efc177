// Cine data words

module cine_stream (
    input  logic        clk,
    input  logic        rst,

    input  logic        busy,
    input  logic        accepted,
    input  logic        start,
    input  logic        memory_reset,
    output logic        cut,

    // cine data FIFO, read side
    input  logic        fifo_empty,
    input  logic [63:0] fifo_head,
    output logic        fifo_pop,

    // packet words after the header
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic        word_last,
    input  logic        word_take
);

    localparam logic [15:0] PACKET_WORDS = 16'd32776;

    logic [15:0] words_left;
    logic        high_half, pop_enable;

    // The FIFO sits in the memory block across the die. Its pop comes
    // straight from a flop, which the FIFO ignores while it is empty, and its
    // head word and empty flag are registered before any choice is made, so
    // a word popped in one cycle is known to have landed in the next.
    logic [63:0] landed_word;
    logic        landed, popped, empty_seen;

    assign fifo_pop = pop_enable;

    always_ff @(posedge clk)
        landed_word <= fifo_head;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            popped <= 1'b0;
            empty_seen <= 1'b1;
        end else begin
            popped <= pop_enable && busy;
            empty_seen <= fifo_empty;
        end
    end

    assign landed = popped && !empty_seen;

    // Landed words pass a two-word buffer. The pop enable is decided a cycle
    // ahead from registers only, counting the buffered words, the landed word
    // and the pop in flight, so the buffer never overflows.
    logic [1:0]  buffer_valid, buffer_valid_next;
    logic [63:0] buffer_word [2];
    logic        drain, room;

    assign drain = word_take && !cut && high_half;
    assign room = !buffer_valid[1] && !(buffer_valid[0] && (landed || pop_enable))
                  && !(landed && pop_enable);

    always_comb begin
        case ({landed, drain})
            2'b10:   buffer_valid_next = {buffer_valid[0], 1'b1};
            2'b01:   buffer_valid_next = {1'b0, buffer_valid[1]};
            default: buffer_valid_next = buffer_valid;
        endcase
    end

    // Words left over from a read that the bridge gave up on are dropped
    // while no cine read is being served.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            pop_enable <= 1'b0;
        else
            pop_enable <= !busy || (!cut && !(accepted && memory_reset) && room);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            buffer_valid <= '0;
            buffer_word[0] <= '0;
            buffer_word[1] <= '0;
        end else begin
            buffer_valid <= busy ? buffer_valid_next : '0;
            case ({landed, drain})
                2'b10: buffer_word[buffer_valid[0]] <= landed_word;
                2'b01: buffer_word[0] <= buffer_word[1];
                2'b11: begin
                    if (buffer_valid[1])
                        buffer_word[0] <= buffer_word[1];
                    buffer_word[buffer_valid[1]] <= landed_word;
                end
                default: ;
            endcase
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (busy && landed && buffer_valid[1] && !drain)
            $error("%m: cine_buffer_room failed, a word landed on a full buffer");
`endif

    // low half first, and zero words once a memory reset has cut the read
    assign word_valid = cut || buffer_valid[0];
    assign word_data = cut ? '0 : high_half ? buffer_word[0][63:32] : buffer_word[0][31:0];
    assign word_last = (words_left == 16'd1);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cut <= 1'b0;
            high_half <= 1'b0;
            words_left <= '0;
        end else begin
            if (!accepted)
                cut <= 1'b0;
            else if (memory_reset)
                cut <= 1'b1;

            if (start) begin
                words_left <= PACKET_WORDS;
                high_half <= 1'b0;
            end else if (word_take) begin
                words_left <= words_left - 1'b1;
                high_half <= !high_half;
            end
        end
    end

endmodule
