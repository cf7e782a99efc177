// SDRAM pads stand-in for out-of-context runs

// Fabric flops take the place of the I/O registers, the bidirectional
// buffers and the clock ODDRX1F, which nextpnr places only next to a
// constrained pin. The drive and release flops of the data pins end the
// paths that reach the pads and are kept although nothing reads them.
module sdram_pads (
    input  logic        clk,
    input  logic        rst,
    input  logic        mem_clk_shifted,

    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] addr,
    input  logic [63:0] dq_out,
    input  logic        dq_oe,
    output logic [63:0] dq_in,

    output logic        sdram_a_clk,
    output logic        sdram_a_cke,
    output logic        sdram_a_cs_n,
    output logic        sdram_a_ras_n,
    output logic        sdram_a_cas_n,
    output logic        sdram_a_we_n,
    output logic [1:0]  sdram_a_ba,
    output logic [12:0] sdram_a_addr,
    output logic [3:0]  sdram_a_dqm,
    inout  wire  [31:0] sdram_a_dq,

    output logic        sdram_b_clk,
    output logic        sdram_b_cke,
    output logic        sdram_b_cs_n,
    output logic        sdram_b_ras_n,
    output logic        sdram_b_cas_n,
    output logic        sdram_b_we_n,
    output logic [1:0]  sdram_b_ba,
    output logic [12:0] sdram_b_addr,
    output logic [3:0]  sdram_b_dqm,
    inout  wire  [31:0] sdram_b_dq
);

    localparam int CONTROL_BITS = 24;

    // fabric copies, as in the pads
    (* keep *) logic [CONTROL_BITS-1:0] control_a, control_b;
    (* keep *) logic [31:0]             data_a, data_b;
    (* keep *) logic [3:0]              release_a, release_b;
    logic [63:0]                        captured;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            control_a <= {1'b1, 4'b1111, 2'b00, 13'd0, 4'b0000};
            control_b <= {1'b1, 4'b1111, 2'b00, 13'd0, 4'b0000};
            release_a <= '1;
            release_b <= '1;
        end else begin
            control_a <= {1'b1, cs_n, ras_n, cas_n, we_n, ba, addr, 4'b0000};
            control_b <= {1'b1, cs_n, ras_n, cas_n, we_n, ba, addr, 4'b0000};
            release_a <= {4{!dq_oe}};
            release_b <= {4{!dq_oe}};
        end
    end

    always_ff @(posedge clk) begin
        data_a <= dq_out[31:0];
        data_b <= dq_out[63:32];
        dq_in <= captured;
    end

    // output registers in the fabric
    logic [CONTROL_BITS-1:0] pins_a, pins_b;

    always_ff @(posedge clk) begin
        pins_a <= control_a;
        pins_b <= control_b;
    end

    assign {sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
            sdram_a_ba, sdram_a_addr, sdram_a_dqm} = pins_a;
    assign {sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
            sdram_b_ba, sdram_b_addr, sdram_b_dqm} = pins_b;

    // data registers in the fabric
    logic [63:0] data_both;
    logic [7:0]  release_both;

    assign data_both = {data_b, data_a};
    assign release_both = {release_b, release_a};

    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [63:0] dq_drive;
    (* keep *) logic [63:0] dq_release;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        for (int k = 0; k < 64; k++) begin
            dq_drive[k] <= data_both[k];
            dq_release[k] <= release_both[k / 8];
        end
        captured <= {sdram_b_dq, sdram_a_dq};
    end

    assign sdram_a_clk = mem_clk_shifted;
    assign sdram_b_clk = mem_clk_shifted;

endmodule
