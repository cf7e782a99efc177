// SDRAM arbiter

module memory_arbiter #(
    parameter int CLIENTS = 5,
    parameter int BATCH = 4,
    parameter logic [CLIENTS-1:0] WRITERS = 5'b01001
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic [CLIENTS-1:0]      request,
    input  logic [20:0]             burst [CLIENTS],
    output logic [CLIENTS-1:0]      taken,

    output logic [CLIENTS-1:0]      pull,
    output logic                    pull_last,
    output logic [CLIENTS-1:0]      returned,
    output logic                    returned_last,

    input  logic                    refresh_due,
    input  logic                    rows_closed,
    output logic                    ctrl_valid,
    output logic                    ctrl_write,
    output logic [20:0]             ctrl_burst,
    output logic [2:0]              ctrl_tag,
    input  logic                    ctrl_ready,
    input  logic                    ctrl_pull,
    input  logic                    ctrl_pull_last,
    input  logic [2:0]              ctrl_pull_tag,
    input  logic                    ctrl_read_valid,
    input  logic                    ctrl_read_last,
    input  logic [2:0]              ctrl_read_tag
);

    // client numbers, in the order of service after a batch
    localparam int ACCUM_WRITE = 0;
    localparam int ACCUM_READ = 1;

    logic [2:0]  grant;
    logic        batch_active;
    logic [2:0]  batch_count;
    logic        last_accum;
    logic [1:0]  settle;
    logic        same_row;
    logic        continue_batch;
    logic        pick_valid;
    logic [2:0]  pick;

    // Requests and bursts are registered in the clients and follow a capture
    // two cycles later, so the arbiter waits that long before it captures
    // again. The row check is registered in the same time.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            same_row <= 1'b0;
        else
            same_row <= (burst[grant][20:6] == ctrl_burst[20:6]);
    end

    // Keep the batch while the next burst lies in the row of the last one and
    // that row is still open, which holds unless a refresh closed it.
    assign continue_batch = batch_active && request[grant] && (batch_count != 3'(BATCH))
                            && same_row && !refresh_due && !rows_closed;

    // the accumulation client that did not hold the last batch goes first
    logic want_write, want_read, want_output, want_cine_write, want_cine_read;

    assign want_write = request[ACCUM_WRITE];
    assign want_read = request[ACCUM_READ];
    assign want_output = request[2];
    assign want_cine_write = request[3];
    assign want_cine_read = request[4];

    always_comb begin
        pick_valid = 1'b1;
        if (last_accum ? want_write : want_read)
            pick = last_accum ? 3'(ACCUM_WRITE) : 3'(ACCUM_READ);
        else if (last_accum ? want_read : want_write)
            pick = last_accum ? 3'(ACCUM_READ) : 3'(ACCUM_WRITE);
        else if (want_output)
            pick = 3'd2;
        else if (want_cine_write)
            pick = 3'd3;
        else if (want_cine_read)
            pick = 3'd4;
        else begin
            pick = '0;
            pick_valid = 1'b0;
        end
    end

    // hold one request at a time for the controller
    logic deciding;

    assign deciding = !ctrl_valid && (settle == '0);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ctrl_valid <= 1'b0;
            ctrl_write <= 1'b0;
            ctrl_burst <= '0;
            ctrl_tag <= '0;
            grant <= '0;
            batch_active <= 1'b0;
            batch_count <= '0;
            last_accum <= 1'b0;
            settle <= '0;
            taken <= '0;
        end else begin
            taken <= '0;
            if (settle != '0)
                settle <= settle - 1'b1;

            if (ctrl_valid) begin
                if (ctrl_ready)
                    ctrl_valid <= 1'b0;
            end else if (deciding && continue_batch) begin
                ctrl_valid <= 1'b1;
                ctrl_write <= WRITERS[grant];
                ctrl_burst <= burst[grant];
                ctrl_tag <= grant;
                batch_count <= batch_count + 1'b1;
                settle <= 2'd2;
                taken[grant] <= 1'b1;
            end else if (deciding && pick_valid) begin
                ctrl_valid <= 1'b1;
                ctrl_write <= WRITERS[pick];
                ctrl_burst <= burst[pick];
                ctrl_tag <= pick;
                grant <= pick;
                batch_active <= 1'b1;
                batch_count <= 3'd1;
                settle <= 2'd2;
                if (pick == 3'(ACCUM_WRITE) || pick == 3'(ACCUM_READ))
                    last_accum <= pick[0];
                taken[pick] <= 1'b1;
            end else if (deciding) begin
                batch_active <= 1'b0;
            end
        end
    end

    // Register the pulls at their clients, so no pull net crosses the die
    // into a FIFO enable in one cycle. The write data then come a cycle
    // later, which the controller allows for.

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pull <= '0;
            pull_last <= 1'b0;
        end else begin
            for (int c = 0; c < CLIENTS; c++)
                pull[c] <= ctrl_pull && ctrl_pull_tag == 3'(c);
            pull_last <= ctrl_pull_last;
        end
    end

    // route the returns by tag
    assign returned_last = ctrl_read_last;

    always_comb begin
        returned = '0;
        for (int c = 0; c < CLIENTS; c++)
            if (ctrl_read_valid && ctrl_read_tag == 3'(c))
                returned[c] = 1'b1;
    end

endmodule
