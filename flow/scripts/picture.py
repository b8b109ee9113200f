"""Draws a placed database as a small PNG: cell density in grey, macros in green, blockages in olive,
signal pins in yellow.

    openroad -python -exit flow/scripts/picture.py DATABASE.odb PICTURE.png [WIDTH_PIXELS]
"""

import struct
import sys
import zlib

import odb

MACRO = (150, 200, 110)
BLOCKAGE = (90, 110, 40)
PIN = (230, 230, 80)
BACKGROUND = (10, 10, 10)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, round(die.dy() * scale))

    def span(box):
        x1 = int((box.xMin() - die.xMin()) * scale)
        x2 = max(x1 + 1, int((box.xMax() - die.xMin()) * scale))
        y1 = int((die.yMax() - box.yMax()) * scale)
        y2 = max(y1 + 1, int((die.yMax() - box.yMin()) * scale))
        return max(0, x1), min(width, x2), max(0, y1), min(height, y2)

    # cell area in each pixel, as a share of the pixel
    coverage = [0.0] * (width * height)
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append(box)
            continue
        if not inst.isPlaced():
            continue
        x1, x2, y1, y2 = span(box)
        share = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale / ((x2 - x1) * (y2 - y1))
        for y in range(y1, y2):
            for x in range(x1, x2):
                coverage[y * width + x] += share

    pixels = bytearray()
    for value in coverage:
        level = int(BACKGROUND[0] + min(1.0, value) * 200)
        pixels += bytes((level, level, level))

    def paint(box, colour):
        x1, x2, y1, y2 = span(box)
        for y in range(y1, y2):
            for x in range(x1, x2):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for blockage in block.getBlockages():
        paint(blockage.getBBox(), BLOCKAGE)
    for box in macros:
        paint(box, MACRO)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                paint(shape, PIN)
    write_png(picture, width, height, pixels)
    print(f"picture {picture}: {width} x {height} pixels")


main()
