#!/usr/bin/env python3
"""Counts the die's windows that signoff's DRC draws have covered.

Run as: $PYTHON_EXE scripts/drc_windows.py [--report FILE] SEED=FOLDER [SEED=FOLDER ...]
"""

import argparse
import json
import math
import re
import sys
import textwrap
from pathlib import Path

import klayout.db as db

DIE_LAYER = 235
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
WINDOW_UM = 10.0

# A clip holds every shape that touches its window grown by about 0.64 um, so the vias of a clip span
# its window and that margin. 1 um leaves room for that and still separates neighbouring windows.
MARGIN_UM = 1.0

PASSING_VERDICTS = ("PASS", "PARTIAL")
RAN_ON = re.compile(r"ran on (\d+) of the die's (\d+) windows")
CLIP = re.compile(r"^window(\d+)\.gds$")


class Grid:
    def __init__(self, outline):
        self.outline = outline
        box = outline.bbox()
        self.width = box.width()
        self.height = box.height()
        self.columns = math.ceil(self.width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.height / WINDOW_UM - 1e-9)
        self.pitch_x = self.width / self.columns
        self.pitch_y = self.height / self.rows

        die = db.Region(outline.to_itype(0.001))
        self.notch = db.Region(box.to_itype(0.001)) - die
        self.windows = []
        self.in_notch = []
        for row in range(self.rows):
            for column in range(self.columns):
                tile = db.Region(self.box(column, row).to_itype(0.001))
                if (tile & die).area() > 0:
                    self.windows.append((column, row))
                else:
                    self.in_notch.append((column, row))

    def box(self, column, row):
        return db.DBox(column * self.pitch_x, row * self.pitch_y,
                       (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)

    def locate(self, extent):
        found = []
        for column in range(self.columns):
            for row in range(self.rows):
                if extent.inside(self.box(column, row).enlarged(MARGIN_UM, MARGIN_UM)):
                    found.append((column, row))
        return found

    def extent_text(self, window):
        box = self.box(*window)
        return f"x {box.left:7.3f} to {box.right:7.3f}  y {box.bottom:7.3f} to {box.top:7.3f}"


class Draw:
    def __init__(self, argument):
        seed, separator, folder = argument.partition("=")
        if not separator or not seed.isdigit():
            seed, folder = None, argument
        self.folder = Path(folder)
        self.seed = int(seed) if seed else None
        self.verdict = "none"
        self.drc = "none"
        self.gds = None
        self.ran_on = None
        self.windows = {}
        self.empty = []
        self.errors = []

        base = self.folder
        if base.name == "drc" and not (base / "drc").is_dir():
            base = base.parent
        self.name = base.resolve().name
        if self.seed is None:
            match = re.search(r"seed(\d+)$", self.name)
            self.seed = int(match.group(1)) if match else None
        self.report = base / "report.json"
        self.clips = base / "drc" if (base / "drc").is_dir() else self.folder

    def passed(self):
        return self.verdict in PASSING_VERDICTS and self.drc == "pass" and not self.errors

    def read_report(self):
        try:
            report = json.loads(self.report.read_text())
        except (OSError, ValueError):
            return
        self.verdict = report.get("verdict", "none")
        check = report.get("checks", {}).get("drc", {})
        self.drc = check.get("status", "not run")
        self.gds = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")), None)
        for note in check.get("notes", []):
            match = RAN_ON.search(note)
            if match:
                self.ran_on = (int(match.group(1)), int(match.group(2)))


def read_clip(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    outline = None
    extent = db.DBox()
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        if layer == DIE_LAYER:
            for shape in top.shapes(index).each():
                if shape.is_polygon() or shape.is_box():
                    polygon = shape.dpolygon
                    if outline is None or polygon.area() > outline.area():
                        outline = polygon
        elif layer in VIA_LAYERS:
            extent += top.dbbox_per_layer(index)
    return outline, extent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", metavar="SEED=FOLDER")
    parser.add_argument("--report", type=Path)
    options = parser.parse_args()

    draws = [Draw(argument) for argument in options.draws]
    grid = None

    # clips and reports
    for draw in draws:
        if not draw.folder.is_dir():
            draw.errors.append("the folder is missing")
            continue
        draw.read_report()
        clips = sorted((int(CLIP.match(path.name).group(1)), path)
                       for path in draw.clips.glob("window*.gds") if CLIP.match(path.name))
        if not clips:
            draw.errors.append("no window clips")
        if draw.ran_on and draw.ran_on[0] != len(clips):
            draw.errors.append(f"{len(clips)} clips, but the report says the deck ran on {draw.ran_on[0]}")
        for number, path in clips:
            try:
                outline, extent = read_clip(path)
            except RuntimeError as error:
                draw.errors.append(f"{path.name} can't be read: {error}")
                continue
            if outline is None:
                draw.errors.append(f"{path.name} has no die outline")
                continue

            # Signoff also draws windows that lie wholly in the notch. Their clips hold no via, so such a
            # clip is listed and placed in no window, which can only leave a window undrawn.
            if extent.empty():
                draw.empty.append(number)
                continue

            if grid is None:
                grid = Grid(outline)
            elif outline != grid.outline:
                draw.errors.append(f"{path.name} has another die outline")
                continue
            found = [window for window in grid.locate(extent) if window in grid.windows]
            if len(found) != 1:
                draw.errors.append(f"{path.name} maps to {len(found)} windows (vias at {extent})")
                continue
            if not path.with_suffix(".lyrdb").is_file():
                draw.errors.append(f"{path.name} has no .lyrdb, so the deck did not report on it")
                continue
            draw.windows[number] = found[0]

    failures = [f"{draw.name}: {error}" for draw in draws for error in draw.errors]
    if grid is None:
        failures.append("no clip could be placed on the die")

    for draw in draws:
        if grid and draw.ran_on and draw.ran_on[1] != grid.columns * grid.rows:
            failures.append(f"{draw.name}: the report counts {draw.ran_on[1]} windows, the clips' grid "
                            f"{grid.columns * grid.rows}")

    digests = {draw.gds for draw in draws if draw.gds}
    if len(digests) > 1:
        failures.append("the draws were run on different GDS files")

    lines = ["DRC windows covered by signoff's draws", ""]
    if grid:
        notch = grid.notch.bbox().to_dtype(0.001)
        text = (f"The die is {grid.width:.3f} x {grid.height:.3f} um with a notch of {notch.width():.3f} x "
                f"{notch.height():.3f} um. Its bounding box is split into {grid.columns} columns of "
                f"{grid.pitch_x:.3f} um and {grid.rows} rows of {grid.pitch_y:.3f} um, "
                f"{grid.columns * grid.rows} windows in all. {len(grid.in_notch)} of them lie wholly in the notch "
                f"and hold no layout, so the die has {len(grid.windows)} windows. Columns count from the west edge "
                f"and rows from the south edge, from 0. Each clip is placed by the extent of its vias (V1 to V9). "
                f"A clip with no via holds none of the die's wiring and covers no window of the die. A draw counts "
                f"when its drc check passed and its verdict is {' or '.join(PASSING_VERDICTS)}.")
        lines += textwrap.wrap(text, 100) + [""]

    # draws
    covered = {}
    lines.append(f"{'draw':<14} {'seed':>5} {'verdict':<8} {'drc':<8} {'gds':<10} {'placed':>6} {'no via':>6} "
                 f"{'new':>5}  counted")
    for draw in draws:
        new = 0
        if draw.passed():
            for window in draw.windows.values():
                if window not in covered:
                    new += 1
                covered.setdefault(window, []).append(draw)
        seed = draw.seed if draw.seed is not None else "?"
        digest = draw.gds[:8] if draw.gds else "-"
        lines.append(f"{draw.name:<14} {seed:>5} {draw.verdict:<8} {draw.drc:<8} {digest:<10} "
                     f"{len(draw.windows):>6} {len(draw.empty):>6} {new:>5}  {'yes' if draw.passed() else 'NO'}")

    if grid:
        never = [window for window in grid.windows if window not in covered]
        lines += ["", f"covered: {len(covered)} of the die's {len(grid.windows)} windows; never drawn: {len(never)}"]

        # coverage map
        lines += ["", "Passing draws that covered each window (. never drawn, blank in the notch), north at the top:", ""]
        lines.append("      " + "".join(f"{column:>3}" for column in range(grid.columns)))
        for row in reversed(range(grid.rows)):
            cells = []
            for column in range(grid.columns):
                window = (column, row)
                if window not in grid.windows:
                    cells.append("   ")
                else:
                    cells.append(f"{len(covered[window]):>3}" if window in covered else "  .")
            lines.append(f"  {row:>3} " + "".join(cells).rstrip())

        # windows of each draw
        for draw in draws:
            seed = draw.seed if draw.seed is not None else "?"
            lines += ["", f"{draw.name} (seed {seed}): {len(draw.windows)} windows"
                      + ("" if draw.passed() else ", not counted")]
            for number, window in sorted(draw.windows.items()):
                lines.append(f"  window{number:<4} {window[0]:>2},{window[1]:<2}  {grid.extent_text(window)}")
            for number in draw.empty:
                lines.append(f"  window{number:<4} no via, so no window of the die")

        lines += ["", f"never drawn: {len(never)} windows"]
        for window in never:
            lines.append(f"  {window[0]:>2},{window[1]:<2}  {grid.extent_text(window)}")
        if never:
            failures.append(f"{len(never)} windows of the die have not been drawn by a passing draw")

    if failures:
        lines += ["", "FAIL"] + [f"  {failure}" for failure in failures]
    else:
        lines += ["", "PASS: every window of the die has been drawn by a passing draw"]

    print("\n".join(lines))
    if options.report:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
