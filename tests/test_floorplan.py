# Floorplan rules, region sizing and placement picture

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import floorplan_units  # noqa: E402
from floorplan_units import FloorplanError, check_regions, grown, rectangle, unit_of  # noqa: E402

PICTURE = os.path.join(ROOT, "scripts", "placement_picture.py")


@pytest.mark.parametrize("name, unit", [
    ("event_sequencer.pulsers.channel[0].offset_high_zero_TRELLIS_FF_Q", "pulsers 0"),
    ("event_sequencer.pulsers.channel[15].drive_positive$CCU2_COMB1", "pulsers 1"),
    ("event_sequencer.pulsers.channel[9].x", "pulsers 0"),
    ("event_sequencer.pulsers.channel[19].x", "pulsers 2"),
    ("event_sequencer.pulsers.channel[27].x", "pulsers 2"),
    ("event_sequencer.pulsers.channel[28].x", "pulsers 3"),
    ("event_sequencer.pulsers.group[1].word_copy_TRELLIS_FF_Q_4", "pulsers 1"),
    ("event_sequencer.pulsers.group[3].timer_copy_TRELLIS_FF_Q", "pulsers 3"),
    ("event_sequencer.pulsers.clear_sync.copy[2].held_TRELLIS_FF_Q", "pulsers 2"),
    ("event_sequencer.pulsers.clear_sync.copy[4].held_TRELLIS_FF_Q", "transmit"),
    ("event_sequencer.pulsers.clear_sync.rst_TRELLIS_FF_Q", "transmit"),
    ("event_sequencer.delay_shadow_TRELLIS_FF_Q_12", "transmit"),
    ("event_sequencer.fe_spi.shift_TRELLIS_FF_Q", None),
    ("event_sequencer.pin[3].register_TRELLIS_FF_Q", None),
    ("receive_frontend.capture.g_front_end[1].retime.word_TRELLIS_FF_Q", "front ends 0 and 1"),
    ("receive_frontend.capture.g_front_end[2].watch.count_LUT4_Z", "front ends 2 and 3"),
    ("receive_frontend.capture.control.state_TRELLIS_FF_Q", None),
    ("receive_frontend.slice[3].conditioning.mix_TRELLIS_FF_Q", "front ends 0 and 1"),
    ("receive_frontend.slice[4].conditioning.mix_TRELLIS_FF_Q", "front ends 2 and 3"),
    ("receive_frontend.hold[3].load_TRELLIS_FF_Q", "front ends 2 and 3"),
    ("receive_frontend.store.channel[5].control_TRELLIS_FF_Q", "engine"),
    ("image_memory.side_a.pads.g_dq[31].drive_TRELLIS_FF_Q", "memory A"),
    ("image_memory.side_b.pads.g_dq[0].sample_TRELLIS_FF_Q", "memory B"),
    ("image_memory.side_a.prefetch.head_TRELLIS_FF_Q_3", "memory A"),
    ("image_memory.side_b.stage_i_TRELLIS_FF_Q", "memory B"),
    ("image_memory.reset_side_a.rst_TRELLIS_FF_Q", "memory A"),
    ("image_memory.reset_side_b.rst_TRELLIS_FF_Q", "memory B"),
    ("image_memory.operation_a_TRELLIS_FF_Q_3", "memory control"),
    ("image_memory.reset_arbiter.rst_TRELLIS_FF_Q", "memory control"),
    ("image_memory.accumulate.writeback.stage_q_TRELLIS_FF_Q", "memory control"),
    ("image_memory.controller.init_done_TRELLIS_FF_Q", "memory control"),
    ("host_bridge.master.address_TRELLIS_FF_Q", "bridge"),
    ("log_output.compress.level_TRELLIS_FF_Q", "bridge"),
    ("beamformer_engine.channel[7].generator.delay_TRELLIS_FF_Q", "engine"),
    ("register_crossing[3].crossing.data_TRELLIS_FF_Q", None),
    ("clocks.cond_reset.rst_TRELLIS_FF_Q", None),
    ("bridge_rxf_n_TRELLIS_FF_DI", None),
    ("$nextpnr_CCU2C_14$CCU2_COMB0", None),
])
def test_unit_rules(name, unit):
    print(f"rule check: {name}")
    assert unit_of(name) == unit


def grid(columns, rows):
    return {(x, y): {"TRELLIS_COMB": 8, "TRELLIS_FF": 8} for x in range(columns) for y in range(rows)}


def test_region_grows_to_target_fill():
    sites = grid(20, 10)
    need = {"TRELLIS_COMB": 300, "TRELLIS_FF": 100}
    bounds = grown("unit", need, sites, range(20), lambda x: (0, 0, x, 9))
    print(f"grown to {bounds}")
    # 300 cells at 77% need 390 sites, five columns of ten tiles
    assert bounds == (0, 0, 4, 9)


def test_region_that_cannot_fit_fails():
    sites = grid(4, 4)
    with pytest.raises(FloorplanError, match="does not fit"):
        grown("unit", {"TRELLIS_COMB": 200}, sites, range(4), lambda x: (0, 0, x, 3))


def test_region_without_a_site_type_fails():
    sites = grid(4, 4)
    with pytest.raises(FloorplanError, match="does not fit"):
        grown("unit", {"TRELLIS_RAMW": 1}, sites, range(4), lambda x: (0, 0, x, 3))


def test_nested_regions_are_checked_together():
    sites = grid(10, 10)
    band = rectangle(sites, (0, 0, 9, 3))
    group = rectangle(sites, (0, 0, 4, 3))
    needs = {"band": {"TRELLIS_COMB": 100}, "group": {"TRELLIS_COMB": 60}}
    report = dict((name, total) for name, total, _ in check_regions({"band": band, "group": group}, needs, sites))
    assert report["band"]["TRELLIS_COMB"] == 160
    needs["group"]["TRELLIS_COMB"] = 130
    # 170 + 130 cells exceed 90% of the 320 sites of the band
    needs["band"]["TRELLIS_COMB"] = 170
    with pytest.raises(FloorplanError, match="band needs 300"):
        check_regions({"band": band, "group": group}, needs, sites)


def test_every_unit_has_a_colour():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import placement_picture
    assert set(floorplan_units.UNITS) <= set(placement_picture.COLOURS)


def run_picture(tmp_path, cells, *extra):
    design = tmp_path / "routed_design.json"
    design.write_text(json.dumps({"cells": cells, "nets": {}}))
    output = tmp_path / "picture.svg"
    result = subprocess.run([sys.executable, PICTURE, str(design), str(output), *extra],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result, output


def test_picture_colours_by_unit(tmp_path):
    cells = {
        "beamformer_engine.channel[0].x": {"type": "TRELLIS_FF", "bel": "X30/Y40/SLICEA.FF0"},
        "host_bridge.master.y": {"type": "TRELLIS_COMB", "bel": "X80/Y3/SLICEB.LUT0"},
        "clocks.z": {"type": "TRELLIS_FF", "bel": "X50/Y50/SLICEC.FF1"},
        "unplaced.w": {"type": "TRELLIS_FF", "bel": ""},
    }
    regions = tmp_path / "floorplan.txt"
    regions.write_text("floorplan: region bridge: x 68-111 y 2-9: TRELLIS_COMB 1/2\n")
    result, output = run_picture(tmp_path, cells, "--regions", str(regions))
    assert result.returncode == 0
    text = output.read_text()
    assert "engine (1)" in text and "bridge (1)" in text and "free (1)" in text
    assert 'width="220"' in text


def test_picture_without_placed_cells_fails(tmp_path):
    result, _ = run_picture(tmp_path, {"a": {"type": "TRELLIS_FF", "bel": ""}})
    assert result.returncode == 2
    assert "no placed cells" in result.stderr


def test_picture_without_region_lines_fails(tmp_path):
    regions = tmp_path / "floorplan.txt"
    regions.write_text("floorplan: placed 160 block RAMs of 32 lanes\n")
    cells = {"host_bridge.a": {"type": "TRELLIS_FF", "bel": "X80/Y3/SLICEA.FF0"}}
    result, _ = run_picture(tmp_path, cells, "--regions", str(regions))
    assert result.returncode == 2
    assert "no region lines" in result.stderr
