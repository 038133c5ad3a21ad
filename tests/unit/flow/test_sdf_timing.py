#!/usr/bin/env python3
"""Clean and faulty inputs of flow/sdf_timing.py, on the fixture that run.sh builds."""
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "sdf_timing.py")
LPF = os.path.join(HERE, "sdf_fixture.lpf")


def run(out, sdf, netlist="routed-0.json", report="report-0.json", constraints=LPF, table=None):
    command = [sys.executable, SCRIPT, sdf, "--netlist", os.path.join(out, netlist), "--constraints", constraints]
    if report:
        command += ["--report", os.path.join(out, report)]
    if table:
        command += ["--table", table]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(out, name, text):
    path = os.path.join(out, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def sync_input(text):
    """Interconnect line into the first flop of the level synchronizer."""
    match = re.search(r"^\s*\(INTERCONNECT (\S+) (u_level_sync\.chain\S*/M) \((\d+):(\d+):(\d+)\).*$", text, re.M)
    assert match, "no interconnect into the level synchronizer"
    return match


def same_clock_hold_line(text):
    """A hold check of the second synchronizer flop, whose data comes from the first one in the same clock."""
    first = sync_input(text).group(2).split("/")[0]
    match = re.search(rf"^\s*\(INTERCONNECT {re.escape(first)}/Q (\S+)/M .*$", text, re.M)
    assert match, "no second synchronizer flop"
    cell = match.group(1)
    block = re.search(rf"\(INSTANCE {re.escape(cell)}\)(.*?)\n  \(CELL", text, re.S)
    assert block, f"no cell {cell}"
    return cell, block


def main():
    out = sys.argv[1]
    clean_sdf = os.path.join(out, "fixture-0.sdf")
    clean = open(clean_sdf).read()
    failures = []

    def expect(name, status, output, code, pattern):
        if status != code or not re.search(pattern, output):
            failures.append(name)
            print(f"FAIL {name}: exit {status}, expected {code} and /{pattern}/")
            print("\n".join("    " + line for line in output.splitlines()[-15:]))
        else:
            print(f"PASS {name}")

    # Clean design, every crossing class of the fixture present
    table = os.path.join(out, "crossings-0.md")
    status, output = run(out, clean_sdf, table=table)
    expect("clean design passes", status, output, 0, r"sdf_timing: PASS")
    rows = open(table).read() if os.path.exists(table) else ""
    for kind in ("synchronizer", "reset synchronizer", "FIFO gray pointer", "bundle word", "FIFO word"):
        if f"| {kind} |" not in rows:
            failures.append(f"class {kind}")
            print(f"FAIL clean design lists no {kind}")
    print(output)

    # Unsynchronized flop and a block RAM read in another clock
    status, output = run(out, os.path.join(out, "fixture-1.sdf"), "routed-1.json", "report-1.json")
    expect("unknown crossing fails", status, output, 1, r"unknown crossing core_clk|unknown crossing ctrl_clk")
    expect("unknown LUT RAM crossing fails", status, output, 1, r"unknown RAM crossing core_clk -> ctrl_clk in \S*DPRAM")
    expect("unknown block RAM crossing fails", status, output, 1, r"unknown RAM crossing core_clk -> ctrl_clk in \S*large_memory")

    # Hold limit raised on a path inside one clock
    cell, block = same_clock_hold_line(clean)
    body = re.sub(r"(\(SETUPHOLD \(\w+ M\) \(\w+ CLK\) \([^)]*\)) \([^)]*\)", r"\1 (2000:2000:2000)", block.group(1))
    faulty = clean[:block.start(1)] + body + clean[block.end(1):]
    status, output = run(out, write(out, "hold-limit.sdf", faulty))
    expect("large hold limit fails", status, output, 1, r"core_clk: \d+ hold violations")

    # Negative minimum delay on the same path
    line = re.search(rf"^\s*\(INTERCONNECT \S+ {re.escape(cell)}/M \((\d+):.*$", clean, re.M)
    faulty = clean[:line.start(1)] + "-900" + clean[line.end(1):]
    status, output = run(out, write(out, "hold-delay.sdf", faulty))
    expect("negative minimum delay fails", status, output, 1, r"core_clk: \d+ hold violations")

    # Synchronizer input slower than one destination period
    match = sync_input(clean)
    faulty = clean[:match.start(5)] + "9500" + clean[match.end(5):]
    status, output = run(out, write(out, "slow-sync.sdf", faulty))
    expect("slow synchronizer input fails", status, output, 1, r"synchronizer \S+ -> u_level_sync\.\S+: [\d.]+ ns against")

    # Logic between the source flop and the synchronizer
    source = re.escape(match.group(1).rsplit("/", 1)[0])
    lut = re.search(rf"\(INTERCONNECT (\S+)/F {source}/(?:DI|M) ", clean)
    assert lut, "no logic in front of the synchronized flop"
    rewired = f"(INTERCONNECT {lut.group(1)}/F {match.group(2)} (500:500:500) (500:500:500))"
    faulty = clean[:match.start()] + "        " + rewired + clean[match.end():]
    status, output = run(out, write(out, "logic-sync.sdf", faulty))
    expect("logic before a synchronizer fails", status, output, 1, r"logic before the first synchronizer flop")

    # Cut short, and a construct the parser does not know
    status, output = run(out, write(out, "truncated.sdf", clean[:len(clean) // 2]))
    expect("truncated SDF fails", status, output, 1, r"unparsed SDF line|cut short")
    status, output = run(out, write(out, "truncated-line.sdf", clean[:clean.rfind("\n  (CELL") + 1]))
    expect("SDF cut at a cell boundary fails", status, output, 1, r"cut short")
    faulty = clean.replace("(ABSOLUTE\n", "(ABSOLUTE\n        (COND A (IOPATH A F (1:1:1)))\n", 1)
    status, output = run(out, write(out, "cond.sdf", faulty))
    expect("unknown SDF construct fails", status, output, 1, r"unparsed SDF line")

    # No timing checks, no clocks
    faulty = re.sub(r"\n    \(TIMINGCHECK\n(?:      \(.*\n)*    \)", "", clean)
    status, output = run(out, write(out, "no-checks.sdf", faulty))
    expect("SDF without timing checks fails", status, output, 1, r"no timing checks")
    faulty = re.sub(r"\n        \(IOPATH (CLK|CLK0|CLKA|CLKB) .*", "", clean)
    status, output = run(out, write(out, "no-clocks.sdf", faulty))
    expect("SDF without clocked registers fails", status, output, 1, r"no clocked register")
    constraints = write(out, "no-ctrl.lpf", "".join(line for line in open(LPF) if "ctrl_clk" not in line))
    status, output = run(out, clean_sdf, constraints=constraints)
    expect("unconstrained clock fails", status, output, 1, r"unconstrained net")

    # A register input that nextpnr left without a check
    faulty = clean[:block.start(1)] + re.sub(r"\n    \(TIMINGCHECK\n(?:      \(.*\n)*    \)", "", block.group(1)) \
        + clean[block.end(1):]
    status, output = run(out, write(out, "unchecked.sdf", faulty))
    expect("unchecked register input fails", status, output, 1, r"has timed data but no timing check")

    # Setup figure that disagrees with nextpnr
    report = json.load(open(os.path.join(out, "report-0.json")))
    for clock, entry in report["fmax"].items():
        if clock.endswith("core_clk"):
            entry["achieved"] = entry["achieved"] * 0.9
    write(out, "report-off.json", json.dumps(report))
    status, output = run(out, clean_sdf, report="report-off.json")
    expect("setup slack far from nextpnr fails", status, output, 1, r"core_clk: setup slack .* in nextpnr")

    # A report clock that the netlist walk does not know
    report = json.load(open(os.path.join(out, "report-0.json")))
    report["fmax"]["$glbnet$stray_clk"] = dict(next(iter(report["fmax"].values())))
    write(out, "report-stray.json", json.dumps(report))
    status, output = run(out, clean_sdf, report="report-stray.json")
    expect("unknown nextpnr clock fails", status, output, 1, r"nextpnr clock stray_clk is no clock found here")

    print(f"{'FAIL' if failures else 'PASS'} test_sdf_timing ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
