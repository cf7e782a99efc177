# Block RAM and multiplier binding for out-of-context runs

import os
import re
import sys

sys.path.insert(0, "scripts")
from floorplan_sites import (LINE_STORE_KEYS, MULTIPLIER_ROW, ROTATION_KEY, bind_lane_rams, bind_multipliers,
                             die_sites, lane_row, lane_sites, line_store_rams, multiplier_groups, slice_targets)
from floorplan_units import LOGIC_TYPES, FloorplanError

# The unit's cells carry no receive_frontend prefix, and the rotation tables
# of the engine are absent, so their slots of each lane stay empty.
layout = os.environ.get("OOC_BIND", "")
if layout not in ("frontend", "line_store", "engine"):
    raise RuntimeError(f"ooc: unknown binding '{layout}', expected frontend, line_store or engine")


def bind_engine(_logic_bels, ram_sites, multiplier_sites):
    # Each lane's rotation table takes the site it has in the whole design,
    # after the four line-store sites of its lane, which stay empty here.
    rotation = re.compile(r"^channel\[(\d+)\]\.datapath\.rotation\.")
    tables = {}
    for name, cell in ctx.cells:
        match = rotation.match(name)
        if match and cell.type in ("DP16KD", "PDPW16KD"):
            tables[int(match.group(1))] = name
    if sorted(tables) != list(range(32)):
        raise FloorplanError(f"found rotation tables of {len(tables)} lanes, expected 32")

    site_order = sorted(LINE_STORE_KEYS + [ROTATION_KEY])
    targets = {}
    for channel, name in tables.items():
        sites = lane_sites(ram_sites, channel)
        x, _, bel = sites[site_order.index(ROTATION_KEY)]
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
        if not ctx.isBelLocationValid(bel, False):
            raise FloorplanError(f"{name} is not legal at its lane site")
        centre = sum(site[0] for site in sites) / len(sites)
        targets[("lane", channel)] = (centre, MULTIPLIER_ROW[lane_row(channel)], 3)
    print(f"ooc: bound {len(tables)} rotation block RAMs of 32 lanes")

    # bind each lane's three multipliers beside its RAMs
    groups = multiplier_groups(ctx, [("lane", re.compile(r"^channel\[(\d+)\]\."))])
    multipliers = bind_multipliers(ctx, STRENGTH_USER, multiplier_sites, groups, targets)
    print(f"ooc: bound {multipliers} multipliers of 32 lanes")


def bind_front_end(logic_bels, ram_sites, multiplier_sites):
    # bind the line-store RAMs of every lane
    lane_cells = line_store_rams(ctx, "")
    placed = bind_lane_rams(ctx, STRENGTH_USER, ram_sites, lane_cells, LINE_STORE_KEYS)
    print(f"ooc: bound {placed} line-store block RAMs of 32 lanes")

    # bind the slice multipliers at the die edges
    groups = multiplier_groups(ctx, [("slice", re.compile(r"^slice\[(\d+)\]\."))])
    if layout == "frontend":
        columns = sorted({x for x, _ in logic_bels})
        targets = slice_targets(columns[0], columns[-1])
        multipliers = bind_multipliers(ctx, STRENGTH_USER, multiplier_sites, groups, targets)
        print(f"ooc: bound {multipliers} multipliers of 8 slices")
    elif groups:
        raise FloorplanError(f"the line store has slice multipliers {sorted(groups)}")


try:
    if layout == "engine":
        bind_engine(*die_sites(ctx, LOGIC_TYPES))
    else:
        bind_front_end(*die_sites(ctx, LOGIC_TYPES))
except FloorplanError as error:
    print(f"ooc: error: {error}")
    raise RuntimeError(f"ooc: {error}")
