#!/usr/bin/env python3
"""Area that reset classes and bank clock gates remove, estimated from a layout's register banks"""
import argparse
import collections
import math
import re

# Cell areas in um2 (ASAP7 7.5-track, from the cells' LEF)
AO32 = 0.11664
AND2 = 0.08748
ICG = 0.26244
LEAF_BUFFER = 0.26244

# Banks that keep their reset: counts, flags, pointers, state, crossings and port registers
CONTROL = re.compile(r"(entry_count|entry_done|valid|ready|busy|ptr|fill|count|state|idle|last_|done|"
                     r"u_core_regs|u_apb_regs|u_mbist_ctrl|u_jtag_tap|_reset|u_sync|u_port\.out_data|"
                     r"pending|active|credit|occupied|flag|phase|level)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slack", help="flow/bank_slack.tcl output")
    parser.add_argument("--lead", type=float, default=75.0, help="ps an enable must arrive ahead")
    parser.add_argument("--min-bits", type=int, default=32)
    parser.add_argument("--max-bits", type=int, default=64)
    args = parser.parse_args()

    # Bits, kind and slacks of each bank
    d_slack = {}
    inputs = collections.defaultdict(list)
    for line in open(args.slack):
        words = line.split()
        if words[1] == "D":
            d_slack[words[0]] = float(words[3])
        else:
            inputs[words[0]].append((words[2], float(words[3])))
    banks = collections.defaultdict(list)
    kinds = {}
    for flop in d_slack:
        match = re.match(r"(.*?)\$_(\w+?)_", flop)
        name = re.sub(r"\[\d+\]", "[]", (match.group(1) if match else flop).replace("\\", ""))
        banks[name].append(flop)
        kinds[name] = match.group(2) if match else "-"

    # Estimate each bank
    totals = collections.Counter()
    print(f"{'bank':70s} {'bits':>5s} {'kind':>6s} {'class':>8s} {'enable':>8s} {'gated':>6s} {'gates':>5s} {'saved':>7s}")
    for name, flops in sorted(banks.items(), key=lambda item: -len(item[1])):
        bits = len(flops)
        kind = kinds[name]
        shares = collections.Counter(net for flop in flops for net, _ in inputs[flop])
        shared = [slack for flop in flops for net, slack in inputs[flop] if shares[net] >= 4]
        enable = min(shared) if shared and bits >= 4 else math.nan
        control = bool(CONTROL.search(name))
        gated = kind == "SDFFE" and bits >= args.min_bits and enable >= args.lead
        gates = math.ceil(bits / args.max_bits) if gated else 0
        if gated:
            saved = bits * (AO32 - AND2 if control else AO32) - gates * (ICG + LEAF_BUFFER)
        elif kind == "SDFF" and not control:
            saved = bits * AND2
        else:
            saved = 0.0
        totals["bits"] += bits
        totals["gated bits"] += bits if gated else 0
        totals["gates"] += gates
        totals["saved"] += saved
        if bits >= 16:
            print(f"{name:70s} {bits:5d} {kind:>6s} {'control' if control else 'data':>8s} {enable:8.1f} "
                  f"{'yes' if gated else 'no':>6s} {gates:5d} {saved:7.1f}")
    print(f"estimate: {totals['gated bits']} of {totals['bits']} bits behind {totals['gates']} gates, "
          f"{totals['saved']:.0f} um2 of cells removed at a lead of {args.lead:.0f} ps")


if __name__ == "__main__":
    main()
