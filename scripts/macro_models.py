#!/usr/bin/env python3
"""Macro models for netlist simulation"""
import argparse
import re
import sys

# Read data leaves the macro a little after the clock, as the flops' outputs do
# in the cell models, so that registers on later branches of the tree take the
# old word in a zero-delay simulation.
CLOCK_TO_OUTPUT_NS = 0.02

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)


def read_model(path):
    with open(path) as source:
        text = source.read()
    name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    ports = [(kind, width or "", port) for kind, width, port in PORT.findall(text)]
    return name, text, ports


def wrapper(name, ports, fault):
    width = {port: bits for _, bits, port in ports}
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {kind} logic {bits} {port}" for kind, bits, port in ports))
    lines.append(");")
    lines.append(f"  logic {width['rd_out']} rd_array;")
    lines.append(f"  logic {width['rd_out']} flip;")
    connections = ", ".join(f".{port}({'rd_array' if port == 'rd_out' else port})" for _, _, port in ports)
    lines.append(f"  {name}_array array ({connections});")
    if fault:
        instance, address, bit = fault

        # Flip one bit of one word in one instance, found by its path
        lines.append(f"  logic {width['addr_in']} read_address;")
        lines.append("  bit faulty;")
        lines.append("  initial begin")
        lines.append("    string path;")
        lines.append('    path = $sformatf("%m");')
        lines.append("    faulty = 0;")
        lines.append(f'    for (int i = 0; i + {len(instance)} <= path.len(); i++) begin')
        lines.append(f'      if (path.substr(i, i + {len(instance) - 1}) == "{instance}") faulty = 1;')
        lines.append("    end")
        lines.append(f'    if (faulty) $display("macro fault: %m word {address} bit {bit} reads inverted");')
        lines.append("  end")
        lines.append("  always @(posedge clk) if (ce_in) read_address <= addr_in;")
        lines.append("  always_comb begin")
        lines.append("    flip = '0;")
        lines.append(f"    flip[{bit}] = faulty && read_address == {address};")
        lines.append("  end")
    else:
        lines.append("  assign flip = '0;")
    lines.append(f"  assign #({CLOCK_TO_OUTPUT_NS}) rd_out = rd_array ^ flip;")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--fault", nargs=3, metavar=("INSTANCE", "ADDRESS", "BIT"),
                        help="read one bit of one word of one macro instance inverted")
    parser.add_argument("--fault-model", help="macro module that holds the fault")
    arguments = parser.parse_args()

    text = ["`timescale 1ns/1ps", ""]
    for path in arguments.models:
        name, source, ports = read_model(path)
        names = [port for _, _, port in ports]
        if names != ["clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"]:
            sys.exit(f"macro_models: {path} has ports {names}")
        text.append(re.sub(rf"^module\s+{name}\b", f"module {name}_array", source, flags=re.M))
        fault = None
        if arguments.fault and arguments.fault_model == name:
            fault = (arguments.fault[0], int(arguments.fault[1]), int(arguments.fault[2]))
        text.append(wrapper(name, ports, fault))
        text.append("")
        print(f"macro_models: {name} from {path}" + (f", word {fault[1]} bit {fault[2]} of {fault[0]} inverted" if fault else ""))
    if arguments.fault and arguments.fault_model not in " ".join(text):
        sys.exit(f"macro_models: no model {arguments.fault_model} for the fault")
    with open(arguments.output, "w") as output:
        output.write("\n".join(text))


if __name__ == "__main__":
    main()
