#!/usr/bin/env python3
"""Stuck-at site for the scan capture test"""
import argparse
import re
import sys

from netlist import Netlist
from scan_chains import BUFFER, CHAINS, SCAN_FLOP, is_output, root, trace

SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG|fakeram)")


def bus_pin(path, instance, pin):
    """Nets of one bus pin of one instance, least significant bit first."""
    with open(path) as source:
        text = source.read()
    match = re.search(r"^\s*\w+\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(instance), text, re.M | re.S)
    if not match:
        sys.exit(f"capture_fault: no instance {instance}")
    bus = re.search(r"\.%s\s*\(\s*\{(.*?)\}\s*\)" % pin, match.group(1), re.S)
    if not bus:
        sys.exit(f"capture_fault: {instance} has no bus on {pin}")
    return [net.strip().lstrip("\\") for net in reversed(bus.group(1).split(","))]


def through_buffers(netlist, net):
    """The net and every net that buffers and inverters make of it."""
    found = [net]
    for current in found:
        for name, pin in netlist.loads.get(current, []):
            if name is None:
                found.append(pin)
                continue
            master, pins = netlist.cells[name]
            if BUFFER.match(master) and pin == "A" and pins["Y"] not in found:
                found.append(pins["Y"])
    return found


def source(netlist, net):
    """The cell in front of a net, behind any buffers and inverters."""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, net
        master, pins = netlist.cells[driver[0]]
        if not BUFFER.match(master):
            return driver[0], net
        net = pins["A"]


def gated_by_test_mode(netlist, name):
    master, pins = netlist.cells[name]
    return any(root(netlist, net) == "test_mode" for pin, net in pins.items() if not is_output(master, pin))


def gated_loads(netlist, net, skip, depth):
    """Cells gated by test_mode that the net reaches through at most depth other cells."""
    found = set()
    frontier = [net]
    for level in range(depth + 1):
        following = []
        for current in frontier:
            for copy in through_buffers(netlist, current):
                for name, _ in netlist.loads.get(copy, []):
                    if not name or name == skip:
                        continue
                    if gated_by_test_mode(netlist, name):
                        found.add(name)
                        continue
                    master, pins = netlist.cells[name]
                    if SEQUENTIAL.match(master):
                        continue
                    following.extend(out for out_pin, out in pins.items() if is_output(master, out_pin))
        frontier = following
    return found


def cone(netlist, net):
    """Registers whose next state the net reaches through logic, directly or through a clock gate's enable."""
    registers = set()
    gates = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name is None:
                pending.append(pin)
                continue
            master, pins = netlist.cells[name]
            if master.startswith("ICG"):
                if pin == "ENA":
                    gates.add(pins["GCLK"])
            elif master.startswith("fakeram"):
                continue
            elif SEQUENTIAL.match(master):
                if pin not in ("CLK", "SI", "SE"):
                    registers.add(name)
            else:
                pending.extend(out for out_pin, out in pins.items() if is_output(master, out_pin))
    return registers, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macro", default="u_index0.u_macro")
    parser.add_argument("--bit", type=int, default=17)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    netlist.connect(is_output)

    # Walk back from the macro's write-data pin to the multiplexer
    macro_input = bus_pin(arguments.netlist, arguments.macro, "wd_in")[arguments.bit]
    multiplexer, _ = source(netlist, macro_input)
    if multiplexer is None:
        sys.exit(f"capture_fault: {arguments.macro} wd_in[{arguments.bit}] ({macro_input}) has no driver")
    master, pins = netlist.cells[multiplexer]
    print(f"capture_fault: {arguments.macro} wd_in[{arguments.bit}] is {macro_input}, driven by {master} {multiplexer}")

    # Take the input that also feeds logic gated by test_mode, which is the functional data
    # Synthesis may put the pattern's exclusive-or ahead of the test-mode select, so a
    # search that finds no single input looks one and then two cells further.
    for depth in range(3):
        candidates = []
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                continue
            _, start = source(netlist, net)
            users = gated_loads(netlist, start, multiplexer, depth)
            print(f"capture_fault: input {pin} {start}, {len(users)} loads gated by test_mode within {depth} cells")
            if users:
                candidates.append(start)
        if len(candidates) == 1:
            break
    if len(candidates) != 1:
        sys.exit(f"capture_fault: {len(candidates)} inputs of {multiplexer} feed the test-mode pattern, expected one")
    fault_net = candidates[0]

    # List the loads, which can include the other index buffer's wrapper, because
    # both buffers take the same row and synthesis shares the net
    loads = [f"{netlist.cells[name][0]} {name}.{pin}" for copy in through_buffers(netlist, fault_net)
             for name, pin in netlist.loads.get(copy, []) if name]
    print(f"capture_fault: fault site {fault_net}, loads {', '.join(loads)}")

    # Find the registers that can see the net in one capture
    registers, gates = cone(netlist, fault_net)
    if gates:
        sys.exit(f"capture_fault: the net reaches the enables of clock gates {' '.join(sorted(gates))}")
    print(f"capture_fault: {len(registers)} registers in the net's cone")
    observers = []
    for index in range(CHAINS):
        elements, _, fault = trace(netlist, index)
        if fault:
            sys.exit(f"capture_fault: chain {index}: {fault}")
        flops = [name for name, master, _ in elements if SCAN_FLOP.match(master)]
        for position, name in enumerate(flops):
            if name in registers:
                observers.append((index, len(flops) - 1 - position, name))
    outside = registers - {name for _, _, name in observers}
    if outside:
        sys.exit(f"capture_fault: {len(outside)} registers of the cone on no chain (first {sorted(outside)[0]})")
    if not observers:
        sys.exit("capture_fault: no register on a chain sees the net")
    for index, shift, name in observers:
        print(f"capture_fault: seen at chain {index} bit {shift} of the unload, {name}")

    # Write the site, its observers and the force for the bench
    def text(name):
        return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'

    reference = f"dut.{fault_net}" if re.fullmatch(r"[A-Za-z_]\w*", fault_net) else f"dut.\\{fault_net} "
    with open(arguments.output, "w") as output:
        wrapper = arguments.macro.rsplit(".", 1)[0]
        output.write(f"localparam string FAULT_SITE = {text(f'{wrapper} wd[{arguments.bit}]')};\n")
        output.write(f"localparam string FAULT_NET = {text(fault_net)};\n")
        output.write(f"localparam int OBSERVERS = {len(observers)};\n")
        output.write(f"localparam int OBSERVER_CHAIN [OBSERVERS] = '{{{', '.join(str(index) for index, _, _ in observers)}}};\n")
        output.write(f"localparam int OBSERVER_BIT [OBSERVERS] = '{{{', '.join(str(shift) for _, shift, _ in observers)}}};\n")
        output.write(f"localparam string OBSERVER_NAME [OBSERVERS] = '{{{', '.join(text(name) for _, _, name in observers)}}};\n")
        output.write("\n")
        output.write("task automatic hold_fault(input int polarity);\n")
        output.write(f"  if (polarity == 0) force {reference} = 1'b0;\n")
        output.write(f"  else if (polarity == 1) force {reference} = 1'b1;\n")
        output.write(f"  else release {reference};\n")
        output.write("endtask\n")
    print(f"capture_fault: site and {len(observers)} observers in {arguments.output}")


if __name__ == "__main__":
    main()
