"""DAQ readout records: header, 2D frame, result words and network inputs."""

from collections import namedtuple

from .protocol import ProtocolError

BODY_WORDS = 61
FRAME_WORDS = 6
TRACK_SLOTS = 4
NUM_SUPERLAYERS = 9
NUM_INPUTS = 18
INPUT_BASE = 20
TOP_WORDS = (28, 37, 46, 55, 60)

Result = namedtuple("Result", "valid present sector z theta flags hit_mask id")
Track = namedtuple("Track", "present omega phi id")

FLAG_NAMES = ("unclean", "crc", "slot", "weights", "reset", "timing", "quadrant", "event_time", "reserved")


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_result(word):
    return Result(
        valid=bool(word >> 63 & 1),
        present=bool(word >> 62 & 1),
        sector=word >> 57 & 0x1F,
        z=_signed(word >> 41 & 0xFFFF, 16),
        theta=word >> 25 & 0xFFFF,
        flags=word >> 16 & 0x1FF,
        hit_mask=word >> 7 & 0x1FF,
        id=word >> 3 & 0xF,
    )


def decode_track(word):
    return Track(present=bool(word >> 63 & 1), omega=_signed(word >> 50 & 0x1FFF, 13), phi=word >> 37 & 0x1FFF,
                 id=word >> 33 & 0xF)


def flag_names(flags):
    return [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]


class Record:
    """One readout record. A record without a body has frame, results and inputs empty."""

    def __init__(self, words, sequence=None):
        if not words:
            raise ProtocolError("empty readout record")
        header = words[0]
        self.sequence = sequence
        self.gap = 0
        self.restart = False
        self.words = list(words)
        self.header = header
        self.window = header >> 16
        self.not_available = bool(header >> 15 & 1)
        self.overflow = bool(header >> 14 & 1)
        self.accepts_lost = bool(header >> 13 & 1)
        self.crc_failed = bool(header >> 12 & 1)
        self.outside_slot = bool(header >> 11 & 1)
        self.timing_bad = bool(header >> 10 & 1)
        self.length = header & 0xFF
        where = "record of window 0x%04X" % self.window
        if header >> 8 & 3:
            raise ProtocolError("%s: header bits [9:8] set (0x%08X)" % (where, header))
        if self.length != len(words) - 1:
            raise ProtocolError("%s: header gives %d body words, datagram holds %d" % (
                where, self.length, len(words) - 1))
        if self.length not in (0, BODY_WORDS):
            raise ProtocolError("%s: body of %d words" % (where, self.length))
        if self.length and (self.not_available or self.overflow):
            raise ProtocolError("%s: body with the not-available or overflow flag" % where)
        if not self.length and header >> 10 & 7:
            raise ProtocolError("%s: frame flags in a header without a body" % where)
        if not self.length and not (self.not_available or self.overflow):
            raise ProtocolError("%s: no body and neither not available nor overflow" % where)

        self.frame = []
        self.results = []
        self.inputs = []
        if self.length:
            body = self.words[1:]
            self.frame = [body[2 * w] << 32 | body[2 * w + 1] for w in range(FRAME_WORDS)]
            self.results = [decode_result(body[12 + 2 * k] << 32 | body[13 + 2 * k]) for k in range(TRACK_SLOTS)]
            self.inputs = decode_inputs(body)

    @property
    def full(self):
        return bool(self.length)

    @property
    def frame_window(self):
        """Window number in the 2D header, one nibble a lane."""
        header = self.frame[0]
        return sum(((header >> (48 - 16 * lane)) & 0xF) << (12 - 4 * lane) for lane in range(4))

    @property
    def event_time(self):
        word = self.frame[1]
        return word >> 42 & 0x1FFFFF if word >> 63 else None

    @property
    def tracks(self):
        return [decode_track(word) for word in self.frame[2:]]

    def __repr__(self):
        return "Record(sequence=%r, window=0x%04X, length=%d)" % (self.sequence, self.window, self.length)


def decode_inputs(body):
    """The 72 network inputs of a body as four lists of 18 signed Q1.16 values."""
    inputs = [[0] * NUM_INPUTS for _ in range(TRACK_SLOTS)]
    for entry in range(TRACK_SLOTS * NUM_SUPERLAYERS):
        slot, superlayer = divmod(entry, NUM_SUPERLAYERS)
        low = body[INPUT_BASE + entry + entry // 8]
        top = body[TOP_WORDS[entry // 8]] >> (4 * (entry % 8)) & 0xF
        drift = (top & 3) << 16 | (low & 0xFFFF)
        position = (top >> 2) << 16 | (low >> 16)
        inputs[slot][2 * superlayer] = _signed(drift, 18)
        inputs[slot][2 * superlayer + 1] = _signed(position, 18)
    return inputs


def encode_inputs(inputs):
    """Body words 20 to 60 for four lists of 18 inputs, for stand-ins and tests."""
    words = [0] * (BODY_WORDS - INPUT_BASE)
    for entry in range(TRACK_SLOTS * NUM_SUPERLAYERS):
        slot, superlayer = divmod(entry, NUM_SUPERLAYERS)
        drift = inputs[slot][2 * superlayer] & 0x3FFFF
        position = inputs[slot][2 * superlayer + 1] & 0x3FFFF
        words[entry + entry // 8] = (position & 0xFFFF) << 16 | (drift & 0xFFFF)
        words[TOP_WORDS[entry // 8] - INPUT_BASE] |= ((position >> 16) << 2 | drift >> 16) << (4 * (entry % 8))
    return words


class SequenceCheck:
    """Follows the datagram sequence numbers and marks gaps and restarts on each record."""

    def __init__(self):
        self.expected = None
        self.gaps = []

    def check(self, record):
        sequence = record.sequence
        if self.expected is not None and sequence != self.expected:
            delta = (sequence - self.expected) & 0xFFFFFFFF
            # A jump back, to 0 in particular, is a restart after an eth_tx reset
            if sequence == 0 or delta >> 31:
                record.restart = True
            else:
                record.gap = delta
            self.gaps.append((self.expected, sequence))
        self.expected = (sequence + 1) & 0xFFFFFFFF
        return record
