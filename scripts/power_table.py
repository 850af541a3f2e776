#!/usr/bin/env python3
"""Power by cell kind"""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL|SRAM)")
FILL_CELL = re.compile(r"(FILLER|TAPCELL)")
SRAM_CELL = re.compile(r"fakeram7_\d+x\d+")
PARTITION_CELLS = {"bct_complex"}
CLOCK_GATE = re.compile(r"ICG")
FLOP = re.compile(r"(DFF|SDF)")
OTHER_SEQUENTIAL = re.compile(r"(ASYNC_DFF|DHL|DLL)")

# Cell names from repair and port buffering
REPAIR_NAMES = [
    (re.compile(r"hold\d+"), "hold", None),
    (re.compile(r"load_slew\d+"), "repair", "load and slew"),
    (re.compile(r"max_length\d+"), "repair", "wire length"),
    (re.compile(r"rebuffer\d+"), "repair", "rebuffer"),
    (re.compile(r"(input|output)\d+"), "repair", "port buffers"),
    (re.compile(r"remap\d+"), "logic", "remapped by repair"),
]

# A flat name of this shape comes from a step of the flow, never from the RTL.
# An unknown prefix is refused rather than counted as logic, because a new
# kind of repair cell would otherwise vanish into the logic row.
GENERATED_NAME = re.compile(r"[a-z_]*[a-z]\d+")

GROUPS = [
    ("flops", "Flip-flops"),
    ("clock", "Clock tree"),
    ("gates", "Clock gates"),
    ("logic", "Logic"),
    ("repair", "Repair buffers"),
    ("hold", "Hold buffers"),
    ("sram", "SRAMs"),
    ("partition", "Partitions"),
    ("fill", "Fill and tap"),
]


class Fault(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value):
        raise Fault(f"{where}: '{text}' is not finite")
    return value


def read_instances(path):
    if not path.is_file():
        raise Fault(f"no instance table {path}")
    rows = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header is None:
            raise Fault(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Fault(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(header):
                raise Fault(f"{where}: {len(row)} fields where the header has {len(header)}")
            name = row[index["instance"]]
            if not name or not row[index["cell"]]:
                raise Fault(f"{where}: no instance or cell name")
            if name in rows:
                raise Fault(f"{where}: instance {name} is listed twice")
            rows[name] = (
                row[index["cell"]],
                number(row[index["internal_w"]], where),
                number(row[index["total_w"]], where),
            )
    if not rows:
        raise Fault(f"{path} has no instance rows")
    return rows


def read_report(path, level):
    if not path.is_file():
        raise Fault(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"{path} is no JSON: {error}") from None
    if report.get("top") != level:
        raise Fault(f"{path} is a run of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Fault(f"{path} has no figure {key}")
    return report


def check_digest(path, report, report_path):
    layouts = [key for key in report.get("inputs", {}) if key.endswith(".def")]
    if len(layouts) != 1:
        raise Fault(f"{report_path} names {len(layouts)} DEF inputs, so the layout can't be matched")
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            hasher.update(block)
    if hasher.hexdigest() != report["inputs"][layouts[0]]:
        raise Fault(f"{path} is not the {layouts[0]} that the sign-off run read")


def read_def(path, level):
    if not path.is_file():
        raise Fault(f"no DEF {path}")
    design = None
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    ended = set()
    components = {}
    clock_nets = {}
    section = None
    statement = []
    net = None

    def close_net():
        if net is not None and net["use"] == "CLOCK":
            clock_nets[net["name"]] = net["pins"]

    with open(path, encoding="latin-1") as file:
        for line_number, line in enumerate(file, 1):
            text = line.strip()
            where = f"{path}:{line_number}"

            # Find the design and the sections
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in counted:
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if text == f"END {section}":
                if statement:
                    raise Fault(f"{where}: statement not closed before END {section}")
                if section == "NETS":
                    close_net()
                    net = None
                ended.add(section)
                section = None
                continue

            # Read the components
            if section == "COMPONENTS":
                words = text.split()
                if not words:
                    continue
                if words[0] == "-" and statement:
                    raise Fault(f"{where}: component statement not closed")
                statement += words
                if statement[-1] != ";":
                    continue
                if len(statement) < 4 or statement[0] != "-":
                    raise Fault(f"{where}: can't read component '{' '.join(statement)}'")
                name = unescape(statement[1])
                if name in components:
                    raise Fault(f"{where}: component {name} is placed twice")
                components[name] = statement[2]
                counted[section] += 1
                statement = []
                continue

            # Read each net's connections and its USE
            if text.startswith("- "):
                close_net()
                counted[section] += 1
                words = text.split()
                net = {"name": unescape(words[1]), "pins": [], "use": None, "open": True}
                words = words[2:]
            elif net is None:
                if text:
                    raise Fault(f"{where}: text outside a net statement")
                continue
            elif net["open"] or "USE" in text:
                words = text.split()
            else:
                continue
            position = 0
            while position < len(words):
                word = words[position]
                if net["open"] and word == "(":
                    try:
                        closing = words.index(")", position)
                    except ValueError:
                        closing = -1
                    if closing < position + 3:
                        raise Fault(f"{where}: can't read a connection of net {net['name']}")
                    net["pins"].append((unescape(words[position + 1]), words[position + 2]))
                    position = closing + 1
                    continue
                if word in ("+", ";"):
                    net["open"] = False
                if word == "USE" and position + 1 < len(words):
                    net["use"] = words[position + 1]
                position += 1

    # Check the design and the declared counts
    if design != level:
        raise Fault(f"{path} is the layout of {design}, not of {level}")
    for section_name, count in counted.items():
        if section_name not in ended:
            raise Fault(f"{path} has no complete {section_name} section")
        if count != declared[section_name]:
            raise Fault(f"{path} declares {declared[section_name]} {section_name} and holds {count}")
    if not clock_nets:
        raise Fault(f"{path} has no net with USE CLOCK")

    # Collect the cells on clock nets
    on_clock = set()
    for name, pins in clock_nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in components:
                raise Fault(f"{path}: clock net {name} reaches {instance}, which is no component")
            on_clock.add(instance)
    return components, clock_nets, on_clock


def flop_unit(name):
    if "." in name:
        first = name.split(".", 1)[0]
    else:
        first = re.sub(r"\[\d+\]", "", name.split("$", 1)[0])
    return re.sub(r"\d+$", "", re.sub(r"\[\d+\]", "", first)), first


def classify(name, master, on_clock):
    if not (STANDARD_CELL.fullmatch(master) or SRAM_CELL.fullmatch(master) or master in PARTITION_CELLS):
        raise Fault(f"{name}: master {master} is neither a standard cell, an SRAM nor a partition")
    if FILL_CELL.match(master):
        return "fill", None
    if master in PARTITION_CELLS:
        return "partition", None
    if SRAM_CELL.fullmatch(master):
        return "sram", None
    if CLOCK_GATE.match(master):
        return "gates", None
    if FLOP.match(master):
        return "flops", None
    if OTHER_SEQUENTIAL.match(master):
        raise Fault(f"{name}: sequential master {master} is no DFF or SDF flop")
    if name in on_clock or name.startswith("clkbuf_"):
        return "clock", None
    for pattern, group, part in REPAIR_NAMES:
        if pattern.fullmatch(name):
            return group, part
    if GENERATED_NAME.fullmatch(name):
        raise Fault(f"{name}: name of an unknown step of the flow ({master})")
    return "logic", None


def tally(rows, components, on_clock):
    faults = []

    # Match the table against the layout
    for name, (master, _, _) in rows.items():
        if name not in components:
            faults.append(f"{name}: in the instance table, not in the DEF")
        elif components[name] != master:
            faults.append(f"{name}: {master} in the instance table, {components[name]} in the DEF")
    for name, master in components.items():
        if name not in rows and not FILL_CELL.match(master):
            faults.append(f"{name}: in the DEF ({master}), not in the instance table")

    # Sort every row into exactly one group
    groups = defaultdict(lambda: [0, 0.0])
    parts = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0, set()])
    flop_internal = 0.0
    for name, (master, internal, total) in rows.items():
        try:
            group, part = classify(name, master, on_clock)
        except Fault as fault:
            faults.append(str(fault))
            continue
        groups[group][0] += 1
        groups[group][1] += total
        if part:
            parts[(group, part)][0] += 1
            parts[(group, part)][1] += total
        if group == "flops":
            unit, first = flop_unit(name)
            units[unit][0] += 1
            units[unit][1] += total
            units[unit][2].add(first)
            flop_internal += internal
    return faults, groups, parts, units, flop_internal


def build_rows(groups, parts, units):
    rows = []
    for key, label in GROUPS:
        count, total = groups.get(key, (0, 0.0))
        rows.append((label, "", count, total))
        if key == "flops":
            for unit, (unit_count, unit_total, firsts) in sorted(units.items(), key=lambda item: -item[1][1]):
                shown = unit if len(firsts) == 1 else f"{unit} ({len(firsts)} instances)"
                rows.append((label, shown, unit_count, unit_total))
        for _, group, part in REPAIR_NAMES:
            if part and group == key:
                part_count, part_total = parts.get((key, part), (0, 0.0))
                rows.append((label, part, part_count, part_total))
    rows.append(("Total", "", sum(count for count, _ in groups.values()), sum(total for _, total in groups.values())))
    return rows


def build_figures(groups, flop_internal, report):
    figures = report["figures"]
    table_total = sum(total for _, total in groups.values())
    macros = groups.get("sram", (0, 0.0))[1] + groups.get("partition", (0, 0.0))[1]
    clock = groups.get("clock", (0, 0.0))[1] + groups.get("gates", (0, 0.0))[1]
    flops = groups.get("flops", (0, 0.0))[1]
    share = f"{100 * flop_internal / flops:.1f}%" if flops else "no"
    return [
        ("Sum of the instance table", table_total * 1e3),
        ("Sign-off power_mw", figures["power_mw"]),
        ("power_mw less the table", figures["power_mw"] - table_total * 1e3),
        ("SRAMs and partitions in the table", macros * 1e3),
        ("Sign-off macro_power_mw", figures["macro_power_mw"]),
        ("macro_power_mw less SRAMs and partitions", figures["macro_power_mw"] - macros * 1e3),
        ("Clock tree and clock gates in the table", clock * 1e3),
        ("Sign-off clock_power_mw", figures["clock_power_mw"]),
        ("Flip-flops in the table", flops * 1e3),
        ("Sign-off sequential_power_mw", figures["sequential_power_mw"]),
        (f"Flip-flop internal power ({share} of flip-flops)", flop_internal * 1e3),
    ]


def simple_table(header, lines, text_columns):
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(
            cell.ljust(width) if column < text_columns else cell.rjust(width)
            for column, (cell, width) in enumerate(zip(cells, widths))
        ).rstrip()

    return [rule, format_line(header), rule, *(format_line(cells) for cells in lines), rule]


def write_rst(level, rows, figures, notes):
    table_total = rows[-1][3]
    lines = []
    for group, part, count, total in rows:
        share = f"{100 * total / table_total:.1f}" if table_total and group != "Total" else ""
        lines.append((group, part, f"{count:,}", f"{total * 1e3:.2f}", share))

    title = f"Power by cell kind, {level}"
    print(title)
    print("=" * len(title))
    print()
    print("\n".join(simple_table(("Group", "Part", "Cells", "mW", "% of table"), lines, 2)))
    print()
    figure_lines = [(label, f"{value:.2f}") for label, value in figures]
    print("\n".join(simple_table(("Figure", "mW"), figure_lines, 1)))
    if notes:
        print()
        print("Notes of the sign-off power check:")
        print()
        for note in notes:
            print(f"- {note}")


def write_csv(level, rows, figures):
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["level", "group", "part", "cells", "mw"])
    for group, part, count, total in rows:
        writer.writerow([level, group, part, count, f"{total * 1e3:.6f}"])
    for label, value in figures:
        writer.writerow([level, "Figures", label, "", f"{value:.6f}"])


def main():
    parser = argparse.ArgumentParser(description="Group a sign-off run's instance power by cell kind")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff-dir", type=Path, help="sign-off output folder of the level")
    parser.add_argument("--instances", type=Path, help="instance table, in place of --signoff-dir")
    parser.add_argument("--report", type=Path, help="report.json, in place of --signoff-dir")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final DEF of the same layout")
    parser.add_argument("--csv", action="store_true")
    args = parser.parse_args()

    if args.signoff_dir:
        if args.instances or args.report:
            parser.error("give --signoff-dir or --instances with --report, not both")
        instances_path = args.signoff_dir / "power" / "instances.tsv"
        report_path = args.signoff_dir / "report.json"
    elif args.instances and args.report:
        instances_path, report_path = args.instances, args.report
    else:
        parser.error("give --signoff-dir, or --instances and --report")

    try:
        # Read the sign-off reports
        progress(f"reading {report_path}")
        report = read_report(report_path, args.level)
        progress(f"reading {instances_path}")
        rows = read_instances(instances_path)
        progress(f"  {len(rows):,} instances")

        # Read the layout
        progress(f"checking {args.layout} against the run's inputs")
        check_digest(args.layout, report, report_path)
        progress(f"reading {args.layout}")
        components, clock_nets, on_clock = read_def(args.layout, args.level)
        progress(f"  {len(components):,} components, {len(clock_nets)} clock nets, "
                 f"{len(on_clock):,} cells on them")

        # Group the rows
        progress("grouping instances")
        faults, groups, parts, units, flop_internal = tally(rows, components, on_clock)
    except Fault as fault:
        print(f"ERROR: {fault}", file=sys.stderr)
        return 1
    if faults:
        for fault in faults[:20]:
            print(f"ERROR: {fault}", file=sys.stderr)
        if len(faults) > 20:
            print(f"ERROR: and {len(faults) - 20} more", file=sys.stderr)
        print(f"ERROR: {len(faults)} faults in matching or grouping the instances, so no table is printed",
              file=sys.stderr)
        return 1

    fill_power = groups.get("fill", (0, 0.0))[1]
    if fill_power:
        progress(f"warning: fill and tap cells draw {fill_power * 1e3:.6f} mW")

    table = build_rows(groups, parts, units)
    figures = build_figures(groups, flop_internal, report)
    if args.csv:
        write_csv(args.level, table, figures)
    else:
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
        write_rst(args.level, table, figures, notes)
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
