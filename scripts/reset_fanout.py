#!/usr/bin/env python3
"""Counts the flip-flops on each reset (LSR) net of a synthesized ECP5 netlist, by source file."""
import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="yosys JSON after synth_ecp5")
    parser.add_argument("--top", default="dlrp_top")
    parser.add_argument("--nets", type=int, default=12, help="largest nets to list")
    parser.add_argument("--max-fanout", type=int, default=0, help="fail when a reset net drives more flops")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 1

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            old = names.get(bit)
            if old is None or (old.startswith("$") and not name.startswith("$")) or \
               (not name.startswith("$") and len(name) < len(old)):
                names[bit] = name

    loads = collections.Counter()
    files = collections.defaultdict(collections.Counter)
    flops = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        lsr = cell["connections"].get("LSR", [None])[0]
        if not isinstance(lsr, int):
            continue
        loads[lsr] += 1
        source = cell["attributes"].get("src", "")
        files[lsr][source.split(":")[0].split("/")[-1] or "?"] += 1

    if flops == 0:
        print("FAIL no TRELLIS_FF in the netlist")
        return 1

    print(f"{flops} flip-flops, {sum(loads.values())} with a reset, on {len(loads)} reset nets")
    for bit, count in loads.most_common(args.nets):
        parts = ", ".join(f"{name} {n}" for name, n in files[bit].most_common(6))
        print(f"{count:6d}  {names.get(bit, bit)}  ({parts})")

    largest = loads.most_common(1)[0][1] if loads else 0
    if args.max_fanout and largest > args.max_fanout:
        print(f"FAIL a reset net drives {largest} flops, more than {args.max_fanout}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
