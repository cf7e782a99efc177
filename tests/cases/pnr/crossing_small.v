// Small two-clock design for the crossing and skew checks
module crossing_small (
    input  wire       ref_clk,
    input  wire       d,
    input  wire       dclk_p,
    input  wire       data_p,
    output wire [1:0] pulser,
    output wire       q,
    output wire       r
);
    wire fast_clk, slow_clk, pattern_clk, pattern_global_clk, lock;

    // PLL A settings of the design: 120, 160 and 10 MHz
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(4), .CLKOS_DIV(3), .CLKOS2_DIV(48),
        .CLKOP_CPHASE(3), .CLKOS_CPHASE(2), .CLKOS2_CPHASE(47), .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(ref_clk), .CLKFB(fast_clk), .CLKOP(fast_clk), .CLKOS(slow_clk), .CLKOS2(pattern_clk),
        .LOCK(lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );
    DCCA pattern_buffer (.CLKI(pattern_clk), .CE(1'b1), .CLKO(pattern_global_clk));

    // Listed crossing: toggle into a two-stage synchronizer
    reg pattern_toggle = 1'b0;
    always @(posedge pattern_global_clk) pattern_toggle <= ~pattern_toggle;
    reg [1:0] pattern_sync;
    (* synchronizer = "true" *)
    always @(posedge fast_clk) pattern_sync <= {pattern_sync[0], pattern_toggle};

    // Unlisted crossings: a bare level and a path through logic
    reg [7:0] count_fast;
    always @(posedge fast_clk) count_fast <= count_fast + {7'd0, d};
    reg gated;
    reg [7:0] count_slow;
    always @(posedge slow_clk) begin
        count_slow <= count_slow + 8'd1;
        gated <= count_fast[3] & count_fast[2] & d;
    end

    // Level into a synchronizer, through a LUT when planted
`ifdef LEVEL_THROUGH_LOGIC
    wire level = count_fast[7] & count_fast[6];
`else
    wire level = count_fast[7];
`endif
    reg [1:0] level_sync;
    (* synchronizer = "true" *)
    always @(posedge slow_clk) level_sync <= {level_sync[0], level};

    // Block RAM written on one clock and read on the other
    reg [7:0] memory [0:511];
    reg [7:0] read_data;
    always @(posedge fast_clk) memory[count_fast] <= {count_fast[6:0], d};
    always @(posedge slow_clk) read_data <= memory[{1'b0, count_slow}];

    // Output registers in the I/O cells
    (* syn_useioff = 1 *) reg [1:0] pulser_register;
    always @(posedge slow_clk or posedge pattern_sync[1])
        if (pattern_sync[1]) pulser_register <= 2'b00;
        else pulser_register <= {read_data[0], level_sync[1]};
    assign pulser = pulser_register;

    // Edge clock, second edge-clock buffer and divider, as front end 1
    wire eclk, divider_eclk, sclk;
    ECLKSYNCB edge_sync (.ECLKI(dclk_p), .STOP(1'b0), .ECLKO(eclk));
    (* BEL = "X0/Y47/ECLKSYNC1_BK6" *)
    ECLKSYNCB divider_sync (.ECLKI(dclk_p), .STOP(1'b0), .ECLKO(divider_eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(divider_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));
    wire [3:0] group;
    IDDRX2F deserializer (
        .D(data_p), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(group[0]), .Q1(group[1]), .Q2(group[2]), .Q3(group[3])
    );
    reg [3:0] word;
    always @(posedge sclk) word <= group;

    assign q = pattern_sync[1] ^ gated ^ (^word);
    assign r = ^read_data;
endmodule
