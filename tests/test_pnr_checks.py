"""Post-route checks on small designs placed and routed by nextpnr-ecp5."""

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "pnr")
SCRIPTS = os.path.join(ROOT, "scripts")

RUNS = {
    "counter": ("counter.v", "counter.lpf"),
    "counter_fast": ("counter.v", "counter_fast.lpf"),
    "hold_launch": ("hold_launch.v", "hold_launch.lpf"),
    "hold_capture": ("hold_launch.v", "hold_launch.lpf", "LATE_CAPTURE"),
    "crossing_small": ("crossing_small.v", "crossing_small.lpf"),
    "crossing_through_logic": ("crossing_small.v", "crossing_small.lpf", "LEVEL_THROUGH_LOGIC"),
}


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    base = tmp_path_factory.mktemp("pnr")
    folders = {}
    for name, (design, lpf, *defines) in RUNS.items():
        folder = base / name
        print(f"routing {name}")
        result = subprocess.run([os.path.join(CASES, "run_case.sh"), design, lpf, str(folder), *defines],
                                capture_output=True, text=True, timeout=600)
        assert result.returncode == 0, result.stdout + result.stderr
        assert (folder / "routed_design.json").exists(), f"{name}: no routed dump"
        folders[name] = folder
    return folders


def script(name, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, name), *map(str, arguments)],
                            capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


def timing(folder, log=None):
    return script("check_timing.py", log or folder / "nextpnr.log", "--report", folder / "report.json",
                  "--design", folder / "routed_design.json")


def test_timing_met(routed):
    result = timing(routed["counter"])
    assert result.returncode == 0
    assert "0 failed" in result.stdout


def test_timing_missed_clock(routed):
    result = timing(routed["counter_fast"])
    assert result.returncode == 1
    assert "900.09" in result.stdout and "FAIL" in result.stdout


def test_timing_truncated_log(routed, tmp_path):
    text = (routed["counter"] / "nextpnr.log").read_text()
    cut = tmp_path / "cut.log"
    cut.write_text(text[: text.rindex("Info: Max frequency for clock")])
    result = timing(routed["counter"], cut)
    assert result.returncode == 1
    assert "cut off" in result.stdout and "no Max frequency line after routing" in result.stdout


def test_timing_missing_log(routed, tmp_path):
    assert timing(routed["counter"], tmp_path / "absent.log").returncode == 2


def test_timing_unparsed_line(routed, tmp_path):
    text = (routed["counter"] / "nextpnr.log").read_text()
    odd = tmp_path / "odd.log"
    odd.write_text(text.replace("Info: Max frequency for clock", "Info: Max frequency for clock (odd)", 1))
    result = timing(routed["counter"], odd)
    assert result.returncode == 1
    assert "not parsed" in result.stdout


def test_timing_hold_violation(routed):
    # The launch clock comes through eight LUTs, and nextpnr reports hold violations into the direct clock
    result = timing(routed["hold_launch"])
    assert result.returncode == 1
    assert "Hold/min time violations" in result.stdout


def test_late_capture_clock_is_an_unlisted_crossing(routed, tmp_path):
    # nextpnr 0.11.1 prints no hold violation here, so the crossing check must catch the fabric clock
    assert timing(routed["hold_capture"]).returncode == 0
    rules = tmp_path / "rules.csv"
    rules.write_text("name,from_clock,to_clock,net,sink,synchronizer,method,min_ns,max_ns,measure\n")
    folder = routed["hold_capture"]
    result = script("check_crossings.py", folder / "routed_design.json", "--sdf", folder / "routed.sdf",
                    "--rules", rules)
    assert result.returncode == 1
    assert "pin clk -> fabric" in result.stdout


def test_crossings_all_listed(routed):
    folder = routed["crossing_small"]
    result = script("check_crossings.py", folder / "routed_design.json", "--sdf", folder / "routed.sdf",
                    "--rules", os.path.join(CASES, "crossing_small.csv"))
    assert result.returncode == 0
    assert "7 register-to-register paths" in result.stdout


def test_crossing_rule_removed(routed, tmp_path):
    folder = routed["crossing_small"]
    rules = tmp_path / "rules.csv"
    lines = open(os.path.join(CASES, "crossing_small.csv")).read().splitlines(keepends=True)
    rules.write_text("".join(line for line in lines if not line.startswith("gated sample")))
    result = script("check_crossings.py", folder / "routed_design.json", "--sdf", folder / "routed.sdf",
                    "--rules", rules)
    assert result.returncode == 1
    assert "count_fast[3] (register, 1 sinks through logic" in result.stdout


def test_synchronizer_through_logic(routed):
    # A LUT ahead of the first synchronizer flop fails, though every rule is met
    folder = routed["crossing_through_logic"]
    result = script("check_crossings.py", folder / "routed_design.json", "--sdf", folder / "routed.sdf",
                    "--rules", os.path.join(CASES, "crossing_small.csv"))
    assert result.returncode == 1
    assert "paths into synchronizers do not start at a flop of their clock" in result.stdout
    assert "level_sync" in result.stdout


def test_skews(routed):
    folder = routed["crossing_small"]
    result = script("skew_report.py", folder / "routed_design.json", "--sdf", folder / "routed.sdf",
                    "--pulsers", r"pulser\[\d\]$", "--pulser-count", 2, "--dividers", 1)
    assert result.returncode == 0
    assert "two tree(s)" in result.stdout


def test_skews_missing_outputs(routed):
    folder = routed["crossing_small"]
    result = script("skew_report.py", folder / "routed_design.json", "--sdf", folder / "routed.sdf",
                    "--dividers", 1)
    assert result.returncode == 1
    assert "0 pulser outputs timed, 64 expected" in result.stdout
