// Line store with registered ports for out-of-context runs

// The write side of the line store starts at its ports, so alone it has no
// conditioning-clock path to time. Flops on every port stand in for the
// slice and lane registers that drive and take them in the frontend.
module line_store_registered (
    input  logic              cond_clk,
    input  logic [7:0]        write_buffer,
    input  logic [7:0]        write_valid,
    input  logic [7:0][1:0]   write_channel,
    input  logic [7:0][9:0]   write_index,
    input  logic [7:0][35:0]  write_data,

    input  logic              engine_clk,
    input  logic              engine_rst,
    input  logic [31:0][9:0]  read_address_even,
    input  logic [31:0][9:0]  read_address_odd,
    output logic [31:0][35:0] read_data_even,
    output logic [31:0][35:0] read_data_odd,

    input  logic              copy,
    input  logic [9:0]        copy_address,
    input  logic              load,
    input  logic              shift
);

    // register the writes
    logic [7:0]        buffer_held;
    logic [7:0]        valid_held;
    logic [7:0][1:0]   channel_held;
    logic [7:0][9:0]   index_held;
    logic [7:0][35:0]  data_held;

    always_ff @(posedge cond_clk) begin
        buffer_held <= write_buffer;
        valid_held <= write_valid;
        channel_held <= write_channel;
        index_held <= write_index;
        data_held <= write_data;
    end

    // register the reads and the copy controls
    logic [31:0][9:0]  even_held;
    logic [31:0][9:0]  odd_held;
    logic [31:0][35:0] even_data;
    logic [31:0][35:0] odd_data;
    logic              copy_held;
    logic [9:0]        copy_address_held;
    logic              load_held;
    logic              shift_held;

    always_ff @(posedge engine_clk) begin
        even_held <= read_address_even;
        odd_held <= read_address_odd;
        copy_held <= copy;
        copy_address_held <= copy_address;
        load_held <= load;
        shift_held <= shift;
        read_data_even <= even_data;
        read_data_odd <= odd_data;
    end

    line_store store (
        .cond_clk(cond_clk),
        .write_buffer(buffer_held),
        .write_valid(valid_held),
        .write_channel(channel_held),
        .write_index(index_held),
        .write_data(data_held),
        .engine_clk(engine_clk),
        .engine_rst(engine_rst),
        .read_address_even(even_held),
        .read_address_odd(odd_held),
        .read_data_even(even_data),
        .read_data_odd(odd_data),
        .copy(copy_held),
        .copy_address(copy_address_held),
        .load(load_held),
        .shift(shift_held)
    );

endmodule
