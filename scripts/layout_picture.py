#!/usr/bin/env python3
"""Layout picture"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1400
REPAIR_CLASS = "clock tree, repair and taps"
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP)")
LOGIC_NAMES = re.compile(r"^(_\d+_|remap\d+)$")
VOTING_FANOUT = 32
UNIT_COLORS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0xb07aa1, 0x76b7b2, 0xedc948, 0x9c755f, 0xff9da7,
               0x2f4b7c, 0x8cd17d, 0xd37295]
SMALL_UNIT = 100
SMALL_CLASS = "smaller units"
SMALL_COLOR = 0x303030
REPAIR_COLOR = 0x8c8c8c
MACRO_FILL = 0xf2f2f2
MACRO_FRAME = 0x202020
STRAP_COLOR = 0xe0e0e0
TEXT_COLOR = 0x202020
PIN_GROUPS = [
    ("upstream (hs_*)", re.compile(r"^hs_"), 0x1f77b4),
    ("downstream (ds_*)", re.compile(r"^ds_"), 0xd62728),
    ("APB", re.compile(r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)\b"), 0x2ca02c),
    ("JTAG, scan and test", re.compile(r"^(tck|trst_n|tms|tdi|tdo|scan_|test_mode)"), 0x9467bd),
    ("clock and reset", re.compile(r"^(clk|rst_n)$"), 0x000000),
]
PIN_LENGTH = 2.5
PIN_WIDTH = 0.5
STRAP_WIDTH = 0.3
STRAP_TINT = 0.3
FONT = 2
TITLE_TEXT = 3.6
LEGEND_TEXT = 2.6
MACRO_TEXT = 3.2
CHARACTER_WIDTH = 1.05
NOTE_ROW = 3.0
LEGEND_WIDTH = 84.0
OVERSAMPLING = 1


def read_lef(paths):
    """Size of every LEF macro, in microns"""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    """Die, placed cells, pins, top straps and signal connectivity of a DEF"""
    design = {"components": [], "pins": [], "straps": [], "nets": []}
    section = None
    pin = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "DESIGN":
                design["name"] = words[1]
            elif head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    design["components"].append((words[1], words[2], int(match.group(1)), int(match.group(2)),
                                                 match.group(3)))
            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "rect": None, "at": None, "special": "SPECIAL" in line}
                    design["pins"].append(pin)
                rect = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if rect and pin["rect"] is None:
                    pin["rect"] = [int(value) for value in rect.groups()]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    pin["at"] = (int(placed.group(1)), int(placed.group(2)))
            elif section == "SPECIALNETS":
                strap = re.search(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if strap:
                    layer, width, x1, y1, x2, y2 = strap.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "NETS":
                if head == "-":
                    net = []
                    design["nets"].append(net)
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is not None:
                    connections, plus, _ = line.partition("+")
                    net.extend(instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", connections))
                    if plus or ";" in connections:
                        net = None
    if "die" not in design:
        sys.exit(f"layout_picture: no DIEAREA in {path}")
    return design


def unit_of(name):
    """Top-level unit of a hierarchical instance name"""
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else None


def assign_units(cells, nets):
    """Give each synthesis logic cell the unit that most of its neighbours belong to"""
    neighbours = {name: [] for name, kind in cells.items() if kind is None}
    for net in nets:
        if len(net) > VOTING_FANOUT:
            continue
        members = [instance for instance in net if instance in cells]
        for instance in members:
            if instance in neighbours:
                neighbours[instance].extend(other for other in members if other != instance)

    # Spread the units outwards from the named flops, one ring of logic per pass
    for step in range(50):
        found = {}
        for name, others in neighbours.items():
            votes = {}
            for other in others:
                unit = cells[other]
                if unit and unit != REPAIR_CLASS:
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        for name, unit in found.items():
            cells[name] = unit
            del neighbours[name]
    for name in neighbours:
        cells[name] = REPAIR_CLASS
    return len(neighbours)


def label(text, x, y, size, rotate=False, halign=db.HAlign.HAlignLeft):
    """A text size microns tall, centred vertically on its point"""
    shape = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, db.Point(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    return shape


def pin_group(name):
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if pattern.search(name):
            return index
    return len(PIN_GROUPS) - 1


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a DEF, coloured by top-level unit")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=WIDTH)
    args = parser.parse_args()

    sizes = read_lef(args.lef_files)
    print(f"layout_picture: {len(sizes)} LEF macros", flush=True)
    print(f"layout_picture: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    dbu = 1.0 / design["dbu"]
    print(f"layout_picture: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['straps'])} straps on M8 and M9, {len(design['nets'])} nets", flush=True)

    # Sort the cells into units, macros and the repair class
    # Synthesis flattens the logic into numbered names and only the registers keep
    # their hierarchy, so the logic cells take their unit from their neighbours below.
    cells = {}
    placed = []
    macros = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if SKIPPED_MASTERS.search(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith("fakeram"):
            macros.append((name, master, x, y, orient))
            continue
        placed.append((name, master, x, y, orient))
        unit = unit_of(name)
        if unit:
            cells[name] = unit
        elif LOGIC_NAMES.match(name):
            cells[name] = None
        else:
            cells[name] = REPAIR_CLASS
    if missing:
        sys.exit(f"layout_picture: no LEF size for {', '.join(sorted(missing))}")
    named = sum(1 for unit in cells.values() if unit and unit != REPAIR_CLASS)
    logic = sum(1 for unit in cells.values() if unit is None)
    print(f"layout_picture: {len(placed)} cells, {named} with a unit in the name, {logic} logic cells to assign, "
          f"{len(macros)} macros", flush=True)
    left = assign_units(cells, design["nets"])
    print(f"layout_picture: {logic - left} logic cells took a unit from their neighbours, {left} did not",
          flush=True)

    # Fold the units too small to see into one class
    counts = {}
    for unit in cells.values():
        counts[unit] = counts.get(unit, 0) + 1
    small = sorted(unit for unit in counts if unit != REPAIR_CLASS and counts[unit] < SMALL_UNIT)
    for name, unit in cells.items():
        if unit in small:
            cells[name] = SMALL_CLASS
    if small:
        counts[SMALL_CLASS] = sum(counts.pop(unit) for unit in small)
    print(f"layout_picture: {len(small)} units under {SMALL_UNIT} cells drawn as one class: {', '.join(small)}",
          flush=True)

    # Order the units by size, the small and repair classes last
    units = sorted((unit for unit in counts if unit not in (REPAIR_CLASS, SMALL_CLASS)),
                   key=lambda unit: (-counts[unit], unit))
    if len(units) > len(UNIT_COLORS):
        sys.exit(f"layout_picture: {len(units)} units but {len(UNIT_COLORS)} colours")
    classes = units + ([SMALL_CLASS] if small else []) + [REPAIR_CLASS]
    colors = dict(zip(units, UNIT_COLORS))
    colors[SMALL_CLASS] = SMALL_COLOR
    colors[REPAIR_CLASS] = REPAIR_COLOR
    for unit in classes:
        print(f"layout_picture:   {unit:<28} {counts[unit]:>7}", flush=True)

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)

    def shape_layer(number):
        return layout.layer(number, 0)

    def place_box(master, x, y, orient):
        width, height = (round(value / dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    # Add the cells, one layer per class
    layers = {unit: shape_layer(100 + index) for index, unit in enumerate(classes)}
    for name, master, x, y, orient in placed:
        top.shapes(layers[cells[name]]).insert(place_box(master, x, y, orient))

    # Add the top straps as thin lines
    straps = shape_layer(10)
    line = round(STRAP_WIDTH / dbu)
    for _, _, sx1, sy1, sx2, sy2 in design["straps"]:
        box = db.Box(min(sx1, sx2), min(sy1, sy2), max(sx1, sx2), max(sy1, sy2)).enlarged(line // 2, line // 2)
        top.shapes(straps).insert(box & die)

    # Add the macros with their names along them
    macro_fill = shape_layer(20)
    macro_frame = shape_layer(21)
    labels = shape_layer(30)
    edge = round(0.4 / dbu)
    for name, master, x, y, orient in macros:
        box = place_box(master, x, y, orient)
        top.shapes(macro_fill).insert(box)
        top.shapes(macro_frame).insert(db.Region(box) - db.Region(box.enlarged(-edge, -edge)))
        along = max(box.width(), box.height())
        size = min(round(MACRO_TEXT / dbu), round(0.9 * along / (CHARACTER_WIDTH * len(name))))
        top.shapes(labels).insert(label(name, box.center().x, box.center().y, size, box.height() > box.width(),
                                        db.HAlign.HAlignCenter))

    # Tint the cells and macros under the straps
    # The view has no transparency, so the straps over a colour are drawn in a paler shade of it.
    strap_region = db.Region(top.begin_shapes_rec(straps))
    tints = {}
    for number, layer in enumerate(list(layers.values()) + [macro_fill]):
        tints[layer] = shape_layer(300 + number)
        top.shapes(tints[layer]).insert(db.Region(top.begin_shapes_rec(layer)) & strap_region)

    # Add the signal pins as ticks outside the die edge
    pin_layers = [shape_layer(200 + index) for index in range(len(PIN_GROUPS))]
    length = round(PIN_LENGTH / dbu)
    half = round(PIN_WIDTH / dbu / 2)
    pin_counts = [0] * len(PIN_GROUPS)
    for pin in design["pins"]:
        if pin["special"] or pin["at"] is None:
            continue
        px, py = pin["at"]
        side = min((px - x0, "left"), (x1 - px, "right"), (py - y0, "bottom"), (y1 - py, "top"))[1]
        if side == "left":
            tick = db.Box(x0 - length, py - half, x0, py + half)
        elif side == "right":
            tick = db.Box(x1, py - half, x1 + length, py + half)
        elif side == "bottom":
            tick = db.Box(px - half, y0 - length, px + half, y0)
        else:
            tick = db.Box(px - half, y1, px + half, y1 + length)
        group = pin_group(pin["name"])
        pin_counts[group] += 1
        top.shapes(pin_layers[group]).insert(tick)
    print(f"layout_picture: {sum(pin_counts)} signal pins", flush=True)

    # Add the die outline
    outline = shape_layer(1)
    frame = round(0.5 / dbu)
    top.shapes(outline).insert(db.Region(die.enlarged(frame, frame)) - db.Region(die))

    # Add the title and, to the right of the die, the legend
    legend = shape_layer(31)
    size = round(LEGEND_TEXT / dbu)
    swatch = round(3.5 / dbu)
    row = round(6.0 / dbu)
    lx = x1 + round(8 / dbu)
    top_y = y1
    title = (f"{design['name']} placement by top-level unit ({args.def_file.rsplit('/', 1)[-1]}, "
             f"die {(x1 - x0) * dbu:.1f} x {(y1 - y0) * dbu:.1f} um)")
    top.shapes(legend).insert(label(title, x0, y1 + round(7 / dbu), round(TITLE_TEXT / dbu)))
    entries = [(layers[unit], f"{unit}  {counts[unit]}") for unit in classes]
    entries.append((macro_fill, "SRAM macros"))
    entries.append((straps, "M8/M9 power straps"))
    entries += [(pin_layers[index], f"pins: {name}  {pin_counts[index]}")
                for index, (name, _, _) in enumerate(PIN_GROUPS)]
    notes = {}
    if small:
        notes[layers[SMALL_CLASS]] = wrap(sorted({re.sub(r"(\d+|_hi|_lo)$", "*", unit) for unit in small}))
    for layer, text in entries:
        middle = top_y - swatch // 2
        if layer == straps:
            top.shapes(layer).insert(db.Box(lx, middle - line, lx + swatch, middle + line))
        else:
            top.shapes(layer).insert(db.Box(lx, top_y - swatch, lx + swatch, top_y))
        if layer == macro_fill:
            key = db.Box(lx, top_y - swatch, lx + swatch, top_y)
            top.shapes(macro_frame).insert(db.Region(key) - db.Region(key.enlarged(-edge, -edge)))
        top.shapes(legend).insert(label(text, lx + swatch + round(2 / dbu), middle, size))
        top_y -= row
        for note in notes.get(layer, []):
            note_y = top_y + round(0.8 / dbu)
            top.shapes(legend).insert(label(note, lx + swatch + round(2 / dbu), note_y, round(0.8 * size)))
            top_y -= round(NOTE_ROW / dbu)
        if layer in notes:
            top_y -= round(NOTE_ROW / dbu)
    frame_box = db.Box(x0 - length - round(2 / dbu), y0 - length - round(2 / dbu),
                       lx + round(LEGEND_WIDTH / dbu), y1 + round(11 / dbu))

    # Render, each layer above the ones before it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", str(FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{TEXT_COLOR:06x}")
    view.show_layout(layout, False)
    view.clear_layers()
    order = [(straps, STRAP_COLOR)] + [(layers[unit], colors[unit]) for unit in reversed(classes)]
    order += [(tints[layer], paler(colors[unit])) for unit, layer in layers.items()]
    order += [(macro_fill, MACRO_FILL), (tints[macro_fill], paler(MACRO_FILL)), (macro_frame, MACRO_FRAME),
              (labels, TEXT_COLOR), (outline, MACRO_FRAME), (legend, TEXT_COLOR)]
    order += [(pin_layers[index], color) for index, (_, _, color) in enumerate(PIN_GROUPS)]
    for layer, color in order:
        node = lay.LayerProperties()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = node.frame_color = color
        node.dither_pattern = 0
        # Hide the mark that the view draws at each text's origin in the frame colour
        if layer in (labels, legend):
            node.frame_color = MACRO_FILL if layer == labels else 0xffffff
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = frame_box.to_dtype(dbu)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png_file, args.width, height, 0, OVERSAMPLING, 0, box, False)
    print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})", flush=True)


def paler(color):
    """A colour moved towards white by the strap tint"""
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * STRAP_TINT) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def wrap(names, width=30):
    """Names joined by commas, in lines of at most width characters"""
    lines = [""]
    for name in names:
        if lines[-1] and len(lines[-1]) + len(name) + 2 > width:
            lines[-1] += ","
            lines.append("")
        lines[-1] += (", " if lines[-1] else "") + name
    return lines


if __name__ == "__main__":
    main()
