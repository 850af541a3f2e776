#!/usr/bin/env python3
"""Clock tree summary

Reads the tables that scripts/clock_tree_table.tcl writes and prints them as
reStructuredText: the spread of each level's registers at each stage, the
earliest and latest gated subtrees, and, for a tree stage and a routed stage
of the same tree, where the routed arrivals depart from the tree stage's.

usage: clock_tree_summary.py [--pair LEVEL:TREE:ROUTED:DEF]... TITLE LABEL=PREFIX...
"""

import argparse
import collections
import csv
import re
import statistics
import sys

CORNERS = ("SS", "FF")


def read_table(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        sys.exit(f"summary: FAIL empty table {path}")
    for row in rows:
        for corner in CORNERS:
            row[corner] = float(row[corner])
    return rows


def registers(sinks):
    return [row for row in sinks if row["kind"] == "register"]


def spread(values):
    return max(values) - min(values) if values else float("nan")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def spread_rows(label, sinks):
    rows = []
    regs = registers(sinks)
    for corner in CORNERS:
        every = [row[corner] for row in regs]
        boundary = [row[corner] for row in regs if row["at"] == "boundary"]
        ports = [row[corner] for row in regs if row["at"] == "port"]
        rows.append([label, corner, len(every), f"{min(every):.1f} to {max(every):.1f}", f"{spread(every):.1f}",
                     f"{spread(boundary):.1f} ({len(boundary)})",
                     f"{spread(ports):.1f} ({len(ports)})" if ports else "-"])
    return rows


def gate_rows(sinks, count):
    groups = collections.defaultdict(list)
    for row in registers(sinks):
        groups[row["gate"]].append(row)
    summary = []
    for gate, rows in groups.items():
        depths = sorted({int(row["depth"]) for row in rows})
        summary.append([gate if gate != "-" else "(free clock)", len(rows),
                        f"{depths[0]}" if len(depths) == 1 else f"{depths[0]}-{depths[-1]}",
                        statistics.mean(row["SS"] for row in rows),
                        f"{min(row['SS'] for row in rows):.1f} to {max(row['SS'] for row in rows):.1f}",
                        statistics.mean(row["FF"] for row in rows),
                        sum(row["at"] == "boundary" for row in rows)])
    summary.sort(key=lambda row: row[3])
    chosen = summary[:count] + [["...", "", "", "", "", "", ""]] + summary[-count:] if len(summary) > 2 * count else summary
    return [[row[0].replace("\\", ""), row[1], row[2], f"{row[3]:.1f}" if row[3] != "" else "", row[4],
             f"{row[5]:.1f}" if row[5] != "" else "", row[6]] for row in chosen]


def def_layers(path, names):
    """Wire length in um per layer of the named nets in a routed DEF."""
    wanted = set(names)
    lengths = {}
    units = 1000.0
    current = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = collections.Counter() if name in wanted else None
                if current is not None:
                    lengths[name] = current
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", text)
            if not match:
                continue
            layer = match.group(1)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                current[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
    return lengths


def pair_section(level, tree_prefix, routed_prefix, def_path):
    tree = {row["sink"]: row for row in registers(read_table(tree_prefix + "_sinks.tsv"))}
    routed = {row["sink"]: row for row in registers(read_table(routed_prefix + "_sinks.tsv"))}
    common = sorted(set(tree) & set(routed))
    out = [f"{level}: routed against tree stage", "~" * (len(level) + 29), ""]
    rows = []
    for corner in CORNERS:
        changes = [routed[sink][corner] - tree[sink][corner] for sink in common]
        rows.append([corner, len(common), f"{statistics.mean(changes):+.1f}", f"{statistics.pstdev(changes):.1f}",
                     f"{min(changes):+.1f} to {max(changes):+.1f}"])
    out += [table(["Corner", "Registers", "Mean change ps", "Std dev ps", "Range ps"], rows), ""]

    groups = collections.defaultdict(list)
    for sink in common:
        groups[routed[sink]["gate"]].append(routed[sink]["SS"] - tree[sink]["SS"])
    means = sorted((statistics.mean(values), gate, len(values), statistics.pstdev(values))
                   for gate, values in groups.items())
    out.append(f"Change of each gated subtree's registers at SS, mean over the subtree: {means[0][0]:+.1f} ps "
               f"({means[0][1].replace(chr(92), '')}) to {means[-1][0]:+.1f} ps ({means[-1][1].replace(chr(92), '')}); "
               f"within a subtree the registers' changes have a standard deviation of at most "
               f"{max(item[3] for item in means):.1f} ps.")
    out.append("")

    tree_nets = {row["net"]: row for row in csv.DictReader(open(tree_prefix + "_nets.tsv"), delimiter="\t")}
    routed_nets = {row["net"]: row for row in csv.DictReader(open(routed_prefix + "_nets.tsv"), delimiter="\t")}
    names = sorted(set(tree_nets) & set(routed_nets))
    lengths = def_layers(def_path, names)
    by_depth = collections.defaultdict(list)
    for name in names:
        row = routed_nets[name]
        kind = "gate" if row["master"].startswith("ICG") else "buffer"
        by_depth[(int(row["depth"]), kind)].append(name)
    layers = sorted({layer for counter in lengths.values() for layer in counter}, key=lambda text: int(text[1:]))
    rows = []
    for (depth, kind), members in sorted(by_depth.items()):
        stage = [float(routed_nets[name]["SS"]) - float(tree_nets[name]["SS"]) for name in members]
        arrival = [float(routed_nets[name]["input_SS"]) - float(tree_nets[name]["input_SS"]) for name in members]
        wire = [sum(lengths.get(name, {}).get(layer, 0.0) for name in members) / len(members) for layer in layers]
        rows.append([depth, kind, len(members), f"{statistics.mean(arrival):+.1f}", f"{statistics.mean(stage):+.1f}",
                     f"{min(stage):+.1f} to {max(stage):+.1f}"] + [f"{value:.0f}" for value in wire])
    out += [f"Clock nets by depth: change of the arrival at the driver's input and of the stage delay at SS, "
            f"routed less tree stage, and the mean routed wire per net in um:", "",
            table(["Depth", "Driver", "Nets", "Input ps", "Stage ps", "Stage range ps"] + layers, rows), ""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", default=[])
    parser.add_argument("--gates", type=int, default=5)
    parser.add_argument("title")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    out = [args.title, "=" * len(args.title), "",
           "Generated by scripts/clock_tree_summary.py from the tables of scripts/clock_tree_table.tcl.", ""]
    stages = []
    for item in args.stages:
        label, _, prefix = item.partition("=")
        stages.append((label, read_table(prefix + "_sinks.tsv")))
        print(f"summary: read {label}", file=sys.stderr)

    out += ["Register arrivals", "-----------------", "",
            "Clock arrival at each register in ps, midway between its early and late edge; boundary registers end "
            "or start a single-hop path at a partition port, port registers at a top port.", ""]
    rows = []
    for label, sinks in stages:
        rows += spread_rows(label, sinks)
    out += [table(["Stage", "Corner", "Registers", "Arrival", "Spread", "Boundary spread", "Port spread"], rows), ""]

    out += ["Gated subtrees", "--------------", "",
            f"The {args.gates} earliest and latest gated subtrees of each stage by their registers' mean arrival at SS.", ""]
    for label, sinks in stages:
        out += [label, "~" * len(label), "",
                table(["Gate", "Registers", "Depth", "Mean SS", "SS range", "Mean FF", "Boundary"],
                      gate_rows(sinks, args.gates)), ""]

    if args.pair:
        out += ["Tree stage and routed clock", "---------------------------", ""]
        for item in args.pair:
            level, tree_prefix, routed_prefix, def_path = item.split(":")
            out += pair_section(level, tree_prefix, routed_prefix, def_path)
    print("\n".join(out))


if __name__ == "__main__":
    main()
