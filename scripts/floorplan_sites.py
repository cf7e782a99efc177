# Block RAM and multiplier sites

import re

from floorplan_units import FloorplanError

# Each lane's four line-store RAMs and its rotation table are placed side by
# side in one block RAM row, channels 0 to 15 (left front ends) in the left
# half of the die and 16 to 31 in the right half, four lanes to a half row.
RAM_ROWS = [22, 46, 70, 82]
LANES_PER_HALF_ROW = 4
RAMS_PER_LANE = 5
LANES = 32

# line-store RAMs of a lane in site order, (buffer, bank)
LINE_STORE_KEYS = [(0, 0), (0, 1), (1, 0), (1, 1)]
ROTATION_KEY = (9, 9)

# multiplier row beside each RAM row, and nearest each front end's pads
MULTIPLIER_ROW = {22: 10, 46: 34, 70: 58, 82: 58}
SLICE_MULTIPLIER_ROW = {0: 34, 1: 58, 2: 34, 3: 58}
SLICE_MULTIPLIERS = 2
SLICES = 8


def die_sites(ctx, logic_types):
    """Return the logic bels by tile, the block RAM sites by row and the multiplier sites."""
    logic_bels = {}
    ram_sites = {}
    multiplier_sites = []
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        location = ctx.getBelLocation(bel)
        if bel_type in logic_types:
            logic_bels.setdefault((location.x, location.y), []).append((bel_type, bel))
        elif bel_type == "DP16KD":
            ram_sites.setdefault(location.y, []).append((location.x, location.z, bel))
        elif bel_type == "MULT18X18D":
            multiplier_sites.append((location.x, location.y, location.z, bel))
    for row in ram_sites:
        ram_sites[row].sort()

    missing_rows = [row for row in RAM_ROWS if row not in ram_sites]
    if missing_rows:
        raise FloorplanError(f"no block RAM row at y = {missing_rows}")
    return logic_bels, ram_sites, multiplier_sites


def line_store_rams(ctx, prefix):
    """Return the line-store RAMs of every lane, {channel: {(buffer, bank): name}}."""
    pattern = re.compile("^" + re.escape(prefix)
                         + r"store\.channel\[(\d+)\]\.parity\[(\d)\]\.half\[(\d)\]\.(?:ram|storage)\.")
    lane_cells = {}
    for name, cell in ctx.cells:
        if cell.type not in ("DP16KD", "PDPW16KD"):
            continue
        match = pattern.match(name)
        if match:
            channel, bank, buffer = (int(group) for group in match.groups())
            lane_cells.setdefault(channel, {})[(buffer, bank)] = name
    return lane_cells


def lane_row(channel):
    return RAM_ROWS[(channel % 16) // LANES_PER_HALF_ROW]


def lane_sites(ram_sites, channel):
    """Return the RAMS_PER_LANE sites of one lane, in the order of its keys."""
    side = channel // 16
    slot = channel % LANES_PER_HALF_ROW
    row_sites = ram_sites[lane_row(channel)]
    half = len(row_sites) // 2
    # fill the left half from its inner edge outward, so both halves meet the centre
    half_sites = row_sites[:half][::-1] if side == 0 else row_sites[half:]
    spacing = half // LANES_PER_HALF_ROW
    return half_sites[slot * spacing:slot * spacing + RAMS_PER_LANE]


def bind_lane_rams(ctx, strength, ram_sites, lane_cells, keys):
    """Bind the RAMs of every lane, which must have exactly the given keys."""
    placed = 0
    for channel in range(LANES):
        cells = lane_cells.get(channel, {})
        if sorted(cells) != sorted(keys):
            raise FloorplanError(f"lane {channel} has {len(cells)} block RAMs, expected {len(keys)}")
        chosen = lane_sites(ram_sites, channel)
        if len(chosen) < len(keys):
            raise FloorplanError(f"lane {channel} has {len(chosen)} block RAM sites, expected {len(keys)}")
        for (_, _, bel), key in zip(chosen, sorted(keys)):
            ctx.bindBel(bel, ctx.cells[cells[key]], strength)
            placed += 1
    return placed


def multiplier_groups(ctx, patterns):
    """Group the multipliers by the first pattern that matches, {(kind, index): [names]}."""
    groups = {}
    for name, cell in ctx.cells:
        if cell.type != "MULT18X18D":
            continue
        for kind, pattern in patterns:
            match = pattern.match(name)
            if match:
                groups.setdefault((kind, int(match.group(1))), []).append(name)
                break
    return groups


def slice_targets(left, right):
    """Return the multiplier target of each conditioning slice, at its front end's die edge."""
    targets = {}
    for index in range(SLICES):
        front_end = index // 2
        x = left if front_end < 2 else right
        targets[("slice", index)] = (x, SLICE_MULTIPLIER_ROW[front_end], SLICE_MULTIPLIERS)
    return targets


def bind_multipliers(ctx, strength, multiplier_sites, groups, targets):
    """Bind each group to the nearest free sites of one row, slices first."""
    missing = [key for key in targets if len(groups.get(key, [])) != targets[key][2]]
    if missing or len(groups) != len(targets):
        raise FloorplanError(f"multiplier groups do not match the netlist: "
                             f"{missing or sorted(set(groups) - set(targets))}")

    multipliers = 0
    for key in sorted(targets, key=lambda key: (key[0] != "slice", key)):
        x, y, count = targets[key]
        choices = []
        for row in sorted({site[1] for site in multiplier_sites}):
            nearest = sorted((site for site in multiplier_sites if site[1] == row),
                             key=lambda site: (abs(site[0] - x), site[0], site[2]))[:count]
            if len(nearest) == count:
                cost = sum(abs(site[0] - x) + abs(row - y) for site in nearest)
                choices.append((cost, row, nearest))
        if not choices:
            raise FloorplanError(f"no multiplier row has {count} free sites for {key}")
        _, _, chosen = min(choices)
        for name, site in zip(sorted(groups[key]), chosen):
            multiplier_sites.remove(site)
            ctx.bindBel(site[3], ctx.cells[name], strength)
            if not ctx.isBelLocationValid(site[3], False):
                raise FloorplanError(f"{name} is not legal at site {site[:3]}")
            multipliers += 1
    return multipliers
