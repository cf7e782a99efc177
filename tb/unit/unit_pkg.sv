// Unit testbench support
`timescale 1ps/1ps

package unit_pkg;

    import "DPI-C" function int unit_error_count();
    import "DPI-C" function void unit_exit(input int code);

    string bench = "unit";
    int passed;
    int failed;
    int missed;
    int excused_errors;
    int detail_limit = 8;

    typedef logic [1151:0] line_t;

    function automatic void begin_bench(string name);
        bench = name;
        passed = 0;
        failed = 0;
        missed = 0;
        excused_errors = 0;
        void'($value$plusargs("details=%d", detail_limit));
    endfunction

    function automatic void note(string text);
        longint unsigned now = $time;
        $display("%s: [%0d.%03d us] %s", bench, now / 1000000, (now / 1000) % 1000, text);
    endfunction

    function automatic void check(bit ok, string what);
        if (ok) begin
            passed++;
            note($sformatf("pass %s", what));
        end else begin
            failed++;
            note($sformatf("FAIL %s", what));
        end
    endfunction

    // A listed miss is a check that the README's known issues name. Its
    // failure is printed with MISS and counted, but does not fail the bench.
    function automatic void listed_miss(bit ok, string what, string issue);
        if (ok) begin
            passed++;
            note($sformatf("pass %s", what));
        end else begin
            missed++;
            note($sformatf("MISS %s (known issue: %s)", what, issue));
        end
    endfunction

    // RTL assertion errors inside a listed miss
    function automatic void excuse_errors(int count);
        excused_errors += count;
    endfunction

    // print the mismatches of one group, up to the detail limit
    int shown;

    function automatic void detail_start();
        shown = 0;
    endfunction

    function automatic void detail(string text);
        if (shown < detail_limit)
            note($sformatf("  mismatch %s", text));
        else if (shown == detail_limit)
            note("  further mismatches not shown");
        shown++;
    endfunction

    // Close the run. Assertion errors of the RTL count as one failed check,
    // because Verilator only counts them.
    function automatic void finish();
        int errors = unit_error_count() - excused_errors;
        if (errors != 0)
            check(1'b0, $sformatf("no $error from RTL assertions or models (%0d seen)", errors));
        if (missed != 0 || excused_errors != 0)
            note($sformatf("MISS %0d listed misses, %0d RTL assertion errors inside them", missed, excused_errors));
        $display("%0d passed, %0d failed", passed, failed);
        unit_exit((failed != 0) ? 1 : 0);
    endfunction

    function automatic void abort(string why);
        check(1'b0, why);
        finish();
    endfunction

    // Read a hex file of fixed-width lines. A missing file, an empty file,
    // a line of the wrong width or a line that does not parse ends the run.
    function automatic void load_hex(string path, int digits, output line_t lines[$]);
        int fd, code, number;
        string text;
        line_t value;
        lines.delete();
        fd = $fopen(path, "r");
        if (fd == 0)
            abort($sformatf("open %s", path));
        number = 0;
        while ($fgets(text, fd) > 0) begin
            number++;
            while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"))
                text = text.substr(0, text.len() - 2);
            if (text.len() == 0)
                continue;
            if (text.len() != digits)
                abort($sformatf("%s:%0d has %0d digits, expected %0d", path, number, text.len(), digits));
            for (int i = 0; i < text.len(); i++)
                if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f")
                      || (text[i] >= "A" && text[i] <= "F")))
                    abort($sformatf("%s:%0d does not parse", path, number));
            code = $sscanf(text, "%h", value);
            if (code != 1)
                abort($sformatf("%s:%0d does not parse", path, number));
            lines.push_back(value);
        end
        $fclose(fd);
        if (lines.size() == 0)
            abort($sformatf("%s is empty", path));
    endfunction

    // Read regs.txt, one "AAAA DDDDDDDD" write per line.
    function automatic void load_regs(string path, output logic [15:0] address[$], output logic [31:0] data[$]);
        int fd, code, number;
        string text;
        logic [15:0] a;
        logic [31:0] d;
        address.delete();
        data.delete();
        fd = $fopen(path, "r");
        if (fd == 0)
            abort($sformatf("open %s", path));
        number = 0;
        while ($fgets(text, fd) > 0) begin
            number++;
            if (text.len() <= 1)
                continue;
            code = $sscanf(text, "%h %h", a, d);
            if (code != 2 || text.len() < 13)
                abort($sformatf("%s:%0d does not parse", path, number));
            address.push_back(a);
            data.push_back(d);
        end
        $fclose(fd);
        if (address.size() == 0)
            abort($sformatf("%s is empty", path));
    endfunction

    // last value written to one register, or the fallback
    function automatic logic [31:0] reg_value(input logic [15:0] address[$], input logic [31:0] data[$],
                                              input logic [15:0] which, input logic [31:0] fallback);
        logic [31:0] value = fallback;
        foreach (address[i])
            if (address[i] == which)
                value = data[i];
        return value;
    endfunction

    // split "a,b,c"
    function automatic void split_list(string text, output string items[$]);
        int start = 0;
        items.delete();
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                if (i > start)
                    items.push_back(text.substr(start, i - 1));
                start = i + 1;
            end
    endfunction

    function automatic int random_percent();
        return $urandom_range(99, 0);
    endfunction

endpackage
