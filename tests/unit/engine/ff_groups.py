#!/usr/bin/env python3
"""Flip-flops of a synthesized netlist by signal group."""
import argparse
import collections
import json
import re
import sys


def group_of(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"_TRELLIS_FF_Q.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\d+", "N", name) if name.startswith("gen_") else name
    return name.strip("\\") or "(unnamed)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    module = modules[args.module] if args.module else next(
        m for m in modules.values() if m.get("attributes", {}).get("top"))

    # Visible name of each net bit, preferring names without a dollar sign
    names = {}
    for net_name, net in module["netnames"].items():
        for offset, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            visible = not net.get("hide_name") and "$" not in net_name
            if bit not in names or (visible and not names[bit][1]):
                names[bit] = (net_name, visible)

    counts = collections.Counter()
    total = 0
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        bit = cell["connections"]["Q"][0]
        if bit not in names:
            sys.exit(f"flip-flop output {bit} has no net name")
        counts[group_of(names[bit][0])] += 1
        total += 1

    if total == 0:
        sys.exit("no TRELLIS_FF in the netlist")
    for group, count in counts.most_common(args.top):
        print(f"{count:6d}  {group}")
    rest = sum(counts.values()) - sum(c for _, c in counts.most_common(args.top))
    print(f"{rest:6d}  (other groups)")
    print(f"{total:6d}  total")


if __name__ == "__main__":
    main()
