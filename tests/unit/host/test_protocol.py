import unittest

from ztcard import protocol
from ztcard.protocol import Answer, Op, ProtocolError

# Scratch write and identity read, the example of the Ethernet chapter's register protocol
SCRATCH_REQUEST = "00000101 01000014CAFEF00D 0000000000000000"
SCRATCH_REPLY = "00000101 01000014 00000000 00000000 5A565458"


def hex_bytes(text):
    return bytes.fromhex(text.replace(" ", ""))


class RequestTest(unittest.TestCase):
    def test_scratch_example(self):
        ops = [Op(True, 0x0014, 0xCAFEF00D), Op(False, 0x0000)]
        self.assertEqual(protocol.encode_request(0x101, ops), hex_bytes(SCRATCH_REQUEST))
        self.assertEqual(protocol.decode_request(hex_bytes(SCRATCH_REQUEST)), (0x101, ops))

    def test_field_layout(self):
        payload = protocol.encode_request(0xA1B2C3D4, [Op(True, 0xBEEF, 0x01234567)])
        self.assertEqual(len(payload), 12)
        self.assertEqual(payload[:4], bytes.fromhex("A1B2C3D4"))
        self.assertEqual(payload[4], 1)
        self.assertEqual(payload[5], 0)
        self.assertEqual(payload[6:8], bytes.fromhex("BEEF"))
        self.assertEqual(payload[8:], bytes.fromhex("01234567"))

    def test_read_data_is_not_sent(self):
        payload = protocol.encode_request(1, [Op(False, 0x0014, 0xFFFFFFFF)])
        self.assertEqual(payload[8:], bytes(4))

    def test_sizes(self):
        self.assertEqual(len(protocol.encode_request(7, [])), 4)
        full = protocol.encode_request(7, [Op(False, 4 * k) for k in range(183)])
        self.assertEqual(len(full), 1468)
        with self.assertRaises(ValueError):
            protocol.encode_request(7, [Op(False, 0)] * 184)
        with self.assertRaises(ValueError):
            protocol.encode_request(7, [Op(True, 0x10000, 0)])
        with self.assertRaises(ValueError):
            protocol.encode_request(1 << 32, [])

    def test_status_values(self):
        self.assertEqual((protocol.DONE, protocol.BUSY, protocol.MISSING, protocol.ABORTED), (0, 1, 2, 3))


class ReplyTest(unittest.TestCase):
    def test_scratch_example(self):
        number, answers = protocol.decode_reply(hex_bytes(SCRATCH_REPLY))
        self.assertEqual(number, 0x101)
        self.assertEqual(answers, [Answer(True, 0, 0x0014, 0), Answer(False, 0, 0x0000, 0x5A565458)])

    def test_match_reply(self):
        ops = [Op(True, 0x0014, 0xCAFEF00D), Op(False, 0x0000)]
        answers = protocol.match_reply(0x101, ops, hex_bytes(SCRATCH_REPLY))
        self.assertEqual(answers[1].data, 0x5A565458)
        with self.assertRaises(ProtocolError):
            protocol.match_reply(0x102, ops, hex_bytes(SCRATCH_REPLY))
        with self.assertRaises(ProtocolError):
            protocol.match_reply(0x101, ops[:1], hex_bytes(SCRATCH_REPLY))
        with self.assertRaises(ProtocolError):
            protocol.match_reply(0x101, [Op(True, 0x0010, 0), ops[1]], hex_bytes(SCRATCH_REPLY))
        with self.assertRaises(ProtocolError):
            protocol.match_reply(0x101, [Op(False, 0x0014), ops[1]], hex_bytes(SCRATCH_REPLY))

    def test_every_status(self):
        answers = [Answer(False, status, 4 * status, 0) for status in range(4)]
        number, decoded = protocol.decode_reply(protocol.encode_reply(9, answers))
        self.assertEqual((number, decoded), (9, answers))

    def test_malformed(self):
        good = hex_bytes(SCRATCH_REPLY)
        bad = {
            "short": good[:3],
            "odd length": good[:-1],
            "command bits": good[:4] + b"\x03" + good[5:],
            "status 4": good[:5] + b"\x04" + good[6:],
            "data with a write": good[:8] + b"\x00\x00\x00\x01" + good[12:],
            "data with busy": good[:12] + b"\x00\x01" + good[14:],
            "too many answers": good[:4] + good[4:12] * 184,
        }
        for name, payload in bad.items():
            with self.subTest(name):
                with self.assertRaises(ProtocolError):
                    protocol.decode_reply(payload)


class ReadoutDatagramTest(unittest.TestCase):
    def test_sequence_and_words(self):
        payload = bytes.fromhex("00000005 12348000 00000001".replace(" ", ""))
        self.assertEqual(protocol.decode_readout(payload), (5, [0x12348000, 1]))
        self.assertEqual(protocol.encode_readout(5, [0x12348000, 1]), payload)

    def test_malformed(self):
        for payload in (b"", bytes(4), bytes(7), bytes(10)):
            with self.subTest(len(payload)):
                with self.assertRaises(ProtocolError):
                    protocol.decode_readout(payload)


if __name__ == "__main__":
    unittest.main()
