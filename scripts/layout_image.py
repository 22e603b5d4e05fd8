#!/usr/bin/env python3
"""Layout picture of the placed block, drawn by KLayout from the placement stage's box list."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Colour of each kind of instance, and the order in which they are drawn
KINDS = {
    "die": (0, 0x000000),
    "macro": (1, 0x808080),
    "gather": (2, 0x2ca02c),
    "ahb": (3, 0xd62728),
    "l2": (4, 0x9467bd),
    "flop": (5, 0xff7f0e),
    "logic": (6, 0x1f77b4),
    "tap": (7, 0xc8c8c8),
}


def main():
    parser = argparse.ArgumentParser(description="Draw the placed block to PNG")
    parser.add_argument("boxes", help="lines of: kind x0 y0 x1 y1, in um")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Put each kind on its own layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("andijan_lsu")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in KINDS.items()}
    count = 0
    with open(args.boxes) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in layers:
                continue
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            shape = db.DBox(x0, y0, x1, y1)
            if fields[0] == "die":
                top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                           db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
            else:
                top.shapes(layers[fields[0]]).insert(shape)
            count += 1
    print(f"image: {count} boxes from {args.boxes}")

    # Draw each layer solid in its colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, (number, colour) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width()) + 8
    view.save_image(args.output, args.width, height)
    print(f"image: wrote {args.output} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
