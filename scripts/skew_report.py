#!/usr/bin/env python3
"""Output and edge-clock skews of a routed design, which nextpnr does not report."""

import argparse
import re
import sys

from check_crossings import Design, load_design, read_sdf

# Requirements and the capture budget (doc/capture.rst, Timing budget)
PULSER_STEP_NS = 6.25
EDGE_CLOCK_BUDGET_NS = 1.00
CAPTURE_SETUP_MARGIN_NS = 3.03


def pulser_skew(design, pattern, expected):
    """Arrival of each pulser output at its pad, from the PLL output edge."""
    rows = []
    problems = []
    for cell, info in sorted(design.cells.items()):
        if info["type"] != "TRELLIS_IO":
            continue
        port = cell.split("$")[0]
        if not pattern.match(port):
            continue

        # Find the register that drives the pad
        register = None
        for pad_port in ("IOLDO", "I"):
            net = design.port_net(cell, pad_port)
            driver = design.nets.get(net, {}).get("driver") if net else None
            if driver is not None:
                register, register_port, pad_net = driver[0], driver[1], net
                break
        if register is None:
            problems.append(f"{port}: no driver")
            continue
        kind = design.cells[register]["type"]
        if kind not in ("SIOLOGIC", "IOLOGIC"):
            problems.append(f"{port}: driven by {kind} {register}, not by an I/O register")
        clock_port = "CLK"
        clock, arrival = design.arrival(register, clock_port)
        clock_to_out = design.cell_delay(register, clock_port, register_port)
        pad_route = design.sink_delay.get((pad_net, cell, pad_port))
        if arrival is None or pad_route is None:
            problems.append(f"{port}: routed delay unknown")
            continue
        total = arrival + (clock_to_out or 0.0) + pad_route
        rows.append((port, clock, arrival, clock_to_out, pad_route, total, kind))
    if len(rows) != expected:
        problems.append(f"{len(rows)} pulser outputs timed, {expected} expected")
    return rows, problems


def edge_clock_skew(design):
    """Edge clock at the IDDRX2F against the edge clock at its CLKDIVF, for every divider."""
    results = []
    problems = []
    for divider, info in sorted(design.cells.items()):
        if info["type"] != "CLKDIVF":
            continue
        divider_input = design.port_net(divider, "CLKI")
        divided = design.port_net(divider, "CDIVX")
        pin, _ = design.arrival(divider, "CLKI")
        _, divider_arrival = design.arrival(divider, "CLKI")
        _, _, divider_buffers = design.clock_of_net(divider_input)

        # Find the deserializers clocked by this divider
        eclk_arrivals = []
        sclk_arrivals = []
        trees = set()
        for cell, other in design.cells.items():
            if other["type"] != "IOLOGIC" or "ECLK" not in other["ports"]:
                continue
            sclk_clock, sclk_arrival = design.arrival(cell, "CLK")
            if sclk_clock != divider:
                continue
            eclk_pin, eclk_arrival = design.arrival(cell, "ECLK")
            _, _, eclk_buffers = design.clock_of_net(design.port_net(cell, "ECLK"))
            trees.add(tuple(buffer for buffer in eclk_buffers if design.cells[buffer]["type"] == "ECLKSYNCB"))
            if eclk_pin != pin:
                problems.append(f"{cell}: edge clock from {eclk_pin}, divider from {pin}")
            eclk_arrivals.append(eclk_arrival)
            sclk_arrivals.append(sclk_arrival)
        if not eclk_arrivals:
            problems.append(f"{divider}: no IDDRX2F on its divided clock")
            continue
        divider_sync = [buffer for buffer in divider_buffers if design.cells[buffer]["type"] == "ECLKSYNCB"]
        separate = any(tree != tuple(divider_sync) for tree in trees)
        known = None not in eclk_arrivals and divider_arrival is not None
        skew = None
        if known:
            skew = max(abs(value - divider_arrival) for value in eclk_arrivals)
        results.append({
            "divider": divider, "pin": pin, "trees": "two" if separate else "one",
            "divider_ns": None if divider_arrival is None else divider_arrival / 1000.0,
            "eclk_ns": None if not known else (min(eclk_arrivals) / 1000.0, max(eclk_arrivals) / 1000.0),
            "skew_ns": None if skew is None else skew / 1000.0,
            "divider_delay": design.cell_delay(divider, "CLKI", "CDIVX"),
            "deserializers": len(eclk_arrivals),
        })
    return results, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed dump written by scripts/nextpnr_net_delays.py")
    parser.add_argument("--sdf", help="SDF of the same run, for cell delays")
    parser.add_argument("--pulsers", default=r"pulser_ctrl\[\d+\]$", help="pattern of the pulser ports")
    parser.add_argument("--pulser-count", type=int, default=64)
    parser.add_argument("--dividers", type=int, default=4, help="CLKDIVF expected")
    args = parser.parse_args()

    data = load_design(args.design)
    sdf = read_sdf(args.sdf) if args.sdf else None
    design = Design(data, sdf)
    failed = 0
    passed = 0

    # Pulser outputs against one focusing step
    rows, problems = pulser_skew(design, re.compile(args.pulsers), args.pulser_count)
    print(f"skew: {len(rows)} pulser outputs, clock arrival at the I/O register plus its pad route")
    for port, clock, arrival, clock_to_out, pad_route, total, kind in rows:
        shown = "-" if clock_to_out is None else f"{clock_to_out / 1000.0:.3f}"
        print(f"    {port:18s} {kind:9s} {clock:24s} clock {arrival / 1000.0:6.3f}  clock-to-out {shown:>6s}  "
              f"pad route {pad_route / 1000.0:6.3f}  total {total / 1000.0:6.3f} ns")
    if rows:
        totals = [row[5] for row in rows]
        spread = (max(totals) - min(totals)) / 1000.0
        earliest = min(rows, key=lambda row: row[5])[0]
        latest = max(rows, key=lambda row: row[5])[0]
        clock_to_out_known = all(row[3] is not None for row in rows)
        state = "pass" if spread <= PULSER_STEP_NS and not problems else "FAIL"
        print(f"skew: pulser outputs {spread:.3f} ns ({earliest} to {latest}) against {PULSER_STEP_NS} ns, {state}")
        if not clock_to_out_known:
            print("skew: nextpnr gives no clock-to-out for the I/O register and no output buffer delay, "
                  "so those are left out. They are the same cell and I/O type on every pulser pin")
    else:
        state = "FAIL"
    for problem in problems:
        print(f"skew: FAIL, {problem}")
    failed += state != "pass"
    passed += state == "pass"

    # Edge-clock trees of each front end
    results, problems = edge_clock_skew(design)
    print(f"skew: {len(results)} dividers, edge clock at the IDDRX2F against the edge clock at the CLKDIVF input")
    for result in results:
        eclk = "unknown" if result["eclk_ns"] is None else f"{result['eclk_ns'][0]:.3f}..{result['eclk_ns'][1]:.3f}"
        divider = "unknown" if result["divider_ns"] is None else f"{result['divider_ns']:.3f}"
        skew = "unknown" if result["skew_ns"] is None else f"{result['skew_ns']:.3f}"
        state = "pass" if result["skew_ns"] is not None and result["skew_ns"] <= EDGE_CLOCK_BUDGET_NS else "FAIL"
        print(f"    {result['pin']:16s} {result['trees']} tree(s), {result['deserializers']} IDDRX2F, "
              f"ECLK {eclk} ns, CLKDIVF input {divider} ns, skew {skew} ns against {EDGE_CLOCK_BUDGET_NS} ns, {state}")
        failed += state != "pass"
        passed += state == "pass"
    if any(result["divider_delay"] is None for result in results):
        print("skew: nextpnr has no delay for ECLKSYNCB and CLKDIVF, so the skew above is routing only. "
              f"The capture setup margin is {CAPTURE_SETUP_MARGIN_NS} ns")
    if len(results) != args.dividers:
        problems.append(f"{len(results)} dividers timed, {args.dividers} expected")
    for problem in problems:
        print(f"skew: FAIL, {problem}")
    failed += len(problems)

    print(f"skew: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
