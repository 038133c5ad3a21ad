#!/usr/bin/env python3
"""Planted-fault check: draw faults into copies of the design and require the checks to catch each one."""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
COLUMNS = ["id", "seed", "file", "line", "operator", "original", "mutant", "note"]
BASELINE = "M00"

# Fixed operator list. Each takes one source line and returns the faulty
# line, or None where it does not apply.


def _swap_first(pattern, replacement):
    regex = re.compile(pattern)

    def apply(text):
        match = regex.search(text)
        if not match:
            return None
        return text[:match.start()] + replacement + text[match.end():]
    return apply


def _bump_constant(text):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", text)
    if not match:
        return None
    value = int(match.group(1))
    return text[:match.start()] + str(value + 1) + text[match.end():]


def _invert_if(text):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", text)
    if not match:
        return None
    return text[:match.start()] + "if (!(" + match.group(1) + "))" + (" begin" if match.group(2) else "")


def _stuck_zero(text):
    match = re.search(r"(<=|=)\s*([^;=<>]+);\s*$", text)
    if not match or "localparam" in text or "parameter" in text:
        return None
    return text[:match.start()] + match.group(1) + " '0;"


def _scale_frequency(text):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", text, re.IGNORECASE)
    if not match:
        return None
    value = float(match.group(2)) * 0.8
    return text[:match.start()] + match.group(1) + f"{value:g}" + match.group(3) + text[match.end():]


def _drop_line(text):
    if not text.strip() or text.strip().startswith(("#", "//")):
        return None
    return ""


RTL_OPERATORS = {
    "eq-to-ne": _swap_first(r"(?<![=!<>])==(?!=)", "!="),
    "ne-to-eq": _swap_first(r"!=(?!=)", "=="),
    "lt-to-le": _swap_first(r"(?<![<=])<(?![<=])", "<="),
    "plus-to-minus": _swap_first(r"(?<![+])\+(?![+:])", "-"),
    "and-to-or": _swap_first(r"&&", "||"),
    "constant-plus-one": _bump_constant,
    "invert-if": _invert_if,
    "stuck-zero": _stuck_zero,
}

FLOW_OPERATORS = {
    "frequency-down": _scale_frequency,
    "drop-constraint": _drop_line,
}

RTL_GLOB = ["rtl/**/*.sv"]
FLOW_FILES = ["constraints/timing.lpf"]


def source_lines(path):
    lines = []
    in_block = False
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        stripped = text.strip()
        if in_block:
            if "*/" in stripped:
                in_block = False
            continue
        if stripped.startswith("/*"):
            in_block = "*/" not in stripped
            continue
        if not stripped or stripped.startswith("//"):
            continue
        lines.append((number, text))
    return lines


def candidates(kind):
    found = []
    if kind == "rtl":
        files = sorted({p for pattern in RTL_GLOB for p in ROOT.glob(pattern)})
        files = [p for p in files if "stubs" not in p.parts]
        operators = RTL_OPERATORS
    else:
        files = [ROOT / f for f in FLOW_FILES if (ROOT / f).exists()]
        operators = FLOW_OPERATORS
    for path in files:
        for number, text in source_lines(path):
            code = text.split("//")[0]
            for name, operator in operators.items():
                faulty = operator(code)
                if faulty is not None and faulty != code:
                    found.append((path.relative_to(ROOT).as_posix(), number, name, text, faulty))
    return found


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    pool = [c for c in candidates(args.kind) if (c[0], str(c[1]), c[2]) not in taken]
    if len(pool) < args.count:
        sys.exit(f"mutants: only {len(pool)} candidate faults of kind {args.kind}")
    picks = random.Random(args.seed).sample(pool, args.count)
    next_id = max([int(r["id"][1:]) for r in rows], default=0) + 1
    for offset, (path, number, name, text, faulty) in enumerate(picks):
        rows.append({"id": f"M{next_id + offset:02d}", "seed": str(args.seed), "file": path,
                     "line": str(number), "operator": name, "original": text, "mutant": faulty, "note": ""})
        print(f"M{next_id + offset:02d} {path}:{number} {name}")
    write_table(rows)


def copy_tree(destination):
    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    for name in listed.decode().split("\0"):
        if not name:
            continue
        source = ROOT / name
        if not source.exists():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)


def run_one(row, timeout):
    work = Path(tempfile.mkdtemp(prefix=f"mutant-{row['id']}-", dir=os.environ.get("MUTANT_DIR", "/tmp")))
    try:
        copy_tree(work)
        if row["id"] != BASELINE:
            target = work / row["file"]
            if not target.exists():
                return row["id"], "line gone", ""
            lines = target.read_text().splitlines()
            number = int(row["line"])
            if number > len(lines) or lines[number - 1] != row["original"]:
                return row["id"], "line gone", ""
            lines[number - 1] = row["mutant"]
            target.write_text("\n".join(lines) + "\n")
        environment = dict(os.environ, BUILD_DIR=str(work / "build"))
        (work / "build").mkdir(exist_ok=True)
        build = subprocess.run(["make", "-C", str(work), "mutant-build"], env=environment,
                               capture_output=True, text=True, timeout=timeout)
        if build.returncode != 0:
            return row["id"], "no build", build.stdout[-400:] + build.stderr[-400:]
        check = subprocess.run(["make", "-C", str(work), "mutant-check", "MUTANT_FILES=" + row["file"]],
                               env=environment,
                               capture_output=True, text=True, timeout=timeout)
        if check.returncode == 0:
            return row["id"], "MISSED", check.stdout[-600:]
        failing = [line for line in (check.stdout + check.stderr).splitlines()
                   if re.search(r"\bFAIL|\*\*\*|Error", line)]
        return row["id"], "caught", "\n".join(failing[:4])
    except subprocess.TimeoutExpired:
        return row["id"], "time-out", ""
    finally:
        shutil.rmtree(work, ignore_errors=True)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutants: the fault table is empty or missing")
    if args.ids:
        rows = [r for r in rows if r["id"] in args.ids]
    failures = 0

    # The unmodified design must pass the same checks, or a catch proves nothing
    baseline = {"id": BASELINE, "file": " ".join(sorted({r["file"] for r in rows})), "line": "-",
                "operator": "none", "note": ""}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, row, args.timeout): row for row in [baseline] + rows}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            ident, verdict, tail = future.result()
            if ident == BASELINE:
                clean = verdict == "MISSED"
                print(f"{BASELINE} unmodified design: {'passes the checks' if clean else verdict}")
                if not clean:
                    failures += 1
                    if tail:
                        print("    " + tail.strip().replace("\n", "\n    "))
                continue
            equivalent = row["note"].startswith("equivalent")
            ok = verdict == "caught" or (verdict == "MISSED" and equivalent)
            print(f"{ident} {row['file']}:{row['line']} {row['operator']}: {verdict}"
                  + (" (listed as equivalent)" if equivalent else ""))
            if verdict == "caught" and tail:
                print("    " + tail.strip().replace("\n", "\n    "))
            elif not ok:
                failures += 1
                if tail:
                    print("    " + tail.strip().replace("\n", "\n    "))
    print(f"mutants: {len(rows) + 1 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--kind", choices=["rtl", "flow"], required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--ids", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
