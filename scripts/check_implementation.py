#!/usr/bin/env python3
"""Implementation figures against the targets"""
import argparse
import glob
import os
import re
import sys

from check_floorplan import read_def, read_lef
from scan_chains import read_list

UTILIZATION = 0.56
UTILIZATION_WINDOW = 0.01
SLVT_SHARE = 0.32
CHAINS = 24
CLOCKS = ("clk", "pclk", "tck")
# A clock port that drives more pins than this has no tree in front of its registers
TREE_FANOUT = 8
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failures = []


def check(condition, text):
    print(("pass " if condition else "FAIL ") + text, flush=True)
    if not condition:
        failures.append(text)


def utilization(design, cells):
    """Standard-cell area with taps, without fill and decap, over the core less the macros."""
    rows = design["rows"]
    core_w = max(x + count * step for x, _, count, step in rows) - min(x for x, _, _, _ in rows)
    core_h = max(y for _, y, _, _ in rows) + 0.27 - min(y for _, y, _, _ in rows)
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            unknown.add(component["master"])
            continue
        width, height = cell["size"]
        if cell["class"] == "BLOCK":
            macro_area += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += width * height
    check(not unknown, f"every master has a LEF view ({len(unknown)} without: {' '.join(sorted(unknown)[:5])})")
    value = cell_area / (core_w * core_h - macro_area)
    print(f"core {core_w:.2f} x {core_h:.2f} um, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    check(abs(value - UTILIZATION) <= UTILIZATION_WINDOW + 1e-9,
          f"utilization {value:.2%}, target {UTILIZATION:.0%} within {UTILIZATION_WINDOW:.0%}")


def vt_mix(design, cells):
    masters = [component["master"] for component in design["components"].values()
               if cells.get(component["master"], {}).get("class") != "BLOCK"]
    logic = [master for master in masters if not master.startswith(PHYSICAL)]
    counts = {flavour: sum(1 for master in logic if master.endswith(suffix))
              for flavour, suffix in (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))}
    share = counts["SLVT"] / max(len(logic), 1)
    print(f"cells without taps, fill and decap: {len(logic)}; " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    check(share <= SLVT_SHARE, f"SLVT {counts['SLVT']} of {len(logic)} cells ({share:.1%}), at most {SLVT_SHARE:.0%}")


def chains(design, path):
    """The layout's chain list against the database."""
    components = {name.replace("\\", ""): component for name, component in design["components"].items()}
    scan = {name for name, component in components.items() if component["master"].startswith("SDF")}
    listed = read_list(path)
    check(sorted(listed) == list(range(CHAINS)), f"{len(listed)} chains listed, {CHAINS} planned")
    seen = {}
    lengths = []
    for index, (length, lockups, names) in sorted(listed.items()):
        flops = [name for name in names if name in scan]
        latches = [name for name in names if components.get(name, {}).get("master", "").startswith(("DLL", "DHL"))]
        strangers = [name for name in names if name not in flops and name not in latches]
        for name in flops:
            seen[name] = seen.get(name, 0) + 1
        lengths.append(len(flops))
        check(length == len(flops) and lockups == len(latches) and not strangers,
              f"chain {index}: {len(flops)} flops and {len(latches)} lockup latches, listed {length} and {lockups}"
              + (f", {len(strangers)} names that are neither (first {strangers[0]})" if strangers else ""))
    missing = sorted(scan - set(seen))
    twice = sorted(name for name, count in seen.items() if count > 1)
    check(not missing, f"{len(missing)} of {len(scan)} scan flops on no chain" + (f" (first {missing[0]})" if missing else ""))
    check(not twice, f"{len(twice)} scan flops on more than one chain")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}, balanced within one flop")


def clock_report(path):
    """Insertion delay and skew of each clock, rising edges, in ps."""
    figures = {}
    fanout = {}
    clock = None
    edge = None
    with open(path) as report:
        text = report.read()
    mode = re.search(r"^stage (\S+) mode (\S+) parasitics (.+)$", text, re.M)
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 4 and words[2] == "port_fanout":
            fanout[words[1]] = int(words[3])
        elif words[:1] == ["Clock"] and len(words) == 2:
            clock = words[1]
            edge = None
        elif len(words) == 3 and words[1] == "->":
            edge = f"{words[0]}-{words[2]}"
        elif clock and edge == "rise-rise" and words[-1:] == ["latency"] and len(words) == 3:
            figures.setdefault(clock, {})["latency"] = (float(words[0]), float(words[1]))
        elif clock and edge == "rise-rise" and words[-1:] == ["skew"] and len(words) == 2:
            figures.setdefault(clock, {})["skew"] = float(words[0])
    check(mode is not None, f"{path} names its stage and mode")
    name = f"{mode.group(1)} {mode.group(2)}" if mode else path
    for clock in CLOCKS:
        if clock not in figures or "skew" not in figures[clock]:
            check(False, f"{name}: {clock} has latency and skew in the report")
            continue
        low, high = figures[clock]["latency"]
        tree = fanout.get(clock, 0) <= TREE_FANOUT
        check(tree, f"{name}: {clock} insertion {low:.1f} to {high:.1f} ps, skew {figures[clock]['skew']:.1f} ps, "
              f"port fanout {fanout.get(clock, 'unknown')} ({'tree built' if tree else 'no tree'})")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="the layout's chain list")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock reports by mode")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    cells = read_lef(glob.glob(os.path.join(lef_dir, "*.lef")))
    design = read_def(arguments.def_file)
    print(f"check_implementation: {arguments.def_file}, {len(design['components'])} components", flush=True)

    # Measure area, threshold mix and chains
    utilization(design, cells)
    vt_mix(design, cells)
    if os.path.exists(arguments.chains):
        chains(design, arguments.chains)
    else:
        check(False, f"chain list {arguments.chains} exists")

    # Measure the clock trees by mode
    for path in arguments.clocks:
        if not os.path.exists(path):
            check(False, f"clock report {path} exists")
            continue
        figures = clock_report(path)
        if "clk" in figures and "pclk" in figures and "latency" in figures["clk"] and "latency" in figures["pclk"]:
            print(f"{path}: clk and pclk insertion differ by "
                  f"{abs(figures['clk']['latency'][1] - figures['pclk']['latency'][1]):.1f} ps at the latest registers")

    if failures:
        sys.exit(f"check_implementation: {len(failures)} failed")
    print("check_implementation: all passed")


if __name__ == "__main__":
    main()
