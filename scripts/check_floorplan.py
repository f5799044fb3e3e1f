#!/usr/bin/env python3
"""Floorplan check"""
import glob
import os
import re
import sys
import tomllib

TOP_LIMITS = "signoff/tess_expander.limits.toml"
UTILIZATION = 0.56
UTILIZATION_WINDOW = 0.01
ASPECT = 1.6
# The die and the abstract are on the kit's 0.001 um grid. Rounding each edge to
# the grid moves W - 1.6 H by up to 1.3 steps, so two steps are allowed.
GRID = 0.001
ASPECT_TOLERANCE = 2 * GRID
BLOCK = "tess_expander"
EDGE_INSET = 15.0
CHANNEL = 12.0
HALO = 1.0
# Macros at the north and south edges may stand off them by up to one step of the routing grids
EDGE_ROOM = 4.6
MACROS = {
    "u_store_lo": "fakeram_256x128", "u_store_hi": "fakeram_256x128",
    "u_reuse0": "fakeram_256x64", "u_reuse1": "fakeram_256x64",
    "u_reuse2": "fakeram_256x64", "u_reuse3": "fakeram_256x64",
    "u_index0": "fakeram7_64x256", "u_index1": "fakeram7_64x256",
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(condition, text):
    print(("pass " if condition else "FAIL ") + text, flush=True)
    if not condition:
        failures.append(text)


def check_aspect(name, width, height):
    error = round(width - ASPECT * height, 6) + 0.0
    check(height > 0 and abs(error) <= ASPECT_TOLERANCE + 1e-9,
          f"{name} aspect {width / max(height, GRID):.4f}:1 is {ASPECT}:1 (W - {ASPECT} H = {error:+.4f} um, "
          f"at most {ASPECT_TOLERANCE} um)")


def read_lef(paths):
    """Size, class and pin-edge side (in R0) of every LEF macro."""
    cells = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pin_x": []}
                elif name and words[0] == "CLASS":
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "RECT" and cells[name]["class"] == "BLOCK":
                    cells[name]["pin_x"].append(float(words[1]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return cells


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "special_layers": set()}
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                design["components"][words[1]] = {
                    "master": words[2],
                    "status": match.group(1) if match else "UNPLACED",
                    "x": float(match.group(2)) if match else 0.0,
                    "y": float(match.group(3)) if match else 0.0,
                    "orient": match.group(4) if match else "",
                }
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layer": None, "x": None, "y": None,
                           "use": "POWER" if "POWER" in line or "GROUND" in line else "SIGNAL"}
                    design["pins"][words[1]] = pin
                if pin is not None:
                    layer = re.search(r"\+ LAYER (\w+)", line)
                    if layer and pin["layer"] is None:
                        pin["layer"] = layer.group(1)
                    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if placed:
                        pin["x"], pin["y"] = float(placed.group(2)), float(placed.group(3))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                numbers = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for value in value]
                design["blockages"].append(("SOFT" in line, numbers[:4]))
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"\b(M\d)\b", line))
    scale = design.get("dbu", 1000.0)
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(x / scale, y / scale, count, step / scale) for x, y, count, step in design["rows"]]
    for component in design["components"].values():
        component["x"] /= scale
        component["y"] /= scale
    for pin in design["pins"].values():
        if pin["x"] is not None:
            pin["x"] /= scale
            pin["y"] /= scale
    design["blockages"] = [(soft, [value / scale for value in box]) for soft, box in design["blockages"]]
    return design


def setting(path, name):
    with open(path) as script:
        match = re.search(rf"^set {name} ([0-9.]+)", script.read(), re.M)
    return float(match.group(1)) if match else None


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_floorplan.py PLACED.def [ABSTRACT.lef]")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    cells = read_lef(glob.glob(os.path.join(lef_dir, "*.lef")))
    design = read_def(sys.argv[1])
    print(f"check_floorplan: {sys.argv[1]}, {len(design['components'])} components, {len(design['pins'])} pins")

    # Flow settings against the targets
    floorplan = "flow/floorplan.tcl"
    check(setting(floorplan, "utilization") == UTILIZATION, f"floorplan sizes the core for {UTILIZATION:.0%} utilization")
    check(setting(floorplan, "aspect") == ASPECT, f"floorplan outline is {ASPECT}:1")
    check((setting(floorplan, "edge_inset") or 0) >= EDGE_INSET, f"floorplan keeps macros {EDGE_INSET} um from the west and east edges")
    check((setting(floorplan, "channel") or 0) >= CHANNEL, f"floorplan channels are at least {CHANNEL} um")
    with open("flow/place.tcl") as script:
        signal = re.search(r"set_routing_layers -signal (M\d)-(M\d)", script.read())
    with open(TOP_LIMITS, "rb") as limits_file:
        top_limits = tomllib.load(limits_file)
    limits = top_limits["routing"]
    top = limits["top_layer"]
    check(signal is not None and LAYERS.index(signal.group(2)) <= LAYERS.index(top),
          f"placement routes signals no higher than {top}")

    # Outline
    rows = design["rows"]
    core = [min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + 0.27]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    die_w, die_h = design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]
    print(f"core {core_w:.3f} x {core_h:.3f} um ({core_w / core_h:.4f}:1), die {die_w:.3f} x {die_h:.3f} um")
    check_aspect("die", die_w, die_h)
    goals = [goal["max"] for goal in top_limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    check(len(goals) == 1, f"{TOP_LIMITS} holds one die_area_um2 goal")
    if goals:
        check(die_w * die_h <= goals[0], f"die area {die_w * die_h:.1f} um2 is at most the goal of {goals[0]} um2")

    # Abstract against the die
    if len(sys.argv) == 3:
        abstract = read_lef([sys.argv[2]]).get(BLOCK)
        check(abstract is not None, f"{sys.argv[2]} holds MACRO {BLOCK}")
        if abstract:
            lef_w, lef_h = abstract["size"]
            same = round(lef_w / GRID) == round(die_w / GRID) and round(lef_h / GRID) == round(die_h / GRID)
            check(same, f"abstract size {lef_w:.3f} x {lef_h:.3f} um is the die's {die_w:.3f} x {die_h:.3f} um")
            check_aspect("abstract", lef_w, lef_h)

    # Macros
    macros = {}
    for name, component in design["components"].items():
        if cells.get(component["master"], {}).get("class") == "BLOCK":
            macros[name] = component
    for wrapper, master in MACROS.items():
        found = [name for name in macros if name.split(".")[0] == wrapper]
        check(len(found) == 1 and macros[found[0]]["master"] == master, f"{wrapper} holds one {master}")
    check(len(macros) == len(MACROS), f"{len(macros)} macros, {len(MACROS)} planned")
    boxes = {}
    for name, macro in macros.items():
        width, height = cells[macro["master"]]["size"]
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes[name] = box
        pin_west = min(cells[macro["master"]]["pin_x"] or [0.0]) < width / 2
        macro["pin_side"] = "west" if (macro["orient"] == "N") == pin_west else "east"
        check(macro["orient"] in ("N", "FN"), f"{name} is placed R0 or MY ({macro['orient']})")
        check(macro["status"] in ("FIXED", "FIRM"), f"{name} is fixed")
        check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3] + 0.05,
              f"{name} lies inside the core")
        check(box[0] - core[0] >= EDGE_INSET - 0.01 and core[2] - box[2] >= EDGE_INSET - 0.01,
              f"{name} is {min(box[0] - core[0], core[2] - box[2]):.2f} um in from the west and east edges")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check(not overlap, f"{first} and {second} do not overlap")

    # Pin edges face room of at least a channel, and facing pins have a clear mouth
    for name, macro in macros.items():
        box = boxes[name]
        facing = [(other, boxes[other]) for other in names if other != name
                  and boxes[other][1] < box[3] and box[1] < boxes[other][3]]
        if macro["pin_side"] == "east":
            ahead = [(other_box[0] - box[2], other) for other, other_box in facing if other_box[0] >= box[2]]
            ahead.append((core[2] - box[2], "core edge"))
        else:
            ahead = [(box[0] - other_box[2], other) for other, other_box in facing if other_box[2] <= box[0]]
            ahead.append((box[0] - core[0], "core edge"))
        gap, neighbour = min(ahead)
        check(gap >= CHANNEL - 0.01, f"{name} pins face {gap:.2f} um of room ({macro['pin_side']}, to {neighbour})")
        if neighbour in macros and macros[neighbour]["pin_side"] != macro["pin_side"] and macro["pin_side"] == "east":
            mouth_x = (box[2], boxes[neighbour][0])
            mouth_y = min(box[1], boxes[neighbour][1])
            below = [other for other in names if boxes[other][3] <= mouth_y + 2.0 and boxes[other][3] > mouth_y - 2.0
                     and boxes[other][0] < mouth_x[1] + 1.0 and mouth_x[0] - 1.0 < boxes[other][2]]
            if not below and mouth_y - core[1] > 1.0:
                mouths = [blockage for soft, blockage in design["blockages"]
                          if blockage[0] >= mouth_x[0] - 0.01 and blockage[2] <= mouth_x[1] + 0.01
                          and abs(blockage[3] - mouth_y) < 0.5]
                check(len(mouths) > 0, f"channel between {name} and {neighbour} has a blockage at its mouth")

    # Gaps between macro backs are either closed or wide enough for tapped rows
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = sorted((boxes[first], boxes[second]))
            if not (a[1] < b[3] and b[1] < a[3]) or b[0] < a[2]:
                continue
            gap = b[0] - a[2]
            check(gap <= 2 * HALO + 0.1 or gap >= CHANNEL - 0.01,
                  f"gap of {gap:.2f} um between {first} and {second} is closed or a channel")

    # Regions of the plan
    middle = (core[0] + core[2]) / 2
    for name, box in boxes.items():
        wrapper = name.split(".")[0]
        top_side = core[3] - box[3] < EDGE_ROOM
        if wrapper.startswith("u_store"):
            check(top_side and box[2] < middle, f"{name} sits in the north-west")
        elif wrapper.startswith("u_reuse"):
            check(box[3] > core[1] + core_h / 2 and box[0] > core[0] + core_w / 4 and box[2] < core[2] - core_w / 5,
                  f"{name} sits in the north-middle")
        elif wrapper == "u_index0":
            check(top_side and box[0] > middle, f"{name} sits in the north-east")
        elif wrapper == "u_index1":
            check(box[1] - core[1] < EDGE_ROOM and box[0] > middle, f"{name} sits in the south-east")

    # Halos and utilization
    cell_area = 0.0
    in_halo = 0
    unplaced = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or cell["class"] == "BLOCK":
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = cell["size"]
        cell_area += width * height
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        for box in boxes.values():
            if (component["x"] < box[2] + HALO - 0.01 and box[0] - HALO + 0.01 < component["x"] + width
                    and component["y"] < box[3] + HALO - 0.01 and box[1] - HALO + 0.01 < component["y"] + height):
                in_halo += 1
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    utilization = cell_area / (core_w * core_h - macro_area)
    check(unplaced == 0, f"{unplaced} cells unplaced")
    check(in_halo == 0, f"{in_halo} cells inside the {HALO} um macro halos")
    # The floorplan's estimate leaves the taps out, so a final layout may stand a little above the
    # target, within the window that the implementation check allows.
    check(0.45 <= utilization <= UTILIZATION + UTILIZATION_WINDOW,
          f"standard-cell utilization {utilization:.1%}, at most {UTILIZATION:.0%} and its window of "
          f"{UTILIZATION_WINDOW:.0%}")

    # Pin sides and layers
    die = design["die"]
    sides = {"west": [], "east": [], "south": []}
    for name, pin in design["pins"].items():
        if pin["use"] == "POWER":
            check(pin["layer"] in ("M8", "M9"), f"supply pin {name} is on {pin['layer']}")
            continue
        if pin["x"] is None:
            check(False, f"pin {name} is placed")
            continue
        side = ("west" if pin["x"] - die[0] < 0.2 else "east" if die[2] - pin["x"] < 0.2
                else "south" if pin["y"] - die[1] < 0.2 else "north")
        wanted = "west" if name.startswith("hs_") else "east" if name.startswith("ds_") else "south"
        if side != wanted:
            check(False, f"pin {name} is on the {side} edge, planned {wanted}")
        elif pin["layer"] not in (("M4", "M6") if wanted != "south" else ("M5",)):
            check(False, f"pin {name} is on {pin['layer']}")
        else:
            sides[side].append(pin)
    for side, pins in sides.items():
        along = [pin["y"] if side != "south" else pin["x"] for pin in pins]
        length = die[3] - die[1] if side != "south" else die[2] - die[0]
        span = (max(along) - min(along)) / length if along else 0.0
        layers = sorted({pin["layer"] for pin in pins})
        check(span > 0.8, f"{len(pins)} pins spread over {span:.0%} of the {side} edge on {' '.join(layers)}")
    check(design["special_layers"] <= set(LAYERS[:LAYERS.index(limits["top_supply_layer"]) + 1]),
          f"supply wires stay within {limits['top_supply_layer']}")

    # Scan flops
    masters = [component["master"] for component in design["components"].values()]
    plain = [master for master in masters if master.startswith(("DFFHQN", "DFFHQ", "DFFL"))]
    scan = [master for master in masters if master.startswith("SDFHx1")]
    tap = [master for master in masters if master.startswith("DFFASRHQN")]
    check(not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops left, {len(tap)} TAP flops with clear")

    # Threshold mix
    logic = [master for master in masters if cells.get(master, {}).get("class") == "CORE"]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    check(slvt <= 0.32 * len(logic), f"SLVT holds {slvt} of {len(logic)} cells ({slvt / max(len(logic), 1):.1%}), at most 32%")

    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failed")
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
