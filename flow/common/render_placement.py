#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# render_placement.py  Placed layout as a PNG picture
# -----------------------------------------------------------------------------
# Reads the layout facts that layout_facts.tcl writes (die, cells, macros,
# pins) and draws them without any imaging package.
import json
import struct
import sys
import zlib

SCALE = 6

WHITE  = (255, 255, 255)
LOGIC  = (170, 170, 170)
FLOP   = (60, 90, 200)
BUFFER = (60, 170, 60)
TAP    = (0, 0, 0)
MACRO  = (200, 50, 50)
PIN    = (230, 180, 0)


def colour(master):
    if master.startswith("SDFH"):
        return FLOP
    if master.startswith(("BUF", "HB")):
        return BUFFER
    if master.startswith("TAP"):
        return TAP
    return LOGIC


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(facts_path, picture_path, scale=SCALE):
    facts = json.load(open(facts_path))
    die = facts["die"]
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = [[WHITE] * width for _ in range(height)]

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(value * scale) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = image[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[x] = rgb

    # cells, then macros and pins on top
    for master, box in facts["cells"]:
        fill(box, colour(master))
    for macro in facts["macros"]:
        fill(macro["box"], MACRO)
    for pin in facts["pins"]:
        for box in pin["boxes"]:
            fill([box[0] - 0.2, box[1], box[2] + 0.2, box[3] + 1.0], PIN)

    # PNG, 8-bit RGB, no filter
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(picture_path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        picture.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else SCALE)
