// Image buffer states

// the drop toggle has a power-up value and is never reset
/* verilator lint_off PROCASSINIT */

module image_buffers (
    input  logic        clk,
    input  logic        rst,

    input  logic        frame_start,
    output logic [1:0]  start_buffer,
    input  logic        frame_done,
    input  logic        frame_abandon,
    input  logic [15:0] frame_number,
    input  logic [3:0]  frame_flags,
    input  logic [4:0]  frame_groups,
    input  logic [9:0]  frame_last_row,
    input  logic [17:0] frame_pixels,
    input  logic [13:0] frame_bursts,

    input  logic        output_idle,
    output logic        output_start,
    output logic [1:0]  output_buffer,
    output logic [15:0] output_frame,
    output logic [3:0]  output_flags,
    output logic [4:0]  output_groups,
    output logic [9:0]  output_last_row,
    output logic [17:0] output_pixels,
    output logic [13:0] output_bursts,
    input  logic        output_release,

    output logic [31:0] frame_count,
    output logic        frames_dropped_toggle = 1'b0
);

    typedef enum logic [1:0] {FREE, ACCUM, READY, OUTPUT} buffer_state_t;

    buffer_state_t state [3];
    logic [15:0]   stored_frame [3];
    logic [3:0]    stored_flags [3];
    logic [4:0]    stored_groups [3];
    logic [9:0]    stored_last_row [3];
    logic [17:0]   stored_pixels [3];
    logic [13:0]   stored_bursts [3];
    logic [1:0]    accum_buffer, reading_buffer;

    // ready queue, oldest finished frame at the head
    logic [1:0] queue [3];
    logic [1:0] queue_length;
    logic       queue_pop, queue_push;

    // choose the lowest free buffer, else drop the oldest finished frame
    logic any_free, drop;

    always_comb begin
        any_free = 1'b1;
        start_buffer = queue[0];
        if (state[0] == FREE)
            start_buffer = 2'd0;
        else if (state[1] == FREE)
            start_buffer = 2'd1;
        else if (state[2] == FREE)
            start_buffer = 2'd2;
        else
            any_free = 1'b0;
    end

    assign drop = frame_start && !any_free;

    // The accumulator wins a cycle in which both would take the head, so the
    // output then starts on the next finished frame one cycle later.
    assign output_start = output_idle && (queue_length != '0) && !frame_start;
    assign output_buffer = queue[0];
    assign output_frame = stored_frame[queue[0]];
    assign output_flags = stored_flags[queue[0]];
    assign output_groups = stored_groups[queue[0]];
    assign output_last_row = stored_last_row[queue[0]];
    assign output_pixels = stored_pixels[queue[0]];
    assign output_bursts = stored_bursts[queue[0]];

    assign queue_pop = drop || output_start;
    assign queue_push = frame_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int b = 0; b < 3; b++) begin
                state[b] <= FREE;
                queue[b] <= '0;
            end
            queue_length <= '0;
            accum_buffer <= '0;
            reading_buffer <= '0;
            frame_count <= '0;
        end else begin
            if (frame_start) begin
                state[start_buffer] <= ACCUM;
                accum_buffer <= start_buffer;
            end

            if (frame_abandon)
                state[accum_buffer] <= FREE;

            if (frame_done) begin
                state[accum_buffer] <= READY;
                frame_count <= frame_count + 1'b1;
            end

            if (output_start) begin
                state[queue[0]] <= OUTPUT;
                reading_buffer <= queue[0];
            end

            if (output_release)
                state[reading_buffer] <= FREE;

            // shift out the head and append at the tail
            if (queue_pop && queue_push) begin
                queue[0] <= queue[1];
                queue[1] <= queue[2];
                queue[queue_length - 2'd1] <= accum_buffer;
            end else if (queue_pop) begin
                queue[0] <= queue[1];
                queue[1] <= queue[2];
                queue_length <= queue_length - 1'b1;
            end else if (queue_push) begin
                queue[queue_length] <= accum_buffer;
                queue_length <= queue_length + 1'b1;
            end
        end
    end

    // keep the fields of every finished frame
    always_ff @(posedge clk) begin
        if (frame_done) begin
            stored_frame[accum_buffer] <= frame_number;
            stored_flags[accum_buffer] <= frame_flags;
            stored_groups[accum_buffer] <= frame_groups;
            stored_last_row[accum_buffer] <= frame_last_row;
            stored_pixels[accum_buffer] <= frame_pixels;
            stored_bursts[accum_buffer] <= frame_bursts;
        end
    end

    // A reset must not move the toggle, or the bridge counts a drop.
    always_ff @(posedge clk) begin
        if (drop && !rst)
            frames_dropped_toggle <= !frames_dropped_toggle;
    end

endmodule
