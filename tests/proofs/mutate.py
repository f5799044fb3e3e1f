#!/usr/bin/env python3
# Mutant copies for the miters

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each change is the survivor's netlist mutation written back into the source line
CHANGES = {
    "survivor-0": ("row_planner",
                   "assign ring_load = accept | (advance & fetch_valid & (",
                   "assign ring_load = accept | (advance & 1'b1 & ("),
    "survivor-8": ("batch_vertex_packer",
                   "      mid <= mid_next;\n",
                   "      mid <= 1'b0;\n"),
    "survivor-16": ("batch_index_buffer",
                    "if (remaining[row_slot] == '0) begin",
                    "if ((remaining[row_slot] ^ (AW+1)'(2)) == '0) begin"),
    "survivor-98": ("connectivity",
                    "!(out_take ? stage_valid : ix_valid);",
                    "!(!out_take ? stage_valid : ix_valid);"),
    "survivor-107": ("batch_index_packer",
                     "      rvalid[0] <= a_exists;\n",
                     "      rvalid[0] <= rvalid[1];\n"),
    "survivor-109": ("point_dealer",
                     "      deal_gen_last <= window_last;\n    end\n",
                     "      deal_gen_last <= window_last;\n    end else begin\n"
                     "      deal_gen_first <= 1'b0;\n    end\n"),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py survivor-N|copy-MODULE OUTPUT")
    name, output = sys.argv[1], pathlib.Path(sys.argv[2])

    # Pick the module and the change, or none for a plain copy
    if name.startswith("copy-"):
        module, old, new = name[5:], None, None
    elif name in CHANGES:
        module, old, new = CHANGES[name]
    else:
        sys.exit(f"mutate.py: unknown mutant {name}")
    text = (ROOT / "rtl" / f"{module}.sv").read_text()

    # Apply the change, which must match the source exactly once
    if old is not None:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: the pattern matches {count} times in rtl/{module}.sv")
        text = text.replace(old, new)

    # Rename the module
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"mutate.py: no single 'module {module}' header")
    text = text.replace(header, f"module {module}_mutant ")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"mutate.py: wrote {output} ({name})")


if __name__ == "__main__":
    main()
