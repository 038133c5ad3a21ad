"""Placeholder link streams and expected frames for testing the testbench itself."""

import json
import random
import sys
from pathlib import Path

SYNC = 0xF62
WINDOW = 24


def crc(bits, width, poly, init):
    value = init
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for bit in bits:
        feedback = bool(value & top) ^ bit
        value = (value << 1) & mask
        if feedback:
            value ^= poly
    return value


def word_bits(words, width):
    for word in words:
        for b in range(width - 1, -1, -1):
            yield (word >> b) & 1


def stripe(words, lanes):
    """Per-cycle nibbles of words striped 16 bits a lane, lane 0 high."""
    cycles = []
    for word in words:
        for nib in range(3, -1, -1):
            value = 0
            for lane in range(lanes):
                part = (word >> (16 * (lanes - 1 - lane))) & 0xFFFF
                value = (value << 4) | ((part >> (4 * nib)) & 0xF)
            cycles.append(value)
    return cycles


def result_word(rng, kind):
    if kind == "-":
        return 0
    sector = rng.randrange(20)
    body = (sector << 57) | (rng.getrandbits(16) << 41) | (rng.getrandbits(16) << 25)
    body |= (rng.getrandbits(9) << 7) | (rng.getrandbits(4) << 3)
    if kind == "F":
        return (1 << 62) | body | (1 << (16 + rng.randrange(8)))
    return (3 << 62) | body


def main():
    case = json.loads(Path(sys.argv[1]).read_text())
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(case.get("seed", 1))
    warmup = case["warmup_windows"]
    windows = case["windows"]
    total = warmup + windows + 8
    cycles = total * WINDOW

    trk, tim, expect, classes = [], [], [], []
    for slot in range(total):
        number = slot & 0xFFFF
        header = 0
        for lane in range(4):
            header = (header << 16) | (SYNC << 4) | ((number >> (12 - 4 * lane)) & 0xF)
        event = (1 << 63) | (rng.getrandbits(21) << 42)
        tracks = [0, 0, 0, 0]
        words = [header, event] + tracks
        check = crc(list(word_bits(words, 64))[:368], 16, 0x1021, 0xFFFF)
        words[5] |= check
        trk += stripe(words, 4)

        active = slot - warmup >= case.get("run_active_from_window", 0)
        frame = (SYNC << 84) | (int(active) << 78) | (number << 62)
        frame |= crc(list(word_bits([frame >> 8], 88)), 8, 0x07, 0x00)
        tim += [(frame >> (92 - 4 * c)) & 0xF for c in range(24)]

        if warmup <= slot < warmup + windows:
            kinds = "".join(rng.choice("EEFM-") for _ in range(4))
            result = [header] + [result_word(rng, k) for k in kinds] + [0]
            result[5] |= crc(list(word_bits(result, 64))[:368], 16, 0x1021, 0xFFFF)
            expect.append(" ".join(f"{w:016x}" for w in result))
            classes.append(kinds)

    superlayer = []
    for s in range(9):
        nibbles = []
        sequence = 0
        while len(nibbles) < cycles:
            header = (((SYNC << 4) | s) << 16) | (SYNC << 4) | (sequence & 0xF)
            words = [header] + [0] * 13
            words.append(crc(list(word_bits(words, 32)), 32, 0x04C11DB7, 0xFFFFFFFF))
            nibbles += stripe(words, 2)
            sequence += 1
        superlayer.append(nibbles[:cycles])

    def write(name, values, digits):
        (out / name).write_text("".join(f"{v:0{digits}x}\n" for v in values))

    for s in range(9):
        write(f"sl{s}.hex", superlayer[s], 2)
    write("trk.hex", trk, 4)
    write("tim.hex", tim, 1)
    write("weights.hex", [rng.getrandbits(18) for _ in range(64)], 5)
    (out / "expect.hex").write_text("".join(line + "\n" for line in expect))
    (out / "expect_class.txt").write_text("".join(line + "\n" for line in classes))
    resolved = dict(case)
    resolved["trk_start_cycle"] = warmup * WINDOW
    resolved["host_actions"] = [dict(a, cycle=(warmup + a["window"]) * WINDOW)
                                for a in case.get("host_actions", [])]
    (out / "case.json").write_text(json.dumps(resolved, indent=1) + "\n")


if __name__ == "__main__":
    main()
