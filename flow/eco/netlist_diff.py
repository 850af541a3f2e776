#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists."""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "L", "H", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|bct_complex)")
CELL_NAME = re.compile(r"^([A-Z0-9]+?)(x[0-9p]+)?_ASAP7_75t_(L|R|SL)$")


def function_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def read_functions(lib_dir):
    """Output functions of the kit's cells, from the SS Liberty files."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"!\s*", " ~", expression)
                    expression = expression.replace("*", "&").replace("+", "|")
                    functions[(function_of(cell), pin)] = expression
    return functions


def is_output(master, pin):
    if master == "bct_complex":
        return pin.endswith("_o")
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.instances = {}
        self.ports = {}
        self.assigns = {}
        self.read(path)
        self.index()

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxX]+)$", expression)
        if match:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3)
            value = int(digits, 2 if base == "b" else 16)
            return [("const", (value >> k) & 1) for k in reversed(range(width))]
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]$", expression)
        if match:
            return [("net", f"{match.group(1).lstrip(chr(92))}[{match.group(2)}]")]
        name = expression.lstrip("\\").strip()
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [("net", f"{name}[{k}]") for k in range(high, low + step, step)]
        return [("net", name)]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = text.split(";")
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement or statement.startswith("module") or statement == "endmodule":
                continue
            match = re.match(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if match:
                names = [name.strip().lstrip("\\") for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) != "wire":
                        self.ports[name] = match.group(1)
                continue
            match = re.match(r"^assign (.+?) = (.+)$", statement)
            if match:
                left, right = self.bits(match.group(1)), self.bits(match.group(2))
                for target, source in zip(left, right):
                    self.assigns[target[1]] = source
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                sys.exit(f"eco: unparsed netlist statement: {statement[:120]}")
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
                start = pin_match.end()
                depth, end = 1, start
                while depth:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                    end += 1
                expression = body[start:end - 1].strip()
                if not expression:
                    continue
                bits = self.bits(expression)
                pin = pin_match.group(1)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for k, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{k}]"] = bit
            self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, bit in pins.items():
                if bit[0] != "net":
                    continue
                base = pin.split("[")[0]
                if is_output(master, base):
                    self.driver[bit[1]] = (name, pin)
                else:
                    self.loads.setdefault(bit[1], []).append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits(name):
                    self.driver[bit[1]] = ("port", bit[1])

    def resolve(self, bit):
        seen = 0
        while bit[0] == "net" and bit[1] in self.assigns and seen < 100:
            bit = self.assigns[bit[1]]
            seen += 1
        return bit


def evaluate(netlist, bit, memo, boundary, constant, gate):
    """Value of a net from the values of its cone's cells, register outputs,
    ports and macro outputs, as the three functions give them."""
    bit = netlist.resolve(bit)
    if bit[0] == "const":
        return constant(bit[1])
    stack = [bit[1]]
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            memo[net] = constant(0)
            stack.pop()
            continue
        inst, pin = driver
        if inst == "port" or SEQUENTIAL.match(netlist.instances[inst][0]):
            memo[net] = boundary(f"port:{pin}" if inst == "port" else f"seq:{inst}/{pin}")
            stack.pop()
            continue
        master, pins = netlist.instances[inst]
        inputs = {}
        pending = False
        for input_pin, source in pins.items():
            if is_output(master, input_pin.split("[")[0]):
                continue
            source = netlist.resolve(source)
            if source[0] == "const":
                inputs[input_pin] = constant(source[1])
            elif source[1] in memo:
                inputs[input_pin] = memo[source[1]]
            else:
                stack.append(source[1])
                pending = True
        if pending:
            continue
        memo[net] = gate(master, pin, inputs)
        stack.pop()
    return memo[bit[1]]


class Simulation:
    """Random patterns on every register output, port and macro output."""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}

    def source(self, name):
        return random.Random(f"{self.seed}:{name}").getrandbits(self.width)

    def gate(self, master, pin, inputs):
        expression = self.functions.get((function_of(master), pin))
        if expression is None:
            sys.exit(f"eco: no function for {master}/{pin}")
        return eval(expression, {}, inputs) & self.mask

    def value(self, bit):
        return evaluate(self.netlist, bit, self.values, self.source,
                        lambda value: self.mask if value else 0, self.gate)


def smt_of(expression, inputs):
    """The SMT-LIB form of a cell function, with Python's precedence."""
    tokens = re.findall(r"[A-Za-z_]\w*|[~&|^()]", expression)
    position = 0

    def parse(level):
        nonlocal position
        operators = ["|", "^", "&"]
        if level == len(operators):
            token = tokens[position]
            position += 1
            if token == "~":
                return f"(not {parse(level)})"
            if token == "(":
                inner = parse(0)
                position += 1
                return inner
            return inputs[token]
        left = parse(level + 1)
        while position < len(tokens) and tokens[position] == operators[level]:
            position += 1
            right = parse(level + 1)
            name = {"|": "or", "^": "xor", "&": "and"}[operators[level]]
            left = f"({name} {left} {right})"
        return left

    result = parse(0)
    if position != len(tokens):
        sys.exit(f"eco: unparsed function {expression}")
    return result


def boundary_name(text):
    return "b_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):x}_", text)


def smt_cone(netlist, functions, bit, prefix, lines, declared, memo):
    """Define a net's function over register outputs, ports and macro outputs."""
    def boundary(text):
        name = boundary_name(text)
        if name not in declared:
            declared.add(name)
            lines.append(f"(declare-const {name} Bool)")
        return name

    def gate(master, pin, inputs):
        name = f"{prefix}{len(lines)}"
        lines.append(f"(define-fun {name} () Bool {smt_of(functions[(function_of(master), pin)], inputs)})")
        return name

    return evaluate(netlist, bit, memo, boundary, lambda value: "true" if value else "false", gate)


def proved_equal(base, patched, functions, base_net, patched_bit, work):
    """Prove two nets equal with the SMT solver; no answer counts as unequal."""
    lines, declared = [], set()
    left = smt_cone(base, functions, ("net", base_net), "g", lines, declared, {})
    right = smt_cone(patched, functions, patched_bit, "n", lines, declared, {})
    lines += [f"(assert (not (= {left} {right})))", "(check-sat)"]
    path = os.path.join(work, "match.smt2")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-T:60", "-smt2", path], capture_output=True, text=True)
    return result.stdout.strip() == "unsat"


def split_top(text):
    parts, depth, start = [], 0, 0
    for k, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:k])
            start = k + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_layout_cells(def_path):
    cells = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    return cells


def endpoints(netlist):
    """Every register, clock gate and macro input, and every output port."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, bit in pins.items():
            if not is_output(master, pin.split("[")[0]):
                result[(name, pin)] = bit
    for name, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.bits(name):
                result[("port", bit[1])] = bit
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("points")
    parser.add_argument("layout_def")
    parser.add_argument("out")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    print("eco: reading the netlists", flush=True)
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    layout = read_layout_cells(args.layout_def)
    print(f"eco: base {len(base.instances)} cells, patched {len(patched.instances)}, layout {len(layout)}", flush=True)

    # Take the points that the equivalence check found to differ
    changed = []
    for line in open(args.points):
        point = line.strip()
        if not point:
            continue
        name, _, kind = point.rpartition(":")
        if kind != "data" or name not in patched.instances:
            sys.exit(f"eco: point {point} is no register input of the patched netlist")
        changed.append((name, "D"))
    if not changed:
        sys.exit("eco: no point differs")
    patched_ends = endpoints(patched)
    print(f"eco: {len(changed)} register inputs differ", flush=True)

    # Simulate both netlists on the same random patterns, so that a net of
    # the patched netlist can stand on any base net that computes the same
    # function. A match on random patterns is a guess: the equivalence check
    # of the patched layout against the patched netlist proves the result.
    functions = read_functions(args.lib_dir)
    base_sim = Simulation(base, functions, 4096, 1)
    patched_sim = Simulation(patched, functions, 4096, 1)

    # Map each base net's value to the layout pins that still drive it
    known = {}
    for net, (inst, pin) in sorted(base.driver.items()):
        signature = base_sim.value(("net", net))
        if inst == "port":
            known.setdefault(signature, []).append(({"port": pin}, net))
            continue
        master = base.instances[inst][0]
        layout_master = layout.get(inst)
        if layout_master is None:
            continue
        if function_of(layout_master) != function_of(master) and not SEQUENTIAL.match(master):
            continue
        known.setdefault(signature, []).append(({"driver": [inst, pin]}, net))

    # Copy the cone of each changed endpoint down to nets that the layout has.
    # A net stands on a base net only where the solver proves them equal.
    cells = {}
    nets = {}
    matched = {}
    rejected = []
    work = tempfile.mkdtemp(prefix="eco_match_")

    def reference(bit):
        bit = patched.resolve(bit)
        if bit[0] == "const":
            return {"const": bit[1]}
        signature = patched_sim.value(bit)
        if bit[1] in matched:
            return matched[bit[1]]
        for candidate, base_net in known.get(signature, [])[:8]:
            if proved_equal(base, patched, functions, base_net, bit, work):
                matched[bit[1]] = candidate
                return candidate
            rejected.append(bit[1])
        driver = patched.driver.get(bit[1])
        if driver is None or driver[0] == "port" or SEQUENTIAL.match(patched.instances[driver[0]][0]):
            sys.exit(f"eco: no layout pin drives {bit[1]} ({driver})")
        net = bit[1]
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
            inst, pin = patched.driver[net]
            master, pins = patched.instances[inst]
            cell = f"eco_{inst.strip('_')}"
            cells[cell] = {"master": master, "output": [pin, nets[net]], "inputs": {}}
            for input_pin, source in sorted(pins.items()):
                if not is_output(master, input_pin.split("[")[0]):
                    cells[cell]["inputs"][input_pin] = reference(source)
        return {"new": nets[net]}

    connections = []
    for inst, pin in changed:
        if inst == "port":
            sys.exit(f"eco: output port {pin} changed; the patch handles registers and macros only")
        connections.append({"inst": inst, "pin": pin, "net": reference(patched_ends[(inst, pin)])})

    print(f"eco: {len(matched)} nets proved equal to base nets, {len(rejected)} matches on patterns refuted", flush=True)
    print(f"eco: {len(cells)} cells to add, {len(connections)} endpoint pins to reconnect", flush=True)
    for name, cell in cells.items():
        print(f"eco: add {name} {cell['master']}")
    # Write the patch for the layout session
    def tcl_reference(reference):
        kind, value = next(iter(reference.items()))
        if kind == "driver":
            return "{driver {%s} %s}" % (value[0], value[1])
        return "{%s {%s} {}}" % (kind, value)

    with open(args.out, "w") as out:
        out.write("# Functional ECO patch, written by flow/eco/netlist_diff.py\n")
        out.write("set eco_points {\n")
        for inst, pin in changed:
            out.write("    {{%s} %s}\n" % (inst, pin))
        out.write("}\nset eco_cells {\n")
        for name, cell in cells.items():
            inputs = " ".join("{%s %s}" % (pin, tcl_reference(ref)) for pin, ref in sorted(cell["inputs"].items()))
            out.write("    {%s %s %s %s {%s}}\n" % (name, cell["master"], cell["output"][0], cell["output"][1], inputs))
        out.write("}\nset eco_connections {\n")
        for connection in connections:
            out.write("    {{%s} %s %s}\n" % (connection["inst"], connection["pin"], tcl_reference(connection["net"])))
        out.write("}\n")


if __name__ == "__main__":
    main()
