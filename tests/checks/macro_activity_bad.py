#!/usr/bin/env python3
"""Copies the activity of signoff's power run with one macro clock pin given the activity of the ungated clock.

Run as: tests/checks/macro_activity_bad.py GOOD_DIR BAD_DIR --pin 'hist.slice[0].bank.ram.macro.wclk'
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+ \S+)\}$')


def fail(message):
    sys.exit(f"macro_activity_bad: {message}")


def name_of(line):
    match = ACTIVITY.match(line)
    return match and match[1].replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good", type=Path)
    parser.add_argument("bad", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--clock", default="clk_pix")
    arguments = parser.parse_args()

    source = arguments.good / "activity.tcl"
    if not source.is_file() or not (arguments.good / "run.log").is_file():
        fail(f"no activity.tcl and run.log in {arguments.good}")
    lines = source.read_text().splitlines()

    clock = [ACTIVITY.match(line)[2] for line in lines if name_of(line) == arguments.clock]
    found = [index for index, line in enumerate(lines) if name_of(line) == arguments.pin]
    if len(clock) != 1 or len(found) != 1:
        fail(f"{len(clock)} lines for {arguments.clock} and {len(found)} for {arguments.pin}, not one each")

    # a pin that already follows the clock would leave the copy as good or bad as its source
    line = lines[found[0]]
    if ACTIVITY.match(line)[2] == clock[0]:
        fail(f"{arguments.pin} already has the activity of {arguments.clock} in {source}")
    lines[found[0]] = line[:line.rindex("{")] + "{" + clock[0] + "}"

    arguments.bad.mkdir(parents=True, exist_ok=True)
    (arguments.bad / "activity.tcl").write_text("\n".join(lines) + "\n")
    shutil.copyfile(arguments.good / "run.log", arguments.bad / "run.log")
    print(f"macro_activity_bad: {arguments.pin} set to {{{clock[0]}}} in {arguments.bad / 'activity.tcl'}")


if __name__ == "__main__":
    main()
