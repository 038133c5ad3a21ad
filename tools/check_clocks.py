#!/usr/bin/env python3
"""Check the timing constraints against the clock table of the clock plan."""
import argparse
import re
import sys


def read_table(path):
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Timing constraints")
    except ValueError:
        sys.exit(f"{path}: no section 'Timing constraints'")
    wanted, rules = {}, 0
    for line in lines[start + 2:]:
        if re.fullmatch(r"=+( +=+)+", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules != 2:
            continue
        match = re.fullmatch(r"``(\w+)``\s+(PORT|NET)\s+([\d.]+)", line.strip())
        if not match:
            sys.exit(f"{path}: unparsed constraint row: {line!r}")
        wanted[match.group(1)] = (match.group(2), float(match.group(3)))
    if not wanted:
        sys.exit(f"{path}: empty constraint table")
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--plan", default="doc/clocks.rst")
    args = parser.parse_args()

    wanted = read_table(args.plan)
    found, errors = {}, []
    for number, raw in enumerate(open(args.lpf), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "(\w+)" ([\d.]+) MHZ;', line)
        if not match:
            errors.append(f"line {number}: unparsed: {line!r}")
            continue
        kind, name, value = match.group(1), match.group(2), float(match.group(3))
        if name in found:
            errors.append(f"line {number}: {name} constrained twice")
        found[name] = (kind, value)

    for name, (kind, value) in sorted(wanted.items()):
        if name not in found:
            errors.append(f"{name}: no FREQUENCY constraint")
        elif found[name] != (kind, value):
            errors.append(f"{name}: {found[name][0]} {found[name][1]:g} MHz, plan says {kind} {value:g} MHz")
    for name in sorted(set(found) - set(wanted)):
        errors.append(f"{name}: not in the clock plan")

    for error in errors:
        print(f"check_clocks: {error}")
    print(f"check_clocks: {'FAIL' if errors else 'PASS'}, {len(found)} constraints in {args.lpf}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
