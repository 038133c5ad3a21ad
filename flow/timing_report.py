#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run from its JSON report and log, and fail on a missed clock."""
import argparse
import json
import re
import sys

SECTIONS = ("critical_paths", "fmax", "utilization")
SHOWN = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL",
         "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF")
PATH_STEP_KEYS = {"delay", "from", "to", "type", "net", "sources"}
LOG_HOLD = re.compile(r"(\d+) Hold/min time violations")
LOG_FMAX = re.compile(r"(?:Info|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


class ReportError(Exception):
    pass


def clock_name(name):
    return name.replace("$glbnet$", "")


def parse_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot read ({error})")
    for section in SECTIONS:
        if section not in report:
            raise ReportError(f"{path}: no section '{section}'")
    extra = set(report) - set(SECTIONS) - {"detailed_net_timings"}
    if extra:
        raise ReportError(f"{path}: unparsed sections {sorted(extra)}")

    fmax = {}
    for clock, entry in report["fmax"].items():
        if set(entry) != {"achieved", "constraint"}:
            raise ReportError(f"{path}: unparsed fmax entry {clock}: {entry}")
        fmax[clock_name(clock)] = (float(entry["achieved"]), float(entry["constraint"]))

    usage = {}
    for bel, entry in report["utilization"].items():
        if set(entry) != {"used", "available"}:
            raise ReportError(f"{path}: unparsed utilization entry {bel}: {entry}")
        usage[bel] = (int(entry["used"]), int(entry["available"]))

    paths = []
    for item in report["critical_paths"]:
        if set(item) != {"from", "to", "path"}:
            raise ReportError(f"{path}: unparsed critical path keys {sorted(item)}")
        total, last = 0.0, None
        for step in item["path"]:
            if not set(step) <= PATH_STEP_KEYS or "delay" not in step:
                raise ReportError(f"{path}: unparsed path step {step}")
            total += float(step["delay"])
            last = step
        if last is None:
            raise ReportError(f"{path}: empty critical path {item['from']} -> {item['to']}")
        start = item["path"][0]["from"]["cell"]
        end = last["to"]["cell"] + "." + last["to"]["port"]
        paths.append((clock_name(item["from"]), clock_name(item["to"]), total, start, end, len(item["path"])))
    return fmax, usage, paths


def parse_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"{path}: cannot read ({error.strerror})")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    finished = "Program finished normally." in text or not errors and "Info: Max frequency" in text
    final = {}
    for match in LOG_FMAX.finditer(text):
        final[clock_name(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
    hold = sum(int(match.group(1)) for match in LOG_HOLD.finditer(text))
    return errors, finished, final, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--record", action="store_true", help="print the figures of a failed run and pass")
    args = parser.parse_args()

    problems = []
    try:
        errors, finished, final, hold = parse_log(args.log)
        fmax, usage, paths = parse_report(args.report)
    except ReportError as error:
        print(f"timing_report: {error}")
        return 1

    print("| Clock | Constraint (MHz) | Achieved (MHz) | Slack (ns) | Result |")
    print("|---|---|---|---|---|")
    for clock, (achieved, constraint) in sorted(fmax.items()):
        slack = 1000.0 / constraint - 1000.0 / achieved
        verdict = "met" if achieved >= constraint else "MISSED"
        print(f"| {clock} | {constraint:.2f} | {achieved:.2f} | {slack:.3f} | {verdict} |")
        if achieved < constraint:
            problems.append(f"{clock} reaches {achieved:.2f} MHz of {constraint:.2f} MHz")
        if clock in final and abs(final[clock][0] - achieved) > 0.01:
            problems.append(f"{clock}: log says {final[clock][0]:.2f} MHz, report {achieved:.2f} MHz")
    for clock in sorted(set(final) - set(fmax)):
        problems.append(f"{clock}: in the log but not in the report")

    print()
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for bel in SHOWN:
        if bel not in usage:
            problems.append(f"utilization has no {bel}")
            continue
        print(f"| {bel} | {usage[bel][0]} | {usage[bel][1]} |")

    print()
    print("| From | To | Delay (ns) | Start | End | Steps |")
    print("|---|---|---|---|---|---|")
    for source, sink, delay, start, end, steps in sorted(paths, key=lambda p: -p[2])[:5]:
        print(f"| {source} | {sink} | {delay:.3f} | `{start}` | `{end}` | {steps} |")

    # nextpnr prints its hold check after routing only when it finds a violation
    print()
    if hold:
        print(f"hold: {hold} violations reported by nextpnr")
        problems.append(f"{hold} hold violations")
    else:
        print("hold: no violation reported by nextpnr")
    for line in errors:
        problems.append(f"log: {line}")
    if not finished:
        problems.append("log: run did not finish")

    for problem in problems:
        print(f"timing_report: {problem}")
    if problems and not args.record:
        print("timing_report: FAIL")
        return 1
    print("timing_report: " + ("recorded with failures" if problems else "PASS"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
