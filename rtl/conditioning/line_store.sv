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

    // Copy the controls once per group of eight channels and again per
    // channel, so no net spans the die. Keep every copy, or the identical
    // flops are merged back into one.
    for (genvar g = 0; g < 4; g++) begin : group
        logic       copy_held;
        logic [9:0] address_held;
        logic       load_held;
        logic       shift_held;

        (* keep *)
        always_ff @(posedge engine_clk or posedge engine_rst) begin
            if (engine_rst) begin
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
        logic     take_next;

        // Decode the register enable with the controls, so the path from
        // the RAM output meets one LUT, the choice between word and chain.
        assign take_next = !group[GROUP].copy_held || group[GROUP].load_held;

        (* keep *)
        always_ff @(posedge engine_clk or posedge engine_rst) begin
            if (engine_rst)
                control <= NORMAL;
            else
                control <= {group[GROUP].copy_held, group[GROUP].address_held,
                            take_next, take_next || (group[GROUP].shift_held && lane < 31)};
        end

        logic [1:0][9:0]  read_address;
        logic [1:0][1:0][35:0] bank_data;
        logic [1:0][35:0] selected;

        // read both banks at the copy address during a copy
        assign read_address[0] = control.copy ? control.address : read_address_even[lane];
        assign read_address[1] = control.copy ? control.address : read_address_odd[lane];

        for (genvar bank = 0; bank < 2; bank++) begin : parity
            for (genvar buffer = 0; buffer < 2; buffer++) begin : half
                logic [35:0] storage [512];
                logic        write_enable;

                // start from the zeros that configuration loads
                initial begin
                    for (int i = 0; i < 512; i++)
                        storage[i] = '0;
                end

                // decode the write to this bank of this buffer
                assign write_enable = write_valid[SLICE]
                    && write_channel[SLICE] == 2'(lane % 4)
                    && write_index[SLICE][0] == 1'(bank)
                    && write_buffer[SLICE] == 1'(buffer);

                always_ff @(posedge cond_clk) begin
                    if (write_enable)
                        storage[write_index[SLICE][9:1]] <= write_data[SLICE];
                end

                // The block RAM of the buffer not addressed reads 0 through its
                // output reset, so the buffer choice is an OR and the choice
                // between bank and chain fits the same LUT. nextpnr times the
                // reset of a 36-bit block RAM against the write clock and shows
                // this path as a crossing to cond_clk. Its source changes only
                // between events, or a spare cycle ahead of a copy's first load.
                always_ff @(posedge engine_clk) begin
                    if (read_address[bank][9] != 1'(buffer))
                        bank_data[bank][buffer] <= '0;
                    else
                        bank_data[bank][buffer] <= storage[read_address[bank][8:0]];
                end
            end

            assign selected[bank] = bank_data[bank][0] | bank_data[bank][1];
        end

        // Register the word two cycles after the address. During a copy the
        // registers hold, or pass the next channel's word down to channel 0.
        always_ff @(posedge engine_clk or posedge engine_rst) begin
            if (engine_rst) begin
                read_data_even[lane] <= '0;
                read_data_odd[lane] <= '0;
            end else if (control.enable) begin
                read_data_even[lane] <= control.take ? selected[0] : read_data_even[(lane + 1) % 32];
                read_data_odd[lane] <= control.take ? selected[1] : read_data_odd[(lane + 1) % 32];
            end
        end

`ifndef SYNTHESIS
        // A copy load registers the bank word that the RAM read one edge
        // earlier, under the reset that the buffer bit gave at that edge.
        // That reset is not timed on engine_clk, so fail any load whose
        // buffer bit changed in the cycle before the RAM read. Lane reads
        // are left out, because the engine moves the lane buffer only in
        // the event setup, when no lane word is used.
        logic [1:0] bit_at_read;
        logic [1:0] bit_before_read;
        logic [1:0] bit_history;

        always @(posedge engine_clk) begin : buffer_check
            if (control.copy && control.take && bit_history == 2'b11)
                for (int b = 0; b < 2; b++)
                    if (bit_at_read[b] != bit_before_read[b])
                        $error("%m: buffer_select_settled failed, copy load of bank %0d read with buffer bit %0d one cycle after it was %0d",
                               b, bit_at_read[b], bit_before_read[b]);

            bit_before_read <= bit_at_read;
            bit_at_read <= {read_address[1][9], read_address[0][9]};
            bit_history <= {bit_history[0], 1'b1};
        end
`endif
    end

endmodule
