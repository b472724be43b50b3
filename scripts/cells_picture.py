#!/usr/bin/env python3
"""Picture of the top's own cells, coloured by unit, over the partitions' outlines.

Reads the cell list that flow/mmu/cells_dump.tcl writes and writes a PNG with the Python standard
library alone (no imaging package is installed here). Usage: cells_picture.py CELLS.csv OUT.png
"""
import struct
import sys
import zlib

COLOURS = {
    "u_front": (40, 60, 200),
    "u_back": (200, 40, 40),
    "u_regs": (40, 160, 40),
    "u_inv": (150, 60, 170),
    "u_axi": (210, 150, 20),
    "clock": (0, 0, 0),
    "top": (110, 110, 110),
}
OTHER = (0, 150, 150)
SCALE = 2.0  # pixels per um


def png(width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main(cells, out):
    die_w = die_h = None
    shapes = []
    with open(cells) as lines:
        for line in lines:
            fields = line.rstrip("\n").split(",")
            if fields[0] == "die":
                die_w, die_h = float(fields[1]), float(fields[2])
                continue
            if len(fields) != 6:
                raise SystemExit(f"cells_picture: unparsed line: {line!r}")
            unit, name = fields[0], fields[1]
            x0, y0, x1, y1 = map(float, fields[2:])
            shapes.append((unit, x0, y0, x1, y1))
    if die_w is None or not shapes:
        raise SystemExit("cells_picture: no die line or no cells")
    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = rows[height - 1 - py]
            for px in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[3 * px:3 * px + 3] = bytes(colour)

    counts = {}
    for unit, x0, y0, x1, y1 in shapes:
        if unit == "partition":
            for edge in ((x0, y0, x1, y0 + 0.5), (x0, y1 - 0.5, x1, y1), (x0, y0, x0 + 0.5, y1), (x1 - 0.5, y0, x1, y1)):
                fill(*edge, (0, 0, 0))
            continue
        counts[unit] = counts.get(unit, 0) + 1
        fill(x0, y0, x1, y1, COLOURS.get(unit, OTHER))
    with open(out, "wb") as image:
        image.write(png(width, height, rows))
    for unit in sorted(counts):
        print(f"{unit}: {counts[unit]} cells, colour {COLOURS.get(unit, OTHER)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
