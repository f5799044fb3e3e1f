#!/usr/bin/env python3
"""Bench runs on the RTL from drawn and all-ones start states."""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulator command up to the top module")
    parser.add_argument("--start", action="append", required=True,
                        help="NAME=OPTIONS: a start state and the simulator options that give it")
    parser.add_argument("--files", default="", help="cell models and file lists after the sources, in one word list")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of design.json's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--tests", nargs="*", help="plusargs of the runs, design.json's if not given")
    args = parser.parse_args()

    design = json.load(open("design.json"))
    bench = design["bench"]
    rtl = args.rtl if args.rtl else design["files"]
    models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".sv"))
    sources = rtl + bench["files"] + models + args.files.split()
    tests = args.tests if args.tests else bench["plusargs"]
    os.makedirs(args.out, exist_ok=True)

    # One job per start state and run
    jobs = []
    for start in args.start:
        name, _, options = start.partition("=")
        for test in tests:
            label = f"{name} {test}"
            log = os.path.join(args.out, (name + "_" + test).replace("+", "").replace("=", "_").replace(" ", "_") + ".log")
            command = args.simulate.split() + [bench["top"]] + sources + options.split() + test.split()
            jobs.append((label, log, command))

    def run(job):
        label, log, command = job
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        lines = open(log).read().splitlines()
        passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
        return label, passed, code, log

    # Run them and report each as it ends
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for label, passed, code, log in pool.map(run, jobs):
            print(f"bench-starts: {'pass' if passed else 'FAIL'} {label} (exit {code})", flush=True)
            if not passed:
                failed.append((label, log))
    for label, log in failed:
        print(f"bench-starts: {label} failed, see {log}")
    print(f"BENCH STARTS {'PASS' if not failed else 'FAIL'}: {len(jobs) - len(failed)} of {len(jobs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
