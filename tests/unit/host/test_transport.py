import collections
import unittest

from fake_card import FakeCard
from ztcard import frames, registers as reg
from ztcard.card import Card
from ztcard.protocol import encode_readout
from ztcard.transport import FrameTransport, ReplyTimeout

HOST_MAC = "02:00:00:00:00:10"
HOST_IP = "192.168.1.10"
CARD_MAC = "02:5a:54:00:00:01"
CARD_IP = "192.168.1.50"
WIRE_NS = 8


class FrameCard:
    """The fake card behind a frame interface in simulated time, with the Ethernet unit's receive checks."""

    def __init__(self):
        self.fake = FakeCard(listen=False)
        self.time_ns = 0
        self.outgoing = collections.deque()
        self.ignored = []
        self.cut_next_reply = False

    def now_ns(self):
        return self.time_ns

    def put(self, frame, delay_ns=1000):
        self.outgoing.append((self.time_ns + delay_ns, frame))

    def send_frame(self, frame):
        self.time_ns += WIRE_NS * len(frame)
        parsed = frames.parse_frame(frame)
        if not parsed.ok or parsed.dst_mac not in (frames.mac_bytes(CARD_MAC), frames.BROADCAST):
            self.ignored.append(parsed)
            return
        if parsed.kind == "arp" and parsed.arp_op == 1 and parsed.target_ip == frames.ip_bytes(CARD_IP):
            self.put(frames.arp_reply(CARD_MAC, CARD_IP, parsed.sender_mac, parsed.sender_ip))
            return
        if parsed.kind != "udp" or parsed.dst_ip != frames.ip_bytes(CARD_IP) or parsed.dst_port != 0x5A54:
            self.ignored.append(parsed)
            return
        reply = self.fake.handle(parsed.payload)
        if self.fake.drop_replies:
            self.fake.drop_replies -= 1
            return
        frame = frames.udp_frame(CARD_MAC, parsed.src_mac, CARD_IP, parsed.src_ip, 0x5A54, parsed.src_port, reply,
                                 checksum=False)
        if self.cut_next_reply:
            self.cut_next_reply = False
            frame = frames.bad_fcs(frame)
        self.put(frame)

    def readout(self, sequence, words, port=0x5A55):
        frame = frames.udp_frame(CARD_MAC, HOST_MAC, CARD_IP, HOST_IP, 0x5A55, port,
                                 encode_readout(sequence, words), checksum=False)
        self.put(frame, 0)

    def receive_frame(self, timeout_ns):
        if self.outgoing and self.outgoing[0][0] <= self.time_ns + timeout_ns:
            due, frame = self.outgoing.popleft()
            self.time_ns = max(self.time_ns, due)
            return frame
        self.time_ns += timeout_ns
        return None


class FrameTransportTest(unittest.TestCase):
    def setUp(self):
        self.sim = FrameCard()
        self.transport = FrameTransport(self.sim.send_frame, self.sim.receive_frame, HOST_MAC, HOST_IP, None,
                                        CARD_IP, timeout_ns=50_000, now_ns=self.sim.now_ns)
        self.card = Card(self.transport, first_number=0x200)

    def test_resolve(self):
        self.assertEqual(self.transport.resolve(), frames.mac_bytes(CARD_MAC))
        self.assertEqual([entry.direction for entry in self.transport.log], ["tx", "rx"])
        self.assertEqual(self.transport.log[1].parsed.arp_op, 2)

    def test_read_resolves_first(self):
        self.assertEqual(self.card.read(reg.IDENTITY), reg.IDENTITY_VALUE)
        kinds = [(entry.direction, entry.parsed.kind) for entry in self.transport.log]
        self.assertEqual(kinds, [("tx", "arp"), ("rx", "arp"), ("tx", "udp"), ("rx", "udp")])
        request = self.transport.log[2].parsed
        self.assertEqual((request.dst_mac, request.dst_port), (frames.mac_bytes(CARD_MAC), 0x5A54))
        self.assertTrue(request.udp_checksum_ok)

    def test_retransmission_uses_same_number(self):
        self.transport.resolve()
        self.sim.fake.drop_replies = 1
        self.card.write(reg.SHADOW_DATA, 0x3FFFF)
        sent = [entry.frame for entry in self.transport.log if entry.direction == "tx" and entry.parsed.kind == "udp"]
        self.assertEqual(len(sent), 2)
        self.assertEqual(sent[0], sent[1])
        self.assertEqual(self.sim.fake.runs, {0x200: 1})
        self.assertEqual(self.sim.fake.shadow_address, 1)
        self.assertGreaterEqual(self.sim.now_ns(), 50_000)

    def test_cut_reply_is_ignored(self):
        self.transport.resolve()
        self.sim.cut_next_reply = True
        self.assertEqual(self.card.read(reg.SCRATCH), 0)
        self.assertEqual(self.transport.retransmissions, 1)
        self.assertFalse(self.transport.log[3].parsed.fcs_ok)

    def test_readout_met_while_waiting(self):
        self.transport.resolve()
        self.sim.readout(0, [0x0001 << 16 | 0x8000])
        self.sim.readout(1, [0x0002 << 16 | 0x8000])
        self.assertEqual(self.card.read(reg.IDENTITY), reg.IDENTITY_VALUE)
        self.assertEqual(len(self.transport.readout), 2)
        records = self.card.readout_records(timeout=1e-5)
        self.assertEqual([(record.sequence, record.window) for record in records], [(0, 1), (1, 2)])
        self.sim.readout(2, [0x0003 << 16 | 0x8000])
        self.assertEqual(self.card.readout_records(count=1, timeout=1e-3)[0].window, 3)

    def test_sleep_and_timeout(self):
        self.transport.resolve()
        start = self.sim.now_ns()
        self.transport.sleep(2e-6)
        self.assertGreaterEqual(self.sim.now_ns() - start, 2000)
        self.sim.fake.drop_replies = 4
        with self.assertRaises(ReplyTimeout):
            self.card.read(reg.IDENTITY)
        self.assertEqual(self.transport.retransmissions, 3)

    def test_without_clock(self):
        transport = FrameTransport(self.sim.send_frame, self.sim.receive_frame, HOST_MAC, HOST_IP, CARD_MAC,
                                   CARD_IP, timeout_ns=10_000, retries=1)
        card = Card(transport, first_number=0x300)
        self.assertEqual(card.read(reg.IDENTITY), reg.IDENTITY_VALUE)
        self.sim.fake.drop_replies = 2
        with self.assertRaises(ReplyTimeout):
            card.read(reg.IDENTITY)
        self.assertGreaterEqual(transport.now(), 20e-6)

    def test_broken_frames_are_dropped(self):
        self.transport.resolve()
        good = self.transport.request_frame(bytes(12))
        for broken in (frames.bad_fcs(good), frames.runt(good), frames.wrong_mac(good), frames.wrong_ip(good),
                       frames.wrong_port(good), frames.bad_ip_checksum(good)):
            self.transport.send(broken)
        self.assertEqual(len(self.sim.ignored), 6)
        self.assertEqual(self.sim.outgoing, collections.deque())


if __name__ == "__main__":
    unittest.main()
