#!/usr/bin/env python3
"""Seeded faults in the pin file, each of which the checks must reject."""
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
PINS = os.path.join(ROOT, "constraints", "pins.lpf")
PYTHON = sys.executable

# Name, text replaced, replacement, message the check must print
FAULTS = [
    ("unknown pin", 'SITE "A4"', 'SITE "Z99"', "not in CABGA381"),
    ("wrong bank", '"res_tx[0]" SITE "F17"', '"res_tx[0]" SITE "N3"', "in bank 6, plan allows [2, 3]"),
    ("pin used twice", '"led[1]" SITE "C14"', '"led[1]" SITE "A14"', "already used by"),
    ("complement pin", '"sl_rx[0]" SITE "F4"', '"sl_rx[0]" SITE "E3"', "complement pin E3"),
    ("complement taken", '"led[0]" SITE "A14"', '"led[0]" SITE "E17"', "already used by"),
    ("output off A/B", '"res_tx[3]" SITE "E20"', '"res_tx[3]" SITE "F20"', "true LVDS needs an A/B pair"),
    ("mixed VCCIO", 'PORT "led[2]" IO_TYPE=LVCMOS33', 'PORT "led[2]" IO_TYPE=LVCMOS25', "mixed VCCIO"),
    ("flash chip select", '"flash_cs_n" SITE "R2"', '"flash_cs_n" SITE "T2"', "needs CSSPIN"),
    ("receive clock", '"rgmii_rxc" SITE "B11"', '"rgmii_rxc" SITE "C9"', "needs PCLK"),
    ("missing port", 'LOCATE COMP "mdc" SITE "C10";\n', '', "mdc: no LOCATE"),
    ("unparsed line", '# Timing link\n', '# Timing link\nFREQUENCY PORT "tim_rx" 60 MHZ;\n', "unparsed"),
]


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    text = open(PINS).read()
    passed = failed = 0

    code, output = run([PYTHON, "tools/check_pins.py", PINS])
    if code == 0:
        passed += 1
    else:
        failed += 1
        print(f"FAIL clean pin file rejected:\n{output}")

    with tempfile.TemporaryDirectory() as scratch:
        for name, old, new, message in FAULTS:
            if old not in text:
                print(f"FAIL {name}: fault site not found")
                failed += 1
                continue
            path = os.path.join(scratch, "pins.lpf")
            with open(path, "w") as handle:
                handle.write(text.replace(old, new, 1))
            code, output = run([PYTHON, "tools/check_pins.py", path])
            if code != 0 and message in output:
                passed += 1
                print(f"ok   check_pins rejects {name}")
            else:
                failed += 1
                print(f"FAIL check_pins on {name}: exit {code}\n{output}")

            code, output = run([PYTHON, "tools/check_frozen.py", "--file", "constraints/pins.lpf", path])
            if name == "unknown pin":
                if code != 0 and "frozen value" in output:
                    passed += 1
                    print("ok   check_frozen rejects an edited pin file")
                else:
                    failed += 1
                    print(f"FAIL check_frozen accepted an edited pin file:\n{output}")

    # Clock constraints
    timing = open(os.path.join(ROOT, "constraints", "timing.lpf")).read()
    clock_faults = [
        ("lowered frequency", '"core_clk" 120 MHZ', '"core_clk" 96 MHZ', "plan says NET 120 MHz"),
        ("dropped clock", 'FREQUENCY NET "ctrl_clk" 50 MHZ;\n', "", "ctrl_clk: no FREQUENCY"),
    ]
    code, output = run([PYTHON, "tools/check_clocks.py", "constraints/timing.lpf"])
    passed, failed = (passed + 1, failed) if code == 0 else (passed, failed + 1)
    with tempfile.TemporaryDirectory() as scratch:
        for name, old, new, message in clock_faults:
            path = os.path.join(scratch, "timing.lpf")
            with open(path, "w") as handle:
                handle.write(timing.replace(old, new, 1))
            code, output = run([PYTHON, "tools/check_clocks.py", path])
            if old in timing and code != 0 and message in output:
                passed += 1
                print(f"ok   check_clocks rejects {name}")
            else:
                failed += 1
                print(f"FAIL check_clocks on {name}: exit {code}\n{output}")

        # Report parser on a made-up run
        report = {"critical_paths": [], "utilization": {}, "fmax": {
            "$glbnet$core_clk": {"achieved": 110.0, "constraint": 120.0}}}
        log = os.path.join(scratch, "pnr.log")
        with open(log, "w") as handle:
            handle.write("Info: Program finished normally.\n")
        for name, content, message in [
            ("missing section", {k: v for k, v in report.items() if k != "fmax"}, "no section 'fmax'"),
            ("missed clock", report, "core_clk reaches 110.00 MHz"),
            ("unparsed entry", dict(report, fmax={"x": {"achieved": 1.0}}), "unparsed fmax entry"),
        ]:
            path = os.path.join(scratch, "report.json")
            with open(path, "w") as handle:
                json.dump(content, handle)
            code, output = run([PYTHON, "flow/timing_report.py", path, log])
            if code != 0 and message in output:
                passed += 1
                print(f"ok   timing_report rejects {name}")
            else:
                failed += 1
                print(f"FAIL timing_report on {name}: exit {code}\n{output}")

        # A hold violation fails a run whose clocks are met
        met = dict(report, fmax={"$glbnet$core_clk": {"achieved": 130.0, "constraint": 120.0}})
        with open(path, "w") as handle:
            json.dump(met, handle)
        with open(log, "w") as handle:
            handle.write("Warning: 3 Hold/min time violations (showing 10 worst paths):\n"
                         "Info: Program finished normally.\n")
        code, output = run([PYTHON, "flow/timing_report.py", path, log])
        if code != 0 and "3 hold violations" in output:
            passed += 1
            print("ok   timing_report rejects a hold violation")
        else:
            failed += 1
            print(f"FAIL timing_report on a hold violation: exit {code}\n{output}")

    code, output = run([PYTHON, "tools/check_frozen.py"])
    if code == 0:
        passed += 1
    else:
        failed += 1
        print(f"FAIL check_frozen on the committed pin file:\n{output}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
