"""Draws a placed or routed database as a PNG: die outline with the notch, macros, cells coloured by unit, and pins.

Run as: openroad -no_splash -exit -python scripts/layout_picture.py DATABASE.odb PICTURE.png [PIXELS_PER_UM]
[--new-against BASE.odb]. With a base database, every cell that the base lacks (an ECO's) is framed in black.
"""

import os
import struct
import sys
import zlib
from collections import Counter

import odb

# colours by unit, as palette entries
PALETTE = [
    ("background", (255, 255, 255)),
    ("core", (236, 236, 236)),
    ("outline", (0, 0, 0)),
    ("unknown", (170, 170, 170)),
    ("pixel_path", (51, 102, 204)),
    ("hist", (220, 120, 30)),
    ("solver", (150, 60, 170)),
    ("control", (200, 30, 40)),
    ("pix_config", (40, 160, 70)),
    ("reset", (230, 200, 0)),
    ("clock", (0, 170, 170)),
    ("tap", (210, 210, 210)),
    ("macro", (90, 90, 90)),
    ("pin", (255, 0, 255)),
    ("new", (0, 0, 0)),
]
INDEX = {name: number for number, (name, _) in enumerate(PALETTE)}
UNITS = {
    "pixel_path": "pixel_path",
    "hist": "hist",
    "solver": "solver",
    "regs": "control",
    "ring_node": "control",
    "ring_reset_tree": "control",
    "pix_config": "pix_config",
    "pix_reset_tree": "reset",
}


def unit_of_name(inst):
    master = inst.getMaster().getName()
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("ICG", "CKINV")) or inst.getName().startswith(("clkbuf", "clkload")):
        return "clock"
    prefix = inst.getName().split(".")[0]
    return UNITS.get(prefix)


def units(block):
    """Named cells take their unit from the name. Unnamed logic takes the most common unit of its neighbours
    over a few rounds, since flat synthesis keeps names only on registers and clock gates."""
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            found[inst.getName()] = unit_of_name(inst)
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = [iterm.getInst().getName() for iterm in net.getITerms()]
        if 1 < len(members) <= 64:
            nets.append(members)
    for _ in range(6):
        votes = {}
        for members in nets:
            labels = Counter(found.get(name) for name in members if found.get(name) not in (None, "tap", "clock"))
            if not labels:
                continue
            label = labels.most_common(1)[0][0]
            for name in members:
                if found.get(name, "") is None:
                    votes.setdefault(name, Counter())[label] += 1
        if not votes:
            break
        for name, counter in votes.items():
            found[name] = counter.most_common(1)[0][0]
    return found


class Canvas:
    def __init__(self, width_um, height_um, scale):
        self.scale = scale
        self.width = int(round(width_um * scale)) + 1
        self.height = int(round(height_um * scale)) + 1
        self.pixels = [bytearray(self.width) for _ in range(self.height)]

    def box(self, x0, y0, x1, y1, colour, outline_only=False):
        left = max(0, int(x0 * self.scale))
        right = min(self.width - 1, max(left, int(x1 * self.scale + 0.5) - 1))
        bottom = max(0, int(y0 * self.scale))
        top = min(self.height - 1, max(bottom, int(y1 * self.scale + 0.5) - 1))
        value = INDEX[colour]
        for row in range(bottom, top + 1):
            line = self.pixels[self.height - 1 - row]
            if outline_only and bottom < row < top:
                line[left] = line[right] = value
            else:
                line[left:right + 1] = bytes([value]) * (right - left + 1)

    def line(self, x0, y0, x1, y1, colour):
        self.box(min(x0, x1), min(y0, y1), max(x0, x1) + 1 / self.scale, max(y0, y1) + 1 / self.scale, colour)

    def write(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for _, colour in PALETTE)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"PLTE", palette))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def main():
    arguments = sys.argv[1:]
    base_names = None
    if "--new-against" in arguments:
        where = arguments.index("--new-against")
        base = odb.dbDatabase.create()
        odb.read_db(base, arguments[where + 1])
        base_names = {inst.getName() for inst in base.getChip().getBlock().getInsts()}
        del arguments[where:where + 2]
    if len(arguments) not in (2, 3):
        raise SystemExit("usage: layout_picture.py DATABASE.odb PICTURE.png [PIXELS_PER_UM] [--new-against BASE.odb]")
    sys.argv[1:] = arguments
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 4.0
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    die = block.getDieArea()
    canvas = Canvas(um(die.xMax()), um(die.yMax()), scale)

    # rows show the core's L shape
    for row in block.getRows():
        box = row.getBBox()
        canvas.box(um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()), "core")

    # cells, then macros on top
    found = units(block)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        canvas.box(um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()), found.get(inst.getName()) or "unknown")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            canvas.box(um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()), "macro")

    # new cells framed 1.5 um out, so that single cells show at this scale
    new_cells = 0
    if base_names is not None:
        for inst in block.getInsts():
            if inst.getName() in base_names or inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                continue
            box = inst.getBBox()
            canvas.box(um(box.xMin()) - 1.5, um(box.yMin()) - 1.5, um(box.xMax()) + 1.5, um(box.yMax()) + 1.5, "new",
                       outline_only=True)
            new_cells += 1

    # die outline, the polygon where the database has one
    polygon = block.getDieAreaPolygon() if hasattr(block, "getDieAreaPolygon") else None
    points = [(um(point.getX()), um(point.getY())) for point in polygon.getPoints()] if polygon is not None else []
    if len(points) < 4:
        points = [(0, 0), (um(die.xMax()), 0), (um(die.xMax()), um(die.yMax())), (0, um(die.yMax()))]
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        canvas.line(x0, y0, x1, y1, "outline")

    # pins, drawn a little larger than they are
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x, y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
                canvas.box(x - 0.5, y - 0.5, x + 0.5, y + 0.5, "pin")

    canvas.write(sys.argv[2])
    counts = Counter(found.values())
    print("layout picture: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items(), key=lambda item: str(item[0]))))
    if base_names is not None:
        print(f"layout picture: {new_cells} cells not in the base framed")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"layout picture: could not draw: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
