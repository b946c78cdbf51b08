#!/usr/bin/env python3
"""Sets the port arcs of two releases' timing models side by side, for each mode and corner.

Run as: python3 scripts/views/compare_releases.py BEFORE_VIEWS AFTER_VIEWS [--labels r13 r14]
"""

import argparse
import re
import sys
from pathlib import Path

from compare_models import model_pins, numbers, parse_liberty, unquote

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]

# timing_type, the tables read for rise and fall, and the name printed
ARCS = {
    "max_clock_tree_path": ("cell", "clock tree, latest"),
    "min_clock_tree_path": ("cell", "clock tree, earliest"),
    "setup_rising": ("constraint", "setup"),
    "hold_rising": ("constraint", "hold"),
    "rising_edge": ("cell", "clock to output"),
}
ORDER = list(ARCS)


def first_value(table, where):
    """A scalar table's value, or a load table's value at its first (smallest) load."""
    if "values" not in table.attributes:
        raise SystemExit(f"compare_releases: {where}: table without values")
    values = numbers(table.attributes["values"])
    if "index_1" in table.attributes and len(numbers(table.attributes["index_1"])) != len(values):
        raise SystemExit(f"compare_releases: {where}: {table.kind} is not a one-dimensional table")
    index = numbers(table.attributes["index_1"])[0] if "index_1" in table.attributes else None
    return values[0], index


def read_arcs(path):
    """Every port of the model, and {(port, clock, arc, edge): (value, first load or None)}."""
    if not path.is_file():
        raise SystemExit(f"compare_releases: {path} is missing")
    root = parse_liberty(path)
    units = [unquote(library.attributes.get("time_unit", "")) for library in root.children("library")]
    if units != ["1ps"]:
        raise SystemExit(f"compare_releases: {path}: time unit {units}, expected one library in 1ps")

    pins = model_pins(root)
    arcs = {}
    for port, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ARCS:
                raise SystemExit(f"compare_releases: {path}: {port} has an arc of type {kind}")
            clock = unquote(timing.attributes.get("related_pin", port)) or port
            table_kind = ARCS[kind][0]
            for edge in ("rise", "fall"):
                name = f"cell_{edge}" if table_kind == "cell" else f"{edge}_constraint"
                tables = timing.children(name)
                if len(tables) != 1:
                    raise SystemExit(f"compare_releases: {path}: {port} {kind} from {clock} has {len(tables)} {name}")
                key = (port, clock, kind, edge)
                if key in arcs:
                    raise SystemExit(f"compare_releases: {path}: {port} has two {kind} arcs from {clock}")
                arcs[key] = first_value(tables[0], f"{path}: {port} {kind} {name}")
    return set(pins), arcs


def sort_key(key):
    port, clock, kind, edge = key
    name, bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", port).groups()
    return ORDER.index(kind), name, int(bit or -1), clock, edge != "rise"


def compare(mode, corner, before_path, after_path, labels):
    before_ports, before = read_arcs(before_path)
    after_ports, after = read_arcs(after_path)
    lines = [f"{mode} {corner}: {labels[0]} {before_path}, {labels[1]} {after_path}", ""]
    problems = []

    for port in sorted(before_ports ^ after_ports):
        side = labels[0] if port in before_ports else labels[1]
        problems.append(f"port {port} only in {side}")
    for key in sorted(set(before) ^ set(after), key=sort_key):
        side = labels[0] if key in before else labels[1]
        port, clock, kind, edge = key
        problems.append(f"arc {ARCS[kind][1]} {edge} of {port} from {clock} only in {side}")

    header = (f"{'port':<18} {'clock':<9} {'arc':<21} {'edge':<5} {labels[0]:>10} {labels[1]:>10} "
              f"{'change':>9}")
    lines.append(header)
    changes = {}
    for key in sorted(set(before) & set(after), key=sort_key):
        port, clock, kind, edge = key
        (old, old_load), (new, new_load) = before[key], after[key]
        if old_load != new_load:
            problems.append(f"{port} {ARCS[kind][1]} {edge}: first load {old_load} fF against {new_load} fF")
        lines.append(f"{port:<18} {clock:<9} {ARCS[kind][1]:<21} {edge:<5} {old:>10.3f} {new:>10.3f} "
                     f"{new - old:>+9.3f}")
        group = "_".join(port.split("[")[0].split("_")[:2])
        changes.setdefault((ARCS[kind][1], group, clock, edge), []).append((new - old, port))

    lines += ["", f"{'arc':<21} {'ports':<9} {'clock':<9} {'edge':<5} {'arcs':>5} {'lowest':>9} {'highest':>9} "
              f"{'mean':>9}  largest at"]
    for (arc, group, clock, edge), values in changes.items():
        largest = max(values, key=lambda value: abs(value[0]))
        mean = sum(value for value, _ in values) / len(values)
        lines.append(f"{arc:<21} {group:<9} {clock:<9} {edge:<5} {len(values):>5} {min(values)[0]:>+9.3f} "
                     f"{max(values)[0]:>+9.3f} {mean:>+9.3f}  {largest[1]}")
    lines += [f"FAIL  {problem}" for problem in problems]
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="views folder of the earlier release")
    parser.add_argument("after", type=Path, help="views folder of the later release")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    options = parser.parse_args()

    print("Times in ps, after minus before. A setup or hold value is the model's scalar check, and a clock tree")
    print("or clock to output value is the table's entry at its first, smallest load.")
    failures = 0
    for mode in MODES:
        for corner in CORNERS:
            name = f"gce_{mode}_{corner}.lib"
            lines, problems = compare(mode, corner, options.before / name, options.after / name, options.labels)
            print()
            print("\n".join(lines))
            failures += len(problems)
    print()
    print(f"compare releases: {'PASS' if not failures else f'FAIL ({failures} differences in ports or arcs)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
