#!/usr/bin/env python3
# Flop control sets of a synthesized netlist

import argparse
import json
import re
import sys
from collections import defaultdict

CONSTANT_BITS = {"0", "1", "x", "z"}


def fail(message):
    print(f"control_sets: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(bits, names):
    if len(bits) != 1:
        fail(f"control pin of {len(bits)} bits")
    bit = bits[0]
    if isinstance(bit, str):
        if bit not in CONSTANT_BITS:
            fail(f"unknown constant bit {bit!r}")
        return bit
    return names.get(bit, f"net{bit}")


def control_set(cell, names):
    parameters = cell.get("parameters", {})
    connections = cell.get("connections", {})

    # clock with its polarity
    if "CLK" not in connections:
        fail("a TRELLIS_FF without CLK")
    clock = (net_name(connections["CLK"], names), parameters.get("CLKMUX", "CLK").strip())

    # CEMUX "1" ties the enable high, whatever is on the pin
    ce_mode = parameters.get("CEMUX", "1").strip()
    if ce_mode in ("1", "0"):
        enable = (ce_mode,)
    else:
        enable = (net_name(connections.get("CE", ["1"]), names), ce_mode)

    # set/reset with its polarity and mode
    reset_net = net_name(connections.get("LSR", ["0"]), names)
    reset_mode = parameters.get("LSRMUX", "LSR").strip()
    if reset_net in CONSTANT_BITS and reset_mode == "LSR":
        reset = (reset_net,)
    else:
        reset = (reset_net, reset_mode, parameters.get("SRMODE", "LSR_OVER_CE").strip())

    return clock, enable, reset


def cell_path(name, cell):
    # Generated names keep their scope in hdlname or in the flatten prefix.
    if not name.startswith("$"):
        return name
    hdlname = cell.get("attributes", {}).get("hdlname")
    if hdlname:
        return ".".join(hdlname.split(" "))
    match = re.match(r"^\$flatten\\?(.*?)\\?\$", name)
    if match:
        return match.group(1).replace("\\", "")
    return "(generated)." + name


def split_path(path):
    # split at dots outside brackets, so channel[3].ring stays two parts
    parts, depth, current = [], 0, ""
    for character in path:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def group_of(path, depth, strip_indices):
    parts = split_path(path)[:-1]
    if not parts:
        return "(top)"
    parts = parts[:depth]
    if strip_indices:
        parts = [re.sub(r"\[\d+\]", "[*]", part) for part in parts]
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Count distinct (clock, enable, set/reset) sets of TRELLIS_FF cells.")
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", help="module to count (default: the module marked top)")
    parser.add_argument("--depth", type=int, default=1, help="instance levels in a group name (default 1)")
    parser.add_argument("--merge-indices", action="store_true",
                        help="count channel[0] to channel[31] as one group, channel[*]")
    parser.add_argument("--limit", type=int, default=0, help="also list the N largest control sets of the whole design")
    arguments = parser.parse_args()

    print(f"control_sets: reading {arguments.netlist}")
    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")

    modules = design.get("modules") if isinstance(design, dict) else None
    if not modules:
        fail("no modules in the netlist")
    if arguments.top:
        top = arguments.top
    else:
        tops = [name for name, module in modules.items() if "top" in module.get("attributes", {})]
        if len(tops) != 1:
            fail(f"expected one top module, found {len(tops)}; use --top")
        top = tops[0]
    if top not in modules:
        fail(f"no module {top}")
    module = modules[top]

    # readable names of the nets
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    whole = defaultdict(int)
    groups = defaultdict(lambda: defaultdict(int))
    flops = 0
    for name, cell in module.get("cells", {}).items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        flops += 1
        key = control_set(cell, names)
        whole[key] += 1
        groups[group_of(cell_path(name, cell), arguments.depth, arguments.merge_indices)][key] += 1

    if flops == 0:
        fail(f"no TRELLIS_FF in module {top}; is this a netlist after synth_ecp5?")
    print(f"control_sets: {flops} TRELLIS_FF in {top}")

    # per group: flops, control sets, and how many have a set/reset or an enable
    print(f"{'group':48} {'flops':>7} {'sets':>6} {'with LSR':>9} {'with CE':>8}")
    for group in sorted(groups):
        sets = groups[group]
        with_reset = sum(1 for key in sets if len(key[2]) > 1)
        with_enable = sum(1 for key in sets if len(key[1]) > 1)
        print(f"{group:48} {sum(sets.values()):>7} {len(sets):>6} {with_reset:>9} {with_enable:>8}")
    with_reset = sum(1 for key in whole if len(key[2]) > 1)
    with_enable = sum(1 for key in whole if len(key[1]) > 1)
    print(f"{'whole design':48} {flops:>7} {len(whole):>6} {with_reset:>9} {with_enable:>8}")

    if arguments.limit:
        print(f"control_sets: {arguments.limit} largest sets (clock, enable, set/reset)")
        for key, count in sorted(whole.items(), key=lambda item: -item[1])[:arguments.limit]:
            print(f"{count:>7}  {key}")

    print(f"control_sets: {len(whole)} control sets over {flops} flops")


if __name__ == "__main__":
    main()
