"""Store images of the model, set CRCs and the fallback flash image."""

import struct

from ztrig.crc import crc_bytes
from ztrig.store import NUM_SETS, SET_WORDS, STORE_WORDS, TABLE_BASE

from . import ZtcardError

WORD_BITS = 18
WORD_MASK = (1 << WORD_BITS) - 1
FLASH_MAGIC = 0x5A564657
FLASH_IMAGE_BYTES = 8 + 3 * STORE_WORDS + 4
FLASH_IMAGE_ADDRESS = 0x400000
CRC32_POLY = 0x04C11DB7


class ImageError(ZtcardError):
    """A store image or flash image that cannot be loaded."""


def words_crc(words):
    """CRC-32 of the link frames over 18-bit words, most significant bit first."""
    value = 0
    for word in words:
        value = value << WORD_BITS | (word & WORD_MASK)
    bits = WORD_BITS * len(words)

    # Whole bytes through the model's table, then the odd bits one at a time
    tail = bits % 8
    crc = crc_bytes((value >> tail).to_bytes(bits // 8, "big"), 32)
    for position in range(tail - 1, -1, -1):
        feedback = (crc >> 31 ^ value >> position) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC32_POLY
    return crc


def set_span(number):
    """First word and word count of set number, 20 for the card tables."""
    if number == NUM_SETS:
        return TABLE_BASE, STORE_WORDS - TABLE_BASE
    return number * SET_WORDS, SET_WORDS


def set_crcs(words):
    """The 21 CRCs that the card publishes after a copy: 20 sets and the card tables."""
    _check_size(words)
    crcs = [words_crc(words[n * SET_WORDS:(n + 1) * SET_WORDS]) for n in range(NUM_SETS)]
    crcs.append(words_crc(words[TABLE_BASE:STORE_WORDS]))
    return crcs


def image_crc(words):
    _check_size(words)
    return words_crc(words)


def read_store_hex(path):
    """Store image as written by the model, one 18-bit word a line in hex."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                value = int(text, 16)
            except ValueError:
                raise ImageError("%s:%d: %r is not a hex word" % (path, number, text)) from None
            if value >> WORD_BITS:
                raise ImageError("%s:%d: word %s is wider than 18 bits" % (path, number, text))
            words.append(value)
    _check_size(words, path)
    return words


def flash_image(words):
    _check_size(words)
    body = b"".join((word & WORD_MASK).to_bytes(3, "big") for word in words)
    return struct.pack(">II", FLASH_MAGIC, STORE_WORDS) + body + struct.pack(">I", image_crc(words))


def read_flash_image(data, where="flash image"):
    if len(data) < FLASH_IMAGE_BYTES:
        raise ImageError("%s: %d bytes, an image takes %d" % (where, len(data), FLASH_IMAGE_BYTES))
    magic, count = struct.unpack_from(">II", data)
    if magic != FLASH_MAGIC or count != STORE_WORDS:
        raise ImageError("%s: magic 0x%08X and count %d" % (where, magic, count))
    words = [int.from_bytes(data[8 + 3 * k:11 + 3 * k], "big") & WORD_MASK for k in range(STORE_WORDS)]
    stored = struct.unpack_from(">I", data, 8 + 3 * STORE_WORDS)[0]
    computed = image_crc(words)
    if stored != computed:
        raise ImageError("%s: CRC 0x%08X, words give 0x%08X" % (where, stored, computed))
    return words


def read_model_file(path):
    """Store words from a hex store image or a binary flash image."""
    with open(path, "rb") as handle:
        head = handle.read(4)
        if len(head) == 4 and struct.unpack(">I", head)[0] == FLASH_MAGIC:
            return read_flash_image(head + handle.read(), path)
    return read_store_hex(path)


def _check_size(words, where="store image"):
    if len(words) != STORE_WORDS:
        raise ImageError("%s has %d words, the store holds %d" % (where, len(words), STORE_WORDS))
