// Clocks and resets

// unused PLL outputs are left open
/* verilator lint_off PINMISSING */
/* verilator lint_off PINCONNECTEMPTY */

// the pattern flop has a power-up value and no reset
/* verilator lint_off PROCASSINIT */

module clock_reset (
    input  logic       ref_clk,
    input  logic       bridge_clk,

    output logic       cond_clk,
    output logic       tx_clk,
    output logic       engine_clk,
    output logic       mem_clk,
    output logic       mem_clk_shifted,
    output logic       safety_clk,
    output logic [1:0] pattern_toggle,

    output logic       pll_lock_a,
    output logic       pll_lock_b,
    output logic       pll_lock_c,

    // soft reset pulses from the bridge, one bridge cycle each
    input  logic [4:0] soft_reset_pulse,

    output logic       cond_rst,
    output logic       capture_rst,
    output logic       tx_rst,
    output logic       engine_rst,
    output logic       mem_rst,
    output logic       bridge_rst,
    output logic       safety_rst
);

    logic pattern_clk;

    // PLL A: conditioning, transmit and the 100 ns pattern
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI = "30" *)
    (* FREQUENCY_PIN_CLKOP = "120" *)
    (* FREQUENCY_PIN_CLKOS = "160" *)
    (* FREQUENCY_PIN_CLKOS2 = "10" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(4),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(3),
        .CLKOS_CPHASE(2),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(48),
        .CLKOS2_CPHASE(47),
        .CLKOS2_FPHASE(0)
    ) pll_a (
        .CLKI(ref_clk),
        .CLKFB(cond_clk),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(cond_clk),
        .CLKOS(tx_clk),
        .CLKOS2(pattern_clk),
        .LOCK(pll_lock_a),
        .CLKINTFB()
    );

    // PLL B: engine
    (* FREQUENCY_PIN_CLKI = "30" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(3),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(7),
        .CLKOP_FPHASE(0)
    ) pll_b (
        .CLKI(ref_clk),
        .CLKFB(engine_clk),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(engine_clk),
        .LOCK(pll_lock_b),
        .CLKINTFB()
    );

    // PLL C: memory and the shifted SDRAM clock
    (* FREQUENCY_PIN_CLKI = "30" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(6),
        .CLKFB_DIV(25),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(7),
        .CLKOS_FPHASE(7)
    ) pll_c (
        .CLKI(ref_clk),
        .CLKFB(mem_clk),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(mem_clk),
        .CLKOS(mem_clk_shifted),
        .LOCK(pll_lock_c),
        .CLKINTFB()
    );

    // safety oscillator, 310 MHz / 128
    OSCG #(.DIV(128)) safety_oscillator (.OSC(safety_clk));

    // 100 ns pattern marker
    // The 10 MHz clock drives one flop only, so nextpnr left it on fabric
    // routing 8 ns late against the other PLL A clocks; a global buffer
    // keeps its edge on the common edge.
    // One toggle flop per sampling domain (0 conditioning, 1 transmit), so
    // each can be placed beside its falling-edge sampler. A single flop sat
    // between the two units, over 2 ns of routing from either. Keep both
    // copies, or synthesis merges them back into one.
    logic pattern_global_clk;
    (* keep *) logic [1:0] pattern_flop = '0;

    DCCA pattern_buffer (.CLKI(pattern_clk), .CE(1'b1), .CLKO(pattern_global_clk));

    always_ff @(posedge pattern_global_clk)
        pattern_flop <= ~pattern_flop;

    assign pattern_toggle = pattern_flop;

    // stretch soft resets to 16 bridge cycles so every domain sees them
    logic       stretch_copy_rst, stretch_rst;
    logic [4:0] soft_reset_level;
    logic [3:0] soft_reset_count [5];

    reset_copy stretch_copy_reset (.clk(bridge_clk), .rst_in(bridge_rst), .rst(stretch_copy_rst));
    reset_copy stretch_reset (.clk(bridge_clk), .rst_in(stretch_copy_rst), .rst(stretch_rst));

    always_ff @(posedge bridge_clk or posedge stretch_rst) begin
        if (stretch_rst) begin
            soft_reset_level <= '0;
            for (int i = 0; i < 5; i++)
                soft_reset_count[i] <= '0;
        end else begin
            for (int i = 0; i < 5; i++) begin
                if (soft_reset_pulse[i]) begin
                    soft_reset_level[i] <= 1'b1;
                    soft_reset_count[i] <= 4'd15;
                end else if (soft_reset_count[i] != 4'd0) begin
                    soft_reset_count[i] <= soft_reset_count[i] - 1'b1;
                end else begin
                    soft_reset_level[i] <= 1'b0;
                end
            end
        end
    end

    // domain resets
    reset_sync bridge_reset (.clk(bridge_clk), .async_rst(1'b0), .rst(bridge_rst));
    reset_sync safety_reset (.clk(safety_clk), .async_rst(1'b0), .rst(safety_rst));

    reset_sync cond_reset (
        .clk(cond_clk), .async_rst(!pll_lock_a || soft_reset_level[0]), .rst(cond_rst)
    );
    reset_sync capture_reset (
        .clk(cond_clk), .async_rst(!pll_lock_a || soft_reset_level[0] || soft_reset_level[4]),
        .rst(capture_rst)
    );
    reset_sync tx_reset (
        .clk(tx_clk), .async_rst(!pll_lock_a || soft_reset_level[1]), .rst(tx_rst)
    );
    reset_sync engine_reset (
        .clk(engine_clk), .async_rst(!pll_lock_b || soft_reset_level[2]), .rst(engine_rst)
    );
    reset_sync memory_reset (
        .clk(mem_clk), .async_rst(!pll_lock_c || soft_reset_level[3]), .rst(mem_rst)
    );

endmodule
