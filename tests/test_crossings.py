"""Crossing search and rule check on a hand-made routed dump."""

import copy
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_crossings.py")
HEADER = "name,from_clock,to_clock,net,sink,synchronizer,method,min_ns,max_ns,measure\n"


def cell(kind, ports, params=None, source="", synchronizer=False):
    attrs = {"src": source} if source else {}
    if synchronizer:
        attrs["synchronizer"] = "true"
    return {"type": kind, "bel": "X1/Y1/SLICEA", "ports": ports, "params": params or {}, "attrs": attrs}


def routed_dump():
    # Two PLL outputs on global buffers, a direct crossing, one through a LUT and one inside a block RAM
    cells = {
        "pll": cell("EHXPLLL", {"CLKOP": ["out", "fast"], "CLKOS": ["out", "slow"]}),
        "gbuf_fast": cell("DCCA", {"CLKI": ["in", "fast"], "CLKO": ["out", "fast_global"]}),
        "gbuf_slow": cell("DCCA", {"CLKI": ["in", "slow"], "CLKO": ["out", "slow_global"]}),
        "toggle_ff": cell("TRELLIS_FF", {"CLK": ["in", "fast_global"], "M": ["in", "toggle_next"],
                                         "Q": ["out", "toggle"]}, source="toggle.sv:7.5"),
        "invert": cell("TRELLIS_COMB", {"A": ["in", "toggle"], "F": ["out", "toggle_next"]}, {"MODE": "LOGIC"}),
        "sync_ff": cell("TRELLIS_FF", {"CLK": ["in", "slow_global"], "M": ["in", "toggle"], "Q": ["out", "synced"]},
                        source="sync_bits.sv:17.5", synchronizer=True),
        "level_ff": cell("TRELLIS_FF", {"CLK": ["in", "fast_global"], "M": ["in", "synced"], "Q": ["out", "level"]},
                         source="sync_bits.sv:17.5", synchronizer=True),
        "gate": cell("TRELLIS_COMB", {"A": ["in", "level"], "B": ["in", "synced"], "F": ["out", "gated"]},
                     {"MODE": "LOGIC"}),
        "sample_ff": cell("TRELLIS_FF", {"CLK": ["in", "slow_global"], "DI": ["in", "gated"], "Q": ["out", "sample"]},
                          source="held.sv:9.5"),
        "ram": cell("DP16KD", {"CLKA": ["in", "fast_global"], "CLKB": ["in", "slow_global"],
                               "DIA0": ["in", "level"], "DOB0": ["out", "ram_out"]},
                    {"DATA_WIDTH_A": "00000000000000000000000000010010", "WEBMUX": "INV"}),
    }
    nets = {
        "fast": {"driver": ["pll", "CLKOP"], "users": [["gbuf_fast", "CLKI", 150.0]]},
        "slow": {"driver": ["pll", "CLKOS"], "users": [["gbuf_slow", "CLKI", 150.0]]},
        "fast_global": {"driver": ["gbuf_fast", "CLKO"], "users": [["toggle_ff", "CLK", 100.0],
                                                                   ["level_ff", "CLK", 100.0],
                                                                   ["ram", "CLKA", 100.0]]},
        "slow_global": {"driver": ["gbuf_slow", "CLKO"], "users": [["sync_ff", "CLK", 300.0],
                                                                   ["sample_ff", "CLK", 300.0],
                                                                   ["ram", "CLKB", 300.0]]},
        "toggle": {"driver": ["toggle_ff", "Q"], "users": [["invert", "A", 200.0], ["sync_ff", "M", 1500.0]]},
        "toggle_next": {"driver": ["invert", "F"], "users": [["toggle_ff", "M", 100.0]]},
        "synced": {"driver": ["sync_ff", "Q"], "users": [["level_ff", "M", 2500.0], ["gate", "B", 100.0]]},
        "level": {"driver": ["level_ff", "Q"], "users": [["gate", "A", 700.0], ["ram", "DIA0", 400.0]]},
        "gated": {"driver": ["gate", "F"], "users": [["sample_ff", "DI", 300.0]]},
        "ram_out": {"driver": ["ram", "DOB0"], "users": []},
    }
    return {"format": "routed-design-1", "delay_unit": "ps", "cells": cells, "nets": nets, "aliases": {}}


SDF = """(DELAYFILE
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE gate)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (200:220:250) (200:220:250))
        (IOPATH B F (200:220:250) (200:220:250))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE invert)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (200:220:250) (200:220:250))
      )
    )
  )
)
"""

RULES = (
    "toggle,CLKOP$,CLKOS$,.,,^synced$,two-stage synchronizer,1.0,2.0,route\n"
    "synced level,CLKOS$,CLKOP$,.,,^level$,two-stage synchronizer,2.0,3.0,route\n"
    "level through logic,CLKOP$,CLKOS$,^level$,held\\.sv,,held level,0,2.0,route\n"
    "block RAM,CLKOP$,CLKOS$,^ram$,,,toggle handshake,0,0,array\n"
)


def renamed(dump):
    """The same netlist with every cell and net renamed, as a new synthesis can do.

    Only the outputs of the synchronizer flops keep their RTL names, as aliases,
    and the block RAM keeps the name of its memory.
    """
    cell_names = {name: name if name == "ram" else f"cell_{index}" for index, name in enumerate(dump["cells"])}
    net_names = {name: f"net_{index}" for index, name in enumerate(dump["nets"])}
    for info in dump["cells"].values():
        for _, net in info["ports"].values():
            net_names.setdefault(net, f"net_{len(net_names)}")
    cells = {}
    for name, info in dump["cells"].items():
        info = copy.deepcopy(info)
        info["ports"] = {port: [direction, net_names[net]] for port, (direction, net) in info["ports"].items()}
        cells[cell_names[name]] = info
    nets = {}
    for name, net in dump["nets"].items():
        driver = [cell_names[net["driver"][0]], net["driver"][1]] if net["driver"] else None
        users = [[cell_names[user], port, delay] for user, port, delay in net["users"]]
        nets[net_names[name]] = {"driver": driver, "users": users}
    aliases = {name: net_names[name] for name in ("synced", "level")}
    return {**dump, "cells": cells, "nets": nets, "aliases": aliases}, cell_names


def run_check(tmp_path, rules, dump=None, sdf=True, cell_names=None):
    design_path = tmp_path / "routed_design.json"
    design_path.write_text(json.dumps(dump if dump is not None else routed_dump()))
    rules_path = tmp_path / "rules.csv"
    rules_path.write_text(HEADER + rules)
    command = [sys.executable, SCRIPT, str(design_path), "--rules", str(rules_path)]
    if sdf:
        sdf_path = tmp_path / "routed.sdf"
        text = SDF
        for old, new in (cell_names or {}).items():
            text = text.replace(f"(INSTANCE {old})", f"(INSTANCE {new})")
        sdf_path.write_text(text)
        command += ["--sdf", str(sdf_path)]
    return subprocess.run(command, capture_output=True, text=True)


def test_every_crossing_listed(tmp_path):
    result = run_check(tmp_path, RULES)
    print(result.stdout)
    assert result.returncode == 0
    assert "4 register-to-register paths" in result.stdout


def test_path_through_logic_adds_cell_delay(tmp_path):
    # level: 700 ps route, 250 ps LUT, 300 ps route = 1.25 ns
    result = run_check(tmp_path, RULES.replace("held level,0,2.0", "held level,1.3,2.0"))
    assert result.returncode == 1
    assert "1.25" in result.stdout


def test_unlisted_crossing_fails(tmp_path):
    rules = "".join(line for line in RULES.splitlines(keepends=True) if not line.startswith("level"))
    result = run_check(tmp_path, rules)
    assert result.returncode == 1
    assert "covered by no rule" in result.stdout
    assert "level (register, 1 sinks through logic" in result.stdout


def test_unlisted_block_ram_fails(tmp_path):
    rules = "".join(line for line in RULES.splitlines(keepends=True) if not line.startswith("block"))
    result = run_check(tmp_path, rules)
    assert result.returncode == 1
    assert "ram (array" in result.stdout


def wide_ram_dump(width):
    # a RAM whose one read reset drives both RST pins, as nextpnr lowers a PDPW16KD
    dump = routed_dump()
    dump["cells"]["wide_ram"] = cell("DP16KD", {"CLKA": ["in", "fast_global"], "CLKB": ["in", "slow_global"],
                                                "DIA0": ["in", "level"], "RSTA": ["in", "sample"],
                                                "RSTB": ["in", "sample"], "DOB0": ["out", "wide_out"]},
                                     {"DATA_WIDTH_A": width, "DATA_WIDTH_B": width})
    dump["nets"]["fast_global"]["users"].append(["wide_ram", "CLKA", 100.0])
    dump["nets"]["slow_global"]["users"].append(["wide_ram", "CLKB", 300.0])
    dump["nets"]["level"]["users"].append(["wide_ram", "DIA0", 400.0])
    dump["nets"]["sample"] = {"driver": ["sample_ff", "Q"], "users": [["wide_ram", "RSTA", 200.0],
                                                                      ["wide_ram", "RSTB", 200.0]]}
    dump["nets"]["wide_out"] = {"driver": ["wide_ram", "DOB0"], "users": []}
    return dump


def test_wide_ram_reset_on_read_clock(tmp_path):
    rules = RULES + "wide block RAM,CLKOP$,CLKOS$,^wide_ram$,,,toggle handshake,0,0,array\n"
    result = run_check(tmp_path, rules, dump=wide_ram_dump("00000000000000000000000000100100"))
    print(result.stdout)
    assert result.returncode == 0


def test_narrow_ram_reset_a_on_write_clock(tmp_path):
    rules = RULES + "wide block RAM,CLKOP$,CLKOS$,^wide_ram$,,,toggle handshake,0,0,array\n"
    result = run_check(tmp_path, rules, dump=wide_ram_dump("00000000000000000000000000010010"))
    assert result.returncode == 1
    assert "covered by no rule" in result.stdout


def test_bound_missed(tmp_path):
    result = run_check(tmp_path, RULES.replace("1.0,2.0,route", "0,1.0,route"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_skewed_measure(tmp_path):
    # 250 ps launch clock + 1500 ps route - 450 ps capture clock = 1.30 ns
    rules = RULES.replace("1.0,2.0,route", "1.29,1.31,skewed")
    assert run_check(tmp_path, rules).returncode == 0
    assert run_check(tmp_path, RULES.replace("1.0,2.0,route", "1.31,2.0,skewed")).returncode == 1


def test_logic_delay_unknown_without_sdf(tmp_path):
    result = run_check(tmp_path, RULES, sdf=False)
    assert result.returncode == 1
    assert "delay unknown" in result.stdout


def test_rule_without_crossing_fails(tmp_path):
    result = run_check(tmp_path, RULES + "missing,CLKOP$,CLKOS$,^no_such_net$,,,none,0,1,route\n")
    assert result.returncode == 1
    assert "no crossing matched" in result.stdout


def test_rule_without_method_is_refused(tmp_path):
    result = run_check(tmp_path, RULES + "bare,CLKOP$,CLKOS$,^toggle$,,,,0,1,route\n")
    assert result.returncode == 2


def test_synchronizer_through_logic_fails(tmp_path):
    # The held level goes into a flop marked as a synchronizer, through the LUT gate
    dump = routed_dump()
    dump["cells"]["sample_ff"]["attrs"]["synchronizer"] = "true"
    rules = RULES.replace("^level$,held\\.sv,,held level", ".,,^sample$,two-stage synchronizer")
    result = run_check(tmp_path, rules, dump=dump)
    print(result.stdout)
    assert result.returncode == 1
    assert "1 paths into synchronizers do not start at a flop of their clock" in result.stdout
    assert "level_ff.Q -> sample_ff.DI through gate" in result.stdout
    assert "level through logic                     1" in result.stdout


def test_asynchronous_reset_of_synchronizer_may_pass_logic(tmp_path):
    # A reset synchronizer takes its sources through logic on its asynchronous reset, never on a sampled pin
    dump = routed_dump()
    sample = dump["cells"]["sample_ff"]
    sample["attrs"]["synchronizer"] = "true"
    sample["ports"]["LSR"] = sample["ports"].pop("DI")
    sample["params"]["SRMODE"] = "ASYNC"
    dump["nets"]["gated"]["users"] = [["sample_ff", "LSR", 300.0]]
    rules = RULES.replace("^level$,held\\.sv,,held level", ".,,^sample$,reset_sync asynchronous assertion")
    assert run_check(tmp_path, rules, dump=dump).returncode == 0
    sample["params"]["SRMODE"] = "LSR_OVER_CE"
    result = run_check(tmp_path, rules, dump=dump)
    assert result.returncode == 1
    assert "level_ff.Q -> sample_ff.LSR through gate" in result.stdout


def test_renamed_netlist_passes(tmp_path):
    dump, cell_names = renamed(routed_dump())
    result = run_check(tmp_path, RULES, dump=dump, cell_names=cell_names)
    print(result.stdout)
    assert result.returncode == 0
    assert "4 register-to-register paths" in result.stdout


def test_renamed_netlist_breaks_rules_on_cell_names(tmp_path):
    # The held level named by its capturing cell instead of its source is lost when the cells are renamed
    rules = RULES.replace("^level$,held\\.sv,", "^level$,sample_ff,")
    assert run_check(tmp_path, rules).returncode == 0
    dump, cell_names = renamed(routed_dump())
    result = run_check(tmp_path, rules, dump=dump, cell_names=cell_names)
    assert result.returncode == 1
    assert "no crossing matched" in result.stdout


def test_lost_synchronizer_attribute_fails(tmp_path):
    dump = routed_dump()
    for info in dump["cells"].values():
        info["attrs"].pop("synchronizer", None)
    result = run_check(tmp_path, RULES, dump=dump)
    assert result.returncode == 1
    assert "no crossing matched" in result.stdout
    assert "covered by no rule" in result.stdout


def test_dump_without_attributes_fails(tmp_path):
    dump = routed_dump()
    for info in dump["cells"].values():
        del info["attrs"]
    result = run_check(tmp_path, RULES, dump=dump)
    assert result.returncode == 2
    assert "no cell attributes" in result.stdout


def test_failed_dump_fails(tmp_path):
    dump = {"format": "routed-design-1", "error": "Traceback: something broke"}
    result = run_check(tmp_path, RULES, dump=dump)
    assert result.returncode == 2
    assert "something broke" in result.stdout


def test_missing_dump_fails(tmp_path):
    rules_path = tmp_path / "rules.csv"
    rules_path.write_text(HEADER + RULES)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.json"), "--rules", str(rules_path)],
                            capture_output=True, text=True)
    assert result.returncode == 2


def filled_dump(toggle_ps, buffer_ps):
    # Filled toggle into sync_filled, two of its fields into the engine sample
    cells = {
        "pll_a": cell("EHXPLLL", {"CLKOP": ["out", "cond_clk"]}),
        "pll_b": cell("EHXPLLL", {"CLKOP": ["out", "engine_clk"]}),
        "gbuf_cond": cell("DCCA", {"CLKI": ["in", "cond_clk"], "CLKO": ["out", "cond_global"]}),
        "gbuf_engine": cell("DCCA", {"CLKI": ["in", "engine_clk"], "CLKO": ["out", "engine_global"]}),
        "toggle_ff": cell("TRELLIS_FF", {"CLK": ["in", "cond_global"], "Q": ["out", "frontend.filled_toggle"]}),
        "buffer_ff": cell("TRELLIS_FF", {"CLK": ["in", "cond_global"], "Q": ["out", "frontend.filled_buffer"]}),
        "index_ff": cell("TRELLIS_FF", {"CLK": ["in", "cond_global"], "Q": ["out", "frontend.filled_index[0]"]}),
        "stage1_ff": cell("TRELLIS_FF", {"CLK": ["in", "engine_global"], "M": ["in", "frontend.filled_toggle"],
                                         "Q": ["out", "engine.control.sync_filled.stage1"]}, synchronizer=True),
        "to_ff": cell("TRELLIS_FF", {"CLK": ["in", "engine_global"], "M": ["in", "frontend.filled_buffer"],
                                     "Q": ["out", "engine.control.filled_fields[25]"]}),
        "index_sample_ff": cell("TRELLIS_FF", {"CLK": ["in", "engine_global"], "M": ["in", "frontend.filled_index[0]"],
                                               "Q": ["out", "engine.control.filled_fields[10]"]}),
    }
    nets = {
        "cond_clk": {"driver": ["pll_a", "CLKOP"], "users": [["gbuf_cond", "CLKI", 150.0]]},
        "engine_clk": {"driver": ["pll_b", "CLKOP"], "users": [["gbuf_engine", "CLKI", 150.0]]},
        "cond_global": {"driver": ["gbuf_cond", "CLKO"], "users": [["toggle_ff", "CLK", 100.0],
                                                                   ["buffer_ff", "CLK", 100.0],
                                                                   ["index_ff", "CLK", 100.0]]},
        "engine_global": {"driver": ["gbuf_engine", "CLKO"], "users": [["stage1_ff", "CLK", 300.0],
                                                                       ["to_ff", "CLK", 300.0],
                                                                       ["index_sample_ff", "CLK", 300.0]]},
        "frontend.filled_toggle": {"driver": ["toggle_ff", "Q"], "users": [["stage1_ff", "M", toggle_ps]]},
        "frontend.filled_buffer": {"driver": ["buffer_ff", "Q"], "users": [["to_ff", "M", buffer_ps]]},
        "frontend.filled_index[0]": {"driver": ["index_ff", "Q"], "users": [["index_sample_ff", "M", 3000.0]]},
    }
    return {"format": "routed-design-1", "delay_unit": "ps", "cells": cells, "nets": nets, "aliases": {}}


def project_rows(*names):
    # Read the rows at test time so that the bounds checked are the project's own
    with open(os.path.join(ROOT, "constraints", "crossings.csv")) as handle:
        rows = [line for line in handle if line.split(",", 1)[0] in names]
    assert len(rows) == len(names)
    return "".join(rows)


def rule_result(stdout, name):
    return next(line for line in stdout.splitlines() if line.startswith(name + " ")).rsplit("  ", 1)[-1]


def test_late_filled_field_fails(tmp_path):
    # A toggle routed in 1 ns is caught at once, so a buffer field still in flight after 13 ns is queued old
    rules = project_rows("filled toggle", "filled fields")
    result = run_check(tmp_path, rules, dump=filled_dump(1000.0, 13000.0), sdf=False)
    print(result.stdout)
    assert rule_result(result.stdout, "filled toggle") == "pass"
    assert rule_result(result.stdout, "filled fields") == "FAIL"
    assert result.returncode == 1


def test_filled_fields_within_lead_pass(tmp_path):
    rules = project_rows("filled toggle", "filled fields")
    result = run_check(tmp_path, rules, dump=filled_dump(10000.0, 10000.0), sdf=False)
    print(result.stdout)
    assert rule_result(result.stdout, "filled fields") == "pass"
    assert result.returncode == 0


def test_project_rules_read():
    result = subprocess.run([sys.executable, "-c", f"import sys; sys.path.insert(0, {os.path.join(ROOT, 'scripts')!r}); "
                             "import check_crossings; print(len(check_crossings.load_rules("
                             f"{os.path.join(ROOT, 'constraints', 'crossings.csv')!r})))"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert int(result.stdout) >= 30
