#!/usr/bin/env python3
"""Counts the arcs that router1 routes, per net and per sink, from nextpnr --debug-router output."""
import argparse
import collections
import re
import sys

ARC_LINE = re.compile(r"^Routing arc \d+ on net (\S+) \(\d+ arcs total\):$")
SINK_LINE = re.compile(r"^  sink \.+ (X\d+/Y\d+/(\S+))$")
PENALTY_LINE = re.compile(r"^  final route penalty:\s+(-?[0-9.]+)$")


def write(path, windows, totals, top):
    with open(path, "w") as out:
        for window in windows:
            out.write(window + "\n\n")
        out.write(f"ALL WINDOWS, {sum(totals.values())} arcs\n")
        out.writelines(f"{count:8d}  {name}\n" for name, count in totals.most_common(top))


def table(title, counter, top):
    return [title] + [f"{count:8d}  {name}" for name, count in counter.most_common(top)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="where the ordinary log lines go")
    parser.add_argument("--out", required=True, help="counts of the last windows, rewritten after each window")
    parser.add_argument("--window", type=int, default=2000, help="arcs per window")
    parser.add_argument("--keep", type=int, default=6, help="windows kept in --out")
    parser.add_argument("--top", type=int, default=30, help="lines per table")
    args = parser.parse_args()

    log = open(args.log, "w", buffering=1)
    windows = collections.deque(maxlen=args.keep)
    totals = collections.Counter()
    nets, sinks, pins, penalised = (collections.Counter() for _ in range(4))
    net = None
    arcs = 0

    def close_window():
        lines = [f"WINDOW ending at arc {arcs}"]
        lines += table("arcs per net", nets, args.top)
        lines += table("arcs routed over another net's wires, per net", penalised, args.top)
        lines += table("arcs per sink pin type", pins, args.top)
        lines += table("arcs per net and sink", sinks, args.top)
        windows.append("\n".join(lines))
        write(args.out, windows, totals, args.top)
        for counter in (nets, sinks, pins, penalised):
            counter.clear()

    for line in sys.stdin:
        if line.startswith(("Info:", "Warning:", "ERROR:")) or not line.strip():
            log.write(line)
            continue
        match = ARC_LINE.match(line)
        if match:
            if arcs and arcs % args.window == 0:
                close_window()
            net = match.group(1)
            arcs += 1
            nets[net] += 1
            totals[net] += 1
            continue
        match = SINK_LINE.match(line)
        if match and net:
            sinks[f"{net} @ {match.group(1)}"] += 1
            pins[re.sub(r"^([A-Z]+?)[0-9]+_", r"\1_", match.group(2))] += 1
            continue
        match = PENALTY_LINE.match(line)
        if match and net and float(match.group(1)) > 0:
            penalised[net] += 1

    log.close()
    if arcs == 0:
        print("FAIL no 'Routing arc' line on the input, so it is not nextpnr --debug-router output")
        return 1
    close_window()
    return 0


if __name__ == "__main__":
    sys.exit(main())
