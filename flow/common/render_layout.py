#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# render_layout.py  Routed layout from its GDS as a PNG picture
# -----------------------------------------------------------------------------
import sys

import klayout.lay as lay


def main(gds_path, layers_path, picture_path, width=720):
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.load_layer_props(layers_path)
    view.max_hier()
    view.zoom_fit()

    # Signal and supply metal only, so that the picture shows the routing
    # and the macros' outlines rather than the cell layouts.
    shown = {"M2", "M3", "M4", "M5", "M6"}
    layer = view.begin_layers()
    while not layer.at_end():
        words = layer.current().name.split()
        layer.current().visible = len(words) > 4 and words[3] in shown and words[4] == "drawing"
        layer.next()

    # The picture takes the die's proportions, not the view's.
    layout = view.cellview(0).layout()
    box = view.cellview(0).cell.dbbox()
    width = int(width)
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(picture_path, width, height)


if __name__ == "__main__":
    main(*sys.argv[1:5])
