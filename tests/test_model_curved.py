"""Curved-array model tests"""

import copy
import hashlib
import math
import os
import sys
import tempfile

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import config as configs, curved_check, delay, frontend, image, vectors  # noqa: E402
from model.geometry import (CURVED_RADIUS, GRID_STEP, PATH_UNIT, SOUND_SPEED,  # noqa: E402
                            curved_event_table, start_table)

CURVED = ["curved_reduced", "curved_sources", "curved_edges", "curved_short", "curved_long",
          "full_curved"]
SMALL = CURVED[:-1]


def quiet(_):
    pass


def spec_starts(config, event):
    """m, D0, B, mv, Dv_0, Bv and the lanes of weight 0 written out from the specification."""
    img = config["image"]
    table = {name: np.array(values, dtype=np.int64) for name, values in img["table"].items()}
    x = img["x0"] + img["dx"] * np.arange(img["cols"], dtype=np.int64)
    m = np.abs(x[:, None] - np.array(event["xe"], dtype=np.int64)[None, :])
    mv = np.abs(x - event["xv"])
    dz, zv, rho_v = img["dz"], event["zv"], img["rho"] - event["zv"]
    last = img["last"]

    # A far transmit start takes b = w = 0
    near_v = (mv <= last) & (zv <= img["rho"])
    b_v = np.where(near_v, table["b"][np.where(near_v, mv, 0)], 0)
    w_v = np.where(near_v, table["w"][np.where(near_v, mv, 0)], 0)
    return {
        "m": m,
        "d0": table["r0"][m & 511] ** 2 + table["e0"][m & 511],
        "b": (dz * (table["b"][m & 511] >> 4) + 8) >> 4,
        "mv": mv,
        "dv0": zv * zv + ((rho_v * b_v + 128) >> 8),
        "bv": (2 * dz * rho_v * w_v + 32768) >> 16,
        "excluded": (m > last) | ~near_v[:, None],
    }


# Start table

def test_table_entries_by_hand():
    # d = G: 4 RHO^2 sin^2(G/2) = 806.52, 512 RHO (1 - cos G) = 19.87, 65536 (1 - cos G) = 0.245
    table = start_table(CURVED_RADIUS, GRID_STEP, 3)
    assert table == {"r0": [0, 28, 56], "e0": [0, 23, 90], "b": [0, 20, 79], "w": [0, 0, 1]}


def test_table_formulas_and_fields():
    table = start_table(CURVED_RADIUS, GRID_STEP, 383)
    margin = 1.0
    for m in range(383):
        d = m * GRID_STEP
        half = math.sin(d / 2)
        for exact in (4 * CURVED_RADIUS ** 2 * half * half, 1024 * CURVED_RADIUS * half * half,
                      131072 * half * half):
            if m:
                margin = min(margin, abs(exact - math.floor(exact) - 0.5))
        square = math.floor(4 * CURVED_RADIUS ** 2 * math.sin(d / 2) ** 2 + 0.5)
        assert table["r0"][m] ** 2 + table["e0"][m] == square
        assert 0 <= table["e0"][m] <= 2 * table["r0"][m]
        assert table["b"][m] == math.floor(512 * CURVED_RADIUS * (1 - math.cos(d)) + 0.5)
        assert table["w"][m] == math.floor(65536 * (1 - math.cos(d)) + 0.5)
        assert table["r0"][m] < 1 << 15 and table["e0"][m] < 1 << 16
        assert table["b"][m] < 1 << 23 and table["w"][m] < 1 << 16
    print(f"entry 382: R0 {table['r0'][382]}, b {table['b'][382]}, w {table['w'][382]}, "
          f"nearest tie {margin:.4f}")

    # No entry lies near a rounding tie, so any rounding library gives the same table
    assert margin > 1e-3


def test_table_range_checks():
    # The default probe fills all 512 entries, m = 511 being 80.03 degrees
    table = start_table(CURVED_RADIUS, GRID_STEP, 512)
    assert (table["r0"][511], table["b"][511], table["w"][511]) == (13360, 4398389, 54186)
    print(f"default probe, entry 511: b {table['b'][511]} of {1 << 23}")

    # The largest radius fits up to 89 degrees
    table = start_table(16383, math.radians(89) / 511, 512)
    assert max(table["b"]) == 8241704 and max(table["w"]) == 64392 and max(table["r0"]) == 22965

    # At 90 degrees w reaches 2^16 first, while b = 512 RHO stays below 2^23
    with pytest.raises(ValueError, match=r"w\[511\] = 65536"):
        start_table(16383, math.radians(90) / 511, 512)

    # b on its own needs a radius above the 14 bits of GEOM_RHO
    table = start_table(20000, math.radians(85) / 511, 479)
    assert max(table["b"]) >= 1 << 22
    with pytest.raises(ValueError, match=r"b\[479\] = 8405039"):
        start_table(20000, math.radians(85) / 511, 512)

    # R0 and w past their fields, and a table longer than 512
    with pytest.raises(ValueError, match=r"r0\["):
        start_table(20000, 0.005, 512)
    with pytest.raises(ValueError, match=r"w\["):
        start_table(1000, math.radians(100) / 511, 512)
    with pytest.raises(ValueError):
        start_table(CURVED_RADIUS, GRID_STEP, 513)


# Recurrences

@pytest.mark.parametrize("name", CURVED)
def test_recurrence_against_integer_root(name):
    config = configs.get(name)
    img = config["image"]
    dz = img["dz"]
    r = np.arange(img["rows"], dtype=np.int64)
    rng = np.random.default_rng(5)
    for k, event in enumerate(config["events"]):
        transmit, receive, _ = delay.distances_by_row(img, event)
        spec = spec_starts(config, event)

        # Receive: D_r = D0 + r^2 DZ^2 + r B
        square = (spec["d0"][None] + (r * r * dz * dz)[:, None, None]
                  + r[:, None, None] * spec["b"][None])
        assert np.array_equal(receive, delay.isqrt_array(square)), f"{name} event {k} receive"

        # Transmit: Dv_r = Dv_0 + sum of Av = Dv_0 + r^2 DZ^2 + 2 r ZV DZ + r Bv
        zv = event["zv"]
        square_v = (spec["dv0"][None] + (r * r * dz * dz + 2 * r * zv * dz)[:, None]
                    + r[:, None] * spec["bv"][None])
        assert np.array_equal(transmit + zv, delay.isqrt_array(square_v)), f"{name} event {k} transmit"

        # Spot-check the float-based root with exact integers
        for flat in rng.integers(0, square.size, 200):
            value = int(square.flat[flat])
            assert int(receive.flat[flat]) == math.isqrt(value)
        assert all(int(transmit[0, c]) + zv == math.isqrt(int(spec["dv0"][c]))
                   for c in range(img["cols"]))
    print(f"{name}: {len(config['events'])} events of {img['cols']} x {img['rows']} match the integer roots")


@pytest.mark.parametrize("name", SMALL)
def test_hardware_order_matches_vector_form(name):
    config = configs.get(name)
    for k, event in enumerate(config["events"]):
        scalar = delay.delays_issue_order(config["image"], event, 0x7FFFFFFE)
        vector = delay.delays(config["image"], event, 0x7FFFFFFE)
        for field in ("path", "sample", "fraction", "phase", "rotation", "weight"):
            assert np.array_equal(scalar[field], vector[field]), f"{name} event {k} {field}"
        assert np.array_equal(scalar["carried_phase"], scalar["phase"])
    print(f"{name}: issue-order recurrences match the vector form")


def test_weight_rules():
    config = configs.get("curved_reduced")
    img = config["image"]
    event = config["events"][0]
    fields = delay.delays(img, event)
    spec = spec_starts(config, event)
    r0 = np.array(img["table"]["r0"])[spec["m"]]
    columns = np.array([c for c, _ in delay.pixels_in_issue_order(img["cols"], img["rows"])])
    rows = np.array([r for _, r in delay.pixels_in_issue_order(img["cols"], img["rows"])])
    expected = (img["fn4"] * r0[columns] <= 2 * img["dz"] * rows[:, None]) & (fields["sample"] <= 1022)
    assert np.array_equal(fields["weight"], expected.astype(np.int64))
    assert fields["weight"].any() and not fields["weight"].all()

    # The start phase is R0 KAPPA on row 0
    _, receive, _ = delay.distances_by_row(img, event)
    assert np.array_equal(receive[0], r0)


def issue_columns(img):
    return np.array([c for c, _ in delay.pixels_in_issue_order(img["cols"], img["rows"])])


def test_lanes_beyond_the_table():
    # Move the columns so that some lanes and sources see m above 511
    config = configs.get("curved_reduced")
    img = config["image"]
    img.update({"x0": 500, "fn4": 0})
    configs.with_events(config)
    assert len(img["table"]["r0"]) == 512 and img["last"] == 511
    for k, event in enumerate(config["events"]):
        spec = spec_starts(config, event)
        fields = delay.delays(img, event)
        excluded = spec["excluded"][issue_columns(img)]
        assert spec["excluded"].any() and not spec["excluded"].all()
        assert (spec["m"] > 511).any() and (spec["mv"] > 511).any()
        assert not fields["weight"][excluded].any()
        assert fields["weight"][~excluded].any()

        # Such a lane still reads the entry at the low 9 bits of m
        transmit, receive, _ = delay.distances_by_row(img, event)
        assert np.array_equal(receive[0], np.array(img["table"]["r0"])[spec["m"] & 511])
        far = spec["mv"] > 511
        assert np.array_equal(transmit[:, far], np.outer(img["dz"] * np.arange(img["rows"]),
                                                         np.ones(far.sum(), dtype=np.int64)))
        print(f"event {k}: {int(spec['excluded'].sum())} of {spec['excluded'].size} lanes "
              f"past entry 511, {int(far.sum())} far columns")


def test_lanes_beyond_geom_last():
    # Lower ML below the entries written, so that m and mv above it stay below 512
    config = configs.get("curved_reduced")
    img = config["image"]
    assert img["last"] == 72
    img.update({"last": 20, "fn4": 0})
    for k, event in enumerate(config["events"]):
        spec = spec_starts(config, event)
        near_columns = spec["mv"] <= 20
        lanes = (spec["m"] > 20) & near_columns[:, None]
        assert near_columns.any() and not near_columns.all() and lanes.any()
        assert spec["m"].max() <= 72 and spec["mv"].max() <= 72

        # Weight 0 past ML, and the far transmit start on those columns
        fields = delay.delays(img, event)
        scalar = delay.delays_issue_order(img, event)
        assert np.array_equal(scalar["weight"], fields["weight"])
        excluded = spec["excluded"][issue_columns(img)]
        assert not fields["weight"][excluded].any() and fields["weight"][~excluded].all()
        transmit, receive, _ = delay.distances_by_row(img, event)
        depth = img["dz"] * np.arange(img["rows"])
        assert all(np.array_equal(transmit[:, c], depth) for c in np.flatnonzero(~near_columns))
        assert np.array_equal(receive[0], np.array(img["table"]["r0"])[spec["m"]])
        print(f"event {k}: ML 20 gives weight 0 to {int(spec['excluded'].sum())} of "
              f"{spec['excluded'].size} lanes, {int((~near_columns).sum())} far columns")

    # GEOM_LAST holds 9 bits
    img["last"] = 512
    with pytest.raises(ValueError, match="GEOM_LAST 512"):
        delay.delays(img, config["events"][0])


def test_source_beyond_the_centre():
    config = configs.get("curved_sources")
    img = config["image"]
    event = config["events"][4]
    assert event["zv"] == img["rho"] + 100 == 10490

    # Every lane has weight 0, in both forms and with every channel enabled
    fields = delay.delays(img, event)
    scalar = delay.delays_issue_order(img, event)
    assert not fields["weight"].any() and not scalar["weight"].any()
    assert np.array_equal(scalar["path"], fields["path"])

    # The transmit start is ZV^2 with Bv = 0, so T_r = r DZ
    starts = delay.column_starts(img, event)
    assert np.array_equal(starts["square_v"], np.full(img["cols"], 10490 ** 2))
    assert not starts["step_v"].any()
    transmit, receive, _ = delay.distances_by_row(img, event)
    depth = img["dz"] * np.arange(img["rows"])
    assert np.array_equal(transmit, np.repeat(depth[:, None], img["cols"], axis=1))
    spec = spec_starts(config, event)
    assert np.array_equal(receive[0], np.array(img["table"]["r0"])[spec["m"]])

    # The source beyond the centre is nearer to every element than ZV
    assert event["tx_delay"] == [0] * 32
    rho_v = img["rho"] - event["zv"]
    unclamped = [math.sqrt(event["zv"] ** 2 + 2 * rho_v * img["rho"]
                           * (1 - math.cos((xe - event["xv"]) * GRID_STEP))) - event["zv"]
                 for xe in event["xe"]]
    assert max(unclamped) < 0

    # The event adds nothing to the image
    result = image.run(config, log=quiet)
    assert not result["partial_i"][4].any() and not result["partial_q"][4].any()
    assert result["partial_i"][0].any()
    print(f"ZV {event['zv']}: weight 0 on {fields['weight'].size} lanes, fire delays 0, "
          f"unclamped down to {min(unclamped):.1f} u")

    # The deepest source gives fire delays below -0.5 step, which are clamped at 0
    deepest = curved_event_table([48], [32767], config["probe"])[0]
    rho_v = img["rho"] - 32767
    rounded = [math.floor((math.sqrt(32767 ** 2 + 2 * rho_v * img["rho"]
                                     * (1 - math.cos((xe - deepest["xv"]) * GRID_STEP))) - 32767) / 2
                          + 0.5) for xe in deepest["xe"]]
    assert min(rounded) < 0 and deepest["tx_delay"] == [max(0, value) for value in rounded]
    print(f"ZV 32767: fire delays down to {min(rounded)} steps before the clamp")

    # EVT_ZV holds 0 to 32,767
    for zv in (-1, 32768):
        with pytest.raises(ValueError, match="virtual source depth"):
            curved_event_table([48], [zv], config["probe"])


def test_six_digit_check():
    # A legal but wrong b of 2^20 (B = 258,048) makes the lanes on it grow by more than 63
    config = configs.get("curved_sources")
    img = config["image"]
    assert img["dz"] == 63
    for event in config["events"]:
        delay.distances_by_row(img, event)
    img["table"]["b"][5] = 1 << 20
    with pytest.raises(delay.DigitOverflow, match="receive"):
        delay.distances_by_row(img, config["events"][0])
    with pytest.raises(delay.DigitOverflow, match="receive"):
        delay.delays_issue_order(img, config["events"][0])

    # A depth step of 64 needs a seventh digit in either geometry
    for name in ("curved_sources", "reduced"):
        config = configs.get(name)
        config["image"]["dz"] = 64
        configs.with_events(config)
        with pytest.raises(delay.DigitOverflow):
            delay.distances_by_row(config["image"], config["events"][0])
        with pytest.raises(delay.DigitOverflow):
            delay.delays_issue_order(config["image"], config["events"][0])
    print("a growth of 64 raises in both geometries and both forms")


# Linear mode

# sha256 prefixes of the vector files written before the curved geometry was added
LINEAR_DIGESTS = {
    ("reduced", "regs.txt"): "28bb8e62e0d33e5e",
    ("reduced", "delay_e0.hex"): "edba955c3af760cb",
    ("reduced", "partial_e0.hex"): "bb93370570539558",
    ("deep_offaxis", "regs.txt"): "7fbe50b4b92ef03f",
    ("deep_offaxis", "delay_e0.hex"): "959fb7bc190ae037",
    ("deep_offaxis", "partial_e0.hex"): "cf1f25439c00213d",
    ("rot45", "regs.txt"): "9b0fda45f08b54f6",
    ("rot45", "delay_e0.hex"): "307d88d496b9e207",
    ("rot45", "partial_e0.hex"): "e53a4a231c594974",
    ("fullscale16", "regs.txt"): "41cbc44255f249d9",
    ("fullscale16", "delay_e0.hex"): "e2cc23cbd695142e",
    ("fullscale16", "partial_e0.hex"): "df9da011d0718387",
}


def digest(text):
    return hashlib.sha256(text.encode("ascii")).hexdigest()[:16]


def test_linear_vectors_unchanged():
    for name in ("reduced", "deep_offaxis", "rot45", "fullscale16"):
        config = configs.get(name)
        assert "geometry" not in config["image"] and "table" not in config["image"]
        result = image.run(config, log=quiet)
        texts = {
            "regs.txt": "".join(f"{a:04x} {d:08x}\n" for a, d in configs.register_writes(config)),
            "delay_e0.hex": vectors.hex_text(vectors.lanes_high_first(
                vectors.delay_word(result["delay"][0])), 6),
            "partial_e0.hex": vectors.hex_text(
                (vectors.mask(result["partial_i"][0], 12) << 12)
                | vectors.mask(result["partial_q"][0], 12), 6),
        }
        for file, text in texts.items():
            assert digest(text) == LINEAR_DIGESTS[(name, file)], f"{name} {file}"
        print(f"{name}: regs, delays and partials equal the earlier vectors")


def test_linear_starts_are_the_linear_recurrence():
    config = configs.get("deep_offaxis")
    event = config["events"][0]
    starts = delay.column_starts(config["image"], event)
    x = config["image"]["x0"] + config["image"]["dx"] * np.arange(8)
    offset = np.abs(x[:, None] - np.array(event["xe"])[None, :])
    assert np.array_equal(starts["radius"], offset) and np.array_equal(starts["aperture"], offset)
    assert not starts["remainder"].any() and not starts["step"].any() and not starts["step_v"].any()
    assert np.array_equal(starts["square_v"], (x - event["xv"]) ** 2 + event["zv"] ** 2)


def test_linear_lanes_past_511_keep_weight():
    # In linear mode m is a distance in u, so lanes and columns past 511 are still imaged
    config = configs.get("reduced")
    img = config["image"]
    for k, event in enumerate(config["events"]):
        x = img["x0"] + img["dx"] * np.arange(img["cols"])
        m = np.abs(x[:, None] - np.array(event["xe"])[None, :])
        mv = np.abs(x - event["xv"])
        weight = delay.delays(img, event)["weight"]
        far = (m > 511)[issue_columns(img)]
        assert weight[far].any()
        print(f"reduced event {k}: {int(weight[far].sum())} weighted lanes with m above 511, "
              f"mv up to {int(mv.max())}")


# Configurations and register writes

def test_configurations_as_described():
    found = {name: configs.get(name) for name in CURVED}
    shapes = {name: (c["image"]["cols"], c["image"]["rows"], len(c["events"])) for name, c in found.items()}
    assert shapes == {"curved_reduced": (16, 64, 2), "curved_sources": (16, 64, 5),
                      "curved_edges": (8, 64, 1), "curved_short": (8, 1, 2),
                      "curved_long": (8, 512, 1), "full_curved": (192, 512, 16)}
    assert [e["zv"] for e in found["curved_sources"]["events"]] == [0, 1000, 2078, 5000, 10490]
    assert found["curved_edges"]["image"]["dz"] == 63 and found["curved_long"]["image"]["dz"] == 31
    full = found["full_curved"]["image"]
    assert (full["x0"], full["dx"], full["rho"]) == (-191, 2, 10390)
    assert [e["xv"] for e in found["full_curved"]["events"]][:2] == [-144, -126]

    # The edge columns reach m = 382 with weight 1 on the deepest row
    config = found["curved_edges"]
    event = config["events"][0]
    fields = delay.delays(config["image"], event)
    spec = spec_starts(config, event)
    last = delay.issue_index(np.arange(8), 63, 64)
    assert spec["m"].max() == 382
    assert fields["weight"][last][spec["m"] == 382].all()

    # The long column loses aperture lanes to the store on its deepest rows
    config = found["curved_long"]
    path, offset = delay.paths_by_row(config["image"], config["events"][0])
    depth = config["image"]["dz"] * np.arange(512)[:, None, None]
    aperture = config["image"]["fn4"] * offset[None] <= 2 * depth
    past = aperture & ((path >> 5) + 1 > 1023)
    print(f"curved_long: {int(past.sum())} aperture lanes past sample 1,023")
    assert past.any()

    # Every aperture lane of full_curved row 511 stays inside the store
    config = found["full_curved"]
    assert delay.deepest_aperture_sample(config["image"], config["events"]) <= 1023


@pytest.mark.parametrize("name", CURVED)
def test_curved_register_writes(name):
    config = configs.get(name)
    img = config["image"]
    writes = configs.register_writes(config)
    addresses = [a for a, _ in writes]
    assert len(addresses) == len(set(addresses))
    assert writes[-1] == (0x2002, 1)

    # The table covers every entry that a lane or a near source reads
    largest = 0
    for event in config["events"]:
        spec = spec_starts(config, event)
        largest = max(largest, int((spec["m"] & 511).max()))
        if event["zv"] <= img["rho"]:
            largest = max(largest, int(spec["mv"][spec["mv"] < 512].max()))
    table = [(a, d) for a, d in writes if 0x3800 <= a < 0x4000]
    assert [a for a, _ in table] == [0x3800 + n for n in range(4 * (largest + 1))]
    for m in range(largest + 1):
        fields = [d for _, d in table[4 * m:4 * m + 4]]
        assert fields == [img["table"][key][m] for key in ("r0", "e0", "b", "w")]

    # Last entry, radius and mode after the table, the event table and the image registers
    assert img["last"] == largest and dict(writes)[0x300A] == largest
    assert addresses.index(0x300A) > addresses.index(0x3800 + 4 * largest + 3)
    assert addresses.index(0x3009) > addresses.index(0x300A)
    assert addresses.index(0x3008) > addresses.index(0x3009)
    assert addresses.index(0x3008) > max(addresses.index(a) for a in addresses if 0x3000 <= a <= 0x3007)
    assert addresses.index(0x3008) > max(addresses.index(a) for a in addresses if 0x3400 <= a < 0x3800)
    assert dict(writes)[0x3008] == 1 and dict(writes)[0x3009] == 10390
    print(f"{name}: {len(table)} table writes for m = 0 to {largest}, GEOM_LAST {largest}")


def test_linear_writes_have_no_geometry():
    for name in ("reduced", "full", "fullscale16", "deep_offaxis", "rot45"):
        addresses = [a for a, _ in configs.register_writes(configs.get(name))]
        assert not [a for a in addresses if a in (0x3008, 0x3009, 0x300A) or 0x3800 <= a < 0x4000]


def test_curved_fire_delays():
    # |source to element|^2 = ZV^2 + 2 RHO_V RHO (1 - cos d) on the arc, at least 0
    config = configs.get("curved_sources")
    for event in config["events"]:
        rho_v = CURVED_RADIUS - event["zv"]
        for xe, fire in zip(event["xe"], event["tx_delay"]):
            d = (xe - event["xv"]) * GRID_STEP
            path = math.sqrt(event["zv"] ** 2 + 2 * rho_v * CURVED_RADIUS * (1 - math.cos(d)))
            assert fire == max(0, math.floor((path - event["zv"]) / 2 + 0.5))
    on_face = config["events"][0]
    assert on_face["zv"] == 0 and min(on_face["tx_delay"]) > 0


def test_echo_times_match_the_geometry():
    # A target on a pixel returns at the exact path of that pixel
    config = configs.get("curved_reduced")
    img = config["image"]
    point = config["targets"][0]
    column = (point["index"] - img["x0"]) // img["dx"]
    row = point["depth_u"] // img["dz"]
    scatterer = {"x": np.array([point["x_u"] * PATH_UNIT]), "z": np.array([point["z_u"] * PATH_UNIT])}
    for event in config["events"]:
        seconds = frontend.echo_times(scatterer, event)[0]
        exact = curved_check.exact_paths(img, event, config["probe"])[row, column]
        assert np.allclose(seconds * SOUND_SPEED / PATH_UNIT, exact, atol=1e-6)

    # The wave passes the face point on the source's line at t = 0
    event = config["events"][1]
    angle = event["xv"] * GRID_STEP
    face = {"x": np.array([CURVED_RADIUS * math.sin(angle) * PATH_UNIT]),
            "z": np.array([(CURVED_RADIUS * math.cos(angle) - CURVED_RADIUS) * PATH_UNIT])}
    receive = np.hypot(face["x"][0] / PATH_UNIT - np.array(event["element_xz"])[:, 0],
                       face["z"][0] / PATH_UNIT - np.array(event["element_xz"])[:, 1])
    assert np.allclose(frontend.echo_times(face, event)[0] * SOUND_SPEED / PATH_UNIT, receive, atol=1e-6)


def test_curved_vectors_written():
    config = configs.get("curved_short")
    with tempfile.TemporaryDirectory() as out:
        result = vectors.write_vectors(config, out, log=quiet)
        with open(os.path.join(out, "regs.txt")) as handle:
            lines = handle.read().splitlines()
    assert [tuple(int(v, 16) for v in line.split()) for line in lines] == configs.register_writes(config)
    weighted = sum(int(d["weight"].sum()) for d in result["delay"])
    print(f"curved_short: {weighted} weighted lanes, partials {result['partial_i'][0].tolist()}")
    assert weighted > 0


# Exact geometry

@pytest.mark.parametrize("name", CURVED)
def test_numeric_bound(name):
    found = curved_check.check(configs.get(name))
    print(curved_check.summary(found))
    assert found["passed"]
    assert found["largest_samples"] < 0.07 and found["bound_samples"] < 0.08


def test_numeric_check_fails_on_a_bad_table():
    config = configs.get("curved_reduced")
    bad = copy.deepcopy(config)
    bad["image"]["table"]["b"][10] += 1000
    found = curved_check.check(bad)
    print(curved_check.summary(found))
    assert not found["passed"]
    assert found["low"] < -1 or found["high"] > 3

    # The same check passes on the table as written
    assert curved_check.check(config)["passed"]


def test_numeric_check_without_weighted_lanes():
    # The far event is named and left out, and a configuration of far events only fails
    assert curved_check.check(configs.get("curved_sources"))["unweighted"] == [4]
    config = configs.get("curved_sources")
    config["zv"] = [config["image"]["rho"] + 100] * 5
    configs.with_events(config)
    found = curved_check.check(config)
    print(curved_check.summary(found))
    assert found["unweighted"] == [0, 1, 2, 3, 4] and not found["passed"]
