#!/usr/bin/env python3
"""I/O registers and pad routes of a routed design, for the interface timing budgets."""

import argparse
import re
import sys
from collections import defaultdict

from check_crossings import Design, load_design

# Pads whose register must sit in the I/O logic: (port pattern, pad pin, clock source)
EXPECTED = [
    (r"sdram_[ab]_(cke|cs_n|ras_n|cas_n|we_n|ba|addr|dqm)", "IOLDO", "pll_c.CLKOP"),
    (r"sdram_[ab]_clk", "IOLDO", "pll_c.CLKOS"),
    (r"sdram_[ab]_dq", "IOLDO", "pll_c.CLKOP"),
    (r"sdram_[ab]_dq", "IOLTO", "pll_c.CLKOP"),
    (r"sdram_[ab]_dq", "O", "pll_c.CLKOP"),
    (r"bridge_data", "IOLDO", "pin bridge_clk"),
    (r"bridge_data", "O", "pin bridge_clk"),
    (r"bridge_(wr_n|rd_n|oe_n)", "IOLDO", "pin bridge_clk"),
    (r"bridge_(txe_n|rxf_n)", "O", "pin bridge_clk"),
    (r"fe_data_p", "O", "unit.divider"),
    (r"pulser_ctrl", "IOLDO", "pll_a.CLKOS"),
    (r"(fe_spi_sclk|fe_spi_mosi|fe_spi_cs_n|mux_spi_sclk|mux_spi_mosi|mux_spi_le|mux_clr)", "IOLDO", "pll_a.CLKOS"),
    (r"pulser_enable", "IOLDO", "safety_oscillator"),
]

IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")


def port_of(design, pad):
    """Top-level port of a pad, from the net on its package pin."""
    net = design.port_net(pad, "B")
    return net if net else pad.split("$")[0]


def pad_paths(design, pad):
    """Every register or driver on the pad's pins as {pin: (cell, cell pin, route ps)}."""
    paths = {}
    for pin, (direction, net) in design.cells[pad]["ports"].items():
        if pin == "B" or net is None:
            continue
        if direction == "in":
            driver = design.nets.get(net, {}).get("driver")
            if driver:
                paths[pin] = (driver[0], driver[1], design.sink_delay.get((net, pad, pin)))
        else:
            for cell, cell_pin, route in design.nets.get(net, {}).get("users", []):
                if design.cells[cell]["type"] in IO_REGISTERS:
                    paths[pin] = (cell, cell_pin, route)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed dump written by scripts/nextpnr_net_delays.py")
    args = parser.parse_args()

    design = Design(load_design(args.design))
    pads = sorted(cell for cell, info in design.cells.items() if info["type"] == "TRELLIS_IO")
    print(f"io: {len(pads)} pads in {args.design}")
    if not pads:
        print("io: FAIL, no pads found")
        return 1

    # Group the pads by port and pin
    groups = defaultdict(list)
    fabric = []
    for pad in pads:
        port = port_of(design, pad)
        for pin, (cell, cell_pin, route) in pad_paths(design, pad).items():
            kind = design.cells[cell]["type"]
            if kind in IO_REGISTERS:
                clock, arrival = design.arrival(cell, "CLK")
                mode = design.cells[cell]["params"].get("MODE", "")
                groups[(re.sub(r"\[\d+\]$", "", port), pin)].append((port, kind, mode, clock, arrival, route))
            elif pin in ("I", "T"):
                fabric.append((port, pin, cell, kind, route))

    # Report each group of I/O registers
    print("io: I/O registers by port and pad pin")
    for (port, pin), rows in sorted(groups.items()):
        clocks = sorted({row[3] for row in rows})
        modes = sorted({f"{row[1]} {row[2]}".strip() for row in rows})
        arrivals = [row[4] for row in rows if row[4] is not None]
        routes = [row[5] for row in rows if row[5] is not None]
        arrival = f"{min(arrivals) / 1000:.3f}..{max(arrivals) / 1000:.3f}" if arrivals else "unknown"
        route = f"{min(routes) / 1000:.3f}..{max(routes) / 1000:.3f}" if routes else "unknown"
        print(f"    {port:16s} {pin:5s} {len(rows):3d} pads  {', '.join(modes):26s} clock {', '.join(clocks)} "
              f"at {arrival} ns, pad wire {route} ns")

    # Report the pads driven from the fabric
    print("io: pads driven from the fabric")
    for port, pin, cell, kind, route in sorted(fabric):
        shown = "unknown" if route is None else f"{route / 1000:.3f}"
        print(f"    {port:16s} {pin:5s} from {kind} {cell}, route {shown} ns")

    # Check every expected I/O register
    failed = 0
    for pattern, pin, clock_part in EXPECTED:
        matcher = re.compile(pattern + r"(\[\d+\])?$")
        wanted = [pad for pad in pads if matcher.match(port_of(design, pad))]
        if not wanted:
            print(f"io: FAIL, no pad matches {pattern}")
            failed += 1
            continue
        for pad in wanted:
            port = port_of(design, pad)
            path = pad_paths(design, pad).get(pin)
            if path is None or design.cells[path[0]]["type"] not in IO_REGISTERS:
                source = "nothing" if path is None else design.cells[path[0]]["type"]
                print(f"io: FAIL, {port} pin {pin} is served by {source}, not by an I/O register")
                failed += 1
                continue
            clock, arrival = design.arrival(path[0], "CLK")
            if clock is None or clock_part not in clock:
                print(f"io: FAIL, {port} pin {pin} is clocked by {clock}, not by {clock_part}")
                failed += 1
            elif arrival is None or path[2] is None:
                print(f"io: FAIL, {port} pin {pin} has no routed delay")
                failed += 1
    print(f"io: {len(EXPECTED)} rules, {failed} failures")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
