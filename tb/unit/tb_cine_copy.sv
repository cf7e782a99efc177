// Cine copy testbench
`timescale 1ps/1ps

module tb_cine_copy;

    import unit_pkg::*;

    localparam int RECORD_WORDS = 16384;

    logic cond_clk = 1'b0;
    logic engine_clk = 1'b0;
    logic engine_rst = 1'b1;

    always #4167 cond_clk = !cond_clk;
    always #5556 engine_clk = !engine_clk;

    logic [7:0]        write_buffer = '0;
    logic [7:0]        write_valid = '0;
    logic [7:0][1:0]   write_channel = '0;
    logic [7:0][9:0]   write_index = '0;
    logic [7:0][35:0]  write_data = '0;
    logic [31:0][9:0]  read_address_even = '0;
    logic [31:0][9:0]  read_address_odd = '0;
    logic [31:0][35:0] read_data_even, read_data_odd;

    logic        start = 1'b0;
    logic        buffer = 1'b0;
    logic [3:0]  index = '0;
    logic [15:0] frame = '0;
    logic        last = 1'b0;
    logic [3:0]  flags = '0;
    logic        done;
    logic        ls_copy;
    logic [9:0]  ls_copy_address;
    logic        ls_load;
    logic        ls_shift;
    logic        cine_valid;
    logic [64:0] cine_data;
    logic        cine_ready = 1'b0;

    line_store store (
        .cond_clk, .write_buffer, .write_valid, .write_channel, .write_index, .write_data,
        .engine_clk, .engine_rst, .read_address_even, .read_address_odd, .read_data_even, .read_data_odd,
        .copy(ls_copy), .copy_address(ls_copy_address), .load(ls_load), .shift(ls_shift)
    );

    cine_copy #(.HEAD_DELAY(4)) dut (
        .clk(engine_clk), .rst(engine_rst),
        .start, .buffer, .index, .frame, .last, .flags, .done,
        .ls_copy, .ls_copy_address, .ls_load, .ls_shift,
        .head_even(read_data_even[0]), .head_odd(read_data_odd[0]),
        .cine_valid, .cine_data, .cine_ready
    );

    // line store contents as written
    logic [35:0] contents [2][32][1024];

    // Include the values next to the 16-bit limits. Only 131,070 and
    // 131,071 saturate, and -131,072 rounds to -32,768 exactly.
    localparam int SPECIAL_COUNT = 20;
    localparam int SPECIAL [SPECIAL_COUNT] = '{
        131071, 131070, 131069, 131068, 131067, -131072, -131071, -131070, -131069, -5,
        -3, -2, -1, 0, 1, 2, 3, 5, 6, 7
    };

    function automatic logic [35:0] make_word(int pattern, int channel, int sample);
        int pick = (7 * sample + 3 * channel + 11 * pattern) % SPECIAL_COUNT;
        logic [17:0] i = 18'($urandom);
        logic [17:0] q = 18'($urandom);
        if ((sample + channel) % 3 == 0)
            i = 18'(SPECIAL[pick]);
        if ((sample + channel) % 3 == 1)
            q = 18'(SPECIAL[(pick + 7) % SPECIAL_COUNT]);
        return {i, q};
    endfunction

    // write one buffer through the slices' port, one channel per slice and cycle
    task automatic fill(bit which, int pattern);
        for (int sample = 0; sample < 1024; sample++)
            for (int slot = 0; slot < 4; slot++) begin
                @(negedge cond_clk);
                for (int slice = 0; slice < 8; slice++) begin
                    logic [35:0] word = make_word(pattern, 4 * slice + slot, sample);
                    contents[which][4 * slice + slot][sample] = word;
                    write_valid[slice] = 1'b1;
                    write_buffer[slice] = which;
                    write_channel[slice] = 2'(slot);
                    write_index[slice] = 10'(sample);
                    write_data[slice] = word;
                end
            end
        @(negedge cond_clk);
        write_valid = '0;
    endtask

    // expected words of a record
    function automatic logic [15:0] round_component(logic [17:0] x);
        int value = (int'(signed'(x)) + 2) >>> 2;
        if (value > 32767)
            value = 32767;
        if (value < -32768)
            value = -32768;
        return 16'(value);
    endfunction

    function automatic bit saturates(logic [17:0] x);
        return x == 18'd131070 || x == 18'd131071;
    endfunction

    logic [64:0] expected [$];
    int saturated_words;

    task automatic expect_record(bit which, logic [3:0] copy_flags, logic [3:0] copy_index,
                                 logic [15:0] copy_frame, bit copy_last);
        logic [64:0] header = '0;
        header[64] = 1'b1;
        header[15:0] = copy_frame;
        header[19:16] = copy_index;
        header[20] = copy_last;
        header[27:24] = copy_flags;
        expected.push_back(header);

        for (int pair = 0; pair < 512; pair++)
            for (int channel = 0; channel < 32; channel++) begin
                logic [35:0] even = contents[which][channel][2 * pair];
                logic [35:0] odd = contents[which][channel][2 * pair + 1];
                logic [64:0] word = '0;
                if (!copy_flags[channel >> 3]) begin
                    word[63:32] = {round_component(odd[35:18]), round_component(odd[17:0])};
                    word[31:0] = {round_component(even[35:18]), round_component(even[17:0])};
                    if (saturates(even[35:18]) || saturates(even[17:0]) || saturates(odd[35:18])
                        || saturates(odd[17:0]))
                        saturated_words++;
                end
                expected.push_back(word);
            end
    endtask

    // check every word written to the cine FIFO
    int received;
    int wrong;
    int unexpected;
    int low_writes;
    int done_pulses;
    longint cycle;
    longint first_write_cycle;
    longint last_write_cycle;
    logic [64:0] want;

    always @(posedge engine_clk) begin
        cycle++;
        if (done)
            done_pulses++;
        if (cine_valid && !cine_ready)
            low_writes++;
        if (cine_valid) begin
            if (expected.size() == 0) begin
                unexpected++;
                detail($sformatf("word %h written with no record open", cine_data));
            end else begin
                want = expected.pop_front();
                if (cine_data !== want) begin
                    wrong++;
                    detail($sformatf("word %0d is %h, expected %h", received, cine_data, want));
                end
            end
            if (received == 0)
                first_write_cycle = cycle;
            last_write_cycle = cycle;
            received++;
        end
    end

    // Drive cine_ready in random stretches. Mode 0 keeps it high, mode 1
    // mixes short stretches with stalls of 300 to 3,000 cycles, and mode 2
    // keeps it low.
    int ready_mode = 0;
    int ready_left = 0;

    always @(negedge engine_clk) begin
        if (ready_mode == 0) begin
            cine_ready <= 1'b1;
        end else if (ready_mode == 2) begin
            cine_ready <= 1'b0;
        end else if (ready_left > 0) begin
            ready_left--;
        end else if (cine_ready) begin
            cine_ready <= 1'b0;
            ready_left = random_percent() < 3 ? $urandom_range(3000, 300) : $urandom_range(12, 0);
        end else begin
            cine_ready <= 1'b1;
            ready_left = $urandom_range(40, 0);
        end
    end

    // move the lane addresses around the copied buffer, which the copy must ignore
    task automatic scatter_lanes(bit which);
        for (int c = 0; c < 32; c++) begin
            read_address_even[c] = {which, 9'($urandom)};
            read_address_odd[c] = {which, 9'($urandom)};
        end
    endtask

    task automatic begin_copy(bit which, logic [3:0] copy_flags, logic [3:0] copy_index,
                              logic [15:0] copy_frame, bit copy_last);
        expected.delete();
        expect_record(which, copy_flags, copy_index, copy_frame, copy_last);
        received = 0;
        wrong = 0;
        unexpected = 0;
        low_writes = 0;
        done_pulses = 0;
        detail_start();
        buffer = which;
        flags = copy_flags;
        index = copy_index;
        frame = copy_frame;
        last = copy_last;
        start = 1'b1;
        @(posedge engine_clk);
        #1;
        start = 1'b0;
    endtask

    // wait for the done pulse and the last word, with a limit on each
    task automatic finish_copy(string what, int drain_wait);
        longint begun = cycle;
        while (done_pulses == 0 && cycle - begun < 400000) begin
            @(negedge engine_clk);
            scatter_lanes(buffer);
        end
        check(done_pulses == 1, $sformatf("%s: one done pulse (%0d seen)", what, done_pulses));

        // Overwrite the copied buffer after done while the queue drains,
        // because the front end may refill it once it is released.
        if (drain_wait > 0) begin
            ready_mode = 2;
            fork
                fill(buffer, 99);
                repeat (drain_wait) @(negedge engine_clk);
            join
            ready_mode = 1;
        end

        begun = cycle;
        while (expected.size() != 0 && cycle - begun < 400000)
            @(negedge engine_clk);
        repeat (40) @(negedge engine_clk);
        check(received == RECORD_WORDS + 1 && expected.size() == 0,
              $sformatf("%s: header and 16,384 words written (%0d)", what, received));
        check(wrong == 0 && unexpected == 0,
              $sformatf("%s: every word against the record (%0d wrong, %0d extra)", what, wrong, unexpected));
        check(low_writes == 0, $sformatf("%s: no write while cine_ready is low (%0d)", what, low_writes));
        check(done_pulses == 1, $sformatf("%s: no further done pulse (%0d seen)", what, done_pulses));
        check(ls_copy == 1'b0, $sformatf("%s: ls_copy low after the copy", what));
    endtask

    // read the lanes after a copy, three cycles from address to data
    task automatic read_lanes(bit which, string what);
        logic [31:0][9:0] even_wait [3];
        logic [31:0][9:0] odd_wait [3];
        int misses = 0;
        detail_start();
        for (int c = 0; c < 32; c++) begin
            read_address_even[c] = {which, read_address_even[c][8:0]};
            read_address_odd[c] = {which, read_address_odd[c][8:0]};
        end
        repeat (3) @(negedge engine_clk);
        for (int t = 0; t < 201; t++) begin
            if (t >= 3)
                for (int c = 0; c < 32; c++) begin
                    logic [35:0] even = contents[which][c][{even_wait[2][c][8:0], 1'b0}];
                    logic [35:0] odd = contents[which][c][{odd_wait[2][c][8:0], 1'b1}];
                    if (read_data_even[c] !== even || read_data_odd[c] !== odd) begin
                        misses++;
                        detail($sformatf("%s: lane %0d reads %h %h, expected %h %h", what, c,
                                         read_data_even[c], read_data_odd[c], even, odd));
                    end
                end
            even_wait[2] = even_wait[1];
            odd_wait[2] = odd_wait[1];
            even_wait[1] = even_wait[0];
            odd_wait[1] = odd_wait[0];
            scatter_lanes(which);
            even_wait[0] = read_address_even;
            odd_wait[0] = read_address_odd;
            @(negedge engine_clk);
        end
        check(misses == 0, $sformatf("%s: 198 x 32 lane reads after the copy (%0d wrong)", what, misses));
    endtask

    initial begin
        longint run_start;
        begin_bench("cine_copy");

        // fill both buffers, then leave reset
        note("filling both buffers");
        fill(1'b0, 1);
        fill(1'b1, 2);
        repeat (4) @(negedge engine_clk);
        check(ls_copy === 1'b0 && ls_load === 1'b0 && ls_shift === 1'b0 && ls_copy_address === '0
              && cine_valid === 1'b0, "line store controls and cine_valid are 0 in reset");
        engine_rst = 1'b0;
        repeat (4) @(negedge engine_clk);
        scatter_lanes(1'b0);
        repeat (4) @(negedge engine_clk);

        // copy 1 at full rate
        note("copy 1: buffer 0, no flags, cine_ready high");
        ready_mode = 0;
        run_start = cycle;
        begin_copy(1'b0, 4'b0000, 4'd0, 16'h1234, 1'b0);
        finish_copy("copy 1", 0);
        check(last_write_cycle - first_write_cycle == RECORD_WORDS,
              $sformatf("copy 1: one word per cycle with cine_ready high (%0d cycles for 16,385 words)",
                        last_write_cycle - first_write_cycle + 1));
        read_lanes(1'b0, "copy 1");

        // copy 2 with stalls, filling the other buffer at the same time
        note("copy 2: buffer 1, front ends 0 and 2 flagged, random cine_ready, buffer 0 refilled");
        ready_mode = 1;
        scatter_lanes(1'b1);
        repeat (3) @(negedge engine_clk);
        begin_copy(1'b1, 4'b0101, 4'd5, 16'hBEEF, 1'b1);
        fill(1'b0, 3);
        finish_copy("copy 2", 0);

        // copy 3, cut by an engine reset
        note("copy 3: buffer 0, front ends 1 and 3 flagged, engine reset after 6,000 words");
        scatter_lanes(1'b0);
        repeat (3) @(negedge engine_clk);
        begin_copy(1'b0, 4'b1010, 4'd15, 16'hFFFF, 1'b0);
        begin
            longint begun;
            bit quiet;
            begun = cycle;
            quiet = 1'b1;
            while (received < 6000 && cycle - begun < 400000) begin
                @(negedge engine_clk);
                scatter_lanes(1'b0);
            end
            check(received >= 6000, $sformatf("copy 3: 6,000 words before the reset (%0d)", received));

            #2000;
            engine_rst = 1'b1;
            #1;
            check(ls_copy === 1'b0 && ls_load === 1'b0 && ls_shift === 1'b0 && ls_copy_address === '0
                  && cine_valid === 1'b0, "copy 3: controls and cine_valid fall with the reset");
            expected.delete();
            repeat (3) begin
                @(negedge engine_clk);
                quiet &= !cine_valid && !ls_copy && !ls_load && !ls_shift;
            end
            check(quiet, "copy 3: nothing written and no copy control during the reset");
            check(done_pulses == 0, "copy 3: no done pulse for the cut copy");
        end

        // copy 4 starts in the first cycle after the reset
        note("copy 4: buffer 1 from the first cycle after the reset, front end 3 flagged");
        @(posedge engine_clk);
        #1;
        engine_rst = 1'b0;
        begin_copy(1'b1, 4'b1000, 4'd9, 16'h0042, 1'b1);
        finish_copy("copy 4", 2000);
        read_lanes(1'b1, "copy 4");

        // copy 5 of every channel flagged
        note("copy 5: buffer 0, every front end flagged");
        scatter_lanes(1'b0);
        repeat (3) @(negedge engine_clk);
        begin_copy(1'b0, 4'b1111, 4'd3, 16'h8001, 1'b0);
        finish_copy("copy 5", 0);

        check(saturated_words > 0, $sformatf("records held components of 131,070 or 131,071 (%0d words)",
                                             saturated_words));
        note($sformatf("%0d engine cycles from the first copy", cycle - run_start));
        finish();
    end

    // stop a run that hangs
    initial begin
        #50ms;
        abort("time-out at 50 ms");
    end

endmodule
