"""Link frames, records and lane streams."""

from collections import namedtuple

from .crc import crc8, crc16, crc32

SYNC = 0xF62
SL_FRAME_WORDS = 15
SL_SLOTS = 13
TRK_FRAME_WORDS = 6
RESULT_FRAME_WORDS = 6
TIMING_BITS = 96

HIT_IDLE = 0
HIT_HIT = 1

HitReport = namedtuple("HitReport", "kind segment window drift")
EventTime = namedtuple("EventTime", "valid time")
TrackRecord = namedtuple("TrackRecord", "present omega phi id")
TimingFrame = namedtuple(
    "TimingFrame",
    "accept counter_reset run_start run_stop datapath_reset run_active window accept_window",
)
ResultWord = namedtuple(
    "ResultWord", "valid present sector z theta flags hit_mask id"
)

# Result flag bits, bit 0 is result word bit 16
FLAG_UNCLEAN = 0
FLAG_CRC = 1
FLAG_LATE = 2
FLAG_WEIGHTS = 3
FLAG_RESET = 4
FLAG_TIMING = 5
FLAG_QUADRANT = 6
FLAG_EVENTTIME = 7

# Trailer status bits, counted from trailer bit 16
STATUS_RESET = 15
STATUS_TIMING_LOCKED = 14
STATUS_WEIGHTS_READY = 13
STATUS_SL_CLEAN = 4
STATUS_TRK_LOCKED = 3


def _field(value, width):
    if value < 0 or value >= (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return value


def _signed(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def _to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def join_words(words, width):
    value = 0
    for word in words:
        value = (value << width) | word
    return value


def header_word(nibbles, lanes):
    """Header of a multi-lane link: sync and one nibble on every lane."""
    word = 0
    for nibble in nibbles:
        word = (word << 16) | (SYNC << 4) | _field(nibble, 4)
    assert len(nibbles) == lanes
    return word


# Hit report

def encode_hit(report):
    return (
        (_field(report.kind, 2) << 30)
        | (_field(report.segment, 9) << 21)
        | (_field(report.window, 13) << 8)
        | _field(report.drift, 8)
    )


def decode_hit(word):
    return HitReport(
        (word >> 30) & 3, (word >> 21) & 0x1FF, (word >> 8) & 0x1FFF, word & 0xFF
    )


IDLE_REPORT = HitReport(HIT_IDLE, 0, 0, 0)


# Superlayer frame

def encode_sl_frame(superlayer, sequence, reports):
    if len(reports) > SL_SLOTS:
        raise ValueError("too many hit reports for one frame")
    words = [header_word([superlayer, sequence % 16], 2)]
    words += [encode_hit(r) for r in reports]
    words += [0] * (SL_SLOTS - len(reports))
    words.append(crc32(join_words(words, 32), 14 * 32))
    return words


def decode_sl_frame(words):
    """Returns (superlayer, sequence, reports, crc_ok, sync_ok)."""
    if len(words) != SL_FRAME_WORDS:
        raise ValueError("a superlayer frame has 15 words")
    header = words[0]
    sync_ok = (header >> 20) & 0xFFF == SYNC and (header >> 4) & 0xFFF == SYNC
    crc_ok = crc32(join_words(words[:14], 32), 14 * 32) == words[14]
    reports = [decode_hit(w) for w in words[1:14]]
    return (header >> 16) & 0xF, header & 0xF, reports, crc_ok, sync_ok


# 2D frame

def encode_event_time(event):
    if not event.valid:
        return 0
    return (1 << 63) | (_field(event.time, 21) << 42)


def decode_event_time(word):
    return EventTime((word >> 63) & 1, (word >> 42) & 0x1FFFFF)


def encode_track(record):
    if not record.present:
        return 0
    return (
        (1 << 63)
        | (_signed(record.omega, 13) << 50)
        | (_field(record.phi, 13) << 37)
        | (_field(record.id, 4) << 33)
    )


def decode_track(word):
    return TrackRecord(
        (word >> 63) & 1,
        _to_signed((word >> 50) & 0x1FFF, 13),
        (word >> 37) & 0x1FFF,
        (word >> 33) & 0xF,
    )


def _frame_crc16(words):
    return crc16(join_words(words[:5], 64) << 48 | (words[5] >> 16), 368)


def encode_trk_frame(window, event, records):
    if len(records) != 4:
        raise ValueError("a 2D frame has four track slots")
    window &= 0xFFFF
    nibbles = [(window >> (12 - 4 * k)) & 0xF for k in range(4)]
    words = [header_word(nibbles, 4), encode_event_time(event)]
    words += [encode_track(r) for r in records]
    words[5] |= _frame_crc16(words)
    return words


def decode_trk_frame(words):
    """Returns (window, event, records, crc_ok, sync_ok)."""
    header = words[0]
    sync_ok = all((header >> (52 - 16 * k)) & 0xFFF == SYNC for k in range(4))
    window = 0
    for k in range(4):
        window = (window << 4) | ((header >> (48 - 16 * k)) & 0xF)
    crc_ok = _frame_crc16(words) == words[5] & 0xFFFF
    records = [decode_track(w) for w in words[2:6]]
    return window, decode_event_time(words[1]), records, crc_ok, sync_ok


# Timing frame

def encode_timing(frame):
    value = (
        (SYNC << 84)
        | (frame.accept << 83)
        | (frame.counter_reset << 82)
        | (frame.run_start << 81)
        | (frame.run_stop << 80)
        | (frame.datapath_reset << 79)
        | (frame.run_active << 78)
        | (_field(frame.window & 0xFFFF, 16) << 62)
        | (_field(frame.accept_window & 0xFFFF, 16) << 46)
    )
    return value | crc8(value >> 8, 88)


def decode_timing(value):
    """Returns (frame, crc_ok, sync_ok)."""
    frame = TimingFrame(
        (value >> 83) & 1,
        (value >> 82) & 1,
        (value >> 81) & 1,
        (value >> 80) & 1,
        (value >> 79) & 1,
        (value >> 78) & 1,
        (value >> 62) & 0xFFFF,
        (value >> 46) & 0xFFFF,
    )
    crc_ok = crc8(value >> 8, 88) == value & 0xFF
    return frame, crc_ok, (value >> 84) == SYNC


# Result frame

def encode_result(word):
    if not word.present:
        if word.valid or word.flags:
            raise ValueError("an empty slot carries no flags")
        return 0
    return (
        (word.valid << 63)
        | (1 << 62)
        | (_field(word.sector, 5) << 57)
        | (_signed(word.z, 16) << 41)
        | (_field(word.theta, 16) << 25)
        | (_field(word.flags, 9) << 16)
        | (_field(word.hit_mask, 9) << 7)
        | (_field(word.id, 4) << 3)
    )


def decode_result(value):
    return ResultWord(
        (value >> 63) & 1,
        (value >> 62) & 1,
        (value >> 57) & 0x1F,
        _to_signed((value >> 41) & 0xFFFF, 16),
        (value >> 25) & 0xFFFF,
        (value >> 16) & 0x1FF,
        (value >> 7) & 0x1FF,
        (value >> 3) & 0xF,
    )


EMPTY_RESULT = ResultWord(0, 0, 0, 0, 0, 0, 0, 0)


def encode_result_frame(window, results, status, event_word=0):
    window &= 0xFFFF
    nibbles = [(window >> (12 - 4 * k)) & 0xF for k in range(4)]
    words = [header_word(nibbles, 4)] + [encode_result(r) for r in results]
    words.append((_field(event_word, 32) << 32) | (_field(status, 16) << 16))
    words[5] |= _frame_crc16(words)
    return words


def decode_result_frame(words):
    """Returns (window, results, status, crc_ok)."""
    window = 0
    for k in range(4):
        window = (window << 4) | ((words[0] >> (48 - 16 * k)) & 0xF)
    results = [decode_result(w) for w in words[1:5]]
    return window, results, (words[5] >> 16) & 0xFFFF, _frame_crc16(words) == words[5] & 0xFFFF


# Lane streams

def word_nibbles(word, lanes):
    """Four cycles of a link word, each a tuple of one nibble per lane."""
    cycles = []
    for i in range(4):
        cycles.append(
            tuple((word >> (16 * (lanes - 1 - k) + 12 - 4 * i)) & 0xF for k in range(lanes))
        )
    return cycles


def words_to_nibbles(words, lanes):
    out = []
    for word in words:
        out.extend(word_nibbles(word, lanes))
    return out


def nibbles_to_words(cycles, lanes):
    if len(cycles) % 4:
        raise ValueError("a word takes four cycles")
    words = []
    for start in range(0, len(cycles), 4):
        word = 0
        for k in range(lanes):
            for i in range(4):
                word = (word << 4) | cycles[start + i][k]
        words.append(word)
    return words


def timing_nibbles(value):
    return [((value >> (92 - 4 * i)) & 0xF,) for i in range(24)]


def nibbles_to_timing(cycles):
    value = 0
    for (nibble,) in cycles:
        value = (value << 4) | nibble
    return value


def format_line(nibbles):
    return "".join("%x" % n for n in nibbles)


def parse_line(line):
    return tuple(int(c, 16) for c in line.strip())
