import os
import re
import unittest

from ztcard import registers as reg

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")


def documented_blocks():
    """Address ranges of the register map table in the interface specification."""
    with open(INTERFACE) as handle:
        text = handle.read()
    start = text.index("\nRegister map\n")
    section = text[start:text.index("\nCard registers\n", start)]
    ranges = [(int(first, 16), int(last, 16))
              for first, last in re.findall(r"^``0x([0-9A-F]{4})-0x([0-9A-F]{4})``", section, re.M)]
    if len(ranges) < 10:
        raise AssertionError("register map table not found, %d ranges parsed" % len(ranges))
    return ranges


class MapTest(unittest.TestCase):
    def test_blocks_match_the_interface(self):
        ranges = documented_blocks()
        for first, last in ranges:
            inside = [block for block in reg.BLOCKS if first <= block.first <= last]
            with self.subTest(hex(first)):
                self.assertTrue(inside)
                self.assertEqual(min(block.first for block in inside), first)
                self.assertEqual(max(block.last for block in inside), last)
        for block in reg.BLOCKS:
            self.assertTrue(any(first <= block.first and block.last <= last for first, last in ranges), block)

    def test_access(self):
        expected = {
            reg.IDENTITY: "ro", reg.CONTROL: "rw", reg.SCRATCH: "rw", 0x0018: None, 0x0016: None,
            reg.COMMIT: "wo", reg.WEIGHT_STATUS: "ro", reg.set_crc(19): "ro", reg.expected_crc(20): "rw",
            reg.CHECKED_SETS: "ro", 0x0368: None,
            reg.TRK_BUFFER: "rw", 0x0140: None, reg.sl_status(8): "ro", reg.HIST_RANGE: "rw", 0x0520: None,
            reg.MDIO_STATUS: "ro", reg.FLASH_BUFFER + 60: "rw", reg.FLASH_STATUS: "ro", 0x0790: None,
            reg.histogram_bin(19, 63): "ro", 0x5400: None, 0x2000: None,
        }
        for addr, kind in expected.items():
            with self.subTest(hex(addr)):
                self.assertEqual(reg.access(addr), kind)

    def test_addresses(self):
        self.assertEqual(reg.sl_errors(0), 0x01A8)
        self.assertEqual(reg.sl_taps(8), 0x01F0)
        self.assertEqual(reg.set_crc(19), 0x03CC)
        self.assertEqual(reg.histogram_bin(19, 63), 0x53FC)
        self.assertEqual(reg.hitmem_status(8), 0x04A0)


class FieldTest(unittest.TestCase):
    def test_link_status(self):
        value = 1 | 0b10 << 3 | 0b0110 << 5 | 48 << 9 | 3 << 17
        self.assertEqual(reg.decode(reg.sl_status(0), value), {
            "locked": 1, "clean": 0, "skew_error": 0, "lanes_locked": 2, "lane_slips": 6, "unclean_count": 48,
            "lock_losses": 3})

    def test_testbench_words(self):
        # The 2D and timing words that the top-level testbench writes
        self.assertEqual(reg.decode(reg.TRK_BUFFER, 0x4020E), {"delay": 14, "margin": 2, "centre": 4})
        self.assertEqual(reg.decode(reg.TIMING_BUFFER, 0x1A021A), {"delay": 26, "margin": 2, "centre": 26})
        self.assertEqual(reg.pack(reg.TRK_BUFFER_FIELDS, delay=14, margin=2, centre=4), 0x4020E)
        self.assertEqual(reg.decode(reg.TRK_BUFFER, 0xFFFFFFFF), {"delay": 63, "margin": 7, "centre": 63})

    def test_signed_and_limits(self):
        self.assertEqual(reg.pack(reg.HIST_RANGE_FIELDS, z_low=-1, width_log2=0), 0xFFFF)
        self.assertEqual(reg.decode(reg.HIST_RANGE, 0x8000)["z_low"], -32768)
        for values in ({"z_low": 32768}, {"z_low": -32769}, {"width_log2": 16}):
            with self.subTest(values):
                with self.assertRaises(ValueError):
                    reg.pack(reg.HIST_RANGE_FIELDS, **values)

    def test_mdio_command(self):
        word = reg.pack(reg.MDIO_COMMAND_FIELDS, start=1, read=1, phy=1, register=2)
        self.assertEqual(word, 0xC0220000)
        self.assertEqual(reg.decode(reg.MDIO_COMMAND, 0x07E00000)["phy"], 31)
        with self.assertRaises(ValueError):
            reg.pack(reg.MDIO_COMMAND_FIELDS, phy=32)

    def test_card_address_reset(self):
        from ztcard import frames
        self.assertEqual(frames.mac_bytes(reg.CARD_MAC_RESET), bytes.fromhex("025A54000001"))
        self.assertEqual(int.from_bytes(frames.ip_bytes(reg.CARD_IP_RESET), "big"), 0xC0A80132)

    def test_unknown_word(self):
        self.assertEqual(reg.decode(reg.SCRATCH, 5), {"value": 5})


if __name__ == "__main__":
    unittest.main()
