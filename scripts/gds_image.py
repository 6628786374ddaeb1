#!/usr/bin/env python3
# ============================================================================
# gds_image.py
# Picture of the final GDS with fill and seal ring
# ============================================================================

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS as a PNG")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_box(box)
    if not view.save_image(args.output, args.width, height):
        sys.exit("gds_image: no picture written")
    print(f"gds_image: wrote {args.output}, {args.width} x {height}")


if __name__ == "__main__":
    main()
