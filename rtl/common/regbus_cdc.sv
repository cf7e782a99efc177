// Register bus crossing

module regbus_cdc #(
    parameter logic [3:0] DOMAIN = 4'd0,
    parameter int READ_CYCLES = 1
) (
    // bridge side
    input  logic        m_clk,
    input  logic        m_rst,
    input  logic        m_req,
    input  logic        m_write,
    input  logic [15:0] m_addr,
    input  logic [31:0] m_wdata,
    output logic        m_ack,
    output logic [31:0] m_rdata,

    // domain side
    input  logic        s_clk,
    input  logic        s_rst,
    output logic        rb_valid,
    output logic        rb_write,
    output logic [15:0] rb_addr,
    output logic [31:0] rb_wdata,
    input  logic [31:0] rb_rdata,
    input  logic        rb_taken
);

    // Four-phase handshake. The master holds m_req and the payload until it
    // sees m_ack, then drops m_req and waits for m_ack to fall. The payload
    // is sampled only after the request has passed two flops, so its routed
    // skew must stay under one destination period.
    //
    // A time-out or a reset of the bridge alone drops m_req without an
    // acknowledge, and the domain can still be on its way to answering it.
    // The domain therefore also returns busy, which covers every flop that
    // has seen the request, and while m_req is low m_ack shows busy instead
    // of the acknowledge. The master then raises a new request only when no
    // old answer can follow.

    // own copies of both resets
    logic s_rst_local, m_rst_local;

    reset_copy s_reset (.clk(s_clk), .rst_in(s_rst), .rst(s_rst_local));
    reset_copy m_reset (.clk(m_clk), .rst_in(m_rst), .rst(m_rst_local));

    (* async_reg = "true" *) logic req_stage1;
    (* async_reg = "true" *) logic req_at_s;
    logic req_held;
    logic busy;
    logic ack;
    logic access_pending;
    logic [31:0] rdata_hold;
    logic [1:0]  read_wait;
    logic write_done;
    logic answer_again;

    // A write whose acknowledge a domain reset cut off is answered again
    // without a second access, and a read is run again.
    assign answer_again = req_at_s && req_held && !ack && !access_pending && !rb_valid && write_done;

    // The first stage resets to 1. That passes as the older sample for the
    // first real one after a reset, so the first access after a reset is not
    // delayed, and it keeps busy high from the first edge, which covers that
    // sample. It never starts an access on its own, because req_held is 0.
    (* synchronizer = "true" *)
    always_ff @(posedge s_clk or posedge s_rst_local) begin
        if (s_rst_local) begin
            req_stage1 <= 1'b1;
            req_at_s <= 1'b0;
        end else begin
            req_stage1 <= m_req;
            req_at_s <= req_stage1;
        end
    end

    // The read data takes no reset, so an answer that the bridge still sees
    // after a reset of the domain alone keeps its data.
    always_ff @(posedge s_clk) begin
        if (answer_again)
            rdata_hold <= '0;
        else if (access_pending && !rb_valid && read_wait == '0)
            rdata_hold <= (rb_addr[15:12] == DOMAIN) ? rb_rdata : '0;
    end

    // Mark a write done on the edge at which the register logic takes it,
    // which rb_taken gives, and clear the mark when the request is seen to
    // fall. A domain that registers the access before it writes takes it
    // some edges after rb_valid, and a reset in between clears the access
    // untaken, so only the take may set the mark. The mark takes no reset,
    // so a domain reset cannot make a write act twice. After a reset the
    // fall is seen on the third edge at the earliest, once req_held has
    // passed on the first stage's reset value. A fall seen on the edge of
    // the take, or before it, leaves the mark clear, because that request
    // is gone and nothing will answer it.
    initial write_done = 1'b0;

    always_ff @(posedge s_clk) begin
        if (req_held && !req_at_s)
            write_done <= 1'b0;
        else if (rb_taken && req_at_s)
            write_done <= 1'b1;
    end

    // Keep busy up while a write is marked, in reset too, so the master
    // holds its next request until the domain has seen this one fall.
    // Busy reads the first synchronizer stage as well. That is safe because
    // busy goes back to the bridge through its own two flops.
    initial busy = 1'b0;

    always_ff @(posedge s_clk) begin
        if (s_rst_local)
            busy <= write_done;
        else
            busy <= req_stage1 || req_at_s || req_held || access_pending || ack || write_done;
    end

    always_ff @(posedge s_clk or posedge s_rst_local) begin
        if (s_rst_local) begin
            rb_valid <= 1'b0;
            rb_write <= 1'b0;
            rb_addr <= '0;
            rb_wdata <= '0;
            req_held <= 1'b0;
            access_pending <= 1'b0;
            ack <= 1'b0;
            read_wait <= '0;
        end else begin
            rb_valid <= 1'b0;
            req_held <= req_at_s;

            // start one access per request
            // Require the request on two edges in a row, so one sample is
            // newer than the last busy the master saw low. An older sample
            // can belong to a request that the master has dropped.
            // A request seen late, after its clock stopped, can carry the
            // payload of a later request to another domain, so an address
            // outside this domain is acknowledged without access.
            if (answer_again) begin
                ack <= 1'b1;
            end else if (req_at_s && req_held && !ack && !access_pending && !rb_valid) begin
                rb_valid <= (m_addr[15:12] == DOMAIN);
                rb_write <= m_write;
                rb_addr <= m_addr;
                rb_wdata <= m_wdata;
                access_pending <= 1'b1;
                read_wait <= 2'(READ_CYCLES - 1);
            end

            // take read data READ_CYCLES cycles after the access
            if (access_pending && !rb_valid) begin
                if (read_wait != '0) begin
                    read_wait <= read_wait - 1'b1;
                end else begin
                    ack <= 1'b1;
                    access_pending <= 1'b0;
                end
            end

            if (!req_at_s && ack)
                ack <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // check that a request takes at most one write
    int unsigned request_count;
    int unsigned write_request;
    logic write_seen;

    initial begin
        request_count = 0;
        write_request = 0;
        write_seen = 1'b0;
    end

    always @(posedge m_req)
        request_count <= request_count + 1;

    always @(posedge s_clk) begin
        if (rb_taken) begin
            if (write_seen && write_request == request_count)
                $error("%m: write_once failed, request %0d took a second write at %0h", request_count, rb_addr);
            write_seen <= 1'b1;
            write_request <= request_count;
        end

        if (answer_again && !(write_seen && write_request == request_count))
            $error("%m: answer_again_matches failed, request %0d answered without its write", request_count);
    end
`endif

    logic ack_at_m;
    logic busy_at_m;

    sync_bits #(.WIDTH(1)) sync_ack (
        .clk(m_clk), .rst(m_rst_local), .d(ack), .q(ack_at_m)
    );

    // Reset to busy, so a reset of the bridge alone waits for the domain.
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_busy (
        .clk(m_clk), .rst(m_rst_local), .d(busy), .q(busy_at_m)
    );

    assign m_ack = m_req ? ack_at_m : busy_at_m;
    assign m_rdata = rdata_hold;

endmodule
