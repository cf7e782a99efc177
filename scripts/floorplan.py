# Unit floorplan

import os
import re
import sys

sys.path.insert(0, "scripts")
from floorplan_sites import (LINE_STORE_KEYS, MULTIPLIER_ROW, RAMS_PER_LANE, ROTATION_KEY, bind_lane_rams,
                             bind_multipliers, die_sites, lane_row, line_store_rams, multiplier_groups, slice_targets)
from floorplan_units import (LOGIC_TYPES, PULSER_GROUPS, UNITS, FloorplanError, check_regions, grown, rectangle,
                             unit_of)


def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def fail(message):
    print(f"floorplan: error: {message}")
    raise RuntimeError(f"floorplan: {message}")


# sites of the die
try:
    logic_bels, sites, multiplier_sites = die_sites(ctx, LOGIC_TYPES)
except FloorplanError as error:
    fail(str(error))

columns = sorted({x for x, _ in logic_bels})
logic_rows = sorted({y for _, y in logic_bels})
LEFT, RIGHT = columns[0], columns[-1]
TOP, BOTTOM = logic_rows[0], logic_rows[-1]

# Block RAM and multiplier binding
#
# The site choice is shared with the out-of-context runs of the frontend and
# the line store, whose cells lack the receive_frontend prefix.
rotation = re.compile(r"^beamformer_engine\.channel\[(\d+)\]\.datapath\.rotation\.")

# collect the RAMs of each lane in a fixed order
lane_cells = line_store_rams(ctx, "receive_frontend.")
for name, cell in ctx.cells:
    if cell.type in ("DP16KD", "PDPW16KD"):
        match = rotation.match(name)
        if match:
            lane_cells.setdefault(int(match.group(1)), {})[ROTATION_KEY] = name

try:
    placed = bind_lane_rams(ctx, STRENGTH_USER, sites, lane_cells, LINE_STORE_KEYS + [ROTATION_KEY])
except FloorplanError as error:
    fail(str(error))

print(f"floorplan: placed {placed} block RAMs of 32 lanes")

# The FIFO and buffer RAMs of the memory clock go to fixed sites beside the
# logic that the placer gathered around them in runs/pnr-15, the RAMs of one
# FIFO side by side. Left free, each seed put one of them 40 to 90 tiles from
# its logic, and its unregistered output or its read address missed the
# memory clock. Each side's RAMs sit at its own die edge, by its data pins.
# Groups are bound in this order, each RAM to the free site nearest its
# target.
RAM_ANCHORS = [
    (r"^image_memory\.side_a\.", (LEFT, 22)),
    (r"^image_memory\.side_b\.", (RIGHT, 22)),
    (r"^log_output\.group_buffer\[", (95, 22)),
    (r"^image_memory\.read_out\.", (42, 22)),
    (r"^image_memory\.cine_fifo\.", (15, 22)),
    (r"^image_memory\.pixel_fifo\.", (35, 46)),
    (r"^image_memory\.cine_out_fifo\.", (82, 46)),
]

free_sites = [(x, y, z, bel) for y in sites for x, z, bel in sites[y] if ctx.checkBelAvail(bel)]
unbound_rams = []
for name, cell in ctx.cells:
    if cell.type in ("DP16KD", "PDPW16KD") and cell.bel is None:
        unbound_rams.append(name)


def bind_nearest(name, target_x, target_y):
    if not free_sites:
        fail(f"no free block RAM site for {name}")
    site = min(free_sites, key=lambda site: (abs(site[0] - target_x) + abs(site[1] - target_y), site[0], site[1]))
    free_sites.remove(site)
    ctx.bindBel(site[3], ctx.cells[name], STRENGTH_USER)
    if not ctx.isBelLocationValid(site[3], False):
        fail(f"{name} is not legal at site {site[:2]}")
    print(f"floorplan: block RAM {name} at ({site[0]},{site[1]})")


anchored = 0
for pattern, (target_x, target_y) in RAM_ANCHORS:
    names = sorted(name for name in unbound_rams if re.match(pattern, name))
    if not names:
        fail(f"no block RAM matches {pattern}")
    for name in names:
        bind_nearest(name, target_x, target_y)
        anchored += 1

print(f"floorplan: placed {anchored} memory and output block RAMs")

# Oscillator tables
#
# The long route of each frontend side's oscillator must end in the address
# register of its table RAM, not in logic behind it. The placer put the
# registered index beside the phase adder in the middle of the die on every
# seed of runs/pnr-16, so each side's table RAM is bound to the free site
# nearest its die edge in row 46, between the multiplier rows of its slices.
# The lane RAMs and the memory RAMs are bound before, so it takes none of
# their sites.
OSCILLATOR_TABLES = {0: (LEFT, 46), 1: (RIGHT, 46)}

tables = 0
for side, (target_x, target_y) in OSCILLATOR_TABLES.items():
    names = [name for name in unbound_rams if name.startswith(f"receive_frontend.side[{side}].lookup.")]
    if len(names) != 1:
        fail(f"found {len(names)} oscillator table RAMs of frontend side {side}, expected 1")
    bind_nearest(names[0], target_x, target_y)
    tables += 1

print(f"floorplan: placed {tables} oscillator table block RAMs")

# Event tables
#
# The event table output runs to the shadow registers of the pulser groups
# under the top edge. Left free, the tables went to the two bottom RAM rows,
# and on seed 3 of runs/pnr-23 one at the bottom right corner missed the
# transmit clock by 5.80 ns of route. The top row is full with the lanes and
# the memory RAMs, so each table goes to the free site nearest the middle
# of the top edge, after the oscillator tables.
EVENT_TABLE_TARGET = ((LEFT + RIGHT) // 2, TOP)

names = sorted(name for name in unbound_rams if name.startswith("event_sequencer.table_ram["))
if len(names) != 2:
    fail(f"found {len(names)} event table RAMs, expected 2")
for name in names:
    bind_nearest(name, *EVENT_TABLE_TARGET)

print(f"floorplan: placed {len(names)} event table block RAMs")

# Each lane's three multipliers go to the nearest free sites of the
# multiplier row beside its RAMs. Each conditioning slice's two go to the
# die edge of its front end, in the multiplier row nearest its pins, and are
# bound first so the outer lanes do not take the edge sites.
lane_multiplier = re.compile(r"^beamformer_engine\.channel\[(\d+)\]\.")
slice_multiplier = re.compile(r"^receive_frontend\.slice\[(\d+)\]\.")

multiplier_sites = [site for site in multiplier_sites if ctx.checkBelAvail(site[3])]
groups = multiplier_groups(ctx, [("lane", lane_multiplier), ("slice", slice_multiplier)])

# set the target of each group
targets = {}
for channel in range(32):
    x = sum(ctx.getBelLocation(ctx.cells[name].bel).x for name in lane_cells[channel].values()) / RAMS_PER_LANE
    targets[("lane", channel)] = (x, MULTIPLIER_ROW[lane_row(channel)], 3)
targets.update(slice_targets(LEFT, RIGHT))

try:
    multipliers = bind_multipliers(ctx, STRENGTH_USER, multiplier_sites, groups, targets)
except FloorplanError as error:
    fail(str(error))

print(f"floorplan: placed {multipliers} multipliers of 32 lanes and 8 slices")

# Pattern samplers
#
# Each pattern_phase takes the toggle on the falling edge and passes it to
# a rising-edge stage half a period later. The placer pulled the sampler
# toward the toggle flop and left up to 3.2 ns of route in that half period
# (runs/pnr-14), so the toggle flop, its inverter, the sampler and the first
# stage are bound to three neighbouring tiles, where the placer left the
# first stages on every seed of that run.
SAMPLER_TILES = {"event_sequencer.phase": (70, 27), "receive_frontend.pattern": (72, 37)}


# A flop takes its data on DI from the logic cell of its slice half, or on M.
def single_net(cell, port_names):
    nets = [port.net for name, port in entries(cell.ports) if name in port_names and port.net is not None]
    return nets[0] if len(nets) == 1 else None


def only_flop_load(net):
    flops = [user.cell for user in entries(net.users)
             if user.cell.type == "TRELLIS_FF" and user.port in ("DI", "M")]
    return flops[0] if len(flops) == 1 else None


samplers = 0
for instance, (x, y) in SAMPLER_TILES.items():
    name = f"{instance}.toggle_half_TRELLIS_FF_Q"
    try:
        sampler = ctx.cells[name]
    except (KeyError, IndexError):
        fail(f"no falling-edge sampler {name}")
    toggle_net = single_net(sampler, ("DI", "M"))
    toggle = toggle_net.driver.cell if toggle_net is not None else None
    if toggle is None or toggle.type != "TRELLIS_FF":
        fail(f"{name} is not fed by a toggle flop")
    inverter_net = single_net(toggle, ("DI",))
    inverter = inverter_net.driver.cell if inverter_net is not None else None
    if inverter is None or inverter.type != "TRELLIS_COMB":
        fail(f"the toggle flop {toggle.name} has no logic cell on its data input")
    first_stage = only_flop_load(single_net(sampler, ("Q",)))
    if first_stage is None:
        fail(f"{name} does not feed exactly one flop")
    # A tile takes flops of one clock and edge only, so each goes to its own
    # tile of one row.
    placement = [(f"X{x - 1}/Y{y}/SLICEA.K0", inverter), (f"X{x - 1}/Y{y}/SLICEA.FF0", toggle),
                 (f"X{x}/Y{y}/SLICEA.FF0", sampler), (f"X{x + 1}/Y{y}/SLICEA.FF0", first_stage)]
    for bel, cell in placement:
        if not ctx.checkBelAvail(bel):
            fail(f"site {bel} for {cell.name} is not free")
        ctx.bindBel(bel, cell, STRENGTH_USER)
    for bel, cell in placement:
        if not ctx.isBelLocationValid(bel, False):
            fail(f"{cell.name} is not legal at site {bel}")
    samplers += 1

print(f"floorplan: placed {samplers} pattern samplers with their toggle flops and first stages")

# Pulser clear reset
#
# The pulser clear's copy of the transmit reset drives one LUT under the top
# edge, but seed 3 placed it at the bottom of the die, so it is bound under
# the pulser groups. The LUT that joins it with the safety force-off went to
# the middle of the die in runs/pnr-19, beside the safety block, and the
# route from there to the clear copies missed the transmit clock, so the LUT
# is bound in the tile of the copy.
PULSER_RESET_TILE = (64, 12)

pulser_reset = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith("event_sequencer.reset_tree.copy[4]."):
        pulser_reset.append(cell)

pinned = 0
if len(pulser_reset) != 1:
    fail(f"found {len(pulser_reset)} flops of the pulser reset copy, expected 1")
bel = f"X{PULSER_RESET_TILE[0]}/Y{PULSER_RESET_TILE[1]}/SLICEA.FF0"
ctx.bindBel(bel, pulser_reset[0], STRENGTH_USER)
if not ctx.isBelLocationValid(bel, False):
    fail(f"the pulser reset copy is not legal at site {bel}")
pinned += 1

clear_luts = []
for user in pulser_reset[0].ports["Q"].net.users:
    if user.cell.type == "TRELLIS_COMB":
        clear_luts.append(user.cell)
if len(clear_luts) != 1:
    fail(f"the pulser reset copy drives {len(clear_luts)} logic cells, expected 1")
bel = f"X{PULSER_RESET_TILE[0]}/Y{PULSER_RESET_TILE[1]}/SLICEB.K0"
ctx.bindBel(bel, clear_luts[0], STRENGTH_USER)
if not ctx.isBelLocationValid(bel, False):
    fail(f"the pulser clear LUT is not legal at site {bel}")
pinned += 1

print(f"floorplan: placed {pinned} pulser reset cells")

# match every logic cell
unit_cells = {}
logic_cells = []
for name, cell in ctx.cells:
    if cell.type in LOGIC_TYPES:
        logic_cells.append((name, cell))
        unit_cells[name] = unit_of(name)

# The packer clusters carry chains, each flop with the LUT that drives its
# data input, and each distributed RAM with its write port. nextpnr cannot
# legalise a cluster whose cells lie in two regions, and Yosys names a LUT
# after its output net, which can belong to another unit. Give every cluster
# the unit of most of its named cells, or leave it free on a tie.
LINKS = {"TRELLIS_COMB": ("FCI", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WCK", "WRE"),
         "TRELLIS_FF": ("DI", "M"),
         "TRELLIS_RAMW": ()}
parent = {}


def root(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


for name, cell in logic_cells:
    ports = [port for port, _ in entries(cell.ports)]
    for port in LINKS[cell.type]:
        if port not in ports:
            continue
        net = cell.ports[port].net
        if net is None or net.driver.cell is None or net.driver.cell.type not in LINKS:
            continue
        parent[root(name)] = root(net.driver.cell.name)

clusters = {}
for name, _ in logic_cells:
    clusters.setdefault(root(name), []).append(name)
split_clusters = 0
for members in clusters.values():
    if len(members) == 1:
        continue
    votes = {}
    for name in members:
        if unit_cells[name] is not None:
            votes[unit_cells[name]] = votes.get(unit_cells[name], 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if len(ranked) > 1:
        split_clusters += 1
    unit = ranked[0][0] if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]) else None
    for name in members:
        unit_cells[name] = unit

need = {}
for name, cell in logic_cells:
    unit = unit_cells[name]
    if unit is not None:
        need.setdefault(unit, {}).setdefault(cell.type, 0)
        need[unit][cell.type] += 1

# A unit that matches nothing means its hierarchy was renamed.
empty = [unit for unit in UNITS if unit not in need]
if empty:
    fail(f"no logic cell matches the units {empty}")


# count the logic sites of every tile
site_counts = {}
for tile, bels in logic_bels.items():
    counts = site_counts.setdefault(tile, {})
    for bel_type, _ in bels:
        counts[bel_type] = counts.get(bel_type, 0) + 1


def sized(unit, extents, make):
    try:
        return grown(unit, need.get(unit, {}), site_counts, extents, make)
    except FloorplanError as error:
        fail(str(error))


regions = {}

# Pulser groups sit in the band under the top edge, each over the pads of
# its own channels. Pulser channel c drives pads 2c and 2c + 1.
BAND_BOTTOM = 9
pulser_pads = {}
for name, cell in ctx.cells:
    match = re.match(r"^pulser_ctrl\[(\d+)\]", name)
    if match and cell.type == "TRELLIS_IO":
        attributes = dict((key, str(value)) for key, value in entries(cell.attrs))
        site = re.match(r"^X(\d+)/Y\d+/", attributes.get("BEL", ""))
        if site:
            pulser_pads[int(match.group(1)) // 2] = int(site.group(1))
if len(pulser_pads) != 32:
    fail(f"found the pads of {len(pulser_pads)} of 32 pulser channels")
group_bounds = []
for group in PULSER_GROUPS:
    xs = [pulser_pads[channel] for channel in group]
    group_bounds.append([min(xs), max(xs)])

# The widest gap between neighbouring groups lies between banks 0 and 1 and
# holds the bridge pads.
gaps = [right[0] - left[1] for left, right in zip(group_bounds, group_bounds[1:])]
bridge_gap = gaps.index(max(gaps))

# split the gap between neighbouring groups
for left_group, right_group in zip(group_bounds, group_bounds[1:]):
    if right_group[0] - left_group[1] <= 4:
        middle = (left_group[1] + right_group[0]) // 2
        left_group[1], right_group[0] = middle, middle + 1
    else:
        left_group[1] += 2
        right_group[0] -= 2
group_bounds[0][0] = LEFT
group_bounds[-1][1] = RIGHT
for index, (x0, x1) in enumerate(group_bounds):
    regions[f"pulsers {index}"] = (x0, TOP, x1, BAND_BOTTOM)

# The sequencer and its delay shadows share the band over the groups left
# of the bridge, where most of their loads are.
regions["transmit"] = (LEFT, TOP, group_bounds[bridge_gap][1], BAND_BOTTOM)

# Bridge, register master and log compression sit under the bridge pads,
# between the two pulser blocks, and grow down from the top edge.
bridge_x0, bridge_x1 = group_bounds[bridge_gap][1] + 1, group_bounds[bridge_gap + 1][0] - 1
regions["bridge"] = sized("bridge", logic_rows, lambda bottom: (bridge_x0, TOP, bridge_x1, bottom))

# Front ends take a strip at their die edge beside their LVDS pads, rows 11
# to 69, and grow inward. Memory sides take the edge below them, beside the
# SDRAM command pads, and grow inward the same way.
STRIP_TOP, STRIP_BOTTOM = 11, 69
MEMORY_TOP = 71
regions["front ends 0 and 1"] = sized("front ends 0 and 1", columns,
                                      lambda x: (LEFT, STRIP_TOP, x, STRIP_BOTTOM))
regions["front ends 2 and 3"] = sized("front ends 2 and 3", columns[::-1],
                                      lambda x: (x, STRIP_TOP, RIGHT, STRIP_BOTTOM))
MINIMUM_WIDTH = 3
regions["memory A"] = sized("memory A", columns[MINIMUM_WIDTH - 1:],
                            lambda x: (LEFT, MEMORY_TOP, x, BOTTOM))
regions["memory B"] = sized("memory B", columns[::-1][MINIMUM_WIDTH - 1:],
                            lambda x: (x, MEMORY_TOP, RIGHT, BOTTOM))

# The shared memory control sits at the bottom centre between both sides.
centre = (LEFT + RIGHT) // 2
regions["memory control"] = sized("memory control", range(1, centre),
                                  lambda half: (centre - half, MEMORY_TOP, centre + half, BOTTOM))

# The engine takes every logic tile that no other region holds.
region_tiles = {name: rectangle(site_counts, bounds) for name, bounds in regions.items()}
taken = set().union(*region_tiles.values())
region_tiles["engine"] = set(logic_bels) - taken

# check every region against the units inside it
try:
    report = check_regions(region_tiles, need, site_counts)
except FloorplanError as error:
    fail(str(error))

# The regions are always sized and checked. UNIT_REGIONS=0 leaves them out
# of the placement, because no seed with them has finished placement within
# the run time yet (runs/pnr-10).
if os.environ.get("UNIT_REGIONS", "1") == "0":
    print(f"floorplan: unit regions off, {len(logic_cells)} logic cells left to the placer")
    region_tiles = {}

# create the regions and constrain the cells
for name, tiles in region_tiles.items():
    if name in regions:
        ctx.createRectangularRegion(name, *regions[name])
    else:
        ctx.createRectangularRegion(name, 1, 1, 0, 0)
        for tile in sorted(tiles):
            for _, bel in logic_bels[tile]:
                ctx.addBelToRegion(name, bel)

constrained = 0
for name, cell in logic_cells:
    unit = unit_cells[name]
    if unit is not None and unit in region_tiles and cell.bel is None:
        ctx.constrainCellToRegion(name, unit)
        constrained += 1

for name, total, available in (report if region_tiles else []):
    tiles = region_tiles[name]
    xs = [x for x, _ in tiles]
    ys = [y for _, y in tiles]
    bounds = f"x {min(xs)}-{max(xs)} y {min(ys)}-{max(ys)}" if name in regions else f"rest, {len(tiles)} tiles"
    usage = ", ".join(f"{bel_type} {total.get(bel_type, 0)}/{available.get(bel_type, 0)}" for bel_type in LOGIC_TYPES)
    print(f"floorplan: region {name}: {bounds}: {usage}")
free = len(logic_cells) - constrained
if region_tiles:
    print(f"floorplan: constrained {constrained} logic cells to {len(region_tiles)} regions, "
          f"{free} left free, {split_clusters} clusters split between units")
