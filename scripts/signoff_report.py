#!/usr/bin/env python3
# Figures of a sign-off report on the current layout

import argparse
import hashlib
import json
import os
import sys


def fail(text):
    print(f"signoff_report: FAIL {text}")
    sys.exit(1)


def load(report_path, layout_def):
    """Return the report's figures, once its layout is known to be the current one."""
    if not os.path.exists(report_path):
        fail(f"no report {report_path}")
    report = json.load(open(report_path))
    inputs = report.get("inputs", {})
    key = layout_def if layout_def in inputs else next((name for name in inputs if name.endswith("/final.def")), None)
    if key is None:
        fail(f"{report_path} names no final.def among its inputs")
    digest = hashlib.sha256()
    with open(layout_def, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[key]:
        fail(f"{report_path} was made on another layout than {layout_def}")
    print(f"signoff_report: {report_path} verdict {report.get('verdict')}, on {layout_def}")
    return report["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()
    figures = load(args.report, args.layout_def)
    for name in args.figures:
        if name not in figures:
            fail(f"no figure {name}")
        print(f"{name} {figures[name]:g}")


if __name__ == "__main__":
    main()
