#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_picture.py  Chosen metal layers of a GDS as a PNG picture
# -----------------------------------------------------------------------------
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("layers", help="the platform's KLayout layer properties")
    parser.add_argument("picture")
    parser.add_argument("--show", nargs="+", default=["M7"])
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("background-color", "#ffffff")

    # Drawing layers named as in the platform's properties ("M7 ... drawing")
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        words = layer.current().name.split()
        visible = len(words) > 4 and words[3] in args.show and words[4] == "drawing"
        layer.current().visible = visible
        if visible:
            properties = layer.current().dup()
            properties.fill_color = 0x1f4fbf
            properties.frame_color = 0x1f4fbf
            properties.dither_pattern = 0
            view.set_layer_properties(layer, properties)
        shown += visible
        layer.next()
    if not shown:
        raise SystemExit(f"none of the layers {args.show} is in {args.layers}")

    box = view.cellview(0).cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.picture, args.width, height)


if __name__ == "__main__":
    main()
