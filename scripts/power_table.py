#!/usr/bin/env python3
# Power by group over the workload window, for one block and for the engine's copies

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_report

GROUPS = [("Clock", "Clock network"), ("Sequential", "Registers"), ("Combinational", "Combinational logic"),
          ("Macro", "SRAMs (estimate)")]


def fail(text):
    print(f"power_table: FAIL {text}")
    sys.exit(1)


def groups(path):
    """Total power of each group of report_power, in mW."""
    if not os.path.exists(path):
        fail(f"no log {path}")
    found = {}
    for line in open(path):
        match = re.match(r'^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', line)
        if match:
            found[match.group(1)] = float(match.group(5)) * 1e3
    missing = [name for name, _ in GROUPS if name not in found] + [name for name in ("Total",) if name not in found]
    if missing:
        fail(f"{path} lacks the groups {' '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="power_split log with sign-off's parasitics")
    parser.add_argument("--extracted", required=True, help="power_split log with the router's own extraction")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()

    figures = signoff_report.load(args.report, args.layout_def)
    power = groups(args.log)
    print(f"power_table: window {figures['bench_power_start_ns']:g} to {figures['bench_power_end_ns']:g} ns, typical corner")
    print(f"group per_copy_mW {args.copies}_copies_mW share_pct")
    for name, label in GROUPS + [("Total", "Total (estimate)")]:
        print(f"{label}: {power[name]:.2f} {power[name] * args.copies:.1f} {power[name] / power['Total'] * 100:.1f}")
    if power["Pad"] > 0:
        fail(f"pad power {power['Pad']:.3f} mW in a block without pads")

    # Compare with sign-off's figure and with the router's own extraction
    extracted = groups(args.extracted)["Total"]
    difference = power["Total"] - figures["power_mw"]
    print(f"power_table: sign-off {figures['power_mw']:.3f} mW, this split {power['Total']:.3f} mW "
          f"({difference:+.3f} mW, {difference / figures['power_mw'] * 100:+.2f}%)")
    difference = extracted - figures["power_mw"]
    print(f"power_table: with the router's own extraction {extracted:.3f} mW "
          f"({difference:+.3f} mW, {difference / figures['power_mw'] * 100:+.2f}%)")
    for name, label in GROUPS:
        reference = figures.get(f"{name.lower()}_power_mw")
        if reference is not None:
            print(f"power_table: {label} {power[name]:.3f} mW, sign-off {reference:.3f} mW")
    if abs(power["Total"] - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail("the split is more than 1% away from sign-off's power")


if __name__ == "__main__":
    main()
