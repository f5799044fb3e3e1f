#!/usr/bin/env python3
# Clock latencies and layers of the hand-off views

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"view_figures: FAIL {text}")
    sys.exit(1)


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    return values[-1]


def clock_latencies(path, transition):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(v) for v in index.group(1).split(",")]

    # Walk the pins, keeping each clock pin's clock tree path tables
    latencies = defaultdict(lambda: {"min": [], "max": []})
    pin = None
    kind = None
    table = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            kind = None
            continue
        match = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if match:
            kind = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(match.group(1))
            continue
        match = re.match(r'\s*cell_(rise|fall)\((\w+)\)', line)
        if match and kind:
            table = match.group(2)
            continue
        match = re.match(r'\s*values\("([^"]*)"\)', line)
        if match and kind and table:
            if table not in templates:
                fail(f"{path}: no index for template {table}")
            values = [float(v) for v in match.group(1).split(",")]
            latencies[pin][kind].append(interpolate(templates[table], values, transition))
            table = None
    return latencies


def lef_layers(path):
    text = open(path).read()
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r'\n\s*OBS\b(.*?)\n\s*END\b', text, re.S)
    if not obstruction:
        fail(f"{path}: no OBS")
    blocked = []
    for layer, rects in re.findall(r'LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)', obstruction.group(1)):
        boxes = [[float(v) for v in rect.split()] for rect in re.findall(r'RECT\s+([^;]*);', rects)]
        whole = any(b[0] <= 0 and b[1] <= 0 and b[2] >= width and b[3] >= height for b in boxes)
        blocked.append((layer, whole))

    # Signal pins by edge and layer
    edges = defaultdict(lambda: defaultdict(int))
    for name, body in re.findall(r'\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1', text, re.S):
        if re.search(r'USE\s+(POWER|GROUND)', body):
            continue
        match = re.search(r'LAYER\s+(\S+)\s*;\s*RECT\s+([^;]*);', body)
        if not match:
            fail(f"{path}: pin {name} has no shape")
        x0, y0, x1, y1 = [float(v) for v in match.group(2).split()]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
        edges[edge][match.group(1)] += 1
    supplies = sorted(set(re.findall(r'PIN\s+(\S+)\s+DIRECTION\s+INOUT\s*;\s*USE\s+(?:POWER|GROUND)\s*;\s*PORT\s*LAYER\s+(\S+)', text)))
    return width, height, blocked, edges, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="corner=file")
    parser.add_argument("--transition", type=float, default=20.0, help="clock pin transition, ps")
    args = parser.parse_args()

    print(f"view_figures: clock tree paths at a {args.transition:g} ps pin transition")
    for item in args.lib:
        corner, path = item.split("=", 1)
        latencies = clock_latencies(path, args.transition)
        if not latencies:
            fail(f"{path}: no clock tree path")
        for pin in sorted(latencies):
            low, high = latencies[pin]["min"], latencies[pin]["max"]
            if not low or not high:
                fail(f"{path}: {pin} lacks a min or max clock tree path")
            print(f"latency {corner} {pin} min {min(low):.1f} ps max {max(high):.1f} ps")

    width, height, blocked, edges, supplies = lef_layers(args.lef)
    print(f"abstract {width:g} x {height:g} um")
    whole = [layer for layer, full in blocked if full and layer.startswith("M")]
    part = [layer for layer, full in blocked if not full and layer.startswith("M")]
    print(f"blocked over the whole die: {' '.join(whole) or 'none'}")
    print(f"blocked in part: {' '.join(part) or 'none'}")
    for net, layer in supplies:
        print(f"supply pin {net} on {layer}")
    for edge in sorted(edges):
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(edges[edge].items()))
        print(f"pins {edge}: {layers}")


if __name__ == "__main__":
    main()
