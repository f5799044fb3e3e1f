#!/usr/bin/env python3
# Bump feed points of the block

import argparse
import csv
import re
import sys


def fail(text):
    print(f"bump_table: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", help="bumps.csv of the layout's build folder")
    parser.add_argument("--ir-script", required=True, help="flow script that sets the pad size")
    args = parser.parse_args()

    # Take the pad size from the drop analysis, which feeds each bump through it
    match = re.search(r'^\s*set\s+bump_pad\s+([\d.]+)', open(args.ir_script).read(), re.M)
    if not match:
        fail(f"no bump_pad in {args.ir_script}")
    pad = float(match.group(1))

    with open(args.bumps) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"net", "x_um", "y_um"}:
        fail(f"{args.bumps} has no net,x_um,y_um rows")
    bumps = sorted(((row["net"], float(row["x_um"]), float(row["y_um"])) for row in rows),
                   key=lambda bump: (bump[2], bump[1]))
    for net in ("VDD", "VSS"):
        count = sum(1 for bump in bumps if bump[0] == net)
        if not count:
            fail(f"no {net} bump in {args.bumps}")
        print(f"bump_table: {count} {net} bumps")
    print(f"bump_table: pad {pad:g} x {pad:g} um, centred on each point")
    print("net,x_um,y_um")
    for net, x, y in bumps:
        print(f"{net},{x:.1f},{y:.1f}")

    # Print the grid as seen from above, north at the top
    columns = sorted({x for _, x, _ in bumps})
    by_place = {(x, y): net for net, x, y in bumps}
    print("grid y_um \\ x_um " + " ".join(f"{x:>5.0f}" for x in columns))
    for y in sorted({y for _, _, y in bumps}, reverse=True):
        print(f"grid {y:>13.0f} " + " ".join(f"{by_place.get((x, y), '-'):>5}" for x in columns))


if __name__ == "__main__":
    main()
