// Line store

module line_store (
    // writes from the slices, conditioning clock
    input  logic             cond_clk,
    input  logic [7:0]       write_buffer,
    input  logic [7:0]       write_valid,
    input  logic [7:0][1:0]  write_channel,
    input  logic [7:0][9:0]  write_index,
    input  logic [7:0][35:0] write_data,

    // reads by the engine lanes, engine clock
    input  logic              engine_clk,
    input  logic              engine_rst,
    input  logic [31:0][9:0]  read_address_even,
    input  logic [31:0][9:0]  read_address_odd,
    output logic [31:0][35:0] read_data_even,
    output logic [31:0][35:0] read_data_odd,

    // cine copy, engine clock
    input  logic              copy,
    input  logic [9:0]        copy_address,
    input  logic              load,
    input  logic              shift
);

    typedef struct packed {
        logic       copy;
        logic [9:0] address;
        logic       take;
        logic       enable;
    } control_t;

    localparam control_t NORMAL = {1'b0, 10'd0, 1'b1, 1'b1};

    // Copy the controls and the engine reset once per group of eight
    // channels, and the controls again per channel, so no net spans the die.
    // Keep every copy, or the identical flops are merged back into one.
    for (genvar g = 0; g < 4; g++) begin : group
        logic       group_rst;
        logic       copy_held;
        logic [9:0] address_held;
        logic       load_held;
        logic       shift_held;

        reset_copy group_reset (.clk(engine_clk), .rst_in(engine_rst), .rst(group_rst));

        (* keep *)
        always_ff @(posedge engine_clk or posedge group_rst) begin
            if (group_rst) begin
                copy_held <= 1'b0;
                address_held <= '0;
                load_held <= 1'b0;
                shift_held <= 1'b0;
            end else begin
                copy_held <= copy;
                address_held <= copy_address;
                load_held <= load;
                shift_held <= shift;
            end
        end
    end

    for (genvar lane = 0; lane < 32; lane++) begin : channel
        localparam int SLICE = lane / 4;
        localparam int GROUP = lane / 8;

        control_t control;
        logic     data_copy, data_take, data_enable;
        logic     take_next;
        logic     channel_rst;

        // The output registers of a channel take a copy of their own, because
        // a group of them is too many flops for one copy.
        reset_copy channel_reset (.clk(engine_clk), .rst_in(engine_rst), .rst(channel_rst));

        // Decode the register enable with the controls, so the path from
        // the word register meets one LUT, the choice between word and chain.
        assign take_next = !group[GROUP].copy_held || group[GROUP].load_held;

        (* keep *)
        always_ff @(posedge engine_clk or posedge group[GROUP].group_rst) begin
            if (group[GROUP].group_rst) begin
                control <= NORMAL;
                {data_copy, data_take, data_enable} <= 3'b011;
            end else begin
                control <= {group[GROUP].copy_held, group[GROUP].address_held,
                            take_next, take_next || (group[GROUP].shift_held && lane < 31)};
                {data_copy, data_take, data_enable} <= {control.copy, control.take, control.enable};
            end
        end

        logic [1:0][9:0]  read_address;
        logic [1:0][1:0][35:0] bank_word;
        logic [1:0][35:0] selected;

        // read both banks at the copy address during a copy
        assign read_address[0] = control.copy ? control.address : read_address_even[lane];
        assign read_address[1] = control.copy ? control.address : read_address_odd[lane];

        // Register the write address and data once per channel, so each
        // flop drives the four RAMs of one channel and not the sixteen of a
        // slice. The write lands a cycle later, still before the check state.
        logic [8:0]  write_address;
        logic [35:0] write_word;

        (* keep *)
        always_ff @(posedge cond_clk) begin
            write_address <= write_index[SLICE][9:1];
            write_word <= write_data[SLICE];
        end

        for (genvar bank = 0; bank < 2; bank++) begin : parity
            for (genvar buffer = 0; buffer < 2; buffer++) begin : half
                logic write_enable;

                // decode the write to this bank of this buffer
                always_ff @(posedge cond_clk)
                    write_enable <= write_valid[SLICE]
                        && write_channel[SLICE] == 2'(lane % 4)
                        && write_index[SLICE][0] == 1'(bank)
                        && write_buffer[SLICE] == 1'(buffer);

                // The block RAM of the buffer not addressed reads 0 through its
                // reset, so the buffer choice is an OR and the choice between
                // bank and chain fits the same LUT. The reset clears the output
                // register as well as the read latch, so the buffer bit must
                // hold from the cycle before a read to the cycle after it.
                // nextpnr times the reset against the write clock and shows
                // this path as a crossing to cond_clk. Its source changes only
                // between events, or in a spare cycle ahead of a copy's first
                // load.
                line_store_ram ram (
                    .write_clock(cond_clk),
                    .write_enable(write_enable),
                    .write_address(write_address),
                    .write_data(write_word),
                    .read_clock(engine_clk),
                    .read_reset(read_address[bank][9] != 1'(buffer)),
                    .read_address(read_address[bank][8:0]),
                    .read_data(bank_word[bank][buffer])
                );
            end

            assign selected[bank] = bank_word[bank][0] | bank_word[bank][1];
        end

        // Register the word three cycles after the address. During a copy the
        // registers hold, or pass the next channel's word down to channel 0.
        logic [35:0] output_even, output_odd;

        always_ff @(posedge engine_clk or posedge channel_rst) begin
            if (channel_rst) begin
                output_even <= '0;
                output_odd <= '0;
            end else if (data_enable) begin
                output_even <= data_take ? selected[0] : read_data_even[(lane + 1) % 32];
                output_odd <= data_take ? selected[1] : read_data_odd[(lane + 1) % 32];
            end
        end

        assign read_data_even[lane] = output_even;
        assign read_data_odd[lane] = output_odd;

`ifndef SYNTHESIS
        // A copy load registers the bank word that the RAM read two edges
        // earlier, under the reset that the buffer bit gave at that edge and
        // at the output register edge after it. That reset is not timed on
        // engine_clk, so fail any load whose buffer bit changed in the cycle
        // before the RAM read or in the cycle after it. Lane reads are left
        // out, because the line store cannot tell which lane words the engine
        // uses.
        logic [2:0][1:0] bits_seen;
        logic [2:0]      bit_history;

        always @(posedge engine_clk) begin : buffer_check
            if (data_copy && data_take && bit_history == 3'b111)
                for (int b = 0; b < 2; b++)
                    if (bits_seen[1][b] != bits_seen[2][b] || bits_seen[0][b] != bits_seen[1][b])
                        $error("%m: buffer_select_settled failed, copy load of bank %0d read with buffer bit %0d, %0d a cycle before and %0d a cycle after",
                               b, bits_seen[1][b], bits_seen[2][b], bits_seen[0][b]);

            bits_seen <= {bits_seen[1:0], {read_address[1][9], read_address[0][9]}};
            bit_history <= {bit_history[1:0], 1'b1};
        end
`endif
    end

endmodule
