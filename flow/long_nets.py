# Long nets of a placed design
#
# Run with nextpnr-ecp5 --run on a design written after placement
# (--no-route --write placed.json). Counts the nets that reach a load 25
# or more tiles from their driver, grouped by name with the numbers taken
# out, and prints where the cells of every lane and conditioning slice sit.

import collections
import re

LONG = 25

# count long nets by group
groups = collections.Counter()
total = 0
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.bel is None or len(net.users) >= 5000:
        continue
    source = ctx.getBelLocation(driver.bel)
    reach = 0
    for user in net.users:
        if user.cell is not None and user.cell.bel is not None:
            sink = ctx.getBelLocation(user.cell.bel)
            reach = max(reach, abs(sink.x - source.x) + abs(sink.y - source.y))
    if reach >= LONG:
        groups[re.sub(r"\d+", "N", name)] += 1
        total += 1

print(f"long nets: {total} reach {LONG} tiles or more")
for group, count in groups.most_common(40):
    print(f"long nets: {count:6d} {group}")

# centre of each lane, generator and slice
unit = re.compile(r"^(beamformer_engine\.channel\[(\d+)\]\.(datapath|generator)|receive_frontend\.slice\[(\d+)\])\.")
centres = collections.defaultdict(lambda: [0, 0, 0])
for name, cell in ctx.cells:
    match = unit.match(name)
    if not match or cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    centre = centres[match.group(1)]
    centre[0] += location.x
    centre[1] += location.y
    centre[2] += 1

for key in sorted(centres):
    x, y, cells = centres[key]
    print(f"centre: {key} x {x / cells:.0f} y {y / cells:.0f} ({cells} cells)")
