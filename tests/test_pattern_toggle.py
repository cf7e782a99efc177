# Pattern toggle placement script

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "pattern_toggle.py"
DESIGN = ROOT / "tests" / "cases" / "pattern_toggle_pair.v"


def place(tmp_path, verilog):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    netlist = tmp_path / "pair.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {verilog}; synth_ecp5 -top t -json {netlist}"],
                   check=True, cwd=tmp_path)
    return subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--json", str(netlist),
                           "--lpf-allow-unconstrained", "--pre-route", str(SCRIPT)],
                          capture_output=True, text=True, cwd=tmp_path)


def test_places_both_toggles_beside_their_samplers(tmp_path):
    result = place(tmp_path, DESIGN)
    print(result.stdout[-2000:])
    assert result.returncode == 0
    moves = [line for line in result.stdout.splitlines() if line.startswith("pattern toggle:")]
    assert len(moves) == 2
    for line in moves:
        assert "moved from" in line or "kept at" in line
        distance = re.search(r"(\d+) tiles from its sampler", line)
        assert distance and int(distance.group(1)) <= 12


def test_fails_on_a_missing_toggle(tmp_path):
    single = tmp_path / "single.v"
    single.write_text(DESIGN.read_text().replace("phase u1(.a(a), .b(c), .y(y1));", "assign y1 = c;"))
    result = place(tmp_path, single)
    assert result.returncode != 0
    assert "found 1 toggle flops, expected 2" in result.stdout + result.stderr
