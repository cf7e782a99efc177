// Capture array testbench
`timescale 1ps/1ps

module tb_capture;

    import unit_pkg::*;

    // The reference is exactly four conditioning periods, as from PLL A.
    localparam int COND_HALF = 4167;
    localparam int REF_HALF = 4 * COND_HALF;
    localparam real SLOT_TIME = 2.0 * COND_HALF;
    localparam real SETTLE_MIN = 8330.0;

    logic ref_clk = 1'b0;
    logic cond_clk = 1'b0;
    logic cond_rst = 1'b1;
    logic capture_rst = 1'b1;

    always #REF_HALF ref_clk = !ref_clk;
    always #COND_HALF cond_clk = !cond_clk;

    wire  [3:0]   fe_dclk_p;
    wire  [31:0]  fe_data_p;
    logic [3:0]   pattern_count = '0;
    logic         pattern_on = 1'b0;
    logic         rb_valid = 1'b0;
    logic         rb_write = 1'b0;
    logic [15:0]  rb_addr = '0;
    logic [31:0]  rb_wdata = '0;
    logic [31:0]  rb_rdata;
    logic         sample_strobe;
    logic [383:0] sample_words;
    logic [3:0]   slot_delay;
    logic [3:0]   fe_aligned;
    logic [3:0]   fe_flagged;
    logic         check_done;
    logic [3:0]   fe_clock_running;

    capture_array dut (
        .fe_dclk_p, .fe_data_p,
        .cond_clk, .cond_rst, .capture_rst, .pattern_count, .pattern_toggle_seen(1'b0), .pattern_on,
        .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata,
        .sample_strobe, .sample_words, .slot_delay, .fe_aligned, .fe_flagged, .check_done,
        .fe_clock_running
    );

    // place four front ends at different phases inside the budget
    localparam real PHASE [4] = '{1000.0, 2500.0, 4000.0, 5500.0};
    longint sample_index [4];

    for (genvar f = 0; f < 4; f++) begin : g_front_end
        fe_model #(.NAME(f == 0 ? "fe0" : f == 1 ? "fe1" : f == 2 ? "fe2" : "fe3"), .INDEX(f), .PHASE_PS(PHASE[f]),
                   .REF_PERIOD_PS(2.0 * REF_HALF)) model (
            .ref_clk, .reset_n(1'b1), .spi_sclk(1'b0), .spi_mosi(1'b0), .spi_cs_n(1'b1), .spi_miso(),
            .dclk(fe_dclk_p[f]), .data(fe_data_p[8 * f +: 8]), .sample_index(sample_index[f])
        );
    end

    // with a spacing, front end f sits f spacings after front end 0
    task automatic set_phases(real shift, real spacing = -1.0);
        g_front_end[0].model.set_phase(PHASE[0] + shift);
        g_front_end[1].model.set_phase((spacing < 0.0 ? PHASE[1] : PHASE[0] + spacing) + shift);
        g_front_end[2].model.set_phase((spacing < 0.0 ? PHASE[2] : PHASE[0] + 2.0 * spacing) + shift);
        g_front_end[3].model.set_phase((spacing < 0.0 ? PHASE[3] : PHASE[0] + 3.0 * spacing) + shift);
    endtask

    // note the transitions of each front end at the crossing
    realtime last_change [4];
    realtime earlier_change [4];

    logic [3:0] markers;
    logic [3:0] markers_seen = '0;

    assign markers = dut.marker;

    always @(markers) begin
        for (int f = 0; f < 4; f++)
            if (markers[f] != markers_seen[f]) begin
                earlier_change[f] = last_change[f];
                last_change[f] = $realtime;
            end
        markers_seen = markers;
    end

    // Each front end's words must be taken at least 8.33 ns after its latest
    // transition, measured at the retiming register of the crossing.
    logic [3:0][95:0] held;
    logic [3:0][95:0] held_seen = '0;

    assign held = dut.held_word;

    always @(held) begin
        for (int f = 0; f < 4; f++)
            if (held[f] != held_seen[f] && watching && !fe_flagged[f]) begin
                realtime settled;
                settled = $realtime - ((last_change[f] < $realtime) ? last_change[f] : earlier_change[f]);
                if (settled < closest)
                    closest = settled;
                if (settled < SETTLE_MIN)
                    early++;
            end
        held_seen = held;
    end

    // Watch every strobe: the same ramp sample on the unflagged channels,
    // one more than the last strobe, and a constant offset between the ramp
    // sample and the labelled sample period.
    bit watching = 1'b0;
    int strobes = 0;
    int unequal = 0;
    int skipped = 0;
    int early = 0;
    int spacing_wrong = 0;
    int flagged_nonzero = 0;
    real closest = 1.0e9;
    int offset = -1;
    int offsets_seen = 0;
    int offset_changes = 0;
    logic [11:0] last_value;
    longint last_strobe = -1;

    // The block runs on every edge with the values of the cycle that just
    // ended, then counts the cycle and sets the pattern count of the next.
    longint cycle = 0;

    always @(posedge cond_clk) begin
        if (watching && sample_strobe) begin
            realtime strobe_start;
            logic [11:0] value;
            bit first;
            int label;
            strobe_start = $realtime - SLOT_TIME;
            value = 'x;
            first = 1'b1;
            for (int f = 0; f < 4; f++) begin
                if (fe_flagged[f]) begin
                    if (sample_words[96 * f +: 96] != '0)
                        flagged_nonzero++;
                    continue;
                end
                for (int lane = 0; lane < 8; lane++) begin
                    logic [11:0] word;
                    word = sample_words[12 * (8 * f + lane) +: 12];
                    if (first)
                        value = word;
                    else if (word != value)
                        unequal++;
                    first = 1'b0;
                end
            end
            if (strobes > 0 && value != last_value + 12'd1)
                skipped++;
            if (strobes > 0 && cycle - last_strobe != 4)
                spacing_wrong++;
            label = int'((cycle - longint'(signed'(slot_delay))) / 4);
            if (offsets_seen > 0 && int'(12'(value - 12'(label))) != offset)
                offset_changes++;
            offset = int'(12'(value - 12'(label)));
            offsets_seen++;
            last_value = value;
            last_strobe = cycle;
            strobes++;
        end

        cycle++;
        pattern_count <= 4'(cycle % 12);
    end

    task automatic start_watch();
        strobes = 0;
        unequal = 0;
        skipped = 0;
        early = 0;
        spacing_wrong = 0;
        flagged_nonzero = 0;
        closest = 1.0e9;
        watching = 1'b1;
    endtask

    // watch 200 sample periods and report
    task automatic watch_strobes(string what, bit offset_fixed);
        int changes_before = offset_changes;
        int offset_before = offset;
        int seen_before = offsets_seen;
        start_watch();
        #(200 * 4 * SLOT_TIME);
        watching = 1'b0;
        check(strobes >= 199 && unequal == 0 && skipped == 0 && spacing_wrong == 0,
              $sformatf("%s: %0d strobes carry one ramp sample on every channel, one per period (%0d unequal, %0d out of order, %0d spaced wrong)",
                        what, strobes, unequal, skipped, spacing_wrong));
        check(early == 0, $sformatf("%s: every front end taken at least 8.33 ns after its latest transition (closest %0.2f ns)",
                                     what, closest / 1000.0));
        check(flagged_nonzero == 0, $sformatf("%s: channels of flagged front ends are zero", what));
        if (offset_fixed)
            check(offset_changes == changes_before && (seen_before == 0 || offset == offset_before),
                  $sformatf("%s: sample and labelled period keep their offset %0d (slot delay %0d)", what, offset,
                            int'(signed'(slot_delay))));
    endtask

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

    // run one interval of the ramp with pattern_on high
    task automatic interval(real length_us);
        int done = 0;
        @(negedge cond_clk);
        pattern_on = 1'b1;
        #(length_us * 1us);
        @(negedge cond_clk);
        pattern_on = 1'b0;
        repeat (40) @(negedge cond_clk);
    endtask

    // Measure where each front end's transition lies in the sample period,
    // then move its phase so the transition lands at the given offset.
    task automatic measure_transitions(output real offset [4]);
        realtime period_start;
        real period = 4.0 * SLOT_TIME;
        @(posedge cond_clk);
        while (cycle % 4 != 3)
            @(posedge cond_clk);
        period_start = $realtime;
        repeat (12) @(posedge cond_clk);
        for (int f = 0; f < 4; f++) begin
            offset[f] = last_change[f] - period_start;
            offset[f] = offset[f] - period * $floor(offset[f] / period);
        end
        note($sformatf("transitions at %0.2f, %0.2f, %0.2f and %0.2f ns into the sample period",
                       offset[0] / 1000.0, offset[1] / 1000.0, offset[2] / 1000.0, offset[3] / 1000.0));
    endtask

    task automatic place_transitions(real target [4]);
        real offset [4];
        real period = 4.0 * SLOT_TIME;
        real shift;
        measure_transitions(offset);
        for (int f = 0; f < 4; f++) begin
            shift = target[f] - offset[f];
            shift = shift - period * $floor(shift / period + 0.5);
            case (f)
                0: g_front_end[0].model.set_phase(g_front_end[0].model.phase_ps + shift);
                1: g_front_end[1].model.set_phase(g_front_end[1].model.phase_ps + shift);
                2: g_front_end[2].model.set_phase(g_front_end[2].model.phase_ps + shift);
                default: g_front_end[3].model.set_phase(g_front_end[3].model.phase_ps + shift);
            endcase
        end
        note($sformatf("moved to %0.2f, %0.2f, %0.2f and %0.2f ns", target[0] / 1000.0, target[1] / 1000.0,
                       target[2] / 1000.0, target[3] / 1000.0));
    endtask

    task automatic report_slots(string what);
        logic [31:0] value;
        string text = "";
        for (int f = 0; f < 4; f++) begin
            register_access(1'b0, 16'h1008 + 16'(f), '0, value);
            text = {text, $sformatf(" fe%0d slip %0d u %0d,", f, value[3:0], int'(signed'(value[15:8])))};
        end
        note($sformatf("%s:%s common u %0d", what, text, int'(signed'(slot_delay))));
    endtask

    initial begin
        logic [31:0] value;
        int start_delay, delay_now, previous;
        real offset [4];

        begin_bench("capture");
        for (int f = 0; f < 4; f++)
            last_change[f] = 0;

        // reset, and a read in the first cycle after it
        repeat (8) @(posedge cond_clk);
        #1000;
        cond_rst = 1'b0;
        capture_rst = 1'b0;

        // wait for the array's reset copies, which release a cycle later
        @(posedge cond_clk);
        #1000;
        rb_valid = 1'b1;
        rb_write = 1'b0;
        rb_addr = 16'h1004;
        @(posedge cond_clk);
        #1000;
        rb_valid = 1'b0;
        check(rb_rdata == 32'h0000_f0f0, $sformatf("FE_STATUS reads 0x0000f0f0 in the first cycle after the reset (%h)", rb_rdata));

        // train all four on the ramp
        for (int f = 0; f < 4; f++)
            case (f)
                0: g_front_end[0].model.spi_write(8'h25, 16'h0040);
                1: g_front_end[1].model.spi_write(8'h25, 16'h0040);
                2: g_front_end[2].model.spi_write(8'h25, 16'h0040);
                default: g_front_end[3].model.spi_write(8'h25, 16'h0040);
            endcase
        #2us;
        check(fe_clock_running == 4'hf, $sformatf("all four bit clocks seen running (%b)", fe_clock_running));
        note("training interval of 25 us on the ramp");
        interval(25.0);
        register_access(1'b0, 16'h1004, '0, value);
        check(value[3:0] == 4'hf && value[7:4] == 4'h0 && value[15:12] == 4'h0,
              $sformatf("bitslip training: every front end aligned, none flagged or pending (FE_STATUS %h)", value));
        report_slots("after training");
        start_delay = int'(signed'(slot_delay));
        check(start_delay >= 0 && start_delay <= 3, $sformatf("first slot choice after a reset in 0 to 3 (%0d)", start_delay));
        watch_strobes("after training", 1'b1);

        // Move every transition later by half a slot at a time, a whole sample
        // period in all, retraining after each step. The unwrapped delay must
        // follow past 3, keeping each ADC sample in its labelled period.
        previous = start_delay;
        for (int step = 1; step <= 8; step++) begin
            set_phases(step * SLOT_TIME / 2.0);
            register_access(1'b1, 16'h1005, 32'hf, value);
            interval(25.0);
            delay_now = int'(signed'(slot_delay));
            register_access(1'b0, 16'h1004, '0, value);
            check(value[3:0] == 4'hf && value[7:4] == 4'h0,
                  $sformatf("retrain after a shift of %0.2f ns: aligned, none flagged (FE_STATUS %h)", step * SLOT_TIME / 2000.0, value));
            check(delay_now >= previous && delay_now <= previous + 2,
                  $sformatf("retrain after a shift of %0.2f ns: slot delay %0d follows %0d without wrapping", step * SLOT_TIME / 2000.0,
                            delay_now, previous));
            watch_strobes($sformatf("shift of %0.2f ns", step * SLOT_TIME / 2000.0), 1'b1);
            previous = delay_now;
        end
        report_slots("after a shift of one sample period");
        check(previous == start_delay + 4,
              $sformatf("a shift of one sample period moves the unwrapped slot delay by 4 (%0d to %0d)", start_delay, previous));

        // Outside the budget: place the four transitions 1 ns inside four
        // different slots, a spread of 18.7 ns, so all four slots are used
        // and a front end must be flagged. The unflagged ones must still
        // carry one sample.
        place_transitions('{SLOT_TIME - 1000.0, SLOT_TIME + 1000.0, 2.0 * SLOT_TIME + 1000.0, 3.0 * SLOT_TIME + 1000.0});
        register_access(1'b1, 16'h1005, 32'hf, value);
        interval(25.0);
        register_access(1'b0, 16'h1004, '0, value);
        report_slots("transitions in four slots");
        measure_transitions(offset);
        begin
            logic [3:0] used = '0;
            for (int f = 0; f < 4; f++)
                used[int'($floor(offset[f] / SLOT_TIME)) % 4] = 1'b1;
            check(used == 4'hf, $sformatf("the placed transitions lie in all four slots (slots %b)", used));
        end
        check(value[7:4] == 4'h1 || value[7:4] == 4'h2 || value[7:4] == 4'h4 || value[7:4] == 4'h8,
              $sformatf("transitions filling all four slots flag exactly one front end (FE_STATUS %h)", value));
        watch_strobes("transitions in four slots, unflagged front ends", 1'b0);
        finish();
    end

    initial begin
        #5ms;
        abort("time-out of the whole run after 5 ms of simulated time");
    end

endmodule
