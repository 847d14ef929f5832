#!/usr/bin/env python3
"""Scan chains of a rosarno_drx netlist: trace them, break one, report a run."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def net_name(token):
    return token.strip().lstrip("\\")


def scan_clocks():
    text = (ROOT / "flow" / "scan.tcl").read_text()
    return re.search(r"set scan_clocks \{([^}]*)\}", text).group(1).split()


def flow_lengths(log):
    # scan.tcl prints the stitched length of every chain once it has placed them
    if not log or not Path(log).is_file():
        return None
    found = None
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("scan: chain lengths"):
            found = line.split()[3:]
    if not found:
        return None
    return {int(chain): int(length) for chain, length in zip(found[0::2], found[1::2])}


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.flops = {}
        self.sinks = {}
        self.alias = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), net_name(match.group(2))
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            if cell.startswith("sg13g2_sdfrbp"):
                self.flops[name] = dict(pins=pins, span=match.span())
                if "SCD" in pins:
                    self.sinks.setdefault(pins["SCD"], []).append(("flop", name))
            elif re.match(r"sg13g2_(buf_|dlygate)", cell) and "A" in pins and "X" in pins:
                self.sinks.setdefault(pins["A"], []).append(("buffer", pins["X"]))
        for left, right in ASSIGN.findall(self.text):
            self.alias.setdefault(net_name(right), []).append(net_name(left))

    def trace(self, chain):
        """Flops from scan_in[chain] to a scan_out port, through buffers on the way."""
        order = []
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            nets, flop, port = [net], None, None
            while nets and flop is None:
                current = nets.pop(0)
                for kind, target in self.sinks.get(current, []):
                    if kind == "flop":
                        flop = target
                        break
                    nets.append(target)
                for other in [current] + self.alias.get(current, []):
                    if other.startswith("scan_out[") and port is None:
                        port = other
                nets.extend(self.alias.get(current, []))
            if flop is None:
                return order, port
            if flop in seen:
                return order, "loop"
            seen.add(flop)
            order.append(flop)
            net = self.flops[flop]["pins"].get("Q")


def command_trace(args):
    netlist = Netlist(args.netlist)
    clocks = scan_clocks()
    recorded = flow_lengths(args.flow_log)
    chains = []
    for chain, clock in enumerate(clocks):
        order, port = netlist.trace(chain)
        chains.append(dict(chain=chain, clock=clock, traced=len(order), end=port or "none",
                           recorded=recorded.get(chain) if recorded else None,
                           first=order[0] if order else "", last=order[-1] if order else ""))
    result = dict(netlist=str(args.netlist), scan_flops=len(netlist.flops),
                  on_chains=sum(c["traced"] for c in chains), chains=chains,
                  flow_log=str(args.flow_log) if recorded else None)
    Path(args.out).write_text(json.dumps(result, indent=1))
    for c in chains:
        print(f"chain {c['chain']} {c['clock']:9} traced {c['traced']:4} to {c['end']:12} "
              f"flow {c['recorded']}")
    print(f"{result['on_chains']} of {result['scan_flops']} scan flops on a chain")


def command_break(args):
    """Reconnect SCD of one flop to the scan output two flops back, so the chain loses one flop."""
    netlist = Netlist(args.netlist)
    order, _ = netlist.trace(args.chain)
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
    alone = {}
    for log in sorted(Path(work).glob("sim_*.log")):
        alone.update(parse_log(log))
    table = []
    for c in trace["chains"]:
        problems = []
        if c["end"] != f"scan_out[{c['chain']}]":
            problems.append(f"trace ends at {c['end']}")
        if c["recorded"] is not None and c["traced"] != c["recorded"]:
            problems.append(f"traced {c['traced']}, flow stitched {c['recorded']}")
        for label, rows in (("all clocks", together), (f"{c['clock']} alone", alone)):
            sim = rows.get(c["chain"])
            if sim is None:
                problems.append(f"no simulation with {label}")
            elif sim["verdict"] != "PASS":
                measured = "no delay" if sim["measured"] < 0 else f"delay {sim['measured']}"
                problems.append(f"{label} {sim['mismatches']} of {sim['bits']} bits wrong, {measured} matches")
        table.append(dict(c, together=together.get(c["chain"]), alone=alone.get(c["chain"]),
                          result="pass" if not problems else "FAIL: " + "; ".join(problems)))
    if trace["on_chains"] != trace["scan_flops"]:
        table.append(dict(chain="all", clock="", traced=trace["on_chains"], recorded=trace["scan_flops"],
                          together=None, alone=None,
                          result=f"FAIL: {trace['on_chains']} of {trace['scan_flops']} scan flops on a chain"))
    return table


def format_table(table):
    head = ("Chain", "Clock", "Flops (flow)", "Flops (traced)", "Delay (all clocks)", "Delay (own clock)", "Result")
    delay = lambda sim: str(sim["measured"]) if sim and sim["measured"] >= 0 else "none"
    lines = [[str(row["chain"]), row["clock"], str(row["recorded"]), str(row["traced"]),
              delay(row["together"]), delay(row["alone"]), row["result"]] for row in table]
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


def command_record(args):
    good = json.loads(Path(args.good).read_text()) if Path(args.good).is_file() else None
    bad = json.loads(Path(args.bad).read_text()) if args.bad and Path(args.bad).is_file() else None
    lines = [
        "..  Generated by tests/scan_shift/run.sh (tests/scan_shift/scan_chains.py), do not edit.",
        "",
        "Scan shift simulation",
        "=====================",
        "",
        f"The netlist was written from ``{args.source}``, with the repository at commit {args.commit}. "
        "The shift ran with test_mode and scan_en high and rst_n high after a reset pulse. "
        f"Every scan_in port received its own pseudo-random pattern of {args.cycles} bits, "
        "and each scan_out was compared with that pattern delayed by the chain length that "
        "the flow recorded when it stitched the chains (the trace through the netlist must agree). "
        "The first run toggled all five clocks together at a 40 ns period. "
        "Five more runs each toggled only one clock and checked the chains of that clock, "
        "so a flop from another domain on a chain would stop it.",
        "",
        f"The netlist took {args.build} s to build with Verilator, and the six runs took {args.runtime} s.",
        "",
    ]
    if good is None:
        lines += ["The run on this netlist did not complete, so no chain was checked.", ""]
    else:
        lines += format_table(good["table"])
        lines += ["", f"{good['passed']} passed, {good['failed']} failed.", ""]
    lines += ["Broken netlist", "--------------", ""]
    if bad is None:
        lines += ["The run on a broken netlist did not complete, so the test was not seen to fail.", ""]
    else:
        lines += [
            f"To show that the test can fail, it was run on a copy of the netlist in which {args.fault}. "
            "The chain is then one flop short, which both the trace and the simulated delay show.",
            "",
        ]
        lines += format_table([row for row in bad["table"] if row["result"] != "pass"] or bad["table"])
        lines += ["", f"{bad['passed']} passed, {bad['failed']} failed.", ""]
    lines += [
        "Not covered",
        "-----------",
        "",
        "The simulation has zero delay and two states, with cell models written from the typical "
        "Liberty file, so it says nothing of shift timing or hold, and an X on a chain would show as a "
        "plain 0 or 1. Capture (scan_en low) and the SRAMs, which are on no chain, are not exercised.",
        "",
    ]
    if args.unmet:
        lines += [args.unmet.strip(), ""]
    Path(args.out).write_text("\n".join(lines))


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
    check = sub.add_parser("check")
    check.add_argument("trace")
    check.add_argument("work")
    check.add_argument("--out", required=True)
    record = sub.add_parser("record")
    for name in ("good", "bad", "source", "commit", "cycles", "build", "runtime", "fault", "unmet", "out"):
        record.add_argument("--" + name, default="")
    args = parser.parse_args()
    dict(trace=command_trace, check=command_check, record=command_record)[args.command](args) \
        if args.command != "break" else command_break(args)


if __name__ == "__main__":
    main()
