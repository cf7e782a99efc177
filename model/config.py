"""Configurations and register writes"""

import copy
import math

from model.delay import is_curved
from model.geometry import (CURVED_RADIUS, PATH_UNIT, TABLE_ENTRIES, aperture_starts,
                            curved_event_table, curved_probe, event_table, start_table)

VIRTUAL_SOURCE_DEPTH = 2078
CURVED_DEPTH_STEP = 28

DEFAULT_IMAGE = {
    "cols": 192,
    "rows": 512,
    "x0": -3895,
    "dx": 41,
    "dz": 30,
    "fn4": 6,
    "kappa": 1024,
    "sum_shift": 7,
}

BASE = {
    "seed": 1,
    "aperture_starts": aperture_starts(16),
    "zv": VIRTUAL_SOURCE_DEPTH,
    "image": DEFAULT_IMAGE,
    "conditioning": {
        "nco_inc": 715827883,
        "dc_shift": 8,
        "window_delay": 0,
        "channel_enable": 0xFFFFFFFF,
    },
    "transmit": {"event_period": 333328, "run": 1},
    "output": {"log_offset": 16, "output_enable": 1},
    "pulse": {"centre": 5e6, "bandwidth": 0.6},
    "noise_rms": 2.0,
    "dc_offset": 16,
    "targets": [],
    "speckle": None,
    "lane_files": True,
}


def target(x, z, amplitude, phase_deg=0.0, locked=False):
    return {"x_u": x, "z_u": z, "amplitude": amplitude,
            "phase_deg": phase_deg, "locked": locked}


def arc_target(depth, index, amplitude, phase_deg=0.0, locked=False, probe=None):
    """A point at depth u below the face on the radial line of grid index."""
    probe = probe or curved_probe()
    radius = probe["radius_u"] + depth
    angle = index * probe["grid_step"]
    point = target(radius * math.sin(angle), radius * math.cos(angle) - probe["radius_u"],
                   amplitude, phase_deg, locked)
    point.update({"depth_u": depth, "index": index})
    return point


def nearest_row(depth_mm, dz):
    return int(round(depth_mm * 1e-3 / (dz * PATH_UNIT)))


def _make(name, **changes):
    config = copy.deepcopy(BASE)
    config["name"] = name
    for key, value in changes.items():
        if isinstance(value, dict) and isinstance(config.get(key), dict):
            config[key].update(value)
        else:
            config[key] = value
    return config


def _full():
    dz = DEFAULT_IMAGE["dz"]
    targets = [target(0, nearest_row(depth, dz) * dz, 1000.0) for depth in (20, 40, 60)]
    speckle = {"x_mm": [6.0, 16.0], "z_mm": [10.0, 70.0], "density_per_mm2": 30.0,
               "sigma": 24.0}
    return _make("full", targets=targets, speckle=speckle, lane_files=False)


def _reduced():
    image = {"cols": 16, "rows": 64, "x0": -8 * 41}
    speckle = {"x_mm": [-2.0, 2.0], "z_mm": [2.0, 9.5], "density_per_mm2": 30.0,
               "sigma": 24.0}
    return _make("reduced", aperture_starts=[45, 51], image=image,
                 targets=[target(0, 40 * 30, 800.0)], speckle=speckle,
                 transmit={"event_period": 48000})


def _fullscale16():
    # A small F-number and the largest depth step bring every event's aperture
    # onto the target, and the lower shift drives every partial to the clip.
    image = {"cols": 8, "rows": 32, "x0": -4 * 41, "dz": 63, "fn4": 1, "sum_shift": 6}
    return _make("fullscale16", image=image, targets=[target(0, 28 * 63, 2200.0)],
                 transmit={"event_period": 48000})


def _deep_offaxis():
    # A depth step of 32 puts row 511 on sample 1,022 on axis, and the aperture
    # to one side of the target pushes its outer lanes past sample 1,023.
    image = {"cols": 8, "rows": 512, "x0": -4 * 41, "dz": 32}
    return _make("deep_offaxis", aperture_starts=[64], image=image,
                 targets=[target(0, 511 * 32, 1000.0)],
                 transmit={"event_period": 48000})


def _rot45():
    image = {"cols": 8, "rows": 64, "x0": -4 * 41}
    return _make("rot45", aperture_starts=[48], image=image,
                 targets=[target(0, 48 * 30, 2047.0, phase_deg=45.0, locked=True)],
                 noise_rms=0.0, dc_offset=0, transmit={"event_period": 48000})


# Curved probe

def _make_curved(name, image, **changes):
    image = dict({"geometry": "curved", "rho": CURVED_RADIUS}, **image)
    return _make(name, image=image, probe=curved_probe(), **changes)


def _full_curved():
    dz = CURVED_DEPTH_STEP
    targets = [arc_target(nearest_row(depth, dz) * dz, 0, 1000.0) for depth in (20, 40, 60)]
    speckle = {"x_mm": [6.0, 16.0], "z_mm": [10.0, 70.0], "density_per_mm2": 30.0,
               "sigma": 24.0}
    return _make_curved("full_curved", {"x0": -191, "dx": 2, "dz": dz}, targets=targets,
                        speckle=speckle, lane_files=False)


def _curved_reduced():
    image = {"cols": 16, "rows": 64, "x0": -16, "dx": 2}
    speckle = {"x_mm": [-2.0, 2.0], "z_mm": [2.0, 9.5], "density_per_mm2": 30.0,
               "sigma": 24.0}
    return _make_curved("curved_reduced", image, aperture_starts=[45, 51],
                        targets=[arc_target(40 * 30, 0, 800.0)], speckle=speckle,
                        transmit={"event_period": 48000})


def _curved_sources():
    # ZV = 0 puts event 0's source on the face at grid index 0, which is column
    # 8, and element 68 lies on column 15. Both paths then grow by exactly 63
    # per row, the most that six digits hold. The last event has its source
    # beyond the centre, so every lane of it has weight 0.
    image = {"cols": 16, "rows": 64, "x0": -16, "dx": 2, "dz": 63}
    targets = [arc_target(16 * 63, 0, 800.0), arc_target(48 * 63, -7, 800.0)]
    return _make_curved("curved_sources", image, aperture_starts=[48, 44, 52, 48, 48],
                        zv=[0, 1000, 2078, 5000, CURVED_RADIUS + 100], targets=targets,
                        transmit={"event_period": 48000})


def _curved_edges():
    # The columns at one edge of the sector see an aperture at the other edge,
    # so m reaches 382. Their chords (about 10,400 u) stay above 2 z_r on every
    # row, so only APOD_FNUM 0 gives those lanes weight 1.
    image = {"cols": 8, "rows": 64, "x0": -191, "dx": 2, "dz": 63, "fn4": 0}
    return _make_curved("curved_edges", image, aperture_starts=[96],
                        targets=[arc_target(40 * 63, -185, 1500.0)],
                        transmit={"event_period": 48000})


def _curved_short():
    # Columns on the elements 60 to 67, so the lanes with m = 0 have weight 1 on row 0
    image = {"cols": 8, "rows": 1, "x0": -10, "dx": 3}
    return _make_curved("curved_short", image, aperture_starts=[45, 51],
                        targets=[arc_target(30, 0, 1500.0)],
                        transmit={"event_period": 48000})


def _curved_long():
    # The aperture at the edge of the sector pushes the outer lanes of the
    # centre columns past sample 1,023 on the deepest rows.
    image = {"cols": 8, "rows": 512, "x0": -8, "dx": 2, "dz": 31}
    return _make_curved("curved_long", image, aperture_starts=[96],
                        targets=[arc_target(500 * 31, 0, 1000.0)],
                        transmit={"event_period": 48000})


CONFIGS = {
    "reduced": _reduced,
    "full": _full,
    "fullscale16": _fullscale16,
    "deep_offaxis": _deep_offaxis,
    "rot45": _rot45,
    "curved_reduced": _curved_reduced,
    "curved_sources": _curved_sources,
    "curved_edges": _curved_edges,
    "curved_short": _curved_short,
    "curved_long": _curved_long,
    "full_curved": _full_curved,
}


def get(name):
    if name not in CONFIGS:
        raise KeyError(f"unknown configuration {name!r}; known: {', '.join(CONFIGS)}")
    return with_events(CONFIGS[name]())


def with_events(config):
    image = config["image"]
    if not is_curved(image):
        config["events"] = event_table(config["aperture_starts"], config["zv"])
        return config

    starts = config["aperture_starts"]
    depths = config["zv"] if isinstance(config["zv"], list) else [config["zv"]] * len(starts)
    config["events"] = curved_event_table(starts, depths, config["probe"])

    # Fill the table up to the largest entry the engine reads, and set ML to it
    image.pop("table", None)
    largest = max(table_reads(image, event) for event in config["events"])
    image["table"] = start_table(image["rho"], config["probe"]["grid_step"], largest + 1)
    image["last"] = largest
    return config


def table_reads(image, event):
    """Largest start entry that any lane or the source of one event reads.

    A lane reads entry m & 511. A source reads entry mv only when mv is
    below 512 and ZV is not above RHO, because the engine forms every other
    transmit start without the table.
    """
    x = [image["x0"] + image["dx"] * c for c in range(image["cols"])]
    reads = [abs(column - lane) & (TABLE_ENTRIES - 1) for column in x for lane in event["xe"]]
    if event["zv"] <= image["rho"]:
        reads += [abs(column - event["xv"]) for column in x
                  if abs(column - event["xv"]) < TABLE_ENTRIES]
    return max(reads)


# Register writes in host order

def register_writes(config):
    image = config["image"]
    cond = config["conditioning"]
    events = config["events"]
    writes = []

    # Engine event table
    for k, event in enumerate(events):
        writes.append((0x3400 + 64 * k, event["xv"]))
        writes.append((0x3401 + 64 * k, event["zv"]))
        for channel, x in enumerate(event["xe"]):
            writes.append((0x3420 + 64 * k + channel, x))

    # Geometry
    writes += [
        (0x3000, image["cols"]),
        (0x3001, image["rows"]),
        (0x3002, image["x0"]),
        (0x3003, image["dx"]),
        (0x3004, image["dz"]),
        (0x3005, image["fn4"]),
        (0x3006, image["kappa"]),
        (0x3007, image["sum_shift"]),
    ]

    # Curved start table, then the last entry, the radius and the mode
    if is_curved(image):
        table = image["table"]
        for m in range(len(table["r0"])):
            for field, name in enumerate(("r0", "e0", "b", "w")):
                writes.append((0x3800 + 4 * m + field, table[name][m]))
        writes.append((0x300A, image["last"]))
        writes.append((0x3009, image["rho"]))
        writes.append((0x3008, 1))

    # Conditioning
    writes += [
        (0x1000, cond["nco_inc"]),
        (0x1001, cond["dc_shift"]),
        (0x1002, cond["window_delay"]),
        (0x1003, cond["channel_enable"]),
    ]

    # Transmit
    writes.append((0x2000, config["transmit"]["event_period"]))
    writes.append((0x2001, len(events)))
    for k, event in enumerate(events):
        for channel, delay in enumerate(event["tx_delay"]):
            writes.append((0x2200 + 32 * k + channel, delay))
    for k, event in enumerate(events):
        for word, pattern in enumerate(event["mux_pattern"]):
            writes.append((0x2400 + 4 * k + word, pattern))

    # Memory and output
    writes.append((0x4002, config["output"]["log_offset"]))
    writes.append((0x0006, config["output"]["output_enable"]))

    writes.append((0x2002, config["transmit"]["run"]))
    return [(address, data & 0xFFFFFFFF) for address, data in writes]
