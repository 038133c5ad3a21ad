#!/usr/bin/env python3
"""Check the pin file against the top-level port table and the device database."""
import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# VCCIO that each I/O standard needs in its bank
VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8}

# Banks of the pin and bank plan
LVDS_INPUT_BANKS = {6, 7}
LVDS_OUTPUT_BANKS = {2, 3}
FLASH_BANKS = {8}
CONTROL_BANKS = {0, 1}

# Pins with a fixed function
FIXED_FUNCTION = {
    "ref_clk": "ULC_GPLL0T_IN",
    "flash_cs_n": "CSSPIN",
    "flash_mosi": "MOSI",
    "flash_miso": "MISO",
    "rgmii_rxc": "PCLK",
}


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{i}]" for i in range(low, high + 1)]


def read_port_table(path):
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Top-level ports")
    except ValueError:
        sys.exit(f"{path}: no section 'Top-level ports'")
    ports = {}
    rules = 0
    for line in lines[start + 2:]:
        if re.fullmatch(r"=+( +=+)+", line):
            rules += 1
            if rules == 3:
                break
            continue
        if rules != 2 or not line.startswith("``"):
            continue
        match = re.match(r"``([\w\[\]:]+)``\s+(in|out|inout)\s+(\w+)", line)
        if not match:
            sys.exit(f"{path}: unparsed port row: {line!r}")
        for port in expand(match.group(1)):
            ports[port] = (match.group(2), match.group(3))
    if not ports:
        sys.exit(f"{path}: empty port table")
    return ports


def read_lpf(path):
    locate, iobuf, errors = {}, {}, []
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'LOCATE COMP "([\w\[\]]+)" SITE "(\w+)";', line)
        if match:
            if match.group(1) in locate:
                errors.append(f"line {number}: {match.group(1)} located twice")
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([\w\[\]]+)"((?: \w+=\w+)+) ?;', line)
        if match:
            attrs = dict(item.split("=") for item in match.group(2).split())
            if match.group(1) in iobuf:
                errors.append(f"line {number}: {match.group(1)} has two IOBUF lines")
            iobuf[match.group(1)] = attrs
            continue
        errors.append(f"line {number}: unparsed: {line!r}")
    return locate, iobuf, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--ports", default="doc/structure.rst")
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()

    ports = read_port_table(args.ports)
    locate, iobuf, errors = read_lpf(args.lpf)
    database = json.load(open(args.database))
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pin_at = {(v["row"], v["col"], v["pio"]): pin for pin, v in package.items()}

    # Port lists
    for port in sorted(set(ports) - set(locate)):
        errors.append(f"{port}: no LOCATE")
    for port in sorted(set(ports) - set(iobuf)):
        errors.append(f"{port}: no IOBUF")
    for port in sorted((set(locate) | set(iobuf)) - set(ports)):
        errors.append(f"{port}: not a top-level port")

    used = {}
    bank_vccio = {}
    for port in sorted(set(ports) & set(locate) & set(iobuf)):
        direction, standard = ports[port]
        pin = locate[port]
        io_type = iobuf[port].get("IO_TYPE")
        if io_type != standard:
            errors.append(f"{port}: IO_TYPE {io_type}, port table says {standard}")
        if pin not in package:
            errors.append(f"{port}: pin {pin} not in {PACKAGE}")
            continue
        site = package[pin]
        meta = metadata[(site["row"], site["col"], site["pio"])]
        bank, function, pio = meta["bank"], meta.get("function", ""), site["pio"]

        # Pins taken, complement included
        taken = [pin]
        if standard == "LVDS":
            if pio not in ("A", "C"):
                errors.append(f"{port}: differential port on complement pin {pin} (PIO{pio})")
                continue
            partner = chr(ord(pio) + 1)
            complement = pin_at.get((site["row"], site["col"], partner))
            if complement is None:
                errors.append(f"{port}: complement of {pin} is not bonded")
                continue
            taken.append(complement)
        for item in taken:
            if item in used:
                errors.append(f"{port}: pin {item} already used by {used[item]}")
            used[item] = port

        # Banks of the plan
        if standard == "LVDS" and direction == "in":
            expected = LVDS_INPUT_BANKS
        elif standard == "LVDS":
            expected = LVDS_OUTPUT_BANKS
            if pio != "A":
                errors.append(f"{port}: LVDS output on PIO{pio}, true LVDS needs an A/B pair")
        elif port.startswith("flash_"):
            expected = FLASH_BANKS
        else:
            expected = CONTROL_BANKS
        if bank not in expected:
            errors.append(f"{port}: pin {pin} in bank {bank}, plan allows {sorted(expected)}")

        want = FIXED_FUNCTION.get(port)
        if want and want not in function.split("/") and not (want == "PCLK" and function.startswith("PCLKT")):
            errors.append(f"{port}: pin {pin} has function {function or 'none'}, needs {want}")

        if io_type not in VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {io_type}")
            continue
        bank_vccio.setdefault(bank, {}).setdefault(VCCIO[io_type], []).append(port)

    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            detail = ", ".join(f"{level} V ({levels[level][0]})" for level in sorted(levels))
            errors.append(f"bank {bank}: mixed VCCIO {detail}")

    for error in errors:
        print(f"check_pins: {error}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors in {args.lpf}")
        return 1
    summary = ", ".join(f"bank {b} {sorted(v)[0]} V" for b, v in sorted(bank_vccio.items()))
    print(f"check_pins: PASS, {len(ports)} ports on {len(used)} pins, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
