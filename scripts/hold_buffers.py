#!/usr/bin/env python3
"""Hold buffers by cause"""
import argparse
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DLL|DHL|ICG|fakeram)")
MACRO = re.compile(r"^fakeram")
CLOCK_PINS = {"CLK", "clk"}
CLOCK_THROUGH = {"A", "CLK"}
CONE_LIMIT = 4000
CROSSING = {"clk", "pclk"}
PORT_CLOCKS = [
    (re.compile(r"^(pclk|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)\b"), "pclk"),
    (re.compile(r"^(tck|tms|tdi|tdo)$"), "tck"),
    (re.compile(r"^(rst_n|presetn|trst_n)$"), "reset"),
]
CAUSES = [
    ("a", "drives a macro input"),
    ("b", "clk/pclk crossing"),
    ("c", "scan shift (ends at SI)"),
    ("d", "other"),
]


def read_lef(paths):
    """Output pins of every LEF macro"""
    outputs = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    outputs[name] = set()
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[name].add(pin)
                elif name and words[:2] == ["END", name]:
                    name = None
    return outputs


def read_def(path):
    """Masters, port directions and net connections of a DEF"""
    masters = {}
    ports = {}
    nets = {}
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                masters[words[1]] = words[2]
            elif section == "PINS" and head == "-":
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                ports[words[1]] = direction.group(1) if direction else "INPUT"
            elif section == "NETS":
                if head == "-":
                    net = nets.setdefault(words[1], [])
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is not None:
                    connections, plus, _ = line.partition("+")
                    net.extend(re.findall(r"\( (\S+) (\S+) \)", connections))
                    if plus or ";" in connections:
                        net = None
    return masters, ports, nets


class Design:
    def __init__(self, masters, ports, nets, outputs):
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for name, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin.startswith(("VDD", "VSS")):
                        continue
                    # An input port drives its net and an output port loads it
                    if ports.get(pin) == "INPUT":
                        self.drivers[name] = ("PIN", pin)
                    else:
                        self.loads.setdefault(name, []).append(("PIN", pin))
                    continue
                master = masters.get(instance)
                if master is None:
                    sys.exit(f"hold_buffers: net {name} names {instance}, which is no component")
                if master not in outputs:
                    sys.exit(f"hold_buffers: no LEF for {master}")
                self.pins.setdefault(instance, {})[pin] = name
                if pin in outputs[master]:
                    self.drivers[name] = (instance, pin)
                else:
                    self.loads.setdefault(name, []).append((instance, pin))
        self.outputs = outputs
        self.domains = {}

    def is_buffer(self, instance):
        return instance != "PIN" and self.masters[instance].startswith(("BUF", "HB"))

    def output_net(self, instance):
        master = self.masters[instance]
        for pin, net in self.pins.get(instance, {}).items():
            if pin in self.outputs[master]:
                return net
        return None

    def input_nets(self, instance):
        master = self.masters[instance]
        return [net for pin, net in self.pins.get(instance, {}).items() if pin not in self.outputs[master]]

    def clock_domain(self, instance):
        """Clock port at the root of the tree that reaches a sequential cell"""
        if instance in self.domains:
            return self.domains[instance]
        pins = self.pins.get(instance, {})
        net = next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)
        domain = "none"
        for _ in range(200):
            if net is None or net not in self.drivers:
                break
            driver, pin = self.drivers[net]
            if driver == "PIN":
                domain = pin
                break
            inputs = self.pins.get(driver, {})
            net = next((inputs[name] for name in CLOCK_THROUGH if name in inputs), None)
        self.domains[instance] = domain
        return domain

    def chain(self, buffer):
        """Loads at the end of the buffer chain through a hold buffer"""
        ends = []
        seen = set()
        stack = [buffer]
        while stack:
            instance = stack.pop()
            for load in self.loads.get(self.output_net(instance), []):
                if self.is_buffer(load[0]) and load[0] not in seen:
                    seen.add(load[0])
                    stack.append(load[0])
                elif not self.is_buffer(load[0]):
                    ends.append(load)
        return ends

    def chain_root(self, buffer):
        """Driver at the start of the buffer chain through a hold buffer"""
        instance = buffer
        for _ in range(1000):
            nets = self.input_nets(instance)
            driver = self.drivers.get(nets[0]) if nets else None
            if driver is None:
                return None
            if not self.is_buffer(driver[0]):
                return driver
            instance = driver[0]
        return None

    def endpoints(self, loads):
        """Timing endpoints beyond a set of loads, through combinational cells"""
        found = set()
        seen = set()
        stack = list(loads)
        while stack and len(seen) < CONE_LIMIT:
            instance, pin = stack.pop()
            if instance == "PIN" or SEQUENTIAL.search(self.masters[instance]):
                found.add((instance, pin))
            elif instance not in seen:
                seen.add(instance)
                stack.extend(self.loads.get(self.output_net(instance), []))
        return found, bool(stack)

    def startpoints(self, driver):
        """Timing startpoints behind a driver, through combinational cells"""
        found = set()
        seen = set()
        stack = [driver]
        while stack and len(seen) < CONE_LIMIT:
            instance, pin = stack.pop()
            if instance == "PIN" or SEQUENTIAL.search(self.masters[instance]):
                found.add((instance, pin))
            elif instance not in seen:
                seen.add(instance)
                stack.extend(self.drivers[net] for net in self.input_nets(instance) if net in self.drivers)
        return found, bool(stack)

    def domain_of(self, point):
        instance, pin = point
        if instance == "PIN":
            return port_clock(pin)
        return self.clock_domain(instance)


def port_clock(name):
    for pattern, clock in PORT_CLOCKS:
        if pattern.search(name):
            return clock
    return "clk"


def endpoint_kind(design, point):
    """Short name of the input that a timing path ends at"""
    instance, pin = point
    if instance == "PIN":
        return "output port"
    master = design.masters[instance]
    if MACRO.search(master):
        return "macro input"
    if master.startswith("ICG"):
        return "clock gate enable"
    if pin == "SI":
        return "scan input (SI)"
    if pin == "SE":
        return "scan enable (SE)"
    if pin in ("RESETN", "SETN"):
        return "set or reset"
    return "data input (D)"


def classify(design, buffer):
    """Cause of one hold buffer, whether it also serves func, and what it ends at"""
    loads = design.chain(buffer)
    ends, cut_end = design.endpoints(loads)
    root = design.chain_root(buffer)
    starts, cut_start = design.startpoints(root) if root else (set(), False)
    start_domains = {design.domain_of(point) for point in starts}
    end_domains = {design.domain_of(point) for point in ends}
    kinds = {endpoint_kind(design, point) for point in ends}
    same_domain = bool(start_domains & end_domains - {"reset"})
    crossing = any({start, end} == CROSSING for start in start_domains for end in end_domains)
    detail = f"{', '.join(sorted(kinds)) or 'no load'}; {'/'.join(sorted(start_domains)) or 'none'} to " \
             f"{'/'.join(sorted(end_domains)) or 'none'}"
    cut = cut_end or cut_start
    direct = {instance for instance, _ in loads if instance != "PIN" and MACRO.search(design.masters[instance])}
    if direct:
        return "a", True, "chain ends at a macro pin", cut
    if kinds == {"macro input"}:
        return "a", True, "logic leads to macro pins alone", cut
    # Func skips hold between clk and pclk, so a crossing buffer serves func only
    # where a path within one clock also runs through it.
    if crossing:
        return "b", same_domain, detail, cut
    # A shift buffer serves func where its chain also reaches a functional input
    if "scan input (SI)" in kinds:
        return "c", bool(kinds - {"scan input (SI)"}), detail, cut
    return "d", True, detail, cut


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed DEF by cause")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--earlier", help="DEF of an earlier stage, to count the buffers added after it")
    args = parser.parse_args()

    outputs = read_lef(args.lef)
    print(f"hold_buffers: {len(outputs)} LEF macros", flush=True)
    print(f"hold_buffers: reading {args.def_file}", flush=True)
    masters, ports, nets = read_def(args.def_file)
    design = Design(masters, ports, nets, outputs)
    buffers = sorted(name for name in masters if HOLD_NAME.match(name))
    print(f"hold_buffers: {len(masters)} components, {len(nets)} nets, {len(buffers)} hold buffers", flush=True)
    if not buffers:
        sys.exit("hold_buffers: no instance named hold<N> in the DEF")

    # Find the clock of every sequential cell
    domains = {}
    for instance, master in masters.items():
        if SEQUENTIAL.search(master):
            domain = design.clock_domain(instance)
            domains[domain] = domains.get(domain, 0) + 1
    print("hold_buffers: sequential cells by clock: " + ", ".join(f"{name} {count}" for name, count in
                                                              sorted(domains.items())), flush=True)

    earlier = None
    if args.earlier:
        with open(args.earlier) as def_file:
            earlier = {words[1] for words in (line.split() for line in def_file)
                       if len(words) > 2 and words[0] == "-" and HOLD_NAME.match(words[1])}
        print(f"hold_buffers: {len(earlier)} of them already in {args.earlier}", flush=True)

    # Classify each buffer by the loads at the end of its chain and the clocks around it
    counts = {cause: [0, 0, 0] for cause, _ in CAUSES}
    details = {"a": {}, "d": {}}
    truncated = 0
    for number, buffer in enumerate(buffers, 1):
        cause, serves_func, detail, cut = classify(design, buffer)
        counts[cause][0] += 1
        counts[cause][1] += serves_func
        counts[cause][2] += earlier is not None and buffer not in earlier
        truncated += cut
        if cause in ("a", "d"):
            details[cause][detail] = details[cause].get(detail, 0) + 1
        if number % 1000 == 0:
            print(f"hold_buffers: {number} of {len(buffers)} classified", flush=True)

    # Print the table
    print()
    header = f"{'cause':<34} {'buffers':>8} {'also func':>10}"
    if earlier is not None:
        header += f" {'after ' + args.earlier.rsplit('/', 1)[-1]:>16}"
    print(header)
    print("-" * len(header))
    for cause, text in CAUSES:
        total, func, later = counts[cause]
        shown = str(func) if cause in ("b", "c") else "-"
        row = f"({cause}) {text:<30} {total:>8} {shown:>10}"
        if earlier is not None:
            row += f" {later:>16}"
        print(row)
    print("-" * len(header))
    row = f"{'total':<34} {len(buffers):>8} {'':>10}"
    if earlier is not None:
        row += f" {sum(value[2] for value in counts.values()):>16}"
    print(row)
    print()
    for cause, title in (("a", "(a) by how the chain reaches the macro:"),
                         ("d", "(d) by the endpoints that the chain reaches, and the clocks from and to:")):
        print(title)
        for key, count in sorted(details[cause].items(), key=lambda item: -item[1]):
            print(f"  {count:>6}  {key}")
    if truncated:
        print(f"note: for {truncated} buffers a cone passed {CONE_LIMIT} cells and was cut short")


if __name__ == "__main__":
    main()
