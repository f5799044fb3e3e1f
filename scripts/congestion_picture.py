#!/usr/bin/env python3
"""Congestion picture"""
import argparse
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

from layout_picture import FONT, label, read_lef

WIDTH = 1300
GCELL = 0.57
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
PITCHES = {"M2": 0.27 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
GLOBAL_ROUTE_SCRIPT = "flow/grt.tcl"
LAYERS_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MACRO_LAYERS = ("M2", "M3", "M4")
STRAP_LAYERS = ("M5", "M6", "M7")
ACCESS_WEIGHT = 0.25
BINS = [0.2, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0]
BIN_COLORS = [0xffffd9, 0xedf8b1, 0xc7e9b4, 0x7fcdbb, 0x41b6c4, 0x1d91c0, 0x225ea8, 0x253494, 0x081d58]
MARKER_COLOR = 0xe31a1c
LATE_MARKER_COLOR = 0xff7f00
MARKER_SIZE = 3.4
MARKER_LINE = 0.45
MACRO_COLOR = 0x000000
BLOCKAGE_COLOR = 0x6a3d9a
TEXT_COLOR = 0x202020
MACRO_TEXT = 3.2
CHARACTER_WIDTH = 1.05
TITLE_TEXT = 3.6
LEGEND_TEXT = 2.5
LEGEND_WIDTH = 78.0
NOTE_TEXT = 2.3
TOP_COUNT = 10


def read_def(path):
    """Die, gcell grid, macros, soft blockages and power straps of a DEF"""
    design = {"macros": [], "blockages": [], "straps": [], "grid": {}}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif head == "GCELLGRID":
                design["grid"].setdefault(words[1], (int(words[2]), int(words[4]), int(words[6])))
            elif head in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                section = head
            elif head == "NETS":
                break
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-" and words[2].startswith("fakeram"):
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    sys.exit(f"congestion_picture: macro {words[1]} has no placement in {path}")
                design["macros"].append((words[1], words[2], int(match.group(1)), int(match.group(2)),
                                         match.group(3)))
            elif section == "BLOCKAGES" and "PLACEMENT" in line and "SOFT" in line:
                corners = [int(value) for value in re.findall(r"-?\d+", line.partition("RECT")[2])[:4]]
                design["blockages"].append(corners)
            elif section == "SPECIALNETS":
                strap = re.search(r"(M[5-7]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if strap and int(strap.group(2)) > 0:
                    layer, width, x1, y1, x2, y2 = strap.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    if "die" not in design or "dbu" not in design:
        sys.exit(f"congestion_picture: no DIEAREA or UNITS in {path}")
    return design


def read_guides(path, layers):
    """Guide boxes as arrays of net, layer index and corners, in DEF units"""
    index = {layer: number for number, layer in enumerate(layers)}
    nets, layer_ids, corners = [], [], []
    net = -1
    names = 0
    skipped = 0
    with open(path) as guide_file:
        for number, line in enumerate(guide_file, 1):
            words = line.split()
            if len(words) == 5:
                layer = index.get(words[4])
                if layer is None:
                    skipped += 1
                    continue
                nets.append(net)
                layer_ids.append(layer)
                corners.append(words[:4])
            elif len(words) == 1 and words[0] not in "()":
                net += 1
                names += 1
            elif len(words) != 1:
                sys.exit(f"congestion_picture: {path}:{number}: cannot read '{line.rstrip()}'")
    if not corners:
        sys.exit(f"congestion_picture: no guide boxes on {', '.join(layers)} in {path}")
    return np.array(nets), np.array(layer_ids), np.array(corners, dtype=np.int64), names, skipped


def read_report(path):
    """Overflowing gcells of a congestion report, as (direction, x1, y1, x2, y2, capacity, usage) in microns"""
    entries = []
    block = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                match = re.match(r"violation type: (Horizontal|Vertical) congestion$", text)
                if not match:
                    sys.exit(f"congestion_picture: {path}:{number}: unknown violation '{text}'")
                block = {"direction": match.group(1)}
            elif text.startswith("srcs:"):
                continue
            elif text.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+)", text)
                if not match:
                    sys.exit(f"congestion_picture: {path}:{number}: cannot read '{text}'")
                block["capacity"], block["usage"] = (int(value) for value in match.groups())
            elif text.startswith("bbox"):
                values = re.findall(r"-?\d+\.?\d*", text)
                if len(values) < 4 or "direction" not in block or "capacity" not in block:
                    sys.exit(f"congestion_picture: {path}:{number}: incomplete violation")
                entries.append((block["direction"], *(float(value) for value in values[:4]),
                                block["capacity"], block["usage"]))
                block = {}
            else:
                sys.exit(f"congestion_picture: {path}:{number}: cannot read '{text}'")
    return entries


def placed_box(sizes, master, x, y, orient, dbu):
    if master not in sizes:
        sys.exit(f"congestion_picture: no LEF size for {master}")
    width, height = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(low, high, edges):
    """Length of [low, high] inside each interval between consecutive edges"""
    return np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0, None)


def block_tracks(free, layer, box, margin, x_edges, y_edges):
    """Take an obstruction off the track length of the gcells that it covers"""
    x1, y1, x2, y2 = box
    if layer in HORIZONTAL:
        along = overlaps(x1, x2, x_edges) / np.diff(x_edges)
        cross = overlaps(y1 - margin, y2 + margin, y_edges)
        free -= cross[:, None] * along[None, :]
    else:
        along = overlaps(y1, y2, y_edges) / np.diff(y_edges)
        cross = overlaps(x1 - margin, x2 + margin, x_edges)
        free -= along[:, None] * cross[None, :]



def layer_adjustments(path, layers):
    """Share of each layer's tracks that the global route holds back, as its script sets it."""
    adjustments = {}
    with open(path) as script:
        for line in script:
            words = line.split()
            if words[:1] != ["set_global_routing_layer_adjustment"] or len(words) != 3:
                continue
            low, _, high = words[1].partition("-")
            names = LAYERS_ORDER[LAYERS_ORDER.index(low):LAYERS_ORDER.index(high or low) + 1]
            for name in names:
                adjustments[name] = float(words[2])
    missing = [layer for layer in layers if layer not in adjustments]
    if missing:
        sys.exit(f"congestion_picture: {path} sets no adjustment for {' '.join(missing)}")
    return adjustments

def main():
    parser = argparse.ArgumentParser(description="Draw the routing demand of a global route against its tracks")
    parser.add_argument("guide_file")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--report", action="append", default=[], help="congestion report of the router")
    parser.add_argument("--access-weight", type=float, default=ACCESS_WEIGHT)
    parser.add_argument("--width", type=int, default=WIDTH)
    parser.add_argument("--details", action="store_true", help="print each reported overflow beside the estimate")
    args = parser.parse_args()

    run = os.path.dirname(os.path.normpath(args.def_file)) or "."
    stage = os.path.splitext(os.path.basename(args.def_file))[0]
    sizes = read_lef(args.lef_files)
    print(f"congestion_picture: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    step = round(GCELL * dbu)
    if x0 or y0 or any(start or pitch != step for start, _, pitch in design["grid"].values()):
        sys.exit(f"congestion_picture: the gcell grid is not {GCELL} um from the origin in {args.def_file}")

    # Stretch the last gcell of each axis to the die edge, as the router does
    columns = design["grid"]["X"][1] if "X" in design["grid"] else max(1, (x1 - x0) // step)
    rows = design["grid"]["Y"][1] if "Y" in design["grid"] else max(1, (y1 - y0) // step)
    x_edges = np.minimum(np.arange(columns + 1) * step, x1).astype(float)
    y_edges = np.minimum(np.arange(rows + 1) * step, y1).astype(float)
    x_edges[-1], y_edges[-1] = x1, y1
    print(f"congestion_picture: die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {columns} x {rows} gcells of "
          f"{step / dbu:.2f} um, {len(design['macros'])} macros, {len(design['blockages'])} soft blockages, "
          f"{len(design['straps'])} straps on M5 to M7", flush=True)

    # Count the nets on each layer and gcell
    # A net counts once per layer and gcell. Boxes one gcell long along the layer are
    # pin access and via stacks, which take tracks but cross no gcell edge, so they
    # count at the access weight only.
    layers = HORIZONTAL + VERTICAL
    adjustments = layer_adjustments(GLOBAL_ROUTE_SCRIPT, layers)
    print(f"congestion_picture: reading {args.guide_file}", flush=True)
    nets, layer_ids, boxes, net_count, skipped = read_guides(args.guide_file, layers)
    print(f"congestion_picture: {net_count} nets, {len(boxes)} guide boxes on M2 to M7, {skipped} on other layers",
          flush=True)
    first_x = np.clip(boxes[:, 0] // step, 0, columns - 1)
    first_y = np.clip(boxes[:, 1] // step, 0, rows - 1)
    span_x = np.clip(-(-boxes[:, 2] // step), first_x + 1, columns) - first_x
    span_y = np.clip(-(-boxes[:, 3] // step), first_y + 1, rows) - first_y
    horizontal = layer_ids < len(HORIZONTAL)
    along = np.where(horizontal, span_x, span_y)
    weights = np.where(along >= 2, 1.0, args.access_weight)
    print(f"congestion_picture: {np.count_nonzero(along < 2)} boxes one gcell long", flush=True)
    counts = span_x * span_y
    owner = np.repeat(np.arange(len(boxes)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    cell = (first_y[owner] + offset // span_x[owner]) * columns + first_x[owner] + offset % span_x[owner]
    key = (nets[owner].astype(np.int64) * len(layers) + layer_ids[owner]) * (rows * columns) + cell
    order = np.lexsort((-weights[owner], key))
    key = key[order]
    first = np.concatenate(([True], key[1:] != key[:-1]))
    key = key[first]
    kept = weights[owner][order][first]
    layer_of = (key // (rows * columns)) % len(layers)
    demand = np.zeros((len(layers), rows * columns))
    for number in range(len(layers)):
        chosen = layer_of == number
        demand[number] = np.bincount(key[chosen] % (rows * columns), kept[chosen], rows * columns)
    demand = demand.reshape(len(layers), rows, columns)

    # Estimate the tracks of each layer and gcell
    # The macros block M2 to M4 outright, and a gcell on a macro edge keeps the share
    # of those tracks that lies off the macro. Each power strap takes its width and half
    # a pitch either side off M5 to M7, which stands for the spacing of its neighbours.
    macro_boxes = [(name, placed_box(sizes, master, x, y, orient, dbu)) for name, master, x, y, orient in design["macros"]]
    capacity = np.zeros((len(layers), rows, columns))
    x_width = np.diff(x_edges)
    y_height = np.diff(y_edges)
    for number, layer in enumerate(layers):
        pitch = PITCHES[layer] * dbu
        free = np.tile(y_height[:, None], (1, columns)) if layer in HORIZONTAL else np.tile(x_width, (rows, 1))
        if layer in MACRO_LAYERS:
            for _, box in macro_boxes:
                block_tracks(free, layer, box, 0, x_edges, y_edges)
        if layer in STRAP_LAYERS:
            for strap_layer, width, sx1, sy1, sx2, sy2 in design["straps"]:
                if strap_layer == layer:
                    box = (min(sx1, sx2) - width / 2, min(sy1, sy2) - width / 2,
                           max(sx1, sx2) + width / 2, max(sy1, sy2) + width / 2)
                    block_tracks(free, layer, box, pitch / 2, x_edges, y_edges)
        capacity[number] = np.clip(free, 0, None) / pitch * (1 - adjustments[layer])
    for number, layer in enumerate(layers):
        print(f"congestion_picture:   {layer} demand {demand[number].sum():9.0f}, tracks {capacity[number].sum():9.0f}, "
              f"mean tracks per gcell {capacity[number].mean():5.1f}", flush=True)

    # Take the larger of the two directions on each gcell
    split = len(HORIZONTAL)
    ratios = []
    for part in (slice(0, split), slice(split, None)):
        used = demand[part].sum(axis=0)
        tracks = capacity[part].sum(axis=0)
        ratios.append(np.divide(used, tracks, out=np.where(used > 0, np.inf, 0.0), where=tracks > 0.5))
    ratio_h, ratio_v = ratios
    ratio = np.maximum(ratio_h, ratio_v)

    # Read the overflow of the router and set the estimate beside it
    reports = []
    for path in args.report:
        if not os.path.exists(path):
            sys.exit(f"congestion_picture: no report {path}")
        entries = read_report(path)
        cells = {}
        for direction, ex1, ey1, ex2, ey2, report_capacity, usage in entries:
            column = min(int((ex1 + ex2) / 2 * dbu // step), columns - 1)
            row = min(int((ey1 + ey2) / 2 * dbu // step), rows - 1)
            cells[(column, row)] = max(cells.get((column, row), 0), ratio[row, column])
            if args.details:
                part = slice(0, split) if direction == "Horizontal" else slice(split, None)
                estimate = ratio_h if direction == "Horizontal" else ratio_v
                print(f"congestion_picture:   {direction[0]} ({ex1:7.2f}, {ey1:7.2f}) router {usage:>3}/{report_capacity:<3}"
                      f" estimate {demand[part, row, column].sum():5.1f}/{capacity[part, row, column].sum():5.1f}"
                      f" ratio {estimate[row, column]:.2f}", flush=True)
        horizontal_count = sum(1 for entry in entries if entry[0] == "Horizontal")
        hot = sum(1 for value in cells.values() if value >= 0.9)
        reports.append((path, entries, set(cells)))
        print(f"congestion_picture: {path}: {len(entries)} overflowing edges on {len(cells)} gcells "
              f"({horizontal_count} horizontal, {len(entries) - horizontal_count} vertical), "
              f"{hot} of these gcells estimated at 0.9 or more", flush=True)

    # Print the gcells of highest ratio and the means
    finite = np.where(np.isfinite(ratio), ratio, -1)
    top = np.argsort(finite, axis=None)[::-1][:TOP_COUNT]
    marked = set().union(*(cells for _, _, cells in reports)) if reports else set()
    print(f"congestion_picture: {TOP_COUNT} gcells of highest estimated ratio", flush=True)
    for position in top:
        row, column = divmod(int(position), columns)
        near = min((max(abs(column - mx), abs(row - my)) for mx, my in marked), default=None)
        print(f"congestion_picture:   ({column * step / dbu:7.2f}, {row * step / dbu:7.2f}) um  ratio {ratio[row, column]:.2f}"
              f"  horizontal {ratio_h[row, column]:.2f}  vertical {ratio_v[row, column]:.2f}"
              + (f"  {near} gcells from a reported overflow" if near is not None else ""), flush=True)
    unbounded = np.count_nonzero(~np.isfinite(ratio))
    mean_h = ratio_h[np.isfinite(ratio_h)].mean()
    mean_v = ratio_v[np.isfinite(ratio_v)].mean()
    over = np.count_nonzero(ratio >= 1.0)
    print(f"congestion_picture: mean ratio horizontal {mean_h:.3f}, vertical {mean_v:.3f}; {over} gcells at 1.0 or more, "
          f"{unbounded} with demand and no tracks", flush=True)

    # Draw the heat map, one layer per colour band
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top_cell = layout.create_cell("congestion")

    def shape_layer(number):
        return layout.layer(number, 0)

    bands = np.digitize(np.where(np.isfinite(ratio), ratio, 1e9), BINS)
    band_layers = [shape_layer(100 + number) for number in range(len(BIN_COLORS))]
    for number, band_layer in enumerate(band_layers):
        region = db.Region()
        for row, column in zip(*np.nonzero(bands == number)):
            region.insert(db.Box(int(x_edges[column]), int(y_edges[row]), int(x_edges[column + 1]), int(y_edges[row + 1])))
        region.merge()
        top_cell.shapes(band_layer).insert(region)

    # Outline the soft blockages and the macros, with their names
    die = db.Box(x0, y0, x1, y1)
    blockage_layer = shape_layer(20)
    blockage_frame = shape_layer(21)
    edge = round(0.35 * dbu)
    for bx1, by1, bx2, by2 in design["blockages"]:
        box = db.Box(bx1, by1, bx2, by2)
        top_cell.shapes(blockage_layer).insert(box)
        top_cell.shapes(blockage_frame).insert(db.Region(box) - db.Region(box.enlarged(-edge, -edge)))
    macro_frame = shape_layer(22)
    labels = shape_layer(30)
    for name, (mx1, my1, mx2, my2) in macro_boxes:
        box = db.Box(mx1, my1, mx2, my2)
        top_cell.shapes(macro_frame).insert(db.Region(box) - db.Region(box.enlarged(-edge, -edge)))
        along_box = max(box.width(), box.height())
        size = min(round(MACRO_TEXT * dbu), round(0.9 * along_box / (CHARACTER_WIDTH * len(name))))
        top_cell.shapes(labels).insert(label(name, box.center().x, box.center().y, size, box.height() > box.width(),
                                             db.HAlign.HAlignCenter))

    # Mark the overflowing gcells of each report
    marker_layers = [shape_layer(40 + number) for number in range(len(reports))]
    half = round(MARKER_SIZE / 2 * dbu)
    line = round(MARKER_LINE * dbu)
    for number, (_, _, cells) in enumerate(reports):
        size = half if number == 0 else round(half * 0.55)
        for column, row in cells:
            center = db.Point(int((column + 0.5) * step), int((row + 0.5) * step))
            square = db.Box(center.x - size, center.y - size, center.x + size, center.y + size)
            top_cell.shapes(marker_layers[number]).insert(db.Region(square) - db.Region(square.enlarged(-line, -line)))

    # Add the die outline
    outline = shape_layer(1)
    frame = round(0.5 * dbu)
    top_cell.shapes(outline).insert(db.Region(die.enlarged(frame, frame)) - db.Region(die))

    # Add the title, the caption under the die and the legend to its right
    legend = shape_layer(31)
    text_size = round(LEGEND_TEXT * dbu)
    swatch = round(3.5 * dbu)
    row_step = round(5.6 * dbu)
    lx = x1 + round(7 * dbu)
    top_y = y1
    title = (f"{run} ({stage}): routing demand over tracks per {step / dbu:.2f} um gcell, "
             f"larger of horizontal and vertical")
    top_cell.shapes(legend).insert(label(title, x0, y1 + round(6 * dbu), round(TITLE_TEXT * dbu)))
    limits = [0.0] + BINS
    entries = []
    for number in reversed(range(len(BIN_COLORS))):
        if number == len(BINS):
            text = f"{limits[number]:.1f} or more  ({np.count_nonzero(bands == number)} gcells)"
        else:
            text = f"{limits[number]:.1f} to {limits[number + 1]:.1f}  ({np.count_nonzero(bands == number)})"
        entries.append((band_layers[number], text))
    for number, (path, _, cells) in enumerate(reports):
        entries.append((marker_layers[number], f"overflow, report {number + 1}  ({len(cells)})"))
    entries.append((macro_frame, "macro"))
    if design["blockages"]:
        entries.append((blockage_layer, "soft placement blockage"))
    for layer, text in entries:
        middle = top_y - swatch // 2
        key = db.Box(lx, top_y - swatch, lx + swatch, top_y)
        if layer in marker_layers or layer == macro_frame:
            top_cell.shapes(layer).insert(db.Region(key) - db.Region(key.enlarged(-line, -line)))
        else:
            top_cell.shapes(layer).insert(key)
        if layer == blockage_layer:
            top_cell.shapes(blockage_frame).insert(db.Region(key) - db.Region(key.enlarged(-edge, -edge)))
        top_y -= row_step
        top_cell.shapes(legend).insert(label(text, lx + swatch + round(2 * dbu), middle, text_size))

    pitches = ", ".join(f"{layer} {PITCHES[layer] * 1000:.1f}" for layer in layers)
    held = ", ".join(f"{layer} {adjustments[layer]:g}" for layer in layers)
    access = (f"at weight {args.access_weight:g}" if args.access_weight > 0 else "not at all")
    notes = [
        f"Demand: nets per layer and gcell whose guide runs two or more gcells along the layer (M2, M4, M6 horizontal,",
        f"M3, M5, M7 vertical). Guides one gcell long (pin access, via stacks) count {access}.",
        f"Tracks: pitches {pitches} nm, less the layer adjustments of the global route ({held}), none on M2 to M4 "
        f"over the macros,",
        "M5 to M7 less the power straps of the DEF.",
        f"Mean ratio: horizontal {mean_h:.2f}, vertical {mean_v:.2f}. Gcells at 1.0 or more: {over}.",
    ]
    for number, (path, entries_of_report, _) in enumerate(reports):
        notes.append(f"Overflow report {number + 1}: {path}, {len(entries_of_report)} edges.")
    note_y = y0 - round(4.5 * dbu)
    for note in notes:
        top_cell.shapes(legend).insert(label(note, x0, note_y, round(NOTE_TEXT * dbu)))
        note_y -= round(3.4 * dbu)
    frame_box = db.Box(x0 - round(3 * dbu), note_y, lx + round(LEGEND_WIDTH * dbu), y1 + round(10 * dbu))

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
    order = list(zip(band_layers, BIN_COLORS))
    order += [(blockage_layer, BLOCKAGE_COLOR), (blockage_frame, BLOCKAGE_COLOR), (macro_frame, MACRO_COLOR),
              (labels, TEXT_COLOR), (outline, MACRO_COLOR), (legend, TEXT_COLOR)]
    order += [(layer, MARKER_COLOR if number == 0 else LATE_MARKER_COLOR) for number, layer in enumerate(marker_layers)]
    for layer, color in order:
        node = lay.LayerProperties()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = node.frame_color = color
        node.dither_pattern = 0
        if layer == blockage_layer:
            node.dither_pattern = 5
            node.frame_color = BLOCKAGE_COLOR
        elif layer in band_layers:
            node.width = 0
        # Hide the mark that the view draws at each text's origin
        if layer in (labels, legend):
            node.frame_color = 0xffffff
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = frame_box.to_dtype(1.0 / dbu)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, box, False)
    print(f"congestion_picture: wrote {args.png_file} ({args.width} x {height}, "
          f"{os.path.getsize(args.png_file) // 1024} kB)", flush=True)


if __name__ == "__main__":
    main()
