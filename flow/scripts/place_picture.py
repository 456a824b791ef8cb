#!/usr/bin/env python3

import struct
import sys
import zlib

import numpy
import odb

# Macros grey, SRAMs blue, scan flops orange, clock gates red, other cells green
COLOURS = {
    "background": (16, 16, 24),
    "core": (40, 40, 52),
    "macro": (120, 120, 130),
    "sram": (70, 110, 200),
    "flop": (240, 150, 40),
    "gate": (230, 50, 50),
    "cell": (60, 170, 90),
    "pin": (255, 255, 255),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    db = odb.dbDatabase.create()
    db = odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def fill(box, colour, grow=0):
        x0 = int((box.xMin() - die.xMin()) * scale) - grow
        x1 = int((box.xMax() - die.xMin()) * scale) + grow
        y0 = int((die.yMax() - box.yMax()) * scale) - grow
        y1 = int((die.yMax() - box.yMin()) * scale) + grow
        image[max(0, y0):min(height, max(y1, y0 + 1)), max(0, x0):min(width, max(x1, x0 + 1))] = colour

    fill(block.getCoreArea(), COLOURS["core"])
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "NONE":
            continue
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            kind = "sram" if name.startswith("fakeram") else "macro"
        elif name.startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        elif name.startswith("SDFH"):
            kind = "flop"
        elif name.startswith("ICG"):
            kind = "gate"
        else:
            kind = "cell"
        fill(inst.getBBox(), COLOURS[kind])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, COLOURS["pin"], grow=1)
    write_png(png_path, image)


if __name__ == "__main__":
    main()
