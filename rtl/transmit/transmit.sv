// Transmit sequencer

// event fields, start toggle and alive counter take no reset on purpose
/* verilator lint_off PROCASSINIT */

module transmit #(
    parameter int CHECK_START = 20480,
    parameter int CHECK_CYCLES = 4096,
    parameter int FE_RESET_CYCLES = 160,
    parameter int CLAIM_TIMEOUT = 4096
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        pattern_toggle,

    // register bus
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata,
    output logic        rb_taken,

    // frontend boundary
    output logic        event_start_toggle,
    output logic [3:0]  event_index,
    output logic [15:0] event_frame,
    output logic        event_buffer,
    output logic        event_last,
    input  logic [1:0]  buffer_free,
    output logic        pattern_on,

    // safety
    input  logic        pulser_force_off,
    output logic        tx_alive_toggle,

    // pins
    output logic [63:0] pulser_ctrl,
    output logic        fe_spi_sclk,
    output logic        fe_spi_mosi,
    output logic [3:0]  fe_spi_cs_n,
    output logic        fe_reset_n,
    output logic        mux_spi_sclk,
    output logic        mux_spi_mosi,
    output logic        mux_spi_le,
    output logic        mux_clr
);

    // The prepare step rewrites the delays used by the pulsers, so it must
    // wait until the pulser timer has parked.
    if (CHECK_START < 8192 + 16) begin : check_start_too_short
        $error("CHECK_START must leave room for the pulser timer to park");
    end
    if (CHECK_START >= 65536 || CHECK_CYCLES >= 65536 || CHECK_CYCLES < 1) begin : wait_too_long
        $error("CHECK_START and CHECK_CYCLES must fit the 16-bit wait counters");
    end
    if (CLAIM_TIMEOUT < 3 || CLAIM_TIMEOUT > 4099) begin : claim_timeout_out_of_range
        $error("CLAIM_TIMEOUT must fit the 12-bit claim timer");
    end

    localparam logic [15:0] ADDR_EVENT_PERIOD = 16'h2000;
    localparam logic [15:0] ADDR_EVENTS_PER_FRAME = 16'h2001;
    localparam logic [15:0] ADDR_RUN = 16'h2002;
    localparam logic [15:0] ADDR_EVENTS_DELAYED = 16'h2003;
    localparam logic [15:0] ADDR_EVENT_COUNT = 16'h2004;

    localparam logic [7:0] FE_PATTERN_REGISTER = 8'h25;
    localparam logic [15:0] FE_PATTERN_RAMP = 16'h0040;
    localparam logic [15:0] FE_PATTERN_NORMAL = 16'h0000;

    // copy the reset per sub-unit
    // Every flop of the block leaves reset one edge after rst, from a copy
    // near its own logic, instead of from one net across the block.
    logic sequencer_rst;
    logic register_rst;
    logic shifter_rst;
    logic pin_rst;
    logic pulser_rst;

    transmit_reset_tree #(.COPIES(5)) reset_tree (
        .clk(clk),
        .async_rst(rst),
        .rst({pulser_rst, pin_rst, shifter_rst, register_rst, sequencer_rst})
    );

    // follow the 100 ns pattern
    logic [3:0] pattern_count;
    logic pattern_locked;
    logic pattern_moved;

    pattern_phase #(.PERIOD(16)) phase (
        .clk(clk),
        .rst(sequencer_rst),
        .pattern_toggle(pattern_toggle),
        .count(pattern_count),
        .locked(pattern_locked),
        .toggle_seen(pattern_moved)
    );

    // synchronize the buffer flags
    logic [1:0] buffer_free_seen;

    sync_bits #(.WIDTH(2)) buffer_sync (
        .clk(clk),
        .rst(sequencer_rst),
        .d(buffer_free),
        .q(buffer_free_seen)
    );

    // toggle the alive flag
    logic [8:0] alive_count = '0;

    always_ff @(posedge clk)
        alive_count <= alive_count + 1'b1;

    assign tx_alive_toggle = alive_count[8];

    // decode the register address
    // The bus holds rb_addr and rb_wdata until its next access, so the
    // address and the data are decoded on the access edge, and a write takes
    // effect one edge later.
    localparam logic [79:0] REGISTER_ADDRESS = {ADDR_EVENT_COUNT, ADDR_EVENTS_DELAYED, ADDR_RUN,
                                                     ADDR_EVENTS_PER_FRAME, ADDR_EVENT_PERIOD};

    for (genvar r = 0; r < 5; r++) begin : register_block
        if (REGISTER_ADDRESS[16*r+3 +: 13] != ADDR_EVENT_PERIOD[15:3]) begin : outside_block
            $error("the control registers must share one block of eight addresses");
        end
    end

    logic       address_block;
    logic [4:0] address_select;
    logic       address_mux_table;
    logic       address_delay_table;
    logic       data_high_zero;
    logic       write_step;
    logic       read_step;

    assign address_block = rb_addr[15:3] == ADDR_EVENT_PERIOD[15:3];
    assign rb_taken = write_step;

    always_ff @(posedge clk or posedge register_rst) begin
        if (register_rst) begin
            address_select <= '0;
            address_mux_table <= 1'b0;
            address_delay_table <= 1'b0;
            data_high_zero <= 1'b0;
            write_step <= 1'b0;
            read_step <= 1'b0;
        end else begin
            for (int r = 0; r < 5; r++)
                address_select[r] <= address_block && rb_addr[2:0] == REGISTER_ADDRESS[16*r +: 3];
            address_mux_table <= rb_addr[15:6] == 10'h090;
            address_delay_table <= rb_addr[15:9] == 7'h11;
            data_high_zero <= rb_wdata[31:5] == '0;
            write_step <= rb_valid && rb_write;
            read_step <= rb_valid;
        end
    end

    // write the control registers
    logic [23:4] event_period;
    logic [4:0]  events_per_frame;
    logic [1:0]  run;

    always_ff @(posedge clk or posedge register_rst) begin
        if (register_rst) begin
            event_period <= 20'(333328 / 16);
            events_per_frame <= 5'd16;
            run <= 2'b00;
        end else if (write_step) begin
            if (address_select[0])
                event_period <= rb_wdata[23:4];
            if (address_select[1]) begin
                if (!data_high_zero || rb_wdata[4:0] > 5'd16)
                    events_per_frame <= 5'd16;
                else if (rb_wdata[4:0] == 5'd0)
                    events_per_frame <= 5'd1;
                else
                    events_per_frame <= rb_wdata[4:0];
            end
            if (address_select[2])
                run <= rb_wdata[1:0];
        end
    end

    // A register read takes the read address of a table in the cycle of
    // rb_valid, and a register write writes the table one cycle later, from
    // the decoded access. The sequencer reads in neither cycle, so a host
    // write never meets a sequencer read of the same word.
    logic [3:0]  next_index;
    logic [5:0]  prepare_next;
    logic [1:0]  mux_word_index;
    logic [8:0]  delay_address;
    logic [5:0]  mux_address;
    logic [11:0] delay_read;
    logic [31:0] mux_read;

    assign delay_address = rb_valid ? rb_addr[8:0] : {next_index, prepare_next[4:0]};
    assign mux_address = rb_valid ? rb_addr[5:0] : {next_index, mux_word_index};

    // Both tables read through the output register of their block RAM, so
    // every word arrives two cycles after its address. Yosys never sets that
    // register on an inferred RAM, so the primitive is instantiated (table 0
    // delays, table 1 multiplexer words). The contents start at zero after
    // configuration.
    logic [1:0]       table_write;
    logic [1:0][8:0]  table_address;
    logic [1:0][8:0]  table_write_address;
    logic [1:0][35:0] table_data;
    logic [1:0][35:0] table_word;

    assign table_write = {write_step && address_mux_table, write_step && address_delay_table};
    assign table_address = {{3'd0, mux_address}, delay_address};
    assign table_write_address = {{3'd0, rb_addr[5:0]}, rb_addr[8:0]};
    assign table_data = {{4'd0, rb_wdata}, {24'd0, rb_wdata[11:0]}};

    for (genvar t = 0; t < 2; t++) begin : table_ram
        logic [8:0]  address;
        logic [8:0]  write_address;
        logic [35:0] data;
        logic [35:0] word;

        assign address = table_address[t];
        assign write_address = table_write_address[t];
        assign data = table_data[t];
        assign table_word[t] = word;

        PDPW16KD #(
            .DATA_WIDTH_W(36),
            .DATA_WIDTH_R(36),
            .GSR("DISABLED"),
            .REGMODE("OUTREG"),
            .RESETMODE("SYNC")
        ) ram (
            .CLKW(clk), .CEW(table_write[t]),
            .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
            .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
            .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]),
            .ADW5(write_address[5]), .ADW4(write_address[4]), .ADW3(write_address[3]),
            .ADW2(write_address[2]), .ADW1(write_address[1]), .ADW0(write_address[0]),
            .DI35(data[35]), .DI34(data[34]), .DI33(data[33]), .DI32(data[32]),
            .DI31(data[31]), .DI30(data[30]), .DI29(data[29]), .DI28(data[28]),
            .DI27(data[27]), .DI26(data[26]), .DI25(data[25]), .DI24(data[24]),
            .DI23(data[23]), .DI22(data[22]), .DI21(data[21]), .DI20(data[20]),
            .DI19(data[19]), .DI18(data[18]), .DI17(data[17]), .DI16(data[16]),
            .DI15(data[15]), .DI14(data[14]), .DI13(data[13]), .DI12(data[12]),
            .DI11(data[11]), .DI10(data[10]), .DI9(data[9]), .DI8(data[8]),
            .DI7(data[7]), .DI6(data[6]), .DI5(data[5]), .DI4(data[4]),
            .DI3(data[3]), .DI2(data[2]), .DI1(data[1]), .DI0(data[0]),
            .CLKR(clk), .CER(1'b1), .OCER(1'b1), .RST(1'b0),
            .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
            .ADR13(address[8]), .ADR12(address[7]), .ADR11(address[6]), .ADR10(address[5]),
            .ADR9(address[4]), .ADR8(address[3]), .ADR7(address[2]), .ADR6(address[1]),
            .ADR5(address[0]),
            .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
            .DO35(word[35]), .DO34(word[34]), .DO33(word[33]), .DO32(word[32]),
            .DO31(word[31]), .DO30(word[30]), .DO29(word[29]), .DO28(word[28]),
            .DO27(word[27]), .DO26(word[26]), .DO25(word[25]), .DO24(word[24]),
            .DO23(word[23]), .DO22(word[22]), .DO21(word[21]), .DO20(word[20]),
            .DO19(word[19]), .DO18(word[18]), .DO17(word[17]), .DO16(word[16]),
            .DO15(word[15]), .DO14(word[14]), .DO13(word[13]), .DO12(word[12]),
            .DO11(word[11]), .DO10(word[10]), .DO9(word[9]), .DO8(word[8]),
            .DO7(word[7]), .DO6(word[6]), .DO5(word[5]), .DO4(word[4]),
            .DO3(word[3]), .DO2(word[2]), .DO1(word[1]), .DO0(word[0])
        );
    end

    assign delay_read = table_word[0][11:0];
    assign mux_read = table_word[1][31:0];

    // select all four front ends together
    logic fe_start;
    logic fe_busy;
    logic fe_select;
    logic fe_ramp;
    logic fe_sclk, fe_mosi;

    // a front-end frame is a single word, so its word request is not used
    /* verilator lint_off PINCONNECTEMPTY */
    transmit_spi fe_spi (
        .clk(clk),
        .rst(shifter_rst),
        .start(fe_start),
        .length(8'd24),
        .word({FE_PATTERN_REGISTER, fe_ramp ? FE_PATTERN_RAMP : FE_PATTERN_NORMAL, 8'h00}),
        .word_taken(),
        .busy(fe_busy),
        .sclk(fe_sclk),
        .mosi(fe_mosi),
        .select(fe_select)
    );
    /* verilator lint_on PINCONNECTEMPTY */


    // shift the multiplexer pattern
    logic        mux_start;
    logic        mux_busy;
    logic        mux_word_taken;
    logic [31:0] mux_word;
    logic        mux_sclk, mux_mosi;
    logic        mux_le, mux_clear;

    // the multiplexer has no select line
    /* verilator lint_off PINCONNECTEMPTY */
    transmit_spi mux_spi (
        .clk(clk),
        .rst(shifter_rst),
        .start(mux_start),
        .length(8'd128),
        .word(mux_word),
        .word_taken(mux_word_taken),
        .busy(mux_busy),
        .sclk(mux_sclk),
        .mosi(mux_mosi),
        .select()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Two flops carry every SPI and multiplexer control line to its pad in
    // bank 4, the second in the I/O cell. Without them the shifters sat at
    // the pads, far from the sequencer that reads their busy flags. Every
    // line moves by the same two cycles. The four selects are kept apart,
    // because one merged flop cannot sit in four I/O cells.
    localparam logic [9:0] PINS_AT_RESET = 10'b0_1_00_1111_00;

    logic [9:0] pin_source;
    logic [9:0] pin_value;

    assign pin_source = {mux_le, mux_clear, mux_sclk, mux_mosi, {4{!fe_select}}, fe_sclk, fe_mosi};

    for (genvar i = 0; i < 10; i++) begin : pin
        logic stage;
        (* syn_useioff = 1 *) logic register;

        (* keep *)
        always_ff @(posedge clk or posedge pin_rst) begin
            if (pin_rst) begin
                stage <= PINS_AT_RESET[i];
                register <= PINS_AT_RESET[i];
            end else begin
                stage <= pin_source[i];
                register <= stage;
            end
        end

        assign pin_value[i] = register;
    end

    assign {mux_spi_le, mux_clr, mux_spi_sclk, mux_spi_mosi, fe_spi_cs_n, fe_spi_sclk, fe_spi_mosi} = pin_value;

    // time the pulsers
    logic [4:0] prepare_slot;
    logic       prepare_valid;
    logic       launch;

    // The pulser clear takes its own copy, because rst also reaches the SPI
    // pins at the bottom of the die and the clear copies span the top edge.
    pulser_outputs pulsers (
        .clk(clk),
        .rst(pulser_rst),
        .pulser_force_off(pulser_force_off),
        .delay_word(delay_read),
        .delay_slot(prepare_slot),
        .delay_valid(prepare_valid),
        .launch(launch),
        .pulser_ctrl(pulser_ctrl)
    );

    // run the event sequence
    typedef enum logic [3:0] {
        STOPPED,
        PREPARE,
        MUX_FETCH,
        MUX_SHIFT,
        MUX_LATCH,
        READY,
        ARMED,
        LISTEN,
        PATTERN_START,
        PATTERN_CHECK,
        PATTERN_END
    } state_t;

    state_t      state;
    logic [16:0] listen_count;
    logic [16:0] check_count;
    logic [5:0]  latch_count;
    logic [24:0] period_left;
    logic [2:0]  period_part_done;
    logic        fire_real;
    logic        spi_started;
    logic        preparing;
    logic        prepare_staged;
    logic        mux_fetch_request;
    logic        mux_fetch_issued;
    logic        mux_fetch_staged;
    logic [15:0] frame_number;
    logic        claim_wait;
    logic        claim_buffer;
    logic [12:0] claim_timer;
    logic        delay_counted;
    logic        event_fired;
    logic        event_held;
    logic [31:0] events_delayed;
    logic [31:0] event_count;
    logic        restart_due;

    // predict the pattern count
    // at_11 and at_15 are registered from counts 10 and 14. A toggle that
    // moves the count also clears pattern_locked, so together with the lock
    // they equal counts 11 and 15 exactly.
    logic at_11;
    logic at_15;

    always_ff @(posedge clk or posedge sequencer_rst) begin
        if (sequencer_rst) begin
            at_11 <= 1'b0;
            at_15 <= 1'b0;
        end else begin
            at_11 <= pattern_count == 4'd10;
            at_15 <= pattern_count == 4'd14;
        end
    end

    // prepare the decision a cycle ahead
    // Every term of the decision is sampled one edge before the decision
    // point, so the period is compared with 19 instead of 18 to fire on the
    // same edge. The compare is split in three parts of the count.
    logic fire_allowed;
    logic event_allowed;
    logic hold_allowed;
    logic run_idle;
    logic chosen_buffer;
    logic [4:0] last_index;
    logic last_of_frame;

    always_ff @(posedge clk or posedge sequencer_rst) begin
        if (sequencer_rst) begin
            period_part_done <= '1;
            fire_allowed <= 1'b0;
            event_allowed <= 1'b0;
            hold_allowed <= 1'b0;
            run_idle <= 1'b1;
        end else begin
            period_part_done <= {period_left[24] || period_left[23:14] == '0,
                                 period_left[24] || period_left[13:5] == '0,
                                 period_left[24] || period_left[4:0] <= 5'd19};
            fire_allowed <= &period_part_done && run[0] && !claim_wait && buffer_free_seen != 2'b00;
            event_allowed <= &period_part_done && (run[0] ? !claim_wait && buffer_free_seen != 2'b00 : run[1]);
            hold_allowed <= &period_part_done && run[0] && (claim_wait || buffer_free_seen == 2'b00);
            run_idle <= run == 2'b00;
        end
    end

    // The event index changes only at a fire, thousands of cycles before the
    // next decision, and EVENTS_PER_FRAME changes only while the sequencer
    // is stopped, so both compares may lag by two cycles.
    always_ff @(posedge clk) begin
        chosen_buffer <= buffer_free_seen[!event_buffer] ? !event_buffer : event_buffer;
        last_index <= events_per_frame - 5'd1;
        last_of_frame <= {1'b0, next_index} >= last_index;
    end

    // decide and fire at the locked count
    logic decide_fire;
    logic decide_event;
    logic hold_back;
    logic fire_now;

    assign decide_fire = state == READY && at_15 && pattern_locked && fire_allowed;
    assign decide_event = state == READY && at_15 && pattern_locked && event_allowed;
    assign hold_back = state == READY && at_15 && pattern_locked && hold_allowed;
    assign fire_now = state == ARMED && at_15 && pattern_locked;

    // The pulser pipeline is four cycles long with the group copies of the
    // timer, so the timer starts four cycles ahead and a delay of 0 fires on
    // the edge of the toggle.
    logic launch_now;

    assign launch_now = state == ARMED && fire_real && at_11 && pattern_locked;

    // register the launch from count 10
    // The decision lies mid-die and the timer under the top edge, so the
    // launch is registered one edge early and crosses on a route of its own.
    // At count 10 neither at_15 nor decide_event can be set, so ARMED and
    // fire_real hold to count 11, and the lock holds unless a toggle lands
    // at count 10. The register then equals launch_now on every edge, which
    // launch_exact checks in simulation.
    always_ff @(posedge clk or posedge sequencer_rst) begin
        if (sequencer_rst)
            launch <= 1'b0;
        else
            launch <= state == ARMED && fire_real && pattern_count == 4'd10 && pattern_locked && !pattern_moved;
    end

    always_ff @(posedge clk or posedge sequencer_rst) begin
        if (sequencer_rst) begin
            state <= STOPPED;
            listen_count <= '0;
            check_count <= '0;
            latch_count <= '0;
            period_left <= '1;
            fire_real <= 1'b0;
            spi_started <= 1'b0;
            fe_start <= 1'b0;
            mux_start <= 1'b0;
            preparing <= 1'b0;
            prepare_next <= '0;
            prepare_valid <= 1'b0;
            prepare_staged <= 1'b0;
            mux_word_index <= '0;
            mux_fetch_request <= 1'b0;
            mux_fetch_issued <= 1'b0;
            mux_fetch_staged <= 1'b0;
            next_index <= '0;
            frame_number <= '0;
            claim_wait <= 1'b0;
            claim_buffer <= 1'b0;
            claim_timer <= '0;
            delay_counted <= 1'b0;
            event_fired <= 1'b0;
            event_held <= 1'b0;
            events_delayed <= '0;
            event_count <= '0;
            fe_ramp <= 1'b0;
            pattern_on <= 1'b0;
            mux_le <= 1'b0;
            mux_clear <= 1'b1;
            restart_due <= 1'b0;
        end else begin
            // Each wait counts down to -1 from its length less 2, so it ends
            // on the sign bit instead of a wide compare with zero.
            listen_count <= listen_count - 1'b1;
            check_count <= check_count - 1'b1;
            latch_count <= latch_count - 1'b1;
            fe_start <= 1'b0;
            mux_start <= 1'b0;

            // count the period down to -1 and reload it at the fire
            if (fire_now)
                period_left <= {1'b0, event_period, 4'b0000};
            else if (!period_left[24])
                period_left <= period_left - 1'b1;

            // count the fire and the hold-back one edge later
            event_fired <= fire_now && fire_real;
            event_held <= hold_back && !delay_counted && !run_idle;
            if (event_fired)
                event_count <= event_count + 1'b1;
            if (event_held)
                events_delayed <= events_delayed + 1'b1;

            // advance the event index after a fire
            if (event_fired) begin
                if (event_last) begin
                    next_index <= '0;
                    frame_number <= frame_number + 1'b1;
                end else begin
                    next_index <= next_index + 1'b1;
                end
            end

            // wait for the buffer claim
            // The claim starts one edge after the fire and its timer ends one
            // count later, so the time-out still falls 4,096 cycles after it.
            if (event_fired) begin
                claim_wait <= 1'b1;
                claim_buffer <= event_buffer;
                claim_timer <= 13'(CLAIM_TIMEOUT - 3);
            end else if (claim_wait) begin
                if (!buffer_free_seen[claim_buffer] || claim_timer[12])
                    claim_wait <= 1'b0;
                claim_timer <= claim_timer - 1'b1;
            end

            // read the delays of the next event, one word per free cycle
            // A flop of its own marks the PREPARE state, which keeps the
            // state decode out of the read address.
            prepare_valid <= 1'b0;
            if (!preparing) begin
                prepare_next <= '0;
            end else if (!prepare_next[5] && !rb_valid && !write_step) begin
                prepare_next <= prepare_next + 1'b1;
                prepare_valid <= 1'b1;
            end
            prepare_staged <= prepare_valid;

            // fetch multiplexer words ahead of the shifter
            mux_fetch_issued <= 1'b0;
            if (mux_fetch_request && !rb_valid && !write_step) begin
                mux_fetch_request <= 1'b0;
                mux_fetch_issued <= 1'b1;
            end
            mux_fetch_staged <= mux_fetch_issued;

            // remember a RUN clear from the start of the preparation
            // RUN can be cleared and set again before the sequencer reaches
            // READY, and the host cannot see when it does. The preparation
            // may then hold table words read before writes made while RUN
            // was 0, so READY stops on any clear since the preparation began
            // and the event is prepared again. Entering PREPARE below clears
            // the mark.
            if (run == 2'b00)
                restart_due <= 1'b1;

            case (state)
                STOPPED: begin
                    if (run != 2'b00) begin
                        state <= PREPARE;
                        preparing <= 1'b1;
                        restart_due <= 1'b0;
                    end
                end

                PREPARE: begin
                    if (prepare_next[5] && !prepare_valid && !prepare_staged) begin
                        state <= MUX_FETCH;
                        preparing <= 1'b0;
                        mux_word_index <= 2'd3;
                        mux_fetch_request <= 1'b1;
                    end
                end

                MUX_FETCH: begin
                    if (mux_fetch_staged) begin
                        state <= MUX_SHIFT;
                        spi_started <= 1'b0;
                        mux_start <= 1'b1;
                    end
                end

                // Word 3 goes first, so element 0 is the last bit shifted.
                MUX_SHIFT: begin
                    if (!spi_started)
                        spi_started <= 1'b1;
                    if (mux_word_taken && mux_word_index != 2'd0) begin
                        mux_word_index <= mux_word_index - 1'b1;
                        mux_fetch_request <= 1'b1;
                    end
                    if (spi_started && !mux_busy) begin
                        state <= MUX_LATCH;
                        latch_count <= 6'd14;
                        mux_le <= 1'b1;
                    end
                end

                MUX_LATCH: begin
                    if (latch_count[5]) begin
                        state <= READY;
                        mux_le <= 1'b0;
                        mux_clear <= 1'b0;
                    end
                end

                READY: begin
                    if (restart_due) begin
                        state <= STOPPED;
                    end else if (decide_event) begin
                        state <= ARMED;
                        fire_real <= fire_allowed;
                    end
                end

                // fire at pattern count 0
                ARMED: begin
                    if (fire_now) begin
                        state <= LISTEN;
                        listen_count <= 17'(CHECK_START - 2);
                    end
                end

                // wait out the receive window
                LISTEN: begin
                    if (listen_count[16]) begin
                        if (run[1]) begin
                            state <= PATTERN_START;
                            spi_started <= 1'b0;
                            fe_start <= 1'b1;
                            fe_ramp <= 1'b1;
                        end else begin
                            state <= PREPARE;
                            preparing <= 1'b1;
                            restart_due <= 1'b0;
                        end
                    end
                end

                PATTERN_START: begin
                    if (!spi_started) begin
                        spi_started <= 1'b1;
                    end else if (!fe_busy) begin
                        state <= PATTERN_CHECK;
                        check_count <= 17'(CHECK_CYCLES - 2);
                        pattern_on <= 1'b1;
                    end
                end

                PATTERN_CHECK: begin
                    if (check_count[16]) begin
                        state <= PATTERN_END;
                        pattern_on <= 1'b0;
                        spi_started <= 1'b0;
                        fe_start <= 1'b1;
                        fe_ramp <= 1'b0;
                    end
                end

                PATTERN_END: begin
                    if (!spi_started) begin
                        spi_started <= 1'b1;
                    end else if (!fe_busy) begin
                        state <= PREPARE;
                        preparing <= 1'b1;
                        restart_due <= 1'b0;
                    end
                end

                default: begin
                    state <= STOPPED;
                    preparing <= 1'b0;
                end
            endcase

            // count a held event once
            if (state == STOPPED || event_fired)
                delay_counted <= 1'b0;
            else if (hold_back && !run_idle)
                delay_counted <= 1'b1;
        end
    end

    // The pulser groups store each delay word three cycles after its read,
    // and the multiplexer word is taken two cycles after its read, from the
    // RAM output register. An event only fires after all 32 delays and the
    // four multiplexer words have been stored, so these registers need no
    // reset.
    always_ff @(posedge clk) begin
        prepare_slot <= prepare_next[4:0];
        if (mux_fetch_staged)
            mux_word <= mux_read;
    end

    // launch the event fields
    logic        start_toggle = 1'b0;
    logic [3:0]  field_index = '0;
    logic [15:0] field_frame = '0;
    logic        field_buffer = 1'b0;
    logic        field_last = 1'b0;

    always_ff @(posedge clk) begin
        if (decide_fire) begin
            field_index <= next_index;
            field_frame <= frame_number;
            field_buffer <= chosen_buffer;
            field_last <= last_of_frame;
        end
        if (fire_now && fire_real)
            start_toggle <= !start_toggle;
    end

    assign event_start_toggle = start_toggle;
    assign event_index = field_index;
    assign event_frame = field_frame;
    assign event_buffer = field_buffer;
    assign event_last = field_last;

    // pulse the front-end reset
    logic [7:0] fe_reset_count;

    always_ff @(posedge clk or posedge pin_rst) begin
        if (pin_rst) begin
            fe_reset_count <= 8'(FE_RESET_CYCLES - 1);
            fe_reset_n <= 1'b0;
        end else if (fe_reset_count != '0) begin
            fe_reset_count <= fe_reset_count - 1'b1;
        end else begin
            fe_reset_n <= 1'b1;
        end
    end

    // pick the register read data
    // A table word reaches rb_rdata two cycles after rb_valid, from the RAM
    // output register, so the crossing of this domain takes its read data
    // one cycle later than the others. The edge after the access picks 0, 1,
    // the delay table bit, the multiplexer bit or a register value.
    logic [31:0] read_pick_table;
    logic [31:0] read_pick_value;

    always_ff @(posedge clk or posedge register_rst) begin
        if (register_rst) begin
            read_pick_table <= '0;
            read_pick_value <= '0;
        end else if (read_step) begin
            read_pick_table <= address_delay_table ? 32'h0000_0FFF : address_mux_table ? '1 : '0;
            read_pick_value <= ({32{address_select[0]}} & {8'h00, event_period, 4'h0})
                             | ({32{address_select[1]}} & {27'd0, events_per_frame})
                             | ({32{address_select[2]}} & {30'd0, run})
                             | ({32{address_select[3]}} & events_delayed)
                             | ({32{address_select[4]}} & event_count)
                             | {32{address_mux_table}};
        end
    end

    for (genvar b = 0; b < 32; b++) begin : read_bit
        if (b < 12) begin : shared
            assign rb_rdata[b] = read_pick_table[b]
                ? (read_pick_value[b] ? mux_read[b] : delay_read[b])
                : read_pick_value[b];
        end else begin : mux_only
            assign rb_rdata[b] = read_pick_table[b] ? mux_read[b] : read_pick_value[b];
        end
    end

    // check the launch in simulation
`ifndef SYNTHESIS
    logic        toggle_before = 1'b0;
    logic [21:0] fields_before = '0;
    logic [4:0]  fields_age = '0;
    logic [21:0] fields_now;

    assign fields_now = {event_index, event_frame, event_buffer, event_last};

    always @(posedge clk) begin
        toggle_before <= event_start_toggle;
        fields_before <= fields_now;
        if (fields_now != fields_before)
            fields_age <= '0;
        else if (fields_age != 5'd31)
            fields_age <= fields_age + 1'b1;

        if (event_start_toggle !== toggle_before) begin
            if (pattern_locked !== 1'b1 || pattern_count !== 4'd0)
                $error("%m: event_start_phase failed, event_start_toggle changed at pattern count %0d",
                       pattern_count);
            if (fields_now != fields_before)
                $error("%m: event_fields_lead failed, fields changed on the event start edge");
            else if (fields_age < 5'd15)
                $error("%m: event_fields_lead failed, fields changed %0d cycles before the event start",
                       fields_age + 1);
        end

        for (int ch = 0; ch < 32; ch++)
            if (pulser_ctrl[2 * ch] && pulser_ctrl[2 * ch + 1])
                $error("%m: pulser_pair_exclusive failed, both controls of channel %0d are high", ch);
    end

    // check the timing shortcuts in simulation
    logic        access_before = 1'b0;
    logic [47:0] access_fields = '0;
    logic        fired_before = 1'b0;
    logic [24:0] fire_interval = '0;
    logic [24:0] fire_period = '0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            access_before <= 1'b0;
            fired_before <= 1'b0;
        end else begin
            access_before <= rb_valid;
            access_fields <= {rb_addr, rb_wdata};
            if (access_before && {rb_addr, rb_wdata} !== access_fields)
                $error("%m: bus_held failed, rb_addr or rb_wdata changed in the cycle after rb_valid");

            if (launch !== launch_now)
                $error("%m: launch_exact failed, launch %b where the decision gives %b at pattern count %0d",
                       launch, launch_now, pattern_count);

            if (pattern_locked === 1'b1 && (at_11 !== (pattern_count == 4'd11) || at_15 !== (pattern_count == 4'd15)))
                $error("%m: pattern_prediction failed, at_11 %b and at_15 %b at pattern count %0d",
                       at_11, at_15, pattern_count);

            fire_interval <= fire_interval + 1'b1;
            if (fire_now === 1'b1) begin
                if (fired_before && fire_interval + 1'b1 < fire_period)
                    $error("%m: event_period_kept failed, %0d cycles between fires, EVENT_PERIOD %0d",
                           fire_interval + 1'b1, fire_period);
                fired_before <= 1'b1;
                fire_interval <= '0;
                fire_period <= {1'b0, event_period, 4'b0000};
            end
        end
    end
`endif

endmodule
