#!/usr/bin/env python3
"""Log check"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_log.py FAULTS LOG")
    patterns = []
    with open(sys.argv[1]) as faults:
        for line in faults:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(re.compile(line))
    found = []
    with open(sys.argv[2], errors="replace") as log:
        for number, line in enumerate(log, 1):
            if any(pattern.search(line) for pattern in patterns):
                found.append(f"{sys.argv[2]}:{number}: {line.rstrip()}")
    for entry in found[:20]:
        print(entry)
    if found:
        sys.exit(f"check_log: {len(found)} faulty lines in {sys.argv[2]}")
    print(f"check_log: {sys.argv[2]} is clean")


if __name__ == "__main__":
    main()
