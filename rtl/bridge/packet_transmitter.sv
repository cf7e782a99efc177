// Device packet transmitter

module packet_transmitter (
    input  logic             clk,
    input  logic             rst,

    // response from the register master
    input  logic             response_valid,
    input  logic [1:0]       response_length,
    input  logic [2:0][31:0] response_word,
    input  logic             response_cine,
    output logic             response_taken,

    // cine data words after a cine data header
    output logic             cine_start,
    input  logic             cine_valid,
    input  logic [31:0]      cine_data,
    input  logic             cine_last,
    output logic             cine_take,
    output logic             cine_done,
    input  logic             cine_busy,

    // frame packets from the output block
    input  logic             frame_valid,
    output logic             frame_ready,
    input  logic [31:0]      frame_data,
    input  logic             frame_start,

    // words to the bus
    output logic             tx_valid,
    output logic [31:0]      tx_data,
    output logic             tx_mark,
    input  logic             tx_take
);

    typedef enum logic [1:0] {IDLE, RESPONSE, FRAME, CINE} state_t;
    state_t state;

    logic [1:0] word_index;
    logic [1:0] header_index;
    logic in_pixels, last_word;
    logic [4:0] groups_left, size_groups;
    logic [9:0] size_rows;
    logic [10:0] words_left;

    // The bus loads its output register from a register of its own, so the
    // choice of the word runs a cycle ahead and never meets the bus flags.
    // A word moves into it only while it is empty, which still keeps up with
    // the bus, because the bus takes at most one word every two cycles.
    logic        offer_valid, offer_mark, load;
    logic [31:0] offer_data;

    assign load = offer_valid && !tx_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tx_valid <= 1'b0;
            tx_data <= '0;
            tx_mark <= 1'b0;
        end else if (load) begin
            tx_valid <= 1'b1;
            tx_data <= offer_data;
            tx_mark <= offer_mark;
        end else if (tx_take) begin
            tx_valid <= 1'b0;
        end
    end

    // pass response words or frame words, never both in one packet
    always_comb begin
        offer_valid = 1'b0;
        offer_data = frame_data;
        offer_mark = 1'b0;
        frame_ready = 1'b0;
        response_taken = 1'b0;
        cine_take = 1'b0;
        case (state)
            IDLE: begin
                // drop a word that does not start a packet
                frame_ready = frame_valid && !frame_start;
            end
            RESPONSE: begin
                offer_valid = 1'b1;
                offer_data = response_word[word_index];
                response_taken = load && (word_index == response_length - 1'b1);
            end
            CINE: begin
                offer_valid = cine_valid;
                offer_data = cine_data;
                cine_take = load;
            end
            default: begin
                offer_valid = frame_valid;
                offer_mark = last_word;
                frame_ready = load;
            end
        endcase
    end

    assign cine_start = response_taken && response_cine;
    assign cine_done = cine_take && cine_last;

    // find the end of the frame from its size word
    assign last_word = in_pixels ? (words_left == 11'd1 && groups_left == 5'd1)
                                 : (header_index == 2'd3 && (size_groups == '0 || size_rows == '0));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            word_index <= '0;
            header_index <= '0;
            in_pixels <= 1'b0;
            groups_left <= '0;
            size_groups <= '0;
            size_rows <= '0;
            words_left <= '0;
        end else begin
            case (state)
                // responses go first when both wait
                IDLE: begin
                    word_index <= '0;
                    header_index <= '0;
                    in_pixels <= 1'b0;
                    // A cine read holds frames back until its last packet is
                    // made, so a status packet of reason 3 follows its cine data.
                    if (response_valid)
                        state <= RESPONSE;
                    else if (frame_valid && frame_start && !cine_busy)
                        state <= FRAME;
                end

                RESPONSE: begin
                    if (load) begin
                        word_index <= word_index + 1'b1;
                        if (response_taken) begin
                            if (response_cine)
                                state <= CINE;
                            else
                                state <= IDLE;
                        end
                    end
                end

                CINE: begin
                    if (cine_take && cine_last)
                        state <= IDLE;
                end

                default: begin
                    if (load) begin
                        if (!in_pixels) begin
                            header_index <= header_index + 1'b1;
                            if (header_index == 2'd2) begin
                                size_groups <= frame_data[23:19];
                                size_rows <= frame_data[9:0];
                            end
                            if (header_index == 2'd3) begin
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
                        if (last_word)
                            state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
