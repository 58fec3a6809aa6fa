#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# m7_picture.py  The routed top's M7 signal and clock wires as a PNG picture
# -----------------------------------------------------------------------------
# Reads the routed DEF, keeps the M7 segments of the regular nets (supply
# straps are special nets and are left out), and draws them over the die and
# the slices' outlines: signal wires in red, clock wires in blue. Prints how
# many nets have M7 and their M7 length, and fails if the DEF has no NETS
# section, no die area or no slice.
#
#   m7_picture.py --def DEF --lef SLICE_LEF --out PNG [--width PX] [--macro cre_slice]
import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(route_text):
    """M7 segments of one net's routing statements, as (x1, y1, x2, y2)."""
    found = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", route_text)[1:]:
        words = statement.split()
        if not words or words[0] != "M7":
            continue
        points, last = [], None
        for match in POINT.finditer(statement):
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--macro", default="cre_slice")
    parser.add_argument("--lef", required=True, help="the macro's LEF abstract, for its size")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not die or not units or not nets_section:
        print("m7_picture: the DEF lacks DIEAREA, UNITS or a NETS section", file=sys.stderr)
        return 1
    dbu = int(units.group(1))
    macros = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+" + re.escape(arguments.macro) +
                             r"\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        macros.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not macros:
        print(f"m7_picture: no {arguments.macro} instance in the DEF", file=sys.stderr)
        return 1

    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("M7")
    outline = layout.layer(1, 0)
    signal = layout.layer(2, 0)
    clock = layout.layer(3, 0)
    edge = max(1, int(0.4 * dbu))

    def frame(a, b, c, d):
        """A box's outline as four thin boxes, so that it is not filled."""
        for box in (kdb.Box(a, b, c, b + edge), kdb.Box(a, d - edge, c, d),
                    kdb.Box(a, b, a + edge, d), kdb.Box(c - edge, b, c, d)):
            top.shapes(outline).insert(box)

    x1, y1, x2, y2 = (int(value) for value in die.groups())
    frame(x1, y1, x2, y2)

    size = re.search(r"^MACRO\s+" + re.escape(arguments.macro) + r"\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                     open(arguments.lef).read(), re.M | re.S)
    if not size:
        print(f"m7_picture: no SIZE for {arguments.macro} in {arguments.lef}", file=sys.stderr)
        return 1
    width, height = (round(float(value) * dbu) for value in size.groups())
    for _, x, y in macros:
        frame(x, y, x + width, y + height)

    half = max(1, int(0.25 * dbu))  # drawn 0.5 um wide, so that one wire shows
    nets = {"signal": 0, "clock": 0}
    length = {"signal": 0, "clock": 0}
    for block in re.split(r"\n\s*-\s+", nets_section.group(1))[1:]:
        kind = "clock" if re.search(r"\+\s+USE\s+CLOCK", block) else "signal"
        found = segments(block)
        if not found:
            continue
        nets[kind] += 1
        for a, b, c, d in found:
            length[kind] += (c - a) + (d - b)
            top.shapes(clock if kind == "clock" else signal).insert(
                kdb.Box(a - half, b - half, c + half, d + half))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    for layer, colour in ((outline, 0x606060), (signal, 0xd02020), (clock, 0x2040d0)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = 0
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = top.dbbox()
    picture_height = int(arguments.width * box.height() / box.width())
    view.resize(arguments.width, picture_height)
    view.zoom_box(box)
    view.save_image(arguments.out, arguments.width, picture_height)
    for kind in ("signal", "clock"):
        print(f"m7_picture: {nets[kind]} {kind} nets with M7, {length[kind] / dbu:.0f} um of M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
