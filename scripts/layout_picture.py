#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_picture.py  A routed layout's GDS as a PNG picture of chosen layers
# -----------------------------------------------------------------------------
# Draws the drawing purpose of the named metal layers, with the whole
# hierarchy, at the die's proportions: M2 to M6 for the routing picture,
# M7 alone for the nets that cross the slice rows.
#
#   layout_picture.py --gds GDS --layers LYP --out PNG [--width PX] [--metals M7]
import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--metals", nargs="+", default=["M2", "M3", "M4", "M5", "M6"])
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")

    shown = set(arguments.metals)
    found = set()
    layer = view.begin_layers()
    while not layer.at_end():
        words = layer.current().name.split()
        visible = len(words) > 4 and words[3] in shown and words[4] == "drawing"
        layer.current().visible = visible
        if visible:
            found.add(words[3])
        layer.next()
    missing = shown - found
    if missing:
        print(f"layout_picture: no drawing layer named {sorted(missing)} in {arguments.layers}",
              file=sys.stderr)
        return 1

    box = view.cellview(0).cell.dbbox()
    if box.empty() or box.width() <= 0:
        print(f"layout_picture: {arguments.gds} has an empty top cell", file=sys.stderr)
        return 1
    height = int(arguments.width * box.height() / box.width())
    view.resize(arguments.width, height)
    view.zoom_box(box)
    view.save_image(arguments.out, arguments.width, height)
    print(f"layout_picture: {arguments.out}, {arguments.width} x {height}, {' '.join(arguments.metals)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
