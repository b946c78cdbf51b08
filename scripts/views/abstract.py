"""Writes the block's LEF abstract with the L-shaped outline.

Run as: openroad -no_splash -exit -python scripts/views/abstract.py build/gce/results/6_final.odb build/views/gce.lef
"""

import re
import sys
import tempfile
from pathlib import Path

from openroad import Design, Tech

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)(\s*;\s*)$")


def die_polygon(block):
    """Corners of the die in database units, without the closing point."""
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    return points[:-1] if points[0] == points[-1] else points


def slabs(points):
    """The polygon as horizontal slabs, each a box (x0, y0, x1, y1)."""
    uprights = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0] and a[1] != b[1]]
    levels = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in uprights if min(a[1], b[1]) < middle < max(a[1], b[1]))
        boxes += [(x0, low, x1, high) for x0, x1 in zip(crossings[0::2], crossings[1::2])]
    return boxes


def overlap(box, other):
    x0, y0 = max(box[0], other[0]), max(box[1], other[1])
    x1, y1 = min(box[2], other[2]), min(box[3], other[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def on_outline(box, points, inside):
    """True if the box lies inside the polygon and one of its sides lies on an edge of the polygon."""
    covered = sum(area(part) for part in (overlap(box, slab) for slab in inside) if part)
    if covered != area(box):
        return False
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ay == by and ay in (box[1], box[3]) and min(ax, bx) <= box[0] and box[2] <= max(ax, bx):
            return True
        if ax == bx and ax in (box[0], box[2]) and min(ay, by) <= box[1] and box[3] <= max(ay, by):
            return True
    return False


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: abstract.py FINAL.odb OUTPUT.lef")
    database, output = sys.argv[1], Path(sys.argv[2])

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    points = die_polygon(block)
    inside = slabs(points)

    # The kit's technology LEF defines no overlap layer, so the outline can't be stated as such. The obstructions
    # of every layer are cut to the L shape instead, which leaves the notch free for the top's cells and wires.
    with tempfile.TemporaryDirectory() as folder:
        bloated = Path(folder) / "bloated.lef"
        design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {bloated}")
        lines = bloated.read_text().splitlines()

    written = [f"# abstract of gce with its L-shaped outline, written by scripts/views/abstract.py from {database}"]
    section = None
    pin = use = None
    misplaced = []
    pins = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["PIN"]:
            section, pin, use = "PIN", words[1], None
        elif words[:1] == ["END"] and (section == "OBS" or words[1:] == [pin]):
            section = None
        elif section == "PIN" and words[:1] == ["USE"]:
            use = words[1]

        match = RECT.match(line)
        if section == "OBS" and match:
            box = tuple(round(float(value) * dbu) for value in match.group(2, 3, 4, 5))
            for part in filter(None, (overlap(box, slab) for slab in inside)):
                written.append(match.group(1) + " ".join(microns(value, dbu) for value in part) + match.group(6))
            continue
        if section == "OBS" and words and words[0] != "LAYER" and words != ["OBS"]:
            raise SystemExit(f"abstract.py: unexpected obstruction: {line.strip()}")
        if section == "PIN" and match and use not in ("POWER", "GROUND"):
            pins += 1
            box = tuple(round(float(value) * dbu) for value in match.group(2, 3, 4, 5))
            if not on_outline(box, points, inside):
                misplaced.append(f"{pin} at {' '.join(match.group(2, 3, 4, 5))}")
        written.append(line)

    if not pins:
        raise SystemExit("abstract.py: no signal pins in the abstract")
    if misplaced:
        raise SystemExit("abstract.py: signal pins off the outline:\n  " + "\n  ".join(misplaced))
    output.write_text("\n".join(written) + "\n")
    print(f"abstract.py: {output}, {len(inside)} obstruction boxes a layer, {pins} signal pin shapes on the outline")


if __name__ == "__main__":
    main()
