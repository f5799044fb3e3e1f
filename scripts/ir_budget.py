#!/usr/bin/env python3
# Static drop of the block at the scaled workload power, and the share left to the engine

import argparse
import csv
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_report


def fail(text):
    print(f"ir_budget: FAIL {text}")
    sys.exit(1)


def log_value(text, label, path):
    match = re.search(rf'^{label}\s*:\s*(\S+)', text, re.M)
    if not match:
        fail(f"no '{label}' in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--scale", type=float, required=True, help="power factor at which the limit holds")
    args = parser.parse_args()

    figures = signoff_report.load(args.report, args.layout_def)
    for name in ("power_mw", "ir_drop_mv", "bench_power_start_ns", "bench_power_end_ns"):
        if name not in figures:
            fail(f"no figure {name} in {args.report}")
    limit = tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"] * args.scale
    print(f"ir_budget: window {figures['bench_power_start_ns']:g} to {figures['bench_power_end_ns']:g} ns, "
          f"{figures['power_mw']:.2f} mW, {args.scale:g} times that is {figures['power_mw'] * args.scale:.2f} mW")
    print(f"ir_budget: limit {limit:g}% at {args.scale:g} times the window's power")

    # Worst node of each rail from the solver's node voltages
    supply = None
    drops = {}
    for net in ("VDD", "VSS"):
        log_path = os.path.join(args.ir_dir, f"{net}.log")
        voltage_path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        for path in (log_path, voltage_path):
            if not os.path.exists(path):
                fail(f"no {path}")
        text = open(log_path).read()
        logged = log_value(text, "Worstcase IR drop", log_path)
        if net == "VDD":
            supply = log_value(text, "Supply voltage", log_path)
        with open(voltage_path) as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        if not volts:
            fail(f"no node voltages in {voltage_path}")
        drops[net] = supply - min(volts) if net == "VDD" else max(volts)
        if abs(drops[net] - logged) > 0.006 * logged:
            fail(f"{net} worst drop {drops[net] * 1e3:.3f} mV from the nodes, {logged * 1e3:.3f} mV in {log_path}")
    if abs(max(drops.values()) * 1e3 - figures["ir_drop_mv"]) > 0.01:
        fail(f"worst rail {max(drops.values()) * 1e3:.3f} mV, report {figures['ir_drop_mv']:.3f} mV")

    # Scale each drop with the load currents, which a static solution is linear in
    allowed = limit / 100 * supply
    print("rail measured_mV measured_pct scaled_mV scaled_pct engine_mV engine_pct")
    for net, drop in drops.items():
        scaled = drop * args.scale
        print(f"{net} {drop * 1e3:.2f} {drop / supply * 100:.2f} {scaled * 1e3:.2f} {scaled / supply * 100:.2f} "
              f"{(allowed - scaled) * 1e3:.2f} {(allowed - scaled) / supply * 100:.2f}")
    print(f"ir_budget: supply {supply:g} V, limit {allowed * 1e3:.1f} mV per rail")


if __name__ == "__main__":
    main()
