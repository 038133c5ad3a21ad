#!/usr/bin/env python3
"""Placement picture of a placed or routed card, one colour a unit."""
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

BEL = re.compile(r"X(\d+)/Y(\d+)/")
SCALE = 6
UNPLACED_COLOUR = (0xC0, 0xC0, 0xC0)


def colour(text):
    return tuple(int(text[k:k + 2], 16) for k in (1, 3, 5))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def middle(values):
    values = sorted(values)
    return values[len(values) // 10], values[(9 * len(values)) // 10]


def print_spread(tiles):
    for unit in [u.name for u in floorplan.UNITS]:
        xs, ys = [], []
        for (x, y), units in tiles.items():
            xs += [x] * units.get(unit, 0)
            ys += [y] * units.get(unit, 0)
        if not xs:
            sys.exit(f"no placed cell of {unit}")
        (x0, x1), (y0, y1) = middle(xs), middle(ys)
        print(f"| {unit} | {len(xs):,} | {x0} to {x1} | {y0} to {y1} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("png", type=Path)
    parser.add_argument("--regions", action="store_true", help="outline the floorplan regions")
    parser.add_argument("--spread", action="store_true",
                        help="print the tiles that hold the middle 80%% of each unit's cells")
    args = parser.parse_args()

    design = json.load(open(args.design))
    modules = list(design["modules"].values())
    if len(modules) != 1:
        sys.exit(f"{args.design}: expected one flattened module, found {len(modules)}")

    # Count cells of each unit in each tile
    tiles = {}
    placed = unplaced = 0
    for name, cell in modules[0]["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            unplaced += 1
            continue
        placed += 1
        unit = floorplan.unit_of(name)
        key = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(key, {}).setdefault(unit, 0)
        tiles[key][unit] += 1
    if placed == 0:
        sys.exit(f"{args.design}: no placed cell")
    if args.spread:
        print_spread(tiles)

    colours = {unit.name: colour(unit.colour) for unit in floorplan.UNITS}
    colours[None] = UNPLACED_COLOUR

    # Each tile takes the colour of the unit with most cells in it
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for (x, y), units in tiles.items():
        unit = max(units, key=units.get)
        for dy in range(1, SCALE):
            row = pixels[y * SCALE + dy]
            for dx in range(1, SCALE):
                row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = colours[unit]

    if args.regions:
        for unit in floorplan.UNITS:
            if not unit.region:
                continue
            x0, y0, x1, y1 = unit.region
            for x in range(x0 * SCALE, (x1 + 1) * SCALE):
                for y in (y0 * SCALE, (y1 + 1) * SCALE - 1):
                    pixels[y][3 * x:3 * x + 3] = (0, 0, 0)
            for y in range(y0 * SCALE, (y1 + 1) * SCALE):
                for x in (x0 * SCALE, (x1 + 1) * SCALE - 1):
                    pixels[y][3 * x:3 * x + 3] = (0, 0, 0)

    write_png(args.png, width, height, pixels)
    print(f"{placed} cells placed, {unplaced} without a site; legend:")
    for unit in floorplan.UNITS:
        print(f"  {unit.colour}  {unit.name}")


if __name__ == "__main__":
    main()
