"""Flat gate-level netlist reader"""
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg"}


def plain(name):
    """A name without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        self.ports = {}
        for kind, bus, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = plain(name.strip())
                if bus:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.cells[plain(name)] = (master, pins)
        for target, source in ASSIGN.findall(text):
            self.aliases[plain(target)] = plain(source)

    def connect(self, is_output):
        """Map each net to the pins that drive it and to those that it drives."""
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append((None, target))
