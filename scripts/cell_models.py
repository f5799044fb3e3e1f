#!/usr/bin/env python3
"""Simulation models of the LVT and SLVT cells"""
import argparse
import glob
import os
import re
import sys

# The platform ships behavioral models of the RVT cells alone. Each LVT and SLVT
# cell of a netlist becomes a wrapper of its RVT twin, which has the same function.
KIT_MODELS = "platforms/asap7/verilog/stdcell"
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Registers and latches drive their outputs a little after the clock. The models
# have no delays, and a flop on a deeper branch of the clock tree would otherwise
# take the new value of a flop before it in the same time step.
CLOCK_TO_OUTPUT_NS = 0.02


def read_kit(paths):
    """Ports and directions of every RVT module."""
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.group(1), match.group(3) or "", match.group(4)
            order = [port.strip() for port in ports.split(",") if port.strip()]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    direction[port.strip()] = kind
            modules[name] = (order, direction)
    return modules


def used_cells(netlists):
    cells = set()
    pattern = re.compile(r"^\s*(\w+(?:%s))\s+\S+\s*\(" % "|".join(FLAVOURS), re.M)
    for path in netlists:
        with open(path) as netlist:
            cells.update(pattern.findall(netlist.read()))
    return sorted(cells)


def wrapper(cell, twin, order, direction):
    lines = [f"module {cell} ({', '.join(order)});"]
    for port in order:
        lines.append(f"  {direction[port]} {port};")
    delayed = bool(SEQUENTIAL.match(cell))
    connections = []
    for port in order:
        if delayed and direction[port] == "output":
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #({CLOCK_TO_OUTPUT_NS}) {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    if order:
        lines.append(f"  {twin} rvt ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Read the kit's models, leaving out its stand-in flops that repeat the SEQ file
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_files = sorted(path for path in glob.glob(os.path.join(flow_home, KIT_MODELS, "*.v"))
                       if os.path.basename(path) != "dff.v")
    modules = read_kit(kit_files)
    print(f"cell_models: {len(modules)} RVT models in {len(kit_files)} files")

    # Write a wrapper for each cell in use
    cells = used_cells(arguments.netlists)
    missing = []
    text = ["`timescale 1ns/1ps", ""]
    for cell in cells:
        twin = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell)
        if twin not in modules:
            missing.append(cell)
            continue
        text.append(wrapper(cell, twin, *modules[twin]))
        text.append("")
    if missing:
        sys.exit(f"cell_models: no RVT model for {' '.join(missing)}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(text))
    sequential = sum(1 for cell in cells if SEQUENTIAL.match(cell))
    print(f"cell_models: {len(cells)} wrappers, {sequential} with a clock-to-output delay, in {arguments.output}")
    with open(arguments.output + ".f", "w") as listing:
        listing.write("\n".join(kit_files) + "\n")


if __name__ == "__main__":
    main()
