import random
import unittest

from ztrig import crc, frames


def _ascii(text):
    return int.from_bytes(text.encode(), "big"), 8 * len(text)


class CrcTest(unittest.TestCase):
    def test_check_values(self):
        value, bits = _ascii("123456789")
        self.assertEqual(crc.crc32(value, bits), 0x0376E6E7)
        self.assertEqual(crc.crc16(value, bits), 0x29B1)
        self.assertEqual(crc.crc8(value, bits), 0xF4)

    def test_table_matches_bitwise(self):
        rng = random.Random(4)
        for width, (poly, init) in ((8, (0x07, 0)), (16, (0x1021, 0xFFFF)), (32, (0x04C11DB7, 0xFFFFFFFF))):
            for _ in range(20):
                nbits = 8 * rng.randint(1, 60)
                value = rng.getrandbits(nbits)
                reg = init
                for i in range(nbits - 1, -1, -1):
                    feedback = ((reg >> (width - 1)) ^ (value >> i)) & 1
                    reg = ((reg << 1) & ((1 << width) - 1)) ^ (poly if feedback else 0)
                self.assertEqual(crc.crc_bits(value, nbits, width), reg)

    def test_bad_input_fails(self):
        value, bits = _ascii("123456788")
        self.assertNotEqual(crc.crc32(value, bits), 0x0376E6E7)


class HitReportTest(unittest.TestCase):
    def test_layout(self):
        report = frames.HitReport(frames.HIT_HIT, 383, 0x1ABC, 0x5A)
        word = frames.encode_hit(report)
        self.assertEqual(word, (1 << 30) | (383 << 21) | (0x1ABC << 8) | 0x5A)
        self.assertEqual(frames.decode_hit(word), report)

    def test_range(self):
        with self.assertRaises(ValueError):
            frames.encode_hit(frames.HitReport(1, 512, 0, 0))


class SuperlayerFrameTest(unittest.TestCase):
    def test_round_trip(self):
        reports = [frames.HitReport(1, s, 100 + s, s * 3) for s in range(5)]
        words = frames.encode_sl_frame(7, 21, reports)
        self.assertEqual(len(words), 15)
        self.assertEqual(words[0], 0xF627F625)
        sl, seq, decoded, crc_ok, sync_ok = frames.decode_sl_frame(words)
        self.assertEqual((sl, seq, crc_ok, sync_ok), (7, 5, True, True))
        self.assertEqual(decoded[:5], reports)
        self.assertTrue(all(r == frames.IDLE_REPORT for r in decoded[5:]))

    def test_corrupted_crc(self):
        words = frames.encode_sl_frame(0, 0, [])
        words[3] ^= 1 << 17
        self.assertFalse(frames.decode_sl_frame(words)[3])

    def test_lanes(self):
        words = frames.encode_sl_frame(3, 9, [frames.HitReport(1, 12, 34, 56)])
        cycles = frames.words_to_nibbles(words, 2)
        self.assertEqual(len(cycles), 60)
        self.assertEqual([frames.format_line(c) for c in cycles[:4]], ["ff", "66", "22", "39"])
        self.assertEqual(frames.nibbles_to_words(cycles, 2), words)


class TrackFrameTest(unittest.TestCase):
    def test_round_trip(self):
        event = frames.EventTime(1, 0x1F00AB)
        records = [
            frames.TrackRecord(1, -4096, 8191, 15),
            frames.TrackRecord(1, 4095, 0, 1),
            frames.TrackRecord(0, 0, 0, 0),
            frames.TrackRecord(1, -1, 2047, 7),
        ]
        words = frames.encode_trk_frame(0xBEEF, event, records)
        self.assertEqual(words[0], 0xF62BF62EF62EF62F)
        self.assertEqual(words[1] >> 42, (1 << 21) | 0x1F00AB)
        self.assertEqual(words[2] & 0xFFFF, 0)
        window, ev, decoded, crc_ok, sync_ok = frames.decode_trk_frame(words)
        self.assertEqual((window, ev, crc_ok, sync_ok), (0xBEEF, event, True, True))
        self.assertEqual(decoded, records)
        self.assertEqual(decoded[2].present, 0)

    def test_crc_covers_header(self):
        words = frames.encode_trk_frame(1, frames.EventTime(0, 0), [frames.TrackRecord(0, 0, 0, 0)] * 4)
        words[0] ^= 1
        self.assertFalse(frames.decode_trk_frame(words)[3])

    def test_record_fields(self):
        word = frames.encode_track(frames.TrackRecord(1, -2, 0x1555, 9))
        self.assertEqual(word >> 63, 1)
        self.assertEqual((word >> 50) & 0x1FFF, 0x1FFE)
        self.assertEqual((word >> 37) & 0x1FFF, 0x1555)
        self.assertEqual((word >> 33) & 0xF, 9)
        self.assertEqual(word & ((1 << 33) - 1), 0)


class TimingFrameTest(unittest.TestCase):
    def test_round_trip(self):
        frame = frames.TimingFrame(1, 0, 1, 0, 1, 1, 0x1234, 0xFFFE)
        value = frames.encode_timing(frame)
        self.assertEqual(value >> 84, 0xF62)
        decoded, crc_ok, sync_ok = frames.decode_timing(value)
        self.assertEqual(decoded, frame)
        self.assertTrue(crc_ok and sync_ok)
        self.assertFalse(frames.decode_timing(value ^ (1 << 50))[1])
        cycles = frames.timing_nibbles(value)
        self.assertEqual(len(cycles), 24)
        self.assertEqual(frames.nibbles_to_timing(cycles), value)


class ResultFrameTest(unittest.TestCase):
    def test_round_trip(self):
        results = [
            frames.ResultWord(1, 1, 19, -12800, 65535, 0, 0x1FF, 3),
            frames.ResultWord(0, 1, 31, 0, 0, 1 << frames.FLAG_QUADRANT, 0, 4),
            frames.EMPTY_RESULT,
            frames.ResultWord(0, 1, 2, 100, 200, 0x3, 0x0F0, 15),
        ]
        words = frames.encode_result_frame(0x00FF, results, 0x7FF8)
        self.assertEqual(words[3], 0)
        window, decoded, status, crc_ok = frames.decode_result_frame(words)
        self.assertEqual((window, status, crc_ok), (0x00FF, 0x7FF8, True))
        self.assertEqual(decoded, results)
        words[5] ^= 1 << 40
        self.assertFalse(frames.decode_result_frame(words)[3])

    def test_empty_slot_is_zero(self):
        self.assertEqual(frames.encode_result(frames.EMPTY_RESULT), 0)

    def test_layout(self):
        word = frames.encode_result(frames.ResultWord(1, 1, 5, -1, 3, 0, 1, 2))
        self.assertEqual(word, (1 << 63) | (1 << 62) | (5 << 57) | (0xFFFF << 41) | (3 << 25) | (1 << 7) | (2 << 3))


if __name__ == "__main__":
    unittest.main()
