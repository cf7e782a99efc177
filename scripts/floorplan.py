# Block RAM and multiplier floorplan of the lanes and conditioning slices
#
# Run inside nextpnr-ecp5 with --pre-place. Each lane's four line-store
# RAMs and its rotation table are placed side by side in one block RAM row,
# channels 0 to 15 (left front ends) in the left half of the die and 16 to
# 31 in the right half, four lanes to a half row. Each lane's three
# multipliers and each conditioning slice's two go to the nearest free
# sites of the multiplier row beside them. The other block RAMs are left to
# the placer.

import re

RAM_ROWS = [22, 46, 70, 82]
LANES_PER_HALF_ROW = 4
RAMS_PER_LANE = 5

line_store = re.compile(r"^receive_frontend\.store\.channel\[(\d+)\]\.parity\[(\d)\]\.half\[(\d)\]\.(?:ram|storage)\.")
rotation = re.compile(r"^beamformer_engine\.channel\[(\d+)\]\.datapath\.rotation\.")

# block RAM sites by row, left to right
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    location = ctx.getBelLocation(bel)
    sites.setdefault(location.y, []).append((location.x, location.z, bel))
for row in sites:
    sites[row].sort()
missing_rows = [row for row in RAM_ROWS if row not in sites]
if missing_rows:
    raise RuntimeError(f"floorplan: no block RAM row at y = {missing_rows}")

# the RAMs of each lane in a fixed order
lane_cells = {}
for name, cell in ctx.cells:
    if cell.type not in ("DP16KD", "PDPW16KD"):
        continue
    match = line_store.match(name)
    if match:
        channel, parity, half = (int(group) for group in match.groups())
        lane_cells.setdefault(channel, {})[(half, parity)] = name
        continue
    match = rotation.match(name)
    if match:
        lane_cells.setdefault(int(match.group(1)), {})[(9, 9)] = name

placed = 0
for channel in range(32):
    cells = lane_cells.get(channel, {})
    if len(cells) != RAMS_PER_LANE:
        raise RuntimeError(f"floorplan: lane {channel} has {len(cells)} block RAMs, expected {RAMS_PER_LANE}")
    side = channel // 16
    row = RAM_ROWS[(channel % 16) // LANES_PER_HALF_ROW]
    slot = channel % LANES_PER_HALF_ROW
    row_sites = sites[row]
    half = len(row_sites) // 2
    # the left half fills from its inner edge outward so both halves meet the centre
    half_sites = row_sites[:half][::-1] if side == 0 else row_sites[half:]
    spacing = half // LANES_PER_HALF_ROW
    chosen = half_sites[slot * spacing:slot * spacing + RAMS_PER_LANE]
    for (_, _, bel), key in zip(chosen, sorted(cells)):
        ctx.bindBel(bel, ctx.cells[cells[key]], STRENGTH_USER)
        placed += 1

print(f"floorplan: placed {placed} block RAMs of 32 lanes")

# Left to the placer, the multipliers were spread over all three multiplier
# rows and pulled each lane apart (runs/pnr-04).
MULTIPLIER_ROW = {22: 10, 46: 34, 70: 58, 82: 58}

lane_multiplier = re.compile(r"^beamformer_engine\.channel\[(\d+)\]\.")
slice_multiplier = re.compile(r"^receive_frontend\.slice\[(\d+)\]\.")

# free multiplier sites
multiplier_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D" and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        multiplier_sites.append((location.x, location.y, location.z, bel))

# multipliers of each lane and slice
groups = {}
for name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    match = lane_multiplier.match(name)
    if match:
        groups.setdefault(("lane", int(match.group(1))), []).append(name)
        continue
    match = slice_multiplier.match(name)
    if match:
        groups.setdefault(("slice", int(match.group(1))), []).append(name)

# target of each group beside its block RAMs
targets = {}
for channel in range(32):
    x = sum(ctx.getBelLocation(ctx.cells[name].bel).x for name in lane_cells[channel].values()) / RAMS_PER_LANE
    row = RAM_ROWS[(channel % 16) // LANES_PER_HALF_ROW]
    targets[("lane", channel)] = (x, MULTIPLIER_ROW[row], 3)
for index in range(8):
    lanes = [targets[("lane", 4 * index + k)] for k in range(4)]
    targets[("slice", index)] = (sum(lane[0] for lane in lanes) / 4, lanes[0][1], 2)

missing = [key for key in targets if len(groups.get(key, [])) != targets[key][2]]
if missing or len(groups) != len(targets):
    raise RuntimeError(f"floorplan: multiplier groups do not match the netlist: {missing or sorted(set(groups) - set(targets))}")

# bind the nearest free sites of one row, lanes first
multipliers = 0
for key in sorted(targets):
    x, y, count = targets[key]
    choices = []
    for row in sorted({site[1] for site in multiplier_sites}):
        nearest = sorted((site for site in multiplier_sites if site[1] == row),
                         key=lambda site: (abs(site[0] - x), site[0], site[2]))[:count]
        if len(nearest) == count:
            cost = sum(abs(site[0] - x) + abs(row - y) for site in nearest)
            choices.append((cost, row, nearest))
    if not choices:
        raise RuntimeError(f"floorplan: no multiplier row has {count} free sites for {key}")
    _, _, chosen = min(choices)
    for name, site in zip(sorted(groups[key]), chosen):
        multiplier_sites.remove(site)
        ctx.bindBel(site[3], ctx.cells[name], STRENGTH_USER)
        if not ctx.isBelLocationValid(site[3], False):
            raise RuntimeError(f"floorplan: {name} is not legal at site {site[:3]}")
        multipliers += 1

print(f"floorplan: placed {multipliers} multipliers of 32 lanes and 8 slices")
