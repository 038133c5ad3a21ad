#!/usr/bin/env python3
"""Router2 progress, wirelength and Fmax of a nextpnr log, and the overuse of
one iteration's congestion-by-net heatmap summed by signal group."""
import argparse
import collections
import csv
import re
import sys


def group_of(name):
    name = re.sub(r"_TRELLIS_.*|\$.*|_DI_.*|_LUT4_.*|_CCU2C_.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"gen_engine\[\]\.engine\.", "", name) or "(unnamed)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--heatmap", help="congestion_by_net CSV of one iteration")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    iterations = []
    fmax = []
    with open(args.log) as handle:
        for line in handle:
            found = re.search(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)", line)
            if found:
                iterations.append(tuple(int(v) for v in found.groups()))
            found = re.search(r"Max frequency for clock '([^']+)': ([\d.]+) MHz \((PASS|FAIL)", line)
            if found:
                fmax.append(found.groups())
    if not iterations:
        sys.exit(f"{args.log}: no router2 iteration lines")
    if not fmax:
        sys.exit(f"{args.log}: no Max frequency line")
    if iterations[-1][2] != 0:
        sys.exit(f"{args.log}: routing ended with {iterations[-1][2]} overused wires")

    shown = [i for i in iterations if i[0] in (1, 2, 3, 5, 10)]
    print("overuse by iteration: " + ", ".join(f"{i[0]}: {i[3]}" for i in shown))
    print(f"iterations {iterations[-1][0]}, routed wires {iterations[-1][1]}")
    clock, mhz, verdict = fmax[-1]
    print(f"Fmax {clock} {mhz} MHz {verdict}")

    if args.heatmap:
        overuse = collections.Counter()
        nets = collections.Counter()
        with open(args.heatmap) as handle:
            for row in csv.reader(handle):
                if len(row) != 2 or not row[1].strip().isdigit():
                    sys.exit(f"{args.heatmap}: unparsed row {row}")
                group = group_of(row[0])
                overuse[group] += int(row[1])
                nets[group] += 1
        print(f"heatmap total {sum(overuse.values())} over {sum(nets.values())} nets")
        for group, value in overuse.most_common(args.top):
            print(f"{value:7d} {nets[group]:6d}  {group}")


if __name__ == "__main__":
    main()
