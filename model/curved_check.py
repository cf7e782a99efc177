"""Curved delays against exact geometry"""

import argparse
import math
import sys
import time

import numpy as np

from model import config as configs
from model import delay
from model.geometry import column_positions


def exact_paths(image, event, probe):
    """Floating-point T + R (rows, cols, lanes) from the positions on the arc."""
    rho, dz, zv = image["rho"], image["dz"], event["zv"]
    step = probe["grid_step"]
    angle = column_positions(image) * step
    radius = rho + dz * np.arange(image["rows"], dtype=np.float64)
    pixel_x = radius[:, None] * np.sin(angle)[None, :]
    pixel_z = radius[:, None] * np.cos(angle)[None, :] - rho

    element = np.asarray(event["xe"], dtype=np.float64) * step
    element_x = rho * np.sin(element)
    element_z = rho * np.cos(element) - rho
    source_x = (rho - zv) * math.sin(event["xv"] * step)
    source_z = (rho - zv) * math.cos(event["xv"] * step) - rho

    transmit = np.hypot(pixel_x - source_x, pixel_z - source_z) - zv
    receive = np.hypot(pixel_x[:, :, None] - element_x[None, None, :],
                       pixel_z[:, :, None] - element_z[None, None, :])
    return transmit[:, :, None] + receive


def rounding_bound(image, event, probe):
    """Largest |sqrt(D) - sqrt(D exact)| of receive plus transmit, in u.

    The table, B and Bv are rounded, so D differs from the exact square by at
    most the start error plus r times the step error. Both roots are at least
    r DZ (and Dv at least (r DZ + ZV)^2), which turns the step error into a
    bound that does not grow with the row.
    """
    rho, dz, zv = image["rho"], image["dz"], event["zv"]
    rho_v = rho - zv
    versine = 2 * math.sin(probe["grid_step"] / 2) ** 2

    # Receive: D0 within 1/2, B within DZ 31/512 + 1/2 of DZ 2 RHO (1 - cos d)
    start_square = 2 * rho * rho * versine
    receive = (0.5 / (math.sqrt(start_square - 0.5) + math.sqrt(start_square))
               + (dz * 31 / 512 + 0.5) / (2 * dz))

    # Transmit: Dv_0 within 1/2 + RHO_V / 512, Bv within 1/2 + DZ RHO_V / 65536
    start_error = 0.5 + rho_v / 512
    start_square_v = zv * zv + rho_v * 2 * rho * versine
    transmit = (start_error / (math.sqrt(max(start_square_v - start_error, 0.0))
                               + math.sqrt(start_square_v))
                + (0.5 + dz * rho_v / 65536) / (2 * dz))
    return receive + transmit


def check(config):
    image, probe = config["image"], config["probe"]
    enable = config["conditioning"]["channel_enable"]
    found = {"name": config["name"], "low": math.inf, "high": -math.inf, "weighted": 0,
             "receive_delta": 0, "transmit_delta": 0, "slack": 0.0, "passed": True,
             "unweighted": []}

    for k, event in enumerate(config["events"]):
        transmit, receive, offset = delay.distances_by_row(image, event)
        path = transmit[:, :, None] + receive
        weight = delay.weights_by_row(image, path, offset, enable).astype(bool)
        error = exact_paths(image, event, probe) - path
        chosen = error[weight]

        # Record the error range and the largest row growth
        if chosen.size:
            bound = rounding_bound(image, event, probe)
            found["low"] = min(found["low"], float(chosen.min()))
            found["high"] = max(found["high"], float(chosen.max()))
            found["weighted"] += int(chosen.size)
            outside = (chosen <= -bound) | (chosen >= 2 + bound)
            found["passed"] &= not outside.any()
            found["slack"] = max(found["slack"], bound)
        else:
            found["unweighted"].append(k)
        if image["rows"] > 1:
            found["receive_delta"] = max(found["receive_delta"], int(np.diff(receive, axis=0).max()))
            found["transmit_delta"] = max(found["transmit_delta"], int(np.diff(transmit, axis=0).max()))

    # Fail a configuration that leaves nothing to compare
    found["passed"] &= found["weighted"] > 0
    found["largest_samples"] = max(abs(found["low"]), abs(found["high"])) / 32
    found["bound_samples"] = (2 + found["slack"]) / 32
    return found


def summary(found):
    return (f"{found['name']}: exact - S from {found['low']:.4f} to {found['high']:.4f} u over "
            f"{found['weighted']} weighted lanes, largest {found['largest_samples']:.4f} sample "
            f"(bound {found['bound_samples']:.4f}), largest delta {found['receive_delta']} receive, "
            f"{found['transmit_delta']} transmit"
            + (", no weighted lane in event " + ", ".join(str(k) for k in found["unweighted"])
               if found["unweighted"] else "")
            + f": {'pass' if found['passed'] else 'FAIL'}")


def curved_names():
    return [name for name, make in configs.CONFIGS.items() if make()["image"].get("geometry") == "curved"]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.curved_check")
    parser.add_argument("--config", action="append", choices=sorted(configs.CONFIGS))
    args = parser.parse_args(argv)

    failed = 0
    for name in args.config or curved_names():
        started = time.time()
        found = check(configs.get(name))
        print(f"{summary(found)} ({time.time() - started:.1f} s)", flush=True)
        failed += not found["passed"]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
