"""Probe and event geometry"""

import math

import numpy as np

from model.tables import round_half_up

SOUND_SPEED = 1540.0
ADC_RATE = 30e6
BASEBAND_RATE = 10e6
PATH_UNIT = SOUND_SPEED / BASEBAND_RATE / 32

CHANNELS = 32
ELEMENTS = 128
PITCH = 62
APERTURE = 32
ADC_SAMPLES = 3072
STORE_SAMPLES = 1024


def element_x(element):
    return PITCH * element - PITCH * (ELEMENTS - 1) // 2


def aperture_starts(events):
    if events == 1:
        return [(ELEMENTS - APERTURE) // 2]
    span = ELEMENTS - APERTURE
    return [round_half_up(span * k / (events - 1)) for k in range(events)]


def channel_elements(start):
    return [start + (channel - start) % APERTURE for channel in range(CHANNELS)]


def event_entry(start, zv):
    elements = channel_elements(start)
    xe = [element_x(e) for e in elements]
    xv = (element_x(start) + element_x(start + APERTURE - 1)) // 2

    # Fire delays in 6.25 ns steps, two path units each
    tx_delay = []
    for x in xe:
        path = math.hypot(x - xv, zv) - zv
        tx_delay.append(round_half_up(path / 2))

    mux = [0, 0, 0, 0]
    for e in elements:
        mux[e // 32] |= 1 << (e % 32)

    return {
        "aperture_start": start,
        "elements": elements,
        "xe": xe,
        "xv": xv,
        "zv": zv,
        "tx_delay": tx_delay,
        "mux_pattern": mux,
    }


def event_table(starts, zv):
    return [event_entry(start, zv) for start in starts]


def column_positions(image):
    return image["x0"] + image["dx"] * np.arange(image["cols"], dtype=np.int64)


# Curved probe

CURVED_RADIUS = 10390
CURVED_PITCH_MM = 0.41
CURVED_RADIUS_MM = 50.0
GRID_PER_ELEMENT = 3
GRID_STEP = CURVED_PITCH_MM / CURVED_RADIUS_MM / GRID_PER_ELEMENT
FIRST_ELEMENT_INDEX = -190
TABLE_ENTRIES = 512
SOURCE_DEPTH_LIMIT = 1 << 15

# Register widths of the start table
R0_LIMIT = 1 << 15
B_LIMIT = 1 << 23
W_LIMIT = 1 << 16


def curved_probe():
    return {
        "shape": "curved",
        "radius_u": CURVED_RADIUS,
        "radius_mm": CURVED_RADIUS_MM,
        "elements": ELEMENTS,
        "pitch_mm": CURVED_PITCH_MM,
        "grid_step": GRID_STEP,
        "grid_per_element": GRID_PER_ELEMENT,
        "first_index": FIRST_ELEMENT_INDEX,
    }


def element_index(element, probe):
    return probe["grid_per_element"] * element + probe["first_index"]


def arc_point(radius, index, probe):
    """Cartesian (x, z) in u of the point at radius from the centre, apex at the origin."""
    angle = index * probe["grid_step"]
    return radius * math.sin(angle), radius * math.cos(angle) - probe["radius_u"]


def start_table(rho, grid_step, entries):
    """R0, E0, b and w of the curved start table for m = 0 to entries - 1."""
    if not 0 < entries <= TABLE_ENTRIES:
        raise ValueError(f"the start table holds 1 to {TABLE_ENTRIES} entries, not {entries}")
    table = {"r0": [], "e0": [], "b": [], "w": []}
    for m in range(entries):
        # Take 1 - cos d as 2 sin^2(d / 2), which keeps the small angles exact
        half = math.sin(m * grid_step / 2)
        versine = 2 * half * half
        square = round_half_up(4 * rho * rho * half * half)
        root = math.isqrt(square)
        table["r0"].append(root)
        table["e0"].append(square - root * root)
        table["b"].append(round_half_up(512 * rho * versine))
        table["w"].append(round_half_up(65536 * versine))

    # Check every entry against its register field
    for name, limit in (("r0", R0_LIMIT), ("b", B_LIMIT), ("w", W_LIMIT)):
        over = [m for m, value in enumerate(table[name]) if value >= limit]
        if over:
            raise ValueError(f"start table {name}[{over[0]}] = {table[name][over[0]]} is not below "
                             f"{limit} (RHO {rho}, {len(over)} entries over)")
    return table


def curved_event_entry(start, zv, probe):
    rho = probe["radius_u"]
    elements = channel_elements(start)
    xe = [element_index(e, probe) for e in elements]
    xv = (element_index(start, probe) + element_index(start + APERTURE - 1, probe)) // 2
    if not 0 <= zv < SOURCE_DEPTH_LIMIT:
        raise ValueError(f"virtual source depth {zv} must lie between 0 and {SOURCE_DEPTH_LIMIT - 1}")
    element_xz = [arc_point(rho, x, probe) for x in xe]
    source_xz = arc_point(rho - zv, xv, probe)

    # Fire delays in 6.25 ns steps, from the source on the radial line of XV
    tx_delay = []
    for x, z in element_xz:
        path = math.hypot(x - source_xz[0], z - source_xz[1]) - zv
        tx_delay.append(round_half_up(path / 2))

    # A source beyond the centre (ZV above RHO) is nearer to every element
    # than ZV. Clamp its delays at 0, because TX_DELAY has no sign.
    if zv > rho:
        tx_delay = [max(delay, 0) for delay in tx_delay]

    mux = [0, 0, 0, 0]
    for e in elements:
        mux[e // 32] |= 1 << (e % 32)

    return {
        "aperture_start": start,
        "elements": elements,
        "xe": xe,
        "xv": xv,
        "zv": zv,
        "tx_delay": tx_delay,
        "mux_pattern": mux,
        "element_xz": [list(point) for point in element_xz],
        "source_xz": list(source_xz),
    }


def curved_event_table(starts, depths, probe):
    return [curved_event_entry(start, zv, probe) for start, zv in zip(starts, depths)]
