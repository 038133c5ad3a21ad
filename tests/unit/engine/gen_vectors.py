#!/usr/bin/env python3
"""Stimulus and expected sums, z and theta for the engine unit testbench."""
import argparse
import os
import sys

import numpy as np

SET_WORDS = 672
NUM_SETS = 20
STORE_WORDS = 13522
OFS_W1, OFS_B1, OFS_W2, OFS_B2, OFS_RANGE = 0, 540, 570, 630, 668

TANH = np.floor(65536.0 * np.tanh((np.arange(1024) + 0.5) / 256.0) + 0.5).astype(np.int64)


def tanh16(a):
    a = np.asarray(a, dtype=np.int64)
    u = np.minimum(np.abs(a) >> 8, 1023)
    return np.where(a >= 0, TANH[u], -TANH[u])


def random_set(rng, kind):
    """One weight set as 672 signed words. kind picks the weight spread."""
    words = rng.integers(-(1 << 17), 1 << 17, SET_WORDS, dtype=np.int64)
    spread = {"normal": 6000, "wide": 40000, "full": 1 << 17}[kind]
    words[OFS_W1:OFS_B2] = rng.integers(-spread, spread, OFS_B2, dtype=np.int64)
    words[OFS_B2:OFS_B2 + 2] = rng.integers(-spread, spread, 2, dtype=np.int64)
    words[OFS_RANGE:OFS_RANGE + 4] = [
        rng.integers(-3000, 3000), rng.integers(1000, 20000),
        rng.integers(20000, 40000), rng.integers(1000, 25000)]
    return words


def clamp_set(rng, high):
    """A set whose range words drive z and theta into their clamps."""
    words = random_set(rng, "wide")
    if high:
        words[OFS_RANGE:OFS_RANGE + 4] = [131071, 65536, -131072, 65536]
    else:
        words[OFS_RANGE:OFS_RANGE + 4] = [-131072, 65536, 131071, 65536]
    return words


def unpack(words):
    w1 = words[OFS_W1:OFS_B1].reshape(30, 18)
    b1 = words[OFS_B1:OFS_W2]
    w2 = words[OFS_W2:OFS_B2].reshape(2, 30)
    b2 = words[OFS_B2:OFS_B2 + 2]
    ranges = words[OFS_RANGE:OFS_RANGE + 4]
    return w1, b1, w2, b2, ranges


def evaluate(words, x):
    """Output sums, then z and theta."""
    w1, b1, w2, b2, ranges = unpack(words)
    a = (b1 << 4) + ((x[None, :] * w1) >> 12).sum(axis=1)
    assert np.all(np.abs(a) < (1 << 27))
    h = tanh16(a)
    o = (b2 << 4) + ((h[None, :] * w2) >> 12).sum(axis=1)
    y = tanh16(o)
    z = int(np.clip(ranges[0] + ((y[0] * ranges[1]) >> 16), -32768, 32767))
    theta = int(np.clip(ranges[2] + ((y[1] * ranges[3]) >> 16), 0, 65535))
    return int(o[0]), int(o[1]), z, theta, a


def cross_check(tracks, phases):
    """Recompute every track with the fixed-point network of the model."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
    sys.path.insert(0, os.path.join(root, "model"))
    from ztrig import fixed
    mismatches = 0
    for phase, n, x, s0, s1, z, theta in tracks:
        w1, b1, w2, b2, ranges = unpack(phases[phase][n])
        _, _, o, y = fixed.network(x[None, :], w1[None], b1[None], w2[None], b2[None])
        mz, mtheta = fixed.scale_outputs(y, ranges[None, :])
        got = (int(o[0, 0]), int(o[0, 1]), int(mz[0]), int(mtheta[0]))
        if got != (s0, s1, z, theta):
            mismatches += 1
    print(f"cross-check with the model: {len(tracks) - mismatches} agree, {mismatches} differ",
          file=sys.stderr)
    if mismatches:
        sys.exit(1)


def random_inputs(rng, count):
    x = rng.integers(-65536, 65537, (count, 18), dtype=np.int64)
    # Edge values, in-range limits and the full 18-bit range of defaults
    edges = np.array([-131072, 131071, -65536, 65536, 0, -1, 1], dtype=np.int64)
    pick = rng.random((count, 18)) < 0.15
    x[pick] = rng.choice(edges, pick.sum())
    x[0, :] = 65536
    x[1, :] = -65536
    x[2, :] = -131072
    return x


def store_image(sets):
    image = np.zeros(STORE_WORDS, dtype=np.int64)
    for n, words in enumerate(sets):
        image[n * SET_WORDS:(n + 1) * SET_WORDS] = words
    return image


def hex_word(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tracks", type=int, default=60)
    parser.add_argument("--cross-check", action="store_true",
                        help="compare every expected value with the project model")
    parser.add_argument("--bad", action="store_true",
                        help="corrupt one expected z to prove the check fails")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    kinds = ["normal", "normal", "wide", "full"]
    first = [random_set(rng, kinds[n % 4]) for n in range(NUM_SETS)]
    first[7] = clamp_set(rng, True)
    first[11] = clamp_set(rng, False)
    second = [words.copy() for words in first]
    rewritten = [3, 19]
    for n in rewritten:
        second[n] = random_set(rng, "normal")

    copies = [
        [(a, int(v)) for a, v in enumerate(store_image(first))],
        [(a, int(v)) for a, v in enumerate(store_image(second))],
    ]

    tracks = []
    for phase, sets in enumerate([first, second, second]):
        x = random_inputs(rng, args.tracks)
        chosen = rng.integers(0, NUM_SETS, args.tracks)
        chosen[:5] = [7, 11, 3, 19, 7]
        saturated = 0
        for t in range(args.tracks):
            s0, s1, z, theta, a = evaluate(sets[chosen[t]], x[t])
            saturated += int(np.sum(np.abs(a) >> 8 >= 1023))
            tracks.append((phase, int(chosen[t]), x[t], s0, s1, z, theta))
        print(f"phase {phase}: {args.tracks} tracks, {saturated} saturated hidden nodes",
              file=sys.stderr)

    if args.cross_check:
        cross_check(tracks, [first, second, second])

    if args.bad:
        phase, n, x, s0, s1, z, theta = tracks[5]
        tracks[5] = (phase, n, x, s0, s1, z ^ 1, theta)

    for index, copy in enumerate(copies):
        with open(os.path.join(args.out, f"copy{index}.hex"), "w") as handle:
            for addr, value in copy:
                handle.write(hex_word((addr << 18) | (value & 0x3FFFF), 32) + "\n")
    with open(os.path.join(args.out, "tracks.hex"), "w") as handle:
        for _, n, x, *_ in tracks:
            word = n
            for value in x:
                word = (word << 18) | (int(value) & 0x3FFFF)
            handle.write(hex_word(word, 5 + 18 * 18) + "\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for _, _, _, s0, s1, z, theta in tracks:
            word = (((s0 & 0xFFFFFFF) << 60) | ((s1 & 0xFFFFFFF) << 32)
                    | ((z & 0xFFFF) << 16) | (theta & 0xFFFF))
            handle.write(hex_word(word, 88) + "\n")
    with open(os.path.join(args.out, "vectors.svh"), "w") as handle:
        handle.write(f"localparam int COPY0_WORDS = {len(copies[0])};\n")
        handle.write(f"localparam int COPY1_WORDS = {len(copies[1])};\n")
        handle.write(f"localparam int PHASE_TRACKS = {args.tracks};\n")


if __name__ == "__main__":
    main()
