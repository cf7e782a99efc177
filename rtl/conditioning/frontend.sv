// Receive front end

// power-up values of the handshake flops are intended, not a missing reset
/* verilator lint_off PROCASSINIT */

module frontend
    import bf_tables::*;
#(
    parameter int CHECK_WAIT = 16384
) (
    // front-end pins
    input  logic [3:0]  fe_dclk_p,
    input  logic [31:0] fe_data_p,

    // clocks and resets
    input  logic        cond_clk,
    input  logic        engine_clk,
    input  logic        cond_rst,
    input  logic        capture_rst,
    // the engine reset also passes a synchronizer into this domain
    /* verilator lint_off SYNCASYNCNET */
    input  logic        engine_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        pattern_toggle,

    // register bus, conditioning clock
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata,

    // transmit domain
    input  logic        event_start_toggle,
    input  logic [3:0]  event_index,
    input  logic [15:0] event_frame,
    input  logic        event_buffer,
    input  logic        event_last,
    input  logic        pattern_on,
    output logic [1:0]  buffer_free,

    // engine handshake
    output logic        filled_toggle = 1'b0,
    output logic        filled_buffer = 1'b0,
    output logic [3:0]  filled_index = '0,
    output logic [15:0] filled_frame = '0,
    output logic        filled_last = 1'b0,
    output logic [3:0]  filled_flags = '0,
    input  logic        release_toggle,
    input  logic        release_buffer,

    // line store reads, engine clock
    input  logic [31:0][9:0]  ls_addr_even,
    input  logic [31:0][9:0]  ls_addr_odd,
    output logic [31:0][35:0] ls_data_even,
    output logic [31:0][35:0] ls_data_odd,

    // cine copy of a buffer through the line store outputs, engine clock
    input  logic              ls_copy,
    input  logic [9:0]        ls_copy_address,
    input  logic              ls_load,
    input  logic              ls_shift
);

    localparam logic [15:0] NCO_INC_ADDRESS        = 16'h1000;
    localparam logic [15:0] DC_SHIFT_ADDRESS       = 16'h1001;
    localparam logic [15:0] WINDOW_DELAY_ADDRESS   = 16'h1002;
    localparam logic [15:0] CHANNEL_ENABLE_ADDRESS = 16'h1003;
    localparam logic [15:0] EVENTS_LOST_ADDRESS    = 16'h1006;
    localparam logic [15:0] WINDOW_STATUS_ADDRESS  = 16'h1007;

    localparam int WINDOW_SAMPLES = 3072;
    localparam int DRAIN_CYCLES = 16;
    localparam int TIMER_BITS = $clog2(CHECK_WAIT + 1);

    // copy the reset per group of flops
    logic       register_rst;
    logic       window_rst;
    logic [1:0] side_rst;
    logic [7:0] slice_rst;

    reset_copy register_reset (.clk(cond_clk), .rst_in(cond_rst), .rst(register_rst));
    reset_copy window_reset (.clk(cond_clk), .rst_in(cond_rst), .rst(window_rst));

    // follow the 100 ns pattern
    logic [3:0] pattern_count;
    logic       pattern_locked;
    logic       pattern_toggle_seen;

    pattern_phase #(.PERIOD(12)) pattern (
        .clk(cond_clk),
        .rst(window_rst),
        .pattern_toggle(pattern_toggle),
        .count(pattern_count),
        .locked(pattern_locked),
        .toggle_seen(pattern_toggle_seen)
    );

    // synchronize the check pattern level
    logic pattern_on_seen;

    sync_bits #(.WIDTH(1)) pattern_on_sync (
        .clk(cond_clk),
        .rst(window_rst),
        .d(pattern_on),
        .q(pattern_on_seen)
    );

    // decode the registers
    logic [31:0] nco_inc;
    logic [3:0]  dc_shift;
    logic [15:0] window_delay;
    logic        window_delay_zero;
    logic [31:0] channel_enable;
    logic [31:0] register_data;
    logic [31:0] events_lost;
    logic [31:0] window_status;
    logic        capture_access;
    logic        capture_selected;
    logic [31:0] capture_rdata;

    assign capture_access = rb_addr == 16'h1004 || rb_addr == 16'h1005
        || rb_addr[15:2] == 14'(16'h1008 >> 2);

    always_ff @(posedge cond_clk or posedge register_rst) begin
        if (register_rst) begin
            nco_inc <= 32'd715827883;
            dc_shift <= 4'd8;
            window_delay <= '0;
            window_delay_zero <= 1'b1;
            channel_enable <= '1;
            register_data <= '0;
            capture_selected <= 1'b0;
        end else if (rb_valid) begin
            capture_selected <= capture_access;

            if (rb_write) begin
                case (rb_addr)
                    NCO_INC_ADDRESS:        nco_inc <= rb_wdata;
                    DC_SHIFT_ADDRESS:       dc_shift <= rb_wdata[3:0];
                    WINDOW_DELAY_ADDRESS: begin
                        window_delay <= rb_wdata[15:0];
                        window_delay_zero <= rb_wdata[15:0] == '0;
                    end
                    CHANNEL_ENABLE_ADDRESS: channel_enable <= rb_wdata;
                    default: ;
                endcase
            end

            case (rb_addr)
                NCO_INC_ADDRESS:        register_data <= nco_inc;
                DC_SHIFT_ADDRESS:       register_data <= 32'(dc_shift);
                WINDOW_DELAY_ADDRESS:   register_data <= 32'(window_delay);
                CHANNEL_ENABLE_ADDRESS: register_data <= channel_enable;
                EVENTS_LOST_ADDRESS:    register_data <= events_lost;
                WINDOW_STATUS_ADDRESS:  register_data <= window_status;
                default:                register_data <= '0;
            endcase
        end
    end

    assign rb_rdata = capture_selected ? capture_rdata : register_data;

    // capture units
    logic         sample_strobe;
    logic [383:0] sample_words;
    logic [3:0]   slot_delay;
    logic [3:0]   fe_flagged;
    logic         check_done;

    // the capture array reports these in its own FE_STATUS register
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]   fe_aligned;
    logic [3:0]   fe_clock_running;
    /* verilator lint_on UNUSEDSIGNAL */

    capture_array capture (
        .fe_dclk_p(fe_dclk_p),
        .fe_data_p(fe_data_p),
        .cond_clk(cond_clk),
        .cond_rst(cond_rst),
        .capture_rst(capture_rst),
        .pattern_count(pattern_count),
        .pattern_toggle_seen(pattern_toggle_seen),
        .pattern_on(pattern_on_seen),
        .rb_valid(rb_valid && capture_access),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_rdata(capture_rdata),
        .sample_strobe(sample_strobe),
        .sample_words(sample_words),
        .slot_delay(slot_delay),
        .fe_aligned(fe_aligned),
        .fe_flagged(fe_flagged),
        .check_done(check_done),
        .fe_clock_running(fe_clock_running)
    );

    // The transmit domain launches the event fields on the common edge where
    // both pattern counts become 0, and they are captured only on the next
    // common edge, where this count becomes 3. The path therefore has 25 ns,
    // and its routed delay is bounded outside nextpnr. These flops take no
    // reset, so a reset of either side never shows a false event start.
    logic        tx_capture_toggle = 1'b0;
    logic [3:0]  tx_capture_index = '0;
    logic [15:0] tx_capture_frame = '0;
    logic        tx_capture_buffer = 1'b0;
    logic        tx_capture_last = 1'b0;

    always_ff @(posedge cond_clk) begin
        if (pattern_count == 4'd2) begin
            tx_capture_toggle <= event_start_toggle;
            tx_capture_index <= event_index;
            tx_capture_frame <= event_frame;
            tx_capture_buffer <= event_buffer;
            tx_capture_last <= event_last;
        end
    end

`ifndef SYNTHESIS
    // check that the fields were stable around the capture edge
    logic [22:0] fields_early;
    logic [22:0] fields_now;

    assign fields_now = {event_start_toggle, event_index, event_frame, event_buffer, event_last};

    always @(negedge cond_clk) begin
        if (pattern_count == 4'd0)
            fields_early <= fields_now;
    end

    always @(posedge cond_clk) begin
        if (pattern_locked) begin
            if (pattern_count == 4'd2 && fields_now !== fields_early)
                $error("%m: event_fields_stable failed, transmit fields changed less than 25 ns before their capture");
            if (pattern_count == 4'd3 && fields_now !== {tx_capture_toggle, tx_capture_index,
                    tx_capture_frame, tx_capture_buffer, tx_capture_last})
                $error("%m: event_fields_stable failed, transmit fields changed on their capture edge");
        end
    end
`endif

    // detect a new event start in the cycle after the capture
    logic start_seen = 1'b0;
    logic start_pending;

    always_ff @(posedge cond_clk) begin
        if (pattern_count == 4'd3)
            start_seen <= tx_capture_toggle;
    end

    assign start_pending = pattern_count == 4'd3 && tx_capture_toggle != start_seen
        && pattern_locked;

    // follow the engine reset and the buffer releases
    // These flops take no reset, so a conditioning reset keeps the buffers
    // that the engine holds and still sees their release.
    (* async_reg = "true" *) logic [1:0] engine_reset_sync = 2'b11;
    (* async_reg = "true" *) logic [1:0] release_sync = 2'b00;
    logic release_last = 1'b0;
    logic engine_in_reset;
    logic release_seen;
    logic [1:0] engine_owns = 2'b00;

    (* synchronizer = "true" *)
    always_ff @(posedge cond_clk) begin
        engine_reset_sync <= {engine_reset_sync[0], engine_rst};
        release_sync <= {release_sync[0], release_toggle};
        release_last <= release_sync[1];
    end

    assign engine_in_reset = engine_reset_sync[1];
    assign release_seen = release_sync[1] != release_last;

    // window and check state
    typedef enum logic [1:0] {
        WINDOW_IDLE,
        WINDOW_WAIT,
        WINDOW_FILL,
        WINDOW_DRAIN
    } window_state_t;

    window_state_t window_state;
    logic [18:0] window_wait;
    logic [3:0]  window_slot;
    logic        window_buffer;
    logic [3:0]  window_index;
    logic [15:0] window_frame;
    logic        window_last;
    logic [1:0]  take_count;
    logic [3:0]  drain_count;
    logic [15:0] strobe_misses;

    logic        check_active;
    logic        check_buffer;
    logic [3:0]  check_index;
    logic [15:0] check_frame;
    logic        check_last;
    logic        handover_due;
    logic [TIMER_BITS-1:0] check_timer;

    logic [1:0]  buffer_idle;
    logic        accept;
    logic        take;
    logic        last_take;
    logic        handover_start;
    logic [3:0]  check_flags;
    logic [3:0]  flags_seen;

    logic [1:0]  window_phase;
    logic [9:0]  window_output;

    // find the buffers that are neither checked nor held by the engine
    for (genvar b = 0; b < 2; b++) begin : idle
        assign buffer_idle[b] = !(check_active && check_buffer == 1'(b)) && !engine_owns[b];
    end

    assign accept = start_pending && window_state == WINDOW_IDLE && buffer_idle[tx_capture_buffer];

    // The wait load 4 D + u + 8 is 0 only for D = 0 and u = -8, and 1 only
    // for D = 0 and u = -7, so both are decoded from the settings without
    // the adder. The last wait cycle is a register, set a cycle ahead.
    logic [18:0] wait_load;
    logic        wait_load_zero;
    logic        wait_load_one;
    logic        wait_last;

    assign wait_load = {1'b0, window_delay, 2'b00} + 19'($signed(slot_delay)) + 19'd8;
    assign wait_load_zero = window_delay_zero && slot_delay == 4'b1000;
    assign wait_load_one = window_delay_zero && slot_delay == 4'b1001;

    // Decide take one cycle ahead from the same state. The slices and the
    // oscillators copy the registered take a cycle later.
    logic take_next;

    always_comb begin
        case (window_state)
            WINDOW_IDLE: take_next = accept && wait_load_zero;
            WINDOW_WAIT: take_next = wait_last;
            WINDOW_FILL: take_next = take_count == 2'd2;
            default:     take_next = 1'b0;
        endcase
    end

    (* keep *)
    always_ff @(posedge cond_clk or posedge window_rst) begin
        if (window_rst)
            take <= 1'b0;
        else
            take <= take_next;
    end

    assign last_take = take && window_output == 10'(WINDOW_SAMPLES / 3 - 1) && window_phase == 2'd1;

`ifndef SYNTHESIS
    // check the registered take against its definition
    logic take_expected;

    assign take_expected = (window_state == WINDOW_WAIT && window_wait == '0)
        || (window_state == WINDOW_FILL && take_count == 2'd3);

    always @(posedge cond_clk)
        if (take !== take_expected)
            $error("%m: take_matches failed, registered take %0d against %0d from the window state",
                   take, take_expected);
`endif

    // Reference cycle R is the next cycle with count 0, 12 cycles after the
    // fire edge. Sample n is taken in cycle R + 4 (WINDOW_DELAY + n) + u, where
    // the slot delay u is signed from -8 to 7, and the wait starts in cycle 4.
    always_ff @(posedge cond_clk or posedge window_rst) begin
        if (window_rst) begin
            window_state <= WINDOW_IDLE;
            window_wait <= '0;
            wait_last <= 1'b0;
            window_slot <= '0;
            window_buffer <= 1'b0;
            take_count <= '0;
            drain_count <= '0;
            strobe_misses <= '0;
        end else begin
            take_count <= take_count + 1'b1;

            // count the samples not taken on a strobe
            if (take && !sample_strobe && strobe_misses != '1)
                strobe_misses <= strobe_misses + 1'b1;

            case (window_state)
                WINDOW_IDLE: begin
                    window_wait <= wait_load;
                    wait_last <= wait_load_one;
                    if (accept) begin
                        window_state <= WINDOW_WAIT;
                        window_slot <= slot_delay;
                        window_buffer <= tx_capture_buffer;
                        strobe_misses <= '0;
                    end
                end

                WINDOW_WAIT: begin
                    window_wait <= window_wait - 1'b1;
                    wait_last <= window_wait == 19'd2;
                    if (take) begin
                        window_state <= WINDOW_FILL;
                        take_count <= '0;
                    end
                end

                WINDOW_FILL: begin
                    if (last_take) begin
                        window_state <= WINDOW_DRAIN;
                        drain_count <= '0;
                    end
                end

                WINDOW_DRAIN: begin
                    drain_count <= drain_count + 1'b1;
                    if (drain_count == 4'(DRAIN_CYCLES - 1))
                        window_state <= WINDOW_IDLE;
                end
            endcase
        end
    end

    // count the samples of the window
    always_ff @(posedge cond_clk) begin
        if (take) begin
            if (window_state == WINDOW_WAIT || window_phase == 2'd2)
                window_phase <= 2'd0;
            else
                window_phase <= window_phase + 1'b1;
            if (window_state == WINDOW_WAIT)
                window_output <= '0;
            else if (window_phase == 2'd2)
                window_output <= window_output + 1'b1;
        end
    end

    // The event fields stay in tx_capture_* until the next capture, 12
    // cycles later, so they are taken one cycle after the acceptance. The
    // slices copy their settings on window_accepted too.
    logic window_accepted;

    always_ff @(posedge cond_clk or posedge window_rst) begin
        if (window_rst)
            window_accepted <= 1'b0;
        else
            window_accepted <= accept;
    end

    always_ff @(posedge cond_clk) begin
        if (window_accepted) begin
            window_index <= tx_capture_index;
            window_frame <= tx_capture_frame;
            window_last <= tx_capture_last;
        end
    end

    // time the check wait, its end decided a cycle ahead
    logic check_expired;
    logic drain_end;

    assign drain_end = window_state == WINDOW_DRAIN && drain_count == 4'(DRAIN_CYCLES - 1);

    assign handover_start = check_active && !handover_due && (check_done || accept || check_expired);

    // wait for the alignment check, or hand over without it
    always_ff @(posedge cond_clk or posedge window_rst) begin
        if (window_rst) begin
            check_active <= 1'b0;
            check_buffer <= 1'b0;
            handover_due <= 1'b0;
            check_timer <= '0;
            check_expired <= CHECK_WAIT == 1;
            flags_seen <= '0;
        end else begin
            handover_due <= handover_start;

            // A front end flagged at any time from the window start to the
            // check result had zeroed samples, so the event carries the union
            // (check_flags below). The retrain that follows a check sets its
            // flags a cycle later.
            if (accept)
                flags_seen <= fe_flagged;
            else if (window_state != WINDOW_IDLE || check_active)
                flags_seen <= flags_seen | fe_flagged;

            if (pattern_on_seen) begin
                check_timer <= '0;
                check_expired <= CHECK_WAIT == 1;
            end else if (check_active) begin
                check_timer <= check_timer + 1'b1;
                check_expired <= check_timer == TIMER_BITS'(CHECK_WAIT - 2);
            end

            if (handover_due)
                check_active <= 1'b0;

            if (drain_end) begin
                check_active <= 1'b1;
                check_buffer <= window_buffer;
                check_timer <= '0;
                check_expired <= CHECK_WAIT == 1;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge cond_clk)
        if (check_expired !== (check_timer == TIMER_BITS'(CHECK_WAIT - 1)))
            $error("%m: check_expired_matches failed, %0d at check timer %0d", check_expired, check_timer);
`endif

    // carry the event fields into the check
    always_ff @(posedge cond_clk) begin
        if (handover_start)
            check_flags <= flags_seen | fe_flagged;
        if (drain_end) begin
            check_index <= window_index;
            check_frame <= window_frame;
            check_last <= window_last;
        end
    end

    // Decide the handover to a running engine a cycle ahead, from the
    // synchronizer stage that becomes engine_in_reset, to keep the engine
    // reset off the enables of the filled fields.
    logic handover_send;

    always_ff @(posedge cond_clk or posedge window_rst) begin
        if (window_rst)
            handover_send <= 1'b0;
        else
            handover_send <= handover_start && !engine_reset_sync[0];
    end

`ifndef SYNTHESIS
    always @(posedge cond_clk)
        if (handover_send !== (handover_due && !engine_in_reset))
            $error("%m: handover_send_matches failed, %0d against handover %0d in engine reset %0d",
                   handover_send, handover_due, engine_in_reset);
`endif

    // hand the buffer to the engine, or free it while the engine is in reset
    // The toggle follows the fields by one cycle, so the engine's sample one
    // engine period after it catches the toggle meets any field route under
    // the toggle's own bound.
    logic toggle_due = 1'b0;

    always_ff @(posedge cond_clk) begin
        if (handover_send) begin
            filled_buffer <= check_buffer;
            filled_index <= check_index;
            filled_frame <= check_frame;
            filled_last <= check_last;
            filled_flags <= check_flags;
        end
        toggle_due <= handover_send;
        if (toggle_due)
            filled_toggle <= !filled_toggle;

        if (engine_in_reset) begin
            engine_owns <= 2'b00;
        end else begin
            if (release_seen)
                engine_owns[release_buffer] <= 1'b0;
            if (handover_due)
                engine_owns[check_buffer] <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // check that the fields hold the check's values a cycle before the toggle
    always @(posedge cond_clk)
        if (toggle_due && {filled_buffer, filled_index, filled_frame, filled_last, filled_flags}
                          !== {check_buffer, check_index, check_frame, check_last, check_flags})
            $error("%m: filled_fields_lead failed, the fields differ from the check at the toggle");
`endif

    // count lost events and show the buffer states
    logic [15:0] starts_ignored;
    logic [15:0] handovers_dropped;

    always_ff @(posedge cond_clk or posedge register_rst) begin
        if (register_rst) begin
            starts_ignored <= '0;
            handovers_dropped <= '0;
            buffer_free <= 2'b00;
        end else begin
            if (start_pending && !accept && starts_ignored != '1)
                starts_ignored <= starts_ignored + 1'b1;
            if (handover_due && engine_in_reset && handovers_dropped != '1)
                handovers_dropped <= handovers_dropped + 1'b1;

            for (int b = 0; b < 2; b++)
                buffer_free[b] <= pattern_locked && window_state == WINDOW_IDLE && buffer_idle[b];
        end
    end

    assign events_lost = {handovers_dropped, starts_ignored};
    assign window_status = {strobe_misses, window_slot, 1'b0, engine_in_reset, pattern_locked,
                            check_buffer, check_active, window_buffer, window_state,
                            engine_owns, buffer_free};

    // Register the window decisions once more here, so every copy on a side
    // is loaded from a flop and not from the decode. The sides run one cycle
    // behind the window control and take their words one cycle later too.
    logic hold_load_next;
    logic take_first;
    logic hold_load;

    assign hold_load_next = window_state == WINDOW_IDLE
        || (window_state == WINDOW_WAIT && !take)
        || (window_state == WINDOW_FILL && take_count == 2'd2)
        || (window_state == WINDOW_DRAIN && drain_count == 4'(DRAIN_CYCLES - 1));

    always_ff @(posedge cond_clk or posedge window_rst) begin
        if (window_rst) begin
            take_first <= 1'b0;
            hold_load <= 1'b1;
        end else begin
            take_first <= take_next && (window_state == WINDOW_IDLE || window_state == WINDOW_WAIT);
            hold_load <= hold_load_next;
        end
    end

`ifndef SYNTHESIS
    // keep the window control of the previous cycle for the side checks
    logic          take_before;
    window_state_t state_before;

    always @(posedge cond_clk or posedge window_rst) begin
        if (window_rst) begin
            take_before <= 1'b0;
            state_before <= WINDOW_IDLE;
        end else begin
            take_before <= take;
            state_before <= window_state;
        end
    end
`endif

    // copy the window controls and settings to each side
    // Front ends 0 and 1 and slices 0 to 3 sit at the left edge of the die,
    // front ends 2 and 3 and slices 4 to 7 at the right edge.
    logic [1:0]        side_accepted;
    logic [1:0][15:0]  side_enable;
    logic [1:0][3:0]   side_dc_shift;
    logic [1:0]        side_buffer;
    logic [1:0][15:0]  side_minus_cos;
    logic [1:0][15:0]  side_minus_sin;

    for (genvar k = 0; k < 2; k++) begin : side
        logic take_copy;

        reset_copy side_reset (.clk(cond_clk), .rst_in(cond_rst), .rst(side_rst[k]));

        (* keep *)
        always_ff @(posedge cond_clk or posedge side_rst[k]) begin
            if (side_rst[k]) begin
                take_copy <= 1'b0;
                side_accepted[k] <= 1'b0;
            end else begin
                take_copy <= take;
                side_accepted[k] <= window_accepted;
            end
        end

        (* keep *)
        always_ff @(posedge cond_clk) begin
            side_enable[k] <= channel_enable[16 * k +: 16];
            side_dc_shift[k] <= dc_shift;
            side_buffer[k] <= window_buffer;
        end

        // step the oscillator one sample ahead
        // The phase steps with the window control itself, a cycle ahead of
        // the copied take, and its top bits are registered as the table
        // address in a block RAM on this side of the die. The long route
        // then ends in the RAM's address register instead of in the lookup.
        logic [31:0] increment;
        logic [31:0] phase;
        logic        take_last;

        // The step is loaded in every idle cycle, which gives the value of
        // the acceptance cycle, and the phase restarts in every idle cycle.
        always_ff @(posedge cond_clk) begin
            if (window_state == WINDOW_IDLE)
                increment <= nco_inc;
        end

        always_ff @(posedge cond_clk or posedge side_rst[k]) begin
            if (side_rst[k]) begin
                phase <= '0;
                take_last <= 1'b0;
            end else begin
                take_last <= take_copy;
                if (window_state == WINDOW_IDLE)
                    phase <= '0;
                else if (take)
                    phase <= phase + increment;
            end
        end

        // Look up the tables in every cycle and add one in the cycle after a
        // take, when the lookup holds the phase of the take. The RAM stores
        // the inverted values behind its output register, so the lookup
        // keeps its two cycles from phase to value.
        logic signed [15:0] cos_inverted;
        logic signed [15:0] sin_inverted;

        oscillator_table lookup (
            .clock(cond_clk),
            .address(phase[31:24]),
            .cos_inverted(cos_inverted),
            .sin_inverted(sin_inverted)
        );

        always_ff @(posedge cond_clk) begin
            if (take_last) begin
                side_minus_cos[k] <= cos_inverted + 16'sd1;
                side_minus_sin[k] <= sin_inverted + 16'sd1;
            end
        end

`ifndef SYNTHESIS
        always @(posedge cond_clk)
            if (take_copy !== take_before)
                $error("%m: side_copy_matches failed, take %0d against %0d a cycle earlier",
                       take_copy, take_before);
`endif
    end

    // take one sample of every channel per period
    // The hold registers sit beside the four capture arrays, at both edges
    // of the die, so each front end gets its own copy of the load enable.
    // They load in every cycle up to the first take of a window and at each
    // later take, one cycle behind the window control, so the words are
    // delayed by one register as well. The slices ignore the words outside
    // a window.
    logic [383:0] hold_words;

    for (genvar f = 0; f < 4; f++) begin : hold
        logic        load = 1'b1;
        logic [95:0] words;

        (* keep *)
        always_ff @(posedge cond_clk or posedge side_rst[f / 2]) begin
            if (side_rst[f / 2])
                load <= 1'b1;
            else
                load <= hold_load;
        end

        always_ff @(posedge cond_clk) begin
            words <= sample_words[96 * f +: 96];
            if (load)
                hold_words[96 * f +: 96] <= words;
        end

`ifndef SYNTHESIS
        always @(posedge cond_clk)
            if (load != (take_before || state_before == WINDOW_IDLE || state_before == WINDOW_WAIT))
                $error("%m: hold_load_matches failed, load %0d with take %0d in state %0d a cycle earlier",
                       load, take_before, state_before);
`endif
    end

    // condition four channels per slice
    logic [7:0]       write_valid;
    logic [7:0]       write_buffer;
    logic [7:0][1:0]  write_channel;
    logic [7:0][9:0]  write_index;
    logic [7:0][35:0] write_data;

    for (genvar s = 0; s < 8; s++) begin : slice
        localparam int SIDE = s / 4;

        logic       take_copy;
        logic       first_copy;
        logic       hold_valid;
        logic       hold_first;
        logic [1:0] hold_channel;
        logic [1:0] hold_phase;
        logic [9:0] hold_output;

        reset_copy slice_reset (.clk(cond_clk), .rst_in(cond_rst), .rst(slice_rst[s]));

        // Give every slice its own take and hold state, so no control
        // register fans out across the die to all eight.
        (* keep *)
        always_ff @(posedge cond_clk or posedge slice_rst[s]) begin
            if (slice_rst[s]) begin
                take_copy <= 1'b0;
                first_copy <= 1'b0;
            end else begin
                take_copy <= take;
                first_copy <= take_first;
            end
        end

        (* keep *)
        always_ff @(posedge cond_clk) begin
            if (take_copy) begin
                hold_first <= first_copy;
                if (first_copy || hold_phase == 2'd2)
                    hold_phase <= 2'd0;
                else
                    hold_phase <= hold_phase + 1'b1;
                if (first_copy)
                    hold_output <= '0;
                else if (hold_phase == 2'd2)
                    hold_output <= hold_output + 1'b1;
            end
        end

        (* keep *)
        always_ff @(posedge cond_clk or posedge slice_rst[s]) begin
            if (slice_rst[s]) begin
                hold_valid <= 1'b0;
                hold_channel <= '0;
            end else begin
                hold_channel <= take_copy ? 2'd0 : hold_channel + 1'b1;
                if (take_copy)
                    hold_valid <= 1'b1;
                else if (hold_channel == 2'd3)
                    hold_valid <= 1'b0;
            end
        end

`ifndef SYNTHESIS
        always @(posedge cond_clk)
            if (take_copy !== take_before || first_copy !== (take_before && state_before == WINDOW_WAIT))
                $error("%m: take_copy_matches failed, take %0d first %0d against take %0d in state %0d a cycle earlier",
                       take_copy, first_copy, take_before, state_before);
`endif

        conditioning_slice conditioning (
            .clk(cond_clk),
            .rst(slice_rst[s]),
            .words(hold_words[48 * s +: 48]),
            .sample_valid(hold_valid),
            .sample_first(hold_first),
            .sample_phase(hold_phase),
            .sample_output(hold_output),
            .channel(hold_channel),
            .config_load(side_accepted[SIDE]),
            .config_enable(side_enable[SIDE][4 * (s % 4) +: 4]),
            .config_dc_shift(side_dc_shift[SIDE]),
            .config_buffer(side_buffer[SIDE]),
            .nco_minus_cos(side_minus_cos[SIDE]),
            .nco_minus_sin(side_minus_sin[SIDE]),
            .write_valid(write_valid[s]),
            .write_buffer(write_buffer[s]),
            .write_channel(write_channel[s]),
            .write_index(write_index[s]),
            .write_data(write_data[s])
        );
    end

    // store both buffers of every channel
    line_store store (
        .cond_clk(cond_clk),
        .write_buffer(write_buffer),
        .write_valid(write_valid),
        .write_channel(write_channel),
        .write_index(write_index),
        .write_data(write_data),
        .engine_clk(engine_clk),
        .engine_rst(engine_rst),
        .read_address_even(ls_addr_even),
        .read_address_odd(ls_addr_odd),
        .read_data_even(ls_data_even),
        .read_data_odd(ls_data_odd),
        .copy(ls_copy),
        .copy_address(ls_copy_address),
        .load(ls_load),
        .shift(ls_shift)
    );

`ifndef SYNTHESIS
    // Fail a line-store write that lands in a buffer already in the check
    // state or owned by the engine. The write enables are registered in the
    // line store, so they are taken from there and not from the slices.
    logic [1:0][31:0] channel_written;
    logic [1:0]       buffer_written;

    for (genvar c = 0; c < 32; c++) begin : write_seen
        for (genvar h = 0; h < 2; h++) begin : buffer_seen
            assign channel_written[h][c] = store.channel[c].parity[0].half[h].write_enable
                || store.channel[c].parity[1].half[h].write_enable;
        end
    end

    assign buffer_written = {|channel_written[1], |channel_written[0]};

    always @(posedge cond_clk)
        for (int b = 0; b < 2; b++)
            if (buffer_written[b] && (engine_owns[b] || (check_active && check_buffer == 1'(b))))
                $error("%m: write_before_check failed, buffer %0d written with check %0d on %0d and engine owning %b",
                       b, check_active, check_buffer, engine_owns);
`endif

endmodule
