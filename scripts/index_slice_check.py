#!/usr/bin/env python3
"""Next state of the connectivity unit's index slices in a netlist, against the RTL's definition.

Every flip-flop u_walk_core.u_connectivity.g_output[G].slice[I] loads bit 64*G+I of packed_data
when its clock gate opens. This script evaluates the D input of each of those 384 flip-flops in a
gate-level netlist, through the cells' Liberty functions, for drawn values of every register in its
fan-in cone, and compares it with packed_data as the RTL defines it (connectivity.sv, "Pack
triangles as triples"; connectivity_slot.sv). A register's value is what it stores: a cell's QN
output reads its complement. Scan muxes are read with scan_en at 0.

It stood in for sign-off's rtl check on the slices while that check found them different (run
records route-6 and route-7), and stays as a quick check of them on the placed netlist. It does not
judge the clock gates' enables, which the rtl check and the gate-level bench cover.

--bad evaluates the model with the two parity registers swapped, and must then report mismatches.
"""

import argparse
import glob
import gzip
import random
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
PREFIX = "u_walk_core.u_connectivity."
SLOTS = 16


def read_functions(lib_dir):
    """Output pin functions of every cell in the Liberty files under lib_dir"""
    functions = {}
    paths = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib*"))
    if not paths:
        sys.exit(f"index_slice_check: no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                attrs = pin.group(2)
                function = re.search(r'function\s*:\s*"([^"]+)"', attrs)
                if function and re.search(r"direction\s*:\s*output", attrs):
                    functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def read_netlist(path):
    """Instances (type, pins) and the driver of each net of a flat Verilog netlist"""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return instances, drivers


def register_name(instance):
    """The RTL register bit that a flip-flop instance holds, without the unit's prefix"""
    return instance.replace("$_DFF_P_", "").replace(PREFIX, "")


class Netlist:
    def __init__(self, instances, drivers, functions):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.compiled = {}

    def is_register(self, cell):
        return cell.startswith(("DFF", "SDF"))

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            if cell not in self.functions or pin not in self.functions[cell]:
                sys.exit(f"index_slice_check: no Liberty function for {cell}/{pin}")
            text = self.functions[cell][pin]
            text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
            self.compiled[key] = compile(text.strip(), f"{cell}/{pin}", "eval")
        return self.compiled[key]

    def cone(self, net, found):
        """Registers in the fan-in cone of a net"""
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                continue
            if net not in self.drivers:
                sys.exit(f"index_slice_check: net {net} has no driver inside the netlist")
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if self.is_register(cell):
                found.add(register_name(name))
                continue
            stack.extend(value for key, value in pins.items() if key not in OUTPUT_PINS)

    def value(self, net, registers, cache):
        """Logic value of a net for the given register contents"""
        if net in cache:
            return cache[net]
        if net == "1'b0":
            return False
        if net == "1'b1":
            return True
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        if self.is_register(cell):
            stored = registers[register_name(name)]
            result = (not stored) if pin == "QN" else stored
        else:
            inputs = {key: self.value(value, registers, cache) for key, value in pins.items()
                      if key not in OUTPUT_PINS}
            if "SE" in inputs:
                inputs["SE"] = False
            result = bool(eval(self.function(cell, pin), {}, inputs))
        cache[net] = result
        return result


def packed_data(registers, bad):
    """packed_data as connectivity.sv and connectivity_slot.sv define it, as 48 bytes"""
    def bit(name):
        return int(registers.get(name, False))

    def byte(name):
        return sum(1 << b for b in range(8) if bit(f"{name}[{b}]"))

    parity = [bit("stage_parity[0]"), bit("stage_parity[1]")]
    if bad:
        parity.reverse()
    major_position = [0] * (SLOTS + 1)
    minor_position = [0] * (SLOTS + 1)
    major_position[SLOTS] = byte("stage_end_major")
    minor_position[SLOTS] = byte("stage_end_minor")
    firsts, thirds, swaps, parts = [], [], [], []
    for slot in range(SLOTS):
        step, half, odd = slot, slot // 2, slot % 2
        part = bit(f"stage_second[{slot}]")
        major_class = bit(f"stage_major_class[{slot}][0]") | (bit(f"stage_major_class[{slot}][1]") << 1)
        minor_class = bit(f"stage_minor_class[{slot}][0]") | (bit(f"stage_minor_class[{slot}][1]") << 1)
        if major_class == 0:
            base, add = byte(f"stage_major_first[{part}]"), 0
        elif major_class == 1:
            base, add = byte(f"stage_major_near[{part}]"), step
        elif major_class == 2:
            base, add = byte(f"stage_major_far[{part}]"), step
        else:
            base, add = byte(f"stage_major_mid[{part}]"), half + (odd & parity[part])
        major = ((base + add) & 0xFF) ^ (0xFF if bit(f"stage_major_desc[{part}]") else 0)
        if minor_class == 0:
            base, add = byte(f"stage_minor_first[{part}]"), 0
        elif minor_class == 1:
            base, add = byte(f"stage_minor_last[{part}]"), 0
        else:
            base, add = byte(f"stage_minor_mid[{part}]"), half + (odd | parity[part])
        minor = ((base + add) & 0xFF) ^ (0xFF if bit(f"stage_minor_desc[{part}]") else 0)
        major_position[slot] = major
        minor_position[slot] = minor
        parts.append(part)
        swap = bit(f"stage_swap[{part}]")
        firsts.append(minor if swap else major)
        thirds.append(major if swap else minor)
    index = []
    for slot in range(SLOTS):
        part = parts[slot]
        if bit(f"stage_end[{slot}]"):
            second = byte(f"stage_major_last[{part}]")
        elif bit(f"stage_major_step[{slot}]"):
            second = major_position[slot + 1]
        else:
            second = minor_position[slot + 1]
        index += [firsts[slot], second, thirds[slot]]
    segments = bit("stage_segments")
    packed = []
    for n in range(3 * SLOTS):
        if n < 2 * SLOTS and segments:
            packed.append(index[3 * (n // 2) + (n % 2)])
        else:
            packed.append(index[n])
    return packed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--draws", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    instances, drivers = read_netlist(args.netlist)
    netlist = Netlist(instances, drivers, read_functions(args.lib_dir))
    slices = {}
    for name in instances:
        match = re.fullmatch(re.escape(PREFIX) + r"g_output\[(\d)\]\.slice\[(\d+)\]\$_DFF_P_", name)
        if match:
            slices[64 * int(match.group(1)) + int(match.group(2))] = name
    if sorted(slices) != list(range(384)):
        sys.exit(f"index_slice_check: found {len(slices)} of the 384 slice flip-flops in {args.netlist}")

    cone = set()
    for name in slices.values():
        netlist.cone(netlist.instances[name][1]["D"], cone)
    outside = sorted(name for name in cone if not name.startswith("stage_"))
    listed = f": {', '.join(outside[:5])}" if outside else ""
    print(f"index_slice_check: {len(cone)} registers in the slices' cones, {len(outside)} outside the stage banks{listed}")

    random.seed(args.seed)
    mismatches = 0
    failing_bits = set()
    for draw in range(args.draws):
        registers = {name: random.random() < 0.5 for name in cone}
        cache = {}
        expected = packed_data(registers, args.bad)
        for position, name in slices.items():
            got = netlist.value(netlist.instances[name][1]["D"], registers, cache)
            want = bool((expected[position // 8] >> (position % 8)) & 1)
            if got != want:
                mismatches += 1
                failing_bits.add(position)
    print(f"index_slice_check: {args.draws} draws x 384 bits, {mismatches} mismatches on {len(failing_bits)} bits")
    if mismatches:
        print("INDEX SLICE CHECK FAIL")
        sys.exit(1)
    print("INDEX SLICE CHECK PASS")


if __name__ == "__main__":
    main()
