# -----------------------------------------------------------------------------
# picture.py  Plain RGB pictures with captions, written as PNG
# -----------------------------------------------------------------------------
import struct
import zlib

# 5 x 7 glyphs, one 5-bit row a number, top row first
GLYPHS = {
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1E 11 11 11 11 11 1E", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F", "0": "0E 11 13 15 19 11 0E",
    "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F", "3": "1F 02 04 02 01 11 0E",
    "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E", "6": "06 08 10 1E 11 11 0E",
    "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E", "9": "0E 11 11 0F 01 02 0C",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08",
    ":": "00 0C 0C 00 0C 0C 00", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    "-": "00 00 00 1F 00 00 00", "_": "00 00 00 00 00 00 1F", "%": "18 19 02 04 08 13 03",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00",
}


class Picture:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.rows = [[background] * width for _ in range(height)]

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1)):
            row = self.rows[y]
            for x in range(max(0, x0), min(self.width, x1)):
                row[x] = rgb

    def text(self, x, y, words, rgb=(0, 0, 0), size=2):
        for character in words.upper():
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for line, bits in enumerate(glyph.split()):
                value = int(bits, 16)
                for column in range(5):
                    if value & (0x10 >> column):
                        self.box(x + column * size, y + line * size,
                                 x + (column + 1) * size, y + (line + 1) * size, rgb)
            x += 6 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.rows)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def ramp(fraction):
    """Blue through green and yellow to red."""
    fraction = min(1.0, max(0.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 40, 40))]
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if fraction <= end:
            part = (fraction - start) / (end - start)
            return tuple(int(a + (b - a) * part) for a, b in zip(low, high))
    return stops[-1][1]
