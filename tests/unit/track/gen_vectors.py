#!/usr/bin/env python3
"""Write stimulus and expected values for the track path unit tests.

The arithmetic follows the project's track arithmetic contract (sector
selection, crossing segment and window, network
inputs). Hit-memory answers are drawn at random and served by a stub.
"""
import argparse
import os

import numpy as np

N_SEG = [160, 160, 192, 224, 256, 288, 320, 352, 384]
SET_WORDS = 672
TABLE_BASE = 13440
MAXDRIFT_BASE = 13504
CROSSING_BASE = 13513
STORE_WORDS = 13522
HITMEM_LATENCY = 8
FIRST_PHASE = 9

FLAG_UNCLEAN, FLAG_CRC, FLAG_LATE, FLAG_WEIGHTS = 0, 1, 2, 3
FLAG_TIMING, FLAG_QUADRANT, FLAG_EVENTTIME = 5, 6, 7


def word18(value):
    return int(value) & 0x3FFFF


def clamp(value, low, high):
    return max(low, min(high, value))


def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = ((crc << 1) & 0xFFFF) ^ (0x1021 if feedback else 0)
    return crc


def bits_of(value, width):
    return [(value >> i) & 1 for i in range(width - 1, -1, -1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quadrant", type=int, default=0)
    parser.add_argument("--windows", type=int, default=200)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    q = args.quadrant
    os.makedirs(args.out, exist_ok=True)

    # Active bank contents
    table = [int(v) for v in rng.integers(0, 20, 64)]
    for index in rng.choice(64, 6, replace=False):
        table[int(index)] = 31
    table[int(rng.integers(0, 64))] = 25
    crossing = [int(v) for v in rng.integers(0, 1 << 17, 9)]
    crossing[0] = (1 << 17) - 1
    offset = rng.integers(-(1 << 17), 1 << 17, (20, 9))
    offset[:, 1] = rng.integers(-20, 20, 20)
    scale = rng.integers(0, 1 << 17, (20, 9))
    drift_default = rng.integers(-(1 << 17), 1 << 17, (20, 9))
    pos_default = rng.integers(-(1 << 17), 1 << 17, (20, 9))

    store = [0] * STORE_WORDS
    for n in range(20):
        base = SET_WORDS * n
        for i in range(632):
            store[base + i] = int(rng.integers(0, 1 << 18))
        for s in range(9):
            store[base + 632 + s] = word18(offset[n, s])
            store[base + 641 + s] = int(scale[n, s])
            store[base + 650 + s] = word18(drift_default[n, s])
            store[base + 659 + s] = word18(pos_default[n, s])
        for i in range(668, 672):
            store[base + i] = int(rng.integers(0, 1 << 18))
    for i in range(64):
        store[TABLE_BASE + i] = table[i]
    for s in range(9):
        store[MAXDRIFT_BASE + s] = 255
        store[CROSSING_BASE + s] = crossing[s]
    with open(os.path.join(args.out, "copy.hex"), "w") as f:
        for value in store:
            f.write(f"{value:05x}\n")

    # Per-cycle inputs
    windows = args.windows
    cycles = 24 * (windows + 8)
    clean = np.full(cycles, 0x1FF, dtype=np.int64)
    for _ in range(windows // 3):
        start = int(rng.integers(0, cycles))
        length = int(rng.integers(1, 30))
        sl = int(rng.integers(0, 9))
        clean[start:start + length] &= ~(1 << sl)
    weights_ready = np.ones(cycles, dtype=np.int64)
    commit_pending = np.zeros(cycles, dtype=np.int64)
    for _ in range(windows // 10):
        start = int(rng.integers(0, cycles))
        weights_ready[start:start + int(rng.integers(1, 40))] = 0
        start = int(rng.integers(0, cycles))
        commit_pending[start:start + int(rng.integers(1, 40))] = 1
    weights_ok = weights_ready & (1 - commit_pending)

    frame_word = np.zeros(cycles, dtype=object)
    crc_ok = np.ones(cycles, dtype=np.int64)
    in_slot = np.ones(cycles, dtype=np.int64)
    locked = np.ones(cycles, dtype=np.int64)
    mismatch = np.zeros(cycles, dtype=np.int64)

    queries = []
    feeds = []
    last_window = 0
    for w in range(windows):
        start = 24 * w
        header = (1000 + 3 * w) & 0xFFFF if w % 17 else int(rng.integers(0, 1 << 16))
        event_valid = int(rng.random() > 0.05)
        event_time = int(rng.integers(0, 1 << 21))
        records = []
        for k in range(4):
            present = int(rng.random() > 0.15)
            if rng.random() < 0.8:
                phi = q * 2048 + int(rng.integers(0, 2048))
            else:
                phi = int(rng.integers(0, 8192))
            omega = int(rng.integers(-4096, 4096))
            track_id = int(rng.integers(0, 16))
            records.append((present, omega, phi, track_id))
        good = int(rng.random() > 0.1)
        slot_ok = int(rng.random() > 0.05)
        timing_locked = int(rng.random() > 0.05)
        timing_mismatch = int(rng.random() < 0.05)

        words = [0] * 6
        words[0] = sum(((0xF62 << 4) | ((header >> (12 - 4 * k)) & 0xF)) << (48 - 16 * k)
                       for k in range(4))
        words[1] = (event_valid << 63) | (event_time << 42)
        for k, (present, omega, phi, track_id) in enumerate(records):
            words[2 + k] = (present << 63) | ((omega & 0x1FFF) << 50) | (phi << 37) | (track_id << 33)
        frame_bits = []
        for i in range(6):
            frame_bits += bits_of(words[i], 64 if i < 5 else 48)
        words[5] |= crc16(frame_bits) if good else 0x5A5A
        for i in range(6):
            frame_word[start + 4 * i: start + 4 * i + 4] = words[i]
        crc_ok[start + 20] = good
        in_slot[start + 20] = slot_ok
        locked[start + 20] = timing_locked
        mismatch[start + 20] = timing_mismatch

        window = header if good else (last_window + 1) & 0xFFFF
        last_window = window
        for k, (present, omega, phi, track_id) in enumerate(records):
            in_quadrant = (phi >> 11) == q
            sector = table[((phi - q * 2048) >> 9) * 16 + ((omega & 0x1FFF) >> 9)] if in_quadrant else 31
            used = in_quadrant and sector < 20
            set_number = sector if present and used else 0
            live = present and used and event_valid
            r0 = start + FIRST_PHASE + 4 * k
            flags = 0
            flags |= (not good) << FLAG_CRC
            flags |= (not slot_ok) << FLAG_LATE
            flags |= (not timing_locked or timing_mismatch) << FLAG_TIMING
            flags |= (1 - int(weights_ok[start + 8 + 4 * k])) << FLAG_WEIGHTS
            flags |= (not used) << FLAG_QUADRANT
            flags |= (not event_valid) << FLAG_EVENTTIME
            unclean = any(not (clean[r0 + 8 + 2 * s + 2 * k] >> s) & 1 for s in range(9))
            inputs = []
            hit_mask = 0
            for s in range(9):
                n_seg = N_SEG[s]
                c = phi * (n_seg // 32)
                d = (omega * crossing[s]) >> 14
                p = c - d
                centre = ((p >> 8) + int(offset[set_number, s])) % n_seg
                found = 0
                if live:
                    found = int(rng.random() < 0.7)
                    t = int(rng.integers(0, 256))
                    pos = int(rng.integers(0, 16))
                    queries.append((k, s, centre, event_time, found, t, pos))
                if found:
                    hit_mask |= 1 << s
                    inputs.append(clamp(((t * int(scale[set_number, s])) >> 6) - 65536, -65536, 65536))
                    inputs.append((pos - 8) * 8192)
                else:
                    inputs.append(int(drift_default[set_number, s]))
                    inputs.append(int(pos_default[set_number, s]))
            side = (present << 43) | ((sector if present else 0) << 38) | (track_id << 34) \
                | (window << 9) | flags
            late = (int(unclean) << 9) | hit_mask
            feeds.append((k, set_number, side, late, inputs))

    with open(os.path.join(args.out, "cycles.hex"), "w") as f:
        for i in range(cycles):
            f.write(f"{int(frame_word[i]):016x} {crc_ok[i]:x} {in_slot[i]:x} {locked[i]:x} "
                    f"{mismatch[i]:x} {int(weights_ready[i]):x} {int(commit_pending[i]):x} "
                    f"{int(clean[i]):03x}\n")
    with open(os.path.join(args.out, "queries.hex"), "w") as f:
        for k, s, centre, time, found, t, pos in queries:
            f.write(f"{k:x} {s:x} {centre:03x} {time:06x} {found:x} {t:02x} {pos:x}\n")
    with open(os.path.join(args.out, "feeds.hex"), "w") as f:
        for k, set_number, side, late, inputs in feeds:
            f.write(f"{k:x} {set_number:02x} {side:011x} {late:03x} "
                    + " ".join(f"{word18(x):05x}" for x in inputs) + "\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as f:
        f.write(f"{cycles} {len(queries)} {len(feeds)} {q}\n")


if __name__ == "__main__":
    main()
