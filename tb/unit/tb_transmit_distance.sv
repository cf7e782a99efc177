// Transmit distance testbench
`timescale 1ps/1ps

module tb_transmit_distance;

    import unit_pkg::*;

    localparam int PERIOD = 11111;
    localparam int TABLE_SIZE = 512;
    localparam int READY_TIMEOUT = 20000;

    // cycles from a pulse, and from a column's entry, to ready
    localparam int LINEAR_READY = 305;
    localparam int LAST_COLUMN_READY = 39;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(PERIOD / 2) clk = !clk;

    logic [23:0] source_offset = '0;
    logic [15:0] column_step = '0;
    logic [15:0] source_depth = '0;
    logic [31:0] source_depth_squared = '0;
    logic [15:0] kappa = '0;
    logic [15:0] source_phase = '0;
    logic        curved = 1'b0;
    logic [15:0] source_radius = '0;
    logic [21:0] curve_scale = '0;
    logic        start = 1'b0;
    logic        next = 1'b0;
    logic        take = 1'b0;
    logic        ready;
    logic        entry_valid = 1'b0;
    logic [2:0]  entry_column = '0;
    logic [22:0] entry_b = '0;
    logic [15:0] entry_w = '0;
    logic        entry_far = 1'b0;
    logic [23:0] step = '0;
    logic        load_next = 1'b0;
    logic        row = 1'b0;
    logic [15:0] transmit;
    logic        transmit_distant;
    logic [15:0] transmit_phase;

    transmit_distance dut (.*);

    typedef struct {
        string name;
        bit    curved;
        int    x0, dx, xv, zv, dz, kappa;
        int    groups, rows;
        int    rho;
        real   last_angle;
        int    empty_percent;
        int    first_entry;
        int    entry_gap;
        int    reset_after_entries;
        int    reset_at_group;
        bit    edge_entries;
    } event_t;

    // Table of one probe and grid, rounded half up. The grid puts
    // GEOM_LAST = 511 at last_angle degrees.
    longint table_b [TABLE_SIZE];
    longint table_w [TABLE_SIZE];

    function automatic longint round_half_up(real value);
        return longint'($floor(value + 0.5));
    endfunction

    function automatic void make_table(event_t settings);
        real grid = settings.last_angle * 3.14159265358979323846 / 180.0 / real'(TABLE_SIZE - 1);
        for (int m = 0; m < TABLE_SIZE; m++) begin
            real versine = 1.0 - $cos(real'(m) * grid);
            table_b[m] = round_half_up(512.0 * real'(settings.rho) * versine);
            table_w[m] = round_half_up(65536.0 * versine);
        end
    endfunction

    // reference column state, one per column of the event
    typedef struct {
        longint radius;
        longint remainder;
        longint phase;
        bit     distant;
        longint b;
        longint w;
        bit     far;
    } column_t;

    column_t columns [];

    function automatic longint sign_extend(int value, int bits);
        longint mask = (longint'(1) << bits) - 1;
        longint masked = longint'(value) & mask;
        return masked >= (longint'(1) << (bits - 1)) ? masked - (longint'(1) << bits) : masked;
    endfunction

    // offset of column c as the 24-bit generator forms it, and its magnitude
    function automatic longint column_magnitude(event_t settings, int c);
        longint offset = (sign_extend(settings.x0, 16) - sign_extend(settings.xv, 16)
                          + longint'(c) * sign_extend(settings.dx, 16)) & 24'hFFFFFF;
        if (offset >= (longint'(1) << 23))
            offset = (longint'(1) << 24) - offset;
        return offset;
    endfunction

    function automatic void square_root(longint value, output longint root, output longint remainder);
        root = 0;
        remainder = value;
        for (int k = 17; k >= 0; k--) begin
            longint trial = (root << (k + 1)) + (longint'(1) << (2 * k));
            if (trial <= remainder) begin
                remainder -= trial;
                root += longint'(1) << k;
            end
        end
    endfunction

    function automatic longint step_offset(event_t settings, int c);
        longint scale = 2 * longint'(settings.dz) * longint'(settings.rho - settings.zv);
        if (!settings.curved)
            return 0;
        return (scale * columns[c].w + 32768) >> 16;
    endfunction

    // start values of column c
    function automatic void column_start(event_t settings, int c);
        longint magnitude = column_magnitude(settings, c);
        longint radicand;
        bit beyond = magnitude >= (longint'(1) << 17);
        if (settings.curved)
            radicand = longint'(settings.zv) * settings.zv
                       + ((longint'(settings.rho - settings.zv) * columns[c].b + 128) >> 8);
        else
            radicand = (magnitude & 17'h1FFFF) * (magnitude & 17'h1FFFF) + longint'(settings.zv) * settings.zv;
        square_root(radicand, columns[c].radius, columns[c].remainder);
        columns[c].phase = (columns[c].radius * settings.kappa) & 16'hFFFF;
        columns[c].distant = beyond || (settings.curved && columns[c].far);

        // note what the event covers
        if (settings.curved && columns[c].far)
            far_columns++;
        else if (magnitude > largest_magnitude)
            largest_magnitude = magnitude;
        if (settings.curved && !columns[c].far && step_offset(settings, c) > largest_offset)
            largest_offset = step_offset(settings, c);
    endfunction

    // Six digits of one row. A column that is not yet distant must keep a
    // proper remainder, or the configuration breaks the six-digit rule.
    bit six_digit_broken;

    function automatic void column_row(event_t settings, int c, longint row_step);
        longint width = 2 * columns[c].radius;
        longint remainder = columns[c].remainder + row_step;
        longint delta = 0;
        for (int k = 5; k >= 0; k--) begin
            longint trial = (width << k) + (longint'(1) << (2 * k));
            if (trial <= remainder) begin
                remainder -= trial;
                width += longint'(2) << k;
                delta += longint'(1) << k;
            end
        end
        if (!columns[c].distant && remainder > 2 * (columns[c].radius + delta))
            six_digit_broken = 1'b1;
        columns[c].radius += delta;
        columns[c].remainder = remainder;
        columns[c].phase = (columns[c].phase + delta * settings.kappa) & 16'hFFFF;
        columns[c].distant = columns[c].distant || columns[c].radius[17];
    endfunction

    // expected outputs two cycles after each issued word
    typedef struct {
        longint due;
        int     column;
        int     row;
        logic [15:0] transmit;
        logic        distant;
        logic [15:0] phase;
    } expect_t;

    expect_t expected [$];
    longint  cycle;
    int      pixels;
    int      wrong;
    int      distant_pixels;
    int      far_columns;
    int      empty_frames;
    longint  largest_magnitude;
    longint  largest_offset;

    function automatic void expect_pixel(event_t settings, int c, int r);
        expect_t pixel;
        longint path = (columns[c].radius - settings.zv) & 18'h3FFFF;
        pixel.due = cycle + 2;
        pixel.column = c;
        pixel.row = r;
        pixel.transmit = 16'(path);
        pixel.distant = columns[c].distant || (path >> 15) != 0 || ((path >> 5) & 10'h3FF) == 10'h3FF;
        pixel.phase = 16'(columns[c].phase - ((longint'(settings.zv) * settings.kappa - 128) & 16'hFFFF));
        expected.push_back(pixel);
        distant_pixels += pixel.distant;
    endfunction

    function automatic void check_outputs();
        expect_t pixel;
        if (expected.size() == 0 || expected[0].due != cycle)
            return;
        pixel = expected.pop_front();
        pixels++;
        if (transmit_distant !== pixel.distant
            || (!pixel.distant && (transmit !== pixel.transmit || transmit_phase !== pixel.phase))) begin
            wrong++;
            detail($sformatf("column %0d row %0d: transmit %0d distant %b phase %0d, expected %0d %b %0d",
                             pixel.column, pixel.row, transmit, transmit_distant, transmit_phase,
                             pixel.transmit, pixel.distant, pixel.phase));
        end
    endfunction

    // entries waiting to be sent, in column order
    typedef struct {
        longint due;
        int     column;
        longint b;
        longint w;
        bit     far;
    } entry_t;

    entry_t entry_queue [$];
    int     entries_sent;
    longint last_entry_cycle;

    // Move b to the next value at which only the rounded Dv_0 is a perfect
    // square, and w to the next value at which Bv rounds up, so that either
    // rounding shows in the distances.
    function automatic bit edge_entry(event_t settings, inout longint b, inout longint w);
        longint source_radius_value = settings.rho - settings.zv;
        longint scale = 2 * longint'(settings.dz) * source_radius_value;
        longint root, remainder, truncated_root, truncated_remainder;
        if (source_radius_value <= 0)
            return 1'b0;
        square_root(longint'(settings.zv) * settings.zv + ((source_radius_value * b + 128) >> 8), root, remainder);
        for (longint k = root + 1; k < root + 100000; k++) begin
            longint target = k * k - longint'(settings.zv) * settings.zv;
            longint candidate = (256 * target - 128 + source_radius_value - 1) / source_radius_value;
            if (candidate >= (longint'(1) << 23))
                break;
            if (source_radius_value * candidate < 256 * target) begin
                b = candidate;
                break;
            end
        end
        while (w < 65535 && ((scale * w) & 16'hFFFF) < 32768)
            w++;

        // confirm both edges
        square_root(longint'(settings.zv) * settings.zv + ((source_radius_value * b + 128) >> 8), root, remainder);
        square_root(longint'(settings.zv) * settings.zv + ((source_radius_value * b) >> 8),
                    truncated_root, truncated_remainder);
        return remainder == 0 && truncated_root != root && ((scale * w) & 16'hFFFF) >= 32768;
    endfunction

    int edge_columns;

    function automatic void schedule_entries(event_t settings, int group);
        longint due = cycle + $urandom_range(settings.first_entry, 0);
        for (int j = 0; j < 8; j++) begin
            entry_t entry;
            int c = group * 8 + j;
            longint magnitude = column_magnitude(settings, c);
            entry.due = due;
            entry.column = j;
            entry.far = magnitude > TABLE_SIZE - 1;
            entry.b = entry.far ? longint'($urandom_range(32'h7FFFFF, 0)) : table_b[magnitude];
            entry.w = entry.far ? longint'($urandom_range(32'hFFFF, 0)) : table_w[magnitude];
            if (settings.edge_entries && !entry.far)
                edge_columns += edge_entry(settings, entry.b, entry.w);
            columns[c].b = entry.b;
            columns[c].w = entry.w;
            columns[c].far = entry.far;
            entry_queue.push_back(entry);
            due += 1 + $urandom_range(settings.entry_gap, 0);
        end
    endfunction

    function automatic void drive_entry();
        entry_valid = 1'b0;
        if (entry_queue.size() == 0 || entry_queue[0].due > cycle)
            return;
        entry_valid = 1'b1;
        entry_column = 3'(entry_queue[0].column);
        entry_b = 23'(entry_queue[0].b);
        entry_w = 16'(entry_queue[0].w);
        entry_far = entry_queue[0].far;
        void'(entry_queue.pop_front());
        entries_sent++;
        last_entry_cycle = cycle;
    endfunction

    // ready against the group's pulse and its last entry
    longint pulse_cycle;
    bit     ready_before;
    int     ready_rises;
    int     ready_wrong;
    bit     curved_event;

    function automatic void track_ready();
        if (ready && !ready_before) begin
            longint earliest = pulse_cycle + LINEAR_READY;
            ready_rises++;
            if (curved_event && last_entry_cycle + LAST_COLUMN_READY > earliest)
                earliest = last_entry_cycle + LAST_COLUMN_READY;
            if (curved_event ? cycle < earliest || entry_queue.size() != 0 : cycle != earliest) begin
                ready_wrong++;
                detail($sformatf("ready at cycle %0d, pulse at %0d, last entry at %0d, %0d entries not sent",
                                 cycle, pulse_cycle, last_entry_cycle, entry_queue.size()));
            end
        end
        ready_before = ready;
    endfunction

    // one cycle: check the outputs, then clear the pulses
    task automatic tick();
        @(negedge clk);
        cycle++;
        start = 1'b0;
        next = 1'b0;
        take = 1'b0;
        check_outputs();
        track_ready();
    endtask

    // Issue words as the engine control does. Frames of eight words are
    // decided at slot 5, a first row only with ready, which it takes, and
    // load_next runs one word ahead of the columns that it loads.
    typedef enum {EMPTY, ROW} frame_t;

    task automatic run_event(event_t settings, output bit stopped);
        frame_t kind = EMPTY;
        frame_t following = EMPTY;
        int group = 0;
        int row_index = 0;
        int next_group = 0;
        int next_row = 0;
        bit done = 1'b0;
        bit pulse_next = 1'b0;
        int pulse_group = 0;
        longint waited = 0;

        stopped = 1'b0;
        if (settings.curved)
            note($sformatf("event %s: curved, %0d groups of %0d rows, XV %0d, ZV %0d, DZ %0d, RHO %0d, 511 at %0.1f degrees",
                           settings.name, settings.groups, settings.rows, settings.xv, settings.zv, settings.dz, settings.rho, settings.last_angle));
        else
            note($sformatf("event %s: linear, %0d groups of %0d rows, XV %0d, ZV %0d, DZ %0d",
                           settings.name, settings.groups, settings.rows, settings.xv, settings.zv, settings.dz));
        if (settings.curved)
            make_table(settings);
        columns = new[settings.groups * 8];
        pixels = 0;
        wrong = 0;
        distant_pixels = 0;
        far_columns = 0;
        empty_frames = 0;
        largest_magnitude = 0;
        largest_offset = 0;
        edge_columns = 0;
        ready_rises = 0;
        ready_wrong = 0;
        six_digit_broken = 1'b0;
        entries_sent = 0;
        curved_event = settings.curved;
        detail_start();

        // set the event constants and start it in the cycle after a reset ends
        tick();
        rst = 1'b0;
        source_offset = 24'(sign_extend(settings.x0, 16) - sign_extend(settings.xv, 16));
        column_step = 16'(settings.dx);
        source_depth = 16'(settings.zv);
        source_depth_squared = 32'(longint'(settings.zv) * settings.zv);
        kappa = 16'(settings.kappa);
        source_phase = 16'(longint'(settings.zv) * settings.kappa - 128);
        curved = settings.curved;
        source_radius = 16'(settings.rho - settings.zv);
        curve_scale = 22'(2 * longint'(settings.dz) * longint'(settings.rho - settings.zv));
        start = 1'b1;
        pulse_cycle = cycle;
        schedule_entries(settings, 0);
        drive_entry();
        step = '0;
        load_next = 1'b0;
        row = 1'b0;

        while (!done) begin
            for (int slot = 0; slot < 8; slot++) begin
                bit first = kind == ROW && row_index == 0;

                tick();

                // stop the event for a reset
                if ((settings.reset_after_entries > 0 && entries_sent >= settings.reset_after_entries)
                    || (settings.reset_at_group > 0 && group == settings.reset_at_group && row_index == 3)) begin
                    stopped = 1'b1;
                    return;
                end

                if (slot == 0 && pulse_next) begin
                    next = 1'b1;
                    pulse_cycle = cycle;
                    schedule_entries(settings, pulse_group);
                    pulse_next = 1'b0;
                end
                drive_entry();

                // decide the next frame
                if (slot == 5) begin
                    following = EMPTY;
                    if (next_group < settings.groups && $urandom_range(99, 0) >= settings.empty_percent) begin
                        if (next_row != 0) begin
                            following = ROW;
                        end else if (ready) begin
                            following = ROW;
                            take = 1'b1;
                            waited = 0;
                        end
                    end
                    if (next_group < settings.groups && next_row == 0 && following == EMPTY) begin
                        waited += 8;
                        if (waited > READY_TIMEOUT)
                            abort($sformatf("event %s: no ready for group %0d after %0d cycles",
                                            settings.name, next_group, waited));
                    end
                end

                // issue word of this slot
                step = kind == ROW ? 24'((2 * (longint'(row_index) * settings.dz + settings.zv) + settings.dz) * settings.dz) : '0;
                row = kind == ROW;
                if (slot == 7)
                    load_next = following == ROW && next_row == 0;
                else
                    load_next = first;

                if (kind == ROW) begin
                    int c = group * 8 + slot;
                    if (row_index == 0)
                        column_start(settings, c);
                    expect_pixel(settings, c, row_index);
                    column_row(settings, c, (longint'(step) + step_offset(settings, c)) & 24'hFFFFFF);
                end
            end

            // move to the next frame
            empty_frames += kind == EMPTY;
            if (kind == ROW && row_index == 0 && group + 1 < settings.groups) begin
                pulse_next = 1'b1;
                pulse_group = group + 1;
            end
            kind = following;
            if (kind == ROW) begin
                group = next_group;
                row_index = next_row;
                next_row++;
                if (next_row == settings.rows) begin
                    next_row = 0;
                    next_group++;
                end
            end
            done = next_group == settings.groups && kind == EMPTY;
        end

        // drain the last words
        step = '0;
        row = 1'b0;
        load_next = 1'b0;
        repeat (4) begin
            tick();
            drive_entry();
        end

        if (settings.curved)
            note($sformatf("event %s: %0d distant pixels, %0d empty frames, %0d far columns, largest mv %0d and Bv %0d",
                           settings.name, distant_pixels, empty_frames, far_columns, largest_magnitude, largest_offset));
        else
            note($sformatf("event %s: %0d distant pixels, %0d empty frames, largest |x_c - XV| %0d",
                           settings.name, distant_pixels, empty_frames, largest_magnitude));
        if (settings.edge_entries)
            check(edge_columns == settings.groups * 8 - far_columns,
                  $sformatf("event %s: %0d of %0d near columns on the rounding edges of Dv_0 and Bv",
                            settings.name, edge_columns, settings.groups * 8 - far_columns));
        check(wrong == 0 && pixels == settings.groups * settings.rows * 8,
              $sformatf("event %s: %0d of %0d pixels match", settings.name, pixels - wrong, settings.groups * settings.rows * 8));
        if (settings.curved)
            check(ready_wrong == 0 && ready_rises == settings.groups,
                  $sformatf("event %s: ready rose %0d times for %0d groups, %0d too early",
                            settings.name, ready_rises, settings.groups, ready_wrong));
        else
            check(ready_wrong == 0 && ready_rises == settings.groups,
                  $sformatf("event %s: ready rose %0d times for %0d groups, %0d early or late",
                            settings.name, ready_rises, settings.groups, ready_wrong));
        check(!six_digit_broken, $sformatf("event %s: every row within six digits", settings.name));
    endtask

    // Assert the reset for three cycles in mid-event. The next event
    // starts in the first cycle after it ends.
    task automatic reset_now(string why);
        note($sformatf("reset %s", why));
        rst = 1'b1;
        step = '0;
        row = 1'b0;
        load_next = 1'b0;
        entry_queue.delete();
        expected.delete();
        ready_before = 1'b0;
        repeat (3) begin
            tick();
            drive_entry();
        end
    endtask

    function automatic event_t make_event(string name, bit is_curved, int x0, int dx, int xv, int zv, int dz,
                                          int k, int groups, int rows, int rho, real last_angle);
        event_t settings;
        settings.name = name;
        settings.curved = is_curved;
        settings.x0 = x0;
        settings.dx = dx;
        settings.xv = xv;
        settings.zv = zv;
        settings.dz = dz;
        settings.kappa = k;
        settings.groups = groups;
        settings.rows = rows;
        settings.rho = rho;
        settings.last_angle = last_angle;
        settings.empty_percent = 30;
        settings.first_entry = 20;
        settings.entry_gap = 2;
        settings.reset_after_entries = 0;
        settings.reset_at_group = 0;
        settings.edge_entries = 1'b0;
        return settings;
    endfunction

    initial begin
        event_t events [$];
        event_t settings;
        bit stopped;
        int seed = 1;

        begin_bench("transmit_distance");
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        note($sformatf("seed %0d", seed));

        // linear, across the aperture and from a deep source
        events.push_back(make_event("linear_centre", 0, -3937, 330, 0, 0, 20, 1024, 3, 40, 0, 0.0));
        events.push_back(make_event("linear_deep_source", 0, -30000, 3500, 1500, 12000, 63, 777, 3, 60, 0, 0.0));

        // linear columns past 2^17 and past the store, with entries that must be ignored
        settings = make_event("linear_beyond", 0, -32768, 32767, 32767, 100, 5, 1024, 1, 12, 0, 0.0);
        events.push_back(settings);

        // curved from the arc, grid differences 0 to 511 and far columns
        settings = make_event("curved_surface", 1, -511, 73, 0, 0, 63, 1024, 2, 320, 16383, 89.0);
        settings.empty_percent = 15;
        events.push_back(settings);
        events.push_back(make_event("curved_wide", 1, -520, 40, 0, 0, 31, 2000, 4, 30, 8000, 70.0));

        // curved from a source just inside the centre, with slow entries
        settings = make_event("curved_near_centre", 1, -300, 37, 20, 3990, 17, 1331, 3, 60, 4000, 60.0);
        settings.first_entry = 40;
        settings.entry_gap = 70;
        events.push_back(settings);
        events.push_back(make_event("curved_at_centre", 1, -200, 50, -10, 3000, 9, 500, 1, 20, 3000, 45.0));

        // table entries on the rounding edges, from a large and a small source radius
        settings = make_event("curved_edges_far_source", 1, -480, 61, 0, 0, 45, 1024, 2, 40, 16383, 85.0);
        settings.edge_entries = 1'b1;
        events.push_back(settings);
        settings = make_event("curved_edges_near_source", 1, -300, 41, -25, 2900, 12, 3000, 2, 40, 3000, 70.0);
        settings.edge_entries = 1'b1;
        events.push_back(settings);

        // linear again after curved events
        events.push_back(make_event("linear_after_curved", 0, -3000, 250, -500, 2000, 30, 1024, 2, 25, 0, 0.0));

        // one row per group, so the starts of every group are waited for
        settings = make_event("curved_single_rows", 1, -400, 29, 30, 200, 40, 900, 4, 1, 12000, 80.0);
        settings.empty_percent = 0;
        events.push_back(settings);

        // a reset while the starts are formed, and one while rows are issued
        settings = make_event("curved_reset_in_starts", 1, -300, 41, 0, 500, 25, 1024, 2, 20, 9000, 75.0);
        settings.reset_after_entries = 3;
        events.push_back(settings);
        events.push_back(make_event("curved_after_reset", 1, -250, 33, 15, 800, 21, 1100, 2, 30, 9000, 75.0));
        settings = make_event("curved_reset_in_rows", 1, -300, 41, 0, 500, 25, 1024, 3, 20, 9000, 75.0);
        settings.reset_at_group = 1;
        events.push_back(settings);
        events.push_back(make_event("linear_after_reset", 0, -3937, 330, 100, 50, 20, 1024, 2, 20, 0, 0.0));

        repeat (4)
            @(negedge clk);

        foreach (events[i]) begin
            run_event(events[i], stopped);
            if (stopped)
                reset_now($sformatf("in event %s after %0d entries", events[i].name, entries_sent));
        end

        finish();
    end

endmodule
