# Job file of the equivalence check

import sys


def main():
    folder = sys.argv[1]
    libraries = sys.argv[2:]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'tess_expander'",
        "verilog_design2_top: 'tess_expander'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'pclk', 'tck']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        "hints: ['in/stages']",
        "budget_wall_s: 1500",
        "threads: 4",
        f"report_json: '{folder}/report.json'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
