// Memory datapath of one SDRAM

module memory_side #(
    parameter bit HALF = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        mem_clk_shifted,

    input  logic [18:0] command,
    input  logic        drive,
    input  logic        pull,
    input  logic [31:0] cine_data,

    input  logic        op_pixel,
    input  logic        op_pad,
    input  logic        op_flush,
    input  logic        op_half,
    input  logic        op_last,
    input  logic        op_add,
    input  logic [11:0] op_i,
    input  logic [11:0] op_q,
    input  logic        push,

    output logic [31:0] read_word,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    localparam int BUFFER_WORDS = 64;
    localparam logic [19:0] COMMAND_IDLE = {1'b1, 4'b1111, 2'b00, 13'd0};

    // Take the command twice, then the I/O registers. The clock enable is
    // kept in the copies, so it stays low until the first edge of the reset.
    logic [19:0] command_early, command_late;
    logic        release_late;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            command_early <= COMMAND_IDLE;
            command_late <= COMMAND_IDLE;
            release_late <= 1'b1;
        end else begin
            command_early <= {1'b1, command};
            command_late <= command_early;
            release_late <= !drive;
        end
    end

    // capture the operations and the pulls
    logic        pixel_now, pad_now, flush_now, half_now, last_now, add_now, pull_now, push_now;
    logic [11:0] i_now, q_now;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pixel_now <= 1'b0;
            pad_now <= 1'b0;
            flush_now <= 1'b0;
            pull_now <= 1'b0;
            push_now <= 1'b0;
        end else begin
            pixel_now <= op_pixel;
            pad_now <= op_pad;
            flush_now <= op_flush;
            pull_now <= pull;
            push_now <= push;
        end
    end

    always_ff @(posedge clk) begin
        half_now <= op_half;
        last_now <= op_last;
        add_now <= op_add;
        i_now <= op_i;
        q_now <= op_q;
    end

    // read capture, aligned with the push from the centre
    logic [31:0] captured, captured_held, read_aligned;

    always_ff @(posedge clk) begin
        captured_held <= captured;
        read_word <= captured_held;
        read_aligned <= read_word;
    end

    // prefetch and write-back halves
    logic        prefetch_pop, prefetch_valid, writeback_push, writeback_valid;
    logic [31:0] prefetch_head, writeback_head, writeback_word;
    logic [6:0]  prefetch_count, writeback_count;
    logic [31:0] prefetch_staged, writeback_staged;
    logic        prefetch_staged_valid, writeback_staged_valid;

    memory_fifo #(.WIDTH(32), .DEPTH_LOG2(6), .HEAD_IN_RAM(1'b1)) prefetch (
        .clk, .rst, .flush(flush_now),
        .push(push_now), .push_data(read_aligned),
        .pop(prefetch_pop), .head(prefetch_head), .head_valid(prefetch_valid),
        .staged(prefetch_staged), .staged_valid(prefetch_staged_valid), .count(prefetch_count)
    );

    memory_fifo #(.WIDTH(32), .DEPTH_LOG2(6), .HEAD_IN_RAM(1'b1)) writeback (
        .clk, .rst, .flush(flush_now),
        .push(writeback_push), .push_data(writeback_word),
        .pop(pull_now), .head(writeback_head), .head_valid(writeback_valid),
        .staged(writeback_staged), .staged_valid(writeback_staged_valid), .count(writeback_count)
    );

    // Side B writes a zero half beside an even last pixel, as one datapath
    // wrote a short word, and drops the stored half of that word.
    logic own, zero;

    assign own = pixel_now && (half_now == HALF);
    assign zero = pad_now || (HALF && pixel_now && !half_now && last_now);
    assign prefetch_pop = add_now && (own || zero);

    // add the pixels of this half
    logic        stage_valid, stage_zero, sum_valid;
    logic [11:0] stage_i, stage_q;
    logic [31:0] stage_stored;
    logic [15:0] sum_i, sum_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            stage_valid <= (own || zero) && !flush_now;
            sum_valid <= stage_valid && !flush_now;
        end
    end

    always_ff @(posedge clk) begin
        stage_zero <= zero;
        stage_i <= i_now;
        stage_q <= q_now;
        stage_stored <= add_now ? prefetch_head : 32'd0;
    end

    assign sum_i = stage_stored[31:16] + {{4{stage_i[11]}}, stage_i};
    assign sum_q = stage_stored[15:0] + {{4{stage_q[11]}}, stage_q};

    always_ff @(posedge clk)
        writeback_word <= stage_zero ? 32'd0 : {sum_i, sum_q};

    assign writeback_push = sum_valid;

    // drive the write data, from this half or from the cine word
    logic [31:0] cine_held, data_out;

    always_ff @(posedge clk) begin
        cine_held <= cine_data;
        data_out <= pull_now ? writeback_head : cine_held;
    end

`ifndef SYNTHESIS
    // check the counts that the centre keeps for this side
    always @(posedge clk) begin
        if (!rst && prefetch_pop && !prefetch_valid)
            $error("%m: side_prefetch_ready failed, no stored half at the operation");
        if (!rst && pull_now && !writeback_valid)
            $error("%m: side_writeback_ready failed, no word at the pull");
        if (!rst && ((push_now && prefetch_count == 7'(BUFFER_WORDS) && !prefetch_pop)
                     || (writeback_push && writeback_count == 7'(BUFFER_WORDS) && !pull_now)))
            $error("%m: side_fifo_bounds failed, push into a full side FIFO");
    end
`endif

    // I/O cells of the device
    sdram_pads pads (
        .clk, .mem_clk_shifted,
        .command(command_late), .data(data_out), .release_data(release_late), .captured,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq
    );

    // status of the FIFOs that the centre does not need
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = &{1'b0, prefetch_staged, prefetch_staged_valid, writeback_staged, writeback_staged_valid};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
