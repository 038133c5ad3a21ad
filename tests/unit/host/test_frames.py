import random
import struct
import unittest

from ztcard import frames
from ztcard.protocol import Op, encode_request

HOST_MAC = "02:00:00:00:00:10"
HOST_IP = "192.168.1.10"
CARD_MAC = "02:5a:54:00:00:01"
CARD_IP = "192.168.1.50"


def request_frame(payload=None, **options):
    if payload is None:
        payload = encode_request(0x101, [Op(True, 0x0014, 0xCAFEF00D), Op(False, 0x0000)])
    return frames.udp_frame(HOST_MAC, CARD_MAC, HOST_IP, CARD_IP, 0xC000, 0x5A54, payload, **options)


class ChecksumTest(unittest.TestCase):
    def test_fcs_check_value(self):
        self.assertEqual(frames.fcs(b"123456789"), 0xCBF43926)

    def test_fcs_residue(self):
        # Over a frame and its own FCS the reflected register holds 0xDEBB20E3
        frame = request_frame()
        self.assertEqual(frames.fcs(frame) ^ 0xFFFFFFFF, 0xDEBB20E3)
        self.assertEqual(frame[-4:], struct.pack("<I", frames.fcs(frame[:-4])))

    def test_ipv4_header_checksum(self):
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(frames.ip_checksum(header), 0xB861)
        built = frames.ipv4_header("192.168.0.1", "192.168.0.199", 0x73 - 20)
        self.assertEqual(built[10:12], bytes.fromhex("b861"))
        self.assertEqual(frames.ones_complement_sum(built), 0xFFFF)

    def test_udp_checksum(self):
        parsed = frames.parse_frame(request_frame())
        self.assertTrue(parsed.udp_checksum_ok)
        self.assertNotEqual(parsed.udp_checksum, 0)
        unchecked = frames.parse_frame(request_frame(checksum=False))
        self.assertEqual(unchecked.udp_checksum, 0)
        self.assertIsNone(unchecked.udp_checksum_ok)
        self.assertTrue(unchecked.ok)


class UdpFrameTest(unittest.TestCase):
    def test_layout(self):
        payload = bytes(range(20))
        frame = request_frame(payload, ident=0x1234)
        self.assertEqual(frame[0:6], frames.mac_bytes(CARD_MAC))
        self.assertEqual(frame[6:12], frames.mac_bytes(HOST_MAC))
        self.assertEqual(frame[12:14], b"\x08\x00")
        self.assertEqual(frame[14], 0x45)
        self.assertEqual(struct.unpack(">H", frame[16:18])[0], 20 + 8 + 20)
        self.assertEqual(frame[18:20], b"\x12\x34")
        self.assertEqual(frame[20:22], b"\x40\x00")
        self.assertEqual(frame[22], 64)
        self.assertEqual(frame[23], 17)
        self.assertEqual(frame[26:30], bytes([192, 168, 1, 10]))
        self.assertEqual(frame[30:34], bytes([192, 168, 1, 50]))
        self.assertEqual(frame[34:38], bytes.fromhex("c0005a54"))
        self.assertEqual(frame[42:62], payload)
        self.assertEqual(len(frame), 66)

    def test_padding_and_parse(self):
        for size in (0, 4, 17, 18, 19, 100, 1468):
            with self.subTest(size):
                payload = bytes(random.Random(size).getrandbits(8) for _ in range(size))
                frame = request_frame(payload)
                self.assertEqual(len(frame), max(64, 42 + size + 4))
                parsed = frames.parse_frame(frame)
                self.assertEqual(parsed.errors, [])
                self.assertEqual(parsed.kind, "udp")
                self.assertEqual(parsed.payload, payload)
                self.assertEqual((parsed.src_port, parsed.dst_port), (0xC000, 0x5A54))
                self.assertEqual(parsed.dst_ip, frames.ip_bytes(CARD_IP))

    def test_longest_request_fits(self):
        frame = request_frame(encode_request(1, [Op(False, 0)] * 183))
        self.assertEqual(len(frame), 1514)
        self.assertTrue(frames.parse_frame(frame).ok)

    def test_without_fcs(self):
        frame = request_frame(b"", fcs=False)
        self.assertEqual(len(frame), 60)
        parsed = frames.parse_frame(frame, fcs=False)
        self.assertIsNone(parsed.fcs_ok)
        self.assertEqual(parsed.kind, "udp")


class ArpTest(unittest.TestCase):
    def test_request(self):
        frame = frames.arp_request(HOST_MAC, HOST_IP, CARD_IP)
        self.assertEqual(len(frame), 64)
        self.assertEqual(frame[0:6], b"\xff" * 6)
        self.assertEqual(frame[12:14], b"\x08\x06")
        self.assertEqual(frame[14:22], bytes.fromhex("0001080006040001"))
        self.assertEqual(frame[22:28], frames.mac_bytes(HOST_MAC))
        self.assertEqual(frame[38:42], frames.ip_bytes(CARD_IP))
        parsed = frames.parse_frame(frame)
        self.assertEqual((parsed.kind, parsed.arp_op, parsed.errors), ("arp", 1, []))
        self.assertEqual(parsed.target_ip, frames.ip_bytes(CARD_IP))

    def test_reply(self):
        frame = frames.arp_reply(CARD_MAC, CARD_IP, HOST_MAC, HOST_IP)
        parsed = frames.parse_frame(frame)
        self.assertEqual((parsed.kind, parsed.arp_op), ("arp", 2))
        self.assertEqual(parsed.sender_mac, frames.mac_bytes(CARD_MAC))
        self.assertEqual(parsed.sender_ip, frames.ip_bytes(CARD_IP))
        self.assertEqual(parsed.target_mac, frames.mac_bytes(HOST_MAC))
        self.assertEqual(parsed.dst_mac, frames.mac_bytes(HOST_MAC))


class BrokenFrameTest(unittest.TestCase):
    def test_each_fault_alone(self):
        good = request_frame()
        cases = {
            "bad FCS": (frames.bad_fcs(good), "bad FCS"),
            "runt": (frames.runt(good), "length 60"),
            "bad IPv4 checksum": (frames.bad_ip_checksum(good), "bad IPv4 header checksum"),
            "bad UDP checksum": (frames.bad_udp_checksum(good), "bad UDP checksum"),
            "bad length": (frames.bad_length(good), "UDP length"),
            "fragment": (frames.fragment(good), "fragment"),
        }
        for name, (frame, error) in cases.items():
            with self.subTest(name):
                parsed = frames.parse_frame(frame)
                # A runt is cut short, so its later fields fail too
                if name != "runt":
                    self.assertEqual(len(parsed.errors), 1, parsed.errors)
                self.assertIn(error, parsed.errors[0])
                self.assertEqual(parsed.fcs_ok, name != "bad FCS")

    def test_wrong_addresses_parse_clean(self):
        good = request_frame()
        mac = frames.parse_frame(frames.wrong_mac(good))
        self.assertTrue(mac.ok)
        self.assertNotEqual(mac.dst_mac, frames.mac_bytes(CARD_MAC))
        ip = frames.parse_frame(frames.wrong_ip(good))
        self.assertTrue(ip.ok, ip.errors)
        self.assertEqual(ip.dst_ip, frames.ip_bytes("192.168.1.99"))
        port = frames.parse_frame(frames.wrong_port(good))
        self.assertTrue(port.ok, port.errors)
        self.assertEqual(port.dst_port, 0x5A56)

    def test_garbage_never_raises(self):
        rng = random.Random(1)
        good = request_frame()
        samples = [bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 120))) for _ in range(300)]
        samples += [good[:n] for n in range(len(good))]
        samples += [frames.add_fcs(good[:n]) for n in range(len(good) - 4)]
        arp = frames.arp_request(HOST_MAC, HOST_IP, CARD_IP, fcs=False)
        samples += [frames.add_fcs(arp[:n]) for n in range(len(arp))]
        for sample in samples:
            parsed = frames.parse_frame(sample)
            self.assertIn(parsed.kind, ("udp", "arp", "ipv4", "other", "runt", "malformed"))
            if sample != good:
                self.assertFalse(parsed.ok)


if __name__ == "__main__":
    unittest.main()
