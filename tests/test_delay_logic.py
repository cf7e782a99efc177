"""Check of the delay generation logic against release 1.1"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_delay_logic.py")
SAMPLE = os.path.join(ROOT, "tests", "cases", "delay_logic_sample.txt")
BASELINE = os.path.join(ROOT, "tests", "cases", "delay_logic_release_1_1.txt")


def run_on(report):
    return subprocess.run([sys.executable, SCRIPT, str(report), BASELINE],
                          capture_output=True, text=True)


def test_sample_passes():
    result = run_on(SAMPLE)
    assert result.returncode == 0, result.stdout + result.stderr


def test_growth_past_a_tenth_fails(tmp_path):
    lines = []
    for line in open(SAMPLE):
        fields = line.split()
        if fields and fields[0] == "delay_generator":
            # 32 x 730 is above 1.1 x 21,020 with the other rows of the sample
            line = line.replace(" 502 ", " 730 ")
        lines.append(line)
    bad = tmp_path / "modules.txt"
    bad.write_text("".join(lines))
    result = run_on(bad)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_missing_start_unit_fails(tmp_path):
    bad = tmp_path / "modules.txt"
    bad.write_text("".join(line for line in open(SAMPLE) if not line.startswith("start_unit")))
    assert run_on(bad).returncode == 2


def test_unparsed_line_fails(tmp_path):
    bad = tmp_path / "modules.txt"
    bad.write_text(open(SAMPLE).read() + "engine_control 1 2 3\n")
    assert run_on(bad).returncode == 2
