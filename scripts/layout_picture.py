#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# PNG picture of a GDS with the platform's layer colours
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", default="", help="comma-separated layer numbers to hide")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    hidden = {int(layer) for layer in args.hide.split(",") if layer}
    for node in view.each_layer():
        if node.source_layer in hidden:
            node.visible = False

    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: no top cell in {args.gds}")
    box = top.dbbox()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: {args.png}, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
