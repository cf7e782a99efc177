# Routed design dump for the post-route checks

import json
import os
import sys
import time
import traceback

output_path = os.environ.get("ROUTED_DESIGN") or os.environ.get("CROSSING_DELAYS", "routed_design.json")

# Keep every parameter of these cells; the others only need a few.
FULL_PARAMS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "OSCG",
               "DP16KD", "MULT18X18D", "ALU54B", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"}
SHORT_PARAMS = ("MODE", "REGSET", "CLKMUX", "LSRMUX", "SRMODE")

# Keep the RTL source of every cell and the synchronizer mark, which Yosys
# carries from the always_ff block to each flop.
ATTRIBUTES = ("src", "synchronizer")


# Step through a pybind map whose iterator has no __iter__ in nextpnr 0.11.1.
def entries(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def text(value):
    return value if isinstance(value, str) else str(value)


def dump_cells():
    cells = {}
    for name, cell in ctx.cells:
        ports = {}
        for port_name, port in entries(cell.ports):
            if port.net is None:
                continue
            direction = str(port.type).rsplit(".", 1)[-1].replace("PORT_", "").lower()
            ports[port_name] = [direction, port.net.name]
        params = {}
        for key, value in entries(cell.params):
            if cell.type in FULL_PARAMS or key in SHORT_PARAMS:
                params[key] = text(value)
        attrs = {}
        for key, value in entries(cell.attrs):
            if key in ATTRIBUTES:
                attrs[key] = text(value).split("|")[0]
        cells[name] = {"type": cell.type, "bel": text(cell.bel) if cell.bel else "", "ports": ports, "params": params,
                       "attrs": attrs}
    return cells


def dump_nets(cells):
    nets = {}
    for name, net in ctx.nets:
        driver = net.driver
        driver_ref = [driver.cell.name, driver.port] if driver.cell is not None else None
        users = []
        for user in entries(net.users):
            delay = None
            if driver.cell is not None and cells.get(user.cell.name, {}).get("bel") and cells[driver.cell.name]["bel"]:
                delay = float(ctx.getNetinfoRouteDelay(net, user))
            users.append([user.cell.name, user.port, delay])
        nets[name] = {"driver": driver_ref, "users": users}
    return nets


def dump_aliases():
    aliases = {}
    for alias, net in ctx.net_aliases:
        if text(alias) != text(net):
            aliases[text(alias)] = text(net)
    return aliases


def dump_fmax():
    fmax = {}
    try:
        for clock, value in entries(ctx.timing_result.clock_fmax):
            fmax[text(clock)] = {"achieved": float(value.achieved), "constraint": float(value.constraint)}
    except Exception as error:
        fmax = {"error": str(error)}
    return fmax


# Write a marker instead of raising, so nextpnr still writes its own outputs and the check fails.
start = time.time()
try:
    cells = dump_cells()
    nets = dump_nets(cells)
    design = {"format": "routed-design-1", "delay_unit": "ps", "cells": cells, "nets": nets,
              "aliases": dump_aliases(), "fmax": dump_fmax()}
except Exception:
    design = {"format": "routed-design-1", "error": traceback.format_exc()}
    print("routed dump: FAILED\n" + design["error"], file=sys.stderr)

try:
    with open(output_path, "w") as handle:
        json.dump(design, handle, separators=(",", ":"))
    print(f"routed dump: {len(design.get('cells', {}))} cells, {len(design.get('nets', {}))} nets "
          f"written to {output_path} in {time.time() - start:.0f} s")
except Exception:
    print("routed dump: cannot write " + output_path + "\n" + traceback.format_exc(), file=sys.stderr)
