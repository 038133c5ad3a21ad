"""CRC-32, CRC-16 and CRC-8 of the link frames."""


def _table(poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        value = byte << (width - 8)
        for _ in range(8):
            value = ((value << 1) ^ poly) if value & top else (value << 1)
            value &= mask
        table.append(value)
    return table


_SPECS = {
    32: (0x04C11DB7, 0xFFFFFFFF),
    16: (0x1021, 0xFFFF),
    8: (0x07, 0x00),
}
_TABLES = {width: _table(poly, width) for width, (poly, _) in _SPECS.items()}


def crc_bytes(data, width):
    table = _TABLES[width]
    value = _SPECS[width][1]
    mask = (1 << width) - 1
    shift = width - 8
    for byte in data:
        value = ((value << 8) & mask) ^ table[((value >> shift) ^ byte) & 0xFF]
    return value


def crc_bits(value, nbits, width):
    """CRC of the nbits-wide integer value, most significant bit first."""
    if nbits % 8:
        # Bitwise for the odd tail; every link frame is a whole number of bytes.
        poly, init = _SPECS[width]
        crc = init
        top = 1 << (width - 1)
        mask = (1 << width) - 1
        for i in range(nbits - 1, -1, -1):
            bit = (value >> i) & 1
            feedback = bool(crc & top) ^ bit
            crc = (crc << 1) & mask
            if feedback:
                crc ^= poly
        return crc
    return crc_bytes(value.to_bytes(nbits // 8, "big"), width)


def crc32(value, nbits):
    return crc_bits(value, nbits, 32)


def crc16(value, nbits):
    return crc_bits(value, nbits, 16)


def crc8(value, nbits):
    return crc_bits(value, nbits, 8)
