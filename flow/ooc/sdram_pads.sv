// SDRAM pads stand-in for out-of-context runs

// Fabric flops take the place of the I/O registers, the bidirectional
// buffers and the clock ODDRX1F of one SDRAM, which nextpnr places only next
// to a constrained pin. The drive and release flops of the data pins end the
// paths that reach the pads and are kept although nothing reads them.
module sdram_pads (
    input  logic        clk,
    input  logic        mem_clk_shifted,

    input  logic [19:0] command,
    input  logic [31:0] data,
    input  logic        release_data,
    output logic [31:0] captured,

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

    // control pins
    logic [23:0] pins;

    always_ff @(posedge clk)
        pins <= {command, 4'b0000};

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_addr, sdram_dqm} = pins;

    // data pins
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [31:0] dq_drive;
    (* keep *) logic [31:0] dq_release;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        dq_drive <= data;
        dq_release <= {32{release_data}};
        captured <= sdram_dq;
    end

    assign sdram_clk = mem_clk_shifted;

endmodule
