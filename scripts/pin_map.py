#!/usr/bin/env python3
"""Integration tables of the cluster top"""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path


class Fault(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"missing input {path}")
    return path.read_text()


def table(header, rows):
    """A simple reStructuredText table."""
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# DEF

def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Fault("the DEF gives no units")
    return int(match.group(1))


def def_die(text, dbu):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Fault("the DEF gives no rectangular die area")
    return [int(value) / dbu for value in match.groups()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise Fault(f"the DEF has no {name} section")
    return match.group(1)


def orient(box, orientation):
    left, bottom, right, top = box
    turned = {
        "N": (left, bottom, right, top), "S": (-right, -top, -left, -bottom),
        "W": (-top, left, -bottom, right), "E": (bottom, -right, top, -left),
        "FN": (-right, bottom, -left, top), "FS": (left, -top, right, -bottom),
        "FW": (bottom, left, top, right), "FE": (-top, -right, -bottom, -left),
    }
    return turned[orientation]


def def_pins(text, dbu):
    """Signal pins: name, direction, layer and box in um."""
    pins = {}
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and place):
            raise Fault(f"pin {name} is not placed on a layer in the DEF")
        x, y = int(place.group(1)), int(place.group(2))
        left, bottom, right, top = orient([int(value) for value in layer.groups()[1:]], place.group(3))
        pins[name] = {"direction": direction.group(1).lower(), "layer": layer.group(1),
                      "box": [(x + left) / dbu, (y + bottom) / dbu, (x + right) / dbu, (y + top) / dbu]}
    if not pins:
        raise Fault("the DEF has no signal pins")
    return pins


def def_stripes(text, dbu):
    """Stripes of each supply net by net and layer: widths, directions and centres in um."""
    stripes = {}
    for entry in re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            vertical = x1 == x2
            centre = int(x1 if vertical else y1) / dbu
            found = stripes.setdefault((net, layer), {"width": set(), "vertical": set(), "centres": set()})
            found["width"].add(int(width) / dbu)
            found["vertical"].add(vertical)
            found["centres"].add(round(centre, 4))
    return stripes


# LEF

def lef_facts(text):
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise Fault("the LEF gives no macro size")
    symmetry = re.search(r"^\s*SYMMETRY (.*) ;", text, re.M)
    macro_class = re.search(r"^\s*CLASS (\S+) ;", text, re.M)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        raise Fault("the LEF has no obstruction")
    width, height = float(size.group(1)), float(size.group(2))
    covered = []
    for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT .*\n)+)", obstruction.group(1)):
        boxes = [[float(value) for value in box] for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)
        if re.fullmatch(r"M\d+", layer):
            covered.append((layer, whole))
    supplies = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
    return {"size": (width, height), "class": macro_class.group(1) if macro_class else "none",
            "symmetry": symmetry.group(1) if symmetry else None, "obstruction": covered, "supplies": supplies}


# Liberty

def liberty_clock(text, pin, transitions):
    """Least and greatest clock tree path of a pin at each input transition, and its minimum period."""
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\) \{[^}]*?index_1\(\"([^\"]*)\"\)", text, re.S)}
    start = re.search(rf"pin\(\"?{re.escape(pin)}\"?\) \{{", text)
    if not start:
        raise Fault(f"the Liberty view has no pin {pin}")
    body = text[start.end():text.index("\n    pin(", start.end()) if "\n    pin(" in text[start.end():] else len(text)]
    found = {}
    for group in re.split(r"timing\(\) \{", body)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind:
            continue
        if kind.group(1) == "minimum_period":
            found["minimum_period"] = float(re.search(r"values\(\"([^\"]*)\"\)", group).group(1))
        elif kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            rise = re.search(r"cell_rise\((\w+)\) \{\s*values\(\"([^\"]*)\"\)", group)
            index = templates[rise.group(1)]
            values = [float(value) for value in rise.group(2).split(",")]
            found[kind.group(1)] = [interpolate(index, values, transition) for transition in transitions]
    for key in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
        if key not in found:
            raise Fault(f"the Liberty view gives no {key} for {pin}")
    return found


def interpolate(index, values, at):
    place = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
    share = (at - index[place]) / (index[place + 1] - index[place])
    return values[place] + share * (values[place + 1] - values[place])


# Tables

def pin_groups(pins, die):
    left, bottom, right, top = die
    groups = collections.OrderedDict()
    for name, pin in pins.items():
        box = pin["box"]
        gaps = {"west": box[0] - left, "east": right - box[2], "south": box[1] - bottom, "north": top - box[3]}
        side = min(gaps, key=gaps.get)
        along = (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
        base, bit = split_bus(name)
        groups.setdefault(base, []).append({"bit": bit, "side": side, "along": along, **pin,
                                            "size": (box[2] - box[0], box[3] - box[1]), "inset": gaps[side]})
    return groups


def pin_rows(groups):
    sides = {}
    for base, members in groups.items():
        members.sort(key=lambda member: -1 if member["bit"] is None else member["bit"])
        for key in ("side", "layer", "direction"):
            if len({member[key] for member in members}) != 1:
                raise Fault(f"the pins of {base} differ in {key}")
        sides.setdefault(members[0]["side"], []).append(base)
    rows = []
    order = {"south": "from the southwest corner eastwards", "north": "from the northwest corner eastwards",
             "west": "from the southwest corner northwards", "east": "from the southeast corner northwards"}
    for side in ("south", "north", "west", "east"):
        bases = sorted(sides.get(side, []), key=lambda base: min(member["along"] for member in groups[base]))
        count = 0
        for base in bases:
            members = groups[base]
            places = [member["along"] for member in members]
            steps = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
            if steps and min(steps) < 0:
                sense = "bit 0 last"
            elif steps:
                sense = "bit 0 first"
            else:
                sense = ""
            bits = members[0]["bit"] is not None
            label = f"``{base}[{members[-1]['bit']}:{members[0]['bit']}]``" if bits else f"``{base}``"
            pitch = "" if not steps else f"{abs(steps[0]):.3f}" if len(steps) == 1 else f"{min(map(abs, steps)):.3f} to {max(map(abs, steps)):.3f}"
            numbers = f"{count + 1}" if len(members) == 1 else f"{count + 1} to {count + len(members)}"
            count += len(members)
            rows.append((side, numbers, label, members[0]["direction"], members[0]["layer"],
                         f"{min(places):.3f}" if len(places) == 1 else f"{min(places):.3f} to {max(places):.3f}",
                         pitch, sense))
    return rows, order


def stripe_rows(stripes, die, layers):
    rows = []
    for (net, layer), found in sorted(stripes.items(), key=lambda item: (item[0][1], item[0][0])):
        if layer not in layers:
            continue
        if len(found["width"]) != 1 or len(found["vertical"]) != 1:
            raise Fault(f"the {layer} stripes of {net} differ in width or direction")
        vertical = found["vertical"].pop()
        centres = sorted(found["centres"])
        steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 0
        origin = die[0] if vertical else die[1]
        rows.append((layer, net, "vertical" if vertical else "horizontal", f"{found['width'].pop():.3f}",
                     f"{pitch:.3f}", f"{centres[0] - origin:.3f}", len(centres),
                     "" if len(steps) <= 1 else f"{sum(steps.values()) - steps.most_common(1)[0][1]} gaps differ"))
    missing = [layer for layer in layers if layer not in {key[1] for key in stripes}]
    if missing:
        raise Fault(f"the DEF has no supply stripes on {', '.join(missing)}")
    return rows


def settings_value(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        raise Fault(f"the settings give no {name}")
    return float(match.group(1))


def bump_rows(die, pitch, pad):
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = int(width / pitch), int(height / pitch)
    first_x = (die[0] + die[2] - (columns - 1) * pitch) / 2
    first_y = (die[1] + die[3] - (rows - 1) * pitch) / 2
    return [("Array", f"{columns} columns by {rows} rows"), ("Pitch, both directions", f"{pitch:.1f} um"),
            ("First bump centre (southwest)", f"({first_x:.3f}, {first_y:.3f}) um"),
            ("Pad", f"{pad:.1f} um square on M9"),
            ("Nets", "VDD where column + row is even, VSS where it is odd")]


def port_rows(path, bases, clock, prefix=""):
    windows = collections.defaultdict(lambda: collections.defaultdict(list))
    for line in read(path).splitlines():
        port, corner, kind, times = line.split("\t")
        if port == clock or not port.startswith(prefix):
            continue
        match = re.search(r"\) r (-?[\d.]+):(-?[\d.]+)", times)
        if not match:
            continue
        windows[split_bus(port)[0]][corner].append((float(match.group(1)), float(match.group(2)), kind))
    rows = []
    for base in bases:
        if base not in windows:
            continue
        cells = []
        for corner in ("SS", "FF"):
            found = windows[base].get(corner)
            if not found:
                raise Fault(f"the port times give no {corner} figure for {base}")
            early, late = min(item[0] for item in found), max(item[1] for item in found)
            cells.append(f"{early:.1f} to {late:.1f}")
        rows.append((f"``{base}``", windows[base]["SS"][0][2], *cells))
    return rows


def chain_rows(path):
    chains = collections.OrderedDict()
    lines = read(path).splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance", "stored"]:
        raise Fault(f"{path} does not start with its column names")
    for line in lines[1:]:
        chain, position, instance, stored = line.split()
        chains.setdefault(int(chain), []).append((instance.replace("\\", ""), stored))
    rows = []
    for chain, members in chains.items():
        inside = [index for index, (instance, _) in enumerate(members) if "/" in instance]
        if not inside or inside != list(range(inside[0], inside[-1] + 1)):
            raise Fault(f"chain {chain} does not pass through one partition in one piece")
        partitions = {members[index][0].split("/")[0] for index in inside}
        if len(partitions) != 1:
            raise Fault(f"chain {chain} passes through {len(partitions)} partitions")
        ahead = [instance for instance, _ in members[:inside[0]]]
        rows.append((chain, len(members), ", ".join(f"``{name}``" for name in ahead) or "none",
                     f"``{partitions.pop()}``", len(inside), len(members) - inside[-1] - 1))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the integration tables of the top from its built views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--ports", nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="port times of the hand-off constraints of each mode")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--supply-layers", default="M8 M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print(f"pin_map: reading {args.def_file}")
        text = read(args.def_file)
        dbu = def_units(text)
        die = def_die(text, dbu)
        groups = pin_groups(def_pins(text, dbu), die)
        rows, order = pin_rows(groups)
        stripes = stripe_rows(def_stripes(text, dbu), die, args.supply_layers.split())
        print(f"pin_map: {sum(len(members) for members in groups.values())} pins in {len(groups)} groups, "
              f"{len(stripes)} supply stripe sets")

        print(f"pin_map: reading {args.lef}")
        abstract = lef_facts(read(args.lef))
        settings = read(args.settings)
        bumps = bump_rows(die, settings_value(settings, "bump_pitch"), settings_value(settings, "bump_pad"))

        transitions = (20.0, 40.0)
        clocks = []
        for corner, path in zip(("SS", "FF"), args.liberty):
            print(f"pin_map: reading {path}")
            found = liberty_clock(read(path), "clk_i", transitions)
            for place, transition in enumerate(transitions):
                clocks.append((corner, f"{transition:.0f}", f"{found['min_clock_tree_path'][place]:.1f}",
                               f"{found['max_clock_tree_path'][place]:.1f}", f"{found['minimum_period']:.1f}"))
        bases = sorted(groups, key=lambda base: (["south", "north", "west", "east"].index(groups[base][0]["side"]),
                                                 min(member["along"] for member in groups[base])))
        windows = port_rows(args.ports[0], bases, "clk_i")
        scan_windows = port_rows(args.ports[1], bases, "clk_i", "scan_")
        chains = chain_rows(args.chains)
    except Fault as fault:
        print(f"pin_map: FAIL {fault}")
        return 1

    # Write the tables between markers, so that the guide includes each part where it belongs
    shapes = sorted({(f"{member['size'][0]:.3f} by {member['size'][1]:.3f} um", member["layer"])
                     for members in groups.values() for member in members})
    inset = max(member["inset"] for members in groups.values() for member in members)
    edge = "at the die edge" if inset < 0.001 else f"within {inset:.3f} um of the die edge"
    sources = [args.def_file, args.lef, *args.liberty, *args.ports, args.chains, args.settings]
    out = [".. Generated by scripts/pin_map.py from", *[f"   {path}" for path in sources],
           "   Do not edit. Run make handoff-tables once the views are built.", ""]

    out += [".. begin pins", ""]
    out += table(("Edge", "Pins", "Group", "Direction", "Layer", "Centre along the edge, um", "Pitch, um", "Bit order"), rows)
    out += ["", "Positions count from the die's southwest corner. Each pin is a "
            + " or ".join(f"{size} shape on {layer}" for size, layer in shapes) + f" {edge}. The pins of each edge "
            "are numbered " + ", ".join(f"on the {side} edge {text}" for side, text in order.items()
                                        if any(row[0] == side for row in rows)) + ".",
            "", ".. end pins", ""]

    out += [".. begin supply", ""]
    out += table(("Layer", "Net", "Direction", "Width, um", "Pitch, um", "First centre, um", "Straps", "Note"), stripes)
    out += ["", "The first centre counts from the die's west edge for vertical straps and from its south edge for "
            "horizontal ones.", ""]
    out += table(("Bump array", "Value"), bumps)
    out += ["", ".. end supply", ""]

    obstruction = [layer for layer, whole in abstract["obstruction"] if whole]
    partial = [layer for layer, whole in abstract["obstruction"] if not whole]
    out += [".. begin abstract", ""]
    out += table(("Abstract", "Value"), [
        ("Size", f"{abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um"),
        ("Class", abstract["class"]),
        ("Symmetry", abstract["symmetry"] or "none given, so only R0"),
        ("Blocked over the whole outline", " ".join(obstruction) or "none"),
        ("Blocked in part", " ".join(partial) or "none"),
        *[(f"Supply pin ``{name}``", " ".join(layers)) for name, layers in sorted(abstract["supplies"].items())],
    ])
    out += ["", ".. end abstract", ""]

    out += [".. begin clock", ""]
    out += table(("Corner", "Transition at clk_i, ps", "Least clock tree path, ps", "Greatest clock tree path, ps",
                  "Minimum period, ps"), clocks)
    out += ["", ".. end clock", ""]

    out += [".. begin windows", ""]
    out += table(("Ports", "Direction", "Switch at SS, ps after the edge", "Switch at FF, ps after the edge"), windows)
    out += ["", ".. end windows", ""]

    out += [".. begin scan windows", ""]
    out += table(("Ports", "Direction", "Switch at SS, ps after the edge", "Switch at FF, ps after the edge"), scan_windows)
    out += ["", ".. end scan windows", ""]

    out += [".. begin chains", ""]
    out += table(("Chain", "Flops", "Ahead of the partition", "Partition", "Partition flops", "Top flops after it"), chains)
    out += ["", ".. end chains", ""]

    Path(args.out).write_text("\n".join(out))
    print(f"pin_map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
