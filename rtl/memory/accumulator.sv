// Event accumulator

module accumulator (
    input  logic        clk,
    input  logic        rst,

    input  logic        word_valid,
    input  logic [47:0] word,
    input  logic [47:0] staged,
    input  logic        staged_valid,
    output logic        word_pop,

    output logic        frame_start,
    input  logic [1:0]  start_buffer,
    output logic        frame_done,
    output logic        frame_abandon,
    output logic [15:0] frame_number,
    output logic [3:0]  frame_flags,
    output logic [4:0]  frame_groups,
    output logic [9:0]  frame_last_row,
    output logic [17:0] frame_pixels,
    output logic [13:0] frame_bursts,

    output logic        write_request,
    output logic [20:0] write_burst,
    input  logic        write_taken,
    input  logic        write_pull,
    input  logic        write_pull_last,

    output logic        read_request,
    output logic [20:0] read_burst,
    input  logic        read_taken,
    input  logic        read_returned,
    input  logic        read_returned_last,

    output logic        side_pixel,
    output logic        side_pad,
    output logic        side_flush,
    output logic        side_half,
    output logic        side_last,
    output logic        side_add,
    output logic [11:0] side_i,
    output logic [11:0] side_q,
    output logic        side_push
);

    localparam int BUFFER_WORDS = 64;
    localparam int BURST_WORDS = 8;

    typedef enum logic [1:0] {IDLE, EVENT, BETWEEN, DRAIN} state_t;
    state_t state;

    // fields of the head word
    logic [3:0]  descriptor_event;
    logic        descriptor_last;
    logic [15:0] descriptor_frame;
    logic [3:0]  descriptor_flags;
    logic        pixel_last;
    logic [11:0] pixel_i, pixel_q;

    assign descriptor_event = word[46:43];
    assign descriptor_last = word[42];
    assign descriptor_frame = word[41:26];
    assign descriptor_flags = word[25:22];
    assign pixel_last = word[46];
    assign pixel_i = word[23:12];
    assign pixel_q = word[11:0];

    // frame and event
    logic [1:0]  buffer;
    logic [3:0]  event_index;
    logic        event_zero;
    logic        last_event;
    logic        completing;
    logic        reading;
    logic [17:0] pixel_count;
    logic [17:0] pixels;
    logic [13:0] bursts;
    logic [17:0] remaining;
    logic        at_final;

    // The prefetch and write-back FIFOs sit in the two sides. These counts
    // follow them from the decisions made here, with the stream delays of
    // the sides in cycles.
    localparam int OPERATION_DELAY = 2;
    localparam int PUSH_DELAY = 2;
    localparam int HEAD_DELAY = 4;
    localparam int ARRIVAL_DELAY = PUSH_DELAY + HEAD_DELAY - OPERATION_DELAY - 1;

    logic        prefetch_push, prefetch_pop, prefetch_valid, flush;
    logic [6:0]  prefetch_words;
    logic [ARRIVAL_DELAY-1:0] arrivals;
    logic        writeback_push, writeback_push_held;
    logic [6:0]  writeback_count;

    // read and write generators
    logic [13:0] read_next, write_next;
    logic [6:0]  prefetch_committed;
    logic [3:0]  reads_in_flight, writes_in_flight, bursts_ready;

    assign read_burst = {6'd0, buffer, read_next[12:0]};
    assign write_burst = {6'd0, buffer, write_next[12:0]};

    // adder pipeline and padding
    logic        stage_valid, stage_half, stage_last;
    logic [2:0]  burst_words;
    logic        padding;
    logic        writes_clear;

    // judge the head word
    logic take_pixel, take_descriptor, discard, abandon, pixel_room;
    logic writeback_room;
    logic [17:0] count_plus;

    // Decode the staged word in the cycle before it reaches the head,
    // against every count, event and final flag it can meet there. The
    // take decision then starts from registers and only selects.
    logic        starts_frame, continues_frame, pixel_fits, staged_moves;
    logic        staged_pixel, staged_plus, staged_zero, staged_same;
    logic        staged_final_plus, staged_final_first, staged_final_same;
    logic        staged_starts, staged_follows_head, staged_follows_event;

    assign staged_moves = staged_valid && (word_pop || !word_valid);
    assign staged_pixel = !staged[47];
    assign staged_plus = (staged[45:29] == count_plus[16:0]) && !count_plus[17];
    assign staged_zero = (staged[45:29] == 17'd0);
    assign staged_same = (staged[45:29] == pixel_count[16:0]) && !pixel_count[17];
    assign staged_final_plus = staged[46] == (remaining == 18'd2);
    assign staged_final_first = staged[46] == (pixels == 18'd1);
    assign staged_final_same = staged[46] == at_final;
    assign staged_starts = staged[47] && (staged[46:43] == 4'd0);
    assign staged_follows_head = staged[47] && (staged[46:43] == descriptor_event + 1'b1)
                                 && (descriptor_event != 4'hF)
                                 && (staged[41:26] == ((state == IDLE) ? descriptor_frame : frame_number));
    assign staged_follows_event = staged[47] && (staged[46:43] == event_index + 1'b1)
                                  && (event_index != 4'hF) && (staged[41:26] == frame_number);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pixel_fits <= 1'b0;
            starts_frame <= 1'b0;
            continues_frame <= 1'b0;
            count_plus <= 18'd1;
            writeback_room <= 1'b0;
        end else begin
            writeback_room <= (writeback_count <= 7'(BUFFER_WORDS - 8));
            count_plus <= take_descriptor ? 18'd1 : (take_pixel ? count_plus + 1'b1 : count_plus);
            if (staged_moves) begin
                if (take_pixel)
                    pixel_fits <= staged_pixel && staged_plus && (event_zero || staged_final_plus);
                else if (take_descriptor)
                    pixel_fits <= staged_pixel && staged_zero
                                  && (descriptor_event == '0 || staged_final_first);
                else
                    pixel_fits <= staged_pixel && staged_same && (event_zero || staged_final_same);
                starts_frame <= staged_starts;
                continues_frame <= take_descriptor ? staged_follows_head : staged_follows_event;
            end
        end
    end

    assign pixel_room = writeback_room && (event_zero || prefetch_valid);

    always_comb begin
        take_pixel = 1'b0;
        take_descriptor = 1'b0;
        discard = 1'b0;
        abandon = 1'b0;
        if (word_valid) begin
            case (state)
                IDLE:
                    if (starts_frame)
                        take_descriptor = writes_clear && !completing;
                    else
                        discard = 1'b1;
                EVENT:
                    if (!pixel_fits)
                        abandon = 1'b1;
                    else
                        take_pixel = pixel_room;
                BETWEEN:
                    if (!continues_frame)
                        abandon = 1'b1;
                    else
                        take_descriptor = writes_clear;
                default: ;
            endcase
        end
    end

    // The requests are registered and drop for the cycle after a capture is
    // reported, which is before the arbiter looks at them again.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_request <= 1'b0;
            write_request <= 1'b0;
        end else begin
            read_request <= reading && (state != DRAIN) && !abandon && !read_taken
                            && (read_next != bursts)
                            && (prefetch_committed <= 7'(BUFFER_WORDS - BURST_WORDS));
            write_request <= (state != DRAIN) && !abandon && !write_taken
                             && (bursts_ready != '0);
        end
    end

    // Registered, and held low after anything that would end the clear state,
    // so it is never true a cycle too early.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            writes_clear <= 1'b0;
        else
            writes_clear <= !stage_valid && !padding && !take_pixel
                            && !writeback_push_held && (writeback_count == '0) && (bursts_ready == '0)
                            && (writes_in_flight == '0) && (reads_in_flight == '0)
                            && !read_taken && !write_taken;
    end

    assign word_pop = take_pixel || take_descriptor || discard;

    // report frame events a cycle late, in the order they happened
    logic finishing;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_start <= 1'b0;
            frame_abandon <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            frame_start <= take_descriptor && (state == IDLE);
            frame_abandon <= abandon;
            frame_done <= finishing;
        end
    end

    // A capture of the request still raised when the frame was abandoned is
    // reported one cycle later, so the drain waits until it has been counted.
    logic       drain_done;
    logic [1:0] drain_age;

    assign drain_done = (state == DRAIN) && (drain_age == 2'd2) && !stage_valid && !writeback_push_held
                        && (reads_in_flight == '0) && (writes_in_flight == '0);
    assign flush = drain_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            drain_age <= '0;
        else if (state != DRAIN)
            drain_age <= '0;
        else if (drain_age != 2'd2)
            drain_age <= drain_age + 1'b1;
    end

    // step the stream state
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            buffer <= '0;
            event_index <= '0;
            event_zero <= 1'b1;
            last_event <= 1'b0;
            completing <= 1'b0;
            reading <= 1'b0;
            pixel_count <= '0;
            pixels <= '0;
            bursts <= '0;
            remaining <= '0;
            at_final <= 1'b0;
            frame_number <= '0;
            frame_flags <= '0;
            frame_groups <= '0;
            frame_last_row <= '0;
        end else begin
            if (take_descriptor) begin
                state <= EVENT;
                remaining <= pixels;
                at_final <= (pixels == 18'd1);
                event_index <= descriptor_event;
                event_zero <= (descriptor_event == '0);
                last_event <= descriptor_last;
                pixel_count <= '0;
                reading <= (descriptor_event != '0);
                if (state == IDLE) begin
                    frame_number <= descriptor_frame;
                    frame_groups <= word[20:16];
                    frame_last_row <= word[9:0];
                    frame_flags <= descriptor_flags;
                end else begin
                    frame_flags <= frame_flags | descriptor_flags;
                end
            end

            if (take_pixel) begin
                pixel_count <= count_plus;
                remaining <= remaining - 1'b1;
                at_final <= (remaining == 18'd2);
                if (event_zero && pixel_last) begin
                    pixels <= count_plus;
                    bursts <= 14'((pixel_count + 18'd16) >> 4);
                end
                if (pixel_last) begin
                    if (last_event)
                        state <= IDLE;
                    else
                        state <= BETWEEN;
                    completing <= last_event;
                    reading <= 1'b0;
                end
            end

            if (abandon) begin
                state <= DRAIN;
                reading <= 1'b0;
            end

            if (drain_done)
                state <= IDLE;

            if (finishing)
                completing <= 1'b0;

            if (frame_start)
                buffer <= start_buffer;
        end
    end

    assign finishing = completing && writes_clear;
    assign frame_pixels = pixels;
    assign frame_bursts = bursts;

    // keep the prefetch stream away from a drained frame
    assign prefetch_push = read_returned && (state != DRAIN);

    // add one pixel per cycle
    logic pad_step;

    assign pad_step = padding && (state != DRAIN) && (event_zero || prefetch_valid);

    // fill the last burst of the event with zero words
    logic padding_next;

    always_comb begin
        padding_next = padding;
        if (stage_valid && stage_last)
            padding_next = (burst_words != 3'(BURST_WORDS - 1));
        else if (pad_step && burst_words == 3'(BURST_WORDS - 1))
            padding_next = 1'b0;
        if (drain_done)
            padding_next = 1'b0;
    end

    // Decide a cycle ahead whether a taken pixel or a padding step pops the
    // prefetch head, so the pop only adds the valid and take terms. A pop
    // needs a later event, which implies a valid prefetch head.
    logic in_event, pixel_pops, pad_pops;
    logic next_pixel_last, pixel_pops_next;

    // The head of the next cycle is the staged word unless the head stays.
    assign next_pixel_last = (word_valid && !word_pop) ? pixel_last : staged[46];

    // Only the EVENT state takes pixels, so pixel_pops is formed for it
    // alone. A descriptor starts the count at 0, a pixel steps it by one,
    // and the other cases keep it.
    always_comb begin
        if (state != EVENT)
            pixel_pops_next = (descriptor_event != '0) && staged[46];
        else if (take_pixel)
            pixel_pops_next = !event_zero && (count_plus[0] || staged[46]);
        else
            pixel_pops_next = !event_zero && (pixel_count[0] || next_pixel_last);
    end

    // Padding never meets a descriptor, because writes_clear is low while
    // padding, so the event stays the same. A drain clears padding.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_event <= 1'b0;
            pixel_pops <= 1'b0;
            pad_pops <= 1'b0;
        end else begin
            in_event <= (state == EVENT) ? !abandon && !(take_pixel && pixel_last) : take_descriptor;
            pixel_pops <= pixel_pops_next;
            pad_pops <= padding_next && (state != DRAIN) && !abandon && !event_zero;
        end
    end

    assign prefetch_pop = prefetch_valid
                          && ((word_valid && in_event && pixel_fits && writeback_room && pixel_pops) || pad_pops);

`ifndef SYNTHESIS
    // check the registered pop terms against the terms they replace
    always @(posedge clk) begin
        if (!rst && in_event != (state == EVENT))
            $error("%m: prefetch_pop_matches failed, in_event %0d in state %0d", in_event, state);
        if (!rst && state == EVENT && word_valid
            && pixel_pops != (!event_zero && (pixel_count[0] || pixel_last)))
            $error("%m: prefetch_pop_matches failed, pixel_pops %0d against event_zero %0d, count %0d, last %0d",
                   pixel_pops, event_zero, pixel_count[0], pixel_last);
        if (!rst && pad_pops != (padding && (state != DRAIN) && !event_zero))
            $error("%m: prefetch_pop_matches failed, pad_pops %0d against padding %0d, state %0d, event_zero %0d",
                   pad_pops, padding, state, event_zero);
        if (!rst && prefetch_pop != ((take_pixel && !event_zero && (pixel_count[0] || pixel_last))
                                     || (pad_step && !event_zero)))
            $error("%m: prefetch_pop_matches failed, prefetch_pop %0d", prefetch_pop);
    end
`endif

    // Count a word when it would enter the write-back FIFO with one datapath.
    // The sides push the same word two cycles later.
    assign writeback_push = (stage_valid && (stage_half || stage_last)) || pad_step;

    always_ff @(posedge clk) begin
        if (take_pixel) begin
            stage_half <= pixel_count[0];
            stage_last <= pixel_last;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            writeback_push_held <= 1'b0;
        else
            writeback_push_held <= writeback_push;
    end

    // operations for the sides
    assign side_pixel = take_pixel;
    assign side_pad = pad_step;
    assign side_flush = flush;
    assign side_half = pixel_count[0];
    assign side_last = pixel_last;
    assign side_add = !event_zero;
    assign side_i = pixel_i;
    assign side_q = pixel_q;
    assign side_push = prefetch_push;

    // A returned word reaches the head of a side FIFO PUSH_DELAY + HEAD_DELAY
    // cycles after its return, and an operation decided here reaches the
    // side OPERATION_DELAY cycles later. The count register takes one more.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            arrivals <= '0;
            prefetch_words <= '0;
            writeback_count <= '0;
        end else if (flush) begin
            arrivals <= '0;
            prefetch_words <= '0;
            writeback_count <= '0;
        end else begin
            arrivals <= {arrivals[ARRIVAL_DELAY-2:0], prefetch_push};
            prefetch_words <= prefetch_words + (arrivals[ARRIVAL_DELAY-1] ? 7'd1 : 7'd0)
                              - (prefetch_pop ? 7'd1 : 7'd0);
            writeback_count <= writeback_count + (writeback_push_held ? 7'd1 : 7'd0)
                               - (write_pull ? 7'd1 : 7'd0);
        end
    end

    assign prefetch_valid = (prefetch_words != '0);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid <= 1'b0;
            burst_words <= '0;
            padding <= 1'b0;
        end else begin
            stage_valid <= take_pixel;

            if (writeback_push)
                burst_words <= burst_words + 1'b1;

            padding <= padding_next;

            if (take_descriptor)
                burst_words <= '0;

            if (drain_done) begin
                stage_valid <= 1'b0;
                burst_words <= '0;
            end
        end
    end

    // count bursts, reservations and commands in flight
    logic burst_complete;
    logic [6:0] committed_grown;

    assign committed_grown = prefetch_committed + (read_taken ? 7'(BURST_WORDS) : 7'd0);

    assign burst_complete = writeback_push && (burst_words == 3'(BURST_WORDS - 1));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_next <= '0;
            write_next <= '0;
            prefetch_committed <= '0;
            reads_in_flight <= '0;
            writes_in_flight <= '0;
            bursts_ready <= '0;
        end else begin
            if (take_descriptor) begin
                read_next <= '0;
                write_next <= '0;
            end
            if (read_taken)
                read_next <= read_next + 1'b1;
            if (write_taken)
                write_next <= write_next + 1'b1;

            // the pop selects between two sums formed off its path
            prefetch_committed <= prefetch_pop ? committed_grown - 1'b1 : committed_grown;
            reads_in_flight <= reads_in_flight + (read_taken ? 4'd1 : 4'd0)
                               - (read_returned_last ? 4'd1 : 4'd0);
            writes_in_flight <= writes_in_flight + (write_taken ? 4'd1 : 4'd0)
                                - (write_pull_last ? 4'd1 : 4'd0);
            bursts_ready <= bursts_ready + (burst_complete ? 4'd1 : 4'd0)
                            - (write_taken ? 4'd1 : 4'd0);

            if (drain_done) begin
                prefetch_committed <= '0;
                bursts_ready <= '0;
            end
        end
    end

    // word fields that this unit ignores
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = &{1'b0, word[47], staged[25:0]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
