#!/usr/bin/env python3
"""Layout picture"""
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1000
ROUTING = {20: ("M2", 0x9fd89f), 30: ("M3", 0x2ca02c), 40: ("M4", 0x1f77b4)}
MACRO_COLOR = 0x404040


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py LAYOUT.gds PICTURE.png")
    gds_file, png_file = sys.argv[1:]

    print(f"layout_picture: loading {gds_file}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_file, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Draw each macro as a solid block on a layer of its own
    outline = layout.layer(db.LayerInfo(1000, 0, "macros"))
    macros = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            top.shapes(outline).insert(instance.bbox())
            macros += 1
    print(f"layout_picture: {macros} macros", flush=True)

    # Show the signal routing on M2 to M4 under the macros
    # M5 and above carry the supply straps, which would cover the rest.
    view.clear_layers()
    for number, (name, color) in ROUTING.items():
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.name = name
        node.fill_color = node.frame_color = color
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerProperties()
    node.source = "1000/0"
    node.name = "macros"
    node.fill_color = node.frame_color = MACRO_COLOR
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    # Size the picture to the die's aspect
    box = top.dbbox()
    height = round(WIDTH * box.height() / box.width())
    view.save_image(png_file, WIDTH, height)
    print(f"layout_picture: wrote {png_file} ({WIDTH} x {height})", flush=True)


if __name__ == "__main__":
    main()
