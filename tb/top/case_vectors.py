#!/usr/bin/env python3
"""Vectors for the top-level testbench cases"""

import argparse
import copy
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import config as configs  # noqa: E402
from model import vectors  # noqa: E402


def offset_case():
    # An image large enough that the engine holds a buffer for longer than
    # the shortest event period, so events wait for a free buffer.
    config = copy.deepcopy(configs.get("reduced"))
    config["name"] = "offset"
    config["aperture_starts"] = [42, 45, 48, 51]
    config["image"].update({"cols": 64, "rows": 256, "x0": -32 * 41})
    config["speckle"] = {"x_mm": [-6.0, 6.0], "z_mm": [2.0, 30.0], "density_per_mm2": 10.0,
                         "sigma": 24.0}
    config["targets"] = [configs.target(0, 600, 800.0), configs.target(-328, 3000, 600.0)]
    return configs.with_events(config)


def small_image(name, cols, rows, events):
    # Images of one or two bursts, where an event boundary brings a read of
    # a burst close to the write of the same burst in the event before. The
    # image starts at the face, so the largest depth step, an F-number of
    # 0.25 and bright scatterers near the face keep its partials non-zero.
    config = copy.deepcopy(configs.get("reduced"))
    config["name"] = name
    config["aperture_starts"] = [60 + k for k in range(events)]
    config["image"].update({"cols": cols, "rows": rows, "x0": -(cols // 2) * 41, "dz": 63,
                            "fn4": 1, "sum_shift": 4})
    config["targets"] = [configs.target(0, 126, 1500.0), configs.target(-41, 63, 1200.0)]
    config["speckle"] = {"x_mm": [-1.0, 1.0], "z_mm": [0.05, 1.0], "density_per_mm2": 60.0,
                         "sigma": 200.0}
    return configs.with_events(config)


def depth_step(name, base, dz):
    # The same frame with another depth step. In curved mode the start table
    # does not depend on the depth step, so only IMG_DZ differs in regs.txt.
    if base not in configs.CONFIGS:
        raise SystemExit(f"case_vectors: {name} needs the model configuration {base!r}")
    config = configs.get(base)
    if config["image"]["dz"] == dz:
        raise SystemExit(f"case_vectors: {base} already has a depth step of {dz}")
    config["name"] = name
    config["image"] = dict(config["image"], dz=dz)
    return config


CUSTOM = {
    "offset": offset_case,
    "small16": lambda: small_image("small16", 8, 2, 3),
    "small24": lambda: small_image("small24", 8, 3, 3),
    "curved_depth": lambda: depth_step("curved_depth", "curved_reduced", 20),
}


def build(name):
    # NAME_offM disables the channels of the front ends in the hexadecimal mask M
    match = re.fullmatch(r"(.+)_off([0-9a-f])", name)
    base, mask = (match.group(1), match.group(2)) if match else (name, "")
    if base in CUSTOM:
        config = CUSTOM[base]()
    elif base in configs.CONFIGS:
        config = configs.get(base)
    else:
        raise SystemExit(f"case_vectors: unknown configuration {base!r}")
    if mask:
        disabled = 0
        for front_end in range(4):
            if (int(mask, 16) >> front_end) & 1:
                disabled |= 0xFF << (8 * front_end)
        config["conditioning"]["channel_enable"] = 0xFFFFFFFF & ~disabled
    config["name"] = name
    return config


def main(argv=None):
    parser = argparse.ArgumentParser(prog="case_vectors.py")
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    print(f"case_vectors: writing {args.config} into {args.out}")
    vectors.write_vectors(build(args.config), args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
