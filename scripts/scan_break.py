#!/usr/bin/env python3
"""Netlist with one scan flop cut out of its chain"""
import argparse
import re
import sys

from netlist import Netlist
from scan_chains import LATCH, is_output, trace


def statement(text, name):
    """Span of an instance's statement, found by its name as the netlist writes it."""
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"scan_break: no instance {name}")
    return start, text.index(";", start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--lockup", action="store_true", help="cut the chain's first lockup latch between two clocks instead")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    netlist.connect(is_output)
    elements, _, fault = trace(netlist, arguments.chain)
    position = arguments.position
    if arguments.lockup:
        position = next((index for index, (_, master, _) in enumerate(elements[:-1]) if index and LATCH.match(master)
                         and elements[index - 1][2] != elements[index + 1][2]), len(elements))
    if fault or len(elements) < position + 2:
        sys.exit(f"scan_break: chain {arguments.chain} cannot be cut at {position}")
    cut = elements[position][0]
    after = elements[position + 1][0]

    # Feed the next element from the cut flop's own scan input
    with open(arguments.netlist) as source:
        text = source.read()
    start, end = statement(text, cut)
    feed_pin = "D" if LATCH.match(netlist.cells[cut][0]) else "SI"
    feed = re.search(rf"\.{feed_pin}\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[start:end]).group(1)
    start, end = statement(text, after)
    pin = "SI" if "SI(" in text[start:end] else "D"
    body = re.sub(rf"\.{pin}\(\s*(\\\S+\s|[^\s()]+)\s*\)", lambda match: f".{pin}({feed})", text[start:end], count=1)
    text = text[:start] + body + text[end:]

    # Tie the cut element's own input low, so that it leaves the chain
    start, end = statement(text, cut)
    body = re.sub(rf"\.{feed_pin}\(\s*(\\\S+\s|[^\s()]+)\s*\)", lambda match: f".{feed_pin}(1'b0)", text[start:end], count=1)
    with open(arguments.output, "w") as output:
        output.write(text[:start] + body + text[end:])
    print(f"scan_break: chain {arguments.chain} skips {cut}; {after} takes its scan input, in {arguments.output}")


if __name__ == "__main__":
    main()
