// Engine testbench
`timescale 1ps/1ps

module tb_engine;

    import unit_pkg::*;

    // Cycles from a lane output to its pixel word on px_data (adder tree
    // and scaling, pixel word register), and from the lane's weight
    // register to its output.
    int LANE_TO_PIXEL = 9;
    int WEIGHT_TO_LANE = 9;
    localparam int HISTORY = 64;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5556 clk = !clk;

    logic        rb_valid = 1'b0;
    logic        rb_write = 1'b0;
    logic [15:0] rb_addr = '0;
    logic [31:0] rb_wdata = '0;
    logic [31:0] rb_rdata;
    logic        filled_toggle = 1'b0;
    logic        filled_buffer = 1'b0;
    logic [3:0]  filled_index = '0;
    logic [15:0] filled_frame = '0;
    logic        filled_last = 1'b0;
    logic [3:0]  filled_flags = '0;
    logic        release_toggle;
    logic        release_buffer;
    logic [31:0][9:0]  ls_addr_even, ls_addr_odd;
    logic [31:0][35:0] ls_data_even, ls_data_odd;
    logic        px_valid;
    logic [47:0] px_data;
    logic [9:0]  px_free = '0;

    engine dut (
        .clk, .rst,
        .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata,
        .filled_toggle, .filled_buffer, .filled_index, .filled_frame, .filled_last, .filled_flags,
        .release_toggle, .release_buffer,
        .ls_addr_even, .ls_addr_odd, .ls_data_even, .ls_data_odd,
        .px_valid, .px_data, .px_free
    );

    // probe weight, sample, coarse fraction and rotation index at the
    // weight register, and the lane outputs
    logic [31:0][21:0] probe_delay;
    logic [31:0][35:0] probe_lane;
    logic [31:0][19:0] probe_address;

    for (genvar c = 0; c < 32; c++) begin : probe
        assign probe_delay[c] = {dut.channel[c].datapath.weight, ls_addr_odd[c][8:0],
                                 dut.channel[c].datapath.odd, dut.channel[c].datapath.fraction,
                                 dut.channel[c].datapath.index};
        assign probe_lane[c] = {dut.lane_i[c], dut.lane_q[c]};
        assign probe_address[c] = {ls_addr_even[c], ls_addr_odd[c]};
    end

    // model the line store, read data three cycles after the address

    logic [35:0] store [2][1024][32];
    logic [31:0][35:0] read_even, read_odd, word_even, word_odd;

    always @(posedge clk) begin
        for (int c = 0; c < 32; c++) begin
            read_even[c] <= store[ls_addr_even[c][9]][{ls_addr_even[c][8:0], 1'b0}][c];
            read_odd[c] <= store[ls_addr_odd[c][9]][{ls_addr_odd[c][8:0], 1'b1}][c];
        end
        word_even <= read_even;
        word_odd <= read_odd;
        ls_data_even <= word_even;
        ls_data_odd <= word_odd;
    end

    // model the pixel FIFO with random reads and a chosen size

    int fifo_size = 1023;
    int drain_percent = 100;
    int fifo_level = 0;
    int fifo_peak = 0;
    int overflows = 0;
    longint credit_stalls = 0;

    always @(posedge clk) begin
        if (rst) begin
            fifo_level = 0;
            px_free <= 10'(fifo_size);
        end else begin
            if (px_valid)
                fifo_level++;
            if (fifo_level > fifo_size)
                overflows++;
            if (fifo_level > fifo_peak)
                fifo_peak = fifo_level;
            if (fifo_level > 0 && random_percent() < drain_percent)
                fifo_level--;
            if (fifo_level >= fifo_size - 8)
                credit_stalls++;
            px_free <= 10'(fifo_size - fifo_level);
        end
    end

    // keep the expected events in hand-over order

    typedef struct {
        string name;
        int buffer;
        int index;
        int frame;
        bit last;
        logic [3:0] flags;
        int groups;
        int last_row;
        bit check_delay;
        bit check_lane;
    } event_t;

    event_t events [$];
    logic [23:0] expected_partial [$][$];
    line_t expected_delay [$][$];
    line_t expected_lane [$][$];

    // count the results of each event
    int current = -1;
    int pixel_count = 0;
    int partial_wrong [$];
    int lane_wrong [$];
    int delay_wrong [$];
    int weight_wrong [$];
    int address_wrong [$];
    int last_sample_lanes [$];
    int order_wrong [$];
    int descriptor_wrong [$];
    int last_seen [$];
    int stray_words = 0;
    longint cycle = 0;
    logic [31:0][21:0] delay_history [HISTORY];
    logic [31:0][35:0] lane_history [HISTORY];
    logic [31:0][19:0] address_history [HISTORY];

    function automatic void start_results();
        partial_wrong.push_back(0);
        lane_wrong.push_back(0);
        delay_wrong.push_back(0);
        weight_wrong.push_back(0);
        address_wrong.push_back(0);
        last_sample_lanes.push_back(0);
        order_wrong.push_back(0);
        descriptor_wrong.push_back(0);
        last_seen.push_back(0);
    endfunction

    // compare one pixel word with the event's expectation
    function automatic void take_pixel(logic [47:0] word);
        event_t e = events[current];
        int p = pixel_count;
        int pixels = e.groups * 8 * (e.last_row + 1);
        logic [31:0][21:0] delays = delay_history[(cycle - LANE_TO_PIXEL - WEIGHT_TO_LANE) % HISTORY];
        logic [31:0][35:0] lanes = lane_history[(cycle - LANE_TO_PIXEL) % HISTORY];
        logic [31:0][19:0] addresses = address_history[(cycle - LANE_TO_PIXEL - WEIGHT_TO_LANE) % HISTORY];

        if (p >= pixels) begin
            order_wrong[current]++;
            detail($sformatf("%s event %0d: pixel word after the last pixel", e.name, current));
            return;
        end
        if (word[45:29] != 17'(p) || word[46] != (p == pixels - 1)) begin
            order_wrong[current]++;
            detail($sformatf("%s event %0d: pixel %0d carries index %0d, last %0d", e.name, current, p, word[45:29], word[46]));
        end
        if (word[46])
            last_seen[current] = 1;
        if ({word[23:12], word[11:0]} != expected_partial[current][p]) begin
            partial_wrong[current]++;
            detail($sformatf("%s event %0d pixel %0d: partial %h, expected %h", e.name, current, p,
                             {word[23:12], word[11:0]}, expected_partial[current][p]));
        end
        if (e.check_lane)
            for (int c = 0; c < 32; c++)
                if (lanes[c] != expected_lane[current][p][36 * c +: 36]) begin
                    lane_wrong[current]++;
                    detail($sformatf("%s event %0d pixel %0d lane %0d: LI, LQ %h, expected %h", e.name, current, p, c,
                                     lanes[c], expected_lane[current][p][36 * c +: 36]));
                end
        // Bank addresses of the line store rule, taken modulo 512, so a lane
        // at n = 1023 reads even address 0 of its own buffer.
        if (e.check_delay)
            for (int c = 0; c < 32; c++) begin
                logic [9:0] n = expected_delay[current][p][24 * c + 11 +: 10];
                logic [19:0] wanted = {1'(e.buffer), 9'((11'(n) + 11'd1) >> 1), 1'(e.buffer), n[9:1]};
                if (n == 10'd1023)
                    last_sample_lanes[current]++;
                if (addresses[c] != wanted) begin
                    address_wrong[current]++;
                    detail($sformatf("%s event %0d pixel %0d lane %0d: addresses %h %h for n %0d, expected %h %h", e.name,
                                     current, p, c, addresses[c][19:10], addresses[c][9:0], n, wanted[19:10], wanted[9:0]));
                end
            end
        if (e.check_delay)
            for (int c = 0; c < 32; c++) begin
                logic [21:0] wanted = expected_delay[current][p][24 * c +: 22];
                if (delays[c][21] != wanted[21]) begin
                    weight_wrong[current]++;
                    detail($sformatf("%s event %0d pixel %0d lane %0d: weight %0d, expected %0d", e.name, current, p, c,
                                     delays[c][21], wanted[21]));
                end else if (delays[c] != wanted) begin
                    delay_wrong[current]++;
                    detail($sformatf("%s event %0d pixel %0d lane %0d: weight %0d n %0d fc %0d i %0d, expected n %0d fc %0d i %0d",
                                     e.name, current, p, c, wanted[21], delays[c][20:11], delays[c][10:8], delays[c][7:0],
                                     wanted[20:11], wanted[10:8], wanted[7:0]));
                end
            end
        pixel_count++;
    endfunction

    function automatic void take_descriptor(logic [47:0] word);
        event_t e;
        if (current >= 0 && pixel_count != events[current].groups * 8 * (events[current].last_row + 1)) begin
            order_wrong[current]++;
            detail($sformatf("event %0d: descriptor after %0d pixels", current, pixel_count));
        end
        current++;
        pixel_count = 0;
        if (current >= events.size()) begin
            stray_words++;
            detail($sformatf("descriptor %h without a handed-over event", word));
            current--;
            return;
        end
        e = events[current];
        if (word[46:43] != 4'(e.index) || word[42] != e.last || word[41:26] != 16'(e.frame) || word[25:22] != e.flags
            || word[20:16] != 5'(e.groups) || word[9:0] != 10'(e.last_row)) begin
            descriptor_wrong[current]++;
            detail($sformatf("%s event %0d: descriptor %h, expected index %0d last %0d frame %0d flags %h groups %0d last row %0d",
                             e.name, current, word, e.index, e.last, e.frame, e.flags, e.groups, e.last_row));
        end
    endfunction

    int idle_data = 0;

    always @(posedge clk) begin
        if (!px_valid && px_data != '0)
            idle_data++;
        delay_history[cycle % HISTORY] = probe_delay;
        lane_history[cycle % HISTORY] = probe_lane;
        address_history[cycle % HISTORY] = probe_address;
        if (!rst && px_valid) begin
            if (px_data[47])
                take_descriptor(px_data);
            else if (current < 0)
                stray_words++;
            else
                take_pixel(px_data);
        end
        cycle++;
    end

    // follow buffer ownership and releases

    bit owned [2];
    int release_early = 0;
    int release_unowned = 0;
    int releases = 0;
    int buffer_event [2];
    logic release_seen = 1'b0;

    always @(posedge clk) begin
        if (release_toggle != release_seen) begin
            release_seen = release_toggle;
            releases++;
            if (!owned[release_buffer])
                release_unowned++;
            else if (buffer_event[release_buffer] >= 0 && !last_seen[buffer_event[release_buffer]])
                release_early++;
            owned[release_buffer] = 1'b0;
        end
    end

    // access the register bus

    // last GEOM values written, which no reset changes
    logic        written_mode = 1'b0;
    logic [13:0] written_rho = 14'd10390;
    logic [8:0]  written_last = 9'd511;

    task automatic register_write(logic [15:0] address, logic [31:0] data);
        @(negedge clk);
        rb_valid = 1'b1;
        rb_write = 1'b1;
        rb_addr = address;
        rb_wdata = data;
        @(negedge clk);
        rb_valid = 1'b0;
        rb_write = 1'b0;
        case (address)
            16'h3008: written_mode = data[0];
            16'h3009: written_rho = data[13:0];
            16'h300a: written_last = data[8:0];
            default: ;
        endcase
    endtask

    task automatic register_read(logic [15:0] address, output logic [31:0] data);
        @(negedge clk);
        rb_valid = 1'b1;
        rb_write = 1'b0;
        rb_addr = address;
        @(negedge clk);
        rb_valid = 1'b0;
        data = rb_rdata;
    endtask

    // Reset, with a read of IMG_COLS in the first cycle after it. The
    // engine copies rst once more, so its flops leave reset one edge later.
    task automatic reset_engine(string name);
        logic [31:0] value, mode, rho, last;
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        rb_valid = 1'b1;
        rb_write = 1'b0;
        rb_addr = 16'h3000;
        @(negedge clk);
        rb_valid = 1'b0;
        value = rb_rdata;
        check(value == 32'd192, $sformatf("%s: IMG_COLS reads 192 in the first cycle after a reset (%0d)", name, value));
        register_read(16'h3008, mode);
        register_read(16'h3009, rho);
        register_read(16'h300a, last);
        check(mode == 32'(written_mode) && rho == 32'(written_rho) && last == 32'(written_last),
              $sformatf("%s: GEOM_MODE, GEOM_RHO and GEOM_LAST read %0d, %0d and %0d after a reset, %0d, %0d and %0d written",
                        name, mode, rho, last, written_mode, written_rho, written_last));
        owned[0] = 1'b0;
        owned[1] = 1'b0;
        fifo_peak = 0;
    endtask

    // hand one buffer over, after the engine has released it
    task automatic hand_over(event_t e, line_t samples[$]);
        int waited = 0;
        while (owned[e.buffer]) begin
            @(negedge clk);
            if (++waited > 2000000)
                abort($sformatf("%s: buffer %0d never released", e.name, e.buffer));
        end
        foreach (samples[m])
            for (int c = 0; c < 32; c++)
                store[e.buffer][m][c] = samples[m][36 * c +: 36];
        @(negedge clk);
        filled_buffer = 1'(e.buffer);
        filled_index = 4'(e.index);
        filled_frame = 16'(e.frame);
        filled_last = e.last;
        filled_flags = e.flags;
        filled_toggle = !filled_toggle;
        owned[e.buffer] = 1'b1;
        buffer_event[e.buffer] = events.size() - 1;

        // hold the fields well past the three cycles the engine needs
        repeat (8) @(negedge clk);
    endtask

    // Hand a buffer over that the engine must release without a word. A
    // buffer event of -1 keeps the release monitor from asking for a last pixel.
    task automatic pass_over(event_t e, line_t samples[$]);
        int waited = 0;
        int words = 0;
        while (owned[e.buffer]) begin
            @(negedge clk);
            if (++waited > 2000000)
                abort($sformatf("%s: buffer %0d never released", e.name, e.buffer));
        end
        foreach (samples[m])
            for (int c = 0; c < 32; c++)
                store[e.buffer][m][c] = samples[m][36 * c +: 36];
        @(negedge clk);
        filled_buffer = 1'(e.buffer);
        filled_index = 4'(e.index);
        filled_frame = 16'(e.frame);
        filled_last = e.last;
        filled_flags = e.flags;
        filled_toggle = !filled_toggle;
        owned[e.buffer] = 1'b1;
        buffer_event[e.buffer] = -1;

        waited = 0;
        while (owned[e.buffer] && waited < 100000) begin
            @(negedge clk);
            if (px_valid)
                words++;
            waited++;
        end
        check(!owned[e.buffer] && words == 0,
              $sformatf("%s event %0d: passed over, released after %0d cycles with %0d pixel FIFO words", e.name, e.index,
                        waited, words));
    endtask

    // wait for every expected pixel, then report the checks of each event
    task automatic finish_events(int first, string what);
        int waited = 0;
        while (!(current == events.size() - 1 && current >= 0
                 && pixel_count == events[current].groups * 8 * (events[current].last_row + 1))) begin
            @(negedge clk);
            if (++waited > 4000000)
                abort($sformatf("%s: time-out, event %0d of %0d at pixel %0d", what, current, events.size(), pixel_count));
        end
        repeat (200) @(negedge clk);
        for (int k = first; k < events.size(); k++) begin
            string name = $sformatf("%s event %0d", events[k].name, events[k].index);
            int pixels = events[k].groups * 8 * (events[k].last_row + 1);
            check(descriptor_wrong[k] == 0, $sformatf("%s: descriptor fields", name));
            check(order_wrong[k] == 0 && last_seen[k], $sformatf("%s: %0d pixels in issue order, last flag on the last", name, pixels));
            check(partial_wrong[k] == 0, $sformatf("%s: partials bit for bit (%0d of %0d wrong)", name, partial_wrong[k], pixels));
            if (events[k].check_lane)
                check(lane_wrong[k] == 0, $sformatf("%s: lane outputs bit for bit (%0d of %0d wrong)", name, lane_wrong[k], 32 * pixels));
            if (events[k].check_delay) begin
                check(weight_wrong[k] == 0, $sformatf("%s: lane weights (%0d of %0d wrong)", name, weight_wrong[k], 32 * pixels));
                check(address_wrong[k] == 0, $sformatf("%s: even and odd bank addresses of every lane, %0d lanes at n = 1023 (%0d wrong)",
                                                       name, last_sample_lanes[k], address_wrong[k]));
                check(delay_wrong[k] == 0, $sformatf("%s: n, fc and i of every lane, weight 0 too (%0d of %0d wrong)",
                                                     name, delay_wrong[k], 32 * pixels));
            end
        end
        check(overflows == 0, $sformatf("%s: pixel FIFO never overfilled (peak %0d of %0d)", what, fifo_peak, fifo_size));
        check(stray_words == 0, $sformatf("%s: no pixel word outside an event", what));
        check(idle_data == 0, $sformatf("%s: px_data is 0 while px_valid is low (%0d cycles not)", what, idle_data));
        check(release_unowned == 0 && release_early == 0,
              $sformatf("%s: every release names an owned buffer after its last pixel (%0d releases)", what, releases));
    endtask

    // compute the specification arithmetic

    int rot_c [256];
    int rot_s [256];

    function automatic void make_tables();
        for (int i = 0; i < 256; i++) begin
            rot_c[i] = int'($floor(32767.0 * $cos(2.0 * 3.14159265358979323846 * i / 256.0) + 0.5));
            rot_s[i] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * i / 256.0) + 0.5));
        end
    endfunction

    function automatic int sat17(int value);
        return (value > 65535) ? 65535 : (value < -65536) ? -65536 : value;
    endfunction

    // form {LI, LQ} of one lane from samples n and n+1, fc, i and w
    function automatic logic [35:0] lane_value(logic [35:0] first, logic [35:0] second, logic [21:0] delay);
        int fc = int'(delay[10:8]);
        int i = int'(delay[7:0]);
        int first_i = int'(signed'(first[35:18]));
        int first_q = int'(signed'(first[17:0]));
        int second_i = int'(signed'(second[35:18]));
        int second_q = int'(signed'(second[17:0]));
        int y_i, y_q, a, b;
        longint k1, k2, k3, li, lq;
        if (!delay[21])
            return '0;
        y_i = first_i + (((second_i - first_i) * fc) >>> 3);
        y_q = first_q + (((second_q - first_q) * fc) >>> 3);
        a = sat17((y_i + 1) >>> 1);
        b = sat17((y_q + 1) >>> 1);
        k1 = longint'(rot_c[i]) * (a + b);
        k2 = longint'(rot_s[i] - rot_c[i]) * a;
        k3 = longint'(rot_c[i] + rot_s[i]) * b;
        li = (k1 - k3) >>> 15;
        lq = (k1 + k2) >>> 15;
        return {18'(li), 18'(lq)};
    endfunction

    function automatic logic [11:0] scale(longint sum, int shift);
        longint value = (shift == 0) ? sum : (sum + (longint'(1) << (shift - 1))) >>> shift;
        value = (value > 2047) ? 2047 : (value < -2047) ? -2047 : value;
        return 12'(value);
    endfunction

    // form the lanes and the partial of one pixel from the reference store
    logic [35:0] reference_store [1024][32];

    function automatic void spec_pixel(line_t delay, int shift, output line_t lanes, output logic [23:0] partial);
        longint sum_i = 0, sum_q = 0;
        lanes = '0;
        for (int c = 0; c < 32; c++) begin
            logic [21:0] d = delay[24 * c +: 22];
            int n = int'(d[20:11]);
            logic [35:0] value = lane_value(reference_store[n][c], reference_store[(n + 1) % 1024][c], d);
            lanes[36 * c +: 36] = value;
            sum_i += longint'(signed'(value[35:18]));
            sum_q += longint'(signed'(value[17:0]));
        end
        partial = {scale(sum_i, shift), scale(sum_q, shift)};
    endfunction

    // run the cases

    string vector_root;
    int frame_number = 100;

    task automatic write_registers(string dir, output logic [15:0] address[$], output logic [31:0] data[$]);
        load_regs({dir, "/regs.txt"}, address, data);

        // A linear regs.txt has no GEOM writes, and a curved GEOM_MODE
        // survives the reset, so clear it for a linear configuration.
        if (written_mode && reg_value(address, data, 16'h3008, 32'd0) == 32'd0)
            register_write(16'h3008, 32'd0);

        foreach (address[i])
            if (address[i][15:12] == 4'h3)
                register_write(address[i], data[i]);
    endtask

    // The start table (0x3800 to 0x3FFF) reads 0.
    task automatic read_back(string name, logic [15:0] address[$], logic [31:0] data[$]);
        logic [31:0] value, expected;
        int wrong = 0;
        int count = 0;
        int table_count = 0;
        detail_start();
        foreach (address[i])
            if (address[i][15:12] == 4'h3) begin
                register_read(address[i], value);
                count++;
                expected = data[i];
                if (address[i][15:11] == 5'b00111) begin
                    expected = '0;
                    table_count++;
                end
                if (value != expected) begin
                    wrong++;
                    detail($sformatf("register %h reads %h, %h expected", address[i], value, expected));
                end
            end
        check(wrong == 0, $sformatf("%s: %0d engine registers read back as written, %0d start table entries as 0", name,
                                    count - table_count, table_count));
    endtask

    function automatic bit curved_config(string name);
        logic [15:0] address [$];
        logic [31:0] data [$];
        load_regs({vector_root, "/", name, "/regs.txt"}, address, data);
        return reg_value(address, data, 16'h3008, 32'd0) == 32'd1;
    endfunction

    function automatic event_t make_event(string name, int index, int events_in_frame, logic [15:0] address[$],
                                          logic [31:0] data[$], bit probes);
        event_t e;
        int columns = int'(reg_value(address, data, 16'h3000, 32'd192));
        int rows = int'(reg_value(address, data, 16'h3001, 32'd512));
        e.name = name;
        e.buffer = events.size() % 2;
        e.index = index;
        e.frame = frame_number;
        e.last = (index == events_in_frame - 1);
        e.flags = '0;
        e.groups = columns / 8;
        e.last_row = rows - 1;
        e.check_delay = probes;
        e.check_lane = probes;
        return e;
    endfunction

    // check every event of one configuration against the model vectors
    task automatic model_config(string name, int size, int drain);
        string dir = {vector_root, "/", name};
        logic [15:0] address [$];
        logic [31:0] data [$];
        int first = events.size();
        int count;

        reset_engine(name);
        write_registers(dir, address, data);
        read_back(name, address, data);
        count = int'(reg_value(address, data, 16'h2001, 32'd16));
        fifo_size = size;
        drain_percent = drain;
        note($sformatf("%s: %0d events, pixel FIFO of %0d words drained at %0d%%", name, count, size, drain));
        detail_start();
        for (int k = 0; k < count; k++)
            model_event(name, k, count, address, data);
        frame_number++;
        finish_events(first, name);
    endtask

    // expect one event of the model vectors, and hand its buffer over
    task automatic model_event(string name, int k, int count, logic [15:0] address[$], logic [31:0] data[$]);
        string dir = {vector_root, "/", name};
        event_t e = make_event(name, k, count, address, data, 1'b1);
        logic [23:0] partials [$];
        line_t lines [$];
        line_t samples [$];
        load_hex($sformatf("%s/partial_e%0d.hex", dir, k), 6, lines);
        foreach (lines[i])
            partials.push_back(lines[i][23:0]);
        if (partials.size() != e.groups * 8 * (e.last_row + 1))
            abort($sformatf("%s: partial_e%0d.hex has %0d lines", name, k, partials.size()));
        load_hex($sformatf("%s/delay_e%0d.hex", dir, k), 192, lines);
        expected_delay.push_back(lines);

        // name the events whose lanes the far-source rule must all weight 0
        if (reg_value(address, data, 16'h3008, 32'd0) == 32'd1
            && reg_value(address, data, 16'(16'h3401 + 64 * k), 32'd0) > reg_value(address, data, 16'h3009, 32'd10390)) begin
            int weighted = 0;
            foreach (lines[p])
                for (int c = 0; c < 32; c++)
                    if (lines[p][24 * c + 21])
                        weighted++;
            check(weighted == 0, $sformatf("%s event %0d: ZV %0d above GEOM_RHO %0d, %0d weighted lanes in delay_e%0d.hex", name,
                                           k, reg_value(address, data, 16'(16'h3401 + 64 * k), 32'd0),
                                           reg_value(address, data, 16'h3009, 32'd10390), weighted, k));
        end

        load_hex($sformatf("%s/lane_e%0d.hex", dir, k), 288, lines);
        expected_lane.push_back(lines);
        expected_partial.push_back(partials);
        load_hex($sformatf("%s/cond_e%0d.hex", dir, k), 288, samples);
        if (samples.size() != 1024)
            abort($sformatf("%s: cond_e%0d.hex has %0d lines", name, k, samples.size()));
        events.push_back(e);
        start_results();
        hand_over(e, samples);
    endtask

    // GEOM_MODE = 1, the start table, GEOM_LAST and GEOM_RHO are written
    // while linear event 0 is beamformed, which must stay linear. Event 1 of
    // that frame must be passed over, and the next frame is curved.
    task automatic geometry_change(string linear, string curved);
        string name = {linear, " to ", curved};
        logic [15:0] address [$], curved_address [$];
        logic [31:0] data [$], curved_data [$];
        line_t samples [$];
        event_t e;
        int first = events.size();
        int count, waited, mode_pixel;

        reset_engine(name);
        write_registers({vector_root, "/", linear}, address, data);
        load_regs({vector_root, "/", curved, "/regs.txt"}, curved_address, curved_data);
        fifo_size = 24;
        drain_percent = 40;
        note($sformatf("%s: linear event 0, GEOM_MODE = 1 written in it, event 1 passed over, then a curved frame", name));
        detail_start();
        model_event(linear, 0, 2, address, data);

        // write the curved mode and its start table during event 0
        waited = 0;
        while (!(current == first && pixel_count >= 100)) begin
            @(negedge clk);
            if (++waited > 1000000)
                abort({name, ": linear event 0 never started"});
        end
        register_write(16'h3008, reg_value(curved_address, curved_data, 16'h3008, 32'd1));
        mode_pixel = pixel_count;
        foreach (curved_address[i])
            if (curved_address[i][15:11] == 5'b00111 || curved_address[i] == 16'h3009 || curved_address[i] == 16'h300a)
                register_write(curved_address[i], curved_data[i]);
        finish_events(first, {name, ", linear event 0"});
        check(mode_pixel < events[first].groups * 8 * (events[first].last_row + 1),
              $sformatf("%s: GEOM_MODE written at pixel %0d of linear event 0", name, mode_pixel));

        // event table and image registers with no event in the engine
        foreach (curved_address[i])
            if (curved_address[i][15:10] == 6'b001101 || (curved_address[i] >= 16'h3000 && curved_address[i] <= 16'h3007))
                register_write(curved_address[i], curved_data[i]);

        // event 1 of the linear frame
        e = make_event({name, ", linear"}, 1, 2, address, data, 1'b0);
        e.buffer = owned[0] ? 1 : 0;
        load_hex({vector_root, "/", linear, "/cond_e1.hex"}, 288, samples);
        pass_over(e, samples);
        frame_number++;

        // the curved frame
        first = events.size();
        count = int'(reg_value(curved_address, curved_data, 16'h2001, 32'd16));
        for (int k = 0; k < count; k++)
            model_event(curved, k, count, curved_address, curved_data);
        frame_number++;
        finish_events(first, {name, ", curved frame"});
    endtask

    // The testbench's own lane arithmetic must reproduce the model's lanes
    // before it is trusted for the cases below.
    task automatic check_reference(string name, int k);
        string dir = {vector_root, "/", name};
        logic [15:0] address [$];
        logic [31:0] data [$];
        line_t samples [$], delays [$], lanes [$], partials [$];
        line_t computed;
        logic [23:0] partial;
        int wrong = 0;

        load_regs({dir, "/regs.txt"}, address, data);
        load_hex($sformatf("%s/cond_e%0d.hex", dir, k), 288, samples);
        load_hex($sformatf("%s/delay_e%0d.hex", dir, k), 192, delays);
        load_hex($sformatf("%s/lane_e%0d.hex", dir, k), 288, lanes);
        load_hex($sformatf("%s/partial_e%0d.hex", dir, k), 6, partials);
        foreach (samples[m])
            for (int c = 0; c < 32; c++)
                reference_store[m][c] = samples[m][36 * c +: 36];
        detail_start();
        foreach (delays[p]) begin
            spec_pixel(delays[p], int'(reg_value(address, data, 16'h3007, 32'd7)), computed, partial);
            if (computed[1151:0] != lanes[p] || partial != partials[p][23:0]) begin
                wrong++;
                detail($sformatf("pixel %0d: testbench lanes or partial differ from the model", p));
            end
        end
        check(wrong == 0, $sformatf("%s event %0d: testbench lane arithmetic reproduces lane and partial files", name, k));
    endtask

    // a front end flagged in the hand-over gets zero weight on its 8 lanes
    task automatic flagged_event(string name);
        string dir = {vector_root, "/", name};
        logic [15:0] address [$];
        logic [31:0] data [$];
        line_t samples [$], delays [$], lanes [$];
        logic [23:0] partials [$];
        line_t computed;
        logic [23:0] partial;
        event_t e;
        int first = events.size();

        reset_engine({name, " flagged"});
        write_registers(dir, address, data);
        load_hex({dir, "/cond_e0.hex"}, 288, samples);
        load_hex({dir, "/delay_e0.hex"}, 192, delays);
        foreach (samples[m])
            for (int c = 0; c < 32; c++)
                reference_store[m][c] = samples[m][36 * c +: 36];
        foreach (delays[p]) begin
            for (int c = 16; c < 24; c++)
                delays[p][24 * c + 21] = 1'b0;
            spec_pixel(delays[p], int'(reg_value(address, data, 16'h3007, 32'd7)), computed, partial);
            lanes.push_back(computed);
            partials.push_back(partial);
        end
        e = make_event({name, " flagged"}, 0, 1, address, data, 1'b1);
        e.flags = 4'b0100;
        e.last = 1'b1;
        events.push_back(e);
        expected_partial.push_back(partials);
        expected_delay.push_back(delays);
        expected_lane.push_back(lanes);
        start_results();
        fifo_size = 200;
        drain_percent = 60;
        note($sformatf("%s: event 0 with front end 2 flagged, expected from the specification", name));
        hand_over(e, samples);
        frame_number++;
        finish_events(first, {name, " flagged"});
    endtask

    // Line store words at the 18-bit extremes, through whole lanes at every
    // rotation index of the geometry, expected from the specification.
    task automatic extreme_samples(string name);
        string dir = {vector_root, "/", name};
        logic [15:0] address [$];
        logic [31:0] data [$];
        line_t delays [$];
        line_t samples [$];
        int first = events.size();
        int index_used [256];
        int shift;
        localparam logic [17:0] HIGH = 18'h1ffff;
        localparam logic [17:0] LOW = 18'h20000;

        reset_engine({name, " extremes"});
        write_registers(dir, address, data);
        shift = int'(reg_value(address, data, 16'h3007, 32'd7));
        load_hex({dir, "/delay_e0.hex"}, 192, delays);
        foreach (delays[p])
            for (int c = 0; c < 32; c++)
                if (delays[p][24 * c + 21])
                    index_used[int'(delays[p][24 * c +: 8])]++;
        note($sformatf("%s extremes: weighted lanes at index 32 (45 degrees) %0d, at 96 %0d, at 160 %0d, at 224 %0d",
                       name, index_used[32], index_used[96], index_used[160], index_used[224]));
        check(index_used[32] > 0 && index_used[96] > 0 && index_used[160] > 0 && index_used[224] > 0,
              $sformatf("%s extremes: the geometry reaches the four 45-degree indexes with weight 1", name));

        for (int pattern = 0; pattern < 4; pattern++) begin
            event_t e;
            line_t lanes [$];
            logic [23:0] partials [$];
            line_t computed;
            logic [23:0] partial;
            samples.delete();
            for (int m = 0; m < 1024; m++) begin
                line_t line = '0;
                for (int c = 0; c < 32; c++) begin
                    logic [35:0] word;
                    case (pattern)
                        0: word = {HIGH, HIGH};
                        1: word = {LOW, LOW};
                        2: word = (m % 2 == 0) ? {HIGH, LOW} : {LOW, HIGH};
                        default: word = {($urandom() & 1) ? HIGH : LOW, ($urandom() & 1) ? HIGH : LOW};
                    endcase
                    line[36 * c +: 36] = word;
                    reference_store[m][c] = word;
                end
                samples.push_back(line);
            end
            lanes.delete();
            partials.delete();
            foreach (delays[p]) begin
                spec_pixel(delays[p], shift, computed, partial);
                lanes.push_back(computed);
                partials.push_back(partial);
            end
            e = make_event($sformatf("%s extremes pattern %0d", name, pattern), 0, 1, address, data, 1'b1);
            events.push_back(e);
            expected_partial.push_back(partials);
            expected_delay.push_back(delays);
            expected_lane.push_back(lanes);
            start_results();
            hand_over(e, samples);
            frame_number++;
        end
        fifo_size = 1023;
        drain_percent = 100;
        note($sformatf("%s extremes: a = b = full scale, a = b = negative full scale, alternating and random extremes", name));
        finish_events(first, {name, " extremes"});
    endtask

    // An engine reset inside an event abandons it. No word of it may follow,
    // and the next configuration starts cleanly after it.
    task automatic reset_inside_event(string name);
        string dir = {vector_root, "/", name};
        logic [15:0] address [$];
        logic [31:0] data [$];
        line_t samples [$];
        line_t lines [$];
        logic [23:0] partials [$];
        event_t e;
        int first = events.size();
        int waited = 0;
        int words_in_reset = 0;

        reset_engine({name, " reset inside an event"});
        write_registers(dir, address, data);
        e = make_event({name, " cut by a reset"}, 0, 2, address, data, 1'b0);
        load_hex({dir, "/partial_e0.hex"}, 6, lines);
        foreach (lines[i])
            partials.push_back(lines[i][23:0]);
        load_hex({dir, "/cond_e0.hex"}, 288, samples);
        expected_partial.push_back(partials);
        expected_delay.push_back(lines);
        expected_lane.push_back(lines);
        events.push_back(e);
        start_results();
        fifo_size = 1023;
        drain_percent = 100;
        hand_over(e, samples);
        while (!(current == first && pixel_count >= 300)) begin
            @(negedge clk);
            if (++waited > 100000)
                abort({name, " reset inside an event: the event never started"});
        end
        note($sformatf("%s: engine reset at pixel %0d of event 0", name, pixel_count));
        rst = 1'b1;
        repeat (4) begin
            @(negedge clk);
            if (px_valid)
                words_in_reset++;
        end
        rst = 1'b0;
        owned[0] = 1'b0;
        owned[1] = 1'b0;
        check(words_in_reset == 0, $sformatf("%s: px_valid low during the reset", name));
        check(partial_wrong[first] == 0 && order_wrong[first] == 0 && descriptor_wrong[first] == 0,
              $sformatf("%s: the %0d pixels before the reset were correct", name, pixel_count));

        // the cut event is complete as far as the monitor is concerned
        pixel_count = e.groups * 8 * (e.last_row + 1);
        last_seen[first] = 1;
        repeat (2000) @(negedge clk);
        check(order_wrong[first] == 0 && stray_words == 0,
              $sformatf("%s: no word of the cut event after the reset", name));
    endtask

    // GEOM values other than the reset values must also survive a reset.
    // The first linear configuration after this writes GEOM_MODE = 0.
    task automatic geometry_kept();
        reset_engine("configuration");
        register_write(16'h3008, 32'd1);
        register_write(16'h3009, 32'd12345);
        register_write(16'h300a, 32'd300);
        reset_engine("GEOM registers away from their reset values");
    endtask

    // image registers alone, as the host writes them after a reset
    task automatic write_image_registers(logic [15:0] address[$], logic [31:0] data[$]);
        foreach (address[i])
            if (address[i] >= 16'h3000 && address[i] <= 16'h3007)
                register_write(address[i], data[i]);
    endtask

    // hand over event k of a configuration, which the engine must pass over
    task automatic pass_over_event(string name, string why, int k, int count, logic [15:0] address[$],
                                   logic [31:0] data[$]);
        event_t e = make_event({name, why}, k, count, address, data, 1'b0);
        line_t samples [$];
        e.buffer = owned[0] ? 1 : 0;
        load_hex($sformatf("%s/%s/cond_e%0d.hex", vector_root, name, k), 288, samples);
        pass_over(e, samples);
    endtask

    // Write each GEOM register, then fields 0 to 3 of a table entry, with
    // the value it already holds. Event 1 after each write must be passed
    // over, and the frame after them must be bit-exact.
    task automatic geometry_writes(string name);
        string dir = {vector_root, "/", name};
        string written [5] = '{"GEOM_MODE", "GEOM_RHO", "GEOM_LAST", "GEOM_TABLE field 0", "GEOM_TABLE entry"};
        logic [15:0] address [$];
        logic [31:0] data [$];
        logic [15:0] entry;
        int first, count;

        reset_engine({name, " GEOM writes"});
        write_registers(dir, address, data);
        count = int'(reg_value(address, data, 16'h2001, 32'd16));
        if (count < 2)
            abort($sformatf("%s: the GEOM write case needs two events in a frame, not %0d", name, count));
        entry = 16'h3804;
        fifo_size = 100;
        drain_percent = 70;
        note($sformatf("%s: event 0, a write of the value held, event 1 passed over, for each GEOM register and entry 1",
                       name));

        foreach (written[w]) begin
            first = events.size();
            detail_start();
            model_event(name, 0, count, address, data);
            finish_events(first, $sformatf("%s before the %s write", name, written[w]));
            case (w)
                0: register_write(16'h3008, reg_value(address, data, 16'h3008, 32'd0));
                1: register_write(16'h3009, reg_value(address, data, 16'h3009, 32'd10390));
                2: register_write(16'h300a, reg_value(address, data, 16'h300a, 32'd511));
                3: register_write(entry, reg_value(address, data, entry, 32'd0));
                default:
                    for (int f = 0; f < 4; f++)
                        register_write(entry + 16'(f), reg_value(address, data, entry + 16'(f), 32'd0));
            endcase
            pass_over_event(name, {" after the ", written[w], " write"}, 1, count, address, data);
            frame_number++;
        end

        first = events.size();
        detail_start();
        for (int k = 0; k < count; k++)
            model_event(name, k, count, address, data);
        frame_number++;
        finish_events(first, {name, " after the GEOM writes"});
    endtask

    // Reset with the registers of the configuration in place, and write
    // only the image registers again. In curved mode event 1 must then be
    // passed over, and the frame after it shows the table, the event table
    // and the GEOM registers kept. In linear mode event 1 is beamformed.
    task automatic reset_first_event(string name);
        string dir = {vector_root, "/", name};
        logic [15:0] address [$];
        logic [31:0] data [$];
        bit curved = curved_config(name);
        int first = events.size();
        int count;

        load_regs({dir, "/regs.txt"}, address, data);
        count = int'(reg_value(address, data, 16'h2001, 32'd16));
        if (count < 2)
            abort($sformatf("%s: the reset case needs two events in a frame, not %0d", name, count));
        reset_engine({name, " reset before event 1"});
        write_image_registers(address, data);
        fifo_size = 24;
        drain_percent = 40;
        if (curved)
            note($sformatf("%s: engine reset, image registers written again, event 1 passed over, then a frame", name));
        else
            note($sformatf("%s: engine reset, image registers written again, event 1 beamformed, then a frame", name));

        detail_start();
        if (curved)
            pass_over_event(name, " after a curved reset", 1, count, address, data);
        else
            model_event(name, 1, count, address, data);
        frame_number++;
        for (int k = 0; k < count; k++)
            model_event(name, k, count, address, data);
        frame_number++;
        finish_events(first, {name, " after a reset"});
    endtask

    // count the weighted lanes of event 0 that read each start entry
    int entry_uses [512];

    function automatic void count_entry_uses(string name, logic [15:0] address[$], logic [31:0] data[$]);
        line_t delays [$];
        int rows = int'(reg_value(address, data, 16'h3001, 32'd512));
        int x0 = int'(signed'(reg_value(address, data, 16'h3002, -32'sd3895)));
        int dx = int'(signed'(reg_value(address, data, 16'h3003, 32'd41)));
        int element [32];

        for (int c = 0; c < 32; c++)
            element[c] = int'(signed'(reg_value(address, data, 16'(16'h3420 + c), 32'd0)));
        foreach (entry_uses[m])
            entry_uses[m] = 0;
        load_hex({vector_root, "/", name, "/delay_e0.hex"}, 192, delays);
        foreach (delays[p]) begin
            int column = (p / (8 * rows)) * 8 + p % 8;
            for (int c = 0; c < 32; c++) begin
                int difference = x0 + column * dx - element[c];
                if (difference < 0)
                    difference = -difference;
                if (delays[p][24 * c + 21] && difference < 512)
                    entry_uses[difference]++;
            end
        end
    endfunction

    // An engine reset between field 2 and field 3 of a table entry must
    // store the entry as written (design review finding 35). The entry is
    // first filled with wrong values, so a lost field 3 also fails the frame.
    task automatic table_entry_reset(string name);
        string dir = {vector_root, "/", name};
        logic [15:0] address [$];
        logic [31:0] data [$];
        logic [15:0] base;
        int first, count;
        int entry = 0;

        reset_engine({name, " table entry"});
        write_registers(dir, address, data);
        count = int'(reg_value(address, data, 16'h2001, 32'd16));

        // choose the entry that most weighted lanes read
        count_entry_uses(name, address, data);
        for (int m = 1; m < 512; m++)
            if (entry_uses[m] > (entry == 0 ? 0 : entry_uses[entry])
                && reg_value(address, data, 16'(16'h3800 + 4 * m), 32'd0) != '0)
                entry = m;
        check(entry > 0 && entry_uses[entry] > 0,
              $sformatf("%s: start entry %0d, with R0 %0d, is read by %0d weighted lanes of event 0", name, entry,
                        reg_value(address, data, 16'(16'h3800 + 4 * entry), 32'd0), entry_uses[entry]));
        base = 16'(16'h3800 + 4 * entry);

        // store wrong values, then write fields 0 to 2 of the right ones
        for (int f = 0; f < 4; f++)
            register_write(base + 16'(f), reg_value(address, data, base + 16'(f), 32'd0) + 32'd97);
        for (int f = 0; f < 3; f++)
            register_write(base + 16'(f), reg_value(address, data, base + 16'(f), 32'd0));

        reset_engine({name, " reset between fields 2 and 3"});
        register_write(base + 16'd3, reg_value(address, data, base + 16'd3, 32'd0));
        write_image_registers(address, data);
        fifo_size = 1023;
        drain_percent = 100;
        note($sformatf("%s: engine reset between fields 2 and 3 of entry %0d, then a whole frame", name, entry));

        first = events.size();
        detail_start();
        for (int k = 0; k < count; k++)
            model_event(name, k, count, address, data);
        frame_number++;
        finish_events(first, {name, " after the entry written across a reset"});
    endtask

    initial begin
        string list;
        string configs [$];
        string curved = "";

        begin_bench("engine");
        void'($value$plusargs("lane_lag=%d", LANE_TO_PIXEL));
        void'($value$plusargs("weight_lag=%d", WEIGHT_TO_LANE));
        make_tables();
        if (!$value$plusargs("vectors=%s", vector_root))
            abort("no +vectors=DIR given");
        if (!$value$plusargs("configs=%s", list))
            list = "reduced";
        split_list(list, configs);

        foreach (configs[i])
            if (curved == "" && curved_config(configs[i]))
                curved = configs[i];

        check_reference(configs[0], 0);
        geometry_kept();
        // vary the pixel FIFO from no credit stall to frequent ones
        foreach (configs[i])
            model_config(configs[i], (i % 4 == 0) ? 1023 : (i % 4 == 2) ? 100 : 24, (i % 4 == 0) ? 100 : (i % 4 == 2) ? 70 : 40);
        flagged_event(configs[0]);
        extreme_samples(configs[0]);
        reset_inside_event(configs[0]);
        reset_first_event(configs[0]);
        model_config(configs[configs.size() - 1], 24, 40);

        // both geometries, the change between them and a flag in curved mode
        check(curved != "", $sformatf("a curved configuration among %s", list));
        if (curved != "" && !curved_config(configs[0])) begin
            geometry_change(configs[0], curved);
            flagged_event(curved);
            geometry_writes(curved);
            reset_first_event(curved);
            table_entry_reset(curved);
        end else begin
            note("the geometry change needs a linear first configuration and a curved one, not run");
        end
        note($sformatf("credit stalls: %0d cycles with the FIFO within 8 words of full", credit_stalls));
        finish();
    end

    initial begin
        #50ms;
        abort("time-out of the whole run after 50 ms of simulated time");
    end

endmodule
