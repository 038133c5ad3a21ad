#!/usr/bin/env python3
"""Fail when a frozen file differs from its committed checksum."""
import argparse
import hashlib
import sys

# The board layout starts from this pin file, so it must never change.
FROZEN = {
    "constraints/pins.lpf": "b434bee92b10daf355923ab8adbfdc3101bc698cf5bbeb2a309e2aa899406892",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--file", help="check this copy in place of the named frozen file",
                        nargs=2, metavar=("NAME", "PATH"))
    args = parser.parse_args()

    failed = 0
    for name, expected in FROZEN.items():
        path = f"{args.root}/{name}"
        if args.file and args.file[0] == name:
            path = args.file[1]
        try:
            digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        except OSError as error:
            print(f"check_frozen: {name}: cannot read ({error.strerror})")
            failed += 1
            continue
        if digest != expected:
            print(f"check_frozen: {name}: SHA-256 {digest}, frozen value {expected}")
            failed += 1
        else:
            print(f"check_frozen: {name}: unchanged")
    print(f"check_frozen: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
