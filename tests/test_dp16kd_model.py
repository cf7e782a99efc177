"""Block RAM model in the shapes the synthesized netlist uses, run in Icarus."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(ROOT, "sim", "ecp5", "DP16KD.sv")

BENCH = r"""
`timescale 1ps/1ps
module bench;
    logic clock_a = 0, clock_b = 0;
    always #5000 clock_a = !clock_a;
    always #3500 clock_b = !clock_b;
    int failures = 0;

    task automatic expect_value(input string name, input logic [35:0] got, input logic [35:0] want);
        if (got !== want) begin
            $display("FAIL %s: %h, %h expected", name, got, want);
            failures++;
        end else begin
            $display("ok   %s: %h", name, got);
        end
    endtask

    // 512 x 36, written on A with byte enables on ADA[3:0], read on B into DOB:DOA
    logic [13:0] wide_write_address = 0, wide_read_address = 0;
    logic [35:0] wide_in = 0, wide_out;
    logic        wide_write = 0;
    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC"),
             .INITVAL_00(320'h00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00000_00002_00001))
    wide (
        .CLKA(clock_a), .CEA(wide_write), .WEA(1'b1), .OCEA(1'b0), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wide_write_address[13]), .ADA12(wide_write_address[12]), .ADA11(wide_write_address[11]),
        .ADA10(wide_write_address[10]), .ADA9(wide_write_address[9]), .ADA8(wide_write_address[8]),
        .ADA7(wide_write_address[7]), .ADA6(wide_write_address[6]), .ADA5(wide_write_address[5]),
        .ADA4(wide_write_address[4]), .ADA3(wide_write_address[3]), .ADA2(wide_write_address[2]),
        .ADA1(wide_write_address[1]), .ADA0(wide_write_address[0]),
        .DIA17(wide_in[17]), .DIA16(wide_in[16]), .DIA15(wide_in[15]), .DIA14(wide_in[14]), .DIA13(wide_in[13]),
        .DIA12(wide_in[12]), .DIA11(wide_in[11]), .DIA10(wide_in[10]), .DIA9(wide_in[9]), .DIA8(wide_in[8]),
        .DIA7(wide_in[7]), .DIA6(wide_in[6]), .DIA5(wide_in[5]), .DIA4(wide_in[4]), .DIA3(wide_in[3]),
        .DIA2(wide_in[2]), .DIA1(wide_in[1]), .DIA0(wide_in[0]),
        .DIB17(wide_in[35]), .DIB16(wide_in[34]), .DIB15(wide_in[33]), .DIB14(wide_in[32]), .DIB13(wide_in[31]),
        .DIB12(wide_in[30]), .DIB11(wide_in[29]), .DIB10(wide_in[28]), .DIB9(wide_in[27]), .DIB8(wide_in[26]),
        .DIB7(wide_in[25]), .DIB6(wide_in[24]), .DIB5(wide_in[23]), .DIB4(wide_in[22]), .DIB3(wide_in[21]),
        .DIB2(wide_in[20]), .DIB1(wide_in[19]), .DIB0(wide_in[18]),
        .CLKB(clock_b), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(wide_read_address[13]), .ADB12(wide_read_address[12]), .ADB11(wide_read_address[11]),
        .ADB10(wide_read_address[10]), .ADB9(wide_read_address[9]), .ADB8(wide_read_address[8]),
        .ADB7(wide_read_address[7]), .ADB6(wide_read_address[6]), .ADB5(wide_read_address[5]),
        .ADB4(wide_read_address[4]), .ADB3(wide_read_address[3]), .ADB2(wide_read_address[2]),
        .ADB1(wide_read_address[1]), .ADB0(wide_read_address[0]),
        .DOA17(wide_out[17]), .DOA16(wide_out[16]), .DOA15(wide_out[15]), .DOA14(wide_out[14]),
        .DOA13(wide_out[13]), .DOA12(wide_out[12]), .DOA11(wide_out[11]), .DOA10(wide_out[10]),
        .DOA9(wide_out[9]), .DOA8(wide_out[8]), .DOA7(wide_out[7]), .DOA6(wide_out[6]), .DOA5(wide_out[5]),
        .DOA4(wide_out[4]), .DOA3(wide_out[3]), .DOA2(wide_out[2]), .DOA1(wide_out[1]), .DOA0(wide_out[0]),
        .DOB17(wide_out[35]), .DOB16(wide_out[34]), .DOB15(wide_out[33]), .DOB14(wide_out[32]),
        .DOB13(wide_out[31]), .DOB12(wide_out[30]), .DOB11(wide_out[29]), .DOB10(wide_out[28]),
        .DOB9(wide_out[27]), .DOB8(wide_out[26]), .DOB7(wide_out[25]), .DOB6(wide_out[24]), .DOB5(wide_out[23]),
        .DOB4(wide_out[22]), .DOB3(wide_out[21]), .DOB2(wide_out[20]), .DOB1(wide_out[19]), .DOB0(wide_out[18])
    );

    // 1024 x 18 on one clock, read before write, byte enables on AD[1:0]
    logic [13:0] a_address = 0, b_address = 0;
    logic [17:0] a_in = 0, a_out, b_out;
    logic        a_write = 0;
    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("READBEFOREWRITE"),
             .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC"))
    narrow (
        .CLKA(clock_a), .CEA(1'b1), .WEA(a_write), .OCEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(a_address[13]), .ADA12(a_address[12]), .ADA11(a_address[11]), .ADA10(a_address[10]),
        .ADA9(a_address[9]), .ADA8(a_address[8]), .ADA7(a_address[7]), .ADA6(a_address[6]), .ADA5(a_address[5]),
        .ADA4(a_address[4]), .ADA3(a_address[3]), .ADA2(a_address[2]), .ADA1(a_address[1]), .ADA0(a_address[0]),
        .DIA17(a_in[17]), .DIA16(a_in[16]), .DIA15(a_in[15]), .DIA14(a_in[14]), .DIA13(a_in[13]), .DIA12(a_in[12]),
        .DIA11(a_in[11]), .DIA10(a_in[10]), .DIA9(a_in[9]), .DIA8(a_in[8]), .DIA7(a_in[7]), .DIA6(a_in[6]),
        .DIA5(a_in[5]), .DIA4(a_in[4]), .DIA3(a_in[3]), .DIA2(a_in[2]), .DIA1(a_in[1]), .DIA0(a_in[0]),
        .DOA17(a_out[17]), .DOA16(a_out[16]), .DOA15(a_out[15]), .DOA14(a_out[14]), .DOA13(a_out[13]),
        .DOA12(a_out[12]), .DOA11(a_out[11]), .DOA10(a_out[10]), .DOA9(a_out[9]), .DOA8(a_out[8]), .DOA7(a_out[7]),
        .DOA6(a_out[6]), .DOA5(a_out[5]), .DOA4(a_out[4]), .DOA3(a_out[3]), .DOA2(a_out[2]), .DOA1(a_out[1]),
        .DOA0(a_out[0]),
        .CLKB(clock_a), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(b_address[13]), .ADB12(b_address[12]), .ADB11(b_address[11]), .ADB10(b_address[10]),
        .ADB9(b_address[9]), .ADB8(b_address[8]), .ADB7(b_address[7]), .ADB6(b_address[6]), .ADB5(b_address[5]),
        .ADB4(b_address[4]), .ADB3(b_address[3]), .ADB2(b_address[2]), .ADB1(b_address[1]), .ADB0(b_address[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
        .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
        .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]), .DOB13(b_out[13]),
        .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]), .DOB9(b_out[9]), .DOB8(b_out[8]), .DOB7(b_out[7]),
        .DOB6(b_out[6]), .DOB5(b_out[5]), .DOB4(b_out[4]), .DOB3(b_out[3]), .DOB2(b_out[2]), .DOB1(b_out[1]),
        .DOB0(b_out[0])
    );

    // 8192 x 2, written on A, read on B, word n at address 2n
    logic [13:0] c_write_address = 0, c_read_address = 0;
    logic [1:0]  c_in = 0, c_out;
    logic        c_write = 0;
    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(.DATA_WIDTH_A(2), .DATA_WIDTH_B(2), .RESETMODE("ASYNC"))
    pairs (
        .CLKA(clock_a), .CEA(1'b1), .WEA(c_write), .OCEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(c_write_address[13]), .ADA12(c_write_address[12]), .ADA11(c_write_address[11]),
        .ADA10(c_write_address[10]), .ADA9(c_write_address[9]), .ADA8(c_write_address[8]),
        .ADA7(c_write_address[7]), .ADA6(c_write_address[6]), .ADA5(c_write_address[5]),
        .ADA4(c_write_address[4]), .ADA3(c_write_address[3]), .ADA2(c_write_address[2]),
        .ADA1(c_write_address[1]), .ADA0(c_write_address[0]),
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
        .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0),
        .DIA2(1'b0), .DIA1(c_in[1]), .DIA0(c_in[0]),
        .CLKB(clock_b), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(c_read_address[13]), .ADB12(c_read_address[12]), .ADB11(c_read_address[11]),
        .ADB10(c_read_address[10]), .ADB9(c_read_address[9]), .ADB8(c_read_address[8]),
        .ADB7(c_read_address[7]), .ADB6(c_read_address[6]), .ADB5(c_read_address[5]),
        .ADB4(c_read_address[4]), .ADB3(c_read_address[3]), .ADB2(c_read_address[2]),
        .ADB1(c_read_address[1]), .ADB0(c_read_address[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
        .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
        .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB1(c_out[1]), .DOB0(c_out[0])
    );

    initial begin
        // initial contents of the 36-bit RAM: word 0 is 18-bit words 1 and 0
        @(negedge clock_b);
        @(negedge clock_b);
        expect_value("36-bit initial word", wide_out, {18'h00002, 18'h00001});

        // full word, then the upper two bytes only
        @(negedge clock_a);
        wide_write = 1; wide_write_address = {9'd3, 5'b01111}; wide_in = 36'h123456789;
        @(negedge clock_a);
        wide_write_address = {9'd3, 5'b01100}; wide_in = 36'hfedcba987;
        @(negedge clock_a);
        wide_write = 0;
        wide_read_address = {9'd3, 5'b00000};
        @(negedge clock_b);
        @(negedge clock_b);
        expect_value("36-bit byte enables", wide_out, (36'hfedcba987 & 36'hffffc0000) | (36'h123456789 & 36'h3ffff));

        // 18-bit read before write, and a write of the low byte only
        @(negedge clock_a);
        a_write = 1; a_address = {10'd5, 4'b0011}; a_in = 18'h2aaaa;
        @(negedge clock_a);
        expect_value("18-bit old data on write", {18'd0, a_out}, 36'h0);
        a_address = {10'd5, 4'b0001}; a_in = 18'h15555;
        @(negedge clock_a);
        expect_value("18-bit old data on second write", {18'd0, a_out}, {18'd0, 18'h2aaaa});
        a_write = 0; b_address = {10'd5, 4'b0000};
        @(negedge clock_a);
        expect_value("18-bit byte write", {18'd0, b_out}, {18'd0, 18'h2ab55});

        // 2-bit words next to each other
        for (int w = 0; w < 8; w++) begin
            @(negedge clock_a);
            c_write = 1; c_write_address = 14'(2 * w); c_in = 2'(w + 1);
        end
        @(negedge clock_a);
        c_write = 0;
        for (int w = 0; w < 8; w++) begin
            @(negedge clock_b);
            c_read_address = 14'(2 * w);
            @(negedge clock_b);
            expect_value($sformatf("2-bit word %0d", w), {34'd0, c_out}, {34'd0, 2'(w + 1)});
        end

        $display("%0d failed", failures);
        $finish;
    end
endmodule
"""


def test_block_ram_model(tmp_path):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog is not installed")
    bench = tmp_path / "bench.sv"
    bench.write_text(BENCH)
    binary = tmp_path / "bench.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "bench", MODEL, str(bench)],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stderr
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=120)
    print(run.stdout)
    assert run.returncode == 0
    assert "0 failed" in run.stdout and "FAIL" not in run.stdout
