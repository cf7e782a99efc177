// Receive delay and aperture generator

module delay_generator (
    input  logic        clk,

    // kappa from the setup word
    input  logic        set_kappa,
    input  logic [15:0] setup_kappa,

    // column starts of this lane from the start bus
    input  logic        start_write,
    input  logic        start_beat,
    input  logic [3:0]  start_address,
    input  logic [35:0] start_data,

    // per pixel, one cycle ahead of the pixel at s0, and the column
    // address one cycle earlier still for the registered staging RAM read
    input  logic        load,
    input  logic        row,
    input  logic [3:0]  address,
    input  logic [3:0]  read_address,
    input  logic [21:0] step,
    input  logic [15:0] aperture_limit,

    output logic [15:0] radius,
    output logic [15:0] phase,
    output logic        distant,
    output logic        in_aperture
);

    logic [15:0] kappa;

    always_ff @(posedge clk) begin
        if (set_kappa)
            kappa <= setup_kappa;
    end

    // stage the starts at {half, column}, one RAM per beat
    logic [35:0] start_high [16];
    logic [33:0] start_low [16];

    always_ff @(posedge clk) begin
        if (start_write && !start_beat)
            start_high[start_address] <= start_data;
        if (start_write && start_beat)
            start_low[start_address] <= start_data[33:0];
    end

    // Read the column of the pixel entering s0 one cycle early into a
    // register, so that no path runs from the broadcast word through a
    // staging RAM into the ring, the step adder and the aperture compare.
    // The placer scatters the staging RAMs of one generator, and that path
    // took two long routes around the RAM (runs/release-2.0.md).
    logic [35:0] high;
    logic [33:0] low;

    always_ff @(posedge clk) begin
        high <= start_high[read_address];
        low <= start_low[read_address];
    end

    logic        start_distant;
    logic [15:0] start_radius;
    logic [15:0] start_phase;
    logic [15:0] start_remainder;
    logic [20:0] step_offset;

    assign {start_distant, start_radius, start_phase} = high[35:3];
    assign start_remainder = {high[2:0], low[33:21]};
    assign step_offset = low[20:0];

    // Add the offset into the row step before s0, and only on an issued
    // row, so that an empty slot leaves the column unchanged.
    logic [22:0] row_step;

    always_ff @(posedge clk) begin
        row_step <= row ? 23'(step) + 23'(step_offset) : '0;
        in_aperture <= start_radius <= aperture_limit;
    end

    // R, E and phase per column
    distance_ring #(
        .RADIUS_BITS(16),
        .STEP_BITS(23)
    ) ring (
        .clk,
        .step(row_step),
        .load_next(load),
        .start_radius,
        .start_remainder({1'b0, start_remainder}),
        .start_phase,
        .start_distant,
        .kappa,
        .radius,
        .phase,
        .distant
    );

`ifndef SYNTHESIS
    // The early read gives the column of `address` as the RAM holds it now:
    // no start write may land between the read and its use.
    always @(posedge clk) begin : staging_read_check
        if ((load || row) && (high !== start_high[address] || low !== start_low[address]))
            $error("%m: staging_read_early failed, column %0d", address);
    end
`endif

endmodule
