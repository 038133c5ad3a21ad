#!/usr/bin/env python3
"""CRC-32 of every weight set and of the global tables, from a store image."""
import sys

POLY = 0x04C11DB7
SET_WORDS = 672
NUM_SETS = 20
TABLE_BASE = 13440
STORE_WORDS = 13522


def crc32_bits(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= POLY
    return crc


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc = crc32_bits(crc, word, 18)
    return crc


def main():
    check = 0xFFFFFFFF
    for byte in b"123456789":
        check = crc32_bits(check, byte, 8)
    if check != 0x0376E6E7:
        sys.exit(f"FAIL check value {check:08x}")

    image = [int(line, 16) for line in open(sys.argv[1]) if line.strip()]
    if len(image) != STORE_WORDS:
        sys.exit(f"FAIL image has {len(image)} words")
    read = [int(line, 16) for line in open(sys.argv[2]) if line.strip()]
    if len(read) != NUM_SETS + 1:
        sys.exit(f"FAIL {len(read)} CRC values")

    spans = [(n * SET_WORDS, SET_WORDS) for n in range(NUM_SETS)]
    spans.append((TABLE_BASE, STORE_WORDS - TABLE_BASE))
    misses = 0
    for n, (first, count) in enumerate(spans):
        expected = crc32_words(image[first:first + count])
        if read[n] != expected:
            print(f"FAIL CRC {n}: card {read[n]:08x}, reference {expected:08x}")
            misses += 1
    if misses:
        sys.exit(1)
    print(f"PASS crc_reference: {len(read)} CRC values match")


if __name__ == "__main__":
    main()
