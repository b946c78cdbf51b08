#!/usr/bin/env python3
"""Sums signoff's power of each instance by group.

Run as: scripts/power_split.py build/signoff/gce/power/instances.tsv [--macro-mw 3.0] [--report FILE]
"""

import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = ["macros", "clock gates", "clock buffers and inverters", "registers", "other logic"]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The tree builder names its buffers and dummy loads, and the flow names its leaf buffers and the buffer that
# drives each macro's clock gates.
CLOCK_KINDS = {
    "tree buffers (clkbuf)": re.compile(r"^clkbuf_"),
    "leaf buffers": re.compile(r"^clk_pix_leaf_buffer_\d+$"),
    "delay buffers (delaybuf)": re.compile(r"^delaybuf_"),
    "dummy loads (clkload)": re.compile(r"^clkload\d"),
    "macro clock buffers": re.compile(r"_clock_buffer$"),
}


def clock_kind(instance):
    for kind, pattern in CLOCK_KINDS.items():
        if pattern.search(instance):
            return kind
    return None


def group(instance, cell):
    if not STANDARD_CELL.search(cell):
        return "macros"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if clock_kind(instance):
        return "clock buffers and inverters"
    if REGISTER.match(cell):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path)
    parser.add_argument("--macro-mw", type=float, default=None,
                        help="power added to each macro, as the limits' macro_mw")
    parser.add_argument("--report", type=Path)
    options = parser.parse_args()

    sums = {name: dict.fromkeys(COLUMNS, 0.0) for name in GROUPS}
    counts = dict.fromkeys(GROUPS, 0)
    kinds = {kind: [0, 0.0] for kind in CLOCK_KINDS}
    with options.table.open(newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = group(row["instance"], row["cell"])
            if not PHYSICAL.match(row["cell"]):
                counts[name] += 1
            for column in COLUMNS:
                sums[name][column] += float(row[column])
            if name == "clock buffers and inverters":
                kind = kinds[clock_kind(row["instance"])]
                kind[0] += 1
                kind[1] += float(row["total_w"])
    total = sum(sums[name]["total_w"] for name in GROUPS)
    if not total:
        sys.exit(f"no power in {options.table}")

    lines = [
        f"power by instance group, from signoff's power/{options.table.name}",
        "",
        "Power is in mW. Clock buffers and inverters are the tree builder's buffers and dummy loads, the leaf",
        "buffers and the buffers that drive the macros' clock pins or gates. Macros are given by their Liberty power",
        "alone. Fill, decap and tap cells are not counted.",
        "",
        f"{'group':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}",
    ]
    for name in GROUPS:
        figures = [sums[name][column] * 1e3 for column in COLUMNS]
        lines.append(f"{name:<28} {counts[name]:>7} {figures[0]:>9.3f} {figures[1]:>9.3f} {figures[2]:>8.3f} "
                     f"{figures[3]:>8.3f} {100 * sums[name]['total_w'] / total:>5.1f}%")
    figures = [sum(sums[name][column] for name in GROUPS) * 1e3 for column in COLUMNS]
    lines.append(f"{'total':<28} {sum(counts.values()):>7} {figures[0]:>9.3f} {figures[1]:>9.3f} {figures[2]:>8.3f} "
                 f"{figures[3]:>8.3f}")

    lines += ["", f"{'clock buffers and inverters':<28} {'cells':>7} {'total':>8}"]
    for kind, (count, power) in kinds.items():
        lines.append(f"{kind:<28} {count:>7} {power * 1e3:>8.3f}")
    clock = sum(sums[name]["total_w"] for name in ("clock gates", "clock buffers and inverters")) * 1e3
    lines += ["", f"clock gates, buffers and inverters together: {clock:.3f} mW"]

    if options.macro_mw is not None:
        added = counts["macros"] * options.macro_mw
        lines.append(f"macros with {options.macro_mw:g} mW added to each: "
                     f"{sums['macros']['total_w'] * 1e3 + added:.3f} mW, total {total * 1e3 + added:.3f} mW")

    print("\n".join(lines))
    if options.report:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
