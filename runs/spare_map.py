#!/usr/bin/env python3
# ===========================================================================
# spare_map.py : picture of a level's spare clusters and ECO nets
# ===========================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit runs/spare_map.py -- DATABASE OUT.png [--used FILE] [--nets FILE]
#
# Macros are grey, logic cells green, free spares red, spares taken into
# use cyan, and each net that the ECO rerouted a yellow line from its driver
# to every load.

import argparse
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import common

WIDTH = 1800
COLOURS = {"macro": (90, 90, 90), "cell": (20, 110, 40), "spare": (255, 40, 40), "used": (0, 230, 255),
           "net": (255, 230, 0), "edge": (200, 200, 200)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="spare_map.py")
    parser.add_argument("database")
    parser.add_argument("out")
    parser.add_argument("--used", help="file of spare names taken into use")
    parser.add_argument("--nets", help="file of net names that the ECO rerouted")
    arguments = parser.parse_args(arguments)

    block = common.read_database(arguments.database).getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(WIDTH * height * 3)
    used = set(Path(arguments.used).read_text().split()) if arguments.used else set()
    rerouted = set(Path(arguments.nets).read_text().split()) if arguments.nets else set()

    def point(x, y):
        return int((x - die.xMin()) * scale), height - 1 - int((y - die.yMin()) * scale)

    def fill(box, colour, grow=0):
        x0, y1 = point(box.xMin(), box.yMin())
        x1, y0 = point(box.xMax(), box.yMax())
        for y in range(max(0, y0 - grow), min(height, y1 + grow + 1)):
            for x in range(max(0, x0 - grow), min(WIDTH, x1 + grow + 1)):
                pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(colour)

    def line(a, b, colour):
        (x0, y0), (x1, y1) = a, b
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step // steps
            y = y0 + (y1 - y0) * step // steps
            if 0 <= x < WIDTH and 0 <= y < height:
                pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(colour)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), COLOURS["macro"])
        elif master.getType() == "CORE" and not inst.getName().startswith("spare_"):
            fill(inst.getBBox(), COLOURS["cell"])
    for net in block.getNets():
        if net.getName() not in rerouted:
            continue
        pins = [iterm for iterm in net.getITerms()]
        drivers = [iterm for iterm in pins if iterm.isOutputSignal()]
        if not drivers:
            continue
        source = drivers[0].getInst().getBBox()
        start = point((source.xMin() + source.xMax()) // 2, (source.yMin() + source.yMax()) // 2)
        for iterm in pins:
            if iterm.isOutputSignal():
                continue
            box = iterm.getInst().getBBox()
            line(start, point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2), COLOURS["net"])
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            fill(inst.getBBox(), COLOURS["used" if inst.getName() in used else "spare"], grow=2)
    line(point(die.xMin(), die.yMin()), point(die.xMax(), die.yMin()), COLOURS["edge"])
    line(point(die.xMin(), die.yMax()), point(die.xMax(), die.yMax()), COLOURS["edge"])
    line(point(die.xMin(), die.yMin()), point(die.xMin(), die.yMax()), COLOURS["edge"])
    line(point(die.xMax(), die.yMin()), point(die.xMax(), die.yMax()), COLOURS["edge"])
    write_png(arguments.out, WIDTH, height, pixels)
    print(f"spare_map: {arguments.out}, {WIDTH} x {height}")


main()
