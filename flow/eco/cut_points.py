#!/usr/bin/env python3
"""Cut the data inputs of listed registers in a flat top netlist.

Usage: cut_points.py NETLIST_IN NETLIST_OUT POINTS

POINTS holds one compare point a line, as the equivalence run names them:
REGISTER:data. Each listed register's D pin is taken off its net and joined
to a new top input, eco_cut_0, eco_cut_1 and so on, in the order of the
list. Cutting both netlists of a comparison at the same points, with the
same inputs, leaves those points equal by construction, so that a pass of
the cut pair proves every other compare point equal.

Exits 1, writing nothing, on a point that is not a register's data input,
a register that the netlist lacks or holds twice, or a register with no D
pin.
"""

import re
import sys


def instance_pattern(name):
    """A register instance's header line, by its escaped or plain name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        spelled = re.escape(name) + r"\s*\("
    else:
        spelled = re.escape("\\" + name) + r"\s+\("
    return re.compile(r"^\s*\S+\s+" + spelled)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target, points_file = sys.argv[1:]
    with open(points_file) as handle:
        points = [line.strip() for line in handle if line.strip()]
    if not points:
        sys.exit("cut points: no point listed")
    with open(source) as handle:
        lines = handle.read().split("\n")

    registers = []
    for point in points:
        if not point.endswith(":data"):
            sys.exit(f"cut points: {point} is not a register's data input")
        registers.append(point[: -len(":data")])

    for index, register in enumerate(registers):
        pattern = instance_pattern(register)
        starts = [number for number, line in enumerate(lines) if pattern.match(line)]
        if len(starts) != 1:
            sys.exit(f"cut points: register {register} found {len(starts)} times in {source}")
        number = starts[0]
        done = False
        while number < len(lines):
            line = lines[number]
            changed = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D(eco_cut_{index})", line, count=1)
            if changed != line:
                lines[number] = changed
                done = True
                break
            if line.rstrip().endswith(");"):
                break
            number += 1
        if not done:
            sys.exit(f"cut points: register {register} has no D pin")

    # Add the new inputs to the first module's ports and declarations
    header = next((number for number, line in enumerate(lines) if line.startswith("module ")), None)
    if header is None:
        sys.exit(f"cut points: no module in {source}")
    end = header
    while not lines[end].rstrip().endswith(");"):
        end += 1
    cuts = [f"eco_cut_{index}" for index in range(len(registers))]
    lines[end] = lines[end].rstrip()[:-2] + ", " + ", ".join(cuts) + ");"
    lines[end + 1 : end + 1] = [f"  input {cut};" for cut in cuts]

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cut points: {len(registers)} register inputs cut in {target}")


if __name__ == "__main__":
    main()
