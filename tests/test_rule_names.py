# Name rules against a hand-made netlist

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from floorplan_units import PULSER_GROUPS  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "check_rule_names.py")
HEADER = "name,from_clock,to_clock,net,sink,synchronizer,method,min_ns,max_ns,measure\n"

RULES = (
    "event toggle,pll_a\\.CLKOS$,pll_a\\.CLKOP$,.,,receive_frontend\\.sync\\.stage1,two-stage synchronizer,0,8,route\n"
    "event field,pll_a\\.CLKOS$,pll_a\\.CLKOP$,(^|\\.)field$,receive_frontend\\.capture_field,,held,0,20,route\n"
    "divider reset,pll_a\\.CLKOP$,\\.divider$,(^|\\.)divider_rst$,fe_data_p\\$tr_io\\$IOL\\.LSR$,,held,0,11,route\n"
    "store RAM,pll_a\\.CLKOP$,pll_a\\.CLKOS$,receive_frontend\\.store\\.,,,handshake,0,0,array\n"
    "force-off,safety_oscillator$,pll_a\\.CLKOS$,.,^event_sequencer\\.pulsers\\.clear_sync\\.,,clear,0,20,route\n"
)

# one cell for each floorplan rule that the pulser and crossing cells do not cover
UNIT_CELLS = [
    "event_sequencer.fe_spi.shift_LUT4_Z",
    "event_sequencer.table_LUT4_Z",
    "receive_frontend.capture.g_front_end[0].watch.count_LUT4_Z",
    "receive_frontend.hold[2].load_LUT4_Z",
    "receive_frontend.slice[5].conditioning.mix_LUT4_Z",
    "receive_frontend.store.channel[0].control_LUT4_Z",
    "image_memory.side_a.stage_i_LUT4_Z",
    "image_memory.side_b.stage_i_LUT4_Z",
    "image_memory.arbiter.grant_LUT4_Z",
    "host_bridge.master.address_LUT4_Z",
    "log_output.compress.level_LUT4_Z",
    "beamformer_engine.channel[0].generator.delay_LUT4_Z",
]

COPY_WIDTHS = {"timer_copy": 13, "word_copy": 12, "slot_copy": 5, "valid_copy": 1}


class Builder:
    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.next_bit = 2

    def net(self, name, width=1):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def port(self, name, direction):
        bits = self.net(name)
        self.ports[name] = {"direction": direction, "bits": bits}
        return bits

    def cell(self, name, kind, inputs=None, outputs=None, attributes=None):
        connections, directions = {}, {}
        for direction, ports in (("input", inputs or {}), ("output", outputs or {})):
            for port, bits in ports.items():
                connections[port] = bits
                directions[port] = direction
        self.cells[name] = {"type": kind, "port_directions": directions, "connections": connections,
                            "attributes": attributes or {}}

    def flop(self, name, clock, data, output, synchronizer=False):
        attributes = {"src": "rtl/fake.sv:1.1"}
        if synchronizer:
            attributes["synchronizer"] = "true"
        self.cell(name, "TRELLIS_FF", {"CLK": clock, "DI": data}, {"Q": output}, attributes)

    def netlist(self):
        module = {"attributes": {"top": 1}, "ports": self.ports, "cells": self.cells, "netnames": self.netnames}
        return {"creator": "test", "modules": {"beamformer_top": module}}


def fake_netlist(channel_group=None, merged=False, skip=()):
    """A netlist with two PLL clocks, the safety oscillator, the pulser groups and a cell per unit."""
    build = Builder()
    reference = build.port("ref_clk", "input")
    pad = build.port("fe_data_p", "input")
    cond_clk, tx_clk, safety_clk = build.net("cond_clk"), build.net("tx_clk"), build.net("safety_clk")
    build.cell("clocks.pll_a", "EHXPLLL", {"CLKI": reference}, {"CLKOP": cond_clk, "CLKOS": tx_clk})
    build.cell("clocks.safety_oscillator", "OSCG", {}, {"OSC": safety_clk})
    sclk = build.net("receive_frontend.capture.sclk")
    build.cell("receive_frontend.capture.divider", "CLKDIVF", {"CLKI": cond_clk}, {"CDIVX": sclk})

    # crossings of the rules
    toggle, field = build.net("event_sequencer.toggle"), build.net("event_sequencer.field")
    build.flop("event_sequencer.toggle_TRELLIS_FF_Q", tx_clk, toggle, toggle)
    build.flop("event_sequencer.field_TRELLIS_FF_Q", tx_clk, toggle, field)
    build.flop("receive_frontend.sync.stage1_TRELLIS_FF_Q", cond_clk, toggle,
               build.net("receive_frontend.sync.stage1"), synchronizer=True)
    build.flop("receive_frontend.capture_field_TRELLIS_FF_Q", cond_clk, field,
               build.net("receive_frontend.capture_field"))
    divider_rst = build.net("receive_frontend.capture.divider_rst")
    build.flop("receive_frontend.capture.divider_rst_TRELLIS_FF_Q", cond_clk, toggle, divider_rst)
    build.cell("receive_frontend.capture.deserializer", "IDDRX2F",
               {"D": pad, "SCLK": sclk, "RST": divider_rst}, {"Q0": build.net("receive_frontend.capture.word")})
    build.cell("receive_frontend.store.ram", "DP16KD", {"CLKA": cond_clk, "CLKB": tx_clk, "DIA0": field},
               {"DOB0": build.net("receive_frontend.store.data")})
    force_off = build.net("pulser_safety.force_off")
    build.flop("pulser_safety.force_off_TRELLIS_FF_Q", safety_clk, force_off, force_off)
    for copy in range(len(PULSER_GROUPS) + 1):
        build.flop(f"event_sequencer.pulsers.clear_sync.copy[{copy}].held_TRELLIS_FF_Q", tx_clk, force_off,
                   build.net(f"event_sequencer.pulsers.clear_sync.copy[{copy}].held"))

    # per-group copies and the channels they feed
    copies = {}
    for group in range(len(PULSER_GROUPS)):
        for copy, width in COPY_WIDTHS.items():
            name = f"event_sequencer.pulsers.group[{group}].{copy}"
            if merged and group == 1:
                build.netnames[name] = {"hide_name": 0, "bits": copies[(0, copy)], "attributes": {}}
                copies[(group, copy)] = copies[(0, copy)]
                continue
            bits = build.net(name, width)
            copies[(group, copy)] = bits
            for index, bit in enumerate(bits):
                suffix = f"_{index}" if index else ""
                build.flop(f"{name}_TRELLIS_FF_Q{suffix}", tx_clk, toggle, [bit])
    for group, channels in enumerate(PULSER_GROUPS):
        for channel in channels:
            source = channel_group.get(channel, group) if channel_group else group
            build.cell(f"event_sequencer.pulsers.channel[{channel}].offset_LUT4_Z", "LUT4",
                       {"A": copies[(source, "timer_copy")][:1], "B": copies[(source, "word_copy")][:1]},
                       {"Z": build.net(f"event_sequencer.pulsers.channel[{channel}].offset")})

    for name in UNIT_CELLS:
        if name not in skip:
            build.cell(name, "LUT4", {"A": toggle}, {"Z": build.net(name.rsplit("_LUT4_Z", 1)[0])})
    return build.netlist()


def pin_files(tmp_path, column_of=None, bank_of=None):
    """Pin table and pin database with the pulser pins along the top edge."""
    rows = ["port,pin,complement,bank,standard,vccio,direction,function,pullmode,slewrate,termination,assumption"]
    package = {}
    for bit in range(64):
        channel = bit // 2
        bank = (bank_of or {}).get(channel, 0 if channel < 28 else 1)
        column = (column_of or {}).get(channel, 4 + 2 * channel + (50 if channel >= 28 else 0))
        pin = f"P{bit}"
        rows.append(f"pulser_ctrl[{bit}],{pin},,{bank},LVCMOS33,3.3,out,pulser {channel},DOWN,SLOW,,")
        package[pin] = {"row": 0, "col": column, "pio": "AB"[bit % 2]}
    pins = tmp_path / "pins.csv"
    pins.write_text("\n".join(rows) + "\n")
    database = tmp_path / "iodb.json"
    database.write_text(json.dumps({"packages": {"CABGA756": package}, "pio_metadata": []}))
    return pins, database


def run_check(tmp_path, netlist=None, rules=RULES, pins=None):
    netlist_path = tmp_path / "netlist.json"
    netlist_path.write_text(json.dumps(netlist if netlist is not None else fake_netlist()))
    rules_path = tmp_path / "rules.csv"
    rules_path.write_text(HEADER + rules)
    pins_path, database_path = pins or pin_files(tmp_path)
    result = subprocess.run([sys.executable, SCRIPT, str(netlist_path), "--rules", str(rules_path),
                             "--pins", str(pins_path), "--database", str(database_path)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result


def test_every_rule_matches(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0
    assert "every rule matches" in result.stdout
    assert "crossing rule 'divider reset': launch register 1, unmarked register input 1" in result.stdout
    assert "pulser group 3: 31 copy flops" in result.stdout


def test_crossing_rule_without_match_fails(tmp_path):
    rules = RULES + "missing,pll_a\\.CLKOS$,pll_a\\.CLKOP$,.,,no_such_stage,two-stage synchronizer,0,8,route\n"
    result = run_check(tmp_path, rules=rules)
    assert result.returncode == 1
    assert "FAIL crossing rule 'missing': synchronizer no_such_stage matches no marked flop" in result.stdout


def test_crossing_rule_on_other_clock_fails(tmp_path):
    # the synchronizer exists, but on the launching clock of the rule
    rules = RULES.replace("event toggle,pll_a\\.CLKOS$,pll_a\\.CLKOP$", "event toggle,pll_a\\.CLKOP$,pll_a\\.CLKOS$")
    result = run_check(tmp_path, rules=rules)
    assert result.returncode == 1
    assert "matches no marked flop, but 1 on other clocks" in result.stdout


def test_unknown_clock_fails(tmp_path):
    result = run_check(tmp_path, rules=RULES.replace("safety_oscillator$", "watchdog_oscillator$"))
    assert result.returncode == 1
    assert "from_clock matches no clock" in result.stdout


def test_floorplan_rule_without_match_fails(tmp_path):
    result = run_check(tmp_path, netlist=fake_netlist(skip={"image_memory.side_b.stage_i_LUT4_Z"}))
    assert result.returncode == 1
    assert "FAIL floorplan rule ^image_memory\\.(?:reset_)?side_b\\." in result.stdout
    assert "FAIL floorplan unit memory B gets no logic cell" in result.stdout


def test_channel_in_other_group_fails(tmp_path):
    last = PULSER_GROUPS[0][-1]
    result = run_check(tmp_path, netlist=fake_netlist(channel_group={last: 1}))
    assert result.returncode == 1
    assert "are not the netlist groups" in result.stdout


def test_merged_copies_fail(tmp_path):
    result = run_check(tmp_path, netlist=fake_netlist(merged=True))
    assert result.returncode == 1
    assert "group 1 timer_copy shares 13 flops with group 0" in result.stdout


def test_interleaved_pins_fail(tmp_path):
    # the last channel of group 0 placed among the pins of group 1
    last = PULSER_GROUPS[0][-1]
    pins = pin_files(tmp_path, column_of={last: 4 + 2 * PULSER_GROUPS[1][-1] + 1})
    result = run_check(tmp_path, pins=pins)
    assert result.returncode == 1
    assert "FAIL pulser groups 0 and 1 interleave" in result.stdout


def test_group_across_banks_fails(tmp_path):
    pins = pin_files(tmp_path, bank_of={PULSER_GROUPS[2][-1]: 1})
    result = run_check(tmp_path, pins=pins)
    assert result.returncode == 1
    assert "FAIL pulser group 2 spans banks 0, 1" in result.stdout


def test_missing_netlist_fails(tmp_path):
    pins, database = pin_files(tmp_path)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.json"), "--pins", str(pins),
                             "--database", str(database)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "cannot read" in result.stdout


def test_netlist_without_top_fails(tmp_path):
    netlist = fake_netlist()
    netlist["modules"]["other"] = netlist["modules"].pop("beamformer_top")
    result = run_check(tmp_path, netlist=netlist)
    assert result.returncode == 2
    assert "no module beamformer_top" in result.stdout


def test_missing_pin_database_fails(tmp_path):
    pins, _ = pin_files(tmp_path)
    result = run_check(tmp_path, pins=(pins, tmp_path / "absent_iodb.json"))
    assert result.returncode == 2
    assert "cannot read pin database" in result.stdout
