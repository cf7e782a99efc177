// Transmit distance generator

module transmit_distance (
    input  logic        clk,
    input  logic        rst,

    // event constants, held while the event runs
    input  logic [23:0] source_offset,
    input  logic [15:0] column_step,
    input  logic [15:0] source_depth,
    input  logic [31:0] source_depth_squared,
    input  logic [15:0] kappa,
    input  logic [15:0] source_phase,
    input  logic        curved,
    input  logic [15:0] source_radius,
    input  logic [21:0] curve_scale,

    // column starts of one group
    input  logic        start,
    input  logic        next,
    input  logic        take,
    output logic        ready,

    // curved table entries of the group, in column order
    input  logic        entry_valid,
    input  logic [2:0]  entry_column,
    input  logic [22:0] entry_b,
    input  logic [15:0] entry_w,
    input  logic        entry_far,

    // issue word, one cycle ahead of the ring
    input  logic [23:0] step,
    input  logic        load_next,
    input  logic        row,

    output logic [15:0] transmit,
    output logic        transmit_distant,
    output logic [15:0] transmit_phase
);

    typedef enum logic [2:0] {IDLE, PREPARE, SQUARE, SUM, ROOT, STORE} column_state_t;

    column_state_t state;
    logic [23:0] offset;
    logic [2:0]  column;
    logic [4:0]  count;

    // hold each curved entry until its column is stored
    logic [39:0] entry_table [8];
    logic [3:0]  entries;
    logic        entry_take;
    logic [22:0] column_b;
    logic [15:0] column_w;
    logic        column_far;

    // Take an entry only with a group open, so a stray entry between
    // groups can never stand for a later column.
    assign entry_take = entry_valid && curved && (state != IDLE || start || next);

    always_ff @(posedge clk) begin
        if (entry_take)
            entry_table[entry_column] <= {entry_far, entry_w, entry_b};
    end

    assign {column_far, column_w, column_b} = entry_table[column];

`ifndef SYNTHESIS
    // check that the entries of a group come in column order, inside the group
    always @(posedge clk) begin
        if (!rst && entry_valid && curved && !entry_take)
            $error("%m: entry_open failed, entry of column %0d with no group open", entry_column);
        if (!rst && entry_take && {1'b0, entry_column} != entries)
            $error("%m: entry_order failed, entry of column %0d after %0d entries", entry_column, entries);
    end
`endif

    // |x_c - XV| and whether it already puts T past the store
    logic [23:0] offset_negated;
    logic [23:0] offset_magnitude;
    logic        beyond;

    assign offset_negated = -offset;
    assign offset_magnitude = offset[23] ? offset_negated : offset;

    // Serial products, most significant bit first. The linear square is
    // formed 256 times too large so that both modes round the radicand at
    // bit 8, which avoids a mux at the sum.
    logic [24:0] multiplicand;
    logic [16:0] multiplier_bits;
    logic [41:0] product;
    logic [41:0] product_next;

    assign product_next = {product[40:0], 1'b0} + (multiplier_bits[16] ? 42'(multiplicand) : 42'd0);

    // bit-pair integer square root
    logic [35:0] radicand;
    logic [19:0] remainder;
    logic [17:0] root;
    logic [15:0] root_phase;
    logic [21:0] shifted;
    logic [21:0] trial;
    logic        fits;

    // Bit 0 of each rounded sum only carries the rounding bit in.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [36:0] radicand_sum;
    logic [24:0] step_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign radicand_sum = 37'(product[41:7]) + {4'd0, source_depth_squared, 1'b1};
    assign shifted = {remainder, radicand[35:34]};
    assign trial = {2'b00, root, 2'b01};
    assign fits = shifted >= trial;

    // start table of the next group, in distributed RAM
    logic [53:0] start_table [8];
    logic [53:0] start_entry;

    // Step offsets by bank and column. A group runs from one bank while the
    // next group is formed in the other. Each entry is Bv and its rounding
    // bit, which the row step adds as a carry.
    logic [22:0] step_offsets [16];
    logic        table_bank;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            ready <= 1'b0;
            column <= '0;
            count <= '0;
            entries <= '0;
            table_bank <= 1'b0;
        end else begin
            if (take)
                ready <= 1'b0;

            case (state)
                IDLE: begin
                    column <= '0;
                    if (start || next)
                        state <= PREPARE;
                end
                PREPARE: begin
                    if (!curved || entries > {1'b0, column}) begin
                        state <= SQUARE;
                        count <= 5'd16;
                    end
                end
                SQUARE: begin
                    count <= count - 5'd1;
                    if (count == '0)
                        state <= SUM;
                end
                SUM: begin
                    state <= ROOT;
                    count <= 5'd17;
                end
                ROOT: begin
                    count <= count - 5'd1;
                    if (count == '0)
                        state <= STORE;
                end
                STORE: begin
                    column <= column + 3'd1;
                    if (column == 3'd7) begin
                        state <= IDLE;
                        ready <= 1'b1;
                        table_bank <= !table_bank;
                    end else begin
                        state <= PREPARE;
                    end
                end
                default: state <= IDLE;
            endcase

            // count the entries of the open group
            if (state == IDLE)
                entries <= 4'(entry_take);
            else if (entry_take)
                entries <= entries + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                if (start)
                    offset <= source_offset;
            end
            PREPARE: begin
                multiplicand <= curved ? 25'(column_b) : {offset_magnitude[16:0], 8'd0};
                multiplier_bits <= curved ? {1'b0, source_radius} : offset_magnitude[16:0];
                beyond <= offset_magnitude[23:17] != '0;
                product <= '0;
            end
            SQUARE: begin
                product <= product_next;
                multiplier_bits <= {multiplier_bits[15:0], 1'b0};
            end
            SUM: begin
                radicand <= radicand_sum[36:1];
                remainder <= '0;
                root <= '0;
                root_phase <= '0;
                multiplicand <= 25'(curve_scale);
                multiplier_bits <= {1'b0, column_w};
                product <= '0;
            end
            ROOT: begin
                radicand <= {radicand[33:0], 2'b00};
                remainder <= fits ? 20'(shifted - trial) : 20'(shifted);
                root <= {root[16:0], fits};
                root_phase <= {root_phase[14:0], 1'b0} + (fits ? kappa : 16'd0);

                // The 18 cycles take one more bit than the 17 of the
                // multiplier, so the product ends as 2 curve_scale w.
                product <= product_next;
                multiplier_bits <= {multiplier_bits[15:0], 1'b0};
            end
            STORE: begin
                start_table[column] <= {beyond || (curved && column_far), root_phase, remainder[18:0], root};
                step_offsets[{!table_bank, column}] <= product[38:16];
                offset <= offset + {{8{column_step[15]}}, column_step};
            end
            default: ;
        endcase
    end

    // ring of the eight columns
    logic [23:0] ring_step;
    logic        ring_load;
    logic [2:0]  load_column;

    initial begin
        ring_step = '0;
        ring_load = 1'b0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            load_column <= '0;
        else if (ring_load)
            load_column <= load_column + 3'd1;
    end

    // Follow the column of each issue word. The ring turns every eight
    // cycles and a group loads its columns in order, so after a load the
    // column advances by one per word.
    logic [2:0]  step_column;
    logic        step_bank;
    logic [22:0] step_offset;

    initial begin
        step_column = '0;
        step_bank = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (load_next) begin
            step_column <= load_column + 3'(ring_load);
            step_bank <= table_bank;
        end else begin
            step_column <= step_column + 3'd1;
        end
    end

    // add Bv with its rounding bit on issued curved rows only
    assign step_offset = curved && row ? step_offsets[{step_bank, step_column}] : '0;
    assign step_sum = {step, 1'b1} + 25'(step_offset);

    always_ff @(posedge clk) begin
        ring_step <= step_sum[24:1];
        ring_load <= load_next;
    end

    logic [17:0] radius;
    logic [15:0] radius_phase;
    logic        radius_distant;

    assign start_entry = start_table[load_column];

    distance_ring #(
        .RADIUS_BITS(18),
        .STEP_BITS(24)
    ) ring (
        .clk,
        .step(ring_step),
        .load_next(ring_load),
        .start_radius(start_entry[17:0]),
        .start_remainder(start_entry[36:18]),
        .start_phase(start_entry[52:37]),
        .start_distant(start_entry[53]),
        .kappa,
        .radius,
        .phase(radius_phase),
        .distant(radius_distant)
    );

    // T = V - ZV, past the store when T > 32735
    logic [17:0] path;

    assign path = radius - {2'b00, source_depth};

    always_ff @(posedge clk) begin
        transmit <= path[15:0];
        transmit_distant <= radius_distant || (path[17:15] != '0) || (&path[14:5]);
        transmit_phase <= radius_phase - source_phase;
    end

endmodule
