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
    input  logic [31:0] rb_rdata
);

    // Four-phase handshake. The master holds m_req and the payload until it
    // sees m_ack, then drops m_req and waits for m_ack to fall. The payload
    // is sampled only after the request has passed two flops, so its routed
    // skew must stay under one destination period.
    logic req_at_s;
    logic ack;
    logic access_pending;
    logic [31:0] rdata_hold;
    logic [1:0]  read_wait;

    sync_bits #(.WIDTH(1)) sync_req (
        .clk(s_clk), .rst(s_rst), .d(m_req), .q(req_at_s)
    );

    always_ff @(posedge s_clk or posedge s_rst) begin
        if (s_rst) begin
            rb_valid <= 1'b0;
            rb_write <= 1'b0;
            rb_addr <= '0;
            rb_wdata <= '0;
            access_pending <= 1'b0;
            ack <= 1'b0;
            rdata_hold <= '0;
            read_wait <= '0;
        end else begin
            rb_valid <= 1'b0;

            // start one access per request
            // A request seen late, after the bridge timed it out, can carry
            // the payload of a later request to another domain, so an
            // address outside this domain is acknowledged without access.
            if (req_at_s && !ack && !access_pending && !rb_valid) begin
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
                    rdata_hold <= (rb_addr[15:12] == DOMAIN) ? rb_rdata : '0;
                    ack <= 1'b1;
                    access_pending <= 1'b0;
                end
            end

            if (!req_at_s && ack)
                ack <= 1'b0;
        end
    end

    sync_bits #(.WIDTH(1)) sync_ack (
        .clk(m_clk), .rst(m_rst), .d(ack), .q(m_ack)
    );

    assign m_rdata = rdata_hold;

endmodule
