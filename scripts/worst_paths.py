#!/usr/bin/env python3
"""Worst sign-off endpoints"""
import argparse
import os
import re
import sys

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["SS", "FF", "TT"]
REQUIRED_CORNERS = {"SS", "FF"}
CHECKS = [("setup", "setup.rpt"), ("hold", "hold.rpt")]
COUNT = 5
MACRO = re.compile(r"^fakeram")
ROW = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


class ReportError(Exception):
    pass


def described(lines, index, key):
    """Name and description of a Startpoint or Endpoint line, which may wrap"""
    text = lines[index][len(key):].strip()
    if "(" not in text and index + 1 < len(lines) and lines[index + 1].startswith(" "):
        text += " " + lines[index + 1].strip()
    name, _, description = text.partition(" (")
    return name, description.rstrip(")")


def parse_path(lines, path_file):
    """Fields of one path from a full report, up to its slack line"""
    path = {"rows": []}
    arrival = True
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            path["start"], path["start_text"] = described(lines, index, "Startpoint:")
        elif line.startswith("Endpoint:"):
            path["end"], path["end_text"] = described(lines, index, "Endpoint:")
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and arrival:
            arrival = False
        elif arrival:
            row = ROW.match(line)
            if row:
                path["rows"].append((row.group(1) is not None, row.group(7), row.group(8)))
        match = re.match(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            path["slack"] = float(match.group(1)) * 1000.0
    missing = [key for key in ("start", "end", "group", "type", "slack") if key not in path]
    if missing or not path["rows"]:
        raise ReportError(f"{path_file}: a path without {', '.join(missing) or 'its data rows'}")
    return path


def read_report(path_file):
    """Every path of a report_checks report"""
    if not os.path.isfile(path_file):
        raise ReportError(f"{path_file}: missing")
    with open(path_file) as report:
        lines = report.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path_file}: no paths")
    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        paths.append(parse_path(lines[first:last], path_file))
    return paths


def clock_of(text):
    match = re.search(r"clocked by (\S+)", text)
    return match.group(1).rstrip("')") if match else ""


def data_rows(path):
    """Rows of the data path, from the startpoint on"""
    rows = path["rows"]
    start = path["start"]
    for index, (_, pin, _) in enumerate(rows):
        if pin == start or pin.rsplit("/", 1)[0] == start:
            return rows[index:]
    raise ReportError(f"startpoint {start} not found in its own path")


def limited_by(path, check):
    """Short label for what sets the slack of a path"""
    rows = data_rows(path)
    end_pin, end_master = rows[-1][1], rows[-1][2]
    start_master = rows[1][2] if len(rows) > 1 else rows[0][2]
    start_clock = clock_of(path["start_text"])
    end_clock = clock_of(path["end_text"])
    if path["group"] == "asynchronous":
        return "async reset " + ("recovery" if "recovery" in path["end_text"] else "removal")
    if end_pin.endswith("/SI"):
        return "scan shift"
    if end_master.startswith(("DLL", "DHL")):
        return "scan shift into lockup latch" if "lockup" in end_pin else "latch input"
    if path["group"] == "path delay":
        if "input port" in path["start_text"]:
            return f"max delay from port {path['start']}"
        return f"max delay crossing {start_clock} to {end_clock}"
    if MACRO.search(start_master) and check == "setup":
        return "macro read"
    if MACRO.search(end_master):
        return f"macro input {check}"
    if start_clock and end_clock and start_clock.rstrip("'") != end_clock.rstrip("'"):
        return f"clock crossing {start_clock} to {end_clock}"
    if "input port" in path["start_text"]:
        return "port input budget"
    if "output port" in path["end_text"]:
        return "port output budget"
    if "gating" in path["end_text"]:
        return "clock gate enable"
    if MACRO.search(start_master):
        return "macro read hold"
    # Count the cells between the launching register's output and the endpoint
    cells = [row for row in rows[2:] if row[0]]
    holds = sum(1 for _, pin, _ in cells if pin.startswith("hold"))
    text = f"reg-to-reg logic, {len(cells)} cell{'' if len(cells) == 1 else 's'}"
    return text + (f" ({holds} hold buffers)" if holds else "")


def worst(paths, check):
    """The worst paths of a report, one for each endpoint pin"""
    by_end = {}
    for path in paths:
        end = data_rows(path)[-1][1]
        if end not in by_end or path["slack"] < by_end[end]["slack"]:
            by_end[end] = path
    chosen = sorted(by_end.values(), key=lambda path: path["slack"])[:COUNT]
    for path in chosen:
        path["end_pin"] = data_rows(path)[-1][1]
        path["label"] = limited_by(path, check)
    return chosen


def clocks(path):
    start, end = clock_of(path["start_text"]), clock_of(path["end_text"])
    if start == end == path["group"]:
        return start
    return f"{path['group']}: {start} to {end}" if start != end else f"{path['group']}: {start}"


def rst_table(title, paths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 30 34 8 14 14", "",
             "   * - Start point", "     - End point", "     - Slack (ps)", "     - Group (clocks)",
             "     - Limited by"]
    for path in paths:
        lines += [f"   * - ``{path['start']}``", f"     - ``{path['end_pin']}``", f"     - {path['slack']:.1f}",
                  f"     - {clocks(path)}", f"     - {path['label']}"]
    return "\n".join(lines) + "\n"


def text_table(title, paths):
    lines = [title]
    for path in paths:
        lines.append(f"  {path['slack']:8.1f}  {path['start']}  ->  {path['end_pin']}  [{clocks(path)}]  "
                     f"{path['label']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold endpoints of a sign-off run")
    parser.add_argument("folder", nargs="?", default="build/signoff/tess_expander")
    parser.add_argument("--format", choices=["rst", "text"], default="rst")
    args = parser.parse_args()

    timing = os.path.join(args.folder, "timing")
    if not os.path.isdir(timing):
        sys.exit(f"worst_paths: FAIL no timing folder in {args.folder}")
    corners = [corner for corner in CORNERS if corner in REQUIRED_CORNERS
               or all(os.path.isdir(os.path.join(timing, mode, corner)) for mode in MODES)]
    print(f"worst_paths: reading {timing}, modes {' '.join(MODES)}, corners {' '.join(corners)}", file=sys.stderr,
          flush=True)

    # Read every report before printing, so that a bad one stops the table
    tables = []
    try:
        for mode in MODES:
            for corner in corners:
                for check, name in CHECKS:
                    report = os.path.join(timing, mode, corner, name)
                    paths = read_report(report)
                    chosen = worst(paths, check)
                    print(f"worst_paths: {report}: {len(paths)} paths, worst {chosen[0]['slack']:.1f} ps",
                          file=sys.stderr, flush=True)
                    tables.append((f"{mode}, {corner}, {check}", chosen))
    except ReportError as error:
        sys.exit(f"worst_paths: FAIL {error}")

    write = rst_table if args.format == "rst" else text_table
    print("\n".join(write(title, chosen) for title, chosen in tables), end="")


if __name__ == "__main__":
    main()
