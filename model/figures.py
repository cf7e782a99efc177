"""Resolution and sidelobe figures"""

import argparse
import math
import os
import subprocess
import sys
import time

import numpy as np

from model import config as configs
from model import curved_check, image
from model.delay import is_curved, issue_index
from model.geometry import PATH_UNIT

SEARCH_COLUMNS = 3
SEARCH_ROWS = 5
WINDOW_LATERAL_MM = 4.0
WINDOW_AXIAL_MM = 3.0


def magnitude_image(result, cols, rows):
    column = np.repeat(np.arange(cols), rows)
    row = np.tile(np.arange(rows), cols)
    order = issue_index(column, row, rows)
    ai = result["accum_i"][order].astype(np.float64)
    aq = result["accum_q"][order].astype(np.float64)
    return np.hypot(ai, aq).reshape(cols, rows)


def half_width(profile, peak):
    """Width in samples at half the peak amplitude, interpolated linearly."""
    level = profile[peak] / 2
    left = peak
    while left > 0 and profile[left - 1] > level:
        left -= 1
    right = peak
    while right < len(profile) - 1 and profile[right + 1] > level:
        right += 1
    if left == 0 or right == len(profile) - 1:
        raise ValueError("half-amplitude point lies outside the image")
    left_edge = left - (profile[left] - level) / (profile[left] - profile[left - 1])
    right_edge = right + (profile[right] - level) / (profile[right] - profile[right + 1])
    return right_edge - left_edge


def main_lobe(profile, peak):
    left = peak
    while left > 0 and profile[left - 1] < profile[left]:
        left -= 1
    right = peak
    while right < len(profile) - 1 and profile[right + 1] < profile[right]:
        right += 1
    return left, right


def beside(profile, column, step):
    """The larger of the two values step columns from the peak."""
    values = [profile[c] for c in (column - step, column + step) if 0 <= c < len(profile)]
    return float(max(values)) if values else math.nan


def point_figures(mag, column, row, grid, column_mm=None):
    cols, rows = mag.shape
    if column_mm is None:
        column_mm = grid["dx"] * PATH_UNIT * 1e3
    row_mm = grid["dz"] * PATH_UNIT * 1e3

    # Find the peak next to the nominal position
    first_column = max(column - SEARCH_COLUMNS, 0)
    first_row = max(row - SEARCH_ROWS, 0)
    local = mag[first_column:column + SEARCH_COLUMNS + 1, first_row:row + SEARCH_ROWS + 1]
    step_column, step_row = np.unravel_index(np.argmax(local), local.shape)
    column, row = first_column + step_column, first_row + step_row
    peak = mag[column, row]

    axial = half_width(mag[column, :], row) * row_mm
    lateral = half_width(mag[:, row], column) * column_mm

    # Bound the main lobe on the target row, then search the beam profile outside it
    half_columns = int(WINDOW_LATERAL_MM / column_mm)
    half_rows = int(WINDOW_AXIAL_MM / row_mm)
    first_column = max(column - half_columns, 0)
    window = mag[first_column:column + half_columns + 1,
                 max(row - half_rows, 0):row + half_rows + 1]
    centre = column - first_column
    low, high = main_lobe(mag[first_column:column + half_columns + 1, row], centre)
    profile = window.max(axis=1)
    outside = np.concatenate([profile[:low], profile[high + 1:]])
    sidelobe = 20 * math.log10(outside.max() / peak)
    lobe_edge = max(centre - low, high - centre) * column_mm

    return {
        "column": int(column),
        "row": int(row),
        "depth_mm": row * row_mm,
        "peak": peak,
        "axial_mm": axial,
        "lateral_mm": lateral,
        "sidelobe_db": sidelobe,
        "lobe_edge_mm": lobe_edge,
        "column_mm": column_mm,
        "beside": [beside(mag[:, row], column, step) / peak for step in (1, 2)],
    }


def figures(config, result):
    grid = config["image"]
    mag = magnitude_image(result, grid["cols"], grid["rows"])
    found = []
    for point in config["targets"]:
        if not is_curved(grid):
            column = int(round((point["x_u"] - grid["x0"]) / grid["dx"]))
            row = int(round(point["z_u"] / grid["dz"]))
            found.append(point_figures(mag, column, row, grid))
            continue

        # Take the column step in angle as an arc at the target's radius
        column = int(round((point["index"] - grid["x0"]) / grid["dx"]))
        row = int(round(point["depth_u"] / grid["dz"]))
        radius = grid["rho"] + point["depth_u"]
        column_mm = grid["dx"] * config["probe"]["grid_step"] * radius * PATH_UNIT * 1e3
        found.append(point_figures(mag, column, row, grid, column_mm))
    return found


def curved_figure_config():
    # Put the targets on column 96 and use the finest column step of the
    # grid, because the main lobe is narrower than a column of full_curved.
    config = configs.get("full_curved")
    config["image"].update({"x0": -96, "dx": 1})
    return configs.with_events(config)


def commit_text():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "model"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside a git checkout"
    return f"at commit {head}" + (" with local changes to model/" if changed else "")


def table_lines(found):
    lines = [
        "| Depth (mm) | Row | Column | Peak | Axial -6 dB (mm) | Lateral -6 dB (mm) "
        "| Peak sidelobe (dB) | Main-lobe edge (mm) | Column step (mm) |",
        "| --- | --- | --- | --- | --- | --- | --- | --- | --- |",
    ]
    for item in found:
        lines.append(
            f"| {item['depth_mm']:.2f} | {item['row']} | {item['column']} | "
            f"{item['peak']:.0f} | {item['axial_mm']:.3f} | {item['lateral_mm']:.3f} | "
            f"{item['sidelobe_db']:.1f} | {item['lobe_edge_mm']:.2f} | {item['column_mm']:.3f} |")
    return lines


def record(linear, curved, checks, seconds, command):
    config, found = linear
    curved_config, curved_found = curved
    grid = config["image"]
    curved_grid = curved_config["image"]
    speckle = config["speckle"]
    step_deg = math.degrees(curved_config["probe"]["grid_step"])
    lines = [
        "# Model resolution and sidelobe figures",
        "",
        f"The figures below come from `{command}`, run from the repository root "
        f"{commit_text()}, in {seconds:.0f} s.",
        "",
        "## Linear probe",
        "",
        f"The configuration is `{config['name']}`: {grid['cols']} x {grid['rows']} pixels, "
        f"{len(config['events'])} events, F-number {grid['fn4'] / 4}, "
        f"depth step {grid['dz']} u ({grid['dz'] * PATH_UNIT * 1e3:.4f} mm), "
        f"column step {grid['dx']} u ({grid['dx'] * PATH_UNIT * 1e3:.4f} mm), "
        f"SUM_SHIFT {grid['sum_shift']} and seed {config['seed']}. "
        f"Point targets with a {config['targets'][0]['amplitude']:.0f} LSB peak echo lie "
        "on column 95 (x = 0), and speckle fills "
        f"x = {speckle['x_mm'][0]:g} to {speckle['x_mm'][1]:g} mm.",
        "",
        "The figures are taken from the accumulated I/Q magnitude before log "
        "compression. Widths are at half the peak amplitude (-6 dB), "
        "interpolated linearly between pixels. The main lobe ends at the first "
        "minimum on each side of the peak along the target row, and the last "
        "column gives the larger of the two distances. The sidelobe level is "
        "the largest pixel outside those columns, within "
        f"+/-{WINDOW_LATERAL_MM:g} mm laterally and +/-{WINDOW_AXIAL_MM:g} mm "
        "in depth of the peak, so it includes the oblique tails that cross "
        "the rows next to the target.",
        "",
    ] + table_lines(found) + [
        "",
        "A first extraction bounded the main lobe by the first minima of the "
        "depth-projected profile instead. That profile falls through the "
        "oblique tails without a minimum, so the main lobe reached 2.37 mm and "
        "the sidelobe level read -30.7 dB at 40 mm and -36.0 dB at 60 mm. The "
        "row-based bound is used because it does not hide those tails.",
        "",
        "| Depth (mm) | Sidelobe, projected bound (dB) | Sidelobe, row bound (dB) |",
        "| --- | --- | --- |",
        "| 20 | -30.0 | -30.0 |",
        "| 40 | -30.7 | -26.5 |",
        "| 60 | -36.0 | -29.7 |",
        "",
        "## Curved probe",
        "",
        f"The configuration is `full_curved` with `IMG_X0` {curved_grid['x0']} and "
        f"`IMG_DX` {curved_grid['dx']}: {curved_grid['cols']} x {curved_grid['rows']} pixels, "
        f"{len(curved_config['events'])} events, F-number {curved_grid['fn4'] / 4}, "
        f"radius {curved_grid['rho']} u, grid step {step_deg:.4f} degrees, "
        f"depth step {curved_grid['dz']} u ({curved_grid['dz'] * PATH_UNIT * 1e3:.4f} mm), "
        f"SUM_SHIFT {curved_grid['sum_shift']} and seed {curved_config['seed']}. "
        "The targets lie on the centre line (grid index 0, column 96), and the speckle "
        "is placed as in the linear case.",
        "",
        "The figures are measured as above, along the column through the peak "
        "and across the columns on its row. The columns are radial lines, so the "
        "lateral width and the sidelobe window are taken in angle and converted "
        "to millimetres as an arc at the target's radius (last column of the table).",
        "",
    ] + table_lines(curved_found) + [
        "",
        "`full_curved` itself has a column on every second grid step (odd "
        "indices) and none on grid index 0, so its targets lie midway between "
        "two columns. A column depends only on its own grid index, so those "
        "columns are the ones next to the peak above, and they hold "
        + ", ".join(f"{100 * item['beside'][0]:.0f} %" for item in curved_found)
        + " of the peak at the three depths. A target on a column of "
        "`full_curved` would have its neighbours two grid steps away, at "
        + ", ".join(f"{100 * item['beside'][1]:.0f} %" for item in curved_found)
        + ". The main lobe is therefore narrower than a column of `full_curved`, "
        "and the figures use a column on every grid step instead.",
        "",
        "## Curved delays against exact geometry",
        "",
        "`python3 -m model.curved_check` compares the total path `S` of every "
        "weighted lane and pixel with the floating-point path between the same "
        "grid positions. The bound is derived in the model guide.",
        "",
        "| Configuration | Weighted lanes | exact - S (u) | Largest error (sample) "
        "| Bound (sample) | Largest delta, receive | Largest delta, transmit | Result |",
        "| --- | --- | --- | --- | --- | --- | --- | --- |",
    ]
    for item in checks:
        lines.append(
            f"| `{item['name']}` | {item['weighted']:,} | {item['low']:.4f} to {item['high']:.4f} | "
            f"{item['largest_samples']:.4f} | {item['bound_samples']:.4f} | {item['receive_delta']} | "
            f"{item['transmit_delta']} | {'pass' if item['passed'] else 'fail'} |")
    unweighted = [f"event {k} of `{item['name']}`" for item in checks for k in item["unweighted"]]
    if unweighted:
        lines += [
            "",
            "The check has nothing to compare in " + ", ".join(unweighted) + ", because "
            "every lane of it has weight 0.",
        ]
    spans = [[item["lateral_mm"] / item["column_mm"] for item in items] for items in (found, curved_found)]
    lines += [
        "",
        f"The -6 dB lateral width covers {min(spans[0]):.1f} to {max(spans[0]):.1f} columns "
        f"in the linear image and {min(spans[1]):.1f} to {max(spans[1]):.1f} in the curved "
        "one, so the interpolated lateral widths can be off by a sizeable part "
        "of a column. The figures have not been compared with a measured probe "
        "or with the RTL image.",
        "",
    ]
    return "\n".join(lines)


def measure(config, log):
    result = image.run(config, keep_lanes=False, log=log)
    found = figures(config, result)
    for item in found:
        log(f"{config['name']} depth {item['depth_mm']:.2f} mm: axial {item['axial_mm']:.3f} mm, "
            f"lateral {item['lateral_mm']:.3f} mm, sidelobe {item['sidelobe_db']:.1f} dB")
    return config, found


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.figures")
    parser.add_argument("--out", default=os.path.join("runs", "model-figures.md"))
    args = parser.parse_args(argv)

    started = time.time()
    linear = measure(configs.get("full"), print)
    curved = measure(curved_figure_config(), print)

    # Check the curved delays of every curved configuration
    checks = []
    for name in curved_check.curved_names():
        checks.append(curved_check.check(configs.get(name)))
        print(curved_check.summary(checks[-1]), flush=True)

    text = record(linear, curved, checks, time.time() - started, "python3 -m model.figures")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out}")
    return 0 if all(item["passed"] for item in checks) else 1


if __name__ == "__main__":
    sys.exit(main())
