// Safety watchdog

// cause latches and toggle stages start from configuration values on purpose
/* verilator lint_off PROCASSINIT */

module safety #(
    parameter int HEARTBEAT_LIMIT = 205856,
    parameter int CLOCK_LIMIT = 16
) (
    input  logic        clk,
    input  logic        rst,

    // asynchronous levels and toggles
    input  logic        pll_lock_a,
    input  logic        pll_lock_b,
    input  logic        pll_lock_c,
    input  logic [3:0]  domain_reset,
    input  logic        tx_alive_toggle,
    input  logic        heartbeat_toggle,
    input  logic        arm_toggle,

    // register bus
    input  logic        rb_valid,
    input  logic        rb_write,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic [31:0] rb_rdata,

    output logic        pulser_force_off,
    output logic        pulser_enable,
    output logic        armed,
    output logic        forced_off
);

    localparam logic [15:0] ADDR_STATUS = 16'h6000;
    localparam logic [15:0] ADDR_ARM = 16'h6001;
    localparam logic [31:0] ARM_VALUE = 32'h0000_A55A;

    localparam int HEARTBEAT_BITS = $clog2(HEARTBEAT_LIMIT + 1);
    localparam int CLOCK_BITS = $clog2(CLOCK_LIMIT + 1);

    // copy the reset for the watchdog
    logic watchdog_rst;

    reset_copy watchdog_reset (.clk, .rst_in(rst), .rst(watchdog_rst));

    // synchronize the levels
    logic [2:0] lock_seen;
    logic [3:0] reset_seen;

    sync_bits #(.WIDTH(3)) lock_sync (
        .clk(clk),
        .rst(watchdog_rst),
        .d({pll_lock_c, pll_lock_b, pll_lock_a}),
        .q(lock_seen)
    );

    sync_bits #(.WIDTH(4), .RESET_VALUE(4'hF)) reset_level_sync (
        .clk(clk),
        .rst(watchdog_rst),
        .d(domain_reset),
        .q(reset_seen)
    );

    // The toggle stages take no reset, so a reset never makes an edge.
    (* async_reg = "true" *) logic [1:0] alive_stage = '0;
    (* async_reg = "true" *) logic [1:0] heartbeat_stage = '0;
    (* async_reg = "true" *) logic [1:0] arm_stage = '0;
    logic alive_last = 1'b0;
    logic heartbeat_last = 1'b0;
    logic arm_last = 1'b0;

    (* synchronizer = "true" *)
    always_ff @(posedge clk) begin
        alive_stage <= {alive_stage[0], tx_alive_toggle};
        heartbeat_stage <= {heartbeat_stage[0], heartbeat_toggle};
        arm_stage <= {arm_stage[0], arm_toggle};
        alive_last <= alive_stage[1];
        heartbeat_last <= heartbeat_stage[1];
        arm_last <= arm_stage[1];
    end

    logic alive_seen;
    logic heartbeat_seen;

    assign alive_seen = alive_stage[1] != alive_last;
    assign heartbeat_seen = heartbeat_stage[1] != heartbeat_last;

    // count the missing toggles
    logic [CLOCK_BITS-1:0]     clock_count;
    logic [HEARTBEAT_BITS-1:0] heartbeat_count;
    logic clock_missing;
    logic heartbeat_missing;

    always_ff @(posedge clk or posedge watchdog_rst) begin
        if (watchdog_rst) begin
            clock_count <= '0;
            heartbeat_count <= '0;
        end else begin
            if (alive_seen)
                clock_count <= '0;
            else if (!clock_missing)
                clock_count <= clock_count + 1'b1;

            if (heartbeat_seen)
                heartbeat_count <= '0;
            else if (!heartbeat_missing)
                heartbeat_count <= heartbeat_count + 1'b1;
        end
    end

    // The heartbeat limit is 3 cycles short of 205,859 (100 ms at 2.06 MHz),
    // because a toggle needs up to 3 cycles to restart the count.
    assign clock_missing = clock_count == CLOCK_BITS'(CLOCK_LIMIT);
    assign heartbeat_missing = heartbeat_count == HEARTBEAT_BITS'(HEARTBEAT_LIMIT);

    // refuse arming while a cause is present
    logic arm_request;
    logic cause_present;
    logic arm_accept;

    assign arm_request = (arm_stage[1] != arm_last)
        || (rb_valid && rb_write && rb_addr == ADDR_ARM && rb_wdata == ARM_VALUE);
    assign cause_present = watchdog_rst || reset_seen != 4'h0 || lock_seen != 3'b111
        || clock_missing || heartbeat_missing;
    assign arm_accept = arm_request && !cause_present;

    // Loss of lock and domain resets set their latches without a clock, so
    // a lock loss shorter than one oscillator period still forces the
    // pulsers off. A latch is cleared only by an accepted arm, which needs
    // the synchronized level to have been clean for two cycles, so the set
    // input is never released near the clearing edge.
    logic lock_lost_now;
    logic reset_now;

    assign lock_lost_now = !(pll_lock_a && pll_lock_b && pll_lock_c);
    assign reset_now = watchdog_rst || domain_reset != 4'h0;

    logic lock_cause = 1'b1;
    logic reset_cause = 1'b1;

    always_ff @(posedge clk or posedge lock_lost_now) begin
        if (lock_lost_now)
            lock_cause <= 1'b1;
        else if (arm_accept)
            lock_cause <= 1'b0;
    end

    always_ff @(posedge clk or posedge reset_now) begin
        if (reset_now)
            reset_cause <= 1'b1;
        else if (arm_accept)
            reset_cause <= 1'b0;
    end

    // latch the clock and heartbeat causes
    logic clock_cause = 1'b0;
    logic heartbeat_cause = 1'b0;

    always_ff @(posedge clk) begin
        if (arm_accept) begin
            clock_cause <= 1'b0;
            heartbeat_cause <= 1'b0;
        end else begin
            if (clock_missing)
                clock_cause <= 1'b1;
            // An arm accepted on the last counted cycle lets the count reach
            // the limit without setting the cause, so the limit sets it too.
            if ((heartbeat_count == HEARTBEAT_BITS'(HEARTBEAT_LIMIT - 1) && !heartbeat_seen)
                || heartbeat_missing)
                heartbeat_cause <= 1'b1;
        end
    end

    // Every input of this OR is a flop that is cleared only by the arming
    // edge, where all of them fall together, so the force-off can glitch
    // only towards off.
    assign pulser_force_off = reset_cause || clock_cause || lock_cause || heartbeat_cause;

    // drive the enable pin
    logic enable_ready = 1'b0;

    always_ff @(posedge clk or posedge pulser_force_off) begin
        if (pulser_force_off)
            enable_ready <= 1'b0;
        else
            enable_ready <= 1'b1;
    end

    (* syn_useioff = 1 *) logic enable_register = 1'b0;

    always_ff @(posedge clk or posedge pulser_force_off) begin
        if (pulser_force_off)
            enable_register <= 1'b0;
        else
            enable_register <= enable_ready;
    end

    assign pulser_enable = enable_register;

    // snapshot the causes for status
    logic [1:0] latch_seen;
    logic [3:0] causes_now;
    logic [3:0] causes = 4'b0001;
    logic       status_forced_off = 1'b1;

    sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) latch_sync (
        .clk(clk),
        .rst(watchdog_rst),
        .d({lock_cause, reset_cause}),
        .q(latch_seen)
    );

    assign causes_now = {heartbeat_cause, latch_seen[1], clock_cause, latch_seen[0]};

    always_ff @(posedge clk) begin
        causes <= causes_now;
        status_forced_off <= causes_now != 4'h0;
    end

    assign forced_off = status_forced_off;
    assign armed = !status_forced_off;

    always_ff @(posedge clk or posedge watchdog_rst) begin
        if (watchdog_rst)
            rb_rdata <= '0;
        else if (rb_valid)
            rb_rdata <= (rb_addr == ADDR_STATUS) ? {24'd0, causes, 2'b00, forced_off, armed} : '0;
    end

endmodule
