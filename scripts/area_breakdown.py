#!/usr/bin/env python3
"""Cell area by unit and by class of cell, from a structural netlist and the cells' LEF"""
import argparse
import collections
import re
import sys

CLASSES = ["flip-flops", "reset and enable gates", "QN inverters", "clock gates", "logic", "clock tree",
           "hold buffers", "repair buffers", "port buffers", "lockup latches", "tie cells"]
SKIP = re.compile(r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)")
FLOP = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN|SDFL|DFFLQN)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_sizes(paths):
    """Area of every LEF macro, in um2"""
    sizes = {}
    for path in paths:
        # A SITE's size must not land on the macro before it, which may end the file before
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 2 and (words[0] == "SITE" and name is None or words[:2] == ["END", name]):
                name = None
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def unit_of(name, depth):
    """Top-level unit of a named register or cell"""
    name = name.lstrip("\\")
    if not name.startswith("u_"):
        return None
    parts = re.split(r"\.(?![^\[]*\])", name)
    if parts[0] in ("u_walk_core", "u_batcher") and len(parts) > depth:
        return ".".join(parts[:depth])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of u_walk_core and u_batcher")
    parser.add_argument("--power", help="the power report's list of cells, to sum their power as well")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.netlist).read()
    text = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("input", "output", "wire", "assign") or SKIP.match(name.lstrip("\\")):
            continue
        if master not in sizes:
            if master.startswith("fakeram"):
                continue
            sys.exit(f"area_breakdown: FAIL no LEF size for {master} ({name})")
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            net = net.strip()
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Class of each cell
    kind = {}
    for name, (master, pins) in cells.items():
        bare = name.lstrip("\\")
        if FLOP.match(master):
            kind[name] = "flip-flops"
        elif master.startswith("ICG"):
            kind[name] = "clock gates"
        elif master.startswith("TIE"):
            kind[name] = "tie cells"
        elif bare.startswith("scan_lockup") or master.startswith("DHL") or master.startswith("DLL"):
            kind[name] = "lockup latches"
        elif re.match(r"^hold\d+", bare):
            kind[name] = "hold buffers"
        elif re.match(r"^(clkbuf|clkload|cts)", bare):
            kind[name] = "clock tree"
        elif re.match(r"^(port_buffer|input\d|output\d)", bare):
            kind[name] = "port buffers"
        elif re.match(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)", bare):
            kind[name] = "repair buffers"
        else:
            kind[name] = "logic"
    for name, (master, pins) in cells.items():
        if kind[name] != "logic":
            continue
        out = pins.get("Y", "").strip()
        if master.startswith("INV") and drivers.get(pins.get("A", "").strip(), (None, None))[1] == "QN":
            kind[name] = "QN inverters"
        elif out and len(loads[out]) == 1 and loads[out][0][1] == "D" and kind.get(loads[out][0][0]) == "flip-flops":
            kind[name] = "reset and enable gates"

    # Unit of each cell: its own name, else the units that its output reaches, else its inputs'
    unit = {name: unit_of(name, args.depth) for name in cells}
    for _ in range(60):
        changed = 0
        for name, (master, pins) in cells.items():
            if unit[name]:
                continue
            votes = collections.Counter()
            for pin, net in pins.items():
                net = net.strip()
                if pin in ("Y", "QN", "Q", "GCLK"):
                    for load, _pin in loads[net]:
                        if load in unit and unit[load]:
                            votes[unit[load]] += 1
            if not votes:
                for pin, net in pins.items():
                    source = drivers.get(net.strip())
                    if source and unit.get(source[0]):
                        votes[unit[source[0]]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    for name, (master, pins) in cells.items():
        row = unit[name] or "top level"
        table[row][kind[name]] += sizes[master]
        counts[row][kind[name]] += 1

    # Sum each cell's power from the report's list
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    macro_power = 0.0
    if args.power:
        listed = {}
        for line in open(args.power):
            words = line.split()
            if len(words) == 5 and re.match(r"^[0-9.]+e[-+][0-9]+$", words[3]):
                listed[words[4].replace("\\", "")] = float(words[3]) * 1e3
        for name in cells:
            bare = name.lstrip("\\")
            if bare not in listed:
                sys.exit(f"area_breakdown: FAIL no power listed for {bare}")
            power[unit[name] or "top level"][kind[name]] += listed.pop(bare)
        macro_power = sum(value for name, value in listed.items() if name.endswith("u_macro"))
        leftover = [name for name in listed if not name.endswith("u_macro") and not SKIP.match(name)]
        if leftover:
            sys.exit(f"area_breakdown: FAIL {len(leftover)} listed cells not in the netlist, such as {leftover[0]}")

    # Print the table
    lines = []
    header = f"{'unit':32s} " + " ".join(f"{c[:10]:>10s}" for c in CLASSES) + f" {'total':>10s}"
    lines.append("area in um2 by unit and class")
    lines.append(header)
    totals = collections.defaultdict(float)
    for row in sorted(table, key=lambda r: -sum(table[r].values())):
        lines.append(f"{row:32s} " + " ".join(f"{table[row][c]:10.1f}" for c in CLASSES)
                     + f" {sum(table[row].values()):10.1f}")
        for c in CLASSES:
            totals[c] += table[row][c]
    lines.append(f"{'total':32s} " + " ".join(f"{totals[c]:10.1f}" for c in CLASSES) + f" {sum(totals.values()):10.1f}")
    count_totals = collections.defaultdict(int)
    for row in counts:
        for c in CLASSES:
            count_totals[c] += counts[row][c]
    lines.append(f"{'cells':32s} " + " ".join(f"{count_totals[c]:10d}" for c in CLASSES)
                 + f" {sum(count_totals.values()):10d}")
    if args.power:
        lines.append("")
        lines.append("power in mW by unit and class")
        lines.append(header)
        power_totals = collections.defaultdict(float)
        for row in sorted(power, key=lambda r: -sum(power[r].values())):
            if sum(power[row].values()) < 0.05:
                continue
            lines.append(f"{row:32s} " + " ".join(f"{power[row][c]:10.3f}" for c in CLASSES)
                         + f" {sum(power[row].values()):10.3f}")
        for row in power:
            for c in CLASSES:
                power_totals[c] += power[row][c]
        lines.append(f"{'total':32s} " + " ".join(f"{power_totals[c]:10.3f}" for c in CLASSES)
                     + f" {sum(power_totals.values()):10.3f}")
        lines.append(f"SRAM macros {macro_power:.3f} mW, block {sum(power_totals.values()) + macro_power:.3f} mW")
    print("\n".join(lines))
    if args.out:
        open(args.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
