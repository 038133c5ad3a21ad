#!/usr/bin/env python3
"""Resources of each unit of the requirements' table in a synthesized card netlist."""
import argparse
import collections
import json
import re
import sys

# Rows of the requirements' unit table, with their estimates (LUT, EBR, multipliers)
ROWS = [
    ("Link receivers", r"u_core\.(g_sl\[\d\]\.u_sl_rx|u_trk_rx|u_timing_rx|u_grid)\.|g_lane_rx", 6000, 10, 0),
    ("Hit memories", r"u_core\.g_sl\[\d\]\.u_hit_memory\.", 8100, 18, 0),
    ("Preprocessors and track path", r"u_core\.(g_slot\[\d\]\.u_preprocessor|u_track_slots|u_track_copy|u_query_mux)\.",
     10000, 12, 4),
    ("Engines", r"u_core\.g_slot\[\d\]\.u_engine\.", 14000, 60, 108),
    ("Output stage and formatter", r"u_core\.(u_output_stage|u_formatter)\.", 1500, 2, 0),
    ("DAQ ring", r"u_core\.u_daq_ring\.|u_daq_", 2500, 16, 0),
    ("Ethernet", r"u_ethernet\.", 2500, 6, 0),
    ("Registers, loader, histograms", r"u_control\.|u_core\.u_z_histograms\.", 3000, 4, 0),
]

# nextpnr counts a carry cell and a distributed RAM cell as two TRELLIS_COMB
COMB_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by synth_ecp5")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    if "zt_card" not in modules:
        sys.exit(f"{args.netlist}: no zt_card module")
    patterns = [(row[0], re.compile(row[1])) for row in ROWS]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in modules["zt_card"]["cells"].items():
        row = next((row for row, pattern in patterns if pattern.match(name)), "Rest of the card")
        kind = cell["type"]
        counts[row]["comb"] += COMB_WEIGHT.get(kind, 0)
        counts[row]["ff"] += kind == "TRELLIS_FF"
        counts[row]["ebr"] += kind == "DP16KD"
        counts[row]["mult"] += kind == "MULT18X18D"

    print("| Unit | LUT estimate | TRELLIS_COMB | Flip-flops | EBR estimate | DP16KD | Multiplier estimate | MULT18X18D |")
    print("|---|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for name, _, lut, ebr, mult in ROWS + [("Rest of the card", None, 0, 0, 0)]:
        got = counts[name]
        total.update(got)
        print(f"| {name} | {lut:,} | {got['comb']:,} | {got['ff']:,} | {ebr} | {got['ebr']} | {mult} | {got['mult']} |")
    print(f"| Card | 47,600 | {total['comb']:,} | {total['ff']:,} | 128 | {total['ebr']} | 112 | {total['mult']} |")


if __name__ == "__main__":
    main()
