# Shared block RAM and multiplier site choice

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import floorplan_sites  # noqa: E402
from floorplan_sites import (LINE_STORE_KEYS, ROTATION_KEY, bind_lane_rams, lane_sites,  # noqa: E402
                             line_store_rams)
from floorplan_units import FloorplanError  # noqa: E402


class Cell:
    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.bel = None


class Cells(dict):
    def __iter__(self):
        return iter(self.items())


class Context:
    """The few calls of the nextpnr context that the site choice makes."""

    def __init__(self, names):
        self.cells = Cells((name, Cell(name, "PDPW16KD")) for name in names)

    def bindBel(self, bel, cell, strength):
        assert cell.bel is None, f"{cell.name} bound twice"
        cell.bel = bel


def store_names(prefix, lanes=32):
    return [f"{prefix}store.channel[{lane}].parity[{bank}].half[{buffer}].ram.block"
            for lane in range(lanes) for bank in range(2) for buffer in range(2)]




def ram_sites(count):
    return {row: [(x, 0, f"X{x}/Y{row}/EBR0") for x in range(count)] for row in floorplan_sites.RAM_ROWS}


# twenty sites per half row, four lanes five apart
RAM_SITES = ram_sites(40)


def test_lane_sites_meet_at_the_centre():
    print("site check: lanes 0 and 16 start at the centre of their row")
    assert [site[0] for site in lane_sites(RAM_SITES, 0)] == [19, 18, 17, 16, 15]
    assert [site[0] for site in lane_sites(RAM_SITES, 16)] == [20, 21, 22, 23, 24]
    assert [site[0] for site in lane_sites(RAM_SITES, 3)] == [4, 3, 2, 1, 0]


@pytest.mark.parametrize("prefix", ["receive_frontend.", ""])
def test_line_store_binding_skips_the_rotation_slot(prefix):
    print(f"site check: line store with prefix '{prefix}'")
    ctx = Context(store_names(prefix))
    lanes = line_store_rams(ctx, prefix)
    assert bind_lane_rams(ctx, 0, RAM_SITES, lanes, LINE_STORE_KEYS) == 128
    lane = lanes[0]
    assert [ctx.cells[lane[key]].bel for key in LINE_STORE_KEYS] == [f"X{x}/Y22/EBR0" for x in (19, 18, 17, 16)]


def test_full_lane_takes_the_rotation_slot_last():
    print("site check: rotation table after the four line-store RAMs")
    names = store_names("receive_frontend.") + [f"rotation[{lane}]" for lane in range(32)]
    ctx = Context(names)
    lanes = line_store_rams(ctx, "receive_frontend.")
    for lane in range(32):
        lanes[lane][ROTATION_KEY] = f"rotation[{lane}]"
    assert bind_lane_rams(ctx, 0, RAM_SITES, lanes, LINE_STORE_KEYS + [ROTATION_KEY]) == 160
    assert ctx.cells["rotation[0]"].bel == "X15/Y22/EBR0"


@pytest.mark.parametrize("names, message", [
    (store_names("")[:-1], "lane 31 has 3 block RAMs, expected 4"),
    (store_names("")[4:], "lane 0 has 0 block RAMs, expected 4"),
    (store_names("receive_frontend."), "lane 0 has 0 block RAMs, expected 4"),
])
def test_wrong_lane_fails(names, message):
    print(f"site check: expecting '{message}'")
    ctx = Context(names)
    with pytest.raises(FloorplanError, match=message):
        bind_lane_rams(ctx, 0, RAM_SITES, line_store_rams(ctx, ""), LINE_STORE_KEYS)


def test_short_row_fails():
    print("site check: a row too short for five RAMs a lane")
    names = store_names("") + [f"rotation[{lane}]" for lane in range(32)]
    ctx = Context(names)
    lanes = line_store_rams(ctx, "")
    for lane in range(32):
        lanes[lane][ROTATION_KEY] = f"rotation[{lane}]"
    with pytest.raises(FloorplanError, match="lane 3 has 4 block RAM sites, expected 5"):
        bind_lane_rams(ctx, 0, ram_sites(32), lanes, LINE_STORE_KEYS + [ROTATION_KEY])
