# Block RAM floorplan of the line store and the rotation tables
#
# Run inside nextpnr-ecp5 with --pre-place. Each lane's four line-store
# RAMs and its rotation table are placed side by side in one block RAM row,
# channels 0 to 15 (left front ends) in the left half of the die and 16 to
# 31 in the right half, four lanes to a half row. The other block RAMs are
# left to the placer.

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
