// Retiming of one front end into the conditioning domain

module capture_retime (
    input  logic        clk,
    input  logic        rst,

    // capture domain
    input  logic [95:0] word,
    input  logic        marker,

    input  logic [1:0]  slot,
    input  logic [1:0]  own_slot,
    input  logic        zero,

    output logic [95:0] held_word,
    output logic [3:0]  seen,
    output logic        check_valid,
    output logic        check_ok
);

    // synchronize the marker and report the slot whose edge first took a
    // new value, the cycle before the change shows here
    (* async_reg = "true" *) logic marker_meta;
    logic marker_sync;
    logic marker_last;
    logic [1:0] seen_slot;

    (* synchronizer = "true" *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            marker_meta <= 1'b0;
            marker_sync <= 1'b0;
            marker_last <= 1'b0;
        end else begin
            marker_meta <= marker;
            marker_sync <= marker_meta;
            marker_last <= marker_sync;
        end
    end

    assign seen_slot = slot - 2'd1;
    assign seen = (marker_sync ^ marker_last) ? (4'b0001 << seen_slot) : 4'b0000;

    // Take the word on the edge that starts own_slot, one full cycle after
    // the edge that first saw the marker change. These flops sample the
    // capture domain directly, and the routed-delay rule of the crossing
    // keeps the word bits within that cycle of the marker.
    logic load;
    logic load_last;
    logic [95:0] check_word;
    logic [95:0] check_expected;

    assign load = (slot == own_slot - 2'd1);

    // The data flops have no asynchronous reset, so the zero control maps to
    // the flops' own synchronous reset. zero is high while the domain is in
    // reset, which clears held_word on the first clock edge.
    always_ff @(posedge clk) begin
        if (zero)
            held_word <= '0;
        else if (load)
            held_word <= word;

        // keep the previous word plus one, so the check is a plain compare
        if (load) begin
            check_word <= word;
            for (int lane = 0; lane < 8; lane++)
                check_expected[12*lane +: 12] <= check_word[12*lane +: 12] + 12'd1;
        end
    end

    // check the ramp on every lane the cycle after each load
    logic lanes_ok;

    always_comb begin
        lanes_ok = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
            if (check_word[12*lane +: 12] != check_expected[12*lane +: 12])
                lanes_ok = 1'b0;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            load_last <= 1'b0;
            check_valid <= 1'b0;
            check_ok <= 1'b0;
        end else begin
            load_last <= load;
            check_valid <= load_last;
            check_ok <= lanes_ok;
        end
    end

endmodule
