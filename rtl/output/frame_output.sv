// Frame output

module frame_output #(
    parameter int FIFO_DEPTH_LOG2 = 5
) (
    // memory side
    input  logic        clk,
    // the bridge side also samples this reset as data
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        out_valid,
    output logic        out_ready,
    input  logic [31:0] out_data,
    input  logic        out_first,
    input  logic        out_last,
    input  logic [15:0] out_frame,
    input  logic [3:0]  out_flags,
    input  logic [4:0]  out_groups,
    input  logic [9:0]  out_last_row,
    input  logic [7:0]  log_offset,

    // bridge side
    input  logic        bridge_clk,
    input  logic        bridge_rst,
    output logic        frame_valid,
    input  logic        frame_ready,
    output logic [31:0] frame_data,
    output logic        frame_start
);

    localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;

    // copy the resets per side
    logic pixel_rst, compress_rst, guard_rst;

    reset_copy pixel_reset (.clk, .rst_in(rst), .rst(pixel_rst));
    reset_copy compress_reset (.clk, .rst_in(rst), .rst(compress_rst));
    reset_copy guard_reset (.clk(bridge_clk), .rst_in(bridge_rst), .rst(guard_rst));

    // The frame length comes from out_groups and out_last_row at out_first,
    // so the last-pixel flag is not needed.
    logic [1:0] unused_stream;
    assign unused_stream = {out_last, out_last_row[9]};

    // Each half of the group buffer is claimed by the writer when a group
    // starts, marked full when its last byte is written and released by the
    // reader after its last byte has been read.
    logic [1:0] claimed, full;
    logic [1:0] first_group;
    logic [15:0] half_frame [2];
    logic [3:0] half_flags [2];
    logic [4:0] half_groups [2];
    logic [8:0] half_last_row [2];

    // take the pixel stream into a skid register pair
    // The output reader decodes its FIFO read from out_ready, and its FIFO
    // sits by the memory control, far from this writer. A registered ready
    // keeps the writer's decode out of that path. The fields and the log
    // offset, which count only at the first pixel, travel with each pixel.
    logic        entry_valid, spare_valid, entry_ready, stream_take, entry_free, accept;
    logic [74:0] entry_word, spare_word, stream_word;
    logic [31:0] entry_data;
    logic        entry_first;
    logic [15:0] entry_frame;
    logic [3:0]  entry_flags;
    logic [4:0]  entry_groups;
    logic [8:0]  entry_last_row;
    logic [7:0]  entry_offset;

    assign out_ready = !pixel_rst && !spare_valid;
    assign stream_take = out_valid && out_ready;
    assign stream_word = {out_data, out_first, out_frame, out_flags, out_groups, out_last_row[8:0], log_offset};
    assign entry_free = !entry_valid || accept;
    assign {entry_data, entry_first, entry_frame, entry_flags, entry_groups, entry_last_row, entry_offset} = entry_word;

    always_ff @(posedge clk or posedge pixel_rst) begin
        if (pixel_rst) begin
            entry_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (entry_free) begin
            entry_valid <= spare_valid || stream_take;
            spare_valid <= 1'b0;
        end else if (stream_take) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_free)
            entry_word <= spare_valid ? spare_word : stream_word;
        if (stream_take && !entry_free)
            spare_word <= stream_word;
    end

    // writer

    logic in_frame, group_open, write_half;
    logic [2:0] in_column;
    logic [8:0] in_row, last_row;
    logic [4:0] in_group, groups, last_group;
    logic [15:0] frame_number;
    logic [3:0] frame_flags;
    logic [7:0] frame_offset;
    logic starting, keep_pixel, group_end;

    assign entry_ready = group_open || !claimed[write_half];
    assign accept = entry_valid && entry_ready;
    assign starting = !in_frame && entry_first;
    assign keep_pixel = accept && (in_frame || entry_first);
    assign group_end = (in_column == 3'd7) && (in_row == last_row);

    always_ff @(posedge clk or posedge pixel_rst) begin
        if (pixel_rst) begin
            in_frame <= 1'b0;
            group_open <= 1'b0;
            write_half <= 1'b0;
            in_column <= '0;
            in_row <= '0;
            in_group <= '0;
        end else if (keep_pixel) begin
            if (starting)
                in_frame <= 1'b1;

            // step column, row and group in issue order
            if (in_column != 3'd7) begin
                in_column <= in_column + 1'b1;
                group_open <= 1'b1;
            end else if (!group_end) begin
                in_column <= '0;
                in_row <= in_row + 1'b1;
                group_open <= 1'b1;
            end else begin
                in_column <= '0;
                in_row <= '0;
                group_open <= 1'b0;
                write_half <= !write_half;
                if (in_group == last_group) begin
                    in_group <= '0;
                    in_frame <= 1'b0;
                end else begin
                    in_group <= in_group + 1'b1;
                end
            end
        end
    end

    // latch the frame size at its first pixel
    always_ff @(posedge clk) begin
        if (keep_pixel && starting) begin
            groups <= entry_groups;
            last_group <= entry_groups - 1'b1;
            last_row <= entry_last_row;
            frame_number <= entry_frame;
            frame_flags <= entry_flags;
            frame_offset <= entry_offset;
        end
    end

`ifndef SYNTHESIS
    // The frame fields count only on the first pixel, and the memory block
    // may send any value on the others. Follow each pixel's frame, as the
    // stream gives it, through a copy of the skid, and fail any pixel that
    // the writer takes into a frame other than its own. Report each first
    // pixel that enters the skid while it still holds a pixel, which then
    // belongs to the frame before.
    logic [15:0] stream_frame, stream_frame_now, shadow_entry, shadow_spare;

    assign stream_frame_now = out_first ? out_frame : stream_frame;

    always @(posedge clk) begin : skid_frame_check
        if (!pixel_rst && accept && in_frame && (entry_first || shadow_entry != frame_number))
            $error("%m: pixel_frame_kept failed, pixel of frame %0d (first %0d) taken into frame %0d at column %0d, row %0d",
                   shadow_entry, entry_first, frame_number, in_column, in_row);

        if (!pixel_rst && stream_take && out_first && entry_valid)
            $display("%m: skid_frame_start, frame %0d entered the skid behind a pixel of frame %0d, %0s",
                     out_frame, shadow_entry, entry_free ? "which leaves in the same cycle" : "held in the spare register");

        if (stream_take && out_first)
            stream_frame <= out_frame;
        if (entry_free)
            shadow_entry <= spare_valid ? shadow_spare : stream_frame_now;
        if (stream_take && !entry_free)
            shadow_spare <= stream_frame_now;
    end
`endif

    // The size registers are loaded by the first pixel, so the group of
    // that pixel takes the size from the stream.
    logic [8:0] start_last_row;
    logic [4:0] start_groups;
    assign start_last_row = starting ? entry_last_row : last_row;
    assign start_groups = starting ? entry_groups : groups;

    // record the frame fields with the half
    always_ff @(posedge clk or posedge pixel_rst) begin
        if (pixel_rst)
            first_group <= '0;
        else if (keep_pixel && !group_open)
            first_group[write_half] <= starting;
    end

    always_ff @(posedge clk) begin
        if (keep_pixel && !group_open) begin
            half_frame[write_half] <= starting ? entry_frame : frame_number;
            half_flags[write_half] <= starting ? entry_flags : frame_flags;
            half_groups[write_half] <= start_groups;
            half_last_row[write_half] <= start_last_row;
        end
    end

    // compress, carrying the byte address
    logic log_valid;
    logic [7:0] log_byte;
    logic [13:0] log_tag;

    log_compress #(.TAG_WIDTH(14)) compress (
        .clk, .rst(compress_rst),
        .in_valid(keep_pixel),
        .in_data(entry_data),
        .in_offset(starting ? entry_offset : frame_offset),
        .in_tag({write_half, in_column, in_row, group_end}),
        .out_valid(log_valid),
        .out_byte(log_byte),
        .out_tag(log_tag)
    );

    // group buffer, two halves of 8 columns by 512 rows
    logic [12:0] read_address;
    logic [7:0] read_byte;
    logic read_issue;

    // Keep each 2-bit slice of the bytes in a block RAM of its own
    // (8192 x 2), so the read needs no select behind the RAM outputs. The
    // reader and the writer never share a half, so a collision is left open.
    for (genvar s = 0; s < 4; s++) begin : group_buffer
        (* no_rw_check *) logic [1:0] storage [8192];

        always_ff @(posedge clk) begin
            if (log_valid)
                storage[log_tag[13:1]] <= log_byte[2 * s +: 2];
        end

        always_ff @(posedge clk) begin
            if (read_issue)
                read_byte[2 * s +: 2] <= storage[read_address];
        end
    end

    // reader

    typedef enum logic [1:0] {READ_IDLE, READ_HEADER, READ_BYTES} read_state_t;
    read_state_t read_state;

    logic read_half, byte_valid;
    logic [1:0] header_index, byte_count;
    logic [2:0] read_column;
    logic [8:0] read_row;
    logic [23:0] word_low;
    logic release_half;

    logic fifo_write, fifo_full;
    logic [32:0] fifo_word;
    logic [FIFO_DEPTH_LOG2:0] fifo_level;

    // Writes are allowed while the FIFO had eight free words on the previous
    // edge. The registered check keeps the pointer decoding of the FIFO off
    // the group buffer read enable, and the margin covers the words written
    // since the check.
    logic fifo_room;

    always_ff @(posedge clk or posedge pixel_rst) begin
        if (pixel_rst)
            fifo_room <= 1'b0;
        else
            fifo_room <= !fifo_full && (fifo_level <= (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 8));
    end

    // Hold the last row of the half being read in a register of its own.
    // The half's entry is written at its group start, long before the half
    // is full, so the copy taken while idle is the entry for the whole read,
    // and the distributed RAM read stays off the row compare.
    logic [8:0] read_last_row;
    logic at_last_row;

    always_ff @(posedge clk) begin
        if (read_state == READ_IDLE)
            read_last_row <= half_last_row[read_half];
    end

    assign at_last_row = read_row == read_last_row;

`ifndef SYNTHESIS
    // check the held last row against the half's entry
    always @(posedge clk) begin : last_row_check
        if (!pixel_rst && read_state != READ_IDLE && read_last_row != half_last_row[read_half])
            $error("%m: last_row_held failed, held row %0d against %0d of half %0d",
                   read_last_row, half_last_row[read_half], read_half);
    end
`endif

    assign read_issue = (read_state == READ_BYTES) && fifo_room;
    assign read_address = {read_half, read_column, read_row};
    assign release_half = read_issue && (read_column == 3'd7) && at_last_row;

    // build the header words of the first group
    logic [31:0] header_word;
    logic [15:0] header_columns, header_rows;
    logic [31:0] flag_mask;

    assign header_columns = {8'd0, half_groups[read_half], 3'b000};
    assign header_rows = 16'(read_last_row) + 16'd1;
    always_comb begin
        for (int f = 0; f < 4; f++)
            flag_mask[8*f +: 8] = {8{half_flags[read_half][f]}};
    end

    always_comb begin
        case (header_index)
            2'd0: header_word = {8'h83, 8'h00, half_frame[read_half]};
            2'd1: header_word = {16'd0, half_frame[read_half]};
            2'd2: header_word = {header_columns, header_rows};
            default: header_word = flag_mask;
        endcase
    end

    // Hold each finished pixel word for a cycle, because the block RAM
    // output has no register of its own.
    logic pixel_ready;
    logic [31:0] pixel_word;

    always_ff @(posedge clk or posedge pixel_rst) begin
        if (pixel_rst)
            pixel_ready <= 1'b0;
        else
            pixel_ready <= byte_valid && (byte_count == 2'd3);
    end

    always_ff @(posedge clk)
        pixel_word <= {read_byte, word_low};

    // write a header word or a finished pixel word
    always_comb begin
        if (read_state == READ_HEADER) begin
            fifo_write = fifo_room;
            fifo_word = {header_index == 2'd0, header_word};
        end else begin
            fifo_write = pixel_ready;
            fifo_word = {1'b0, pixel_word};
        end
    end

    always_ff @(posedge clk or posedge pixel_rst) begin
        if (pixel_rst) begin
            read_state <= READ_IDLE;
            read_half <= 1'b0;
            header_index <= '0;
            read_column <= '0;
            read_row <= '0;
            byte_valid <= 1'b0;
            byte_count <= '0;
        end else begin
            byte_valid <= read_issue;
            if (byte_valid)
                byte_count <= byte_count + 1'b1;

            case (read_state)
                READ_IDLE: begin
                    if (full[read_half] && !byte_valid && !pixel_ready) begin
                        header_index <= '0;
                        if (first_group[read_half])
                            read_state <= READ_HEADER;
                        else
                            read_state <= READ_BYTES;
                    end
                end

                READ_HEADER: begin
                    if (fifo_room) begin
                        header_index <= header_index + 1'b1;
                        if (header_index == 2'd3)
                            read_state <= READ_BYTES;
                    end
                end

                default: begin
                    if (read_issue) begin
                        if (!at_last_row) begin
                            read_row <= read_row + 1'b1;
                        end else begin
                            read_row <= '0;
                            read_column <= read_column + 1'b1;
                        end
                        if (release_half) begin
                            read_half <= !read_half;
                            read_state <= READ_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // collect bytes, first byte lowest
    always_ff @(posedge clk) begin
        if (byte_valid)
            word_low <= {read_byte, word_low[23:8]};
    end

    // track half ownership

    always_ff @(posedge clk or posedge pixel_rst) begin
        if (pixel_rst) begin
            claimed <= '0;
            full <= '0;
        end else begin
            if (keep_pixel && !group_open)
                claimed[write_half] <= 1'b1;
            if (log_valid && log_tag[0])
                full[log_tag[13]] <= 1'b1;
            if (release_half) begin
                claimed[read_half] <= 1'b0;
                full[read_half] <= 1'b0;
            end
        end
    end

    // cross to the bridge clock

    logic fifo_pop, fifo_empty;
    logic [32:0] fifo_head;
    logic [FIFO_DEPTH_LOG2:0] unused_level;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) crossing (
        .wr_clk(clk), .wr_rst(rst),
        .wr_en(fifo_write), .wr_data(fifo_word),
        .wr_full(fifo_full), .wr_level(fifo_level),
        .rd_clk(bridge_clk), .rd_rst(bridge_rst),
        .rd_en(fifo_pop), .rd_data(fifo_head),
        .rd_empty(fifo_empty), .rd_level(unused_level)
    );

    // see memory resets from the bridge side
    logic source_reset;

    sync_bits #(.WIDTH(1)) sync_source_reset (
        .clk(bridge_clk), .rst(guard_rst), .d(pixel_rst), .q(source_reset)
    );

    frame_guard guard (
        .clk(bridge_clk), .rst(guard_rst),
        .source_reset,
        .fifo_head, .fifo_empty, .fifo_pop,
        .frame_valid, .frame_ready, .frame_data, .frame_start
    );

endmodule
