#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# place_image.py  Placed top as a PNG picture
# -----------------------------------------------------------------------------
import re
import struct
import sys
import zlib

SCALE = 3
COLOURS = {
    "slice":   (205, 92, 92),
    "drain":   (65, 105, 225),
    "ingress": (46, 139, 87),
    "jobs":    (218, 165, 32),
    "control": (148, 0, 211),
    "other":   (150, 150, 150),
    "pin":     (0, 0, 0),
    "overflow": (255, 0, 0),
}
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(boxes_path, image_path, congestion_path=None):
    with open(boxes_path) as boxes:
        records = [line.split() for line in boxes if line.strip()]

    # Overflowed global-route cells from the congestion report, drawn last
    if congestion_path:
        with open(congestion_path) as congestion:
            for match in BOX.finditer(congestion.read()):
                records.append(["overflow", *match.groups()])
    die = [float(value) for value in records[0][1:]]
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    # Slices first, so that cells and pins stay visible over their edges
    order = sorted(records[1:], key=lambda record: (record[0] != "slice", record[0] == "overflow"))
    for kind, *values in order:
        x0, y0, x1, y1 = [float(value) for value in values]
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5
        colour = bytes(COLOURS[kind])
        left = max(0, int((x0 - die[0]) * SCALE))
        right = min(width - 1, int((x1 - die[0]) * SCALE))
        bottom = max(0, int((y0 - die[1]) * SCALE))
        top = min(height - 1, int((y1 - die[1]) * SCALE))
        for row in range(bottom, top + 1):
            line = pixels[height - 1 - row]
            line[3 * left:3 * (right + 1)] = colour * (right - left + 1)

    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(image_path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        image.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(*sys.argv[1:4])
