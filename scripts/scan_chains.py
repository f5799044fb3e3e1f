#!/usr/bin/env python3
"""Scan chain trace"""
import argparse
import re
import sys

from netlist import Netlist

CHAINS = 24
OUTPUTS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

failures = []


def check(condition, text):
    print(("pass " if condition else "FAIL ") + text, flush=True)
    if not condition:
        failures.append(text)


def is_output(master, pin):
    return pin in OUTPUTS


def follow(netlist, net, targets):
    """Loads of a net that are chain elements, seen through buffers and inverters, with the parity of the inverters passed."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in targets:
            found.append((None, net, parity))
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                pending.append((pin, parity))
                continue
            master = netlist.cells[name][0]
            if (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                found.append((name, pin, parity))
            elif BUFFER.match(master) and pin == "A":
                pending.append((netlist.cells[name][1]["Y"], parity ^ bool(INVERTER.match(master))))
    return found


def root(netlist, net):
    """Port that a clock or enable net comes from, through buffers, inverters and clock gates."""
    for _ in range(200):
        if net in netlist.ports:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, _ = driver
        master, pins = netlist.cells[name]
        if BUFFER.match(master):
            net = pins["A"]
        elif master.startswith("ICG"):
            net = pins["CLK"]
        else:
            return None
    return None


def trace(netlist, index):
    """Elements of one chain from scan_in to scan_out, and the inversion of the whole chain."""
    end = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    elements = []
    parity = 0
    while True:
        found = follow(netlist, net, {end})
        if len(found) != 1:
            names = ", ".join(name or pin for name, pin, _ in found) or "nothing"
            return elements, parity, f"after {elements[-1][0] if elements else net} the chain reaches {names}"
        name, pin, passed = found[0]
        parity ^= passed
        if name is None:
            return elements, parity, None
        if any(element[0] == name for element in elements):
            return elements, parity, f"the chain loops at {name}"
        master, pins = netlist.cells[name]
        output = "QN" if "QN" in pins else "Q"
        parity ^= output == "QN"
        elements.append((name, master, root(netlist, pins.get("CLK", ""))))
        net = pins[output]


def read_list(path):
    """The layout's chain list: index, length, lockup count, then the instances in shift order."""
    chains = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            chains[int(words[0])] = (int(words[1]), int(words[2]), [word.lstrip("\\") for word in words[3:]])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--list", help="the layout's chain list, to compare with the netlist")
    parser.add_argument("-o", "--output", help="chain lengths and inversions for the shift testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    netlist.connect(is_output)
    flops = sorted(name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master))
    print(f"scan_chains: {arguments.netlist}, {len(netlist.cells)} cells, {len(flops)} scan flops")

    # Trace every chain from its input port
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        elements, parity, fault = trace(netlist, index)
        registers = [name for name, master, _ in elements if SCAN_FLOP.match(master)]
        lockups = [name for name, master, _ in elements if LATCH.match(master)]
        clocks = []
        unlatched = 0
        for position, (name, master, clock) in enumerate(elements):
            if clock not in clocks:
                clocks.append(clock)
            if position and SCAN_FLOP.match(master):
                before = elements[position - 1]
                if SCAN_FLOP.match(before[1]) and before[2] != clock:
                    unlatched += 1
        for name in registers:
            on_chain.setdefault(name, []).append(index)
        chains.append((index, registers, lockups, parity, elements))
        check(fault is None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]" + (f" ({fault})" if fault else ""))
        check(unlatched == 0, f"chain {index}: {len(registers)} flops, {len(lockups)} lockup latches, clocks {' '.join(str(clock) for clock in clocks)}, "
              f"{unlatched} clock changes without a lockup latch")

    # Check coverage and balance
    missing = [name for name in flops if name not in on_chain]
    twice = [name for name, indices in on_chain.items() if len(indices) > 1]
    check(not missing, f"{len(missing)} scan flops on no chain" + (f" (first {missing[0]})" if missing else ""))
    check(not twice, f"{len(twice)} scan flops on more than one chain")
    lengths = [len(registers) for _, registers, _, _, _ in chains]
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}, within one flop")

    # Trace every scan enable to scan_en
    enables = {}
    for name, (master, pins) in netlist.cells.items():
        if SCAN_FLOP.match(master) or master.startswith("ICG"):
            source = root(netlist, pins.get("SE", ""))
            enables[source] = enables.get(source, 0) + 1
    check(set(enables) == {"scan_en"}, "scan enables come from " + ", ".join(f"{source} ({count})" for source, count in enables.items()))

    # Compare the layout's list with the netlist
    if arguments.list:
        listed = read_list(arguments.list)
        check(sorted(listed) == list(range(CHAINS)), f"{arguments.list} lists chains {sorted(listed)[:3]}... ({len(listed)})")
        for index, registers, lockups, _, elements in chains:
            if index not in listed:
                continue
            length, lockup_count, names = listed[index]
            order = [name for name, _, _ in elements]
            check(length == len(registers) and lockup_count == len(lockups) and names == order,
                  f"chain {index} as listed: {length} flops, {lockup_count} lockups, order "
                  + ("matches" if names == order else f"differs from the netlist at element {next((i for i, (a, b) in enumerate(zip(names, order)) if a != b), min(len(names), len(order)))}"))

    # Write the listed lengths and traced inversions for the testbench
    if arguments.output:
        expected = [len(registers) for _, registers, _, _, _ in chains]
        if arguments.list:
            expected = [listed.get(index, (0,))[0] for index in range(CHAINS)]
        with open(arguments.output, "w") as output:
            lengths_text = ", ".join(str(length) for length in expected)
            invert_text = ", ".join(f"1'b{parity}" for _, _, _, parity, _ in chains)
            output.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths_text}}};\n")
            output.write(f"localparam bit CHAIN_INVERT [{CHAINS}] = '{{{invert_text}}};\n")
        print(f"scan_chains: lengths and inversions in {arguments.output}")

    for index, registers, lockups, parity, _ in chains:
        print(f"chain {index:2d} length {len(registers):4d} lockups {len(lockups):2d} {'inverts' if parity else 'keeps'}")
    if failures:
        sys.exit(f"scan_chains: {len(failures)} failed")
    print("scan_chains: all passed")


if __name__ == "__main__":
    main()
