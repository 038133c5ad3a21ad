#!/usr/bin/env python3
"""Deepest LUT path into every register of a synth_ecp5 netlist."""
import argparse
import json
import sys
from collections import defaultdict

# Cells that start and end paths, with their timed inputs
SEQUENTIAL = {
    "TRELLIS_FF": {"DI", "CE", "LSR", "M"},
    "DP16KD": None,
    "MULT18X18D": None,
    "IDDRX2F": None,
    "ODDRX2F": None,
    "IDDRX1F": None,
    "ODDRX1F": None,
    "DELAYF": None,
    "ECLKSYNCB": None,
    "ECLKBRIDGECS": None,
    "CLKDIVF": None,
    "EHXPLLL": None,
    "USRMCLK": None,
    "DCCA": None,
    "TRELLIS_IO": None,
}

# A LUT RAM reads without a clock, so its read address is one level
RAM_READ = {"TRELLIS_DPR16X4": ({"RAD[0]", "RAD[1]", "RAD[2]", "RAD[3]"}, {"DO[0]", "DO[1]", "DO[2]", "DO[3]"})}

# Wide-function muxes sit in the slice of their LUTs and add no routed level
FREE = {"PFUMX", "L6MUX21"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, default=5, help="deepest level allowed")
    parser.add_argument("--top", help="module, default the one marked top")
    parser.add_argument("--show", type=int, default=12, help="endpoints to list")
    parser.add_argument("--trace", type=int, default=0, help="print the path into the N deepest endpoints")
    parser.add_argument("--within", action="append", default=[],
                        help="only endpoints whose name contains this, repeatable")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design["modules"]
    name = args.top or next((n for n, m in modules.items() if m.get("attributes", {}).get("top")), None)
    if name is None or name not in modules:
        sys.exit("levels: no top module in " + args.netlist)
    module = modules[name]

    # A net keeps its deepest hierarchical name, which is the unit's own
    def rank(label):
        return (not label.startswith("$"), label.count("."))

    net_name = {}
    for label, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or rank(label) > rank(net_name[bit])):
                net_name[bit] = label
    driver = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    known = {"LUT4", "CCU2C"} | FREE | set(SEQUENTIAL) | set(RAM_READ)
    unknown = sorted({c["type"] for c in module["cells"].values()} - known
                     - {"VHI", "VLO", "$scopeinfo", "$_TBUF_"})
    if unknown:
        sys.exit("levels: cell types not handled: " + ", ".join(unknown))

    depth = {}
    busy = set()

    def level(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        if bit in depth:
            return depth[bit]
        cell_name, port = driver[bit]
        cell = module["cells"][cell_name]
        kind = cell["type"]
        if kind in SEQUENTIAL:
            depth[bit] = 0
            return 0
        if bit in busy:
            sys.exit("levels: combinational loop at " + net_name.get(bit, str(bit)))
        busy.add(bit)
        worst = 0
        for pin, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            if kind in RAM_READ and pin not in RAM_READ[kind][0]:
                continue
            step = 0 if kind in FREE or pin == "CIN" else 1
            for source in cell["connections"][pin]:
                worst = max(worst, level(source) + step)
        busy.discard(bit)
        depth[bit] = worst
        return worst

    sys.setrecursionlimit(100000)
    def source_of(bit):
        cell_name, port = driver[bit]
        cell = module["cells"][cell_name]
        kind = cell["type"]
        best = None
        for pin, direction in cell["port_directions"].items():
            if direction != "input" or kind in RAM_READ and pin not in RAM_READ[kind][0]:
                continue
            step = 0 if kind in FREE or pin == "CIN" else 1
            for source in cell["connections"][pin]:
                if isinstance(source, int) and (best is None or level(source) + step > best[0]):
                    best = (level(source) + step, source)
        return best[1] if best else None

    def trace(bit):
        steps = []
        while isinstance(bit, int) and bit in driver and module["cells"][driver[bit][0]]["type"] not in SEQUENTIAL:
            steps.append(f"{module['cells'][driver[bit][0]]['type']} {net_name.get(bit, bit)}")
            bit = source_of(bit)
        start = net_name.get(bit, str(bit)) if isinstance(bit, int) else str(bit)
        return [f"from {start}"] + steps[::-1]

    endpoints = defaultdict(int)
    sources = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in SEQUENTIAL and kind not in RAM_READ:
            continue
        timed = SEQUENTIAL.get(kind)
        for pin, direction in cell["port_directions"].items():
            if direction != "input" or pin in ("CLK", "CLKA", "CLKB", "WCK"):
                continue
            if kind in RAM_READ and pin in RAM_READ[kind][0]:
                continue
            if timed is not None and pin not in timed:
                continue
            if kind == "TRELLIS_FF":
                target = net_name.get(cell["connections"]["Q"][0], cell_name)
            else:
                target = cell_name
            if args.within and not any(part in target for part in args.within):
                continue
            for source in cell["connections"][pin]:
                key = f"{target} ({pin})"
                if key not in endpoints or level(source) > endpoints[key]:
                    endpoints[key] = level(source)
                    sources[key] = source

    ranked = sorted(endpoints.items(), key=lambda item: -item[1])
    worst = ranked[0][1] if ranked else 0
    over = [item for item in ranked if item[1] > args.max]
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} {name}: deepest {worst} levels, {len(over)} endpoints over {args.max}, "
          f"{len(endpoints)} endpoints")
    for label, value in ranked[:args.show]:
        print(f"  {value:2d}  {label}")
    for label, value in ranked[:args.trace]:
        print(f"path into {label}:")
        for step in trace(sources[label]):
            print("    " + step)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
