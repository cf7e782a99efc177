// Delay-and-sum engine

module engine (
    input  logic              clk,
    input  logic              rst,

    input  logic              rb_valid,
    input  logic              rb_write,
    input  logic [15:0]       rb_addr,
    input  logic [31:0]       rb_wdata,
    output logic [31:0]       rb_rdata,

    input  logic              filled_toggle,
    input  logic              filled_buffer,
    input  logic [3:0]        filled_index,
    input  logic [15:0]       filled_frame,
    input  logic              filled_last,
    input  logic [3:0]        filled_flags,
    output logic              release_toggle,
    output logic              release_buffer,

    output logic [31:0][9:0]  ls_addr_even,
    output logic [31:0][9:0]  ls_addr_odd,
    input  logic [31:0][35:0] ls_data_even,
    input  logic [31:0][35:0] ls_data_odd,

    output logic              px_valid,
    output logic [47:0]       px_data,
    input  logic [9:0]        px_free,

    output logic              ls_copy,
    output logic [9:0]        ls_copy_address,
    output logic              ls_load,
    output logic              ls_shift,

    output logic              cine_valid,
    output logic [64:0]       cine_data,
    input  logic              cine_ready,
    input  logic              cine_wanted
);

    // cycles from the issue word to the lane s0, through the lane, and through the tree
    localparam int BROADCAST_DELAY = 4;
    localparam int LANE_DELAY = 11;
    localparam int TREE_DELAY = 8;
    localparam int TOKEN_DELAY = BROADCAST_DELAY + LANE_DELAY + TREE_DELAY + 1;

    localparam logic SET_KAPPA = 1'b0;
    localparam logic SET_BUFFER = 1'b1;

    // Copy the reset once per region. The lane groups take theirs with the
    // broadcast copies below.
    logic registers_rst, control_rst, generator_rst, start_rst, copy_rst;

    reset_copy registers_reset (.clk, .rst_in(rst), .rst(registers_rst));
    reset_copy control_reset (.clk, .rst_in(rst), .rst(control_rst));
    reset_copy generator_reset (.clk, .rst_in(rst), .rst(generator_rst));
    reset_copy start_reset (.clk, .rst_in(rst), .rst(start_rst));
    reset_copy copy_reset (.clk, .rst_in(rst), .rst(copy_rst));

    // registers
    logic [4:0]  image_groups;
    logic [9:0]  image_rows;
    logic [15:0] image_x0;
    logic [15:0] image_dx;
    logic [5:0]  image_dz;
    logic [7:0]  aperture_fnum;
    logic [15:0] phase_kappa;
    logic [3:0]  sum_shift;
    logic        table_read;
    logic [9:0]  table_address;
    logic [15:0] table_data;
    logic        table_busy;
    logic        geometry_mode;
    logic [13:0] geometry_rho;
    logic [8:0]  geometry_last;
    logic        geometry_write;
    logic        start_table_write;
    logic [8:0]  start_table_address;
    logic [69:0] start_table_data;

    engine_registers registers (
        .clk, .rst(registers_rst),
        .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata,
        .image_groups, .image_rows, .image_x0, .image_dx, .image_dz,
        .aperture_fnum, .phase_kappa, .sum_shift,
        .geometry_mode, .geometry_rho, .geometry_last, .geometry_write,
        .start_table_write, .start_table_address, .start_table_data,
        .table_read, .table_address, .table_data, .table_busy
    );

    // control
    logic [23:0] source_offset;
    logic [15:0] column_step;
    logic [15:0] source_depth;
    logic [31:0] source_depth_squared;
    logic [15:0] kappa;
    logic [15:0] source_phase;
    logic        curved;
    logic [15:0] source_radius;
    logic [21:0] curve_scale;
    logic        transmit_ready;
    logic [15:0] column_first;
    logic [15:0] source_position;
    logic [5:0]  depth_step;
    logic [8:0]  difference_last;
    logic        source_far;
    logic        element_write;
    logic [4:0]  element_lane;
    logic [15:0] element_position;
    logic        start_ready;
    logic        group_start, group_next, group_take;
    logic        issue_load_next, issue_load, issue_row, issue_half;
    logic [2:0]  issue_column;
    logic [21:0] issue_step;
    logic [23:0] issue_source_step;
    logic [15:0] issue_limit;
    logic        setup_valid;
    logic        setup_kind;
    logic [3:0]  event_shift;
    logic [11:0] partial_i, partial_q;
    logic        copy_start, copy_buffer, copy_last, copy_done;
    logic [3:0]  copy_index, copy_flags;
    logic [15:0] copy_frame;

    engine_control #(.TOKEN_DELAY(TOKEN_DELAY)) control (
        .clk, .rst(control_rst),
        .filled_toggle, .filled_buffer, .filled_index, .filled_frame, .filled_last, .filled_flags,
        .release_toggle, .release_buffer,
        .cine_wanted, .copy_start, .copy_buffer, .copy_index, .copy_frame, .copy_last, .copy_flags,
        .copy_done,
        .image_groups, .image_rows, .image_x0, .image_dx, .image_dz,
        .aperture_fnum, .phase_kappa, .sum_shift,
        .geometry_mode, .geometry_rho, .geometry_last, .geometry_write,
        .table_read, .table_address, .table_data, .table_busy,
        .source_offset, .column_step, .source_depth, .source_depth_squared, .kappa, .source_phase,
        .curved, .source_radius, .curve_scale, .transmit_ready,
        .column_first, .source_position, .depth_step, .difference_last, .source_far,
        .element_write, .element_lane, .element_position, .start_ready,
        .group_start, .group_next, .group_take,
        .issue_load_next, .issue_load, .issue_row, .issue_half, .issue_column,
        .issue_step, .issue_source_step, .issue_limit,
        .setup_valid, .setup_kind,
        .event_shift, .partial_i, .partial_q,
        .px_valid, .px_data, .px_free
    );

    // form the column starts of each group
    logic        entry_valid;
    logic [2:0]  entry_column;
    logic [22:0] entry_b;
    logic [15:0] entry_w;
    logic        entry_far;
    logic        bus_valid, bus_beat, bus_half;
    logic [4:0]  bus_lane;
    logic [2:0]  bus_column;
    logic [35:0] bus_data;

    start_unit starts (
        .clk, .rst(start_rst),
        .table_write(start_table_write), .table_address(start_table_address), .table_data(start_table_data),
        .element_write, .element_lane, .element_position,
        .curved, .geometry_last(difference_last), .source_far,
        .column_first, .column_step, .source_position, .depth_step, .kappa,
        .start(group_start), .next(group_next), .take(group_take), .ready(start_ready),
        .entry_valid, .entry_column, .entry_b, .entry_w, .entry_far,
        .bus_valid, .bus_beat, .bus_lane, .bus_half, .bus_column, .bus_data
    );

    // transmit distance, two cycles behind the issue word
    logic [15:0] transmit;
    logic        transmit_distant;
    logic [15:0] transmit_phase;

    transmit_distance transmit_generator (
        .clk, .rst(generator_rst),
        .source_offset, .column_step, .source_depth, .source_depth_squared, .kappa, .source_phase,
        .curved, .source_radius, .curve_scale,
        .start(group_start), .next(group_next), .take(group_take), .ready(transmit_ready),
        .entry_valid, .entry_column, .entry_b, .entry_w, .entry_far,
        .step(issue_source_step), .load_next(issue_load_next), .row(issue_row),
        .transmit, .transmit_distant, .transmit_phase
    );

    // Broadcast word: root, four groups of eight lanes, one copy per lane.
    // The ring fields leave the control one cycle after the issue word and
    // reach a lane one cycle ahead of its pixel, for the staging RAM read.
    // The transmit fields are two cycles behind the issue word at the root.
    typedef struct packed {
        logic        load;
        logic        row;
        logic        half;
        logic [2:0]  column;
        logic [21:0] step;
        logic [15:0] limit;
        logic        setup;
        logic        kind;
        logic [15:0] transmit;
        logic        transmit_distant;
        logic [15:0] transmit_phase;
    } broadcast_t;

    logic [45:0] ring_root;
    broadcast_t  root;

    initial ring_root = '0;

    always_ff @(posedge clk)
        ring_root <= {issue_load, issue_row, issue_half, issue_column, issue_step, issue_limit,
                      setup_valid, setup_kind};

    assign root = {ring_root, transmit, transmit_distant, transmit_phase};

    // copy the start bus, decoding the lane at the group copy
    typedef struct packed {
        logic        beat;
        logic [3:0]  address;
        logic [35:0] data;
    } start_word_t;

    // Keep every copy, or the identical flops are merged back into one.
    for (genvar g = 0; g < 4; g++) begin : fanout
        broadcast_t  copy;
        logic [7:0]  start_write;
        start_word_t start_word;
        logic        group_rst;

        initial begin
            copy = '0;
            start_write = '0;
        end

        reset_copy group_reset (.clk, .rst_in(rst), .rst(group_rst));

        (* keep *)
        always_ff @(posedge clk) begin
            copy <= root;
            for (int i = 0; i < 8; i++)
                start_write[i] <= bus_valid && bus_lane == 5'(8 * g + i);
            start_word <= {bus_beat, bus_half, bus_column, bus_data};
        end
    end

    // lanes
    logic [31:0][17:0] lane_i, lane_q;

    for (genvar c = 0; c < 32; c++) begin : channel
        broadcast_t  word;
        logic [3:0]  read_address;
        logic        start_write;
        start_word_t start_word;
        logic [15:0] radius, radius_phase;
        logic        radius_distant, in_aperture;

        initial begin
            word = '0;
            read_address = '0;
            start_write = 1'b0;
        end

        // The staging RAM read address is taken from the root one cycle
        // before the word, a copy of each lane's own so that it sits by the
        // RAMs it addresses.
        (* keep *)
        always_ff @(posedge clk) begin
            word <= fanout[c / 8].copy;
            read_address <= {root.half, root.column};
            start_write <= fanout[c / 8].start_write[c % 8];
            start_word <= fanout[c / 8].start_word;
        end

        delay_generator generator (
            .clk,
            .set_kappa(word.setup && word.kind == SET_KAPPA),
            .setup_kappa(word.step[15:0]),
            .start_write, .start_beat(start_word.beat), .start_address(start_word.address),
            .start_data(start_word.data),
            .load(word.load), .row(word.row), .address({word.half, word.column}), .read_address,
            .step(word.step), .aperture_limit(word.limit),
            .radius, .phase(radius_phase), .distant(radius_distant), .in_aperture
        );

        lane datapath (
            .clk, .rst(fanout[c / 8].group_rst),
            .set_buffer(word.setup && word.kind == SET_BUFFER),
            .set_flagged(word.setup && word.kind == SET_BUFFER),
            .setup_buffer(word.step[0]),
            .setup_flagged(word.step[1 + c / 8]),
            .radius, .radius_phase, .radius_distant, .in_aperture,
            .transmit(word.transmit), .transmit_phase(word.transmit_phase),
            .transmit_distant(word.transmit_distant),
            .ls_addr_even(ls_addr_even[c]), .ls_addr_odd(ls_addr_odd[c]),
            .ls_data_even(ls_data_even[c]), .ls_data_odd(ls_data_odd[c]),
            .lane_i(lane_i[c]), .lane_q(lane_q[c])
        );
    end

`ifndef SYNTHESIS
    // The buffer bit of ls_addr drives the block RAM output reset in the line
    // store, which nextpnr times against cond_clk. Fail any issued pixel whose
    // lane read sees a bit that changed in the two cycles before the RAM read.
    localparam int READ_STAGE = BROADCAST_DELAY + 2;

    logic [31:0]      even_bit, odd_bit;
    logic [1:0][31:0] even_earlier;
    logic [1:0][31:0] odd_earlier;

    for (genvar c = 0; c < 32; c++) begin : buffer_bit
        assign even_bit[c] = ls_addr_even[c][9];
        assign odd_bit[c] = ls_addr_odd[c][9];
    end

    always @(posedge clk) begin : lane_buffer_check
        if (control.token_valid[READ_STAGE] === 1'b1)
            for (int c = 0; c < 32; c++)
                if ({even_bit[c], odd_bit[c]} !== {even_earlier[0][c], odd_earlier[0][c]}
                    || {even_bit[c], odd_bit[c]} !== {even_earlier[1][c], odd_earlier[1][c]})
                    $error("%m: lane_buffer_settled failed, lane %0d read a pixel with buffer bits %b%b (even, odd), %b%b two cycles and %b%b one cycle earlier",
                           c, even_bit[c], odd_bit[c], even_earlier[1][c], odd_earlier[1][c],
                           even_earlier[0][c], odd_earlier[0][c]);

        even_earlier <= {even_earlier[0], even_bit};
        odd_earlier <= {odd_earlier[0], odd_bit};
    end

    // The line store reads at ls_copy_address while its own copy select is
    // set, two registers behind ls_copy, and the select feeds the same
    // untimed RAM reset as the buffer bit. Fail any issued pixel whose lane
    // read meets that select set in the read cycle, in either of the two
    // cycles before it or in the cycle after it. Update the delay here if the
    // line store control registers change.
    logic [3:0] copy_earlier;

    initial copy_earlier = '0;

    always @(posedge clk) begin : copy_select_check
        if (control.token_valid[READ_STAGE] === 1'b1 && copy_earlier !== 4'b0000)
            $error("%m: copy_select_settled failed, a lane read met the line store copy select %b (two cycles before, one before, read, one after)",
                   {copy_earlier[3], copy_earlier[2], copy_earlier[1], copy_earlier[0]});

        copy_earlier <= {copy_earlier[2:0], ls_copy};
    end
`endif

    adder_tree tree (
        .clk, .shift(event_shift), .lane_i, .lane_q, .partial_i, .partial_q
    );

    // The copy shifts the line store output registers towards channel 0,
    // whose word arrives four cycles after a command (group and lane copies
    // in the line store, the data-side control copy, then its output register).
    cine_copy #(.HEAD_DELAY(4)) copy (
        .clk, .rst(copy_rst),
        .start(copy_start), .buffer(copy_buffer), .index(copy_index), .frame(copy_frame),
        .last(copy_last), .flags(copy_flags), .done(copy_done),
        .ls_copy, .ls_copy_address, .ls_load, .ls_shift,
        .head_even(ls_data_even[0]), .head_odd(ls_data_odd[0]),
        .cine_valid, .cine_data, .cine_ready
    );

endmodule
