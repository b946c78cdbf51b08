#!/usr/bin/env python3
"""Holds a Liberty timing model of the block to the block's own timing of the same ports.

Run as: python3 scripts/views/compare_models.py MODEL.lib FIGURES.txt, where FIGURES.txt comes from
scripts/views/compare_models.tcl in the same mode and at the same corner.
"""

import bisect
import re
import sys
from pathlib import Path

# A setup or hold value in the model is the timer's own sum of data delay, clock latency and check margin on the
# paths the block session times, written to 0.00001 ps, so anything beyond rounding means the model was made from
# another database, mode, corner or parasitics.
CHECK_TOLERANCE = 0.05  # ps
# A clock-to-output value is the model's load table read at the pin's own capacitance plus the port's load, as the
# timer reads it in the SoC. The table adds that load to the driver as a lumped capacitance, so it leaves out the
# load's delay through the block's own wire to the pin, which reaches 1.7 ps on an unbuffered scan output and 0.5 ps
# on a buffered pixel output at 3 fF. A share of the delay is allowed for that, on top of rounding.
OUTPUT_TOLERANCE = 0.5  # ps
OUTPUT_SHARE = 0.01

GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
KINDS = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.groups = {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise SystemExit(f"compare_models: {path}:{number}: unbalanced brace")
            stack.pop()
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match[1], unquote(match[2]))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line) or COMPLEX.match(line)
        if not match:
            raise SystemExit(f"compare_models: {path}:{number}: unparsed line: {line}")
        stack[-1].attributes[match[1]] = match[2]
    if len(stack) != 1:
        raise SystemExit(f"compare_models: {path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in unquote(text).replace('"', "").split(",")]


def model_pins(library):
    cells = [cell for group in library.children("library") for cell in group.children("cell") if cell.name == "gce"]
    if len(cells) != 1:
        raise SystemExit(f"compare_models: {len(cells)} cells named gce in the model")
    pins = {}
    for group in cells[0].groups:
        for pin in [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []:
            pins[pin.name] = pin
    return pins


def lookup(table, load):
    """The table's value at the load, read linearly between its two nearest points as the timer does."""
    axis, values = numbers(table.attributes["index_1"]), numbers(table.attributes["values"])
    if len(axis) != len(values) or len(axis) < 2:
        raise ValueError("table and axis lengths differ")
    index = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def model_value(pins, kind, port, clock, edge, load):
    """The model's figure for one arc, or a reason why it can't be read."""
    if port not in pins:
        return None, "no such pin"
    timings = [timing for timing in pins[port].children("timing")
               if unquote(timing.attributes.get("related_pin", "")) == clock
               and timing.attributes.get("timing_type") == KINDS[kind]]
    if len(timings) != 1:
        return None, f"{len(timings)} {KINDS[kind]} arcs from {clock}"
    if kind == "clock_to_output":
        tables = timings[0].children(f"cell_{edge}")
        if len(tables) != 1:
            return None, f"no cell_{edge} table"
        capacitance = float(pins[port].attributes.get("capacitance", "nan"))
        try:
            return lookup(tables[0], capacitance + load), f"at {capacitance + load:.3f} fF"
        except (KeyError, ValueError) as error:
            return None, f"cell_{edge} table unreadable ({error})"
    tables = timings[0].children(f"{edge}_constraint")
    if len(tables) != 1 or "values" not in tables[0].attributes:
        return None, f"no {edge}_constraint"
    values = numbers(tables[0].attributes["values"])
    if len(values) != 1:
        return None, f"{edge}_constraint is no scalar"
    return values[0], ""


def read_figures(path):
    lines = Path(path).read_text().splitlines()
    ending = [line for line in lines if line.startswith("# end, ")]
    arcs = [line for line in lines if not line.startswith("#")]
    if len(ending) != 1 or ending[0] != f"# end, {len(arcs)} arcs":
        raise SystemExit(f"compare_models: {path} is incomplete")
    figures = []
    for line in arcs:
        words = line.split()
        if len(words) != 7 or words[0] not in KINDS or words[3] not in ("rise", "fall"):
            raise SystemExit(f"compare_models: {path}: unparsed line: {line}")
        kind, port, clock, edge, block, derated, load = words
        load = 0.0 if load == "-" else float(load)
        figures.append((kind, port, clock, edge, float(block), float(derated), load))
    if not figures:
        raise SystemExit(f"compare_models: {path} holds no arcs")
    return lines[0], figures


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_models.py MODEL.lib FIGURES.txt")
    model, figures_path = sys.argv[1], sys.argv[2]
    header, figures = read_figures(figures_path)
    pins = model_pins(parse_liberty(model))

    print(f"model {model}")
    print(header.lstrip("# "))
    print(f"{'arc':<56} {'model':>9} {'block':>9} {'diff':>7} {'limit':>6}  {'derated':>9} {'ocv':>7}")
    failures = 0
    for kind, port, clock, edge, block, derated, load in figures:
        name = f"{kind} {port} {edge} ({clock})"
        value, note = model_value(pins, kind, port, clock, edge, load)
        if value is None:
            failures += 1
            print(f"FAIL  {name}: not found in the model, {note}")
            continue
        limit = CHECK_TOLERANCE if kind != "clock_to_output" else OUTPUT_TOLERANCE + OUTPUT_SHARE * abs(block)
        difference = value - block
        passed = abs(difference) <= limit
        failures += not passed
        print(f"{'pass' if passed else 'FAIL'}  {name:<50} {value:9.3f} {block:9.3f} {difference:7.3f} {limit:6.2f}  "
              f"{derated:9.3f} {derated - value:7.2f}  {note}")
    verdict = "PASS" if not failures else f"FAIL ({failures} of {len(figures)} arcs)"
    print(f"compare models: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
