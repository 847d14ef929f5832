#!/usr/bin/env python3
"""Scan chains of a rosarno_drx netlist: trace them, break one, report a run."""
import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests" / "netlist"))
import records  # noqa: E402

# the testbench's clock vector, most significant bit first
CLOCKS = ["clk_rx", "clk_pix_a", "clk_pix_b", "pclk", "clk_ref"]
# Spare flops are scan flops on no chain, known by their name alone.
SPARE_PREFIX = "spare_"
# Spares that a metal-only change brought into use join a chain by design.
USED_SPARES = {name for name in os.environ.get("SPARES_USED", "").split(",") if name}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def net_name(token):
    return token.strip().lstrip("\\")


# scan.tcl prints how it stitched the chains: a line of segments for each
# chain and one of lengths
def flow_chains(log):
    if not log or not Path(log).is_file():
        return None, None
    lengths, segments = None, {}
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("scan: chain lengths"):
            found = line.split()[3:]
            lengths = {int(chain): int(length) for chain, length in zip(found[0::2], found[1::2])}
        match = re.match(r"scan: chain (\d+) segments (.*)", line)
        if match:
            found = match.group(2).split()
            segments[int(match.group(1))] = [[clock, int(count)] for clock, count in zip(found[0::2], found[1::2])]
    return lengths, segments or None


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.flops = {}
        self.latches = {}
        self.sinks = {}
        self.alias = {}
        self.source = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), net_name(match.group(2))
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            if cell.startswith("sg13g2_sdfrbp"):
                self.flops[name] = dict(pins=pins, span=match.span())
                if "SCD" in pins:
                    self.sinks.setdefault(pins["SCD"], []).append(("flop", name))
            elif cell.startswith("sg13g2_dllrq"):
                self.latches[name] = dict(pins=pins, span=match.span())
                if "D" in pins:
                    self.sinks.setdefault(pins["D"], []).append(("latch", name))
            elif re.match(r"sg13g2_(buf_|dlygate)", cell) and "A" in pins and "X" in pins:
                self.sinks.setdefault(pins["A"], []).append(("buffer", pins["X"]))
            source = pins.get("A", pins.get("CLK"))
            output = pins.get("X", pins.get("Y", pins.get("GCLK")))
            if source and output and not cell.startswith("sg13g2_sdfrbp"):
                self.drivers[output] = source
        for left, right in ASSIGN.findall(self.text):
            self.alias.setdefault(net_name(right), []).append(net_name(left))
            self.source[net_name(left)] = net_name(right)
        self.spares = {name for name in self.flops if name.startswith(SPARE_PREFIX) and name not in USED_SPARES}

    def clock(self, flop):
        """The port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = self.flops[flop]["pins"].get("CLK", "")
        for _ in range(100):
            net = self.source.get(net, net)
            if net not in self.drivers:
                break
            net = self.drivers[net]
        return net

    def trace(self, chain):
        """Flops from scan_in[chain] to a scan_out port, through buffers and lockup latches on the way."""
        order, latches = [], []
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            nets, cell, port = [net], None, None
            while nets and cell is None:
                current = nets.pop(0)
                for kind, target in self.sinks.get(current, []):
                    if kind != "buffer":
                        cell = (kind, target)
                        break
                    nets.append(target)
                for other in [current] + self.alias.get(current, []):
                    if other.startswith("scan_out[") and port is None:
                        port = other
                nets.extend(self.alias.get(current, []))
            if cell is None:
                return order, port, latches
            kind, name = cell
            if name in seen:
                return order, "loop", latches
            seen.add(name)
            if kind == "latch":
                latches.append([len(order), name])
                net = self.latches[name]["pins"].get("Q")
            else:
                order.append(name)
                net = self.flops[name]["pins"].get("Q")


def command_trace(args):
    netlist = Netlist(args.netlist)
    recorded, segments = flow_chains(args.flow_log)
    chains = []
    for chain in range(8):
        order, port, latches = netlist.trace(chain)
        traced = []
        for flop in order:
            clock = netlist.clock(flop)
            if traced and traced[-1][0] == clock:
                traced[-1][1] += 1
            else:
                traced.append([clock, 1])
        chains.append(dict(chain=chain, clock="+".join(clock for clock, _ in traced) or "none",
                           clocks=[clock for clock, _ in traced], segments=traced,
                           stitched=segments.get(chain) if segments else None, traced=len(order),
                           end=port or "none", latches=latches, recorded=recorded.get(chain) if recorded else None,
                           first=order[0] if order else "", last=order[-1] if order else "",
                           spares=[flop for flop in order if flop in netlist.spares]))
    result = dict(netlist=str(args.netlist), scan_flops=len(netlist.flops) - len(netlist.spares),
                  spare_flops=len(netlist.spares),
                  on_chains=sum(c["traced"] - len(c["spares"]) for c in chains), chains=chains,
                  flow_log=str(args.flow_log) if recorded else None)
    Path(args.out).write_text(json.dumps(result, indent=1))
    for c in chains:
        print(f"chain {c['chain']} {c['clock']:24} traced {c['traced']:4} to {c['end']:12} "
              f"flow {c['recorded']}, lockup latches after flops {[at for at, _ in c['latches']]}"
              + (f", spares {c['spares']}" if c["spares"] else ""))
    print(f"{result['on_chains']} of {result['scan_flops']} scan flops on a chain, "
          f"{result['spare_flops']} spare flops left out")


def command_groups(args):
    """One line a set of clocks: the clocks as bits of the testbench's clock vector, and its chains."""
    trace = json.loads(Path(args.trace).read_text())
    groups = {}
    for c in trace["chains"]:
        if c["clocks"]:
            groups.setdefault(tuple(c["clocks"]), []).append(c["chain"])
    for clocks, chains in groups.items():
        bits = "".join("1" if clock in clocks else "0" for clock in CLOCKS)
        print(bits, "%x" % sum(1 << chain for chain in chains))


def command_break(args):
    """Reconnect SCD of one flop to the scan output two flops back, so the chain loses one flop."""
    netlist = Netlist(args.netlist)
    order, _, _ = netlist.trace(args.chain)
    position = args.position if args.position > 0 else len(order) // 2
    if not 2 <= position < len(order):
        sys.exit(f"break: chain {args.chain} has {len(order)} flops, no position {position}")
    victim = netlist.flops[order[position]]
    skipped = order[position - 1]
    new = netlist.flops[order[position - 2]]["pins"]["Q"]
    start, end = victim["span"]
    block = netlist.text[start:end]
    old = netlist.flops[skipped]["pins"]["Q"]
    escaped = lambda name: name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\" + name + " "
    changed = PIN.sub(lambda m: f".SCD({escaped(new)})" if m.group(1) == "SCD" else m.group(0), block)
    Path(args.out).write_text(netlist.text[:start] + changed + netlist.text[end:])
    print(f"break: the SCD pin of flop {position + 1} of chain {args.chain} ({order[position]}) was moved "
          f"from net {old} to net {new}, which leaves out {skipped}")


def command_transparent(args):
    """Tie GATE_N of the first lockup latch of a chain low, so that the latch never holds."""
    netlist = Netlist(args.netlist)
    _, _, latches = netlist.trace(args.chain)
    if not latches:
        sys.exit(f"break: chain {args.chain} has no lockup latch")
    position, name = latches[0]
    start, end = netlist.latches[name]["span"]
    block = netlist.text[start:end]
    changed = PIN.sub(lambda m: ".GATE_N(1'b0)" if m.group(1) == "GATE_N" else m.group(0), block)
    Path(args.out).write_text(netlist.text[:start] + changed + netlist.text[end:])
    print(f"break: the lockup latch of chain {args.chain} after flop {position} ({name}) had its GATE_N "
          f"tied low, so it is always transparent")


def parse_log(path):
    rows, summary = {}, None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"chain (\d+) expected (\d+) measured (-?\d+) mismatches (\d+) bits (\d+) (PASS|FAIL)", line)
        if match:
            chain, expected, measured, mismatches, bits, verdict = match.groups()
            rows[int(chain)] = dict(expected=int(expected), measured=int(measured),
                                    mismatches=int(mismatches), bits=int(bits), verdict=verdict)
    return rows


def verdicts(trace, work):
    together = parse_log(Path(work) / "sim.log") if (Path(work) / "sim.log").is_file() else {}
    skewed = parse_log(Path(work) / "sim_skew.log") if (Path(work) / "sim_skew.log").is_file() else {}
    alone = {}
    for log in sorted(Path(work).glob("sim_own_*.log")):
        alone.update(parse_log(log))
    table = []
    for c in trace["chains"]:
        problems = []
        if c["end"] != f"scan_out[{c['chain']}]":
            problems.append(f"trace ends at {c['end']}")
        if c["recorded"] is not None and c["traced"] != c["recorded"]:
            problems.append(f"traced {c['traced']}, flow stitched {c['recorded']}")
        # every change of domain goes through a lockup latch, and no latch stands elsewhere
        bounds, at = [], 0
        for _, count in c["segments"][:-1]:
            at += count
            bounds.append(at)
        latches = [at for at, _ in c["latches"]]
        if latches != bounds:
            problems.append(f"lockup latches after flops {latches}, domain changes after flops {bounds}")
        if c["stitched"] is not None and c["segments"] != c["stitched"]:
            problems.append(f"domains {c['segments']}, flow stitched {c['stitched']}")
        if any(clock not in CLOCKS for clock in c["clocks"]):
            problems.append(f"clocked from {c['clocks']}")
        if c.get("spares"):
            problems.append(f"{len(c['spares'])} spare flops on the chain, {c['spares'][0]} first")
        for label, rows in (("all clocks", together), ("own clocks", alone), ("skewed clocks", skewed)):
            sim = rows.get(c["chain"])
            if sim is None:
                problems.append(f"no simulation with {label}")
            elif sim["verdict"] != "PASS":
                measured = "no delay" if sim["measured"] < 0 else f"delay {sim['measured']}"
                problems.append(f"{label} {sim['mismatches']} of {sim['bits']} bits wrong, {measured} matches")
        table.append(dict(c, together=together.get(c["chain"]), alone=alone.get(c["chain"]),
                          skewed=skewed.get(c["chain"]),
                          result="pass" if not problems else "FAIL: " + "; ".join(problems)))
    if trace["on_chains"] != trace["scan_flops"]:
        table.append(dict(chain="all", clock="", traced=trace["on_chains"], recorded=trace["scan_flops"],
                          together=None, alone=None, skewed=None,
                          result=f"FAIL: {trace['on_chains']} of {trace['scan_flops']} scan flops on a chain"))
    return table


def format_table(table):
    head = ("Chain", "Clocks", "Flops (flow)", "Flops (traced)", "Delay (all clocks)", "Delay (own clocks)",
            "Delay (skewed)", "Result")
    delay = lambda sim: str(sim["measured"]) if sim and sim["measured"] >= 0 else "none"
    lines = [[str(row["chain"]), row["clock"], str(row["recorded"]), str(row["traced"]),
              delay(row["together"]), delay(row["alone"]), delay(row.get("skewed")), row["result"]]
             for row in table]
    widths = [max(len(x) for x in column) for column in zip(head, *lines)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    out += ["  ".join(x.ljust(w) for x, w in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def command_check(args):
    trace = json.loads(Path(args.trace).read_text())
    table = verdicts(trace, args.work)
    failed = sum(1 for row in table if row["result"] != "pass")
    print("\n".join(format_table(table)))
    print(f"{len(table) - failed} passed, {failed} failed")
    Path(args.out).write_text(json.dumps(dict(table=table, passed=len(table) - failed, failed=failed), indent=1))
    sys.exit(1 if failed else 0)


RUNS = {"placed": "placed", "netlist": "final"}
BROKEN = {"bad_placed": "placed", "bad": "final", "lockup_placed": "placed", "lockup": "final"}
RECORD, TABLE = records.build_record("scan_shift")
GENERATOR = "tests/scan_shift/run.sh (tests/scan_shift/scan_chains.py)"


def source_name(source):
    return f"{source['path']} ({source['sha1']})" if source else "not recorded"


def combined_table(data):
    """One row a chain, with the placed and the netlist run side by side."""
    runs = [data.get(name) for name in RUNS]
    head = ["Chain", "Clocks"]
    for label in RUNS.values():
        head += [f"Flops {label} (flow/traced)", f"Delay {label} (all/own/skewed)", f"Result {label}"]
    chains = {}
    for run in runs:
        for row in (run["table"] if run else []):
            chains.setdefault(str(row["chain"]), row["clock"])
    delay = lambda sim: str(sim["measured"]) if sim and sim["measured"] >= 0 else "none"
    lines = []
    for chain, clock in chains.items():
        line = [chain, clock]
        for run in runs:
            row = next((r for r in run["table"] if str(r["chain"]) == chain), None) if run else None
            if row is None:
                line += ["-", "-", "not run" if run is None else "-"]
            else:
                line += [f"{row['recorded']}/{row['traced']}",
                         f"{delay(row['together'])}/{delay(row['alone'])}/{delay(row.get('skewed'))}",
                         row["result"]]
        lines.append(line)
    return records.table(head, lines)


def write_results(data, out):
    lines = [
        f"..  Generated by {GENERATOR}, do not edit.",
        "",
        "Scan shift simulation",
        "=====================",
        "",
        "The shift runs in Verilator on a netlist written from the physical database, with test_mode "
        "and scan_en high and rst_n high after a reset pulse. Every scan_in port receives its own "
        "pseudo-random pattern, 256 bits longer than the longest chain, and each scan_out is compared "
        "with that pattern delayed by the chain length that the flow recorded when it stitched the chains "
        "(the trace through the netlist must agree). The chains run through the five domains in one "
        "order. The trace takes each flop's domain from the clock port behind its clock pin, and every "
        "change of domain must pass through a lockup latch, where the flow says it stitched one. "
        "The first run toggles all five clocks together at a 40 ns period, and as on the tester "
        "each scan_in changes 20 ns and each scan_out is strobed 35 ns after the rising edge. One run "
        "for each set of domains that a chain passes through toggles only those clocks, so a flop "
        "from another domain on a chain would stop it. The skewed run delays each domain's clock by "
        "3 ns more than the one before it in chain order (clk_rx by 3 ns, clk_ref by 15 ns), so a crossing "
        "that does not hold its bit for half a cycle loses one. The netlist of the placed database is "
        "shifted by the test command and the one of the final database at sign-off.",
        "",
    ]
    lines += combined_table(data)
    lines.append("")
    counts = []
    for name, label in RUNS.items():
        run = data.get(name)
        counts.append(f"{label[0].upper() + label[1:]}: " +
                      (f"{run['passed']} passed, {run['failed']} failed." if run else "not run."))
    lines += [" ".join(counts), ""]
    rows = []
    broken = [(k, f"{'transparent lockup' if k.startswith('lockup') else 'broken copy'}, {v}") for k, v in BROKEN.items()]
    for name, label in list(RUNS.items()) + broken:
        run = data.get(name)
        if run:
            rows.append([label, source_name(run["source"]), run["build"], run["runtime"]])
    lines += records.table(["run", "source", "build (s)", "runs (s)"], rows)
    lines.append("")
    for name, label in RUNS.items():
        run = data.get(name)
        if run:
            reference = (f" The reference lengths came from ``{run['flow_log']}``." if run.get("flow_log")
                         else " No flow log was found, so the reference lengths were traced in the netlist.")
            if run.get("spare_flops"):
                reference += (f" Its {run['spare_flops']} spare flops (``spare_*``) were left out of the "
                              "count of scan flops, and none may stand on a chain.")
            lines += [f"{label[0].upper() + label[1:]} run. {records.describe(run['source'], name == 'netlist')}"
                      + reference, ""]

    lines += ["Broken netlist", "--------------", ""]
    for name, label in BROKEN.items():
        run = data.get(name)
        if run is None:
            continue
        effect = ("The crossing then passes a bit on at the launching edge, so the skewed run loses one."
                  if name.startswith("lockup") else
                  "The chain then shifts one flop short, and the trace no longer agrees with the flow.")
        lines += [
            f"To show that the test can fail, it was run on a copy of the {label} netlist in which {run['fault']}. "
            + effect,
            "",
        ]
        failing = [row for row in run["table"] if row["result"] != "pass"] or run["table"]
        lines += format_table(failing)
        verdict = "failed, as it must" if run["failed"] else "PASSED, so the test was not seen to fail"
        lines += ["", f"{run['passed']} passed, {run['failed']} failed: the broken copy {verdict}.", ""]
    if not any(data.get(name) for name in BROKEN):
        lines += ["No broken copy has been run, so the test was not seen to fail.", ""]

    lines += [
        "Not covered",
        "-----------",
        "",
        "The simulation has zero delay and two states, with cell models written from the typical "
        "Liberty file, so it says nothing of shift timing or hold, and an X on a chain would show as a "
        "plain 0 or 1. The skewed run shows only that each crossing holds its bit, not how much skew the "
        "lockup latch tolerates. Capture (scan_en low) and the SRAMs, which are on no chain, are not exercised.",
        "",
    ]
    for name in list(RUNS) + list(BROKEN):
        run = data.get(name)
        if run and run.get("unmet"):
            lines += [f"{run['unmet'].strip()} ({name.replace('_', ' ')} run)", ""]
    Path(out).write_text("\n".join(lines))


def command_record(args):
    with records.locked(args.record):
        data = records.load(args.record)
        table = json.loads(Path(args.table).read_text()) if Path(args.table).is_file() else None
        source = json.loads(Path(args.source).read_text()) if Path(args.source).is_file() else None
        trace = json.loads(Path(args.trace).read_text()) if Path(args.trace).is_file() else {}
        flow_log = trace.get("flow_log")
        if flow_log and Path(os.path.abspath(flow_log)).is_relative_to(ROOT):
            flow_log = str(Path(os.path.abspath(flow_log)).relative_to(ROOT))
        if table is None:
            data[args.section] = dict(source=source, table=[], passed=0, failed=1, build=args.build,
                                      runtime=args.runtime, fault=args.fault, flow_log=flow_log,
                                      unmet=(args.unmet + " The run did not complete.").strip())
        else:
            data[args.section] = dict(source=source, table=table["table"], passed=table["passed"],
                                      failed=table["failed"], build=args.build, runtime=args.runtime,
                                      fault=args.fault, unmet=args.unmet, flow_log=flow_log)
        data[args.section]["spare_flops"] = trace.get("spare_flops")
        records.save(args.record, data, GENERATOR)
        write_results(data, args.out)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    trace = sub.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--flow-log")
    trace.add_argument("--out", required=True)
    broken = sub.add_parser("break")
    broken.add_argument("netlist")
    broken.add_argument("--chain", type=int, default=7)
    broken.add_argument("--position", type=int, default=0)
    broken.add_argument("--out", required=True)
    transparent = sub.add_parser("transparent")
    transparent.add_argument("netlist")
    transparent.add_argument("--chain", type=int, default=5)
    transparent.add_argument("--out", required=True)
    groups = sub.add_parser("groups")
    groups.add_argument("trace")
    check = sub.add_parser("check")
    check.add_argument("trace")
    check.add_argument("work")
    check.add_argument("--out", required=True)
    record = sub.add_parser("record")
    record.add_argument("section", choices=list(RUNS) + list(BROKEN))
    for name in ("table", "trace", "source", "build", "runtime", "fault", "unmet"):
        record.add_argument("--" + name, default="")
    record.add_argument("--record", default=str(RECORD))
    record.add_argument("--out", default=str(TABLE))
    args = parser.parse_args()
    dict(trace=command_trace, groups=command_groups, check=command_check, record=command_record,
         transparent=command_transparent)[args.command](args) if args.command != "break" else command_break(args)


if __name__ == "__main__":
    main()
