# Bridge clock input route: the pre-route script binds and locks the route
# of least delay from the bridge clock pad to its global buffer.

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "bridge_clock_route.py"
CASES = ROOT / "tests" / "cases"


def run(tmp_path, verilog, pre_route, lpf=True):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    netlist = tmp_path / "pad.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {verilog}; synth_ecp5 -top t -json {netlist}"],
                   check=True, cwd=tmp_path)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
               "--lpf-allow-unconstrained", "--post-route", str(CASES / "bridge_clock_delay.py")]
    if lpf:
        command += ["--lpf", str(CASES / "bridge_clock_pad.lpf")]
    for script in pre_route:
        command += ["--pre-route", str(script)]
    return subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)


def test_locks_the_least_delay_route(tmp_path):
    result = run(tmp_path, CASES / "bridge_clock_pad.v", [CASES / "bridge_clock_buffer.py", SCRIPT])
    print(result.stdout[-2000:])
    assert result.returncode == 0
    locked = re.search(r"bridge clock route: (\d+) pips from X69/Y0/PIOA to X67/Y0/TDCC1, (\d+) ps, locked",
                       result.stdout)
    routed = re.search(r"routed delay (\d+) ps", result.stdout)
    assert locked and routed
    # the router kept the locked route
    assert int(routed.group(1)) == int(locked.group(2))
    assert int(locked.group(2)) <= 600


def test_fails_on_a_buffer_out_of_reach(tmp_path):
    # the packer's own buffer site for the small design needs more than 600 ps
    result = run(tmp_path, CASES / "bridge_clock_pad.v", [SCRIPT])
    print(result.stdout[-2000:])
    assert result.returncode != 0
    assert "bridge clock route: error: no route from X69/Y0/PIOA" in result.stdout


def test_fails_without_the_pad(tmp_path):
    verilog = tmp_path / "other.v"
    verilog.write_text("module t(input clk, input d, output reg q); always @(posedge clk) q <= d; endmodule\n")
    result = run(tmp_path, verilog, [SCRIPT], lpf=False)
    print(result.stdout[-2000:])
    assert result.returncode != 0
    assert "bridge clock route: error: found 0 pads of bridge_clk" in result.stdout
