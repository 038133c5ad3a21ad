import random
import unittest

from ztcard import readout
from ztcard.protocol import ProtocolError
from ztcard.readout import Record, SequenceCheck


def header(window, length=61, flags=0):
    return window << 16 | flags << 8 | length


def full_record(window, rng, inputs=None, sequence=None):
    frame = [rng.getrandbits(64) for _ in range(6)]
    results = [rng.getrandbits(64) for _ in range(4)]
    inputs = inputs or [[rng.randint(-65536, 65536) for _ in range(18)] for _ in range(4)]
    body = []
    for word in frame + results:
        body += [word >> 32, word & 0xFFFFFFFF]
    body += readout.encode_inputs(inputs)
    return Record([header(window)] + body, sequence), frame, results, inputs


class RecordTest(unittest.TestCase):
    def test_full_record(self):
        rng = random.Random(3)
        record, frame, results, inputs = full_record(0x1234, rng)
        self.assertEqual(len(record.words), 62)
        self.assertTrue(record.full)
        self.assertEqual(record.window, 0x1234)
        self.assertEqual(record.frame, frame)
        self.assertEqual([readout.decode_result(word) for word in results], record.results)
        self.assertEqual(record.inputs, inputs)

    def test_input_positions(self):
        # x[3] of slot 1 is entry 10: low bits in body word 31 [31:16], top bits in word 37 [11:10]
        inputs = [[0] * 18 for _ in range(4)]
        inputs[1][3] = -1
        body = readout.encode_inputs(inputs)
        self.assertEqual(body[31 - 20], 0xFFFF0000)
        self.assertEqual(body[37 - 20], 0b11 << 10)
        self.assertEqual(sum(1 for word in body if word), 2)

    def test_top_bit_words(self):
        inputs = [[-65536] * 18 for _ in range(4)]
        body = readout.encode_inputs(inputs)
        for index in readout.TOP_WORDS:
            entries = 4 if index == 60 else 8
            self.assertEqual(body[index - 20], int("f" * entries, 16), index)

    def test_result_fields(self):
        word = (1 << 63 | 1 << 62 | 19 << 57 | (-300 & 0xFFFF) << 41 | 40000 << 25 | 0b101 << 16
                | 0x1FF << 7 | 9 << 3)
        result = readout.decode_result(word)
        self.assertEqual(result, readout.Result(True, True, 19, -300, 40000, 5, 0x1FF, 9))
        self.assertEqual(readout.flag_names(5), ["unclean", "slot"])

    def test_frame_fields(self):
        rng = random.Random(5)
        record, _, _, _ = full_record(0x0042, rng)
        record.frame[0] = sum((0xF62 << 4 | nibble) << (48 - 16 * lane) for lane, nibble in enumerate((0, 0, 4, 2)))
        record.frame[1] = 1 << 63 | 0x12345 << 42
        record.frame[2] = 1 << 63 | (-5 & 0x1FFF) << 50 | 100 << 37 | 7 << 33
        self.assertEqual(record.frame_window, 0x0042)
        self.assertEqual(record.event_time, 0x12345)
        self.assertEqual(record.tracks[0], readout.Track(True, -5, 100, 7))

    def test_headers_without_body(self):
        missing = Record([header(0x0010, 0, 0x80)])
        self.assertTrue(missing.not_available)
        self.assertFalse(missing.full)
        overflow = Record([header(0x0011, 0, 0x60)])
        self.assertTrue(overflow.overflow)
        self.assertTrue(overflow.accepts_lost)

    def test_malformed(self):
        rng = random.Random(4)
        record, _, _, _ = full_record(1, rng)
        words = record.words
        bad = {
            "short body": words[:-1],
            "long body": words + [0],
            "no body, no flag": [header(2, 0)],
            "length 5": [header(2, 5)] + [0] * 5,
            "body with not available": [words[0] | 1 << 15] + words[1:],
            "frame flags without body": [header(2, 0, 0x80 | 0x10)],
            "bits 9:8": [words[0] | 1 << 8] + words[1:],
            "empty": [],
        }
        for name, case in bad.items():
            with self.subTest(name):
                with self.assertRaises(ProtocolError):
                    Record(case)


class SequenceTest(unittest.TestCase):
    def records(self, sequences):
        check = SequenceCheck()
        return check, [check.check(Record([header(n, 0, 0x80)], n)) for n in sequences]

    def test_in_order(self):
        check, records = self.records([5, 6, 7])
        self.assertEqual(check.gaps, [])
        self.assertEqual([record.gap for record in records], [0, 0, 0])

    def test_gap(self):
        check, records = self.records([0, 1, 4, 5])
        self.assertEqual(check.gaps, [(2, 4)])
        self.assertEqual(records[2].gap, 2)

    def test_restart_and_wrap(self):
        check, records = self.records([0xFFFFFFFE, 0xFFFFFFFF, 0, 1, 0, 1])
        self.assertEqual(check.gaps, [(2, 0)])
        self.assertTrue(records[4].restart)
        self.assertFalse(records[2].restart)
        check, records = self.records([0x90000000, 0])
        self.assertTrue(records[1].restart)
        self.assertEqual(records[1].gap, 0)


if __name__ == "__main__":
    unittest.main()
