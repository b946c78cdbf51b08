#!/usr/bin/env python3
"""Holds every histogram macro's clock pulses in the sign-off power workload to the cycles that read or write it.

Run as: scripts/macro_activity.py build/signoff/gce/activity build/gce/results/6_final.v [--report FILE]
"""

import argparse
import math
import re
import sys
from pathlib import Path

CELL = "fakeregfile_128x64"
CLOCK = "clk_pix"
PINS = (("rclk", "ren_in"), ("wclk", "wen_in"))

# signoff prints every rate and duty with six significant digits
DIGITS = 6

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"SIGNOFF clock (\S+) (\S+) (\S+)$")
INSTANCE = re.compile(rf"^[ \t]*{CELL}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


class Unjudged(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def write(self, path):
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text("\n".join(self.lines) + "\n")


def half_unit(value):
    if value == 0:
        return 0.0
    return 0.5 * 10 ** (math.floor(math.log10(abs(value))) - DIGITS + 1)


def read_activity(path):
    if not path.is_file():
        raise Unjudged(f"no activity file at {path}")
    figures = {}
    trailer = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if not line.startswith("set "):
            trailer += 1
            continue

        # activity lines come first, the loader code that applies them last
        match = ACTIVITY.match(line)
        if not match or trailer:
            raise Unjudged(f"{path}:{number}: unparsed line: {line[:120]}")
        name = match[1].replace("\\[", "[").replace("\\]", "]")
        try:
            rate, duty = float(match[2]), float(match[3])
        except ValueError:
            raise Unjudged(f"{path}:{number}: unparsed figures: {line[:120]}")
        if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
            raise Unjudged(f"{path}:{number}: rate or duty out of range: {line[:120]}")
        if name in figures:
            raise Unjudged(f"{path}:{number}: {name} given twice")
        figures[name] = (rate, duty)
    if not figures:
        raise Unjudged(f"no activity lines in {path}")
    return figures, trailer


def read_clock(path):
    if not path.is_file():
        raise Unjudged(f"no run log at {path}")
    found = []
    for line in path.read_text().splitlines():
        match = CLOCK_LINE.match(line.strip())
        if match and match[1] == CLOCK:
            found.append(match)
    if len(found) != 1:
        raise Unjudged(f"{path} has {len(found)} lines 'SIGNOFF clock {CLOCK}', not one")
    try:
        period, cycles = float(found[0][2]), int(found[0][3])
    except ValueError:
        raise Unjudged(f"unparsed clock line in {path}: {found[0][0]}")
    if period <= 0 or cycles < 1:
        raise Unjudged(f"clock line in {path} gives period {period} ns and {cycles} cycles")
    return period, cycles


def read_macros(path):
    if not path.is_file():
        raise Unjudged(f"no netlist at {path}")
    names = [name.lstrip("\\") for name in INSTANCE.findall(path.read_text())]
    if not names:
        raise Unjudged(f"no {CELL} instance in {path}")
    return sorted(names)


class Count:
    def __init__(self, value, bound, what):
        if bound >= 0.5:
            raise Unjudged(f"{what}: error bound {bound:.3f} cannot resolve a single count")
        self.bound = bound
        self.nearest = round(value)
        self.whole = abs(value - self.nearest) <= bound + 1e-9


def judge(activity_dir, netlist, report):
    figures, trailer = read_activity(activity_dir / "activity.tcl")
    period, cycles = read_clock(activity_dir / "run.log")
    macros = read_macros(netlist)

    if CLOCK not in figures:
        raise Unjudged(f"no activity for {CLOCK}")
    clock_rate = figures[CLOCK][0]
    if clock_rate == 0:
        raise Unjudged(f"{CLOCK} never toggles")

    # The clock line counts the periods from the first rising edge to the last, so the clock made one pulse more.
    # The simulated time follows from its rate, and it is right only if every net then makes whole toggles.
    clock_pulses = cycles + 1
    time_ns = 2 * clock_pulses / clock_rate * 1e9
    time_error = half_unit(clock_rate) / clock_rate
    half_period = period / 2
    fractional = []
    for name, (rate, _) in figures.items():
        toggles = rate * time_ns * 1e-9
        bound = half_unit(rate) * time_ns * 1e-9 + toggles * time_error
        if bound < 0.5 and abs(toggles - round(toggles)) > bound + 1e-9:
            fractional.append(f"{name} ({toggles:.3f})")
    if fractional:
        raise Unjudged(f"{len(fractional)} nets make fractional toggles in {time_ns:.3f} ns, such as "
                       f"{fractional[0]}, so the simulated time is wrong")

    report.line(f"activity: {activity_dir} ({len(figures)} nets, {trailer} lines of loader code after them)")
    report.line(f"{CLOCK}: period {period:.3f} ns, {clock_pulses} pulses, simulated time {time_ns:.3f} ns")
    report.line(f"macros: {len(macros)} instances of {CELL} in {netlist}")

    # every macro in the netlist has its pins in the activity, and the activity has no other macro
    expected = {f"{macro}.{pin}" for macro in macros for pair in PINS for pin in pair}
    missing = sorted(expected - figures.keys())
    if missing:
        raise Unjudged(f"no activity for {len(missing)} macro pins, such as {missing[0]}")
    clocked = {name.rsplit(".", 1)[0] for name in figures if name.endswith(f".{PINS[0][0]}")}
    extra = sorted(name for name in clocked if f"{name}.{PINS[0][1]}" in figures and name not in macros)
    if extra:
        raise Unjudged(f"the activity has {CELL} pins on {extra[0]}, which the netlist does not have")

    # Every count is rounded to the nearest whole number. Its error bound is half a unit in the sixth digit of
    # each figure used, plus that of the simulated time, and a count is used only where that bound is under one
    # half. At about 45,000 toggles on a clock pin the bound is near 0.2, so a single pulse is resolved.
    report.line()
    report.line(f"{'instance':<40} {'clock':<5} {'pulses':>7}  {'enable':<6} {'cycles':>7} {'excess':>7}")
    rows = []
    worst = 0.0
    notes = []
    for macro in macros:
        for clock_pin, enable_pin in PINS:
            rate, duty = figures[f"{macro}.{clock_pin}"]
            toggles = Count(rate * time_ns * 1e-9,
                            half_unit(rate) * time_ns * 1e-9 + rate * time_ns * 1e-9 * time_error,
                            f"{macro}.{clock_pin} toggles")

            # the pin starts low, so one still high at the end has begun its last pulse
            pulses = (toggles.nearest + 1) // 2
            high = duty * time_ns / half_period
            high_bound = half_unit(duty) * time_ns / half_period + high * time_error
            if math.ceil(high - high_bound) != pulses:
                raise Unjudged(f"{macro}.{clock_pin} makes {pulses} pulses but is high for {high:.3f} half periods")

            # A partial cycle at either end of the run counts as a whole one. Before the first edge the gate
            # does pass that pulse, and after the last edge this may hide one excess pulse, so it is noted.
            enable_duty = figures[f"{macro}.{enable_pin}"][1]
            enable_high = enable_duty * time_ns / period
            enabled = Count(enable_high, half_unit(enable_duty) * time_ns / period + enable_high * time_error,
                            f"{macro}.{enable_pin} high time")
            allowed = math.ceil(enable_high - enabled.bound)
            if not enabled.whole:
                notes.append(f"note: {macro}.{enable_pin} is high for {enable_high:.3f} cycles, counted as {allowed}")

            worst = max(worst, toggles.bound, enabled.bound)
            excess = pulses - allowed
            verdict = "FAIL" if excess > 0 else "pass"
            rows.append(verdict)
            report.line(f"{macro:<40} {clock_pin:<5} {pulses:>7}  {enable_pin:<6} {allowed:>7} {excess:>7}  {verdict}")

    report.line()
    for note in notes:
        report.line(note)
    report.line(f"largest rounding error bound: {worst:.3f} of a count")
    failed = rows.count("FAIL")
    report.line(f"{failed} of {len(rows)} macro clock pins pulse more often than their enable is high")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", type=Path, help="directory with activity.tcl and run.log")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    report = Report()
    try:
        passed = judge(arguments.activity, arguments.netlist, report)
    except Unjudged as problem:
        report.line(f"FAIL  {problem}")
        passed = False
    report.line(f"macro activity check: {'PASS' if passed else 'FAIL'}")
    report.write(arguments.report)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
