// Finished frame read-out

module output_reader (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,

    output logic        idle,
    input  logic        start,
    input  logic [1:0]  start_buffer,
    input  logic [15:0] start_frame,
    input  logic [3:0]  start_flags,
    input  logic [4:0]  start_groups,
    input  logic [9:0]  start_last_row,
    input  logic [17:0] start_pixels,
    input  logic [13:0] start_bursts,
    output logic        release_buffer,

    output logic        read_request,
    output logic [20:0] read_burst,
    input  logic        read_taken,
    input  logic        read_returned,
    input  logic [63:0] read_data,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    output logic        out_first,
    output logic        out_last,
    output logic [15:0] out_frame,
    output logic [3:0]  out_flags,
    output logic [4:0]  out_groups,
    output logic [9:0]  out_last_row
);

    localparam int BUFFER_WORDS = 64;
    localparam int BURST_WORDS = 8;

    logic        active;
    logic [1:0]  buffer;
    logic [17:0] pixels;
    logic [13:0] bursts;
    logic [13:0] read_next;
    logic [6:0]  committed;
    logic [17:0] pixel_next;
    logic        at_last;
    logic        last_burst;
    logic [16:0] words_left;
    logic [6:0]  committed_grown;

    assign committed_grown = committed + (read_taken ? 7'(BURST_WORDS) : 7'd0);

    // read data wait here until the stream takes them
    logic        fifo_pop, fifo_valid;
    logic [63:0] fifo_head, fifo_staged;
    logic        fifo_staged_valid;
    logic [6:0]  fifo_count;

    memory_fifo #(.WIDTH(64), .DEPTH_LOG2(6), .HEAD_IN_RAM(1'b1)) words (
        .clk, .rst, .flush(1'b0),
        .push(read_returned), .push_data(read_data),
        .pop(fifo_pop), .head(fifo_head), .head_valid(fifo_valid),
        .staged(fifo_staged), .staged_valid(fifo_staged_valid), .count(fifo_count)
    );

    assign read_burst = {6'd0, buffer, read_next[12:0]};
    assign release_buffer = read_taken && last_burst;

    // Compare for the last burst when the read counter moves, so the
    // release takes one gate after the capture.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            last_burst <= 1'b0;
        else if (read_taken)
            last_burst <= (read_next + 14'd2 == bursts);
        else if (start)
            last_burst <= (start_bursts == 14'd1);
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && active && last_burst != (read_next == bursts - 1'b1))
            $error("%m: last_burst_matches failed, read %0d of %0d bursts", read_next, bursts);
`endif
    assign idle = enable && !active && !out_valid;

    // send pixels, then drop the padding words of the last burst
    logic sending, load, word_done;

    assign load = active && fifo_valid && (!out_valid || out_ready);
    assign word_done = !sending || pixel_next[0] || at_last;
    assign fifo_pop = load && word_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            active <= 1'b0;
            read_request <= 1'b0;
            read_next <= '0;
            committed <= '0;
            pixel_next <= '0;
            at_last <= 1'b0;
            sending <= 1'b0;
            words_left <= '0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
                read_next <= '0;
                pixel_next <= '0;
                at_last <= (start_pixels == 18'd1);
                sending <= 1'b1;
                words_left <= {start_bursts, 3'b000};
            end

            if (read_taken)
                read_next <= read_next + 1'b1;

            // registered request, dropped for the cycle after a capture
            read_request <= active && !read_taken && (read_next != bursts)
                            && (committed <= 7'(BUFFER_WORDS - BURST_WORDS));

            committed <= fifo_pop ? committed_grown - 1'b1 : committed_grown;

            if (out_valid && out_ready)
                out_valid <= 1'b0;

            if (load && sending) begin
                out_valid <= 1'b1;
                out_first <= (pixel_next == '0);
                out_last <= at_last;
                if (at_last)
                    sending <= 1'b0;
                pixel_next <= pixel_next + 1'b1;
                at_last <= (pixel_next + 18'd2 == pixels);
            end

            if (fifo_pop) begin
                words_left <= words_left - 1'b1;
                if (words_left == 17'd1)
                    active <= 1'b0;
            end
        end
    end

    // take the frame fields at the start and the data with each pixel
    always_ff @(posedge clk) begin
        if (start) begin
            buffer <= start_buffer;
            pixels <= start_pixels;
            bursts <= start_bursts;
            out_frame <= start_frame;
            out_flags <= start_flags;
            out_groups <= start_groups;
            out_last_row <= start_last_row;
        end
        if (load && sending)
            out_data <= pixel_next[0] ? fifo_head[63:32] : fifo_head[31:0];
    end

    // status outputs of the shared FIFO that this unit ignores
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = &{1'b0, fifo_staged, fifo_staged_valid, fifo_count};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
