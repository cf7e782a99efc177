// Transmit block testbench
`timescale 1ps/1ps

module tb_transmit;

    import unit_pkg::*;

    localparam int CLOCK_PERIOD = 6250;
    localparam int PATTERN_CYCLES = 16;
    localparam int EVENT_PERIOD = 23040;
    localparam int EVENT_PERIOD_RESET = 333328;
    localparam int EVENTS_PER_FRAME = 16;
    localparam int PULSE_CYCLES = 16;

    localparam logic [15:0] ADDRESS_EVENT_PERIOD = 16'h2000;
    localparam logic [15:0] ADDRESS_EVENTS_PER_FRAME = 16'h2001;
    localparam logic [15:0] ADDRESS_RUN = 16'h2002;
    localparam logic [15:0] ADDRESS_EVENTS_DELAYED = 16'h2003;
    localparam logic [15:0] ADDRESS_EVENT_COUNT = 16'h2004;
    localparam logic [15:0] ADDRESS_TX_DELAY = 16'h2200;

    // The pattern flop changes 100 ps after the common rising edge, as a
    // clock-to-out delay, so the transmit domain first sees it on the
    // falling edge.
    localparam int TOGGLE_DELAY = 100;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #(CLOCK_PERIOD / 2) clk = !clk;

    logic        pattern_toggle = 1'b0;
    logic        rb_valid = 1'b0;
    logic        rb_write = 1'b0;
    logic [15:0] rb_addr = '0;
    logic [31:0] rb_wdata = '0;
    logic [31:0] rb_rdata;
    logic        rb_taken;
    logic        event_start_toggle;
    logic [3:0]  event_index;
    logic [15:0] event_frame;
    logic        event_buffer;
    logic        event_last;
    logic [1:0]  buffer_free = 2'b11;
    logic        pattern_on;
    logic        pulser_force_off = 1'b0;
    logic        tx_alive_toggle;
    logic [63:0] pulser_ctrl;
    logic        fe_spi_sclk;
    logic        fe_spi_mosi;
    logic [3:0]  fe_spi_cs_n;
    logic        fe_reset_n;
    logic        mux_spi_sclk;
    logic        mux_spi_mosi;
    logic        mux_spi_le;
    logic        mux_clr;

    transmit dut (
        .clk, .rst, .pattern_toggle,
        .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata, .rb_taken,
        .event_start_toggle, .event_index, .event_frame, .event_buffer, .event_last,
        .buffer_free, .pattern_on,
        .pulser_force_off, .tx_alive_toggle,
        .pulser_ctrl,
        .fe_spi_sclk, .fe_spi_mosi, .fe_spi_cs_n, .fe_reset_n,
        .mux_spi_sclk, .mux_spi_mosi, .mux_spi_le, .mux_clr
    );

    // delay tables of the 16 event indexes
    int delay_table[EVENTS_PER_FRAME][32];

    function automatic int max_delay(int index);
        int largest = 0;
        for (int ch = 0; ch < 32; ch++)
            if (delay_table[index][ch] > largest)
                largest = delay_table[index][ch];
        return largest;
    endfunction

    // Pattern toggle. Cycle numbers count rising edges of the transmit
    // clock, and the pattern count of an edge is the number of edges since
    // the latest edge on which the toggle changed.
    longint cycle = 0;
    longint next_toggle = PATTERN_CYCLES;
    longint last_toggle = -1;

    // One planned move of the edge due at cycle move_at. An early edge lands
    // move_count cycles after the edge at move_at. A late edge is left out
    // at move_at and comes move_count cycles later, or a whole pattern
    // later for count 0.
    longint move_at = -1;
    bit     move_early = 1'b0;
    int     move_count = 0;

    always @(posedge clk) begin
        bit change;
        cycle++;
        change = 1'b0;
        if (cycle == next_toggle) begin
            change = 1'b1;
            next_toggle = cycle + PATTERN_CYCLES;
            if (cycle == move_at) begin
                if (move_early) begin
                    next_toggle = cycle + move_count;
                end else begin
                    change = 1'b0;
                    next_toggle = cycle + ((move_count == 0) ? PATTERN_CYCLES : move_count);
                end
            end
        end
        if (change) begin
            last_toggle = cycle;
            #(TOGGLE_DELAY);
            pattern_toggle = !pattern_toggle;
        end
    end

    // Fires seen at the outputs, each with the pattern count of its edge and
    // the cycles since its fields last changed
    typedef struct {
        longint at;
        longint lead;
        longint count;
        int     index;
        int     frame;
        bit     buffer;
        bit     last;
        bit     on_pattern_edge;
    } fire_t;

    fire_t  fires[$];
    int     fire_total = 0;
    int     fires_off_pattern = 0;
    int     fires_off_listed = 0;
    longint fields_changed = -1;
    logic   start_last;
    logic [21:0] fields_last;
    bit     outputs_seen = 1'b0;
    longint latch_last = -1;
    logic   latch_level = 1'b0;

    // frontend stand-in: takes the event's buffer 4 cycles after the fire and
    // frees it 8,000 cycles (50 us) later
    longint take_at[2] = '{-1, -1};
    longint free_at[2] = '{-1, -1};

    // expected pulser controls
    typedef enum {EXACT, QUIET, QUIET_TO_FIRE, FREE} pulse_mode_t;
    pulse_mode_t pulse_mode = EXACT;
    longint exact_fire = -1;
    int     exact_index = 0;

    int     pulse_errors = 0;
    int     overlaps = 0;
    int     overlaps_total = 0;
    longint cycles_checked = 0;
    string  pulse_details[$];

    // first rise of each channel while a start watch is open
    bit     watch_open = 1'b0;
    longint first_rise[32];
    bit     first_rise_odd[32];
    logic [63:0] controls_last = '0;

    always @(negedge clk) begin
        logic [21:0] fields;

        // take the levels of the first cycle as the starting point
        fields = {event_index, event_frame, event_buffer, event_last};
        if (!outputs_seen) begin
            outputs_seen = 1'b1;
            start_last = event_start_toggle;
            fields_last = fields;
        end

        // note field changes and fires
        if (fields !== fields_last) begin
            fields_last = fields;
            fields_changed = cycle;
        end
        if (event_start_toggle !== start_last) begin
            fire_t fire;
            start_last = event_start_toggle;
            fire.at = cycle;
            fire.lead = cycle - fields_changed;
            fire.count = cycle - last_toggle;
            fire.index = event_index;
            fire.frame = event_frame;
            fire.buffer = event_buffer;
            fire.last = event_last;
            fire.on_pattern_edge = last_toggle == cycle;
            fires.push_back(fire);
            fire_total++;
            if (!fire.on_pattern_edge)
                fires_off_pattern++;
            take_at[event_buffer] = cycle + 4;
            free_at[event_buffer] = cycle + 8000;
            if (pulse_mode != QUIET) begin
                exact_fire = cycle;
                exact_index = event_index;
            end
            if (pulse_mode == QUIET_TO_FIRE)
                pulse_mode = EXACT;
        end

        // buffer flags of the frontend stand-in
        for (int b = 0; b < 2; b++) begin
            if (cycle == take_at[b])
                buffer_free[b] = 1'b0;
            if (cycle == free_at[b])
                buffer_free[b] = 1'b1;
        end

        // note the multiplexer latch
        if (mux_spi_le && !latch_level)
            latch_last = cycle;
        latch_level = mux_spi_le;

        // compare the controls
        cycles_checked++;
        for (int ch = 0; ch < 32; ch++) begin
            bit want_even;
            bit want_odd;
            logic even;
            logic odd;
            longint offset;
            want_even = 1'b0;
            want_odd = 1'b0;
            even = pulser_ctrl[2 * ch];
            odd = pulser_ctrl[2 * ch + 1];
            if (pulse_mode == EXACT && exact_fire >= 0) begin
                offset = cycle - exact_fire - delay_table[exact_index][ch];
                want_even = offset >= 0 && offset < PULSE_CYCLES;
                want_odd = offset >= PULSE_CYCLES && offset < 2 * PULSE_CYCLES;
            end
            if (pulse_mode != FREE && (even !== want_even || odd !== want_odd)) begin
                if (pulse_errors < detail_limit)
                    pulse_details.push_back($sformatf("cycle %0d channel %0d: controls %0d and %0d are %b and %b, expected %b and %b",
                                                      cycle, ch, 2 * ch, 2 * ch + 1, even, odd, want_even, want_odd));
                pulse_errors++;
            end
            if (even === 1'b1 && odd === 1'b1) begin
                if (overlaps < detail_limit)
                    pulse_details.push_back($sformatf("cycle %0d channel %0d: both controls high", cycle, ch));
                overlaps++;
                overlaps_total++;
            end
            if (watch_open && first_rise[ch] < 0) begin
                if (even === 1'b1 && controls_last[2 * ch] !== 1'b1) begin
                    first_rise[ch] = cycle;
                    first_rise_odd[ch] = 1'b0;
                end else if (odd === 1'b1 && controls_last[2 * ch + 1] !== 1'b1) begin
                    first_rise[ch] = cycle;
                    first_rise_odd[ch] = 1'b1;
                end
            end
        end
        controls_last = pulser_ctrl;
    end

    // report the pulse checks since the last report
    task automatic report_pulses(string what, string issue = "");
        bit ok = pulse_errors == 0 && overlaps == 0;
        string text = $sformatf("%s (%0d control mismatches, %0d cycles with both controls of a channel high)",
                                what, pulse_errors, overlaps);
        if (issue != "")
            listed_miss(ok, text, issue);
        else
            check(ok, text);
        foreach (pulse_details[i])
            note($sformatf("  mismatch %s", pulse_details[i]));
        clear_pulses();
    endtask

    function automatic void clear_pulses();
        pulse_errors = 0;
        overlaps = 0;
        pulse_details.delete();
    endfunction

    function automatic void open_watch();
        for (int ch = 0; ch < 32; ch++)
            first_rise[ch] = -1;
        watch_open = 1'b1;
    endfunction

    // wait for the falling edge after rising edge number target
    task automatic wait_cycle(longint target);
        while (cycle < target)
            @(negedge clk);
    endtask

    task automatic wait_fire(longint limit, string what, output fire_t fire);
        longint start = cycle;
        while (fires.size() == 0 && cycle - start < limit)
            @(negedge clk);
        if (fires.size() == 0)
            abort($sformatf("%s: no fire within %0d cycles", what, limit));
        fire = fires.pop_front();
    endtask

    // first edge of the current pattern at or after a cycle
    function automatic longint pattern_edge_from(longint start);
        return start + (((last_toggle - start) % PATTERN_CYCLES) + PATTERN_CYCLES) % PATTERN_CYCLES;
    endfunction

    // One register access. rb_valid is high for one cycle and the address
    // and data stay until the next access. A table word is on rb_rdata only
    // in the cycle before the second edge after the access, where the
    // crossing of this domain takes it, so the read data is taken there.
    task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
        @(negedge clk);
        rb_valid = 1'b1;
        rb_write = write;
        rb_addr = address;
        rb_wdata = data;
        @(negedge clk);
        rb_valid = 1'b0;
        rb_write = 1'b0;
        @(negedge clk);
        value = rb_rdata;
    endtask

    task automatic write_register(logic [15:0] address, logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, unused);
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] wanted, string what);
        logic [31:0] value;
        access(1'b0, address, '0, value);
        check(value == wanted, $sformatf("%s: 0x%04h reads %0d, expected %0d", what, address, value, wanted));
    endtask

    // expected fields of the next fire
    int next_index = 0;
    int next_frame = 0;
    int last_buffer = -1;
    longint last_fire = -1;

    // Check the fields of a fire and step to the next event. The buffer
    // alternates because the stand-in frees every buffer long before the
    // next decision. The previous buffer is undefined after a reset, so the
    // first fire is not checked for it.
    function automatic void check_fields(fire_t fire, string what);
        bit index_ok = fire.index == next_index && fire.frame == next_frame
                       && fire.last == (next_index == EVENTS_PER_FRAME - 1);
        bit buffer_ok = last_buffer < 0 || fire.buffer != last_buffer;
        check(index_ok && buffer_ok,
              $sformatf("%s: fields index %0d frame %0d last %0d buffer %0d, expected index %0d frame %0d and the other buffer than %0d",
                        what, fire.index, fire.frame, fire.last, fire.buffer, next_index, next_frame, last_buffer));
        next_index = (fire.index + 1) % EVENTS_PER_FRAME;
        next_frame = (fire.index == EVENTS_PER_FRAME - 1) ? fire.frame + 1 : fire.frame;
        last_buffer = fire.buffer;
    endfunction

    // Check a fire that no pattern move touched. After a running event it
    // must come on the first count 0 at which EVENT_PERIOD cycles have
    // passed since the previous fire.
    task automatic check_fire(fire_t fire, string what, bit follows_event);
        note($sformatf("%s: event %0d of frame %0d fired at cycle %0d", what, fire.index, fire.frame, fire.at));
        check(fire.on_pattern_edge,
              $sformatf("%s: event start toggle changed at pattern count %0d, expected 0", what, fire.count));
        if (follows_event)
            check(fire.at == pattern_edge_from(last_fire + EVENT_PERIOD),
                  $sformatf("%s: %0d cycles after the previous fire, on the first count 0 after EVENT_PERIOD %0d",
                            what, fire.at - last_fire, EVENT_PERIOD));
        check(fire.lead == PATTERN_CYCLES,
              $sformatf("%s: fields changed %0d cycles before the fire, on the decision edge 16 cycles ahead", what, fire.lead));
        check_fields(fire, what);
        last_fire = fire.at;
    endtask

    // one event without disturbance, pulses compared cycle by cycle
    task automatic plain_event(string what, bit follows_event = 1'b1, longint limit = EVENT_PERIOD + 4096);
        fire_t fire;
        int errors = unit_error_count();
        wait_fire(limit, what, fire);
        check_fire(fire, what, follows_event);
        wait_cycle(fire.at + max_delay(fire.index) + 2 * PULSE_CYCLES + 8);
        report_pulses($sformatf("%s: every control exact, delay cycles after the fire, %0d cycles to the last pulse",
                                what, max_delay(fire.index) + 2 * PULSE_CYCLES));
        check(unit_error_count() == errors, $sformatf("%s: no RTL assertion fired", what));
    endtask

    // Move the pattern edge of one armed event. The launch is the register
    // set at count 10 and high at count 11, so an edge moved to count 11 or
    // later comes after the launch, and one moved to count 10 or earlier is
    // seen before it.
    task automatic moved_event(bit early, int count);
        string what = $sformatf("edge %s at count %0d", early ? "early" : "late", count);
        longint planned = pattern_edge_from(last_fire + EVENT_PERIOD);
        longint decision = planned - PATTERN_CYCLES;
        int index = next_index;
        int errors = unit_error_count();
        bit after_launch = early && count >= 11;
        // A late edge leaves out the edge at the decision, and the documents
        // do not say whether a missing edge unlocks the count. For counts 11
        // to 15 and 0 the launch may or may not come before the move, so
        // either outcome below is accepted.
        bit open_launch = !early && (count >= 11 || count == 0);
        // An edge is seen three cycles after it moves, so a move at count 9
        // or 10 still launches and one at 13 to 15 still fires at the old
        // edge. These checks are listed misses.
        bit blind_launch = count == 9 || count == 10;
        bit blind_fire = count >= 13 && count <= 15;
        string issue = "a moved pattern edge is seen three cycles late";
        fire_t fire;

        note($sformatf("%s: event %0d decided at cycle %0d, planned fire %0d", what, index, decision, planned));
        move_at = decision;
        move_early = early;
        move_count = count;

        wait_cycle(decision + 1);
        check(fields_changed == decision,
              $sformatf("%s: event %0d armed, fields changed at cycle %0d (decision %0d)", what, index, fields_changed, decision));

        // watch the first rises from count 8, before any launch
        wait_cycle(decision + 8);
        if (after_launch || open_launch) begin
            report_pulses($sformatf("%s: controls low from the previous event to count 8", what));
            pulse_mode = FREE;
            open_watch();
        end

        // The documents give no bound on the relock, so this is only a time-out.
        wait_fire(200 * PATTERN_CYCLES, what, fire);
        note($sformatf("%s: event %0d fired at cycle %0d, %0d cycles after the planned fire", what, fire.index, fire.at,
                       fire.at - planned));
        if (blind_fire) begin
            listed_miss(fire.on_pattern_edge,
                        $sformatf("%s: event start toggle changed at count %0d of the moved pattern, expected 0", what, fire.count),
                        issue);
            if (!fire.on_pattern_edge)
                fires_off_listed++;
        end else begin
            check(fire.on_pattern_edge,
                  $sformatf("%s: event start toggle changed at count %0d of the moved pattern, expected 0", what, fire.count));
        end
        check_fields(fire, what);
        last_fire = fire.at;

        if (after_launch || open_launch) begin
            int from_launch = 0;
            int from_fire = 0;
            int silent = 0;
            wait_cycle(fire.at + 8);
            watch_open = 1'b0;
            for (int ch = 0; ch < 32; ch++) begin
                longint delay = delay_table[index][ch];
                if (first_rise[ch] == planned + delay && !first_rise_odd[ch])
                    from_launch++;
                if (first_rise[ch] == fire.at + delay && !first_rise_odd[ch])
                    from_fire++;
                if (first_rise[ch] < 0)
                    silent++;
                if (first_rise[ch] >= 0 && first_rise[ch] != planned + delay && first_rise[ch] != fire.at + delay
                    && pulse_details.size() < detail_limit)
                    pulse_details.push_back($sformatf("channel %0d first rise at cycle %0d on control %0d", ch,
                                                      first_rise[ch], 2 * ch + first_rise_odd[ch]));
            end
            if (after_launch)
                check(from_launch == 32,
                      $sformatf("%s: launched before the move, so every channel starts delay cycles after the planned fire (%0d of 32)",
                                what, from_launch));
            else
                check(from_launch == 32 || from_fire == 32,
                      $sformatf("%s: every channel starts delay cycles after the planned fire (%0d of 32) or after the actual fire (%0d of 32)",
                                what, from_launch, from_fire));
            foreach (pulse_details[i])
                note($sformatf("  mismatch %s", pulse_details[i]));

            // The documents leave open whether an event launched before the
            // move launches again at its actual fire, so these pulses are not
            // compared.
            wait_cycle(fire.at + 64);
            check(overlaps == 0, $sformatf("%s: both controls of a channel never high together (%0d cycles)", what, overlaps));
            clear_pulses();
            pulse_mode = EXACT;
        end else begin
            wait_cycle(fire.at + max_delay(index) + 2 * PULSE_CYCLES + 8);
            report_pulses($sformatf("%s: no pulse before the actual fire, then every control exact after it", what),
                          blind_launch ? issue : "");
        end
        if (blind_launch || blind_fire) begin
            listed_miss(unit_error_count() == errors, $sformatf("%s: no RTL assertion fired", what), issue);
            excuse_errors(unit_error_count() - errors);
        end else begin
            check(unit_error_count() == errors, $sformatf("%s: no RTL assertion fired", what));
        end
    endtask

    // every pattern count in turn, late and early, skipping the events of
    // indexes 0 and 1, whose long delays are kept for the other cases
    int move_step = 0;

    task automatic sweep_moves(int steps);
        for (int i = 0; i < steps; i++) begin
            int count = (move_step + 1) / 2;
            bit early = move_step % 2 == 0 && move_step != 0;
            if (move_step >= 31)
                return;
            while (next_index < 2)
                plain_event("event between moves");
            moved_event(early, count);
            move_step++;
        end
    endtask

    // Force-off in the middle of a pulse of a long event, released while
    // later channels still wait for their delay
    task automatic force_off_in_pulse();
        fire_t fire;
        int channel = 3;
        longint assert_at;
        wait_fire(EVENT_PERIOD + 4096, "force-off event", fire);
        check_fire(fire, "force-off event", 1'b1);
        wait_cycle(fire.at + delay_table[fire.index][channel] + 8);
        #(CLOCK_PERIOD / 4);
        report_pulses("force-off event: controls exact up to the force-off");
        check(pulser_ctrl[2 * channel] === 1'b1,
              $sformatf("force-off event: control %0d high when the force-off is asserted", 2 * channel));
        pulse_mode = QUIET;
        pulser_force_off = 1'b1;
        assert_at = cycle;
        #10;
        check(pulser_ctrl == '0 && assert_at == cycle,
              $sformatf("force-off: every control low 10 ps after the force-off, without a clock edge (0x%016h)", pulser_ctrl));
        wait_cycle(cycle + 160);
        #(CLOCK_PERIOD / 4);
        pulser_force_off = 1'b0;
        pulse_mode = QUIET_TO_FIRE;
        note("force-off released, channels 5 to 31 of the event still wait for their delay");
        wait_cycle(fire.at + max_delay(fire.index) + 2 * PULSE_CYCLES + 8);
        report_pulses("force-off: no control rises for the rest of the event after the release");
        plain_event("first event after the force-off");
    endtask

    // force-off held over a whole event, which still fires
    task automatic force_off_over_event();
        fire_t fire;
        wait_cycle(last_fire + 1000);
        pulse_mode = QUIET;
        pulser_force_off = 1'b1;
        note("force-off asserted between events");
        wait_fire(EVENT_PERIOD + 4096, "event while forced off", fire);
        check_fire(fire, "event while forced off", 1'b1);
        wait_cycle(fire.at + max_delay(fire.index) + 2 * PULSE_CYCLES + 200);
        #(CLOCK_PERIOD / 4);
        pulser_force_off = 1'b0;
        pulse_mode = QUIET_TO_FIRE;
        report_pulses("event while forced off: the event fires and every control stays low");
        plain_event("first event after the second force-off");
    endtask

    // transmit reset in the middle of the pulses of an event
    task automatic reset_in_pulse();
        fire_t fire;
        longint assert_at;
        longint release_at;
        logic [31:0] value;
        int index;
        wait_fire(EVENT_PERIOD + 4096, "reset event", fire);
        check_fire(fire, "reset event", 1'b1);
        index = fire.index;
        wait_cycle(fire.at + 10);
        #(CLOCK_PERIOD / 4);
        report_pulses("reset event: controls exact up to the reset");
        check(pulser_ctrl != '0, $sformatf("reset event: controls high when the reset is asserted (0x%016h)", pulser_ctrl));
        pulse_mode = QUIET_TO_FIRE;
        rst = 1'b1;
        assert_at = cycle;
        #10;
        check(pulser_ctrl == '0 && assert_at == cycle,
              $sformatf("transmit reset: every control low 10 ps after the reset, without a clock edge (0x%016h)", pulser_ctrl));

        // release after 32 cycles, as a synchronized reset does
        repeat (32) @(posedge clk);
        #(TOGGLE_DELAY);
        rst = 1'b0;
        release_at = cycle;

        // The copies of the block release one edge after rst, so the first
        // cycle after the reset starts on the next edge.
        @(negedge clk);
        @(negedge clk);
        rb_valid = 1'b1;
        rb_write = 1'b0;
        rb_addr = ADDRESS_EVENT_PERIOD;
        rb_wdata = '0;
        @(negedge clk);
        rb_valid = 1'b0;
        @(negedge clk);
        value = rb_rdata;
        check(value == EVENT_PERIOD_RESET,
              $sformatf("transmit reset: EVENT_PERIOD reads %0d in the first cycle after the reset, expected %0d",
                        value, EVENT_PERIOD_RESET));
        expect_register(ADDRESS_RUN, 0, "transmit reset: RUN back to its reset value");
        expect_register(ADDRESS_EVENT_COUNT, 0, "transmit reset: EVENT_COUNT back to its reset value");
        expect_register(ADDRESS_TX_DELAY + 16'(32 * index + 5), delay_table[index][5],
                        "transmit reset: TX_DELAY table kept");
        check(fires.size() == 0, "transmit reset: no event start during and after the reset");

        next_index = 0;
        next_frame = 0;
        last_buffer = -1;
        write_register(ADDRESS_EVENT_PERIOD, EVENT_PERIOD);
        write_register(ADDRESS_RUN, 1);
        note("sequencer restarted after the transmit reset");
        wait_fire(EVENT_PERIOD_RESET + 65536, "first event after the reset", fire);
        fires.push_front(fire);
        check(latch_last > release_at && latch_last < fire.at,
              $sformatf("first event after the reset: multiplexer latched at cycle %0d, before the fire at %0d",
                        latch_last, fire.at));
        plain_event("first event after the reset", 1'b0);
        plain_event("second event after the reset");
    endtask

    initial begin
        logic [31:0] value;
        begin_bench("transmit");

        // delays of each event index: a spread up to 4,095 for index 0, a
        // shuffle under 64 for index 1, and 0 to 6 for the others, whose
        // pulses of a launch before a move end before the next possible
        // launch
        for (int index = 0; index < EVENTS_PER_FRAME; index++)
            for (int ch = 0; ch < 32; ch++)
                case (index)
                    0: delay_table[index][ch] = (ch == 31) ? 4095 : ch * 131;
                    1: delay_table[index][ch] = (ch * 37 + 5) % 64;
                    default: delay_table[index][ch] = (ch * 5 + index) % 7;
                endcase

        // leave reset and program the tables
        repeat (20) @(posedge clk);
        #(TOGGLE_DELAY);
        rst = 1'b0;
        repeat (8) @(posedge clk);
        note("writing EVENT_PERIOD and the 512 delays");
        write_register(ADDRESS_EVENT_PERIOD, EVENT_PERIOD);
        for (int index = 0; index < EVENTS_PER_FRAME; index++)
            for (int ch = 0; ch < 32; ch++)
                write_register(ADDRESS_TX_DELAY + 16'(32 * index + ch), delay_table[index][ch]);
        expect_register(ADDRESS_EVENT_PERIOD, EVENT_PERIOD, "registers: EVENT_PERIOD written");
        expect_register(ADDRESS_EVENTS_PER_FRAME, EVENTS_PER_FRAME, "registers: EVENTS_PER_FRAME at its reset value");
        expect_register(ADDRESS_TX_DELAY + 16'(32 * 0 + 31), 4095, "registers: TX_DELAY of event 0, channel 31");
        expect_register(ADDRESS_TX_DELAY + 16'(32 * 9 + 4), delay_table[9][4], "registers: TX_DELAY of event 9, channel 4");
        write_register(ADDRESS_RUN, 1);
        note("RUN set");

        // plain events, then the moves, the force-offs and the reset
        // The documents do not say when the period count starts after a
        // reset, and an EVENT_PERIOD write takes effect at the next fire,
        // so the first event may wait for the reset period of 333,328 cycles.
        plain_event("event 0 of frame 0", 1'b0, EVENT_PERIOD_RESET + 65536);
        plain_event("event 1 of frame 0");
        sweep_moves(14);
        force_off_in_pulse();
        sweep_moves(14);
        plain_event("event 0 of frame 2");
        plain_event("event 1 of frame 2");
        sweep_moves(3);
        check(move_step == 31, $sformatf("pattern edge moved at all 16 counts, late and early (%0d moves)", move_step));
        force_off_over_event();

        expect_register(ADDRESS_EVENT_COUNT, fire_total,
                        $sformatf("registers: EVENT_COUNT counts the %0d fires", fire_total));
        expect_register(ADDRESS_EVENTS_DELAYED, 0, "registers: no event held back for a buffer");
        reset_in_pulse();

        check(fires_off_pattern == fires_off_listed,
              $sformatf("every one of %0d fires on a pattern edge (%0d elsewhere, %0d of them listed misses)", fire_total,
                        fires_off_pattern, fires_off_listed));
        check(overlaps_total == 0,
              $sformatf("both controls of a channel never high together in %0d cycles", cycles_checked));
        check(fires.size() == 0, $sformatf("no fire left unchecked (%0d)", fires.size()));
        finish();
    end

    initial begin
        #30ms;
        abort("time-out of the whole run after 30 ms of simulated time");
    end

endmodule
