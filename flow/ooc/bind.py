# Block RAM and multiplier binding for out-of-context runs

import os
import re
import sys

sys.path.insert(0, "scripts")
from floorplan_sites import (LINE_STORE_KEYS, bind_lane_rams, bind_multipliers, die_sites, line_store_rams,
                             multiplier_groups, slice_targets)
from floorplan_units import LOGIC_TYPES, FloorplanError

# The unit's cells carry no receive_frontend prefix, and the rotation tables
# of the engine are absent, so their slots of each lane stay empty.
layout = os.environ.get("OOC_BIND", "")
if layout not in ("frontend", "line_store"):
    raise RuntimeError(f"ooc: unknown binding '{layout}', expected frontend or line_store")

try:
    logic_bels, ram_sites, multiplier_sites = die_sites(ctx, LOGIC_TYPES)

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
except FloorplanError as error:
    print(f"ooc: error: {error}")
    raise RuntimeError(f"ooc: {error}")
