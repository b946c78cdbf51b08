"""Draws the global router's demand as a PNG: for each gcell, the highest share of tracks taken on any of M2 to M7.

Run as: python3 scripts/congestion_picture.py RESULTS/route.guide TECH.lef PICTURE.png [PIXELS_PER_GCELL]

Demand is counted from the route guides that global routing hands to detailed routing: a net counts once on every
gcell that its guides cover. Capacity is the gcell's size over the layer's pitch, with no deduction for the power
straps, so a strap-heavy layer reads lower than the router saw it.
"""

import struct
import sys
import zlib
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_tech(path):
    pitch, direction, units = {}, {}, 1000
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            units = int(float(words[2]))
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer in LAYERS and words[0] == "PITCH" and layer not in pitch:
            pitch[layer] = [float(value) for value in words[1:3]]
        elif layer in LAYERS and words[0] == "DIRECTION":
            direction[layer] = words[1]
    missing = [name for name in LAYERS if name not in pitch or name not in direction]
    if missing:
        raise SystemExit(f"congestion picture: no pitch or direction for {missing} in {path}")
    # a pitch given as x and y: tracks of a horizontal layer step in y
    for name in LAYERS:
        values = pitch[name]
        pitch[name] = values[-1] if direction[name] == "HORIZONTAL" else values[0]
    return pitch, direction, units


def read_guides(path):
    guides = []
    net = 0
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] == ")":
            net += 1
        elif len(words) == 5 and words[4] in LAYERS:
            guides.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4], net))
    if not guides:
        raise SystemExit(f"congestion picture: no guide on {LAYERS[0]} to {LAYERS[-1]} in {path}")
    return guides


def colour(share):
    if share <= 0.5:
        level = share / 0.5
        return (255, 255, int(255 * (1 - level)))
    if share <= 1.0:
        level = (share - 0.5) / 0.5
        return (255, int(255 * (1 - level)), 0)
    return (128, 0, 0)


def write_png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: congestion_picture.py route.guide TECH.lef PICTURE.png [PIXELS_PER_GCELL]")
    guides = read_guides(sys.argv[1])
    pitch, direction, units = read_tech(sys.argv[2])
    scale = int(sys.argv[4]) if len(sys.argv) == 5 else 3

    # the gcell is the smallest guide edge
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _, _ in guides)
    columns = max(x1 for _, _, x1, _, _, _ in guides) // gcell
    rows = max(y1 for _, _, _, y1, _, _ in guides) // gcell

    # a net counts once on a gcell, however many of its guides overlap there
    covered = set()
    for x0, y0, x1, y1, layer, net in guides:
        for column in range(x0 // gcell, x1 // gcell):
            for row in range(y0 // gcell, y1 // gcell):
                covered.add((net, layer, column, row))
    demand = defaultdict(int)
    for _, layer, column, row in covered:
        demand[(layer, column, row)] += 1

    capacity = {layer: gcell / units / pitch[layer] for layer in LAYERS}
    share = [[0.0] * columns for _ in range(rows)]
    over = 0
    for (layer, column, row), nets in demand.items():
        if column < columns and row < rows:
            value = nets / capacity[layer]
            share[row][column] = max(share[row][column], value)
    for row in share:
        over += sum(1 for value in row if value > 1.0)

    pixels = []
    for row in reversed(range(rows)):
        line = [colour(share[row][column]) for column in range(columns) for _ in range(scale)]
        pixels.extend([line] * scale)
    write_png(sys.argv[3], pixels, columns * scale, rows * scale)

    flat = sorted(value for row in share for value in row)
    print(f"congestion picture: {columns} x {rows} gcells of {gcell / units:.3f} um, "
          f"median {flat[len(flat) // 2]:.0%}, 99th percentile {flat[int(len(flat) * 0.99)]:.0%}, "
          f"highest {flat[-1]:.0%}, {over} gcells over their tracks")


if __name__ == "__main__":
    main()
