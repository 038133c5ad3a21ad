"""Register map of the card: addresses, blocks and bit fields."""

from collections import namedtuple

# Card
IDENTITY = 0x0000
VERSION = 0x0004
CONTROL = 0x0008
STATUS = 0x000C
QUADRANT = 0x0010
SCRATCH = 0x0014

IDENTITY_VALUE = 0x5A565458

# Control bits
CONTROL_LINK_RESET = 1 << 0
CONTROL_DATAPATH_RESET = 1 << 1
CONTROL_ETH_RX_RESET = 1 << 2
CONTROL_ETH_TX_RESET = 1 << 3
CONTROL_HIST_CLEAR = 1 << 4
CONTROL_HELD = CONTROL_LINK_RESET | CONTROL_DATAPATH_RESET

# Link configuration and status
LINK_CONFIG = 0x0100
LINK_RESCAN = 0x0100
UNCLEAN_LOAD = 0x0104
TRK_BUFFER = 0x0108
LINK_STATUS = 0x0180
NUM_SUPERLAYERS = 9


def sl_status(superlayer):
    return 0x0180 + 4 * superlayer


def sl_errors(superlayer):
    return 0x01A8 + 4 * superlayer


def sl_taps(superlayer):
    return 0x01D0 + 4 * superlayer


TRK_STATUS = 0x01A4
TRK_ERRORS = 0x01CC
TRK_TAPS_01 = 0x01F4
TRK_TAPS_23 = 0x01F8
TRK_WINDOWS = 0x01FC

# Grid and timing
GRID_CONFIG = 0x0200
CENTRING = 0x0200
TIMING_BUFFER = 0x0204
TIMING_RESCAN = 0x0208
GRID_STATUS = 0x0280
TIMING_ERRORS = 0x0284
TIMING_SLOTS = 0x0288
GRID_WINDOW = 0x028C
GRID_ERRORS = 0x0290

# Weights
SHADOW_ADDRESS = 0x0300
SHADOW_DATA = 0x0304
COMMIT = 0x0308
WEIGHT_STATUS = 0x030C
EXPECTED_CRC = 0x0310
CHECKED_SETS = 0x0364
SET_CRC = 0x0380
TABLE_CRC = 0x03D0
COMMIT_ARM = 1
COMMIT_DISARM = 2
NUM_SETS = 20


def set_crc(number):
    return SET_CRC + 4 * number


def expected_crc(number):
    """Expected CRC of set number, 20 for the card tables."""
    return EXPECTED_CRC + 4 * number


# Hit memory and track path
HITMEM_CONFIG = 0x0400
TRACK_CONFIG = 0x0420
HITMEM_STATUS = 0x0480
TRACK_STATUS = 0x04C0


def hitmem_status(superlayer):
    return 0x0480 + 4 * superlayer


FRAMES_SENT = 0x04C0
PRESENT_SENT = 0x04C4
VALID_SENT = 0x04C8
RESET_FRAMES = 0x04CC
PRESENT_MISMATCH = 0x04D0
FORMATTER_EVENTS = 0x04D4
FLAG_COUNTS = 0x04D8

# DAQ and histograms
HIST_CLEAR = 0x0500
HIST_RANGE = 0x0504
DAQ_STATUS = 0x0580
DAQ_ACCEPTS = 0x0580
DAQ_HEADERS = 0x0584
DAQ_LOST = 0x0588
DAQ_ERRORS = 0x058C
DAQ_LEVELS = 0x0590
HIST_STATUS = 0x0594

HISTOGRAMS = 0x4000
HIST_BINS = 64
HIST_SECTORS = 20


def histogram_bin(sector, bin_number):
    return HISTOGRAMS + 4 * (HIST_BINS * sector + bin_number)


# Ethernet
CARD_MAC_HIGH = 0x0600
CARD_MAC_LOW = 0x0604
CARD_IP = 0x0608
READOUT_MAC_HIGH = 0x060C
READOUT_MAC_LOW = 0x0610
READOUT_IP = 0x0614
READOUT_CONTROL = 0x0618
MDIO_COMMAND = 0x061C
ETH_STATUS = 0x0680
MDIO_STATUS = 0x069C
READOUT_ENABLE = 1 << 16
CARD_MAC_RESET = "02:5a:54:00:00:01"
CARD_IP_RESET = "192.168.1.50"
PHY_RESET = 1 << 17
MDIO_START = 1 << 31
MDIO_READ = 1 << 30
MDIO_BUSY = 1 << 16

# Flash
FLASH_ADDRESS = 0x0700
FLASH_COMMAND = 0x0704
FLASH_BUFFER = 0x0740
FLASH_STATUS = 0x0780
FLASH_LOAD_WORDS = 0x0784
FLASH_LOAD_CRC = 0x0788
FLASH_IMAGE_ADDRESS = 0x078C
FLASH_READ = 1
FLASH_PROGRAM = 2
FLASH_ERASE = 3
FLASH_READ_STATUS = 4
FLASH_BUFFER_BYTES = 64
FLASH_PAGE = 256
FLASH_SECTOR = 4096

# Blocks. Access is "rw", "ro", "wo" or "mixed" (the card and weight blocks,
# whose words differ).
Block = namedtuple("Block", "name first last access")

BLOCKS = (
    Block("card", 0x0000, 0x0014, "mixed"),
    Block("link configuration", 0x0100, 0x013C, "rw"),
    Block("link status", 0x0180, 0x01FC, "ro"),
    Block("grid configuration", 0x0200, 0x023C, "rw"),
    Block("grid status", 0x0280, 0x02BC, "ro"),
    Block("weights", 0x0300, 0x03D0, "mixed"),
    Block("hit memory configuration", 0x0400, 0x041C, "rw"),
    Block("track configuration", 0x0420, 0x043C, "rw"),
    Block("hit memory status", 0x0480, 0x04BC, "ro"),
    Block("track status", 0x04C0, 0x04FC, "ro"),
    Block("DAQ configuration", 0x0500, 0x051C, "rw"),
    Block("DAQ status", 0x0580, 0x059C, "ro"),
    Block("Ethernet configuration", 0x0600, 0x061C, "rw"),
    Block("Ethernet status", 0x0680, 0x069C, "ro"),
    Block("flash", 0x0700, 0x078C, "mixed"),
    Block("z histograms", 0x4000, 0x53FC, "ro"),
)

# Single words of the mixed blocks
READ_ONLY = {IDENTITY, VERSION, STATUS, WEIGHT_STATUS, CHECKED_SETS, TABLE_CRC, FLASH_STATUS, FLASH_LOAD_WORDS,
             FLASH_LOAD_CRC, FLASH_IMAGE_ADDRESS} | {set_crc(n) for n in range(NUM_SETS)}
WRITE_ONLY = {COMMIT}
READ_WRITE = {CONTROL, QUADRANT, SCRATCH, SHADOW_ADDRESS, SHADOW_DATA, FLASH_ADDRESS, FLASH_COMMAND} | \
    {FLASH_BUFFER + 4 * n for n in range(16)} | {expected_crc(n) for n in range(NUM_SETS + 1)}


def block_of(address):
    for block in BLOCKS:
        if block.first <= address <= block.last:
            return block
    return None


def access(address):
    """'rw', 'ro' or 'wo' for a mapped word, None for an address that answers status 2."""
    if address % 4:
        return None
    block = block_of(address)
    if block is None:
        return None
    if block.access != "mixed":
        return block.access
    if address in READ_ONLY:
        return "ro"
    if address in WRITE_ONLY:
        return "wo"
    if address in READ_WRITE:
        return "rw"
    return None


# Bit fields

Field = namedtuple("Field", "name lsb width signed", defaults=(False,))


def field(name, msb, lsb=None, signed=False):
    lsb = msb if lsb is None else lsb
    return Field(name, lsb, msb - lsb + 1, signed)


STATUS_FIELDS = (
    field("pll_a_locked", 0), field("pll_b_locked", 1), field("link_reset", 2), field("datapath_reset", 3),
    field("run_active", 4), field("weights_ready", 5), field("commit_pending", 6), field("links_locked", 26, 16),
)
CONTROL_FIELDS = (
    field("link_reset", 0), field("datapath_reset", 1), field("eth_rx_reset", 2), field("eth_tx_reset", 3),
    field("hist_clear", 4),
)
SL_STATUS_FIELDS = (
    field("locked", 0), field("clean", 1), field("skew_error", 2), field("lanes_locked", 4, 3),
    field("lane_slips", 8, 5), field("unclean_count", 16, 9), field("lock_losses", 24, 17),
)
SL_ERROR_FIELDS = (field("crc_errors", 11, 0), field("format_errors", 21, 12), field("outside_half", 31, 22))
TAP_FIELDS = (field("lane0_tap", 6, 0), field("lane1_tap", 13, 7), field("lane0_eye", 20, 14),
              field("lane1_eye", 27, 21))
TRK_STATUS_FIELDS = (
    field("locked", 0), field("skew_error", 1), field("lanes_locked", 5, 2), field("lane_slips", 13, 6),
    field("arrival_age", 19, 14), field("lock_losses", 27, 20),
)
TRK_ERROR_FIELDS = (field("crc_errors", 15, 0), field("late_frames", 31, 16))
TRK_WINDOW_FIELDS = (field("missing_frames", 15, 0), field("window_mismatches", 31, 16))
GRID_STATUS_FIELDS = (
    field("timing_locked", 0), field("grid_set", 1), field("grid_numbered", 2), field("phase_mismatch", 3),
    field("run_active", 4), field("datapath_reset_requested", 5), field("timing_slip", 7, 6),
    field("timing_tap", 14, 8), field("timing_eye", 21, 15), field("grid_margin", 28, 22),
)
TIMING_ERROR_FIELDS = (field("crc_errors", 15, 0), field("phase_errors", 31, 16))
TIMING_SLOT_FIELDS = (field("outside_slot", 15, 0), field("missing_frames", 31, 16))
GRID_WINDOW_FIELDS = (field("window", 15, 0), field("phase", 20, 16), field("timing_age", 29, 24))
GRID_ERROR_FIELDS = (field("window_errors", 15, 0), field("tick_errors", 23, 16), field("lock_losses", 31, 24))
WEIGHT_STATUS_FIELDS = (field("armed", 0), field("fired", 1), field("ready", 2), field("checked", 3),
                        field("refused", 4))
TRK_BUFFER_FIELDS = (field("delay", 5, 0), field("margin", 10, 8), field("centre", 21, 16))
HITMEM_STATUS_FIELDS = (field("hits_written", 15, 0), field("duplicates", 31, 16))
FORMATTER_EVENT_FIELDS = (field("copy_errors", 5, 2), field("answer_missing", 9, 6), field("query_dropped", 10),
                          field("renumbered", 11), field("window", 31, 16))
HIST_RANGE_FIELDS = (field("z_low", 15, 0, signed=True), field("width_log2", 19, 16))
DAQ_STATUS_FIELDS = {
    DAQ_ACCEPTS: (field("accepts", 15, 0), field("full_records", 31, 16)),
    DAQ_HEADERS: (field("not_available", 15, 0), field("overflow", 31, 16)),
    DAQ_LOST: (field("lost_accepts", 15, 0), field("spoiled", 31, 16)),
    DAQ_ERRORS: (field("schedule_errors", 15, 0), field("cut_records", 31, 16)),
    DAQ_LEVELS: (field("queue_level", 3, 0), field("buffer_level", 26, 16)),
    HIST_STATUS: (field("clearing", 0), field("not_counted", 31, 16)),
}
ETH_COUNTER_FIELDS = {
    0x0680: (field("fcs_errors", 15, 0), field("good_frames", 31, 16)),
    0x0684: (field("fragments", 15, 0), field("ip_checksum_errors", 31, 16)),
    0x0688: (field("no_slot", 15, 0), field("udp_checksum_errors", 31, 16)),
    0x068C: (field("arp_replies", 15, 0), field("malformed", 31, 16)),
    0x0690: (field("replayed", 15, 0), field("requests_run", 31, 16)),
    0x0694: (field("frames_sent", 15, 0), field("cut_by_ctrl_reset", 31, 16)),
    0x0698: (field("readout_dropped", 15, 0), field("readout_datagrams", 31, 16)),
}
READOUT_CONTROL_FIELDS = (field("port", 15, 0), field("enable", 16), field("phy_reset", 17))
MDIO_COMMAND_FIELDS = (field("start", 31), field("read", 30), field("phy", 25, 21), field("register", 20, 16),
                       field("data", 15, 0))
MDIO_STATUS_FIELDS = (field("done_toggle", 31), field("interrupt", 17), field("busy", 16), field("data", 15, 0))
FLASH_COMMAND_FIELDS = (field("code", 3, 0), field("length_minus_one", 13, 8))
FLASH_STATUS_FIELDS = (field("running", 0), field("load_running", 1), field("timed_out", 2),
                       field("load_result", 7, 4), field("flash_status", 15, 8))

FIELDS = {
    CONTROL: CONTROL_FIELDS,
    STATUS: STATUS_FIELDS,
    TRK_BUFFER: TRK_BUFFER_FIELDS,
    TRK_STATUS: TRK_STATUS_FIELDS,
    TRK_ERRORS: TRK_ERROR_FIELDS,
    TRK_TAPS_01: TAP_FIELDS,
    TRK_TAPS_23: (field("lane2_tap", 6, 0), field("lane3_tap", 13, 7), field("lane2_eye", 20, 14),
                  field("lane3_eye", 27, 21)),
    TRK_WINDOWS: TRK_WINDOW_FIELDS,
    TIMING_BUFFER: TRK_BUFFER_FIELDS,
    GRID_STATUS: GRID_STATUS_FIELDS,
    TIMING_ERRORS: TIMING_ERROR_FIELDS,
    TIMING_SLOTS: TIMING_SLOT_FIELDS,
    GRID_WINDOW: GRID_WINDOW_FIELDS,
    GRID_ERRORS: GRID_ERROR_FIELDS,
    WEIGHT_STATUS: WEIGHT_STATUS_FIELDS,
    FORMATTER_EVENTS: FORMATTER_EVENT_FIELDS,
    HIST_RANGE: HIST_RANGE_FIELDS,
    READOUT_CONTROL: READOUT_CONTROL_FIELDS,
    MDIO_COMMAND: MDIO_COMMAND_FIELDS,
    MDIO_STATUS: MDIO_STATUS_FIELDS,
    FLASH_COMMAND: FLASH_COMMAND_FIELDS,
    FLASH_STATUS: FLASH_STATUS_FIELDS,
}
FIELDS.update(DAQ_STATUS_FIELDS)
FIELDS.update(ETH_COUNTER_FIELDS)
for _superlayer in range(NUM_SUPERLAYERS):
    FIELDS[sl_status(_superlayer)] = SL_STATUS_FIELDS
    FIELDS[sl_errors(_superlayer)] = SL_ERROR_FIELDS
    FIELDS[sl_taps(_superlayer)] = TAP_FIELDS
    FIELDS[hitmem_status(_superlayer)] = HITMEM_STATUS_FIELDS


def unpack(fields, value):
    decoded = {}
    for item in fields:
        part = (value >> item.lsb) & ((1 << item.width) - 1)
        if item.signed and part >> (item.width - 1):
            part -= 1 << item.width
        decoded[item.name] = part
    return decoded


def pack(fields, **values):
    word = 0
    by_name = {item.name: item for item in fields}
    for name, part in values.items():
        item = by_name[name]
        mask = (1 << item.width) - 1
        low, high = (-(1 << (item.width - 1)), mask >> 1) if item.signed else (0, mask)
        if not low <= part <= high:
            raise ValueError("%s = %d does not fit %d bits" % (name, part, item.width))
        word |= (part & mask) << item.lsb
    return word


def decode(address, value):
    """Named fields of a word, or {"value": value} for a word without fields."""
    fields = FIELDS.get(address)
    return unpack(fields, value) if fields else {"value": value}
