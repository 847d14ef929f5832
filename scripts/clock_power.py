#!/usr/bin/env python3
"""Clock network power of a sign-off run, by group, domain, part and hold buffer."""

import argparse
import json
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

SCRIPT = Path(__file__).resolve()
SESSION_SCRIPT = SCRIPT.with_suffix(".tcl")
THREADS = 4

GROUP_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}
TOTAL_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
SRAM_WRITE_PINS = re.compile(r"^A_(ADDR\[\d+\]|DIN\[\d+\]|WEN|MEN)$")
SRAM_READ_PINS = re.compile(r"^B_(ADDR\[\d+\]|MEN|REN)$")
GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
# Spare cells are known by their name. Their flops, clock pins tied low, stay
# out of the registers' clock-pin figures.
SPARE_PREFIX = "spare_"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a number")
    return value


def read_table(path, header, numeric=()):
    need_file(path)
    rows = []
    with open(path) as lines:
        first = lines.readline()
        start = 2
        if first.startswith("# "):
            first = lines.readline()
            start = 3
        first = first.rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: the header reads {' '.join(first)}, expected {' '.join(header)}")
        for count, line in enumerate(lines, start):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{count}: {len(fields)} fields where {len(header)} were expected")
            row = dict(zip(header, fields))
            for key in numeric:
                row[key] = number(row[key], f"{path}:{count}")
            rows.append(row)
    return rows


# sign-off's scripts

def tcl_settings(path):
    settings = {}
    for line in need_file(path).read_text().splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("[list") and value.endswith("]"):
            settings[match.group(1)] = shlex.split(value[len("[list"):-1])
        else:
            settings[match.group(1)] = shlex.split(value)[0] if value.strip() else ""
    return settings


def need_setting(settings, name, path):
    if name not in settings:
        fail(f"{path}: no ::so::{name} setting")
    return settings[name]


def read_signoff(folder, tech_lef):
    inputs = {}
    report_path = need_file(folder / "report.json")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{report_path}: no figures section")
    for name in list(GROUP_FIGURES.values()) + TOTAL_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{report_path}: the figure {name} is missing")
    layers_used = {key[len("wire_length_"):-len("_um")]: value for key, value in figures.items()
                   if re.fullmatch(r"wire_length_\w+_um", key) and isinstance(value, (int, float))}
    if not any(value > 0 for value in layers_used.values()):
        fail(f"{report_path}: no wire_length_<layer>_um figure with routed wire")
    power_items = report.get("checks", {}).get("power", {}).get("items", [])
    workload = next((item["text"] for item in power_items if item.get("name") == "total"), "")

    # The scripts name the run folder as it was when sign-off ran; a copy of
    # the folder is read in its own place.
    power_tcl = folder / "power" / "power.tcl"
    power = tcl_settings(power_tcl)
    text = power_tcl.read_text()
    for phrase in ["source ports.sdc", "sta::instance_power", "source $::so::annotate", "read_spef $::so::spef"]:
        if phrase not in text:
            fail(f"{power_tcl}: '{phrase}' is not there, so its session is not the one this script repeats")
    recorded = os.path.dirname(need_setting(power, "here", power_tcl))

    def rebase(path):
        if path == recorded or path.startswith(recorded + "/"):
            return folder / path[len(recorded) + 1:]
        return Path(path)

    inputs["power_libs"] = [need_file(rebase(path)) for path in need_setting(power, "libs", power_tcl)]
    inputs["odb"] = need_file(rebase(need_setting(power, "odb", power_tcl)))
    inputs["spef"] = need_file(rebase(need_setting(power, "spef", power_tcl)))
    inputs["activity"] = need_file(rebase(need_setting(power, "annotate", power_tcl)))
    inputs["ports"] = need_file(folder / "power" / "ports.sdc")
    inputs["mode"] = need_file(folder / "power" / "mode.sdc")

    clocks_tcl = folder / "power" / "clocks.tcl"
    clocks = tcl_settings(clocks_tcl)
    text = clocks_tcl.read_text()
    for phrase in ['puts "GROUP sequential', "all_registers -cells", 'puts "GROUP clock',
                   "get_property $pin clocks", "direction == output"]:
        if phrase not in text:
            fail(f"{clocks_tcl}: '{phrase}' is not there, so its group rule is not the one this script reads")
    inputs["clock_libs"] = [need_file(rebase(path)) for path in need_setting(clocks, "libs", clocks_tcl)]
    if rebase(need_setting(clocks, "spef", clocks_tcl)) != inputs["spef"]:
        fail(f"{clocks_tcl}: its SPEF is not the power session's")

    # groups and clock sources
    log_path = need_file(folder / "power" / "clocks.log")
    groups = {"clock": set(), "sequential": set()}
    sources = {}
    finished = False
    for count, line in enumerate(log_path.read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            parts = line.split(" ", 2)
            if len(parts) != 3 or parts[1] not in groups:
                fail(f"{log_path}:{count}: cannot read '{line}'")
            groups[parts[1]].add(parts[2])
        elif line.startswith("CLOCK "):
            parts = line.split()
            if len(parts) != 4:
                fail(f"{log_path}:{count}: cannot read '{line}'")
            sources[parts[1]] = (number(parts[2], f"{log_path}:{count}"), int(number(parts[3], f"{log_path}:{count}")))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"\[(WARNING|INFO) ", line):
            fail(f"{log_path}:{count}: cannot read '{line}'")
    if not finished:
        fail(f"{log_path}: the clock session did not finish")
    for name, members in groups.items():
        if not members:
            fail(f"{log_path}: no GROUP {name} lines")
    if not sources:
        fail(f"{log_path}: no CLOCK lines")

    instances = read_table(folder / "power" / "instances.tsv",
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                           ["internal_w", "switching_w", "leakage_w", "total_w"])

    # PHY inputs: the ports that the constraints time against clk_rx
    phy_ports = set()
    phy_hold = []
    for line in inputs["mode"].read_text().splitlines():
        match = re.match(r"set_input_delay (\S+) -clock \[get_clocks \{clk_rx\}\](.*)\[get_ports \{([^}]+)\}\]\s*$", line)
        if match:
            phy_ports.add(match.group(3))
            if "-min" in match.group(2).split():
                phy_hold.append(number(match.group(1), inputs["mode"]))
    if not phy_ports:
        fail(f"{inputs['mode']}: no input delay against clk_rx, so the PHY inputs are unknown")

    if tech_lef is None:
        tech_lef = inputs["power_libs"][0].parent.parent / "lef" / "sg13g2_tech.lef"
    layers = read_lef(need_file(tech_lef))
    return {
        "folder": folder, "report": report, "figures": figures, "workload": workload, "inputs": inputs,
        "groups": groups, "sources": sources, "instances": instances, "phy_ports": phy_ports,
        "phy_hold": min(phy_hold) if phy_hold else None,
        "layers_used": layers_used, "layers": layers, "tech_lef": tech_lef,
    }


def read_lef(path):
    layers = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER" and not line.rstrip().endswith(";"):
            name = words[1]
            layers.setdefault(name, {})
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and words:
            if words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layers[name]["width"] = number(words[1], path)
            elif words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layers[name]["area"] = number(words[2], path)
            elif words[0] == "EDGECAPACITANCE":
                layers[name]["edge"] = number(words[1], path)
    return {layer: values for layer, values in layers.items() if values.get("type") == "ROUTING"}


# OpenROAD sessions

def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def run_session(step, values, session):
    env = dict(os.environ, TMPDIR="/tmp", CLOCK_POWER_STEP=step, CLOCK_POWER_OUT=str(session))
    env.update({f"CLOCK_POWER_{key}": value for key, value in values.items()})
    log = session / f"{step}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", str(SESSION_SCRIPT)]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=session)
    except FileNotFoundError:
        fail("openroad is not on the PATH")
    lines = log.read_text().splitlines()
    if result.returncode != 0 or not lines or lines[-1] != f"clock_power.tcl: {step} finished":
        errors = [line for line in lines if line.startswith("Error")] or lines[-3:]
        fail(f"the {step} session stopped (exit {result.returncode}, {log}): {' | '.join(errors)}")


def sessions(signoff, session, reuse):
    inputs = signoff["inputs"]
    stamp = {"folder": str(signoff["folder"]),
             "inputs": {key: [[str(path), path.stat().st_size, path.stat().st_mtime]
                              for path in (paths if isinstance(paths, list) else [paths])]
                        for key, paths in inputs.items()},
             "script": SESSION_SCRIPT.read_text()}
    stamp_path = session / "stamp.json"
    if reuse and stamp_path.is_file() and json.loads(stamp_path.read_text()) == stamp:
        return False
    session.mkdir(parents=True, exist_ok=True)
    stamp_path.unlink(missing_ok=True)
    common = {"FROM": str(signoff["folder"]), "ODB": str(inputs["odb"]), "SPEF": str(inputs["spef"])}
    run_session("power", dict(common, LIBS=tcl_list(inputs["power_libs"]), PORTS=str(inputs["ports"]),
                              ACTIVITY=str(inputs["activity"])), session)
    run_session("clocks", dict(common, LIBS=tcl_list(inputs["clock_libs"]), MODE=str(inputs["mode"])), session)
    stamp_path.write_text(json.dumps(stamp))
    return True


def read_session(session):
    data = {}
    data["power"] = read_table(session / "power.tsv",
                               ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                               ["internal_w", "switching_w", "leakage_w", "total_w"])
    data["lib_pins"] = read_table(session / "lib_pins.tsv",
                                  ["library", "cell", "pin", "direction", "capacitance_f", "clock", "register_clock"],
                                  ["capacitance_f"])
    data["pins"] = read_table(session / "pins.tsv", ["instance", "cell", "type", "pin", "direction", "net"])
    data["nets"] = read_table(session / "nets.tsv", ["net", "wire_f", "pin_f", "total_f", "rule", "ports"],
                              ["wire_f", "pin_f", "total_f"])
    data["layers"] = read_table(session / "layers.tsv", ["layer", "rule", "width_um"], ["width_um"])
    data["clock_pins"] = read_table(session / "clock_pins.tsv",
                                    ["instance", "cell", "pin", "density", "duty", "internal_w"],
                                    ["density", "duty", "internal_w"])
    data["clocks"] = read_table(session / "clocks.tsv", ["pin", "direction", "clocks"])
    data["hold_paths"] = read_table(session / "hold_paths.tsv",
                                    ["instance", "startpoint", "start_clock", "endpoint", "end_clock", "slack_ns"])
    return data


# the design as a graph

class Design:
    def __init__(self, signoff, data):
        self.power = {row["instance"]: row for row in signoff["instances"]}
        self.cell = {}
        self.type = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for row in data["pins"]:
            inst = row["instance"]
            self.cell[inst] = row["cell"]
            self.type[inst] = row["type"]
            if row["direction"] == "output":
                self.outputs[inst].append((row["pin"], row["net"]))
                self.drivers[row["net"]].append((inst, row["pin"]))
            else:
                self.inputs[inst].append((row["pin"], row["net"]))
                self.loads[row["net"]].append((inst, row["pin"]))
        self.nets = {row["net"]: row for row in data["nets"]}
        self.ports = {row["net"]: row["ports"].split() for row in data["nets"] if row["ports"]}
        self.lib_cap = {(row["cell"], row["pin"]): row["capacitance_f"] for row in data["lib_pins"]}
        self.pin_clocks = {}
        self.source_clock = {}
        self.output_clocks = defaultdict(set)
        for row in data["clocks"]:
            if row["direction"] == "source":
                self.source_clock[row["pin"]] = row["clocks"]
            else:
                self.pin_clocks[row["pin"]] = row["clocks"]
            if row["direction"] == "output":
                self.output_clocks[row["pin"].rsplit("/", 1)[0]].update(row["clocks"].split())
        self.clock_group = signoff["groups"]["clock"]
        self.sequential = signoff["groups"]["sequential"]
        self.macros = {inst for inst, kind in self.type.items() if kind == "block"}

    def switching(self, inst):
        return self.power[inst]["switching_w"] if inst in self.power else 0.0

    def net_driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0][0] if drivers else None

    def inst_clock(self, inst):
        return " ".join(sorted(self.output_clocks.get(inst, ())))

    def out_nets(self, inst):
        return [net for pin, net in self.outputs[inst]]

    def fanout(self, net):
        outputs = len(self.ports.get(net, [])) if self.drivers.get(net) else 0
        return len(self.loads.get(net, [])) + outputs


# clock network parts

PARTS = [
    ("trunk", "trunk and zone feeds", "CLK_RX trunk (clk_rx_trunk_*)"),
    ("zone_repeater", "trunk and zone feeds", "zone feed repeaters (clkzone_*)"),
    ("zone_root", "trunk and zone feeds", "zone roots (clkzone_*)"),
    ("tree", "tree builder", "tree buffers (clkbuf_*, delaybuf_*)"),
    ("dummy", "tree builder", "dummy loads (clkload*)"),
    ("chain_point", "balancing chains", "before zone roots and clock gates"),
    ("chain_leaf", "balancing chains", "before tree buffers"),
    ("chain_group", "balancing chains", "own chains to register groups"),
    ("chain_other", "balancing chains", "other clkdly chains"),
    ("sram_feed", "SRAM clock feeds", "feed buffers (clkbuf_sram_*)"),
    ("sram_chain", "SRAM clock feeds", "lead chains (clkdly_*)"),
    ("gate", "clock gates", "sg13g2_slgcp_1"),
    ("split", "ECO fanout splits", "*_split_* buffers"),
    ("none", "unclassified", "clock-group cells of no part"),
]


def chains(design):
    delay = [inst for inst in design.clock_group if re.fullmatch(r"clkdly_\d+", inst)]
    delay_set = set(delay)

    def next_stage(inst):
        nets = design.out_nets(inst)
        if len(nets) != 1:
            return None
        loads = design.loads.get(nets[0], [])
        if len(loads) == 1 and loads[0][0] in delay_set and not design.ports.get(nets[0]):
            return loads[0][0]
        return None

    heads = []
    for inst in delay:
        input_nets = [net for pin, net in design.inputs[inst]]
        driver = design.net_driver(input_nets[0]) if input_nets else None
        if driver not in delay_set:
            heads.append(inst)
    found = []
    for head in sorted(heads, key=lambda name: int(name.split("_")[1])):
        stages = [head]
        while (stage := next_stage(stages[-1])) is not None:
            stages.append(stage)
        found.append(stages)
    return found


def classify(design):
    part = {}
    notes = []
    chain_list = chains(design)
    in_chain = {inst for stages in chain_list for inst in stages}

    # structure of each chain and what it feeds
    chain_kind = {}
    bad_chains = 0
    for stages in chain_list:
        cells = [design.cell[inst] for inst in stages]
        if any(cell != "sg13g2_buf_1" for cell in cells[:-1]) or cells[-1] not in {"sg13g2_buf_1", "sg13g2_buf_4"}:
            bad_chains += 1
        last_net = design.out_nets(stages[-1])[0]
        loads = [inst for inst, pin in design.loads.get(last_net, [])]
        real = [inst for inst in loads if design.type.get(inst) != "core_antennacell"]
        if any(re.fullmatch(r"clkbuf_sram_\d+", inst) for inst in real):
            kind = "sram_chain"
        elif len(real) == 1 and (re.fullmatch(r"clkzone_\d+", real[0]) or design.cell.get(real[0]) in GATE_CELLS):
            kind = "chain_point"
        elif len(real) == 1 and real[0] in design.clock_group:
            kind = "chain_leaf"
        elif real and all(inst in design.sequential for inst in real):
            kind = "chain_group"
        else:
            kind = "chain_other"
        for inst in stages:
            chain_kind[inst] = kind
    if bad_chains:
        notes.append(f"{bad_chains} clkdly chains hold a cell other than sg13g2_buf_1 before their last stage")

    for inst in design.clock_group:
        cell = design.cell.get(inst, design.power.get(inst, {}).get("cell", ""))
        if re.fullmatch(r"clk_rx_trunk_\d+", inst):
            part[inst] = "trunk"
        elif re.fullmatch(r"clkzone_\d+", inst):
            feeds = [load for net in design.out_nets(inst) for load, pin in design.loads.get(net, [])]
            root = any(load in design.sequential or re.match(r"(clkbuf_(?!sram_)|delaybuf_)", load)
                       for load in feeds)
            part[inst] = "zone_root" if root else "zone_repeater"
        elif re.fullmatch(r"clkbuf_sram_\d+", inst):
            part[inst] = "sram_feed"
        elif inst in chain_kind:
            part[inst] = chain_kind[inst]
        elif cell in GATE_CELLS:
            part[inst] = "gate"
        elif re.search(r"_split_\d+$", inst):
            part[inst] = "split"
        elif inst.startswith(("clkbuf_", "delaybuf_")):
            part[inst] = "tree"
        elif re.fullmatch(r"clkload\d+", inst):
            part[inst] = "dummy"
        else:
            part[inst] = "none"
    unnamed = [inst for inst in design.clock_group if re.fullmatch(r"clkdly_\d+", inst) and inst not in in_chain]
    if unnamed:
        notes.append(f"{len(unnamed)} clkdly cells lie in no chain")
    return part, chain_list, chain_kind, notes


def structure_checks(design, part, chain_list):
    checks = []

    # trunk: a chain of buffers from the clk_rx port
    trunk = sorted((inst for inst, kind in part.items() if kind == "trunk"), key=lambda name: int(name.rsplit("_", 1)[1]))
    net = next((net for net, ports in design.ports.items() if "clk_rx" in ports), None)
    walked = []
    while net is not None:
        following = [inst for inst, pin in design.loads.get(net, []) if part.get(inst) == "trunk"]
        if len(following) != 1:
            break
        walked.append(following[0])
        net = design.out_nets(following[0])[0] if design.out_nets(following[0]) else None
    checks.append(("trunk", walked == trunk,
                   f"{len(trunk)} trunk buffers, {len(walked)} of them in one chain from the clk_rx port"))

    # chains by structure alone: sg13g2_buf_1 on a clock net, driving one cell
    single = set()
    for inst in design.clock_group:
        if design.cell.get(inst) != "sg13g2_buf_1":
            continue
        loads = [load for net in design.out_nets(inst) for load, pin in design.loads.get(net, [])
                 if design.type.get(load) != "core_antennacell"]
        if len(loads) == 1:
            single.add(inst)
    delay = {inst for inst in design.clock_group if re.fullmatch(r"clkdly_\d+", inst)}
    last = [stages[-1] for stages in chain_list if design.cell[stages[-1]] == "sg13g2_buf_4"]
    good = single | set(last) == delay
    checks.append(("chains", good,
                   f"{len(single)} sg13g2_buf_1 of the clock group drive a single cell, and with the {len(last)} "
                   f"sg13g2_buf_4 that end chains they make up {'exactly' if good else 'not'} the {len(delay)} "
                   f"clkdly_* cells"))

    # SRAM feeds: walk back from every SRAM clock pin
    reached = set()
    pins = 0
    for macro in design.macros:
        for pin, net in design.inputs[macro]:
            if pin not in {"A_CLK", "B_CLK"}:
                continue
            pins += 1
            while True:
                driver = design.net_driver(net)
                if driver is None or part.get(driver) not in {"sram_feed", "sram_chain"}:
                    break
                reached.add(driver)
                net = design.inputs[driver][0][1]
    feeds = {inst for inst, kind in part.items() if kind in {"sram_feed", "sram_chain"}}
    checks.append(("sram", reached == feeds,
                   f"{pins} SRAM clock pins reach {len(reached)} of the {len(feeds)} feed and lead-chain cells"))

    # dummy loads drive nothing
    dummies = [inst for inst, kind in part.items() if kind == "dummy"]
    driving = [inst for inst in dummies if any(design.loads.get(net) for net in design.out_nets(inst))]
    checks.append(("dummy", not driving, f"{len(dummies)} dummy loads, {len(driving)} of them with a load"))
    return checks


# hold buffers

def cone(design, start_nets, forward, limit=20000):
    """Registers, SRAMs, clock cells and ports met from some nets through combinational cells."""
    ends = set()
    seen = set()
    queue = list(start_nets)

    def stop(inst):
        return inst in design.sequential or inst in design.macros or inst in design.clock_group

    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            return None
        if forward:
            if design.drivers.get(net):
                ends.update(("port", port) for port in design.ports.get(net, []))
            for inst, pin in design.loads.get(net, []):
                if stop(inst):
                    ends.add((inst, pin))
                elif design.type.get(inst) != "core_antennacell":
                    queue.extend(design.out_nets(inst))
        else:
            driver = design.drivers.get(net)
            if not driver:
                ends.update(("port", port) for port in design.ports.get(net, []))
                continue
            inst, pin = driver[0]
            if stop(inst):
                ends.add((inst, pin))
            else:
                queue.extend(net for pin, net in design.inputs[inst])
    return ends


def register_clock(design, inst):
    for pin, net in design.inputs[inst]:
        clocks = design.pin_clocks.get(f"{inst}/{pin}")
        if clocks:
            return clocks
    return ""


def path_class(design, signoff, starts, ends):
    phy_start = any(owner == "port" and pin in signoff["phy_ports"] for owner, pin in starts)
    registers = [(owner, pin) for owner, pin in ends if owner in design.sequential and owner not in design.macros]
    srams = [(owner, pin) for owner, pin in ends if owner in design.macros]
    if phy_start and any(register_clock(design, owner) == "clk_rx" for owner, pin in registers):
        return "phy"
    if any(SRAM_WRITE_PINS.match(pin) for owner, pin in srams):
        return "sram_write"
    if any(SRAM_READ_PINS.match(pin) for owner, pin in srams):
        return "sram_read"
    if registers and all(pin == "SCD" for owner, pin in registers) and not srams:
        return "scan"
    return "other"


def hold_buffers(design, signoff, data):
    sta = {row["instance"]: row for row in data["hold_paths"]}
    rows = {}
    for inst in design.power:
        if not re.fullmatch(r"hold\d+", inst):
            continue
        ends = cone(design, design.out_nets(inst), True)
        starts = cone(design, [net for pin, net in design.inputs[inst]], False)
        kind = "wide" if ends is None or starts is None else path_class(design, signoff, starts, ends)
        path = sta.get(inst)
        if path is None or path["endpoint"] == "-":
            by_sta = "none"
        else:
            start = path["startpoint"].rsplit("/", 1)
            end = path["endpoint"].rsplit("/", 1)
            start = ("port", start[0]) if len(start) == 1 else tuple(start)
            end = ("port", end[0]) if len(end) == 1 else tuple(end)
            by_sta = path_class(design, signoff, {start}, {end})
        rows[inst] = (kind, by_sta, starts)
    others = [inst for inst, row in design.power.items()
              if row["cell"].startswith("sg13g2_dlygate") and not re.fullmatch(r"hold\d+", inst)]
    spares = [inst for inst in others if inst.startswith(SPARE_PREFIX)]
    return rows, [inst for inst in others if inst not in spares], spares


# figures

def add(total, inst, design):
    row = design.power[inst]
    total["cells"] += 1
    for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
        total[key] += row[key]


def new_total():
    return defaultdict(float)


def net_figures(total, nets, design):
    fanouts = []
    for net in nets:
        figures = design.nets.get(net)
        if figures is None:
            continue
        total["nets"] += 1
        total["wire_f"] += figures["wire_f"]
        total["pin_f"] += figures["pin_f"]
        if figures["rule"] == "clock_trunk":
            total["rule_wire_f"] += figures["wire_f"]
        driver = design.net_driver(net)
        share = figures["wire_f"] / figures["total_f"] if figures["total_f"] > 0 else 0.0
        if driver is not None:
            total["wire_switching_w"] += design.switching(driver) * share
            if figures["rule"] == "clock_trunk":
                total["rule_wire_switching_w"] += design.switching(driver) * share
        fanouts.append(design.fanout(net))
    total["fanouts"] = fanouts


def upstream(total, insts, design):
    """Switching that the part's input pins cost their clock drivers, by capacitance share."""
    for inst in insts:
        for pin, net in design.inputs[inst]:
            figures = design.nets.get(net)
            driver = design.net_driver(net)
            if figures is None or driver is None or driver not in design.clock_group or figures["total_f"] <= 0:
                continue
            cap = design.lib_cap.get((design.cell[inst], pin), 0.0)
            total["upstream_w"] += design.switching(driver) * cap / figures["total_f"]


def mw(value):
    return f"{value * 1e3:.3f}"


def pf(value):
    return f"{value * 1e12:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def analyse(signoff, data):
    design = Design(signoff, data)
    figures = signoff["figures"]
    result = {"design": design}

    # session against sign-off's table
    session_power = {row["instance"]: row for row in data["power"]}
    missing = set(design.power) ^ set(session_power)
    if missing:
        fail(f"the power session's instances differ from power/instances.tsv in {len(missing)} names, "
             f"{sorted(missing)[0]} for one, so it did not read sign-off's database")
    worst = max(abs(session_power[inst]["total_w"] - row["total_w"]) for inst, row in design.power.items())
    result["session_check"] = (worst, len(session_power))

    # groups
    groups = {name: new_total() for name in GROUP_FIGURES}
    member = {}
    for inst, row in design.power.items():
        if inst in design.clock_group:
            name = "clock"
        elif inst in design.macros:
            name = "macro"
        elif inst in design.sequential:
            name = "sequential"
        else:
            name = "combinational"
        member[inst] = name
        add(groups[name], inst, design)
    result["groups"] = groups
    result["member"] = member
    spares = new_total()
    spare_groups = Counter()
    for inst in design.power:
        if inst.startswith(SPARE_PREFIX):
            add(spares, inst, design)
            spare_groups[member[inst]] += 1
    result.update(spares=spares, spare_groups=spare_groups)
    session_clock_group = set(design.output_clocks)
    result["clock_group_check"] = (len(session_clock_group), len(design.clock_group),
                                   len(session_clock_group ^ design.clock_group))
    clock_total = figures["clock_power_mw"] / 1e3

    # domains
    clocks = []
    for port, (period, count) in signoff["sources"].items():
        if port not in design.source_clock:
            fail(f"clocks.log names {port} as a clock source, and our clock session has no clock there")
        clocks.append(design.source_clock[port])
    result["frequency"] = {design.source_clock[port]: 1 / period for port, (period, count) in signoff["sources"].items()}
    domains = {clock: new_total() for clock in clocks}
    domain_nets = defaultdict(list)
    several = [inst for inst in design.clock_group if " " in design.inst_clock(inst)]
    unclocked = [inst for inst in design.clock_group if not design.inst_clock(inst)]
    for inst in design.clock_group:
        clock = design.inst_clock(inst)
        if clock in domains:
            add(domains[clock], inst, design)
            domain_nets[clock].extend(design.out_nets(inst))
    port_nets = {}
    for net, ports in design.ports.items():
        for port in ports:
            if port in design.source_clock and not design.drivers.get(net):
                port_nets[design.source_clock[port]] = net
                domain_nets[design.source_clock[port]].append(net)
    for clock in clocks:
        net_figures(domains[clock], domain_nets[clock], design)
    registers = defaultdict(new_total)
    srams = defaultdict(new_total)
    spare_registers = new_total()
    for row in data["clock_pins"]:
        inst = row["instance"]
        clock = design.pin_clocks.get(f"{inst}/{row['pin']}", "")
        if inst in design.macros:
            if clock:
                srams[clock]["pins"] += 1
                srams[clock]["internal_w"] += row["internal_w"]
        elif inst.startswith(SPARE_PREFIX):
            spare_registers["cells"] += 1
            spare_registers["internal_w"] += row["internal_w"]
            spare_registers["clocked"] += bool(clock)
        elif member.get(inst) == "sequential":
            registers[clock]["cells"] += 1
            registers[clock]["internal_w"] += row["internal_w"]
            registers[clock]["all_internal_w"] += design.power[inst]["internal_w"]
    result.update(clocks=clocks, domains=domains, registers=registers, srams=srams, port_nets=port_nets,
                  several=several, unclocked=unclocked, spare_registers=spare_registers)

    # parts
    part, chain_list, chain_kind, notes = classify(design)
    parts = {key: new_total() for key, *_ in PARTS}
    members = defaultdict(list)
    for inst, key in part.items():
        add(parts[key], inst, design)
        members[key].append(inst)
    for key in parts:
        nets = [net for inst in members[key] for net in design.out_nets(inst)]
        net_figures(parts[key], nets, design)
        upstream(parts[key], members[key], design)
    by_clock = defaultdict(new_total)
    names = {key: part_name for key, part_name, item in PARTS}
    for inst, key in part.items():
        add(by_clock[(names[key], design.inst_clock(inst))], inst, design)
    for (part_name, clock), total in by_clock.items():
        nets = [net for inst, key in part.items() if names[key] == part_name and design.inst_clock(inst) == clock
                for net in design.out_nets(inst)]
        net_figures(total, nets, design)
    result["by_clock"] = by_clock
    ports_total = new_total()
    net_figures(ports_total, list(port_nets.values()), design)
    result.update(part=part, parts=parts, members=members, chain_list=chain_list,
                  part_notes=notes, ports_total=ports_total, clock_total=clock_total,
                  checks=structure_checks(design, part, chain_list))

    # hold buffers
    holds, other_delay, spare_delay = hold_buffers(design, signoff, data)
    hold_totals = defaultdict(new_total)
    agree = 0
    for inst, (kind, by_sta, starts) in holds.items():
        add(hold_totals[kind], inst, design)
        hold_totals[kind]["by_sta_" + by_sta] += 1
        agree += kind == by_sta
    for kind, total in hold_totals.items():
        insts = [inst for inst, row in holds.items() if row[0] == kind]
        net_figures(total, [net for inst in insts for net in design.out_nets(inst)], design)
    phy_ports_held = {pin for kind, by_sta, starts in holds.values() if kind == "phy"
                      for owner, pin in starts if owner == "port" and pin in signoff["phy_ports"]}
    result.update(holds=holds, hold_totals=hold_totals, hold_agree=agree, other_delay=other_delay,
                  spare_delay=spare_delay, phy_ports_held=phy_ports_held)

    # width of the ruled nets
    widths = {(row["layer"], row["rule"]): row["width_um"] for row in data["layers"]}
    halving = []
    for layer, length in signoff["layers_used"].items():
        lef = signoff["layers"].get(layer)
        if length <= 0 or lef is None or "area" not in lef or "edge" not in lef:
            continue
        width = widths.get((layer, "clock_trunk"))
        if width is None:
            fail(f"the database has no clock_trunk rule on {layer}, so the trunk width cannot be judged")
        per_um = lef["area"] * width + 2 * lef["edge"]
        halving.append((layer, width, lef["area"] * width / 2 / per_um))
    if not halving:
        fail(f"{signoff['tech_lef']}: no routed layer with CPERSQDIST and EDGECAPACITANCE")
    result["halving"] = halving
    return result


# output

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bounds(result):
    parts = result["parts"]
    clock_total = result["clock_total"]
    worst_layer = max(result["halving"], key=lambda item: item[2])
    ruled = sum(parts[key]["rule_wire_switching_w"] for key in parts) + result["ports_total"]["rule_wire_switching_w"]
    ruled_cap = sum(parts[key]["rule_wire_f"] for key in parts) + result["ports_total"]["rule_wire_f"]
    lines = []

    def total_of(keys, field="total_w"):
        return sum(parts[key][field] for key in keys)

    lines.append(("trunk and zone feeds", ruled * worst_layer[2],
                  f"The clock_trunk rule's nets carry {pf(ruled_cap)} pF of wire. In the kit's LEF a wire's "
                  f"capacitance per micron is CPERSQDIST x width + 2 x EDGECAPACITANCE, so halving the width "
                  f"takes at most {100 * worst_layer[2]:.1f} % off it ({worst_layer[0]}, the worst routed layer), "
                  f"that is {pf(ruled_cap * worst_layer[2])} pF and that share of the {mw(ruled)} mW these wires "
                  f"cost. Normal spacing would add coupling and take back part of it."))
    cells = Counter(result["design"].cell[inst] for inst in result["members"]["tree"])
    kinds = ", ".join(f"{count} {cell}" for cell, count in cells.most_common())
    lines.append(("tree builder", total_of(["tree"], "internal_w") + parts["tree"]["upstream_w"],
                  f"The tree buffers are {kinds}. Smaller buffers leave the nets' switching as it is "
                  f"and can save at most the buffers' internal power ({mw(parts['tree']['internal_w'])} mW) "
                  f"and the switching that their input pins cost their drivers "
                  f"({mw(parts['tree']['upstream_w'])} mW)."))
    lines.append(("dummy loads", parts["dummy"]["total_w"] + parts["dummy"]["upstream_w"],
                  f"Removing the tree builder's dummy loads saves their own power and the switching of their "
                  f"input capacitance on the nets that drive them ({mw(parts['dummy']['upstream_w'])} mW)."))
    chain_keys = ["chain_point", "chain_leaf", "chain_group", "chain_other"]
    lines.append(("balancing chains", total_of(chain_keys),
                  "Removing every balancing chain saves at most the chains' own power. The pin that a chain "
                  "drives stays on the net above it, so nothing upstream changes."))
    lines.append(("SRAM clock feeds", total_of(["sram_feed", "sram_chain"]),
                  f"At most the feeds' and lead chains' power ({mw(total_of(['sram_chain']))} mW of it in the "
                  f"lead chains). Each SRAM clock pin still needs a driver, so the saving is less."))
    lines.append(("clock gates", parts["gate"]["total_w"],
                  "The gates cost only their own power, and they save far more below them."))
    lines.append(("ECO fanout splits", parts["split"]["total_w"],
                  "At most their own power, if the tree builder kept every net to eight loads itself."))
    return lines


def write_outputs(signoff, result, out):
    design = result["design"]
    figures = signoff["figures"]
    folder = signoff["folder"]
    made_by = f"scripts/clock_power.py from {folder}"
    clock_total = result["clock_total"]
    tsv = [f"# written by {made_by}",
           "\t".join(["section", "item", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                      "share_pct", "nets", "wire_pf", "pin_pf", "wire_switching_mw", "upstream_mw",
                      "mean_fanout", "max_fanout", "signoff_mw", "bound_mw", "note"])]

    def tsv_row(section, item, total, share_of=None, signoff_figure="", bound="", note=""):
        fanouts = total.get("fanouts") or []
        tsv.append("\t".join([
            section, item, str(int(total["cells"])), mw(total["internal_w"]), mw(total["switching_w"]),
            mw(total["leakage_w"]), mw(total["total_w"]),
            pct(total["total_w"], share_of) if share_of else "",
            str(int(total["nets"])), pf(total["wire_f"]), pf(total["pin_f"]),
            mw(total["wire_switching_w"]), mw(total["upstream_w"]),
            f"{statistics.mean(fanouts):.2f}" if fanouts else "", str(max(fanouts)) if fanouts else "",
            signoff_figure, bound, note]))

    def tsv_bound(name, now, bound, reason):
        tsv.append("\t".join(["bound", name] + [""] * 4 + [mw(now)] + [""] * 9 + [mw(bound), reason]))

    text = []
    say = text.append
    total_mw = figures["power_mw"]
    say(f".. Written by {made_by}")
    say("")
    title = f"Clock network power of {signoff['report'].get('name', 'the design')}"
    say(title)
    say("=" * len(title))
    say("")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", signoff["workload"])
    workload = (f"in the run {run.group(1)} (mode {run.group(2)}, corner {run.group(3)})" if run
                else "in its workload run")
    say(f"Sign-off puts {total_mw:.3f} mW on the design {workload}, and {figures['clock_power_mw']:.3f} mW "
        f"of it ({pct(figures['clock_power_mw'], total_mw)} %) in its clock group. This note splits that group "
        f"by clock domain and by the step of the clock-tree flow that made each cell, and counts the hold "
        f"buffers that the clock insertion costs. Power figures are sign-off's own per-instance figures "
        f"(power/instances.tsv). Capacitances, connections and clock membership come from OpenROAD sessions "
        f"(scripts/clock_power.tcl) that read the libraries, database, SPEF, constraints and activity of "
        f"sign-off's power and clock sessions.")
    say("")
    worst, count = result["session_check"]
    if worst == 0:
        say(f"Our power session gives each of the {count} instances exactly the figures of sign-off's table.")
    else:
        say(f"Our power session gives the {count} instances of sign-off's table, with figures that differ by "
            f"up to {worst:.3g} W for an instance.")
    say("")

    # groups
    say("Groups")
    say("------")
    say("")
    overlap = len(design.clock_group & design.sequential)
    say("Sign-off's clock session (power/clocks.tcl) lists an instance in the clock group when one of its "
        "output pins carries a clock of the func mode, and in the sequential group when ``all_registers "
        "-cells`` returns it. The sums below put an instance of the clock list in the clock group first, an "
        "SRAM in the macro group next, then the sequential list, and everything else in the combinational "
        "group. " + (f"The two lists have {overlap} instances in common." if overlap
                     else "The two lists do not overlap."))
    say("")
    rows = []
    for name, key in GROUP_FIGURES.items():
        total = result["groups"][name]
        reference = figures[key]
        rows.append([name, int(total["cells"]), mw(total["internal_w"]), mw(total["switching_w"]),
                     mw(total["leakage_w"]), mw(total["total_w"]), f"{reference:.3f}",
                     f"{total['total_w'] * 1e3 - reference:+.2e}"])
        tsv_row("group", name, total, figures["power_mw"] / 1e3, signoff_figure=f"{reference:.6f}",
                note="sum of power/instances.tsv against report.json")
    all_total = new_total()
    for total in result["groups"].values():
        for key in ("cells", "internal_w", "switching_w", "leakage_w", "total_w"):
            all_total[key] += total[key]
    rows.append(["all", int(all_total["cells"]), mw(all_total["internal_w"]), mw(all_total["switching_w"]),
                 mw(all_total["leakage_w"]), mw(all_total["total_w"]), f"{total_mw:.3f}",
                 f"{all_total['total_w'] * 1e3 - total_mw:+.2e}"])
    say(rst_table(["group", "instances", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                   "report.json (mW)", "difference (mW)"], rows))
    say("")
    worst_group = max(abs(result["groups"][name]["total_w"] * 1e3 - figures[key])
                      for name, key in GROUP_FIGURES.items())
    same = worst_group < 1e-6
    say(f"The largest difference between a group's sum and report.json is {worst_group:.1e} mW"
        + (", which is rounding in the sums." if same else ", so the rule above is not quite sign-off's."))
    found, listed, differ = result["clock_group_check"]
    say(f"Our clock session finds {found} instances with a clocked output pin against the {listed} of "
        f"sign-off's list, {differ} differing.")
    spares = result["spares"]
    if spares["cells"]:
        where = ", ".join(f"{count} in the {name} group" for name, count in sorted(result["spare_groups"].items()))
        say(f"The instances include {int(spares['cells'])} spare cells (``{SPARE_PREFIX}*``), {where}, "
            f"with {mw(spares['total_w'])} mW in all.")
    else:
        say(f"The design has no spare cells (``{SPARE_PREFIX}*``).")
    tsv_row("spare", "spare cells, within the groups above", spares, figures["power_mw"] / 1e3,
            note=", ".join(f"{name} {count}" for name, count in sorted(result["spare_groups"].items())))
    say("")

    # domains
    say("Clock domains")
    say("-------------")
    say("")
    say("Each cell of the clock network is counted in the clock of its output pin, and each net in the clock "
        "of its driver (a clock port's own net included). The register clock-pin power is the internal power "
        "of every register with all its other pins stopped (no transitions, duty as annotated), so the state "
        "conditions of the clock pin's tables weigh as in sign-off's run. It belongs to sign-off's sequential "
        "group. For an SRAM the kit's models put the read and write energy on the clock pin, so its figure is "
        "access power rather than clock load.")
    say("")
    rows = []
    for clock in result["clocks"]:
        total = result["domains"][clock]
        register = result["registers"].get(clock, new_total())
        sram = result["srams"].get(clock, new_total())
        rate = result["frequency"][clock] / 1e6
        rows.append([clock, f"{rate:.1f}", int(total["cells"]), mw(total["internal_w"]), mw(total["switching_w"]),
                     mw(total["total_w"]), pct(total["total_w"], clock_total), int(total["nets"]),
                     pf(total["wire_f"]), pf(total["pin_f"]), int(register["cells"]), mw(register["internal_w"]),
                     int(sram["pins"]), mw(sram["internal_w"])])
        tsv_row("domain", clock, total, clock_total,
                note=f"{rate:.1f} MHz; {int(register['cells'])} registers, clock pins {mw(register['internal_w'])} mW "
                f"of {mw(register['all_internal_w'])} mW internal; {int(sram['pins'])} SRAM clock pins "
                f"{mw(sram['internal_w'])} mW")
    say(rst_table(["clock", "MHz", "cells", "internal (mW)", "switching (mW)", "total (mW)", "share (%)", "nets",
                   "wire (pF)", "pin (pF)", "registers", "clock pins (mW)", "SRAM clock pins", "SRAM clock pins (mW)"], rows))
    say("")
    registers = sum(total["internal_w"] for total in result["registers"].values())
    register_all = sum(total["all_internal_w"] for total in result["registers"].values())
    say(f"Across the domains the registers' clock pins take {mw(registers)} mW, which is "
        f"{pct(registers, register_all)} % of the registers' internal power and "
        f"{pct(registers * 1e3, figures['sequential_power_mw'])} % of the sequential group. Together with the "
        f"clock group, {registers * 1e3 + figures['clock_power_mw']:.3f} mW "
        f"({pct(registers * 1e3 + figures['clock_power_mw'], total_mw)} % of the design) goes on clock edges "
        f"whatever the data do.")
    if result["several"] or result["unclocked"]:
        say(f"{len(result['several'])} clock-group cells carry more than one clock and "
            f"{len(result['unclocked'])} none, and they are left out of this table.")
    else:
        say("Every cell of the clock group carries exactly one clock.")
    unclocked = result["registers"].get("")
    if unclocked:
        say(f"{int(unclocked['cells'])} registers have no clock on their clock pin in the func mode "
            f"({mw(unclocked['internal_w'])} mW) and are left out.")
    spare_registers = result["spare_registers"]
    if spare_registers["cells"]:
        say(f"The {int(spare_registers['cells'])} clock pins of spare cells ({mw(spare_registers['internal_w'])} mW, "
            f"{int(spare_registers['clocked'])} of them with a clock) are left out as well.")
    say("")

    # parts
    say("Parts of the clock network")
    say("--------------------------")
    say("")
    say("The clock-tree hooks build the network in steps, and each step names its cells, so a cell is "
        "classified by its name and then checked against the structure that its step makes. Wire and pin "
        "capacitance are those of the nets the part drives. Wire switching is each driver's switching "
        "power times its net's wire share of the capacitance. The upstream column is the switching that "
        "the part's input pins cost the clock cells driving them, by the same share.")
    say("")
    rows = []
    for key, part_name, item in PARTS:
        total = result["parts"][key]
        tsv_row("part", f"{part_name}: {item}", total, clock_total)
        if not total["cells"] and key == "none":
            continue
        fanouts = total.get("fanouts") or []
        per_cell = f"{total['internal_w'] / total['cells'] * 1e6:.2f}" if total["cells"] else "-"
        rows.append([f"{part_name}: {item}", int(total["cells"]), per_cell, mw(total["internal_w"]), mw(total["switching_w"]),
                     mw(total["total_w"]), pct(total["total_w"], clock_total), pf(total["wire_f"]),
                     pf(total["pin_f"]), mw(total["wire_switching_w"]), mw(total["upstream_w"]),
                     f"{statistics.mean(fanouts):.1f}/{max(fanouts)}" if fanouts else "-"])
    ports = result["ports_total"]
    rows.append(["clock port nets (no cell)", 0, "-", "0.000", "0.000", "0.000", "0.0", pf(ports["wire_f"]),
                 pf(ports["pin_f"]), "0.000", "0.000", "-"])
    tsv_row("part", "clock port nets", ports, clock_total, note="driven from the ports, no instance power")
    parts_sum = sum(total["total_w"] for total in result["parts"].values())
    rows.append(["all parts", sum(int(total["cells"]) for total in result["parts"].values()), "-",
                 mw(sum(total["internal_w"] for total in result["parts"].values())),
                 mw(sum(total["switching_w"] for total in result["parts"].values())), mw(parts_sum),
                 pct(parts_sum, clock_total), pf(sum(total["wire_f"] for total in result["parts"].values()) + ports["wire_f"]),
                 pf(sum(total["pin_f"] for total in result["parts"].values()) + ports["pin_f"]),
                 mw(sum(total["wire_switching_w"] for total in result["parts"].values())),
                 mw(sum(total["upstream_w"] for total in result["parts"].values())), "-"])
    say(rst_table(["part", "cells", "internal per cell (uW)", "internal (mW)", "switching (mW)", "total (mW)",
                   "share (%)", "wire (pF)",
                   "pin (pF)", "wire switching (mW)", "upstream (mW)", "fanout mean/max"], rows))
    say("")
    part_names = list(dict.fromkeys(part_name for key, part_name, item in PARTS))
    rows = []
    for part_name in part_names:
        cells = [result["by_clock"].get((part_name, clock), new_total()) for clock in result["clocks"]]
        if not any(total["cells"] for total in cells):
            continue
        rows.append([part_name] + [mw(total["total_w"]) for total in cells])
        for clock, total in zip(result["clocks"], cells):
            if total["cells"]:
                tsv_row("part_domain", f"{part_name}: {clock}", total, clock_total)
    say("The same parts by clock, in mW:")
    say("")
    say(rst_table(["part"] + result["clocks"], rows))
    say("")
    say("The rules, in the order they are applied:")
    say("")
    chain_list = result["chain_list"]
    lengths = [len(stages) for stages in chain_list]
    highest = max((int(inst.split("_")[1]) for stages in chain_list for inst in stages), default=-1)
    say("- CLK_RX trunk: ``clk_rx_trunk_<n>``, the sg13g2_buf_16 chain that pre_cts.tcl places from the clk_rx "
        "pin to the centre of its sinks.")
    say("- Zone feeds: ``clkzone_<n>``, the buffers that pre_cts.tcl puts on the way round a FIFO pillar. A "
        "zone root drives the tree below it, and a repeater drives only the next zone buffer or a chain in "
        "front of one.")
    say("- SRAM clock feeds: ``clkbuf_sram_<n>`` from post_cts.tcl, and every ``clkdly_<n>`` chain whose last "
        "stage drives one of them (the lead chains).")
    say("- Balancing chains: the other ``clkdly_<n>`` cells, split into chains as clock_trim.tcl does (a stage "
        "whose output feeds one more clkdly cell alone continues the chain), and sorted by what the last stage "
        "drives: a zone root or clock gate (the balance points), one tree buffer, or a group of registers "
        "(a chain of its own, ending in a sg13g2_buf_4).")
    say("- Clock gates: sg13g2_slgcp_1 and sg13g2_lgcp_1 cells.")
    say("- ECO fanout splits: buffers named ``<net>_split_<n>``, which eco.tcl puts on clock nets with more "
        "than eight loads.")
    say("- Tree builder: the remaining ``clkbuf_*`` and ``delaybuf_*`` cells of clock_tree_synthesis, and its "
        "dummy loads ``clkload<n>``.")
    say("")
    say(f"The {len(chain_list)} chains hold {sum(lengths)} cells, from {min(lengths, default=0)} to "
        f"{max(lengths, default=0)} stages. The highest index left is clkdly_{highest}, so at least "
        f"{highest + 1 - sum(lengths)} of the delay buffers that post_cts.tcl numbered were taken out later "
        f"(the ECO stage trims the chains on the extracted wires).")
    say("")
    say("The structure checks:")
    say("")
    for name, good, detail in result["checks"]:
        say(f"- {detail}: {'as expected' if good else 'NOT as expected'}.")
    for note in result["part_notes"]:
        say(f"- {note}.")
    unclassified = result["members"]["none"]
    say(f"- {len(unclassified)} clock-group cells fall in no part"
        + (f" ({', '.join(sorted(unclassified)[:8])}{', ...' if len(unclassified) > 8 else ''})." if unclassified else "."))
    say(f"- The parts add up to {mw(parts_sum)} mW against the clock group's "
        f"{figures['clock_power_mw']:.3f} mW.")
    say("")

    # hold buffers
    say("Hold buffers")
    say("------------")
    say("")
    hold_cells = Counter(design.cell.get(inst, "") for inst in result["holds"])
    kinds = " and ".join(f"{count} {cell}" for cell, count in hold_cells.most_common())
    say(f"Hold repair names its buffers ``hold<n>`` ({kinds} here). Each one is classified by "
        "its fan-in and fan-out cones, followed through combinational cells to the registers, SRAMs and ports. "
        f"A PHY input path starts at one of the {len(signoff['phy_ports'])} ports that the constraints time "
        "against clk_rx and ends at a clk_rx register. An SRAM write input ends at a write-port address, data, "
        "write enable or memory enable pin (A_ADDR, A_DIN, A_WEN, A_MEN), and a read input at B_ADDR, B_MEN or "
        "B_REN. A scan input ends only at scan data pins (SCD). The last column checks the class against the worst hold path through the buffer in our clock "
        "session.")
    say("")
    labels = {"phy": "PHY inputs to clk_rx registers", "sram_write": "SRAM write-port inputs",
              "sram_read": "SRAM read-port inputs", "scan": "scan data inputs (SCD)", "other": "other paths",
              "wide": "cone too wide to follow"}
    rows = []
    hold_sum = new_total()
    for kind in ["phy", "sram_write", "sram_read", "scan", "other", "wide"]:
        total = result["hold_totals"].get(kind)
        if total is None:
            continue
        for key in ("cells", "internal_w", "switching_w", "leakage_w", "total_w"):
            hold_sum[key] += total[key]
        rows.append([labels[kind], int(total["cells"]), mw(total["internal_w"]), mw(total["switching_w"]),
                     mw(total["total_w"]), pf(total["wire_f"]), pf(total["pin_f"]),
                     int(total.get("by_sta_" + kind, 0))])
        tsv_row("hold", labels[kind], total, figures["power_mw"] / 1e3,
                note=f"{int(total.get('by_sta_' + kind, 0))} agree with the worst hold path")
    rows.append(["all hold buffers", int(hold_sum["cells"]), mw(hold_sum["internal_w"]),
                 mw(hold_sum["switching_w"]), mw(hold_sum["total_w"]), "", "", result["hold_agree"]])
    say(rst_table(["path", "buffers", "internal (mW)", "switching (mW)", "total (mW)", "wire (pF)", "pin (pF)",
                   "same by STA"], rows))
    say("")
    arrival = figures.get("clock_arrival_clk_rx_func_typ_1p20V_25C_ns")
    hold = signoff["phy_hold"]
    if isinstance(arrival, (int, float)) and hold is not None:
        why = (f"The PHY's data may change {hold:.2f} ns after the clock edge at the pins (the constraints' "
               f"smallest minimum input delay), while CLK_RX reaches the PHY registers {arrival:.2f} ns after "
               f"the pin on average at the typical corner (report.json), so the difference is made up in "
               f"delay cells.")
    else:
        why = "CLK_RX reaches the PHY registers well after the pin, and the difference is made up in delay cells."
    say(f"The PHY inputs and the SRAM write ports are the two hold repairs that the clock tree decides. {why} "
        f"The SRAM write ports get part of their hold from the SRAM clock lead and the rest from these buffers.")
    say(f"The PHY buffers sit on {len(result['phy_ports_held'])} of the {len(signoff['phy_ports'])} PHY inputs. "
        f"The hold buffers are in sign-off's combinational group, so they are not part of the clock group's "
        f"{figures['clock_power_mw']:.3f} mW.")
    if result["other_delay"]:
        say(f"{len(result['other_delay'])} delay cells are not named like hold buffers and are left out.")
    if result["spare_delay"]:
        say(f"The {len(result['spare_delay'])} spare delay cells are left out too.")
    say("")

    # bounds
    say("What a fix can recover")
    say("----------------------")
    say("")
    say("Each figure is an upper bound read from the tables above, not a result of a changed layout.")
    say("")
    rows = []
    part_keys = {"trunk and zone feeds": ["trunk", "zone_repeater", "zone_root"], "tree builder": ["tree"],
                 "dummy loads": ["dummy"], "balancing chains": ["chain_point", "chain_leaf", "chain_group", "chain_other"],
                 "SRAM clock feeds": ["sram_feed", "sram_chain"], "clock gates": ["gate"],
                 "ECO fanout splits": ["split"]}
    for name, bound, reason in bounds(result):
        now = sum(result["parts"][key]["total_w"] for key in part_keys[name])
        rows.append((name, mw(now), mw(bound), reason))
        tsv_bound(name, now, bound, reason)
    phy = result["hold_totals"].get("phy", new_total())
    write = result["hold_totals"].get("sram_write", new_total())
    hold_reason = ("At most their own power, if the clock reached the PHY registers early enough for the input "
                   "hold without them.")
    rows.append(("PHY hold buffers", mw(phy["total_w"]), mw(phy["total_w"]), hold_reason))
    tsv_bound("PHY hold buffers", phy["total_w"], phy["total_w"], hold_reason)
    write_reason = "At most their own power, if the SRAM clock lead covered the write ports' hold alone."
    rows.append(("SRAM write hold buffers", mw(write["total_w"]), mw(write["total_w"]), write_reason))
    tsv_bound("SRAM write hold buffers", write["total_w"], write["total_w"], write_reason)
    say(rst_table(["part", "now (mW)", "at most (mW)"], [row[:3] for row in rows]))
    say("")
    for name, now, bound, reason in rows:
        say(f"- {name}: {reason}")
    say("")
    say(f"The registers' clock pins ({mw(registers)} mW) and the wire and pin load of the leaf nets stay with "
        f"any tree. Only more clock gating, or fewer and shorter leaf wires, reach them.")
    say("")
    say("The TSV written beside this file holds the same figures, one row per group, domain, part, part and "
        "clock, hold class and bound. Its share_pct is taken of the clock group for domains and parts, and of "
        "the whole design for groups and hold buffers.")
    say("")

    out.mkdir(parents=True, exist_ok=True)
    (out / "clock_power.rst").write_text("\n".join(text))
    (out / "clock_power.tsv").write_text("\n".join(tsv) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off run folder (holding report.json)")
    parser.add_argument("--out", type=Path, required=True, help="folder for the table and the session files")
    parser.add_argument("--tech-lef", type=Path, help="tech LEF (default: beside the std-cell Liberty)")
    parser.add_argument("--reuse-session", action="store_true",
                        help="keep the session files when the inputs and the Tcl script are unchanged")
    args = parser.parse_args()
    try:
        folder = args.folder.resolve()
        if not folder.is_dir():
            fail(f"{folder} is not a folder")
        signoff = read_signoff(folder, args.tech_lef)
        out = args.out.resolve()
        session = out / "session"
        ran = sessions(signoff, session, args.reuse_session)
        print(f"clock_power.py: {'ran' if ran else 'reused'} the OpenROAD sessions in {session}")
        data = read_session(session)
        result = analyse(signoff, data)
        write_outputs(signoff, result, out)
    except Failure as error:
        print(f"clock_power.py: error: {error}", file=sys.stderr)
        return 1
    print(f"clock_power.py: wrote {out / 'clock_power.rst'} and {out / 'clock_power.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
