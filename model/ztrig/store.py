"""Shadow-store image: 20 weight sets and the card's global tables."""

import json
import math
import os

import numpy as np

from . import crc, geometry

NUM_SETS = 20
NUM_INPUTS = 18
NUM_HIDDEN = 30
NUM_OUTPUTS = 2
SET_WORDS = 672
STORE_WORDS = 13522
TABLE_BASE = 13440
MAXDRIFT_BASE = 13504
CROSSING_BASE = 13513

OFS_W1 = 0
OFS_B1 = 540
OFS_W2 = 570
OFS_B2 = 630
OFS_WINDOW = 632
OFS_DSCALE = 641
OFS_DDRIFT = 650
OFS_DPOS = 659
OFS_RANGE = 668

WORD_MIN = -(1 << 17)
WORD_MAX = (1 << 17) - 1
WEIGHT_SCALE = 4096

UNUSED_SECTOR = 31

# Sectors of the default table. The chamber is symmetric in azimuth, so every
# azimuth bin shares one sector for each curvature bin (omega[12:9]). The four
# spare sets serve the low-momentum bins at the edges of the card's half
# chamber, where the tracks curl out of it before the outer superlayers.
EDGE_SECTORS = {(0, 7): 16, (0, 6): 17, (3, 8): 18, (3, 9): 19}

# Physical sector ranges, z in cm and theta in degrees, with 10% headroom on
# the half range so that targets stay clear of the tanh asymptotes.
Z_RANGE_CM = (-50.0, 50.0)
THETA_RANGE_DEG = (35.0, 123.0)
RANGE_HEADROOM = 1.1


def default_sector_table():
    return [EDGE_SECTORS.get((phi_bin, omega_bin), omega_bin) for phi_bin in range(4) for omega_bin in range(16)]


def z_units(cm):
    return int(math.floor(cm * 256 + 0.5))


def theta_units(rad):
    return int(math.floor(rad * 65536 / math.pi + 0.5))


def default_ranges():
    zc = (Z_RANGE_CM[0] + Z_RANGE_CM[1]) / 2
    zh = (Z_RANGE_CM[1] - Z_RANGE_CM[0]) / 2 * RANGE_HEADROOM
    lo, hi = (math.radians(v) for v in THETA_RANGE_DEG)
    tc = (lo + hi) / 2
    th = (hi - lo) / 2 * RANGE_HEADROOM
    return [z_units(zc), z_units(zh), theta_units(tc), theta_units(th)]


def quantize_weight(w):
    """Float weight to Q5.12, clamped to 18 bits."""
    q = np.floor(np.asarray(w, dtype=float) * WEIGHT_SCALE + 0.5)
    return np.clip(q, WORD_MIN, WORD_MAX).astype(np.int64)


def drift_scale(max_drift):
    return min((1 << 17) - 1, int(math.floor(2 ** 23 / max_drift + 0.5)))


class WeightSet:
    """One sector: network weights as integers and the sector parameters."""

    def __init__(self):
        self.w1 = np.zeros((NUM_HIDDEN, NUM_INPUTS), dtype=np.int64)
        self.b1 = np.zeros(NUM_HIDDEN, dtype=np.int64)
        self.w2 = np.zeros((NUM_OUTPUTS, NUM_HIDDEN), dtype=np.int64)
        self.b2 = np.zeros(NUM_OUTPUTS, dtype=np.int64)
        self.offset = np.zeros(geometry.NUM_SL, dtype=np.int64)
        self.scale = np.array([drift_scale(m) for m in geometry.MAX_DRIFT], dtype=np.int64)
        self.drift_default = np.full(geometry.NUM_SL, 65536, dtype=np.int64)
        self.pos_default = np.zeros(geometry.NUM_SL, dtype=np.int64)
        self.ranges = np.array(default_ranges(), dtype=np.int64)

    def words(self):
        out = np.concatenate([
            self.w1.reshape(-1), self.b1, self.w2.reshape(-1), self.b2,
            self.offset, self.scale, self.drift_default, self.pos_default, self.ranges,
        ])
        assert out.size == SET_WORDS
        return out

    @classmethod
    def from_words(cls, words):
        words = np.asarray(words, dtype=np.int64)
        s = cls()
        s.w1 = words[OFS_W1:OFS_B1].reshape(NUM_HIDDEN, NUM_INPUTS).copy()
        s.b1 = words[OFS_B1:OFS_W2].copy()
        s.w2 = words[OFS_W2:OFS_B2].reshape(NUM_OUTPUTS, NUM_HIDDEN).copy()
        s.b2 = words[OFS_B2:OFS_WINDOW].copy()
        s.offset = words[OFS_WINDOW:OFS_DSCALE].copy()
        s.scale = words[OFS_DSCALE:OFS_DDRIFT] & 0x3FFFF
        s.drift_default = words[OFS_DDRIFT:OFS_DPOS].copy()
        s.pos_default = words[OFS_DPOS:OFS_RANGE].copy()
        s.ranges = words[OFS_RANGE:SET_WORDS].copy()
        return s


class Store:
    """The whole shadow-store image."""

    def __init__(self):
        self.sets = [WeightSet() for _ in range(NUM_SETS)]
        self.table = np.array(default_sector_table(), dtype=np.int64)
        self.max_drift = geometry.MAX_DRIFT.astype(np.int64).copy()
        self.crossing = geometry.K.astype(np.int64).copy()

    def words(self):
        out = np.concatenate([s.words() for s in self.sets] + [self.table, self.max_drift, self.crossing])
        assert out.size == STORE_WORDS
        return out

    @classmethod
    def from_words(cls, words):
        words = np.asarray(words, dtype=np.int64)
        if words.size != STORE_WORDS:
            raise ValueError(f"store image has {words.size} words, expected {STORE_WORDS}")
        store = cls()
        store.sets = [WeightSet.from_words(words[n * SET_WORDS:(n + 1) * SET_WORDS]) for n in range(NUM_SETS)]
        # Unsigned global tables
        store.table = words[TABLE_BASE:MAXDRIFT_BASE] & 0x3FFFF
        store.max_drift = words[MAXDRIFT_BASE:CROSSING_BASE] & 0x3FFFF
        store.crossing = words[CROSSING_BASE:STORE_WORDS] & 0x3FFFF
        return store

    def write_hex(self, path, generated_by, corrupt_word=None):
        words = self.words()
        if words.min() < WORD_MIN or words.max() > (1 << 18) - 1:
            raise ValueError("store word out of 18 bits")
        info = {"generated_by": generated_by, "words": STORE_WORDS}
        if corrupt_word is not None:
            # The CRCs are those of the intended image, taken before the word
            # is changed, as a sender would have computed them.
            info["set_crc"] = ["%08x" % c for c in set_crcs(words)]
            info["corrupt_word"] = corrupt_word
            words = words.copy()
            words[corrupt_word] ^= 1
        with open(path, "w") as f:
            for w in words:
                f.write("%05x\n" % (int(w) & 0x3FFFF))
        with open(os.path.splitext(path)[0] + ".json", "w") as f:
            json.dump(info, f, indent=1)
            f.write("\n")

    @classmethod
    def read_hex(cls, path):
        values = []
        with open(path) as f:
            for line in f:
                line = line.strip()
                if line:
                    value = int(line, 16)
                    if value >> 18:
                        raise ValueError(f"{path}: word {line} wider than 18 bits")
                    values.append(value - (1 << 18) if value >> 17 else value)
        return cls.from_words(values)


def signed18(words):
    words = np.asarray(words, dtype=np.int64) & 0x3FFFF
    return np.where(words >> 17, words - (1 << 18), words)


def set_crcs(words):
    """CRC-32 of each of the 20 sets and of the global tables, as the card
    publishes them after a copy."""
    words = [int(w) & 0x3FFFF for w in words]
    spans = [(n * SET_WORDS, SET_WORDS) for n in range(NUM_SETS)] + [(TABLE_BASE, STORE_WORDS - TABLE_BASE)]
    return [crc32_words(words[first:first + count]) for first, count in spans]


def crc32_words(words):
    value = 0
    for word in words:
        value = (value << 18) | (int(word) & 0x3FFFF)
    return crc.crc32(value, 18 * len(words))


FLASH_MAGIC = 0x5A564657
FLASH_IMAGE_BYTES = 8 + 3 * STORE_WORDS + 4


def flash_image(words, bad_crc=False):
    """Bytes of the fallback image that the flash loader reads."""
    words = [int(w) & 0x3FFFF for w in words]
    out = bytearray(FLASH_MAGIC.to_bytes(4, "big") + len(words).to_bytes(4, "big"))
    for word in words:
        out += word.to_bytes(3, "big")
    image_crc = crc32_words(words)
    if bad_crc:
        image_crc ^= 1
    out += image_crc.to_bytes(4, "big")
    assert len(out) == FLASH_IMAGE_BYTES
    return bytes(out)


def perturbed_image(source, seed, sigma=8.0, only_set=None):
    """A copy of the store with every network weight moved by a few units, so
    that a second load gives different but sensible results. With only_set
    the other sets keep the source's words."""
    rng = np.random.default_rng(seed)
    image = Store.from_words(source.words())
    for n, ws in enumerate(image.sets):
        for name in ("w1", "b1", "w2", "b2"):
            values = getattr(ws, name)
            step = np.floor(rng.normal(0.0, sigma, values.shape) + 0.5).astype(np.int64)
            if only_set is None or only_set == n:
                setattr(ws, name, np.clip(values + step, WORD_MIN, WORD_MAX))
    return image


def random_image(seed):
    """Untrained but in-range weights on the default sector parameters."""
    rng = np.random.default_rng(seed)
    image = Store()
    for ws in image.sets:
        ws.w1 = quantize_weight(rng.uniform(-1.0, 1.0, ws.w1.shape))
        ws.b1 = quantize_weight(rng.uniform(-0.5, 0.5, ws.b1.shape))
        ws.w2 = quantize_weight(rng.uniform(-0.5, 0.5, ws.w2.shape))
        ws.b2 = quantize_weight(rng.uniform(-0.2, 0.2, ws.b2.shape))
    return image


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(prog="python3 -m ztrig.store")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--random", type=int, metavar="SEED")
    source.add_argument("--perturb", type=int, metavar="SEED")
    parser.add_argument("--source", help="image to perturb")
    parser.add_argument("--only-set", type=int, metavar="N", help="perturb set N alone")
    parser.add_argument("--corrupt-word", type=int, metavar="K", help="flip bit 0 of word K after the CRCs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    command = "PYTHONPATH=model python3 -m ztrig.store"
    if args.random is not None:
        image = random_image(args.random)
        command += " --random %d" % args.random
    else:
        if not args.source:
            parser.error("--perturb needs --source")
        if args.only_set is not None and not 0 <= args.only_set < NUM_SETS:
            parser.error("--only-set names no set")
        image = perturbed_image(Store.read_hex(args.source), args.perturb, only_set=args.only_set)
        command += " --perturb %d --source %s" % (args.perturb, args.source)
        if args.only_set is not None:
            command += " --only-set %d" % args.only_set
    if args.corrupt_word is not None:
        if not 0 <= args.corrupt_word < STORE_WORDS:
            parser.error("--corrupt-word lies outside the store")
        command += " --corrupt-word %d" % args.corrupt_word
    command += " --out %s" % args.out
    image.write_hex(args.out, command, args.corrupt_word)


if __name__ == "__main__":
    import sys
    main(sys.argv[1:])
