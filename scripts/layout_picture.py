#!/usr/bin/env python3
"""Layout picture"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1000
ROUTING = {20: ("M2", 0x9fd89f), 30: ("M3", 0x2ca02c), 40: ("M4", 0x1f77b4)}
MACRO_COLOR = 0x404040


def macro_boxes(def_file, lef_files):
    """Placed macros from the DEF, sized by their LEF views"""
    sizes = {}
    for lef_file in lef_files:
        text = open(lef_file).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if master in sizes:
            width, height = sizes[master]
            boxes.append(db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py LAYOUT.gds PICTURE.png LAYOUT.def MACRO.lef...")
    gds_file, png_file, def_file = sys.argv[1:4]
    lef_files = sys.argv[4:]

    print(f"layout_picture: loading {gds_file}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_file, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Draw each macro as a solid block on a layer of its own
    # The macros' GDS cells are empty abstracts, so their outlines come from the DEF and LEF.
    outline = layout.layer(db.LayerInfo(1000, 0, "macros"))
    boxes = macro_boxes(def_file, lef_files)
    for box in boxes:
        top.shapes(outline).insert(box)
    print(f"layout_picture: {len(boxes)} macros", flush=True)

    # Show the macros above the signal routing on M2 to M4
    # M5 and above carry the supply straps, which would cover the rest.
    view.clear_layers()
    node = lay.LayerProperties()
    node.source = "1000/0"
    node.name = "macros"
    node.fill_color = node.frame_color = MACRO_COLOR
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    for number, (name, color) in ROUTING.items():
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.name = name
        node.fill_color = node.frame_color = color
        node.dither_pattern = 1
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
