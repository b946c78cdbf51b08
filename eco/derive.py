#!/usr/bin/env python3
"""Cells that the patched RTL adds to release 1.1's netlist, written as a cell list for eco/apply.tcl.

Both netlists come from the flow's own synthesis script, but ABC maps a changed module differently, so signals are
matched by function, not by structure. Registers, clock gates, macros and ports keep their names in both
syntheses and take the same random values in both, and every net is simulated from them, 1,024 patterns at once.
A net of the patched netlist whose values some base net has is an existing signal, found in the routed database
through the cell that drives it. The patch is the set of gates that the new and changed register inputs need
beyond such signals. The sign-off's equivalence check proves the result.
"""

import argparse
import ast
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
SCAN_TWIN = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}

statement = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[hbd][0-9a-fA-Fx]+")
connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


# Liberty functions as Python expressions on integers, one bit a pattern
def read_functions(libs):
    functions = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        cell = pin = None
        with opener(lib, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    expression = found.group(1)
                    expression = re.sub(r"\)\s*\(", ") & (", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() in ("0", "1"):
                        expression = "MASK" if expression.strip() == "1" else "0"
                    functions.setdefault(cell, {})[pin] = (compile(expression, cell, "eval"), expression)
    return functions


class Netlist:
    def __init__(self, path, directions, functions):
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module ")) + 2:]
        body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;",
                                 body, re.M):
            name = net_name(match.group(4))
            if match.group(2) is None:
                bits = [name]
            else:
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{k}]" for k in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                self.ports[bit] = match.group(1)
                if match.group(1) == "input":
                    self.driver[bit] = ("port", bit)
        for match in statement.finditer(body):
            master, name = match.group(1), net_name(match.group(2))
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if master not in directions:
                sys.exit(f"derive: no LEF view of {master} ({name})")
            pins = {}
            for pin, value in connection.findall(match.group(3)):
                value = value.strip()
                if value.startswith("{"):
                    bits = [net_name(item) for item in token.findall(value)]
                    connected = {f"{pin}[{len(bits) - 1 - k}]": bit for k, bit in enumerate(bits)}
                else:
                    connected = {pin: net_name(value)} if value else {}
                for bit_pin, net in connected.items():
                    if re.fullmatch(r"\d+'[hbd][0-9a-fA-Fx]+", net):
                        sys.exit(f"derive: constant {net} on {name}/{bit_pin}; the flow's synthesis ties constants")
                    pins[bit_pin] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"derive: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"derive: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(name)
        self.directions = directions
        self.functions = functions
        self.values = {}

    # registers, clock gates and macros have no Liberty function and are leaves of the simulation
    def leaf(self, name):
        return self.cells[name][0] not in self.functions

    def inputs(self, name):
        master, pins = self.cells[name]
        return [pin for pin in pins if self.directions[master][pin] != "OUTPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [pin for pin in pins if self.directions[master][pin] == "OUTPUT"]

    def value(self, net, leaves):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"derive: net {current} has no driver")
            if source[0] == "port" or self.leaf(source[1]):
                self.values[current] = leaves(source)
                stack.pop()
                continue
            _, name, out_pin = source
            master, pins = self.cells[name]
            waiting = [pins[pin] for pin in self.inputs(name) if pins[pin] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {pin: self.values[pins[pin]] for pin in self.inputs(name)}
            scope["MASK"] = MASK
            self.values[current] = eval(self.functions[master][out_pin][0], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def smt_expression(node, scope):
    if isinstance(node, ast.Expression):
        return smt_expression(node.body, scope)
    if isinstance(node, ast.Name):
        return "true" if node.id == "MASK" else scope[node.id]
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_expression(node.operand, scope)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_expression(node.left, scope)} {smt_expression(node.right, scope)})"
    raise ValueError(f"unexpected Liberty expression {ast.dump(node)}")


def smt_cone(netlist, net, prefix, leaf_name, definitions, leaves):
    """Defines the cone of net in SMT-LIB and returns its name."""
    stack = [net]
    names = {}
    while stack:
        current = stack[-1]
        key = prefix + current
        if key in definitions:
            stack.pop()
            continue
        source = netlist.driver[current]
        if source[0] == "port" or netlist.leaf(source[1]):
            name = leaf_name(source)
            leaves.add(name)
            definitions[key] = (name, None)
            stack.pop()
            continue
        _, cell, out_pin = source
        master, pins = netlist.cells[cell]
        waiting = [pins[pin] for pin in netlist.inputs(cell) if prefix + pins[pin] not in definitions]
        if waiting:
            stack.extend(waiting)
            continue
        scope = {pin: definitions[prefix + pins[pin]][0] for pin in netlist.inputs(cell)}
        expression = ast.parse(netlist.functions[master][out_pin][1], mode="eval")
        name = f"n{len(definitions)}"
        definitions[key] = (name, smt_expression(expression, scope))
        stack.pop()
    return definitions[prefix + net][0]


def equivalent(base, base_net, patched, patched_net, seconds=120):
    """Proves with z3 that two nets compute the same function of registers and ports."""
    definitions = {}
    leaves = set()
    leaf_name = lambda source: "l_" + re.sub(r"[^A-Za-z0-9_]", "_", "/".join(source[1:]))
    left = smt_cone(base, base_net, "b ", leaf_name, definitions, leaves)
    right = smt_cone(patched, patched_net, "p ", leaf_name, definitions, leaves)
    lines = [f"(declare-const {name} Bool)" for name in sorted(leaves)]
    for name, expression in definitions.values():
        if expression is not None:
            lines.append(f"(define-fun {name} () Bool {expression})")
    lines += [f"(assert (xor {left} {right}))", "(check-sat)"]
    result = subprocess.run(["z3", f"-T:{seconds}", "-in"], input="\n".join(lines), capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        sys.exit(f"derive: z3 gave no answer for {patched_net} against {base_net}: {answer} {result.stderr.strip()}")
    return answer == "unsat"


def db_name(name):
    """An instance name as the database spells it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="release 1.1's synthesized netlist")
    parser.add_argument("patched", help="the patched RTL's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="cell list for eco/apply.tcl")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    base = Netlist(arguments.base, directions, functions)
    patched = Netlist(arguments.patched, directions, functions)

    if base.ports != patched.ports:
        sys.exit(f"derive: ports differ: {sorted(set(base.ports) ^ set(patched.ports))}")
    base_leaves = {name for name in base.cells if base.leaf(name)}
    patched_leaves = {name for name in patched.cells if patched.leaf(name)}
    if base_leaves - patched_leaves:
        sys.exit(f"derive: registers that the patched RTL no longer has: {sorted(base_leaves - patched_leaves)}")

    generator = random.Random(1)
    leaf_values = {}

    def leaves(source):
        key = source if source[0] == "port" else (source[1], source[2])
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(PATTERNS)
        return leaf_values[key]

    # Base signals by their values. The flow takes synthesis buffers out, so a buffer's input stands for it in
    # both netlists.
    known = {}
    for net in sorted(base.driver):
        value = base.value(net, leaves)
        source = base.driver[net]
        if source[0] == "cell" and base.cells[source[1]][0].startswith("BUF"):
            continue
        known.setdefault(value, []).append(net)

    def base_reference(net):
        source = base.driver[net]
        if source[0] == "port":
            return ["port", source[1]]
        return ["pin", db_name(source[1]), source[2]]

    def new_net(net):
        return ["net", "eco_net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")]

    # A net is an existing signal once z3 proves it equal to a base net with the same simulated values.
    patch = {}
    order = []
    proofs = 0

    def reference(net):
        nonlocal proofs
        for candidate in known.get(patched.value(net, leaves), [])[:4]:
            proofs += 1
            if equivalent(base, candidate, patched, net):
                return base_reference(candidate)
        source = patched.driver[net]
        if source[0] == "port" or patched.leaf(source[1]):
            return new_net(net)
        name = source[1]
        if patched.cells[name][0].startswith("BUF"):
            return reference(patched.cells[name][1]["A"])
        if name not in patch:
            patch[name] = None
            master, pins = patched.cells[name]
            cell = ["gate", "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_"), master]
            cell += [[pin, *reference(pins[pin])] for pin in patched.inputs(name)]
            cell += [[pin, *new_net(pins[pin])] for pin in patched.outputs(name)]
            order.append(cell)
        return new_net(net)

    # registers that the new ones reach; these are proved, the others compared by simulation
    new_registers = sorted(patched_leaves - base_leaves)
    reached = set()
    front = [patched.cells[name][1][pin] for name in new_registers for pin in patched.outputs(name)]
    seen = set(front)
    while front:
        net = front.pop()
        for name in patched.loads.get(net, []):
            if patched.leaf(name):
                reached.add(name)
                continue
            for pin in patched.outputs(name):
                out = patched.cells[name][1][pin]
                if out not in seen:
                    seen.add(out)
                    front.append(out)

    lines = []
    for name in sorted(patched_leaves):
        master, pins = patched.cells[name]
        if name in base.cells:
            base_pins = base.cells[name][1]
            for pin in patched.inputs(name):
                if patched.value(pins[pin], leaves) != base.value(base_pins[pin], leaves):
                    changed = True
                elif name in reached:
                    proofs += 1
                    changed = not equivalent(base, base_pins[pin], patched, pins[pin])
                else:
                    changed = False
                if changed:
                    lines.append(["connect", db_name(name), pin, *reference(pins[pin])])
            continue
        if master not in SCAN_TWIN:
            sys.exit(f"derive: new register {name} is a {master}, which has no scan twin here")
        cell = ["register", db_name(name), SCAN_TWIN[master]]
        cell += [[pin, *reference(pins[pin])] for pin in patched.inputs(name)]
        cell += [[pin, *new_net(pins[pin])] for pin in patched.outputs(name)]
        lines.append(cell)
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and patched.value(port, leaves) != base.value(port, leaves):
            sys.exit(f"derive: output {port} changes, which the ECO does not allow")
    registers = len(new_registers)

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        text = str(item)
        if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
            return text
        return "{" + text + "}"

    with open(arguments.out, "w") as out:
        out.write(f"# generated by eco/derive.py from {arguments.patched}: {registers} registers, "
                  f"{len(order)} gates\n")
        for line in order + lines:
            out.write(" ".join(tcl(part) for part in line) + "\n")
    print(f"derive: {registers} new registers, {len(order)} new gates, "
          f"{sum(1 for line in lines if line[0] == 'connect')} register pins reconnected, {proofs} proofs")


if __name__ == "__main__":
    main()
