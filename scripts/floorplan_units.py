# Floorplan units and region sizing

import re

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# A region grows until its units fill at most TARGET_FILL of each logic site
# type. A region above MAX_FILL stops the run, because the static placer
# then keeps spreading instead of reporting that it cannot legalise. The
# engine takes the tiles left over, and at 75% the others left it 90.3% of
# its flip-flop sites once the output skid registers were added.
TARGET_FILL = 0.77
MAX_FILL = 0.90

# The channel groups of pulser_outputs.sv, each with its own copies of the
# delay word, write slot and timer. Groups 0 to 2 are in bank 0 and group 3
# in bank 1.
PULSER_GROUPS = [range(0, 10), range(10, 19), range(19, 28), range(28, 32)]

UNITS = [f"pulsers {index}" for index in range(len(PULSER_GROUPS))] + [
    "transmit", "bridge", "front ends 0 and 1", "front ends 2 and 3", "memory A", "memory B", "memory control",
    "engine"]


class FloorplanError(Exception):
    pass


def pulser_group(channel):
    for index, group in enumerate(PULSER_GROUPS):
        if channel in group:
            return f"pulsers {index}"
    raise FloorplanError(f"pulser channel {channel} is in no group")


# The clear copy after the last group resets the shared timer, which stays
# with the sequencer.
def pulser_copy(index):
    return f"pulsers {index}" if index < len(PULSER_GROUPS) else "transmit"


def front_end_side(front_end):
    return "front ends 0 and 1" if front_end < 2 else "front ends 2 and 3"


# The first rule that matches a cell name gives its unit, and a rule
# without a unit leaves the cell free. Rules name hierarchy prefixes, never
# generated flop names, so copies made inside a unit follow it.
RULES = [
    (r"^event_sequencer\.pulsers\.channel\[(\d+)\]\.", lambda match: pulser_group(int(match.group(1)))),
    (r"^event_sequencer\.pulsers\.group\[(\d+)\]\.", lambda match: pulser_copy(int(match.group(1)))),
    (r"^event_sequencer\.pulsers\.clear_sync\.copy\[(\d+)\]\.", lambda match: pulser_copy(int(match.group(1)))),
    # the SPI shifters and their pin flops belong at the bottom bank
    (r"^event_sequencer\.(?:fe_spi|mux_spi|pin\[\d+\])\.", None),
    (r"^event_sequencer\.", "transmit"),
    (r"^receive_frontend\.capture\.g_front_end\[(\d)\]\.", lambda match: front_end_side(int(match.group(1)))),
    (r"^receive_frontend\.hold\[(\d)\]\.", lambda match: front_end_side(int(match.group(1)))),
    (r"^receive_frontend\.slice\[(\d)\]\.", lambda match: front_end_side(int(match.group(1)) // 2)),
    # The line store's fabric logic is its engine-clock read side and the
    # write registers of each channel, so both stay with the lane RAMs.
    (r"^receive_frontend\.store\.", "engine"),
    # each SDRAM side with its pads and its own reset copy
    (r"^image_memory\.(?:reset_)?side_a\.", "memory A"),
    (r"^image_memory\.(?:reset_)?side_b\.", "memory B"),
    (r"^image_memory\.", "memory control"),
    (r"^host_bridge\.", "bridge"),
    (r"^log_output\.", "bridge"),
    (r"^beamformer_engine\.", "engine"),
]
RULES = [(re.compile(pattern), unit) for pattern, unit in RULES]


def first_rule(name):
    for index, (pattern, unit) in enumerate(RULES):
        match = pattern.match(name)
        if match:
            return index, (unit(match) if callable(unit) else unit)
    return None, None


def unit_of(name):
    return first_rule(name)[1]


def rectangle(site_counts, bounds):
    x0, y0, x1, y1 = bounds
    return {(x, y) for (x, y) in site_counts if x0 <= x <= x1 and y0 <= y <= y1}


def capacity(site_counts, tiles):
    available = {}
    for tile in tiles:
        for site_type, count in site_counts[tile].items():
            available[site_type] = available.get(site_type, 0) + count
    return available


def fill(need, site_counts, tiles):
    available = capacity(site_counts, tiles)
    worst = 0.0
    for site_type, count in need.items():
        if count and not available.get(site_type):
            return float("inf")
        if count:
            worst = max(worst, count / available[site_type])
    return worst


def grown(unit, need, site_counts, extents, make):
    # take the first extent at which the unit fits its target fill
    for extent in extents:
        bounds = make(extent)
        if not need or fill(need, site_counts, rectangle(site_counts, bounds)) <= TARGET_FILL:
            return bounds
    raise FloorplanError(f"{unit} does not fit its region at {TARGET_FILL:.0%} of its sites, needs {need}")


def check_regions(region_tiles, needs, site_counts):
    # every region against the units that lie wholly inside it
    report = []
    for name, tiles in region_tiles.items():
        total = {}
        for unit, unit_tiles in region_tiles.items():
            if unit in needs and unit_tiles <= tiles:
                for site_type, count in needs[unit].items():
                    total[site_type] = total.get(site_type, 0) + count
        available = capacity(site_counts, tiles)
        for site_type, count in total.items():
            if count > MAX_FILL * available.get(site_type, 0):
                raise FloorplanError(f"{name} needs {count} {site_type} but holds {available.get(site_type, 0)} "
                                     f"(limit {MAX_FILL:.0%})")
        report.append((name, total, available))
    return report
