// Capture of the four front ends

module capture_array (
    // pins
    input  logic [3:0]   fe_dclk_p,
    input  logic [31:0]  fe_data_p,

    // conditioning domain
    input  logic         cond_clk,
    input  logic         cond_rst,
    input  logic         capture_rst,
    input  logic [3:0]   pattern_count,
    input  logic         pattern_toggle_seen,
    input  logic         pattern_on,

    input  logic         rb_valid,
    input  logic         rb_write,
    input  logic [15:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic [31:0]  rb_rdata,

    output logic         sample_strobe,
    output logic [383:0] sample_words,
    output logic [3:0]   slot_delay,
    output logic [3:0]   fe_aligned,
    output logic [3:0]   fe_flagged,
    output logic         check_done,
    output logic [3:0]   fe_clock_running
);

    logic [3:0]       eclk_stop;
    logic [3:0]       divider_rst;
    logic [3:0]       hold;
    logic [3:0]       beat;
    logic [3:0][95:0] word;
    logic [3:0]       marker;

    logic [3:0][3:0]  slip;
    logic [3:0][1:0]  own_slot;
    logic [3:0][95:0] held_word;
    logic [3:0][3:0]  seen;
    logic [3:0]       check_valid;
    logic [3:0]       check_ok;

    for (genvar f = 0; f < 4; f++) begin : g_front_end
        // copy the reset next to the watch and retiming
        logic front_end_rst;

        reset_copy front_end_reset (.clk(cond_clk), .rst_in(cond_rst), .rst(front_end_rst));

        capture_unit #(.FRONT_END(f)) unit (
            .dclk(fe_dclk_p[f]),
            .data(fe_data_p[8*f +: 8]),
            .eclk_stop(eclk_stop[f]),
            .divider_rst(divider_rst[f]),
            .hold(hold[f]),
            .slip(slip[f]),
            .word(word[f]),
            .marker(marker[f]),
            .beat(beat[f])
        );

        capture_clock_watch watch (
            .clk(cond_clk),
            .rst(front_end_rst),
            .slot(pattern_count[1:0]),
            .force_down(capture_rst),
            .beat(beat[f]),
            .running(fe_clock_running[f]),
            .eclk_stop(eclk_stop[f]),
            .divider_rst(divider_rst[f]),
            .hold(hold[f])
        );

        capture_retime retime (
            .clk(cond_clk),
            .rst(front_end_rst),
            .word(word[f]),
            .marker(marker[f]),
            .slot(pattern_count[1:0]),
            .own_slot(own_slot[f]),
            .zero(fe_flagged[f]),
            .held_word(held_word[f]),
            .seen(seen[f]),
            .check_valid(check_valid[f]),
            .check_ok(check_ok[f])
        );
    end

    capture_control control (
        .clk(cond_clk),
        .rst(cond_rst),
        .pattern_count(pattern_count),
        .pattern_toggle_seen(pattern_toggle_seen),
        .pattern_on(pattern_on),
        .clock_running(fe_clock_running),
        .slot_seen(seen),
        .word_checked(check_valid),
        .word_ok(check_ok),
        .rb_valid(rb_valid),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_rdata(rb_rdata),
        .slip(slip),
        .own_slot(own_slot),
        .sample_strobe(sample_strobe),
        .slot_delay(slot_delay),
        .aligned(fe_aligned),
        .flagged(fe_flagged),
        .check_done(check_done)
    );

    // channel 8f + lane in bits 12c + 11 : 12c
    assign sample_words = held_word;

endmodule
