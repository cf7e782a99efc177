"""Synchronizer marks carried by Yosys and nextpnr into the routed dump."""

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join("tests", "cases", "pnr", "synchronizer_top.sv")
RULES = ("name,from_clock,to_clock,net,sink,synchronizer,method,min_ns,max_ns,measure\n"
         "level,^pin a_clk$,^pin b_clk$,.,,sync_level\\.stage1,two-stage synchronizer,0,20.0,route\n")

# the flop mapping of the project synthesis, with synchronous resets in logic
SYNTH = ("read_slang {defines} rtl/common/sync_bits.sv {case} --top synchronizer_top; "
         "synth_ecp5 -top synchronizer_top -nowidelut -run :map_ffs; opt_clean; "
         "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r "
         "-cell $_DLATCH_?_ x; "
         "synth_ecp5 -top synchronizer_top -nowidelut -run map_ffs: -json {netlist}")


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    folders = {}
    for name, defines in (("direct", ""), ("through_logic", "-D THROUGH_LOGIC")):
        folder = tmp_path_factory.mktemp(name)
        netlist = folder / "netlist.json"
        print(f"synthesizing and routing {name}")
        subprocess.run(["yosys", "-q", "-p", SYNTH.format(defines=defines, case=CASE, netlist=netlist)],
                       cwd=ROOT, check=True, timeout=600)
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
                        "--sdf", str(folder / "routed.sdf"), "--threads", "1", "-q",
                        "--post-route", os.path.join(ROOT, "scripts", "nextpnr_net_delays.py")],
                       env={**os.environ, "ROUTED_DESIGN": str(folder / "routed_design.json")},
                       cwd=folder, check=True, timeout=600, capture_output=True)
        (folder / "rules.csv").write_text(RULES)
        folders[name] = folder
    return folders


def check(folder):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_crossings.py"),
                             folder / "routed_design.json", "--sdf", folder / "routed.sdf",
                             "--rules", folder / "rules.csv"], capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


def test_marks_reach_routed_dump(routed):
    cells = json.loads((routed["direct"] / "routed_design.json").read_text())["cells"]
    marked = [info["attrs"]["src"] for info in cells.values() if info["attrs"].get("synchronizer") == "true"]
    assert len(marked) == 2
    assert all(source.startswith("rtl/common/sync_bits.sv:") for source in marked)


def test_direct_level_passes(routed):
    result = check(routed["direct"])
    assert result.returncode == 0
    assert "1 paths into synchronizers, 0 of them through logic" in result.stdout


def test_level_through_logic_fails(routed):
    result = check(routed["through_logic"])
    assert result.returncode == 1
    assert "2 paths into synchronizers do not start at a flop of their clock" in result.stdout
    assert "sync_level.stage1" in result.stdout
