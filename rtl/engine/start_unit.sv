// Column start unit

module start_unit (
    input  logic        clk,
    input  logic        rst,

    // curved start table, written from the registers
    input  logic        table_write,
    input  logic [8:0]  table_address,
    input  logic [69:0] table_data,

    // element positions of the event, from the lane reads of the setup
    input  logic        element_write,
    input  logic [4:0]  element_lane,
    input  logic [15:0] element_position,

    // event constants, held while the event runs
    input  logic        curved,
    input  logic [8:0]  geometry_last,
    input  logic        source_far,
    input  logic [15:0] column_first,
    input  logic [15:0] column_step,
    input  logic [15:0] source_position,
    input  logic [5:0]  depth_step,
    input  logic [15:0] kappa,

    // starts of one group of eight columns
    input  logic        start,
    input  logic        next,
    input  logic        take,
    output logic        ready,

    // transmit entries, in column order
    output logic        entry_valid,
    output logic [2:0]  entry_column,
    output logic [22:0] entry_b,
    output logic [15:0] entry_w,
    output logic        entry_far,

    // start bus, two beats per receive start
    output logic        bus_valid,
    output logic        bus_beat,
    output logic [4:0]  bus_lane,
    output logic        bus_half,
    output logic [2:0]  bus_column,
    output logic [35:0] bus_data
);

    // Every stage moves on the second cycle of a beat pair, so that a start
    // leaves on the bus as two beats from one set of stage registers.
    logic beat;
    logic advance;

    assign advance = beat;

    // hold the start table and the element positions
    logic [69:0] start_table [512];
    logic [69:0] table_word;
    logic [8:0]  read_address;
    logic [15:0] element [32];

    initial begin
        for (int i = 0; i < 512; i++)
            start_table[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (table_write)
            start_table[table_address] <= table_data;
        table_word <= start_table[read_address];

        if (element_write)
            element[element_lane] <= element_position;
    end

    // walk the columns of the group, first for the transmit entries, then
    // for every lane of each column
    typedef enum logic [1:0] {IDLE, TRANSMIT, RECEIVE} walk_t;

    walk_t       walk;
    logic        requested;
    logic        half;
    logic [2:0]  column;
    logic [4:0]  lane;
    logic [23:0] group_x;
    logic [23:0] column_x;
    logic [23:0] column_x_next;
    logic [15:0] operand;

    assign column_x_next = column_x + {{8{column_step[15]}}, column_step};
    assign operand = walk == TRANSMIT ? source_position : element[lane];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            beat <= 1'b0;
            walk <= IDLE;
            requested <= 1'b0;
            half <= 1'b0;
            column <= '0;
            lane <= '0;
        end else begin
            beat <= !beat;
            if (start)
                half <= 1'b0;
            else if (next)
                half <= !half;
            if (start || next)
                requested <= 1'b1;

            if (advance) begin
                case (walk)
                    IDLE: begin
                        column <= '0;
                        lane <= '0;
                        if (requested) begin
                            walk <= TRANSMIT;
                            requested <= 1'b0;
                        end
                    end
                    TRANSMIT: begin
                        column <= column + 3'd1;
                        if (column == 3'd7)
                            walk <= RECEIVE;
                    end
                    RECEIVE: begin
                        lane <= lane + 5'd1;
                        if (lane == 5'd31) begin
                            column <= column + 3'd1;
                            if (column == 3'd7)
                                walk <= IDLE;
                        end
                    end
                    default: walk <= IDLE;
                endcase
            end
        end
    end

    // step the column position, back to column 0 for the receive pass
    always_ff @(posedge clk) begin
        if (start)
            group_x <= {{8{column_first[15]}}, column_first};
        if (advance) begin
            case (walk)
                IDLE: column_x <= group_x;
                TRANSMIT: column_x <= column == 3'd7 ? group_x : column_x_next;
                RECEIVE: begin
                    if (lane == 5'd31)
                        column_x <= column_x_next;
                    if (lane == 5'd31 && column == 3'd7)
                        group_x <= column_x_next;
                end
                default: ;
            endcase
        end
    end

    // tag each stage with its start
    typedef struct packed {
        logic       transmit;
        logic       last;
        logic [4:0] lane;
        logic [2:0] column;
    } tag_t;

    logic        difference_valid, magnitude_valid, table_valid, product_valid;
    tag_t        difference_tag, magnitude_tag, table_tag;
    logic        product_last;
    logic [4:0]  product_lane;
    logic [2:0]  product_column;
    logic [23:0] difference;
    logic [23:0] magnitude;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            difference_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            table_valid <= 1'b0;
            product_valid <= 1'b0;
        end else if (advance) begin
            difference_valid <= walk != IDLE;
            magnitude_valid <= difference_valid;
            table_valid <= magnitude_valid;
            product_valid <= table_valid && !table_tag.transmit;
        end
    end

    // form x_c - XV or x_c - XE, then its magnitude
    always_ff @(posedge clk) begin
        if (advance) begin
            difference_tag <= {walk == TRANSMIT, walk == RECEIVE && lane == 5'd31 && column == 3'd7,
                               lane, column};
            difference <= column_x - {{8{operand[15]}}, operand};

            magnitude_tag <= difference_tag;
            magnitude <= difference[23] ? -difference : difference;
        end
    end

    assign read_address = magnitude[8:0];

    // read the entry of m and pick the start of either geometry
    logic [15:0] radius_start;
    logic [15:0] remainder_start;
    logic [22:0] chord;
    logic [15:0] weight;
    logic        beyond_last;
    logic        beyond_linear;
    logic        magnitude_beyond_last;
    logic        far_entry;

    assign magnitude_beyond_last = magnitude[23:9] != '0 || magnitude[8:0] > geometry_last;
    assign far_entry = magnitude_tag.transmit && curved && (source_far || magnitude_beyond_last);

    // A far transmit entry carries b = w = 0, so that its column still has a
    // defined distance (Dv_0 = ZV^2, Bv = 0) behind the zero weight.
    always_ff @(posedge clk) begin
        if (advance) begin
            table_tag <= magnitude_tag;
            radius_start <= curved ? {1'b0, table_word[69:55]} : magnitude[15:0];
            remainder_start <= curved ? table_word[54:39] : 16'd0;
            chord <= far_entry ? 23'd0 : table_word[38:16];
            weight <= far_entry ? 16'd0 : table_word[15:0];
            beyond_last <= magnitude_beyond_last;
            beyond_linear <= magnitude[23:15] != '0 || &magnitude[14:5];
        end
    end

    assign entry_valid = table_valid && table_tag.transmit && !beat;
    assign entry_column = table_tag.column;
    assign entry_b = chord;
    assign entry_w = weight;
    assign entry_far = curved && (source_far || beyond_last);

    // multiply for the start phase and the step offset
    logic [15:0] phase_product;
    logic [23:0] chord_product;
    logic [15:0] product_radius;
    logic [15:0] product_remainder;
    logic [5:0]  chord_scale;
    logic [15:0] phase_scale;
    logic        chord_bit;
    logic        distant;

    // Copy the event constants next to the multipliers, so that no route
    // from the control reaches a multiplier input in the same cycle.
    always_ff @(posedge clk) begin
        chord_scale <= curved ? depth_step : 6'd0;
        phase_scale <= kappa;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            product_last <= table_tag.last;
            product_lane <= table_tag.lane;
            product_column <= table_tag.column;
            phase_product <= 16'(radius_start * phase_scale);
            chord_product <= 24'(chord_scale) * 24'(chord[22:5]);
            chord_bit <= curved && chord[4];
            product_radius <= radius_start;
            product_remainder <= remainder_start;
            distant <= curved ? &radius_start[14:5] || beyond_last : beyond_linear;
        end
    end

    // round the step offset, with DZ (b >> 4) = 2 DZ b[22:5] + DZ b[4]
    logic [24:0] offset_sum;
    logic [20:0] step_offset;

    assign offset_sum = {chord_product, 1'b0} + 25'(chord_bit ? chord_scale : 6'd0) + 25'd8;
    assign step_offset = 21'(offset_sum >> 4);

    // send beat 0 {distant, R_0, phase, E_0[15:13]}, then beat 1 {E_0[12:0], B}
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            bus_valid <= 1'b0;
        else
            bus_valid <= product_valid;
    end

    always_ff @(posedge clk) begin
        bus_beat <= beat;
        bus_lane <= product_lane;
        bus_half <= half;
        bus_column <= product_column;
        bus_data <= beat ? {2'b00, product_remainder[12:0], step_offset}
                         : {distant, product_radius, phase_product, product_remainder[15:13]};
    end

    // raise ready with the last beat of the group
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            ready <= 1'b0;
        else if (advance && product_valid && product_last)
            ready <= 1'b1;
        else if (take)
            ready <= 1'b0;
    end

endmodule
