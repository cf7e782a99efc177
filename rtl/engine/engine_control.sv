// Engine control

// power-up values of the toggle flops are intended, not a missing reset
/* verilator lint_off PROCASSINIT */

module engine_control #(
    parameter int TOKEN_DELAY = 24
) (
    input  logic        clk,
    input  logic        rst,

    // filled buffers from the front end, not synchronized
    input  logic        filled_toggle,
    input  logic        filled_buffer,
    input  logic [3:0]  filled_index,
    input  logic [15:0] filled_frame,
    input  logic        filled_last,
    input  logic [3:0]  filled_flags,
    output logic        release_toggle,
    output logic        release_buffer,

    // cine copy of the event's buffer before its release
    input  logic        cine_wanted,
    output logic        copy_start,
    output logic        copy_buffer,
    output logic [3:0]  copy_index,
    output logic [15:0] copy_frame,
    output logic        copy_last,
    output logic [3:0]  copy_flags,
    input  logic        copy_done,

    // registers and event table
    input  logic [4:0]  image_groups,
    input  logic [9:0]  image_rows,
    input  logic [15:0] image_x0,
    input  logic [15:0] image_dx,
    input  logic [5:0]  image_dz,
    input  logic [7:0]  aperture_fnum,
    input  logic [15:0] phase_kappa,
    input  logic [3:0]  sum_shift,
    input  logic        geometry_mode,
    input  logic [13:0] geometry_rho,
    input  logic [8:0]  geometry_last,
    input  logic        geometry_write,
    output logic        table_read,
    output logic [9:0]  table_address,
    input  logic [15:0] table_data,
    input  logic        table_busy,

    // transmit distance generator
    output logic [23:0] source_offset,
    output logic [15:0] column_step,
    output logic [15:0] source_depth,
    output logic [31:0] source_depth_squared,
    output logic [15:0] kappa,
    output logic [15:0] source_phase,
    output logic        curved,
    output logic [15:0] source_radius,
    output logic [21:0] curve_scale,
    input  logic        transmit_ready,

    // start unit
    output logic [15:0] column_first,
    output logic [15:0] source_position,
    output logic [5:0]  depth_step,
    output logic [8:0]  difference_last,
    output logic        source_far,
    output logic        element_write,
    output logic [4:0]  element_lane,
    output logic [15:0] element_position,
    input  logic        start_ready,

    // starts of a group, to the start unit and the transmit generator
    output logic        group_start,
    output logic        group_next,
    output logic        group_take,

    // issue word, one per cycle
    output logic        issue_load_next,
    output logic        issue_load,
    output logic        issue_row,
    output logic        issue_half,
    output logic [2:0]  issue_column,
    output logic [21:0] issue_step,
    output logic [23:0] issue_source_step,
    output logic [15:0] issue_limit,
    output logic        setup_valid,
    output logic        setup_kind,

    // scaled sums and the pixel FIFO
    output logic [3:0]  event_shift,
    input  logic [11:0] partial_i,
    input  logic [11:0] partial_q,
    output logic        px_valid,
    output logic [47:0] px_data,
    input  logic [9:0]  px_free
);

    localparam logic SET_KAPPA = 1'b0;
    localparam logic SET_BUFFER = 1'b1;

    // Toggle followers. Neither is reset, so a reset of this domain alone
    // never shows the front end a release it did not send, and a fill
    // toggled during the reset is passed over.
    logic        filled_synced;
    logic        filled_seen = 1'b0;
    logic [25:0] filled_fields;
    logic        filled_edge;
    logic        filled_to;

    initial begin
        release_toggle = 1'b0;
        release_buffer = 1'b0;
    end

    sync_bits #(.WIDTH(1)) sync_filled (
        .clk, .rst(1'b0), .d(filled_toggle), .q(filled_synced)
    );

    assign filled_edge = filled_synced != filled_seen;
    assign filled_to = filled_fields[25];

    always_ff @(posedge clk) begin
        filled_seen <= filled_synced;
        filled_fields <= {filled_buffer, filled_index, filled_frame, filled_last, filled_flags};
    end

    // filled buffers waiting for the engine, oldest first
    logic [1:0]       waiting;
    logic [1:0][24:0] waiting_fields;
    logic             oldest;
    logic             active_buffer;
    logic             release_armed;
    logic             event_begin;
    logic             event_end;
    logic             release_now;
    logic             pick;

    assign pick = waiting == 2'b11 ? oldest : waiting[1];

    always_ff @(posedge clk) begin
        if (filled_edge)
            waiting_fields[filled_to] <= filled_fields[24:0];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            waiting <= 2'b00;
            oldest <= 1'b0;
            active_buffer <= 1'b0;
            release_armed <= 1'b0;
        end else begin
            if (filled_edge) begin
                waiting[filled_to] <= 1'b1;
                if (!waiting[!filled_to] || (event_begin && pick == !filled_to))
                    oldest <= filled_to;
            end
            if (event_begin) begin
                waiting[pick] <= 1'b0;
                active_buffer <= pick;
            end
            release_armed <= release_now;
        end
    end

    // hand the buffer back after its last pixel or its copy, the number one cycle ahead
    always_ff @(posedge clk) begin
        if (release_now)
            release_buffer <= active_buffer;
        if (release_armed)
            release_toggle <= !release_toggle;
    end

    // event fields and constants, held from setup to the last pixel
    logic        event_buffer;
    logic [3:0]  event_index;
    logic [15:0] event_frame;
    logic        event_last;
    logic [3:0]  event_flags;
    logic [4:0]  event_groups;
    logic [9:0]  event_last_row;
    logic        size_valid;
    logic [15:0] event_x0;
    logic [15:0] event_dx;
    logic [5:0]  event_dz;
    logic [7:0]  event_fnum;
    logic [15:0] source_x;
    logic [11:0] dz_squared;
    logic [22:0] source_step_first;
    logic [6:0]  limit_quotient;
    logic [7:0]  limit_remainder;
    logic        event_curved;
    logic [13:0] event_rho;
    logic [8:0]  event_difference_last;
    logic [16:0] radius_difference;

    assign column_step = event_dx;
    assign column_first = event_x0;
    assign source_position = source_x;
    assign depth_step = event_dz;
    assign curved = event_curved;
    assign difference_last = event_difference_last;

    // Form RHO_V = RHO - ZV in a register, and mark every column far when ZV
    // is above RHO. Both feed the start unit and the transmit generator
    // across the die, long after the setup has read ZV.
    always_ff @(posedge clk)
        radius_difference <= {3'b000, event_rho} - {1'b0, source_depth};

    assign source_radius = radius_difference[15:0];
    assign source_far = event_curved && radius_difference[16];

    initial source_depth = '0;

    // serial multiplier, 16 cycles
    logic [17:0] multiply_a;
    logic [15:0] multiply_b;
    logic [31:0] product;
    logic [3:0]  multiply_count;

    // setup and issue sequence
    typedef enum logic [3:0] {
        IDLE, PASS, SOURCE, MULTIPLY_LOAD, MULTIPLY, MULTIPLY_STORE, DIVIDE_LOAD, DIVIDE,
        EVENT_WORDS, LANE_READ, LANE_WAIT, PRIME, DESCRIPTOR, RUN, DRAIN, COPY
    } state_t;

    localparam logic [2:0] LAST_JOB = 3'd4;

    state_t      state;
    logic [2:0]  job;
    logic [1:0]  substep;
    logic [4:0]  lane;

    // frame schedule, eight cycles per frame, decided at slot 5
    typedef enum logic [1:0] {EMPTY, HEADER, ROW} frame_t;

    logic [2:0]  slot;
    frame_t      frame_kind, next_kind;
    logic        frame_first_row, next_first_row;
    logic        frame_last, next_last;
    logic        frame_more_groups, next_more_groups;
    logic        frame_half, next_half;
    logic [21:0] frame_step, next_step;
    logic [23:0] frame_source_step, next_source_step;
    logic [15:0] frame_limit, next_limit;

    // row being scheduled
    logic [4:0]  row_group;
    logic [9:0]  row;
    logic [21:0] row_step;
    logic [23:0] row_source_step;
    logic [15:0] row_limit;
    logic [7:0]  row_limit_remainder;

    // credits against px_free
    logic [10:0] in_flight;
    logic [2:0]  written_wait;
    logic        can_header, can_row;
    logic        decide;
    logic        schedule_header, schedule_row;
    logic        row_first, row_at_end, group_at_end;
    logic        row_is_last;

    assign decide = slot == 3'd5;
    assign row_is_last = group_at_end && row_at_end;
    assign schedule_header = decide && state == DESCRIPTOR && can_header;
    assign schedule_row = decide && state == RUN && can_row && (!row_first || (transmit_ready && start_ready));
    assign group_take = schedule_row && row_first;

    // token line to the adder tree output
    logic [TOKEN_DELAY-1:0] token_valid, token_header, token_last;
    logic [16:0] pixel_index;

    assign event_end = token_valid[TOKEN_DELAY-1] && token_last[TOKEN_DELAY-1];

    // decide on the copy once per event, when the lanes are done with the buffer
    logic wanted;

    sync_bits #(.WIDTH(1)) sync_wanted (
        .clk, .rst, .d(cine_wanted), .q(wanted)
    );

    assign copy_start = state == DRAIN && event_end && wanted;
    assign release_now = (event_end && !copy_start) || (state == COPY && copy_done)
                         || (state == PASS && multiply_count == '0);
    assign copy_buffer = event_buffer;
    assign copy_index = event_index;
    assign copy_frame = event_frame;
    assign copy_last = event_last;
    assign copy_flags = event_flags;

    // send kappa, then the buffer and the front-end flags
    logic        send;
    logic        send_kind;
    logic [21:0] send_payload;

    assign send = state == EVENT_WORDS;
    assign send_kind = substep == 2'd0 ? SET_KAPPA : SET_BUFFER;
    assign send_payload = substep == 2'd0 ? 22'(kappa) : 22'({event_flags, event_buffer});

    // table reads
    always_comb begin
        table_read = 1'b0;
        table_address = {event_index, 6'd0};
        case (state)
            SOURCE: begin
                table_read = substep != 2'd2 && !table_busy;
                table_address = {event_index, 5'd0, substep[0]};
            end
            LANE_READ: begin
                table_read = !table_busy;
                table_address = {event_index, 1'b1, lane};
            end
            default: ;
        endcase
    end

    logic [24:0] pick_fields;
    logic [3:0]  pick_index;
    logic [4:0]  size_groups;
    logic [9:0]  size_last_row;
    logic        size_load;

    assign pick_fields = pick ? waiting_fields[1] : waiting_fields[0];
    assign pick_index = pick_fields[24:21];
    assign event_begin = state == IDLE && waiting != 2'b00 && !rst;

    // Pass over every event after a geometry write, or after a reset in
    // curved mode, until the next event 0, so that no frame mixes two
    // geometries. An event taken in the cycle of the write is beamformed.
    // The decision is registered with the event's fields and acted on in
    // the first SOURCE cycle, because the pick decode into the state and
    // size enables was the engine's worst path out of context.
    logic pending;
    logic leaving_reset;
    logic pass;
    logic taken;

    always_ff @(posedge clk) begin
        if (event_begin)
            pass <= pending && pick_index != '0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending <= 1'b0;
            leaving_reset <= 1'b1;
        end else begin
            leaving_reset <= 1'b0;
            if (geometry_write || (leaving_reset && geometry_mode))
                pending <= 1'b1;
            else if (event_begin && pick_index == '0)
                pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            job <= '0;
            substep <= '0;
            lane <= '0;
            multiply_count <= '0;
            size_valid <= 1'b0;
            size_load <= 1'b0;
            taken <= 1'b0;
            group_start <= 1'b0;
            element_write <= 1'b0;
        end else begin
            group_start <= 1'b0;
            element_write <= state == LANE_READ && table_read;

            // Load the clamped size and the geometry two cycles after
            // event_begin, from the registered pass decision and event
            // index, so the pick decode ends in flops and not in the
            // enables and resets of the size registers. Nothing reads them
            // before PRIME.
            taken <= event_begin;
            size_load <= taken && !pass && (event_index == '0 || !size_valid);
            if (taken && !pass)
                size_valid <= 1'b1;

            case (state)
                IDLE: begin
                    substep <= '0;
                    job <= '0;
                    multiply_count <= 4'd15;
                    if (event_begin)
                        state <= SOURCE;
                end

                // Hold a passed event for 16 cycles, so that the front end
                // samples release_buffer before the next release changes it.
                PASS: begin
                    multiply_count <= multiply_count - 4'd1;
                    if (multiply_count == '0)
                        state <= IDLE;
                end

                SOURCE: begin
                    if (taken && pass)
                        state <= PASS;
                    else if (substep == 2'd2)
                        state <= MULTIPLY_LOAD;
                    else if (!table_busy)
                        substep <= substep + 2'd1;
                end

                MULTIPLY_LOAD: begin
                    state <= MULTIPLY;
                    multiply_count <= 4'd15;
                end

                MULTIPLY: begin
                    multiply_count <= multiply_count - 4'd1;
                    if (multiply_count == '0)
                        state <= MULTIPLY_STORE;
                end

                MULTIPLY_STORE: begin
                    if (job == LAST_JOB) begin
                        state <= DIVIDE_LOAD;
                    end else begin
                        job <= job + 3'd1;
                        state <= MULTIPLY_LOAD;
                    end
                end

                DIVIDE_LOAD: state <= DIVIDE;

                DIVIDE: begin
                    if (event_fnum == '0 || limit_remainder < event_fnum) begin
                        state <= EVENT_WORDS;
                        substep <= '0;
                    end
                end

                EVENT_WORDS: begin
                    substep <= substep + 2'd1;
                    if (substep == 2'd1) begin
                        state <= LANE_READ;
                        lane <= '0;
                    end
                end

                // copy the 32 XE of the event into the start unit
                LANE_READ: begin
                    if (!table_busy) begin
                        lane <= lane + 5'd1;
                        if (lane == 5'd31)
                            state <= LANE_WAIT;
                    end
                end

                LANE_WAIT: begin
                    state <= PRIME;
                    group_start <= 1'b1;
                end

                PRIME: state <= DESCRIPTOR;

                DESCRIPTOR: begin
                    if (schedule_header)
                        state <= RUN;
                end

                RUN: begin
                    if (schedule_row && row_is_last)
                        state <= DRAIN;
                end

                DRAIN: begin
                    if (copy_start)
                        state <= COPY;
                    else if (event_end)
                        state <= IDLE;
                end

                COPY: begin
                    if (copy_done)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // latch the event and its registers when it starts
    logic [23:0] geometry_held;

    always_ff @(posedge clk) begin
        element_lane <= lane;

        if (event_begin) begin
            {event_index, event_frame, event_last, event_flags} <= pick_fields;
            event_buffer <= pick;
            event_x0 <= image_x0;
            event_dx <= image_dx;
            event_dz <= image_dz;
            event_fnum <= aperture_fnum;
            kappa <= phase_kappa;
            event_shift <= sum_shift;

        end

        // the image size changes only at event 0 of a frame
        size_groups <= image_groups == '0 ? 5'd1
                     : image_groups > 5'd24 ? 5'd24 : image_groups;
        size_last_row <= image_rows == '0 ? 10'd0
                       : image_rows > 10'd512 ? 10'd511 : image_rows - 10'd1;
        geometry_held <= {geometry_mode, geometry_rho, geometry_last};
        if (size_load) begin
            event_groups <= size_groups;
            event_last_row <= size_last_row;
            {event_curved, event_rho, event_difference_last} <= geometry_held;
        end

        // virtual source from the table
        if (state == SOURCE && substep == 2'd1)
            source_x <= table_data;
        if (state == SOURCE && substep == 2'd2)
            source_depth <= table_data;

        // one product, MSB of the second operand first
        if (state == MULTIPLY_LOAD) begin
            product <= '0;
            case (job)
                3'd0: begin
                    multiply_a <= 18'(event_dz);
                    multiply_b <= 16'(event_dz);
                end
                3'd1: begin
                    multiply_a <= 18'({source_depth, 1'b0}) + 18'(event_dz);
                    multiply_b <= 16'(event_dz);
                end
                3'd2: begin
                    multiply_a <= 18'(source_depth);
                    multiply_b <= source_depth;
                end
                3'd3: begin
                    multiply_a <= 18'(source_depth);
                    multiply_b <= kappa;
                end
                default: begin
                    multiply_a <= 18'(event_dz);
                    multiply_b <= source_radius;
                end
            endcase
        end else if (state == MULTIPLY) begin
            product <= {product[30:0], 1'b0} + (multiply_b[15] ? 32'(multiply_a) : 32'd0);
            multiply_b <= {multiply_b[14:0], 1'b0};
        end

        // keep each result
        if (state == MULTIPLY_STORE) begin
            case (job)
                3'd0: dz_squared <= product[11:0];
                3'd1: source_step_first <= product[22:0];
                3'd2: source_depth_squared <= product[31:0];
                3'd3: source_phase <= product[15:0] - 16'd128;
                3'd4: curve_scale <= {product[20:0], 1'b0};
                default: ;
            endcase
        end

        // 2 DZ / FN4 by repeated subtraction
        if (state == DIVIDE_LOAD) begin
            limit_quotient <= '0;
            limit_remainder <= {1'b0, event_dz, 1'b0};
        end else if (state == DIVIDE && event_fnum != '0 && limit_remainder >= event_fnum) begin
            limit_quotient <= limit_quotient + 7'd1;
            limit_remainder <= limit_remainder - event_fnum;
        end
    end

    assign source_offset = {{8{event_x0[15]}}, event_x0} - {{8{source_x[15]}}, source_x};
    assign element_position = table_data;

`ifndef SYNTHESIS
    // check the late size load against a load in the event_begin cycle
    logic [4:0] check_groups;
    logic [9:0] check_last_row;

    always @(posedge clk) begin
        if (taken && !pass && (event_index == '0 || !size_valid)) begin
            check_groups <= image_groups == '0 ? 5'd1
                          : image_groups > 5'd24 ? 5'd24 : image_groups;
            check_last_row <= image_rows == '0 ? 10'd0
                            : image_rows > 10'd512 ? 10'd511 : image_rows - 10'd1;
        end
        if (!rst && (state == PRIME || state == DESCRIPTOR || state == RUN || state == DRAIN)
            && (event_groups != check_groups || event_last_row != check_last_row))
            $error("%m: size_load_match failed, size %0d groups and last row %0d against %0d and %0d",
                   event_groups, event_last_row, check_groups, check_last_row);
    end
`endif

    // schedule rows and headers
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot <= '0;
            frame_kind <= EMPTY;
            next_kind <= EMPTY;
            frame_first_row <= 1'b0;
            next_first_row <= 1'b0;
            frame_last <= 1'b0;
            next_last <= 1'b0;
            frame_more_groups <= 1'b0;
            next_more_groups <= 1'b0;
            group_next <= 1'b0;
        end else begin
            slot <= slot + 3'd1;
            group_next <= 1'b0;

            if (schedule_header) begin
                next_kind <= HEADER;
                next_first_row <= 1'b0;
                next_last <= 1'b0;
                next_more_groups <= 1'b0;
            end else if (schedule_row) begin
                next_kind <= ROW;
                next_first_row <= row_first;
                next_last <= row_is_last;
                next_more_groups <= !group_at_end;
            end

            // move to the next frame after slot 7
            if (slot == 3'd7) begin
                frame_kind <= next_kind;
                frame_first_row <= next_first_row;
                frame_last <= next_last;
                frame_more_groups <= next_more_groups;
                next_kind <= EMPTY;

                // the starts are free once the first row has loaded them
                group_next <= frame_kind == ROW && frame_first_row && frame_more_groups;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (schedule_row) begin
            next_half <= row_group[0];
            next_step <= row_step;
            next_source_step <= row_source_step;
            next_limit <= row_limit;
        end
        if (slot == 3'd7) begin
            frame_half <= next_half;
            frame_step <= next_step;
            frame_source_step <= next_source_step;
            frame_limit <= next_limit;
        end
    end

    // step the row values after each scheduled row
    always_ff @(posedge clk) begin
        if (state == PRIME || (schedule_row && row_at_end)) begin
            row <= '0;
            row_step <= 22'(dz_squared);
            row_source_step <= 24'(source_step_first);
            row_limit <= event_fnum == '0 ? 16'hFFFF : 16'd0;
            row_limit_remainder <= '0;
            row_group <= state == PRIME ? 5'd0 : row_group + 5'd1;
        end else if (schedule_row) begin
            row <= row + 10'd1;
            row_step <= row_step + 22'({dz_squared, 1'b0});
            row_source_step <= row_source_step + 24'({dz_squared, 1'b0});
            if (event_fnum != '0) begin
                if ({1'b0, row_limit_remainder} + {1'b0, limit_remainder} >= {1'b0, event_fnum}) begin
                    row_limit <= row_limit + 16'(limit_quotient) + 16'd1;
                    row_limit_remainder <= row_limit_remainder + limit_remainder - event_fnum;
                end else begin
                    row_limit <= row_limit + 16'(limit_quotient);
                    row_limit_remainder <= row_limit_remainder + limit_remainder;
                end
            end
        end
    end

    // Compare the row a cycle ahead, to keep the compares off schedule_row
    // and the state, row and copy decisions behind it. The row changes only
    // after PRIME or a decision and the size only during the setup, so the
    // flags of slot 5 equal the compares of that slot.
    always_ff @(posedge clk) begin
        row_first <= row == '0;
        row_at_end <= row == event_last_row;
        group_at_end <= row_group == event_groups - 5'd1;
    end

`ifndef SYNTHESIS
    // check the early row flags against the compares of the decision slot
    always @(posedge clk) begin
        if (!rst && decide && state == RUN
            && (row_first != (row == '0) || row_at_end != (row == event_last_row)
                || group_at_end != (row_group == event_groups - 5'd1)))
            $error("%m: row_flags_match failed, early flags %0d %0d %0d at row %0d of group %0d",
                   row_first, row_at_end, group_at_end, row, row_group);
    end
`endif

    // issue word of the next cycle
    logic [2:0] slot_next;
    frame_t     kind_next;
    logic       first_row_next;

    assign slot_next = slot + 3'd1;
    always_comb begin
        if (slot_next == '0)
            kind_next = next_kind;
        else
            kind_next = frame_kind;
    end

    assign first_row_next = slot_next == '0 ? next_first_row : frame_first_row;

    // The issue word carries the load of the next pixel for the transmit
    // generator, and the load, row, half and column of its own pixel for the
    // delay generators, which read their staging RAM a cycle ahead.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            issue_load_next <= 1'b0;
            issue_load <= 1'b0;
            issue_row <= 1'b0;
            issue_half <= 1'b0;
            issue_column <= '0;
            issue_step <= '0;
            issue_source_step <= '0;
            issue_limit <= '0;
            setup_valid <= 1'b0;
            setup_kind <= '0;
            token_valid <= '0;
            token_header <= '0;
            token_last <= '0;
        end else begin
            setup_valid <= send;
            setup_kind <= send_kind;
            issue_load <= issue_load_next;
            issue_column <= slot_next;
            issue_half <= slot_next == '0 ? next_half : frame_half;

            if (send) begin
                issue_load_next <= 1'b0;
                issue_row <= 1'b0;
                issue_step <= send_payload;
                issue_source_step <= '0;
                issue_limit <= '0;
            end else begin
                issue_row <= kind_next == ROW;

                // the pixel after the next one starts a column
                if (slot_next == 3'd7)
                    issue_load_next <= next_kind == ROW && next_first_row;
                else
                    issue_load_next <= kind_next == ROW && first_row_next;

                issue_step <= kind_next == ROW ? (slot_next == '0 ? next_step : frame_step) : '0;
                issue_source_step <= kind_next == ROW
                    ? (slot_next == '0 ? next_source_step : frame_source_step) : '0;
                issue_limit <= slot_next == '0 ? next_limit : frame_limit;
            end

            token_valid <= {token_valid[TOKEN_DELAY-2:0], kind_next == ROW};
            token_header <= {token_header[TOKEN_DELAY-2:0], kind_next == HEADER && slot_next == '0};
            token_last <= {token_last[TOKEN_DELAY-2:0],
                           kind_next == ROW && slot_next == 3'd7 && frame_last};
        end
    end

    // credits: a word leaves the count three cycles after it is written
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_flight <= '0;
            written_wait <= '0;
        end else begin
            written_wait <= {written_wait[1:0], px_valid};
            in_flight <= in_flight
                         + (schedule_row ? 11'd8 : schedule_header ? 11'd1 : 11'd0)
                         - 11'(written_wait[2]);
        end
    end

    // Compare the room one cycle ahead to keep both carry chains off
    // schedule_row. Nothing is scheduled outside slot 5, so in the next
    // cycle the credit count is in_flight less the word leaving now, and
    // the flags of slot 5 equal a compare of that slot's own counts.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            can_header <= 1'b0;
            can_row <= 1'b0;
        end else begin
            can_header <= {1'b0, px_free} >= in_flight + (written_wait[2] ? 11'd0 : 11'd1);
            can_row <= {1'b0, px_free} >= in_flight + (written_wait[2] ? 11'd7 : 11'd8);
        end
    end

`ifndef SYNTHESIS
    // check the early flags against a compare of the slot's own counts
    logic [9:0] free_check;

    always @(posedge clk) begin
        free_check <= px_free;
        if (!rst && decide && (can_header != ({1'b0, free_check} >= in_flight + 11'd1)
                               || can_row != ({1'b0, free_check} >= in_flight + 11'd8)))
            $error("%m: credit_flags_match failed, early flags %0d %0d at %0d free and %0d in flight",
                   can_header, can_row, free_check, in_flight);
    end
`endif

    // pixel FIFO words
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            px_valid <= 1'b0;
            px_data <= '0;
            pixel_index <= '0;
        end else begin
            px_valid <= token_valid[TOKEN_DELAY-1] || token_header[TOKEN_DELAY-1];
            if (token_header[TOKEN_DELAY-1]) begin
                pixel_index <= '0;
                px_data <= {1'b1, event_index, event_last, event_frame, event_flags,
                            1'b0, event_groups, 6'd0, event_last_row};
            end else if (token_valid[TOKEN_DELAY-1]) begin
                pixel_index <= pixel_index + 17'd1;
                px_data <= {1'b0, token_last[TOKEN_DELAY-1], pixel_index, 5'd0, partial_i, partial_q};
            end else begin
                px_data <= '0;
            end
        end
    end

endmodule
