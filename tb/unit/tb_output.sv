// Output block testbench
`timescale 1ps/1ps

module tb_output;

    import unit_pkg::*;

    logic clk = 1'b0;
    logic bridge_clk = 1'b0;
    logic rst = 1'b1;
    logic bridge_rst = 1'b1;

    // The bridge clock is slightly slow, so the two clocks drift.
    always #4000 clk = !clk;
    always #5003 bridge_clk = !bridge_clk;

    logic        out_valid = 1'b0;
    logic        out_ready;
    logic [31:0] out_data = '0;
    logic        out_first = 1'b0;
    logic        out_last = 1'b0;
    logic [15:0] out_frame = '0;
    logic [3:0]  out_flags = '0;
    logic [4:0]  out_groups = '0;
    logic [9:0]  out_last_row = '0;
    logic [7:0]  log_offset = '0;
    logic        frame_valid;
    logic        frame_ready = 1'b0;
    logic [31:0] frame_data;
    logic        frame_start;

    frame_output dut (
        .clk, .rst,
        .out_valid, .out_ready, .out_data, .out_first, .out_last,
        .out_frame, .out_flags, .out_groups, .out_last_row, .log_offset,
        .bridge_clk, .bridge_rst,
        .frame_valid, .frame_ready, .frame_data, .frame_start
    );

    // drive the pixel source

    typedef struct packed {
        logic        first;
        logic        last;
        logic [31:0] data;
        logic [15:0] frame;
        logic [3:0]  flags;
        logic [4:0]  groups;
        logic [9:0]  last_row;
        logic [7:0]  offset;
    } pixel_t;

    pixel_t source [$];
    int valid_percent = 100;
    int ready_percent = 100;
    longint pixels_taken = 0;
    bit releasing = 1'b0;
    bit watch_first = 1'b0;
    bit taken_after_reset = 1'b0;

    // The driver treats the release edge as out of reset, so a pixel can be
    // offered in the first cycle after the reset.
    always @(posedge clk) begin
        if (rst && !releasing) begin
            out_valid <= 1'b0;
        end else begin
            if (out_valid && out_ready) begin
                void'(source.pop_front());
                pixels_taken++;
                if (watch_first)
                    taken_after_reset = 1'b1;
            end
            watch_first = releasing;

            // hold a presented pixel until it is taken
            if (!(out_valid && !out_ready)) begin
                if (source.size() > 0 && (releasing || random_percent() < valid_percent)) begin
                    out_valid <= 1'b1;
                    out_first <= source[0].first;
                    out_last <= source[0].last;
                    out_data <= source[0].data;
                    out_frame <= source[0].frame;
                    out_flags <= source[0].flags;
                    out_groups <= source[0].groups;
                    out_last_row <= source[0].last_row;
                    log_offset <= source[0].offset;
                end else begin
                    out_valid <= 1'b0;
                    out_data <= $urandom();
                    out_first <= 1'b0;
                end
            end
        end
    end

    // take the packet words

    logic [32:0] received [$];
    int valid_in_reset = 0;
    int valid_after_reset = 0;
    bit bridge_reset_seen = 1'b0;

    always @(posedge bridge_clk) begin
        if (frame_valid && frame_ready)
            received.push_back({frame_start, frame_data});
        if (bridge_rst && frame_valid)
            valid_in_reset++;
        if (!bridge_rst && bridge_reset_seen && frame_valid)
            valid_after_reset++;
        bridge_reset_seen = bridge_rst;
        frame_ready <= random_percent() < ready_percent;
    end

    // compress as the specification does

    int log_table [32];

    function automatic void make_log_table();
        for (int j = 0; j < 32; j++)
            log_table[j] = int'($floor(16.0 * $ln(1.0 + j / 32.0) / $ln(2.0) + 0.5));
    endfunction

    function automatic logic [7:0] compress(logic [31:0] pixel, int offset);
        int ai = int'(signed'(pixel[31:16]));
        int aq = int'(signed'(pixel[15:0]));
        int larger, smaller, magnitude, level, mantissa, value;
        ai = (ai < 0) ? -ai : ai;
        aq = (aq < 0) ? -aq : aq;
        larger = (ai > aq) ? ai : aq;
        smaller = (ai > aq) ? aq : ai;
        magnitude = larger + (smaller >> 2) + (smaller >> 3);
        if (magnitude == 0)
            return 8'd0;
        level = 0;
        while ((magnitude >> (level + 1)) != 0)
            level++;
        mantissa = (level >= 5) ? (magnitude >> (level - 5)) & 31 : (magnitude << (5 - level)) & 31;
        value = 16 * level + log_table[mantissa] - offset;
        return (value < 0) ? 8'd0 : (value > 255) ? 8'd255 : 8'(value);
    endfunction

    // pack a frame given in issue order into column-major words
    function automatic void pack_frame(input logic [31:0] pixels[$], input int columns, input int rows,
                                       input int offset, output logic [31:0] words[$]);
        logic [31:0] word;
        words.delete();
        word = '0;
        for (int b = 0; b < columns * rows; b++) begin
            int c = b / rows;
            int r = b % rows;
            int p = ((c / 8) * rows + r) * 8 + c % 8;
            word[8 * (b % 4) +: 8] = compress(pixels[p], offset);
            if (b % 4 == 3)
                words.push_back(word);
        end
    endfunction

    function automatic void header_words(int frame, int columns, int rows, logic [3:0] flags,
                                         output logic [32:0] words[$]);
        logic [31:0] mask = '0;
        for (int f = 0; f < 4; f++)
            if (flags[f])
                mask[8 * f +: 8] = 8'hff;
        words.delete();
        words.push_back({1'b1, 8'h83, 8'h00, 16'(frame)});
        words.push_back({1'b0, 16'h0000, 16'(frame)});
        words.push_back({1'b0, 16'(columns), 16'(rows)});
        words.push_back({1'b0, mask});
    endfunction

    // queue one frame, with noise on the fields that only count at the first pixel
    function automatic void send_frame(input logic [31:0] pixels[$], input int frame, input logic [3:0] flags,
                                       input int columns, input int rows, input int offset, input bit noisy);
        pixel_t pixel;
        for (int p = 0; p < columns * rows; p++) begin
            pixel.first = (p == 0);
            pixel.last = (p == columns * rows - 1);
            pixel.data = pixels[p];
            pixel.frame = 16'(frame);
            pixel.flags = flags;
            pixel.groups = 5'(columns / 8);
            pixel.last_row = 10'(rows - 1);
            pixel.offset = 8'(offset);
            if (noisy && p != 0) begin
                pixel.frame = 16'($urandom());
                pixel.flags = 4'($urandom());
                pixel.offset = 8'($urandom());
            end
            source.push_back(pixel);
        end
    endfunction

    // keep the expected packets in order

    logic [32:0] expected [$];

    function automatic void expect_frame(int frame, int columns, int rows, logic [3:0] flags,
                                         input logic [31:0] words[$]);
        logic [32:0] header [$];
        header_words(frame, columns, rows, flags, header);
        foreach (header[i])
            expected.push_back(header[i]);
        foreach (words[i])
            expected.push_back({1'b0, words[i]});
    endfunction

    task automatic wait_words(int count, real limit_us, string what, input int settle = 200);
        real start = $realtime;
        while (received.size() < count) begin
            if ($realtime - start > limit_us * 1.0e6)
                abort($sformatf("time-out after %0.0f us waiting for %s (%0d of %0d words)",
                                limit_us, what, received.size(), count));
            @(posedge bridge_clk);
        end
        // let a stray extra word show up
        repeat (settle) @(posedge bridge_clk);
    endtask

    // compare the received words with the expected packets
    task automatic compare_packets(string what);
                int wrong_words = 0;
        int wrong_starts = 0;
        detail_start();
        for (int i = 0; i < expected.size() && i < received.size(); i++) begin
            if (received[i][31:0] != expected[i][31:0]) begin
                wrong_words++;
                detail($sformatf("word %0d: got %h, expected %h", i, received[i][31:0], expected[i][31:0]));
            end
            if (received[i][32] != expected[i][32]) begin
                wrong_starts++;
                detail($sformatf("word %0d: frame_start %0d, expected %0d", i, received[i][32], expected[i][32]));
            end
        end
        check(received.size() == expected.size(),
              $sformatf("%s: %0d packet words received, %0d expected", what, received.size(), expected.size()));
        check(wrong_starts == 0, $sformatf("%s: frame_start on every header word and no other (%0d wrong)", what, wrong_starts));
        check(wrong_words == 0, $sformatf("%s: packet words bit for bit (%0d of %0d wrong)", what, wrong_words, expected.size()));
        received.delete();
        expected.delete();
    endtask

    // Resets change just after a clock edge, as from a reset synchronizer.
    task automatic assert_memory_reset(int cycles);
        @(posedge clk);
        #100;
        rst = 1'b1;
        source.delete();
        repeat (cycles - 1) @(posedge clk);
    endtask

    // The unit copies its reset once more, so its flops leave reset one
    // edge after rst falls, and the pixel is offered at that edge.
    task automatic release_memory_reset();
        @(posedge clk);
        #100;
        rst = 1'b0;
        @(negedge clk);
        releasing = 1'b1;
        taken_after_reset = 1'b0;
        @(posedge clk);
        #100;
        @(negedge clk);
        releasing = 1'b0;
    endtask

    // load the model vectors

    string configs [$];
    string vector_root;
    logic [31:0] accum [string][$];
    logic [31:0] frame_words [string][$];
    int columns [string];
    int rows [string];
    int offsets [string];

    task automatic load_config(string name);
        logic [15:0] address [$];
        logic [31:0] data [$];
        line_t lines [$];
        logic [31:0] words [$];
                int wrong = 0;
        string dir = {vector_root, "/", name};
        detail_start();

        load_regs({dir, "/regs.txt"}, address, data);
        columns[name] = int'(reg_value(address, data, 16'h3000, 32'd192));
        rows[name] = int'(reg_value(address, data, 16'h3001, 32'd512));
        offsets[name] = int'(reg_value(address, data, 16'h4002, 32'd16) & 32'hff);

        load_hex({dir, "/accum.hex"}, 8, lines);
        accum[name] = {};
        foreach (lines[i])
            accum[name].push_back(lines[i][31:0]);
        load_hex({dir, "/frame.hex"}, 8, lines);
        frame_words[name] = {};
        foreach (lines[i])
            frame_words[name].push_back(lines[i][31:0]);
        if (accum[name].size() != columns[name] * rows[name]
            || frame_words[name].size() != columns[name] * rows[name] / 4)
            abort($sformatf("%s: accum.hex has %0d lines and frame.hex %0d for a %0d x %0d image", name,
                            accum[name].size(), frame_words[name].size(), columns[name], rows[name]));
        note($sformatf("%s: %0d x %0d image, LOG_OFFSET %0d", name, columns[name], rows[name], offsets[name]));

        // The reference formula must itself reproduce the model.
        pack_frame(accum[name], columns[name], rows[name], offsets[name], words);
        foreach (words[i])
            if (words[i] != frame_words[name][i]) begin
                wrong++;
                detail($sformatf("word %0d: formula %h, frame.hex %h", i, words[i], frame_words[name][i]));
            end
        check(wrong == 0, $sformatf("%s: testbench log compression reproduces frame.hex", name));
    endtask

    // run the cases

    task automatic model_frames();
        int frame = 16'hfffe;
        int words = 0;
        int count = 0;
        logic [31:0] stray [$];

        // pixels without out_first before any frame are dropped
        for (int i = 0; i < 5; i++)
            stray.push_back($urandom());
        send_frame(stray, 77, 4'hf, 8, 1, 0, 1'b0);
        source[0].first = 1'b0;

        // frames of every configuration back to back, so the size changes between frames
        for (int round = 0; round < 2; round++)
            foreach (configs[i]) begin
                string name = configs[i];
                logic [3:0] flags = 4'(count * 5 + 3);
                send_frame(accum[name], frame, flags, columns[name], rows[name], offsets[name], 1'b0);
                expect_frame(frame, columns[name], rows[name], flags, frame_words[name]);
                frame = (frame + 1) & 16'hffff;
                count++;
            end
        valid_percent = 70;
        ready_percent = 50;
        note($sformatf("model frames: %0d frames queued with random stalls on both sides", count));
        wait_words(expected.size(), 20000.0, "model frames");
        compare_packets($sformatf("model frames of %0d configurations", configs.size()));
    endtask

    task automatic full_size_frames();
        logic [31:0] pixels [$];
        logic [31:0] words [$];
        longint taken_before;
        int extremes [8] = '{32767, -32768, -32752, 32752, 0, 1, -1, 2047};

        // random sums with the extremes of both components
        for (int p = 0; p < 192 * 512; p++) begin
            logic [15:0] i_part = 16'($urandom());
            logic [15:0] q_part = 16'($urandom());
            if (p % 7 == 0)
                i_part = 16'(extremes[$urandom_range(7, 0)]);
            if (p % 11 == 0)
                q_part = 16'(extremes[$urandom_range(7, 0)]);
            if (p % 13 == 0)
                i_part = 16'($urandom_range(63, 0)) - 16'd32;
            pixels.push_back({i_part, q_part});
        end
        pixels[0] = '0;
        pixels[1] = {16'h8000, 16'h8000};

        pack_frame(pixels, 192, 512, 0, words);
        send_frame(pixels, 4660, 4'b1001, 192, 512, 0, 1'b1);
        expect_frame(4660, 192, 512, 4'b1001, words);
        pack_frame(pixels, 192, 512, 255, words);
        send_frame(pixels, 4661, 4'b0110, 192, 512, 255, 1'b1);
        expect_frame(4661, 192, 512, 4'b0110, words);

        // stall the host long enough to fill the FIFO and both group halves
        valid_percent = 90;
        ready_percent = 0;
        note("full size: two 192 x 512 frames with offsets 0 and 255, host stalled for 300 us");
        #(150us);
        taken_before = pixels_taken;
        #(150us);
        check(pixels_taken == taken_before && pixels_taken > 0,
              $sformatf("full size: no pixel taken in the last 150 us of the host stall (%0d taken, %0d before)",
                        pixels_taken - taken_before, taken_before));
        ready_percent = 80;
        wait_words(expected.size(), 10000.0, "full-size frames");
        compare_packets("full-size frames with noisy fields after out_first");
    endtask

    task automatic memory_reset();
        string name = configs[0];
        int packet_length = 4 + columns[name] * rows[name] / 4;
        int first_wrong = -1;
        int nonzero_after = 0;
        logic [32:0] header [$];
        logic [32:0] cut [$];

        ready_percent = 60;
        valid_percent = 100;
        header_words(300, columns[name], rows[name], 4'h0, header);
        send_frame(accum[name], 300, 4'h0, columns[name], rows[name], offsets[name], 1'b0);
        wait_words(8, 2000.0, "the start of the frame to be cut", 20);
        note("memory reset: reset of 3 memory cycles inside a packet, then a frame from the first cycle after it");
        assert_memory_reset(3);

        // a frame offered in the first cycle after the reset must pass whole
        send_frame(accum[name], 301, 4'h2, columns[name], rows[name], offsets[name], 1'b0);
        release_memory_reset();
        @(posedge clk);
        @(negedge clk);
        check(taken_after_reset, "memory reset: pixel with out_first taken in the first cycle after the reset");
        wait_words(packet_length * 2, 5000.0, "padded packet and next frame");

        // the cut packet keeps its length, a correct prefix and then zero words
        for (int i = 0; i < packet_length; i++)
            cut.push_back(received.pop_front());
        for (int i = 0; i < 4; i++)
            check(cut[i] == header[i], $sformatf("memory reset: header word %0d of the cut packet", i));
        for (int i = 4; i < packet_length; i++) begin
            if (first_wrong < 0 && cut[i] != {1'b0, frame_words[name][i - 4]})
                first_wrong = i;
            if (first_wrong >= 0 && cut[i] != '0)
                nonzero_after++;
        end
        check(nonzero_after == 0,
              $sformatf("memory reset: cut packet is a correct prefix padded with zero words (first difference at word %0d, %0d non-zero after it)",
                        first_wrong, nonzero_after));
        check(first_wrong >= 0, "memory reset: the reset really cut the packet");

        expect_frame(301, columns[name], rows[name], 4'h2, frame_words[name]);
        compare_packets("memory reset: next frame");
    endtask

    task automatic bridge_reset();
        string name = configs[0];

        ready_percent = 70;
        valid_percent = 100;
        send_frame(accum[name], 400, 4'h1, columns[name], rows[name], offsets[name], 1'b0);
        wait_words(10, 2000.0, "the start of the frame to be cut", 20);
        note("bridge reset: reset of 4 bridge cycles inside a packet");
        valid_in_reset = 0;
        valid_after_reset = 0;
        @(posedge bridge_clk);
        #100;
        bridge_rst = 1'b1;
        repeat (4) @(posedge bridge_clk);
        #100;
        bridge_rst = 1'b0;
        ready_percent = 100;
        @(posedge bridge_clk);
        received.delete();
        bridge_reset_seen = 1'b0;
        check(valid_in_reset == 0 && valid_after_reset == 0,
              "bridge reset: frame_valid low during the reset and in the first cycle after it");

        // the rest of the cut frame is dropped, the next frame passes whole
        wait (source.size() == 0);
        repeat (20) @(posedge clk);
        ready_percent = 70;
        send_frame(accum[name], 401, 4'h4, columns[name], rows[name], offsets[name], 1'b0);
        expect_frame(401, columns[name], rows[name], 4'h4, frame_words[name]);
        wait_words(expected.size(), 5000.0, "frame after the bridge reset");
        compare_packets("bridge reset: only the next frame, whole");
    endtask

    initial begin
        string list;

        begin_bench("output");
        make_log_table();
        if (!$value$plusargs("vectors=%s", vector_root))
            abort("no +vectors=DIR given");
        if (!$value$plusargs("configs=%s", list))
            list = "reduced";
        split_list(list, configs);
        foreach (configs[i])
            load_config(configs[i]);

        repeat (5) @(posedge clk);
        #100;
        rst = 1'b0;
        repeat (3) @(posedge bridge_clk);
        #100;
        bridge_rst = 1'b0;
        check(out_ready == 1'b1, "out_ready high after reset");

        model_frames();
        full_size_frames();
        memory_reset();
        bridge_reset();
        finish();
    end

    initial begin
        real limit_us = 60000.0;
        void'($value$plusargs("limit_us=%f", limit_us));
        #(limit_us * 1us);
        abort($sformatf("time-out of the whole run after %0.0f us", limit_us));
    end

endmodule
