"""Pin plan kept from release 1.1"""

import hashlib
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
RECORD = ROOT / "tests" / "cases" / "pins_release_1_1.txt"


def pin_digests(pins_text, lpf_text):
    pin_lines = [line for line in lpf_text.splitlines() if line.startswith(("LOCATE", "IOBUF"))]
    return {
        "pins.csv": (hashlib.sha256(pins_text.encode()).hexdigest(), len(pins_text.splitlines())),
        "lpf-pin-lines": (hashlib.sha256("\n".join(pin_lines).encode()).hexdigest(), len(pin_lines)),
    }


def recorded():
    digests = {}
    for line in RECORD.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, digest, count = line.split()
        digests[name] = (digest, int(count))
    if set(digests) != {"pins.csv", "lpf-pin-lines"}:
        raise ValueError(f"{RECORD} does not hold both digests")
    return digests


def committed():
    pins = (ROOT / "constraints" / "pins.csv").read_text()
    lpf = (ROOT / "constraints" / "beamformer.lpf").read_text()
    return pins, lpf


def test_pins_match_release_1_1():
    pins, lpf = committed()
    assert pin_digests(pins, lpf) == recorded(), \
        "constraints/pins.csv or the LPF pin lines differ from release 1.1 (compare with commit 4232596)"


def test_moved_pin_is_caught():
    pins, lpf = committed()
    moved = pins.replace("ref_clk,AD1,", "ref_clk,AD2,", 1)
    assert moved != pins
    assert pin_digests(moved, lpf) != recorded()


def test_changed_lpf_pin_line_is_caught():
    pins, lpf = committed()
    lines = lpf.splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("IOBUF"))
    lines[index] = lines[index].replace("IO_TYPE=", "IO_TYPE=X", 1)
    assert pin_digests(pins, "\n".join(lines)) != recorded()


if __name__ == "__main__" and "--record" in sys.argv:
    for name, (digest, count) in pin_digests(*committed()).items():
        print(name, digest, count)
