#!/usr/bin/env python3
"""Pin, clock and supply tables of the integration notes, from a final layout and its sign-off.

    python3 scripts/integration_figures.py --run r10 [--odb ODB] [--signoff DIR] [--out RST]
"""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts/integration_figures.tcl")
FINAL_ODB = "build/flow/results/ihp-sg13g2/rosarno_drx/eco/6_final.odb"
SIGNOFF_OUT = "build/signoff/rosarno_drx"
TABLE = "doc/integration_figures.rst"

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
MODES = ("func", "shift")
SLACK_CORNERS = ("slow", "fast")
CLOCKS = ("clk_rx", "clk_pix_a", "clk_pix_b", "pclk", "clk_ref")
INTERFACES = {
    "phy_downlink": "PHY downlink (``phy_rx_data``, ``phy_rx_valid``)",
    "phy_uplink": "PHY uplink (``phy_tx_data``, ``phy_tx_valid``)",
    "panel_a": "panel A (``pa_*``)",
    "panel_b": "panel B (``pb_*``)",
    "apb_in": "APB inputs",
    "apb_out": "APB outputs",
}

# chip straps over the block (integration notes, section Power)
STRAP_PITCH_UM = 180.0
STRAP_CENTRES_UM = {"VDD": 45.0, "VSS": 135.0}
IR_LIMIT_PCT = 3.0


class FigureError(Exception):
    pass


def path(name):
    return name if os.path.isabs(name) else os.path.join(ROOT, name)


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise FigureError(f"{name} is not set")
    return value


def libraries(corner):
    stdcell, sram, _ = CORNERS[corner]
    files = [os.path.join(environment("FLOW_HOME"), "platforms/ihp-sg13g2/lib", stdcell + ".lib")]
    sram_dir = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    files += [os.path.join(sram_dir, f"{cell}_{sram}.lib") for cell in SRAMS]
    for file in files:
        if not os.path.isfile(file):
            raise FigureError(f"missing library {file}")
    return files


def sha256(file):
    digest = hashlib.sha256()
    with open(file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(signoff_dir, odb, digest, constraints):
    """The sign-off report, which must have judged this database with these constraints."""
    report_file = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report_file):
        raise FigureError(f"missing sign-off report {report_file}")
    with open(report_file) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    judged = [name for name, value in inputs.items() if name.endswith(".odb") and value == digest]
    if not judged:
        raise FigureError(f"{report_file} judged another database than {odb}; run sign-off on it first")
    for mode in MODES:
        signed = inputs.get(f"constraints/{mode}.sdc")
        if signed is None:
            raise FigureError(f"{report_file} names no constraints/{mode}.sdc")
        if sha256(constraints[mode]) != signed:
            raise FigureError(f"{constraints[mode]} is not the {mode}.sdc that sign-off judged; "
                              "give that version with --constraints")
    return report


def session(corner, mode, arguments, work):
    env = dict(os.environ)
    env.update({
        "INTEGRATION_CORNER": corner,
        "INTEGRATION_MODE": mode,
        "INTEGRATION_ODB": arguments.odb,
        "INTEGRATION_SDC": arguments.constraints[mode],
        "INTEGRATION_OUT": work,
        "INTEGRATION_LIBS": " ".join(libraries(corner)),
        "INTEGRATION_PARASITICS": arguments.parasitics,
        "INTEGRATION_PINS": "1" if (corner, mode) == ("slow", "func") else "0",
        "INTEGRATION_SLACK": "1" if corner in SLACK_CORNERS else "0",
    })
    if arguments.parasitics == "spef":
        env["INTEGRATION_SPEF"] = os.path.join(arguments.signoff, "parasitics", CORNERS[corner][2] + ".spef")
    else:
        env["INTEGRATION_RCX_RULES"] = os.path.join(environment("FLOW_HOME"), "platforms/ihp-sg13g2/rcx_patterns.rules")
    log = os.path.join(work, f"session_{corner}_{mode}.log")
    outputs = [os.path.join(work, f"{kind}_{corner}_{mode}.tsv") for kind in ("insertion", "ports")]
    if env["INTEGRATION_PINS"] == "1":
        outputs += [os.path.join(work, "pins.tsv"), os.path.join(work, "straps.tsv")]
    if env["INTEGRATION_SLACK"] == "1":
        outputs.append(os.path.join(work, f"slack_{corner}_{mode}.tsv"))
    for file in outputs:
        if os.path.exists(file):
            os.remove(file)
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_splash", "-threads", "1", "-exit", SESSION],
                                 stdout=handle, stderr=subprocess.STDOUT, cwd=work, env=env)
    missing = [os.path.basename(file) for file in outputs if not os.path.isfile(file)]
    if status or missing:
        with open(log) as handle:
            tail = "".join(handle.readlines()[-5:])
        raise FigureError(f"session {corner} {mode} failed (exit {status}"
                          f"{', missing ' + ' '.join(missing) if missing else ''}), see {log}\n{tail}")
    return f"{corner} {mode}"


def read_tsv(file):
    with open(file) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_groups(pins, axis):
    """Runs of one bus in index order at one pitch, in order along the edge."""
    groups = []
    for pin in pins:
        base, index = bus(pin["pin"])
        position = float(pin[axis])
        if groups:
            last = groups[-1]
            step = index - last["last_index"] if index is not None and last["last_index"] is not None else None
            pitch = round(position - last["last_position"], 3)
            if (base == last["base"] and step in (1, -1) and (last["step"] in (None, step))
                    and (last["pitch"] in (None, pitch)) and pin["layer"] == last["layer"]):
                last.update(step=step, pitch=pitch, last_index=index, last_position=position, last=pin["pin"])
                last["count"] += 1
                continue
        groups.append({"base": base, "first": pin["pin"], "last": pin["pin"], "count": 1, "layer": pin["layer"],
                       "direction": pin["direction"], "first_position": position, "last_position": position,
                       "last_index": index, "step": None, "pitch": None})
    return groups


def pin_tables(pins, run):
    edges = {}
    for pin in pins:
        edges.setdefault(pin["edge"], []).append(pin)
    if "west" in edges:
        raise FigureError("pins on the west edge: " + " ".join(pin["pin"] for pin in edges["west"]))
    lines = []

    south = sorted(edges.get("south", []), key=lambda pin: float(pin["x_um"]))
    if not south:
        raise FigureError("no pin on the south edge")
    lines += [".. begin pins south", ""]
    rows = [[str(number), f"``{pin['pin']}``", pin["direction"], pin["layer"], f"{float(pin['x_um']):.2f}"]
            for number, pin in enumerate(south, 1)]
    lines += table(["order", "pin", "direction", "layer", "x (um)"], rows)
    lines += ["", f"Run {run}, pin centres from the west edge.", "", ".. end pins south", ""]

    for edge, axis in (("east", "y_um"), ("north", "x_um")):
        found = sorted(edges.get(edge, []), key=lambda pin: float(pin[axis]))
        if not found:
            raise FigureError(f"no pin on the {edge} edge")
        rows = []
        for group in pin_groups(found, axis):
            names = f"``{group['first']}``" if group["count"] == 1 else f"``{group['first']}`` to ``{group['last']}``"
            span = f"{group['first_position']:.2f}"
            if group["count"] > 1:
                span += f" to {group['last_position']:.2f}"
            rows.append([names, str(group["count"]), group["direction"], group["layer"], span,
                         f"{group['pitch']:.2f}" if group["pitch"] else "-"])
        coordinate = "y" if axis == "y_um" else "x"
        lines += [f".. begin pins {edge}", ""]
        lines += table(["pins, in order", "count", "direction", "layer", f"{coordinate} (um)", "pitch (um)"], rows)
        origin = "south" if axis == "y_um" else "west"
        lines += ["", f"Run {run}, pin centres from the {origin} edge.", "", f".. end pins {edge}", ""]

    return lines


def wire_source(notes):
    if all(note.startswith("SPEF ") for note in notes):
        return "the sign-off's SPEF of each corner"
    return ", ".join(sorted(notes))


def insertion_tables(work, run):
    rows = {}
    for corner in CORNERS:
        for mode in MODES:
            for row in read_tsv(os.path.join(work, f"insertion_{corner}_{mode}.tsv")):
                rows[(mode, row["clock"], corner)] = row
    lines = []
    for mode in MODES:
        body = []
        for clock in CLOCKS:
            cells = [f"``{clock}``"]
            for corner in CORNERS:
                if (mode, clock, corner) not in rows:
                    raise FigureError(f"no insertion of {clock} at {corner} in {mode}")
                row = rows[(mode, clock, corner)]
                cells += [f"{float(row['min_ns']):.3f} to {float(row['max_ns']):.3f}", f"{float(row['register_mean_ns']):.3f}"]
            cells.append(rows[(mode, clock, "slow")]["sinks"])
            body.append(cells)
        lines += [f".. begin insertion {mode}", ""]
        lines += table(["clock port", "slow, min to max", "slow, mean", "typ, min to max", "typ, mean",
                        "fast, min to max", "fast, mean", "sinks"], body)
        wires = wire_source({rows[(mode, clock, corner)]["parasitics"] for clock in CLOCKS for corner in CORNERS})
        lines += ["", f"Run {run}, {mode} mode, in ns from the clock port, wires from {wires}, "
                  "without the OCV derates.", "", f".. end insertion {mode}", ""]
    return lines, rows


def port_table(work, run):
    rows = {}
    for corner in CORNERS:
        for row in read_tsv(os.path.join(work, f"ports_{corner}_func.tsv")):
            rows[(row["interface"], corner)] = row
    body = []
    for interface, label in INTERFACES.items():
        cells = [label, f"``{rows[(interface, 'slow')]['clock']}``", rows[(interface, "slow")]["registers"]]
        for corner in CORNERS:
            if (interface, corner) not in rows:
                raise FigureError(f"no port registers of {interface} at {corner}")
            row = rows[(interface, corner)]
            cells.append(f"{float(row['min_ns']):.3f} to {float(row['max_ns']):.3f}")
        body.append(cells)
    lines = [".. begin ports", ""]
    lines += table(["interface", "clock", "registers", "slow (ns)", "typ (ns)", "fast (ns)"], body)
    lines += ["", f"Run {run}, func mode, clock arrival at the registers that launch or capture at the ports.", "",
              ".. end ports", ""]
    return lines


def slack_table(work, run, report, wires):
    """Worst setup and hold slack per clock at the slow and fast corners."""
    worst = {}
    for corner in SLACK_CORNERS:
        for mode in MODES:
            for row in read_tsv(os.path.join(work, f"slack_{corner}_{mode}.tsv")):
                worst[(mode, row["side"], corner, row["clock"])] = float(row["worst_ns"])
    clocks = list(CLOCKS)
    if any(key[3] == "-" for key in worst):
        clocks.append("-")
    unknown = {key[3] for key in worst} - set(clocks)
    if unknown:
        raise FigureError("slack of clocks outside the notes: " + " ".join(sorted(unknown)))

    # On the sign-off's own wires, the least figure of each column must be the sign-off's.
    if wires.startswith("the sign-off's"):
        for mode in MODES:
            for corner in SLACK_CORNERS:
                for side, word in (("max", "setup"), ("min", "hold")):
                    found = [value for key, value in worst.items() if key[:3] == (mode, side, corner)]
                    signed = report["figures"].get(f"{word}_slack_{mode}_{CORNERS[corner][2]}_ns")
                    if signed is None:
                        raise FigureError(f"the sign-off report has no {word} slack of {mode} at {corner}")
                    if not found or abs(min(found) - signed) > 1e-4:
                        raise FigureError(f"worst {word} slack of {mode} at {corner} is "
                                          f"{min(found) if found else 'missing'} ns, sign-off's {signed} ns")

    rows = []
    for mode in MODES:
        for clock in clocks:
            cells = [f"``{clock}``" if clock != "-" else "none", mode]
            for corner in SLACK_CORNERS:
                for side in ("max", "min"):
                    value = worst.get((mode, side, corner, clock))
                    cells.append("-" if value is None else f"{value:+.3f}")
            rows.append(cells)
    lines = [".. begin slack", "", ".. table:: Worst slack per clock", ""]
    lines += ["   " + line for line in table(["clock", "mode", "setup, slow", "hold, slow", "setup, fast",
                                                "hold, fast"], rows)]
    lines += ["", f"Run {run}, in ns, with the OCV derates and uncertainties as signed off, wires from {wires}. "
              "A path counts under the clock that captures it, or else under the clock that launches it. "
              "The paths without either run from a bounded input port to a pin that no clock captures, "
              "such as an antenna diode.", "", ".. end slack", ""]
    return lines


def strap_tables(work, die_height, run):
    straps = read_tsv(os.path.join(work, "straps.tsv"))
    lines = [".. begin straps", ""]
    rows = []
    for net in ("VDD", "VSS"):
        found = sorted(float(strap["x_um"]) for strap in straps if strap["net"] == net)
        if len(found) < 2:
            raise FigureError(f"{net} has {len(found)} TopMetal1 straps")
        pitches = {round(b - a, 3) for a, b in zip(found, found[1:])}
        if len(pitches) != 1:
            raise FigureError(f"{net} TopMetal1 straps at several pitches: {sorted(pitches)}")
        widths = {strap["width_um"] for strap in straps if strap["net"] == net}
        chip = []
        centre = STRAP_CENTRES_UM[net]
        while centre <= die_height:
            chip.append(centre)
            centre += STRAP_PITCH_UM
        rows.append([net, f"x = {found[0]:.2f} + {pitches.pop():.1f} k", str(len(found)), "/".join(sorted(widths)),
                     f"y = {STRAP_CENTRES_UM[net]:.0f} + {STRAP_PITCH_UM:.0f} k", str(len(chip)),
                     str(len(found) * len(chip))])
    lines += table(["net", "TopMetal1 straps (um)", "count", "width (um)", "chip TopMetal2 straps (um)", "count",
                    "crossings"], rows)
    lines += ["", f"Run {run}, strap centres from the southwest corner, k = 0, 1, 2 and so on.", "",
              ".. end straps", ""]
    return lines, {row[0]: int(row[-1]) for row in rows}


def outline_table(report, run):
    figures = report["figures"]
    rows = []
    for name, label in (("die", "die (block outline)"), ("core", "core")):
        width, height = figures[f"{name}_width_um"], figures[f"{name}_height_um"]
        rows.append([label, f"{width:,.2f}", f"{height:,.2f}", f"{width * height / 1e6:.3f}"])
    lines = [".. begin outline", ""]
    lines += table(["outline", "width (um)", "height (um)", "area (mm2)"], rows)
    lines += ["", f"Run {run}.", "", ".. end outline", ""]
    return lines


def ir_table(report, run, crossings):
    """Block drop per rail from the sign-off report, against runs/signoff.csv."""
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise FigureError("the sign-off report has no ir result; run sign-off in full")
    # The table holds a row set for each configuration.
    with open(path("runs/signoff.csv")) as handle:
        recorded = {row["figure"]: row["value"] for row in csv.DictReader(handle)
                    if row["name"] == report.get("name")}
    # The recorded power tells that the report is the recorded run.
    if "power_mw" not in recorded:
        raise FigureError("runs/signoff.csv has no power_mw")
    for figure in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if figure not in recorded:
            continue
        if abs(float(recorded[figure]) - report["figures"][figure]) > 1e-3 * abs(report["figures"][figure]):
            raise FigureError(f"runs/signoff.csv {figure} {recorded[figure]} is not the report's {report['figures'][figure]}")
    rows = []
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        text = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at \S+ \(([\d.]+), ([\d.]+)\)", item["text"])
        if not text:
            raise FigureError(f"cannot read the ir item {item['name']}: {item['text']}")
        percent, limit, millivolts, x, y = (float(value) for value in text.groups())
        supply_mv = millivolts / percent * 100
        rest = IR_LIMIT_PCT - percent
        rows.append([match.group(1), f"{millivolts:.2f}", f"{percent:.2f}", f"({x:.0f}, {y:.0f})",
                     str(crossings[match.group(1)]), f"{rest:.2f} ({rest / 100 * supply_mv:.1f} mV)"])
        if limit != IR_LIMIT_PCT:
            raise FigureError(f"sign-off limit {limit}% is not the specification's {IR_LIMIT_PCT}%")
    if len(rows) != 2:
        raise FigureError(f"the ir check has {len(rows)} rails, two expected")
    notes = " ".join(check.get("notes", []))
    for net, count in crossings.items():
        if f"{net} at the {count} points" not in notes:
            raise FigureError(f"sign-off fed {net} elsewhere than the {count} crossings: {notes}")
    power = next((item["text"] for item in report["checks"].get("power", {}).get("items", [])
                  if item["name"] == "total"), "")
    power = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", power)
    if not power:
        raise FigureError("the sign-off report has no total power")
    milliwatts, workload, mode, corner = power.groups()
    lines = [".. begin ir", ""]
    lines += table(["rail", "block drop (mV)", "block drop (%)", "worst at (um)", "feed points",
                    "left for the chip (%)"], sorted(rows))
    lines += ["", f"Run {run}, static drop at {milliwatts} mW (bench run {workload}, {mode} mode, {corner}), "
              "ideal supplies at the feed points.", "", ".. end ir", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="the run that made the layout, named in every figure")
    parser.add_argument("--odb", default=FINAL_ODB)
    parser.add_argument("--signoff", default=SIGNOFF_OUT, help="the full sign-off run's folder")
    parser.add_argument("--parasitics", choices=("spef", "extract"), default="spef",
                        help="sign-off's SPEF per corner, or one nominal OpenRCX extraction")
    parser.add_argument("--constraints", default="constraints", help="folder of func.sdc and shift.sdc")
    parser.add_argument("--work", default="build/integration")
    parser.add_argument("--out", default=TABLE)
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, one thread each")
    arguments = parser.parse_args()
    arguments.odb = path(arguments.odb)
    arguments.signoff = path(arguments.signoff)
    arguments.constraints = {mode: os.path.join(path(arguments.constraints), f"{mode}.sdc") for mode in MODES}
    work = path(arguments.work)

    try:
        if not re.fullmatch(r"r\d+", arguments.run):
            raise FigureError(f"run {arguments.run} is not a run name like r11")
        if not os.path.isfile(arguments.odb):
            raise FigureError(f"missing database {arguments.odb}")
        digest = sha256(arguments.odb)
        for file in arguments.constraints.values():
            if not os.path.isfile(file):
                raise FigureError(f"missing constraints {file}")
        report = read_report(arguments.signoff, arguments.odb, digest, arguments.constraints)
        os.makedirs(work, exist_ok=True)
        sessions = [(corner, mode) for corner in CORNERS for mode in MODES]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = [pool.submit(session, corner, mode, arguments, work) for corner, mode in sessions]
            errors = []
            for future in futures:
                try:
                    print(f"integration figures: {future.result()} done", flush=True)
                except FigureError as error:
                    errors.append(str(error))
        if errors:
            raise FigureError("\n".join(errors))

        pins = read_tsv(os.path.join(work, "pins.tsv"))
        die_height = report["figures"]["die_height_um"]
        pin_lines = pin_tables(pins, arguments.run)
        insertion_lines, insertion = insertion_tables(work, arguments.run)
        parasitics = {row["parasitics"] for row in insertion.values()}
        port_lines = port_table(work, arguments.run)
        slack_lines = slack_table(work, arguments.run, report, wire_source(parasitics))
        strap_lines, crossings = strap_tables(work, die_height, arguments.run)
        ir_lines = ir_table(report, arguments.run, crossings)
        outline_lines = outline_table(report, arguments.run)
    except (FigureError, OSError, KeyError, ValueError) as error:
        print(f"INTEGRATION FIGURES FAIL: {error}")
        return 1

    source = os.path.relpath(arguments.odb, ROOT)
    header = [
        f".. Generated by scripts/integration_figures.py from run {arguments.run}: do not edit.",
        f"   Layout {source} (sha256 {digest[:12]}), wires from {wire_source(parasitics)},",
        "   constraints " + " and ".join(f"{mode}.sdc (sha256 {sha256(file)[:12]})"
                                          for mode, file in arguments.constraints.items())
        + " as signed off, after the tree, clock figures without the OCV derates.",
        "",
    ]
    text = "\n".join(header + outline_lines + pin_lines + insertion_lines + port_lines + slack_lines + strap_lines
                     + ir_lines)
    out = path(arguments.out)
    with open(out, "w") as handle:
        handle.write(text)
    print(f"integration figures: {len(pins)} pins, {len(insertion)} insertion rows, written to "
          f"{os.path.relpath(out, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
