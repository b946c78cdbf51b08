#!/usr/bin/env python3
"""An ECO must leave the clock trees as they were: clk_pix register skew, mean arrivals and macro pin arrivals."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def signoff_figures(path):
    report = Path(path) / "report.json"
    if not report.is_file():
        sys.exit(f"eco clocks: no signoff report at {report}")
    figures = json.loads(report.read_text())["figures"]
    wanted = ["clock_skew_ns"] + [f"clock_arrival_clk_pix_func_{corner}_ns" for corner in CORNERS.values()]
    missing = [name for name in wanted if name not in figures]
    if missing:
        sys.exit(f"eco clocks: {report} has no {', '.join(missing)}")
    names = {"clock_skew_ns": "clk_pix register skew, signoff at SS"}
    names.update({f"clock_arrival_clk_pix_func_{corner}_ns": f"clk_pix mean register arrival, signoff at {corner}"
                  for corner in CORNERS.values()})
    return {names[name]: figures[name] * 1000.0 for name in wanted}


def clock_report(folder, corner):
    path = Path(folder) / f"clock_report_{corner}.txt"
    if not path.is_file():
        sys.exit(f"eco clocks: no clock report at {path}")
    figures = {}
    for line in path.read_text().splitlines():
        found = re.match(r"clk_pix\s+registers\s+\d+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$", line)
        if found:
            for name, value in zip(("min", "median", "max", "skew"), found.groups()):
                figures[f"clk_pix register {name}, {corner}"] = float(value)
        found = re.match(r"(\S+/[rw]clk)\s+clk_pix\s+([-\d.]+)\s+[-+\d.]+$", line)
        if found:
            figures[f"{found.group(1)}, {corner}"] = float(found.group(2))
    if not any(name.startswith("clk_pix register") for name in figures) or len(figures) != 12:
        sys.exit(f"eco clocks: {path} does not give the clk_pix registers and the eight macro pins")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs=2, metavar=("SIGNOFF", "CHECKS"), required=True,
                        help="the base level's signoff and own check folders")
    parser.add_argument("--eco", nargs=2, metavar=("SIGNOFF", "CHECKS"), required=True)
    parser.add_argument("--limit", type=float, default=2.0, help="ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = signoff_figures(arguments.base[0])
    eco = signoff_figures(arguments.eco[0])
    for corner in CORNERS:
        base.update(clock_report(arguments.base[1], corner))
        eco.update(clock_report(arguments.eco[1], corner))

    lines = [f"clock figures of the ECO against its base, in ps, limit {arguments.limit:.1f}",
             f"base: {arguments.base[0]} and {arguments.base[1]}",
             f"eco: {arguments.eco[0]} and {arguments.eco[1]}", "",
             f"{'figure':58} {'base':>8} {'eco':>8} {'change':>8}"]
    failed = 0
    for name in base:
        if name not in eco:
            lines.append(f"{name:58} {base[name]:8.1f} {'':>8} {'':>8}  FAIL, missing in the ECO")
            failed += 1
            continue
        change = eco[name] - base[name]
        verdict = "" if abs(change) <= arguments.limit else "  FAIL"
        failed += bool(verdict)
        lines.append(f"{name:58} {base[name]:8.1f} {eco[name]:8.1f} {change:+8.1f}{verdict}")
    lines.append("")
    lines.append(f"eco clocks: {'PASS' if not failed else f'FAIL, {failed} figures moved'}")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
