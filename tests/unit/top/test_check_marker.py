#!/usr/bin/env python3
"""Seeded faults in a small netlist of the divider phase check, each of which check_marker must reject."""
import copy
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
PYTHON = sys.executable

INPUT, OUTPUT = "input", "output"
FF_PORTS = {"CLK": INPUT, "LSR": INPUT, "CE": INPUT, "DI": INPUT, "M": INPUT, "Q": OUTPUT}


def flop(clock, data, q, mux="CLK"):
    return {"type": "TRELLIS_FF", "port_directions": FF_PORTS,
            "parameters": {"CEMUX": "1 ", "CLKMUX": mux, "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET"},
            "connections": {"CLK": [clock], "DI": [data], "LSR": ["0"], "Q": [q]}}


def lut(inputs, z):
    pins = dict(zip("ABCD", inputs))
    return {"type": "LUT4", "parameters": {"INIT": "0101010101010101"},
            "port_directions": {"A": INPUT, "B": INPUT, "C": INPUT, "D": INPUT, "Z": OUTPUT},
            "connections": {**{pin: [bit] for pin, bit in pins.items()}, "Z": [z]}}


def dcca(clock, out):
    return {"type": "DCCA", "parameters": {},
            "port_directions": {"CLKI": INPUT, "CE": INPUT, "CLKO": OUTPUT},
            "connections": {"CLKI": [clock], "CE": ["1"], "CLKO": [out]}}


# PLL A, edge clock and divider, both markers, their toggles and samplers
CELLS = {
    "u_pll_a": {"type": "EHXPLLL", "parameters": {},
                "port_directions": {"CLKI": INPUT, "CLKFB": INPUT, "CLKOP": OUTPUT, "CLKOS": OUTPUT,
                                    "CLKOS2": OUTPUT, "LOCK": OUTPUT},
                "connections": {"CLKI": [2], "CLKFB": [3], "CLKOP": [3], "CLKOS": [4], "CLKOS2": [5],
                                "LOCK": [17]}},
    "u_eclk_left": {"type": "ECLKSYNCB", "parameters": {},
                    "port_directions": {"ECLKI": INPUT, "STOP": INPUT, "ECLKO": OUTPUT},
                    "connections": {"ECLKI": [3], "STOP": ["0"], "ECLKO": [6]}},
    "u_core_divider": {"type": "CLKDIVF", "parameters": {},
                       "port_directions": {"CLKI": INPUT, "RST": INPUT, "ALIGNWD": INPUT, "CDIVX": OUTPUT},
                       "connections": {"CLKI": [6], "RST": ["0"], "ALIGNWD": ["0"], "CDIVX": [7]}},
    "u_marker_buffer": dcca(4, 8),
    "u_marker_late_buffer": dcca(5, 9),
    "marker_toggle": flop(8, 11, 10),
    "marker_toggle_next": lut([10, 17], 11),
    "marker_late_toggle": flop(9, 13, 12),
    "marker_late_toggle_next": lut([12, 17], 13),
    "marker_rise": flop(7, 10, 14),
    "marker_late_rise": flop(7, 12, 15),
    "divider_late": lut([14, 15], 16),
}

NETS = {"ref_clk": 2, "eclk_source": 3, "marker_source": 4, "marker_late_source": 5, "eclk_left": 6,
        "core_clk": 7, "marker_clk": 8, "marker_late_clk": 9, "marker_toggle": 10, "marker_late_toggle": 12,
        "marker_rise": 14, "marker_late_rise": 15, "divider_late": 16, "pll_a_locked": 17}

NETLIST = {"creator": "hand-written", "modules": {"zt_card": {
    "attributes": {"top": "00000000000000000000000000000001"},
    "ports": {"ref_clk": {"direction": INPUT, "bits": [2]}, "late": {"direction": OUTPUT, "bits": [16]}},
    "cells": CELLS,
    "netnames": {name: {"hide_name": 0, "bits": [bit], "attributes": {}} for name, bit in NETS.items()},
}}}


def falling_sampler(top):
    top["cells"]["marker_rise"]["parameters"]["CLKMUX"] = "INV"


def inverted_core_clock(top):
    top["cells"]["core_clk_inverter"] = lut([7], 20)
    top["cells"]["marker_late_rise"]["connections"]["CLK"] = [20]


def marker_without_buffer(top):
    del top["cells"]["u_marker_buffer"]
    top["cells"]["u_pll_a"]["connections"]["CLKOS"] = [8]


def buffer_from_fabric(top):
    top["cells"]["u_pll_a"]["connections"]["CLKOS"] = [21]
    top["cells"]["marker_fabric"] = lut([21], 4)


def gated_buffer(top):
    top["cells"]["u_marker_late_buffer"]["connections"]["CE"] = [17]


def missing_late_marker(top):
    del top["netnames"]["marker_late_clk"]


def sample_through_logic(top):
    top["cells"]["marker_buffer_lut"] = lut([10], 22)
    top["cells"]["marker_rise"]["connections"]["DI"] = [22]


def sample_on_other_clock(top):
    top["cells"]["marker_ref_sample"] = flop(2, 12, 23)


def same_pll_output(top):
    top["cells"]["u_marker_late_buffer"]["connections"]["CLKI"] = [4]


def marker_as_data(top):
    top["cells"]["marker_clock_lut"] = lut([9], 24)


def no_marker_flop(top):
    del top["cells"]["marker_late_toggle"]


def unknown_clock_mux(top):
    top["cells"]["marker_late_rise"]["parameters"]["CLKMUX"] = "0"


# Name, fault, message the check must print
FAULTS = [
    ("falling-edge sampler", falling_sampler, "marker_rise samples on the falling edge of core_clk"),
    ("inverted core clock", inverted_core_clock, "clocked by core_clk through logic"),
    ("marker without DCCA", marker_without_buffer, "marker_clk is driven by EHXPLLL.CLKOS"),
    ("DCCA fed from fabric", buffer_from_fabric, "fed by LUT4.Z"),
    ("gated DCCA", gated_buffer, "not tied high"),
    ("missing late marker", missing_late_marker, "no net marker_late_clk"),
    ("sample through logic", sample_through_logic, "through logic"),
    ("sample on another clock", sample_on_other_clock, "not clocked by core_clk"),
    ("markers on one PLL output", same_pll_output, "same PLL output"),
    ("marker clock as data", marker_as_data, "marker_late_clk drives LUT4.A"),
    ("marker clocks no flop", no_marker_flop, "marker_late_clk clocks no flop"),
    ("unparsed clock mux", unknown_clock_mux, "unparsed CLKMUX"),
]


def run(path):
    result = subprocess.run([PYTHON, "tools/check_marker.py", path], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "zt_card.json")

        with open(path, "w") as handle:
            json.dump(NETLIST, handle)
        code, output = run(path)
        if code == 0 and "PASS" in output:
            passed += 1
            print("ok   check_marker accepts the clean netlist")
        else:
            failed += 1
            print(f"FAIL check_marker rejected the clean netlist:\n{output}")

        for name, fault, message in FAULTS:
            netlist = copy.deepcopy(NETLIST)
            fault(netlist["modules"]["zt_card"])
            with open(path, "w") as handle:
                json.dump(netlist, handle)
            code, output = run(path)
            if code != 0 and message in output:
                passed += 1
                print(f"ok   check_marker rejects {name}")
            else:
                failed += 1
                print(f"FAIL check_marker on {name}: exit {code}\n{output}")

        # Unreadable input
        with open(path, "w") as handle:
            handle.write(json.dumps(NETLIST)[:200])
        for name, target, message in [
            ("a cut netlist", path, "FAIL"),
            ("a missing netlist", os.path.join(scratch, "none.json"), "No such file"),
        ]:
            code, output = run(target)
            if code != 0 and message in output:
                passed += 1
                print(f"ok   check_marker rejects {name}")
            else:
                failed += 1
                print(f"FAIL check_marker on {name}: exit {code}\n{output}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
