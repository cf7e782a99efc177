// Conditioning path testbench
`timescale 1ps/1ps

module tb_conditioning;

    import unit_pkg::*;

    logic cond_clk = 1'b0;
    logic engine_clk = 1'b0;
    logic cond_rst = 1'b1;
    logic capture_rst = 1'b1;
    logic engine_rst = 1'b1;
    logic pattern_toggle = 1'b0;

    always #4167 cond_clk = !cond_clk;
    always #5556 engine_clk = !engine_clk;

    logic [3:0]  fe_dclk_p = '0;
    logic [31:0] fe_data_p = '0;
    logic        rb_valid = 1'b0;
    logic        rb_write = 1'b0;
    logic [15:0] rb_addr = '0;
    logic [31:0] rb_wdata = '0;
    logic [31:0] rb_rdata;
    logic        event_start_toggle = 1'b0;
    logic [3:0]  event_index = '0;
    logic [15:0] event_frame = '0;
    logic        event_buffer = 1'b0;
    logic        event_last = 1'b0;
    logic        pattern_on = 1'b0;
    logic [1:0]  buffer_free;
    logic        filled_toggle;
    logic        filled_buffer;
    logic [3:0]  filled_index;
    logic [15:0] filled_frame;
    logic        filled_last;
    logic [3:0]  filled_flags;
    logic        release_toggle = 1'b0;
    logic        release_buffer = 1'b0;
    logic [31:0][9:0]  ls_addr_even = '0;
    logic [31:0][9:0]  ls_addr_odd = '0;
    logic [31:0][35:0] ls_data_even, ls_data_odd;

    frontend dut (
        .fe_dclk_p, .fe_data_p,
        .cond_clk, .engine_clk, .cond_rst, .capture_rst, .engine_rst, .pattern_toggle,
        .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata,
        .event_start_toggle, .event_index, .event_frame, .event_buffer, .event_last,
        .pattern_on, .buffer_free,
        .filled_toggle, .filled_buffer, .filled_index, .filled_frame, .filled_last, .filled_flags,
        .release_toggle, .release_buffer,
        .ls_addr_even, .ls_addr_odd, .ls_data_even, .ls_data_odd
    );

    // The capture array is bypassed by forcing its outputs, so the words
    // come from the model's window samples exactly as the capture shows them.
    logic         capture_strobe = 1'b0;
    logic [383:0] capture_words = '0;
    logic [3:0]   capture_slot = '0;
    logic         capture_check_done = 1'b0;

    initial begin
        force dut.sample_strobe = capture_strobe;
        force dut.sample_words = capture_words;
        force dut.slot_delay = capture_slot;
        force dut.fe_flagged = 4'h0;
        force dut.check_done = capture_check_done;
    end

    // 100 ns pattern, one toggle every 12 conditioning cycles, and the
    // window words: sample n only in cycle T(n), noise in every other cycle

    longint cycle = 0;
    logic pattern_edge = 1'b0;
    line_t window [$];
    longint first_take = -1;
    int slot = 0;

    // The forced words change 0.5 ns after the edge, because Verilator
    // passes a forced value on only after the next evaluation.
    always @(posedge cond_clk) begin
        longint offset;
        logic [383:0] words;
        cycle++;
        if (cycle % 12 == 0)
            pattern_edge = !pattern_edge;

        offset = cycle - first_take;
        if (first_take >= 0 && offset >= 0 && offset % 4 == 0 && offset / 4 < window.size())
            words = window[offset / 4][383:0];
        else
            words = {12{$urandom()}};
        #500;
        capture_words = words;
        capture_strobe = (cycle % 4) == ((slot + 16) % 4);
    end

    always @(pattern_edge) begin
        #1000;
        pattern_toggle = pattern_edge;
    end

    // access the register bus

    task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
        @(negedge cond_clk);
        rb_valid = 1'b1;
        rb_write = write;
        rb_addr = address;
        rb_wdata = data;
        @(negedge cond_clk);
        rb_valid = 1'b0;
        rb_write = 1'b0;
        value = rb_rdata;
    endtask

    // Fire one event at a pattern start, with its fields set 100 ns before.
    // Cycle F follows the fire edge, and T(n) = F + 12 + 4 (D + n) + u.
    task automatic fire(int index, int frame, bit buffer, bit last, int delay, int slot_delay, line_t samples[$]);
        @(posedge cond_clk);
        #1000;
        while (cycle % 12 != 0) begin
            @(posedge cond_clk);
            #1000;
        end
        event_index = 4'(index);
        event_frame = 16'(frame);
        event_buffer = buffer;
        event_last = last;
        window = samples;
        slot = slot_delay;
        capture_slot = 4'(slot_delay);
        repeat (12) @(posedge cond_clk);
        #1000;
        event_start_toggle = !event_start_toggle;
        first_take = cycle + 12 + 4 * delay + slot_delay;
    endtask

    task automatic wait_handover(logic toggle_before, int limit_us, string what);
        realtime start = $realtime;
        while (filled_toggle == toggle_before) begin
            @(posedge cond_clk);
            if ($realtime - start > limit_us * 1us)
                abort($sformatf("%s: no hand-over within %0d us", what, limit_us));
        end
    endtask

    // read a whole buffer through the engine ports and compare
    task automatic read_buffer(bit buffer, line_t expected[$], logic [31:0] enable, string what);
        int wrong = 0;
        detail_start();

        // settle the buffer bit a cycle before the first checked read
        @(negedge engine_clk);
        for (int c = 0; c < 32; c++) begin
            ls_addr_even[c] = {buffer, 9'd0};
            ls_addr_odd[c] = {buffer, 9'd0};
        end

        for (int t = 0; t < 515; t++) begin
            @(negedge engine_clk);
            if (t >= 3)
                for (int c = 0; c < 32; c++) begin
                    logic [35:0] even = enable[c] ? expected[2 * (t - 3)][36 * c +: 36] : '0;
                    logic [35:0] odd = enable[c] ? expected[2 * (t - 3) + 1][36 * c +: 36] : '0;
                    if (ls_data_even[c] != even || ls_data_odd[c] != odd) begin
                        wrong++;
                        detail($sformatf("%s: channel %0d samples %0d and %0d are %h %h, expected %h %h", what, c,
                                         2 * (t - 3), 2 * (t - 3) + 1, ls_data_even[c], ls_data_odd[c], even, odd));
                    end
                end
            for (int c = 0; c < 32; c++) begin
                ls_addr_even[c] = {buffer, 9'(t)};
                ls_addr_odd[c] = {buffer, 9'(t)};
            end
        end
        check(wrong == 0, $sformatf("%s: 1,024 x 32 line store words bit for bit against cond (%0d wrong)", what, wrong));
    endtask

    task automatic hand_back(bit buffer);
        @(negedge engine_clk);
        release_buffer = buffer;
        @(negedge engine_clk);
        release_toggle = !release_toggle;

        // hold release_buffer until the front end has taken it
        repeat (10) @(negedge engine_clk);
    endtask

    task automatic wait_free(bit buffer, string what);
        realtime start = $realtime;
        while (!buffer_free[buffer]) begin
            @(posedge cond_clk);
            if ($realtime - start > 5us)
                abort($sformatf("%s: buffer %0d not free", what, buffer));
        end
    endtask

    // run one window of the case list

    string vector_root;

    typedef struct {
        string config_name;
        int    event_number;
        bit    buffer;
        int    delay;
        int    slot_delay;
        logic [31:0] enable;
        bit    check_pulse;
    } window_case_t;

    task automatic run_window(window_case_t w, int frame, output line_t expected[$]);
        string dir = {vector_root, "/", w.config_name};
        string what = $sformatf("%s event %0d (D %0d, u %0d, buffer %0d)", w.config_name, w.event_number, w.delay,
                                w.slot_delay, w.buffer);
        logic [15:0] address [$];
        logic [31:0] data [$];
        logic [31:0] value;
        line_t samples [$];
        logic toggle_seen;
        int count;

        load_regs({dir, "/regs.txt"}, address, data);
        foreach (address[i])
            if (address[i][15:12] == 4'h1)
                register_access(1'b1, address[i], (address[i] == 16'h1002) ? 32'(w.delay)
                                : (address[i] == 16'h1003) ? w.enable : data[i], value);
        count = int'(reg_value(address, data, 16'h2001, 32'd16));
        load_hex($sformatf("%s/adc_e%0d.hex", dir, w.event_number), 96, samples);
        load_hex($sformatf("%s/cond_e%0d.hex", dir, w.event_number), 288, expected);
        if (samples.size() != 3072 || expected.size() != 1024)
            abort($sformatf("%s: %0d window samples and %0d outputs", what, samples.size(), expected.size()));

        wait_free(w.buffer, what);
        toggle_seen = filled_toggle;
        note($sformatf("%s: fired", what));
        fire(w.event_number, frame, w.buffer, w.event_number == count - 1, w.delay, w.slot_delay, samples);
        repeat (6) @(posedge cond_clk);
        check(buffer_free == 2'b00, $sformatf("%s: both buffer_free flags low once the start is accepted", what));

        // wait for the window and the check
        #(110us + 4 * w.delay * 8333);
        if (w.check_pulse) begin
            @(negedge cond_clk);
            capture_check_done = 1'b1;
            @(negedge cond_clk);
            capture_check_done = 1'b0;
        end
        wait_handover(toggle_seen, w.check_pulse ? 20 : 200, what);
        check(filled_buffer == w.buffer && filled_index == 4'(w.event_number) && filled_frame == 16'(frame)
              && filled_last == (w.event_number == count - 1) && filled_flags == 4'h0,
              $sformatf("%s: hand-over fields buffer %0d index %0d frame %0d last %0d flags %h", what, filled_buffer,
                        filled_index, filled_frame, filled_last, filled_flags));
        register_access(1'b0, 16'h1007, '0, value);
        check(value[31:16] == 16'd0, $sformatf("%s: every sample taken on a strobe (%0d not)", what, value[31:16]));
    endtask

    // An engine reset frees the buffer the engine holds, zeroes the read
    // data and keeps the RAM contents for a read from the first cycle after it.
    task automatic engine_reset(bit buffer, line_t expected[$]);
        int nonzero = 0;
        @(negedge engine_clk);
        engine_rst = 1'b1;
        repeat (6) begin
            @(negedge engine_clk);
            if (ls_data_even != '0 || ls_data_odd != '0)
                nonzero++;
        end
        check(nonzero == 0, "engine reset: line store read data held at zero during the reset");
        check(buffer_free[buffer], $sformatf("engine reset: buffer %0d held by the engine is free again", buffer));
        @(posedge engine_clk);
        #1000;
        engine_rst = 1'b0;
        read_buffer(buffer, expected, 32'hffff_ffff, "engine reset: read from the first cycle after it");
    endtask

    // A conditioning reset inside a window abandons it without a hand-over.
    task automatic conditioning_reset(line_t samples[$]);
        logic toggle_seen = filled_toggle;
        logic [31:0] value;
        realtime start;
        logic [15:0] address [$];
        logic [31:0] data [$];

        register_access(1'b1, 16'h1003, 32'h1234_5678, value);
        wait_free(1'b1, "conditioning reset");
        fire(0, 77, 1'b1, 1'b0, 0, 0, samples);
        #50us;
        note("conditioning reset: 3 cycles inside a window");
        @(posedge cond_clk);
        #1000;
        cond_rst = 1'b1;
        repeat (3) @(posedge cond_clk);
        #1000;
        cond_rst = 1'b0;

        // wait for the frontend's reset copies, which release a cycle later
        @(posedge cond_clk);
        #1000;
        rb_valid = 1'b1;
        rb_write = 1'b0;
        rb_addr = 16'h1003;
        @(posedge cond_clk);
        #1000;
        rb_valid = 1'b0;
        value = rb_rdata;
        check(value == 32'hffff_ffff, $sformatf("conditioning reset: CHANNEL_ENABLE reads its default in the first cycle after the reset (%h)", value));
        check(buffer_free == 2'b00, "conditioning reset: buffer_free low right after the reset");
        start = $realtime;
        while (buffer_free != 2'b11 && $realtime - start < 1us)
            @(posedge cond_clk);
        check(buffer_free == 2'b11, $sformatf("conditioning reset: both buffers free %0.0f ns after the reset", ($realtime - start) / 1000.0));
        #250us;
        check(filled_toggle == toggle_seen, "conditioning reset: the abandoned window is never handed over");
    endtask

    initial begin
        window_case_t cases [4];
        line_t expected [4][$];
        logic [31:0] value;
        int frame = 40;

        begin_bench("conditioning");
        if (!$value$plusargs("vectors=%s", vector_root))
            abort("no +vectors=DIR given");

        cases[0] = '{"reduced", 0, 1'b0, 0, 0, 32'hffff_ffff, 1'b1};
        cases[1] = '{"reduced", 1, 1'b1, 3, -8, 32'hf0ff_ff0f, 1'b0};
        cases[2] = '{"rot45", 0, 1'b0, 0, 7, 32'hffff_ffff, 1'b1};
        cases[3] = '{"reduced", 0, 1'b1, 1, 5, 32'hffff_ffff, 1'b1};

        repeat (4) @(posedge cond_clk);
        #1000;
        cond_rst = 1'b0;
        repeat (3) @(posedge engine_clk);
        #1000;
        engine_rst = 1'b0;
        register_access(1'b0, 16'h1001, '0, value);
        check(value == 32'd8, $sformatf("DC_SHIFT reads its default 8 after the reset (%0d)", value));

        // two windows into both buffers, the second while the engine holds the first
        run_window(cases[0], frame, expected[0]);
        run_window(cases[1], frame, expected[1]);
        read_buffer(cases[0].buffer, expected[0], cases[0].enable, "reduced event 0 (D 0, u 0)");
        read_buffer(cases[1].buffer, expected[1], cases[1].enable, "reduced event 1 (D 3, u -8, 8 channels off)");

        // a start into a buffer the engine holds is ignored and counted
        fire(0, frame + 1, 1'b0, 1'b0, 0, 0, expected[0]);
        #2us;
        register_access(1'b0, 16'h1006, '0, value);
        check(value == 32'd1, $sformatf("start into a held buffer ignored and counted in EVENTS_LOST (%h)", value));
        check(buffer_free == 2'b00, "no buffer free while the engine holds both");

        hand_back(1'b0);
        hand_back(1'b1);
        #1us;
        check(buffer_free == 2'b11, "both buffers free after their releases");

        run_window(cases[2], frame + 2, expected[2]);
        read_buffer(cases[2].buffer, expected[2], cases[2].enable, "rot45 event 0 (D 0, u 7)");
        engine_reset(cases[2].buffer, expected[2]);
        conditioning_reset(expected[3]);
        run_window(cases[3], frame + 3, expected[3]);
        read_buffer(cases[3].buffer, expected[3], cases[3].enable, "reduced event 0 again (D 1, u 5, buffer 1)");
        hand_back(cases[3].buffer);
        finish();
    end

    initial begin
        #5ms;
        abort("time-out of the whole run after 5 ms of simulated time");
    end

endmodule
