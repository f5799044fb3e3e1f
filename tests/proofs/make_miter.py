#!/usr/bin/env python3
# Miter wrapper from a module's port list

import json
import sys


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_miter.py MODULE PORTS.json  (yosys write_json of the module)")
    module, ports_file = sys.argv[1], sys.argv[2]
    ports = json.load(open(ports_file))["modules"][module]["ports"]
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input" and n != "clk"]
    outputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    if "clk" not in ports or "rst" not in ports:
        sys.exit(f"make_miter.py: {module} has no clk or rst")

    lines = [f"// Miter of {module} and its mutant", "",
             f"module {module}_miter ("]
    lines += [f"  input wire {declare(w)}{n}," for n, w in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    # Clock and step count
    lines += ["  reg       clk = 1'b0;",
              "  reg [1:0] step = 2'd0;",
              "",
              "  // Toggle the clock on every solver step",
              "  always @($global_clock) begin",
              "    clk <= !clk;",
              "    if (step != 2'd3) step <= step + 2'd1;",
              "  end",
              ""]

    # Hold reset and the inputs
    bundle = "{" + ", ".join(n for n, _ in inputs) + "}"
    lines += ["  // Reset over the first cycle, and change inputs only while the clock is low",
              "  always @($global_clock) begin",
              "    if (step < 2'd2) assume (rst);",
              f"    if (clk) assume ({bundle} == $past({bundle}));",
              "  end",
              ""]

    # Both copies
    lines += [f"  wire {declare(w)}gold_{n};" for n, w in outputs]
    lines += [f"  wire {declare(w)}mutant_{n};" for n, w in outputs]
    lines.append("")
    for copy, name in (("gold", module), ("mutant", f"{module}_mutant")):
        connections = [f"    .{n} ({n})" for n in ports if ports[n]["direction"] == "input"]
        connections += [f"    .{n} ({copy}_{n})" for n, _ in outputs]
        lines += [f"  {name} u_{copy} ("] + [c + "," for c in connections[:-1]] + [connections[-1], "  );", ""]

    # Every output, every step
    lines += ["  // Compare every output in every step", "  always @* begin"]
    lines += [f"    {n}_equal: assert (gold_{n} == mutant_{n});" for n, _ in outputs]
    lines += ["  end", "", "endmodule"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
