#!/usr/bin/env python3
"""Copy of a netlist with one pin of one instance disconnected or tied, for the checks' bad runs."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True, help="instance name as written in the netlist, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="", help="constant for the pin, such as 1'b1; empty leaves it open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    name = re.escape(args.instance)
    instance = re.compile(r"^\s*\w+\s+(\\" + name + r" |" + name + r")\s*\((.*?)\);", re.M | re.S)
    found = instance.search(text)
    if not found:
        sys.exit(f"cut_pin: no instance {args.instance} in {args.netlist}")
    pin = re.compile(r"\.(" + re.escape(args.pin) + r")\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    block = found.group(0)
    old = pin.search(block)
    if not old:
        sys.exit(f"cut_pin: instance {args.instance} has no connected pin {args.pin}")
    changed = block[:old.start()] + f".{args.pin}({args.value})" + block[old.end():]
    Path(args.out).write_text(text[:found.start()] + changed + text[found.end():])
    tied = f"tied to {args.value}" if args.value else "left open"
    print(f"the {args.pin} pin of {args.instance} was disconnected from net {old.group(2).strip().lstrip(chr(92))} and {tied}")


if __name__ == "__main__":
    main()
