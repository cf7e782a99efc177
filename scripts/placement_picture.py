#!/usr/bin/env python3
# Placement picture by unit

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_units import UNITS, unit_of  # noqa: E402

COLOURS = {
    "pulsers 0": "#b2182b", "pulsers 1": "#d6604d", "pulsers 2": "#b2182b", "pulsers 3": "#d6604d",
    "pulsers 4": "#b2182b", "transmit": "#f4a582", "bridge": "#762a83",
    "front ends 0 and 1": "#1b7837", "front ends 2 and 3": "#5aae61",
    "memory A": "#8c510a", "memory B": "#8c510a", "memory control": "#dfc27d",
    "engine": "#2166ac",
}
FREE_COLOUR = "#909090"
SITE = re.compile(r"^X(\d+)/Y(\d+)/")
REGION = re.compile(r"^floorplan: region (.+?): x (\d+)-(\d+) y (\d+)-(\d+):")
SCALE = 5
LEGEND_WIDTH = 190


def mix(colour, weight):
    # blend towards white for sparse tiles
    red, green, blue = (int(colour[index:index + 2], 16) for index in (1, 3, 5))
    return "#" + "".join(f"{int(255 - (255 - part) * weight):02x}" for part in (red, green, blue))


def read_regions(path):
    regions = []
    with open(path) as handle:
        for line in handle:
            match = REGION.match(line)
            if match:
                name = match.group(1)
                x0, x1, y0, y1 = (int(match.group(index)) for index in range(2, 6))
                regions.append((name, x0, y0, x1, y1))
    return regions


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed design, coloured by unit.")
    parser.add_argument("routed_design", help="routed_design.json written by scripts/nextpnr_net_delays.py")
    parser.add_argument("output_svg")
    parser.add_argument("--regions", help="floorplan output whose region lines are outlined")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    print(f"placement picture: reading {args.routed_design}")
    with open(args.routed_design) as handle:
        design = json.load(handle)
    cells = design.get("cells")
    if not isinstance(cells, dict):
        print("placement picture: no cells in the routed design", file=sys.stderr)
        return 2

    # count the placed cells of each unit in every tile
    tiles = {}
    totals = {}
    placed = 0
    for name, cell in cells.items():
        site = SITE.match(cell.get("bel") or "")
        if not site:
            continue
        unit = unit_of(name) or "free"
        key = (int(site.group(1)), int(site.group(2)))
        counts = tiles.setdefault(key, {})
        counts[unit] = counts.get(unit, 0) + 1
        totals[unit] = totals.get(unit, 0) + 1
        placed += 1
    if placed == 0:
        print("placement picture: no placed cells found", file=sys.stderr)
        return 2

    width = max(x for x, _ in tiles) + 2
    height = max(y for _, y in tiles) + 2
    # a logic tile holds 8 TRELLIS_COMB and 8 TRELLIS_FF
    full = 16
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE + LEGEND_WIDTH}" '
           f'height="{height * SCALE + 20}" font-family="sans-serif" font-size="11">',
           '<rect width="100%" height="100%" fill="#ffffff"/>',
           f'<text x="4" y="13">{args.title}</text>',
           f'<rect x="0" y="20" width="{width * SCALE}" height="{height * SCALE}" fill="none" stroke="#000000"/>']

    # colour each tile by its largest unit
    for (x, y), counts in sorted(tiles.items()):
        unit = max(counts, key=lambda name: (counts[name], name))
        colour = COLOURS.get(unit, FREE_COLOUR)
        weight = 0.35 + 0.65 * min(1.0, sum(counts.values()) / full)
        out.append(f'<rect x="{x * SCALE}" y="{y * SCALE + 20}" width="{SCALE}" height="{SCALE}" '
                   f'fill="{mix(colour, weight)}"/>')

    # outline the regions
    if args.regions:
        regions = read_regions(args.regions)
        if not regions:
            print(f"placement picture: no region lines in {args.regions}", file=sys.stderr)
            return 2
        for name, x0, y0, x1, y1 in regions:
            dash = ' stroke-dasharray="3,2"' if name.startswith("pulsers") else ""
            out.append(f'<rect x="{x0 * SCALE}" y="{y0 * SCALE + 20}" width="{(x1 - x0 + 1) * SCALE}" '
                       f'height="{(y1 - y0 + 1) * SCALE}" fill="none" stroke="#000000" stroke-width="1"{dash}/>')

    # legend
    left = width * SCALE + 10
    row = 34
    for unit in UNITS + ["free"]:
        if unit not in totals:
            continue
        colour = COLOURS.get(unit, FREE_COLOUR)
        out.append(f'<rect x="{left}" y="{row - 9}" width="10" height="10" fill="{colour}"/>')
        out.append(f'<text x="{left + 15}" y="{row}">{unit} ({totals[unit]:,})</text>')
        row += 15
    out.append(f'<text x="{left}" y="{row + 10}">cells per unit, tile colour</text>')
    out.append(f'<text x="{left}" y="{row + 24}">is its largest unit</text>')
    out.append("</svg>")

    with open(args.output_svg, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"placement picture: {placed} cells in {len(tiles)} tiles, {len(totals)} units, "
          f"written to {args.output_svg}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
