"""Writes the block's LEF abstract with the L-shaped outline, then reads it back and holds it to the database.

Run as: openroad -no_splash -exit -python scripts/views/abstract.py build/gce/results/6_final.odb TECH.lef build/views/gce.lef
"""

import re
import sys
import tempfile
from pathlib import Path

import odb
from openroad import Design, Tech

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)(\s*;\s*)$")
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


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


def inside_outline(box, inside):
    return sum(area(part) for part in (overlap(box, slab) for slab in inside) if part) == area(box)


def edge_of(box, points):
    """The outline edge that one side of the box lies on: west, east, south, north or notch; None if on none."""
    xs, ys = [x for x, _ in points], [y for _, y in points]
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ay == by and ay in (box[1], box[3]) and min(ax, bx) <= box[0] and box[2] <= max(ax, bx):
            return {min(ys): "south", max(ys): "north"}.get(ay, "notch")
        if ax == bx and ax in (box[0], box[2]) and min(ay, by) <= box[1] and box[3] <= max(ay, by):
            return {min(xs): "west", max(xs): "east"}.get(ax, "notch")
    return None


def wanted_edge(pin):
    if pin.startswith("pix_in_"):
        return "west"
    if pin.startswith("pix_out_"):
        return "east"
    return "south"


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect(box, dbu):
    return f"        RECT {' '.join(microns(value, dbu) for value in box)} ;"


def straps(block, net_name):
    """The net's M8 and M9 stripes, {layer: [box]}."""
    found = {layer: [] for layer in SUPPLY_LAYERS}
    for wire in block.findNet(net_name).getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getWireShapeType() != "STRIPE":
                continue
            layer = shape.getTechLayer().getName()
            if layer in found:
                found[layer].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return {layer: sorted(boxes) for layer, boxes in found.items()}


def supply_pin(name, use, boxes, dbu):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines += [rect(box, dbu) for box in boxes[layer]]
    return lines + ["    END", f"  END {name}"]


def write_abstract(design, block, output, database):
    dbu = block.getDbUnitsPerMicron()
    inside = slabs(die_polygon(block))

    with tempfile.TemporaryDirectory() as folder:
        bloated = Path(folder) / "bloated.lef"
        design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {bloated}")
        lines = bloated.read_text().splitlines()

    # header and signal pins as the tool wrote them; supply pins and obstructions are rebuilt below
    head, pins = [], []
    section = pin = None
    block_lines = []
    for line in lines:
        words = line.split()
        if section is None and words[:1] == ["PIN"]:
            section, pin, block_lines = "PIN", words[1], [line]
            continue
        if section is None and words[:1] == ["OBS"]:
            section = "OBS"
            continue
        if section == "PIN":
            block_lines.append(line)
            if words == ["END", pin]:
                if pin not in SUPPLIES:
                    pins += block_lines
                section = None
            continue
        if section == "OBS":
            if words == ["END"]:
                section = None
            continue
        if words[:1] == ["END"] and words[1:] in (["gce"], ["LIBRARY"]):
            continue
        head.append(line)

    supplies = []
    for name, use in SUPPLIES.items():
        supplies += supply_pin(name, use, straps(block, name), dbu)

    # The kit's technology LEF defines no overlap layer, so the L shape can't be stated as such. The obstructions
    # are cut to the L shape instead, which leaves the notch free for the top's cells and wires. M8 and M9 carry
    # only the supply straps, which are pins, so the top may route over the block between them.
    obstructions = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        obstructions.append(f"    LAYER {layer} ;")
        obstructions += [rect(slab, dbu) for slab in inside]
    obstructions.append("  END")

    written = [f"# abstract of gce with its L-shaped outline, written by scripts/views/abstract.py from {database}"]
    written += head + pins + supplies + obstructions + ["END gce", "", "END LIBRARY"]
    output.write_text("\n".join(written) + "\n")


def read_back(block, tech_lef, output):
    """Failures found in the written abstract, read by the LEF reader into a fresh database."""
    points = die_polygon(block)
    inside = slabs(points)
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    library = odb.read_lef(database, str(output))
    master = library.findMaster("gce") if library else None
    if master is None:
        return [f"{output} gives no macro gce"], {}

    failures = []
    die = block.getDieArea()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        failures.append(f"size {master.getWidth()} x {master.getHeight()} is not the die's {die.dx()} x {die.dy()}")

    terms = {term.getName(): term for term in block.getBTerms()}
    ports = {term.getName(): term for term in master.getMTerms()}
    for name in sorted(set(terms) ^ set(ports)):
        failures.append(f"pin {name} is {'missing from' if name in terms else 'extra in'} the abstract")

    edges = {}
    for name in sorted(set(terms) & set(ports)):
        shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for pin in ports[name].getMPins() for box in pin.getGeometry())
        if name in SUPPLIES:
            if ports[name].getSigType() != SUPPLIES[name]:
                failures.append(f"{name} has use {ports[name].getSigType()}")
            wanted = sorted((layer, *box) for layer, boxes in straps(block, name).items() for box in boxes)
            for layer in SUPPLY_LAYERS:
                if not any(shape[0] == layer for shape in shapes):
                    failures.append(f"{name} has no {layer} strap")
            if shapes != wanted:
                failures.append(f"{name} shapes differ from the database's M8 and M9 stripes")
            continue
        wanted = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for pin in terms[name].getBPins() for box in pin.getBoxes())
        if shapes != wanted:
            failures.append(f"pin {name} is {shapes}, the database has {wanted}")
        for layer, *box in shapes:
            edge = edge_of(box, points)
            edges[edge] = edges.get(edge, 0) + 1
            if layer not in SIGNAL_LAYERS or edge != wanted_edge(name) or not inside_outline(box, inside):
                failures.append(f"pin {name} on {layer} at the {edge} edge, wanted {wanted_edge(name)}")

    covered = {}
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer().getName()
        box = (obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
        if not inside_outline(box, inside):
            failures.append(f"obstruction on {layer} at {box} leaves the L shape")
        covered[layer] = covered.get(layer, 0) + area(box)
    whole = sum(area(slab) for slab in inside)
    if sorted(covered) != sorted(SIGNAL_LAYERS):
        failures.append(f"obstructions on {' '.join(sorted(covered))}, wanted {' '.join(SIGNAL_LAYERS)}")
    failures += [f"obstructions on {layer} cover {value} of {whole} dbu2" for layer, value in covered.items()
                 if value != whole]
    return failures, edges


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: abstract.py FINAL.odb TECH.lef OUTPUT.lef")
    database, tech_lef, output = sys.argv[1], sys.argv[2], Path(sys.argv[3])

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    write_abstract(design, block, output, database)

    failures, edges = read_back(block, tech_lef, output)
    if failures:
        raise SystemExit(f"abstract.py: {output} read back with {len(failures)} failures:\n  " + "\n  ".join(failures))
    counts = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    supplies = {name: straps(block, name) for name in SUPPLIES}
    straps_text = ", ".join(f"{name} {len(boxes['M8'])} on M8 and {len(boxes['M9'])} on M9"
                            for name, boxes in supplies.items())
    print(f"abstract.py: {output} read back: signal pins {counts}; supply straps {straps_text}; "
          f"obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} cover the L shape")


if __name__ == "__main__":
    main()
