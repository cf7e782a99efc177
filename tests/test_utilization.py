"""Full-width check of the synthesis statistics."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_utilization.py")
SAMPLE = os.path.join(ROOT, "tests", "cases", "synth_stat_sample.txt")


def run_on(path):
    return subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)


def test_sample_passes():
    assert run_on(SAMPLE).returncode == 0


def test_missing_multiplier_fails(tmp_path):
    text = open(SAMPLE).read().replace("114   MULT18X18D", "113   MULT18X18D")
    bad = tmp_path / "stat.txt"
    bad.write_text(text)
    result = run_on(bad)
    assert result.returncode == 1
    assert "MULT18X18D" in result.stdout and "FAIL" in result.stdout


def test_missing_section_fails(tmp_path):
    bad = tmp_path / "stat.txt"
    bad.write_text("nothing here\n")
    assert run_on(bad).returncode == 2
