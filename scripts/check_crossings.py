#!/usr/bin/env python3
"""Find every clock crossing of a routed design and check it against constraints/crossings.csv."""

import argparse
import csv
import json
import re
import sys
import time
from collections import defaultdict

CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")

# Clock buffers pass the clock of their input; these cells start a clock of their own.
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKBRIDGECS": "CLK0"}
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "OSCG", "TRELLIS_IO", "DCSC"}

# Cells that neither register nor pass data
BARRIERS = {"EHXPLLL", "CLKDIVF", "OSCG", "DCCA", "DCSC", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS",
            "TRELLIS_IO", "DLLDELD", "DDRDLLA", "DQSBUFM", "EXTREFB", "DCUA", "GSR", "SGSR", "JTAGG",
            "USRMCLK", "START", "PCSCLKDIV"}

DP16KD_SIDE = re.compile(r"^(?:DI|AD|DO)(?P<side>[AB])\d+$|^(?:CE|OCE|WE|RST)(?P<side2>[AB])$|^CS(?P<side3>[AB])\d$")
DPRAM_WRITE = re.compile(r"^(WD\d?|WAD\d|WRE)$")


def fail(message, code=2):
    print(f"crossings: {message}")
    sys.exit(code)


# Routed design

def load_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(design, dict) or design.get("format") != "routed-design-1":
        fail(f"{path} is not a routed dump of scripts/nextpnr_net_delays.py")
    if "error" in design:
        fail(f"the post-route dump failed inside nextpnr:\n{design['error']}")
    for key in ("cells", "nets"):
        if key not in design:
            fail(f"{path} has no {key}")

    # Synchronizers are found by their attribute, so a dump without attributes cannot be checked.
    # A netlist that lost the attribute leaves the synchronizer rules unmatched.
    if design["cells"] and not any("attrs" in cell for cell in design["cells"].values()):
        fail(f"{path} has no cell attributes, it was written by an older scripts/nextpnr_net_delays.py")
    return design


def is_synchronizer(cell):
    return cell.get("attrs", {}).get("synchronizer", "") not in ("", "0", "false")


def read_sdf(path):
    """Return the IOPATH delays of an SDF file as {(instance, from, to): worst ps}."""
    delays = {}
    instance = None
    instance_line = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
    iopath_line = re.compile(r"^\s*\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?(\S+?)\)?\s+(\S+)\s+(.*)\)\s*$")
    triple = re.compile(r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)")
    try:
        with open(path) as handle:
            for line in handle:
                if "(INSTANCE" in line:
                    match = instance_line.match(line)
                    if match is None:
                        fail(f"{path}: INSTANCE line not parsed: {line.strip()}")
                    instance = re.sub(r"\\(.)", r"\1", match.group(1).strip())
                elif "(IOPATH" in line:
                    match = iopath_line.match(line)
                    values = triple.findall(match.group(3)) if match else []
                    if not values:
                        fail(f"{path}: IOPATH line not parsed: {line.strip()}")
                    worst = max(float(value[2]) for value in values)
                    delays[(instance, match.group(1), match.group(2))] = worst
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return delays


class Design:
    def __init__(self, data, sdf=None):
        self.cells = data["cells"]
        self.nets = data["nets"]
        self.sdf = sdf
        self.sink_delay = {}
        for name, net in self.nets.items():
            for cell, port, delay in net["users"]:
                self.sink_delay[(name, cell, port)] = delay
        self.clock_cache = {}

        # Every RTL name of a net, since Yosys keeps only one as the net name
        self.net_names = defaultdict(list)
        for name in self.nets:
            self.net_names[name].append(name)
        for alias, name in data.get("aliases", {}).items():
            if alias != name:
                self.net_names[name].append(alias)

    def port_net(self, cell, port):
        entry = self.cells[cell]["ports"].get(port)
        return entry[1] if entry else None

    def source(self, cell):
        return self.cells[cell].get("attrs", {}).get("src", "")

    def synchronizer_names(self, cell):
        """RTL names of a synchronizer flop's output, or None for any other cell."""
        if not is_synchronizer(self.cells[cell]):
            return None
        net = self.port_net(cell, "Q")
        return self.net_names.get(net, [net]) if net else [cell]

    def sampled(self, cell, port):
        """False for the asynchronous set or reset of a flop, True for a pin sampled on the clock."""
        info = self.cells[cell]
        return not (port == "LSR" and info["params"].get("SRMODE") == "ASYNC")

    def cell_delay(self, cell, from_port, to_port):
        if self.sdf is None:
            return None
        return self.sdf.get((cell, from_port, to_port))

    # Clock tracing

    def clock_of_net(self, net):
        """Return (clock name, insertion delay in ps or None, buffers passed) for a clock net."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        delay = 0.0
        buffers = []
        current = net
        for _ in range(16):
            driver = self.nets.get(current, {}).get("driver")
            if driver is None:
                result = (f"undriven {current}", None, buffers)
                break
            cell, port = driver
            kind = self.cells[cell]["type"]
            if kind in CLOCK_BUFFERS:
                source_port = CLOCK_BUFFERS[kind]
                source_net = self.port_net(cell, source_port)
                if source_net is None:
                    result = (f"{cell}.{port}", delay, buffers)
                    break
                route = self.sink_delay.get((source_net, cell, source_port))
                cell_delay = self.cell_delay(cell, source_port, port)
                if delay is not None:
                    delay = None if route is None else delay + route + (cell_delay or 0.0)
                buffers.append(cell)
                current = source_net
                continue
            if kind == "TRELLIS_IO":
                result = (f"pin {cell.split('$')[0]}", delay, buffers)
            elif kind == "EHXPLLL":
                result = (f"{cell}.{port}", delay, buffers)
            elif kind in CLOCK_SOURCES:
                result = (cell, delay, buffers)
            else:
                result = (f"fabric {current}", delay, buffers)
            break
        else:
            result = (f"unresolved {net}", None, buffers)
        self.clock_cache[net] = result
        return result

    def arrival(self, cell, clock_port):
        """Clock name and arrival in ps at a clock pin, from its source."""
        net = self.port_net(cell, clock_port)
        if net is None:
            return None, None
        name, delay, _ = self.clock_of_net(net)
        route = self.sink_delay.get((net, cell, clock_port))
        if delay is None or route is None:
            return name, None
        return name, delay + route

    # Register and logic view of each cell

    def register_ports(self, cell):
        """Return ({input port: clock port}, {output port: clock port}) of the registers in a cell."""
        info = self.cells[cell]
        kind = info["type"]
        ports = info["ports"]
        inputs, outputs = {}, {}
        if kind == "TRELLIS_FF":
            if "CLK" in ports:
                inputs = {port: "CLK" for port, (direction, _) in ports.items() if direction == "in" and port != "CLK"}
                outputs = {port: "CLK" for port, (direction, _) in ports.items() if direction == "out"}
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            if "CLK" in ports:
                for port, (direction, net) in ports.items():
                    if port in ("CLK", "ECLK", "PADDI") or port.startswith("IOL"):
                        continue
                    (inputs if direction == "in" else outputs)[port] = "CLK"
        elif kind == "DP16KD":
            # A 36-bit port is the pseudo dual-port mode: every DI on the write clock, every DO on the read clock.
            # nextpnr drives both RST pins of a PDPW16KD from its one read reset, so both belong to the read clock.
            wide = parameter_value(info["params"].get("DATA_WIDTH_A")) == 36
            for port, (direction, _) in ports.items():
                match = DP16KD_SIDE.match(port)
                if match is None:
                    continue
                side = match.group("side") or match.group("side2") or match.group("side3")
                if wide and port.startswith("DI"):
                    side = "A"
                elif wide and (port.startswith("DO") or port.startswith("RST")):
                    side = "B"
                if f"CLK{side}" in ports:
                    (inputs if direction == "in" else outputs)[port] = f"CLK{side}"
        elif kind == "TRELLIS_COMB" and info["params"].get("MODE") == "DPRAM" and "WCK" in ports:
            inputs = {port: "WCK" for port in ports if DPRAM_WRITE.match(port)}
        return inputs, outputs

    def array_outputs(self, cell):
        """Outputs of an asynchronous-read RAM, launched by its write clock."""
        info = self.cells[cell]
        if info["type"] == "TRELLIS_COMB" and info["params"].get("MODE") == "DPRAM" and "WCK" in info["ports"]:
            return {port: "WCK" for port, (direction, _) in info["ports"].items() if direction == "out"}
        return {}

    def logic_arcs(self, cell, port):
        """Outputs reached combinationally from an input, as [(output port, delay ps or None)]."""
        info = self.cells[cell]
        kind = info["type"]
        if kind in BARRIERS:
            return []
        register_inputs, register_outputs = self.register_ports(cell)
        if port in register_inputs:
            return []
        arcs = []
        for other, (direction, _) in info["ports"].items():
            if direction != "out" or other in register_outputs:
                continue
            if kind == "TRELLIS_COMB" and info["params"].get("MODE") == "DPRAM" and port not in ("A", "B", "C", "D"):
                continue
            delay = self.cell_delay(cell, port, other)
            if self.sdf is not None and delay is None:
                continue
            arcs.append((other, delay))
        return arcs


def parameter_value(text):
    if text is None:
        return None
    text = text.strip()
    try:
        return int(text, 2) if set(text) <= {"0", "1"} and len(text) > 1 else int(text)
    except ValueError:
        return None


def add(first, second):
    return None if first is None or second is None else first + second


def find_crossings(design):
    """Return every path from a register of one clock to a register of another."""
    # Start every register output on its own clock
    launch_clock = {}
    startpoints = {}
    for cell in design.cells:
        _, outputs = design.register_ports(cell)
        kinds = {port: "register" for port in outputs}
        for port, clock_port in design.array_outputs(cell).items():
            outputs[port] = clock_port
            kinds[port] = "lutram"
        for port, clock_port in outputs.items():
            net = design.port_net(cell, port)
            clock, _ = design.arrival(cell, clock_port)
            if net is None or net in CONSTANT_NETS or clock is None:
                continue
            startpoints[net] = (cell, port, clock_port, clock, kinds[port])
            launch_clock[net] = clock

    # Carry the set of launching clocks through the logic
    net_clocks = defaultdict(set)
    for net, clock in launch_clock.items():
        net_clocks[net].add(clock)
    pending = list(launch_clock)
    while pending:
        net = pending.pop()
        for cell, port, _ in design.nets.get(net, {}).get("users", []):
            for out_port, _ in design.logic_arcs(cell, port):
                out_net = design.port_net(cell, out_port)
                if out_net is None or out_net in launch_clock:
                    continue
                if not net_clocks[net] <= net_clocks[out_net]:
                    net_clocks[out_net] |= net_clocks[net]
                    pending.append(out_net)

    # Walk back from each register input that sees a foreign clock
    cones = {}

    def cone(net, clock):
        key = (net, clock)
        if key in cones:
            return cones[key]
        cones[key] = {}
        if net in startpoints and startpoints[net][3] == clock:
            result = {net: 0.0}
        else:
            result = {}
            driver = design.nets.get(net, {}).get("driver")
            if driver is not None:
                cell, out_port = driver
                for in_port, (direction, in_net) in design.cells[cell]["ports"].items():
                    if direction != "in" or clock not in net_clocks.get(in_net, ()):
                        continue
                    arc = [delay for port, delay in design.logic_arcs(cell, in_port) if port == out_port]
                    if not arc:
                        continue
                    step = add(design.sink_delay.get((in_net, cell, in_port)), arc[0])
                    for launch, delay in cone(in_net, clock).items():
                        total = add(delay, step)
                        if launch not in result:
                            result[launch] = total
                        elif result[launch] is not None:
                            result[launch] = None if total is None else max(result[launch], total)
        cones[key] = result
        return result

    crossings = []
    for cell in design.cells:
        inputs, _ = design.register_ports(cell)
        for port, clock_port in inputs.items():
            net = design.port_net(cell, port)
            if net is None or net in CONSTANT_NETS:
                continue
            capture_clock, capture_arrival = design.arrival(cell, clock_port)
            for clock in net_clocks.get(net, ()):
                if clock == capture_clock:
                    continue
                route = design.sink_delay.get((net, cell, port))
                synchronizer = design.synchronizer_names(cell)
                driver = design.nets.get(net, {}).get("driver")
                for launch, delay in cone(net, clock).items():
                    launch_cell, launch_port, launch_clock_port, _, kind = startpoints[launch]
                    _, launch_arrival = design.arrival(launch_cell, launch_clock_port)
                    crossings.append({
                        "from": clock, "to": capture_clock, "net": launch, "kind": kind,
                        "launch": f"{launch_cell}.{launch_port}", "sink": f"{cell}.{port}",
                        "route": add(delay, route), "through_logic": launch != net,
                        "launch_names": design.net_names.get(launch, [launch]),
                        "launch_source": design.source(launch_cell),
                        "sink_source": design.source(cell),
                        "synchronizer": synchronizer, "sampled": design.sampled(cell, port),
                        "last_cell": driver[0] if driver and launch != net else None,
                        "launch_clock": launch_arrival, "capture_clock": capture_arrival})

    # Block RAM arrays written on one clock and read on another
    for cell, info in design.cells.items():
        if info["type"] != "DP16KD":
            continue
        writers = [side for side in "AB" if f"CLK{side}" in info["ports"]
                   and info["params"].get(f"WE{side}MUX") != "INV" and info["params"].get(f"CE{side}MUX") != "INV"]
        readers = [side for side in "AB" if f"CLK{side}" in info["ports"]
                   and any(port.startswith(f"DO{side}") for port in info["ports"])]
        if parameter_value(info["params"].get("DATA_WIDTH_A")) == 36:
            writers = [side for side in writers if side == "A"]
            readers = [side for side in readers if side == "B"] or (["B"] if "CLKB" in info["ports"] else [])
        for write in writers:
            for read in readers:
                write_clock, _ = design.arrival(cell, f"CLK{write}")
                read_clock, _ = design.arrival(cell, f"CLK{read}")
                if write_clock != read_clock:
                    crossings.append({
                        "from": write_clock, "to": read_clock, "net": cell, "kind": "array",
                        "launch": f"{cell}.CLK{write}", "sink": f"{cell}.CLK{read}", "route": None,
                        "through_logic": False, "launch_names": [cell], "launch_source": design.source(cell),
                        "sink_source": design.source(cell), "synchronizer": None, "sampled": True, "last_cell": None,
                        "launch_clock": None, "capture_clock": None})
    return crossings


# Rules

MEASURES = ("route", "skewed", "array")


def load_rules(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rules = []
    for number, row in enumerate(rows, start=1):
        try:
            rule = {
                "name": row["name"],
                "from": re.compile(row["from_clock"]),
                "to": re.compile(row["to_clock"]),
                "net": re.compile(row["net"]),
                "sink": re.compile(row.get("sink") or ""),
                "synchronizer": re.compile(row["synchronizer"]) if row["synchronizer"].strip() else None,
                "method": row["method"].strip(),
                "min": float(row["min_ns"]),
                "max": float(row["max_ns"]),
                "measure": row["measure"],
            }
        except (KeyError, ValueError, TypeError, re.error) as error:
            fail(f"rule {number} of {path} cannot be read: {error}")
        if rule["measure"] not in MEASURES:
            fail(f"rule {number} of {path} has unknown measure {row['measure']}")
        if not rule["method"]:
            fail(f"rule {number} of {path} names no method")
        if rule["synchronizer"] is not None and (row.get("sink") or rule["measure"] == "array"):
            fail(f"rule {number} of {path} names a synchronizer and also a sink or a block RAM")
        rules.append(rule)
    return rules


def rule_matches(rule, crossing):
    if rule["measure"] == "array" and crossing["kind"] != "array":
        return False
    if rule["measure"] != "array" and crossing["kind"] == "array":
        return False
    if not (rule["from"].search(crossing["from"]) and rule["to"].search(crossing["to"])):
        return False

    # launching register by any name of its output, its cell or its RTL source
    launch_cell = crossing["launch"].rsplit(".", 1)[0]
    launch = crossing["launch_names"] + [launch_cell, crossing["launch_source"]]
    if not any(rule["net"].search(name) for name in launch):
        return False

    # A rule with a synchronizer matches only flops marked as one, by the RTL names of the flop output.
    if rule["synchronizer"] is None:
        return crossing["synchronizer"] is None and bool(rule["sink"].search(crossing["sink"])
                                                         or rule["sink"].search(crossing["sink_source"]))
    return crossing["synchronizer"] is not None and any(rule["synchronizer"].search(name)
                                                        for name in crossing["synchronizer"])


def measured(rule, crossing):
    if rule["measure"] == "route":
        return crossing["route"]
    if rule["measure"] == "skewed":
        if None in (crossing["route"], crossing["launch_clock"], crossing["capture_clock"]):
            return None
        return crossing["launch_clock"] + crossing["route"] - crossing["capture_clock"]
    return None


def check(crossings, rules, show):
    passed = failed = 0
    covered = [False] * len(crossings)
    print(f"{'crossing':34s} {'paths':>6s} {'min ns':>7s} {'max ns':>7s} {'bound ns':>13s}  result")
    for rule in rules:
        matched = [index for index, crossing in enumerate(crossings) if rule_matches(rule, crossing)]
        for index in matched:
            covered[index] = True
        values = [measured(rule, crossings[index]) for index in matched]
        bound = f"{rule['min']:.2f}..{rule['max']:.2f}"
        low = high = "-"
        if not matched:
            result = "FAIL (no crossing matched)"
        elif rule["measure"] == "array":
            result = "pass (block RAM, bounded by its handshake)"
        elif any(value is None for value in values):
            result = "FAIL (delay unknown)"
        else:
            low, high = min(values) / 1000.0, max(values) / 1000.0
            result = "pass" if low >= rule["min"] and high <= rule["max"] else "FAIL"
            low, high = f"{low:.2f}", f"{high:.2f}"
        print(f"{rule['name']:34s} {len(matched):6d} {low:>7s} {high:>7s} {bound:>13s}  {result}")
        if result.startswith("pass"):
            passed += 1
        else:
            failed += 1
            if matched and show:
                for index in sorted(matched, key=lambda i: -(measured(rule, crossings[i]) or 1e12))[:show]:
                    crossing = crossings[index]
                    value = measured(rule, crossing)
                    shown = "unknown" if value is None else f"{value / 1000.0:.2f} ns"
                    print(f"    {crossing['launch']} -> {crossing['sink']}: {shown}")

    # Every synchronizer samples a flop of the launching clock directly
    indirect = [crossing for crossing in crossings if crossing["synchronizer"] is not None
                and crossing["sampled"] and (crossing["through_logic"] or crossing["kind"] != "register")]
    if indirect:
        print(f"crossings: FAIL, {len(indirect)} paths into synchronizers do not start at a flop of their clock:")
        for crossing in sorted(indirect, key=lambda c: (c["sink"], c["launch"])):
            via = f" through {crossing['last_cell']}" if crossing["last_cell"] else f" from {crossing['kind']}"
            print(f"    {crossing['from']} -> {crossing['to']}: {crossing['launch']} -> {crossing['sink']}{via}")
        failed += 1
    else:
        passed += 1
    synchronized = sum(1 for crossing in crossings if crossing["synchronizer"] is not None)
    print(f"crossings: {synchronized} paths into synchronizers, {len(indirect)} of them through logic")

    # Every crossing needs a rule
    unlisted = defaultdict(list)
    for index, crossing in enumerate(crossings):
        if not covered[index]:
            unlisted[(crossing["from"], crossing["to"], crossing["net"])].append(crossing)
    if unlisted:
        print(f"crossings: FAIL, {len(unlisted)} crossing nets are covered by no rule:")
        for (source, target, net), found in sorted(unlisted.items()):
            logic = " through logic" if any(crossing["through_logic"] for crossing in found) else ""
            print(f"    {source} -> {target}: {net} ({found[0]['kind']}, {len(found)} sinks{logic}, "
                  f"e.g. {found[0]['sink']})")
        failed += 1
    else:
        passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed dump written by scripts/nextpnr_net_delays.py")
    parser.add_argument("--rules", default="constraints/crossings.csv")
    parser.add_argument("--sdf", help="SDF of the same run, for the delays of logic cells on a path")
    parser.add_argument("--list", help="write every crossing found to this JSON file")
    parser.add_argument("--show", type=int, default=5, help="worst paths shown for a failing rule")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    start = time.time()
    rules = load_rules(args.rules)
    data = load_design(args.design)
    sdf = read_sdf(args.sdf) if args.sdf else None
    print(f"crossings: {len(data['cells'])} cells, {len(data['nets'])} nets, {len(rules)} rules, "
          f"{'SDF ' + args.sdf if sdf is not None else 'no SDF, logic delays unknown'}")
    design = Design(data, sdf)
    crossings = find_crossings(design)
    clocks = sorted({crossing["from"] for crossing in crossings} | {crossing["to"] for crossing in crossings})
    print(f"crossings: {len(crossings)} register-to-register paths between {len(clocks)} clocks "
          f"found in {time.time() - start:.0f} s")
    if args.list:
        with open(args.list, "w") as handle:
            json.dump(crossings, handle, indent=1)
    passed, failed = check(crossings, rules, args.show)
    print(f"crossings: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
