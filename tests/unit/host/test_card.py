import os
import subprocess
import sys
import threading
import time
import unittest

import ztcard
import fake_card
from fake_card import LOOPBACK, FakeCard
from ztcard import registers as reg, weights
from ztcard.card import Card, CardError
from ztcard.protocol import BUSY, DONE, MISSING, Op, ProtocolError
from ztcard.readout import encode_inputs
from ztcard.transport import ReplyTimeout, UdpTransport

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASE_WEIGHTS = os.path.join(ROOT, "tests", "cases", "weights.hex")


class CardCase(unittest.TestCase):
    def setUp(self):
        self.fake = FakeCard()
        self.transport = UdpTransport(LOOPBACK, port=self.fake.port, readout_port=0, timeout=0.2, retries=2,
                                      bind_ip=LOOPBACK)
        self.card = Card(self.transport, first_number=0x100)

    def tearDown(self):
        self.transport.close()
        self.fake.close()


class CardTest(CardCase):
    def test_read_write(self):
        self.assertEqual(self.card.identity(), {"identity": 0x5A565458, "version": 0x00010000})
        self.card.write(reg.SCRATCH, 0xCAFEF00D)
        self.assertEqual(self.card.read(reg.SCRATCH), 0xCAFEF00D)
        self.card.ping()

    def test_missing_and_read_only(self):
        for op in (Op(False, 0x2000), Op(False, 0x0016), Op(True, reg.IDENTITY, 1), Op(False, reg.COMMIT)):
            with self.subTest(op):
                with self.assertRaises(CardError) as caught:
                    self.card.checked([op])
                self.assertEqual((caught.exception.addr, caught.exception.status), (op.addr, MISSING))
        answers = self.card.run([Op(False, 0x2000), Op(False, reg.SCRATCH)])
        self.assertEqual([answer.status for answer in answers], [MISSING, DONE])

    def test_batches_of_183(self):
        before = len(self.fake.runs)
        answers = self.card.run([Op(False, reg.IDENTITY)] * 400)
        self.assertEqual(len(answers), 400)
        self.assertTrue(all(answer.data == reg.IDENTITY_VALUE for answer in answers))
        self.assertEqual(len(self.fake.runs) - before, 3)

    def test_retransmission_runs_once(self):
        self.fake.drop_replies = 1
        self.card.run([Op(True, reg.SHADOW_ADDRESS, 5), Op(True, reg.SHADOW_DATA, 0x123)])
        # A loaded machine may time out more than once, and every repeat must come from the store
        self.assertGreaterEqual(self.transport.retransmissions, 1)
        self.assertEqual(self.fake.runs[0x100], 1)
        self.assertEqual(self.fake.replays, self.transport.retransmissions)
        self.assertEqual(self.fake.shadow_address, 6)
        self.assertEqual(self.fake.store[5], 0x123)

    def test_stale_reply_is_skipped(self):
        def renumber(reply):
            return (0x99).to_bytes(4, "big") + reply[4:]
        self.fake.corrupt_reply = renumber
        self.assertEqual(self.card.read(reg.IDENTITY), reg.IDENTITY_VALUE)
        self.assertGreaterEqual(self.transport.stale_replies, 1)
        self.assertEqual(self.fake.runs[0x100], 1)
        self.assertEqual(self.fake.replays, self.transport.retransmissions)

    def test_malformed_reply(self):
        self.fake.corrupt_reply = lambda reply: reply[:-1]
        with self.assertRaises(ProtocolError):
            self.card.read(reg.IDENTITY)

    def test_no_card(self):
        self.fake.drop_replies = 3
        with self.assertRaises(ReplyTimeout):
            self.card.read(reg.IDENTITY)

    def test_link_status_fields(self):
        self.fake.words[reg.sl_status(3)] = 1 | 1 << 1 | 0b11 << 3 | 5 << 9 | 2 << 17
        self.fake.words[reg.sl_errors(3)] = 7 | 3 << 12
        self.fake.words[reg.TRK_STATUS] = 1 | 0xF << 2 | 33 << 14
        self.fake.words[reg.GRID_STATUS] = 1 | 1 << 1 | 1 << 2 | 4 << 22
        status = self.card.link_status()
        superlayer = status["superlayers"][3]
        self.assertEqual((superlayer["locked"], superlayer["clean"], superlayer["lanes_locked"]), (1, 1, 3))
        self.assertEqual((superlayer["unclean_count"], superlayer["lock_losses"]), (5, 2))
        self.assertEqual((superlayer["crc_errors"], superlayer["format_errors"]), (7, 3))
        self.assertEqual(status["superlayers"][0]["locked"], 0)
        self.assertEqual((status["2d"]["locked"], status["2d"]["arrival_age"]), (1, 33))
        self.assertEqual((status["timing"]["grid_numbered"], status["timing"]["grid_margin"]), (1, 4))

    def test_status_fields(self):
        self.fake.words[reg.STATUS] = 0b0100011 | 0x7FF << 16
        status = self.card.status()
        self.assertEqual((status["pll_a_locked"], status["weights_ready"], status["links_locked"]), (1, 1, 0x7FF))
        self.assertEqual(status["control"]["link_reset"], 0)

    def test_configure(self):
        self.card.configure({reg.TRK_BUFFER: 0x4020E, reg.CENTRING: 65, reg.TIMING_BUFFER: 0x1A021A})
        self.assertEqual(self.fake.words[reg.TIMING_BUFFER], 0x1A021A)
        with self.assertRaises(CardError):
            self.card.configure({reg.STATUS: 1})
        self.fake.stuck_bits[reg.CENTRING] = 1 << 6
        with self.assertRaisesRegex(CardError, "reads back 0x00000001"):
            self.card.configure({reg.CENTRING: 65})

    def test_resets(self):
        self.card.link_reset()
        self.card.datapath_reset()
        self.assertEqual(self.fake.words[reg.CONTROL], 0)
        self.card.set_resets(datapath=True)
        self.card.eth_tx_reset()
        self.assertEqual(self.fake.words[reg.CONTROL], reg.CONTROL_DATAPATH_RESET | reg.CONTROL_ETH_TX_RESET)


class WeightTest(CardCase):
    def test_load_model_file(self):
        words = self.card.load_model_file(CASE_WEIGHTS, verify=True)
        self.assertEqual(self.fake.store, words)
        # The expected CRCs, 75 load requests, the check and 75 read-back requests
        self.assertEqual(len(self.fake.runs), 2 * 75 + 2)
        self.assertEqual(self.fake.checked, fake_card.ALL_SETS)
        self.card.arm()
        self.assertEqual(self.card.weight_status(), {"armed": 0, "fired": 0, "ready": 1, "checked": 1, "refused": 0})
        self.assertEqual(self.card.check_crcs(words), weights.set_crcs(words))

    def test_verify(self):
        self.fake.stuck_shadow_bits = 1 << 17
        self.card.load_shadow([0x1FFFF, 0x20000], start=10)
        with self.assertRaisesRegex(CardError, "shadow word 11 reads 0x00000"):
            self.card.verify_shadow([0x1FFFF, 0x20000], start=10)

    def test_crc_mismatch(self):
        words = self.card.load_model_file(CASE_WEIGHTS)
        self.fake.store[672 * 4 + 10] ^= 1
        self.card.arm()
        with self.assertRaisesRegex(CardError, "set 4 card"):
            self.card.check_crcs(words)

    def test_arm_refused(self):
        words = self.card.load_model_file(CASE_WEIGHTS)
        self.card.load_shadow([words[672 * 4 + 10]], start=672 * 4 + 10)
        with self.assertRaisesRegex(CardError, "arm refused, set 0, .*, tables not checked"):
            self.card.arm()
        self.assertEqual(self.card.weight_status()["refused"], 1)
        self.card.load_sets(words, range(reg.NUM_SETS + 1))
        self.card.arm()
        self.assertEqual(self.card.weight_status()["refused"], 0)

    def test_wrong_set_refused(self):
        words = self.card.load_model_file(CASE_WEIGHTS)
        intended = list(words)
        intended[672 * 7 + 671] ^= 1
        self.card.write_expected_crcs(intended, [7])
        first, count = weights.set_span(7)
        self.card.load_shadow(words[first:first + count], start=first)
        self.assertEqual(self.fake.checked, fake_card.ALL_SETS & ~(1 << 7))
        with self.assertRaisesRegex(CardError, "arm refused, set 7 not checked"):
            self.card.arm()
        self.fake.stuck_shadow_bits = 1 << 17
        with self.assertRaisesRegex(CardError, "set 7 not checked after the load"):
            self.card.load_sets(intended, [7])
        self.fake.stuck_shadow_bits = 0
        self.card.load_sets(intended, [7])
        self.card.arm()
        self.assertEqual(self.fake.store[first + count - 1], intended[first + count - 1])

    def test_crcs_before_ready(self):
        with self.assertRaisesRegex(CardError, "not ready"):
            self.card.check_crcs([0] * 13522)

    def test_busy_and_aborted_are_waited_out(self):
        self.fake.busy_shadow_writes = 3
        self.fake.aborted_shadow_writes = 2
        words = list(range(400))
        self.card.load_shadow(words, start=1000, interval=1e-3)
        self.assertEqual(self.fake.store[1000:1400], words)
        self.assertEqual(self.fake.shadow_address, 1400)

    def test_armed_refuses_load(self):
        self.fake.hold_commit = True
        self.fake.checked = fake_card.ALL_SETS
        self.card.arm()
        self.assertEqual(self.card.weight_status()["armed"], 1)
        with self.assertRaisesRegex(CardError, "commit is armed"):
            self.card.load_shadow([1, 2, 3])
        self.card.disarm()
        self.card.load_shadow([1, 2, 3])
        self.assertEqual(self.fake.store[:3], [1, 2, 3])

    def test_busy_without_end(self):
        self.fake.fired = True
        with self.assertRaisesRegex(CardError, "still refused"):
            self.card.load_shadow([1], timeout=0.02, interval=5e-3)
        with self.assertRaises(CardError) as caught:
            self.card.disarm()
        self.assertEqual(caught.exception.status, BUSY)

    def test_shadow_end(self):
        with self.assertRaises(CardError) as caught:
            self.card.load_shadow([0, 0], start=13521)
        self.assertEqual(caught.exception.status, MISSING)


class HistogramTest(CardCase):
    def test_read(self):
        self.fake.histograms = list(range(1280))
        self.assertEqual(self.card.read_histograms(sector=3), list(range(192, 256)))
        table = self.card.read_histograms()
        self.assertEqual(len(table), 20)
        self.assertEqual(table[19][63], 1279)
        with self.assertRaises(ValueError):
            self.card.read_histograms(sector=20)

    def test_clear_and_range(self):
        self.fake.histograms = [5] * 1280
        self.fake.words[reg.HIST_CLEAR] = 1
        self.fake.clear_level = 1
        self.card.clear_histograms()
        self.assertEqual(self.fake.clears, 1)
        self.assertEqual(self.fake.words[reg.HIST_CLEAR], 0)
        self.assertEqual(self.card.read_histograms(sector=0), [0] * 64)
        self.card.set_histogram_range(-16384, 9)
        self.assertEqual(self.fake.words[reg.HIST_RANGE], 0x9C000)
        self.assertEqual(reg.decode(reg.HIST_RANGE, 0x9C000), {"z_low": -16384, "width_log2": 9})


class MdioTest(CardCase):
    def test_read_and_write(self):
        self.assertEqual(self.card.mdio_read(1, 2), 0x0022)
        self.assertEqual(self.card.mdio_read(1, 3), 0x1622)
        self.card.mdio_write(1, 0, 0x1140)
        self.assertEqual(self.fake.phy[(1, 0)], 0x1140)
        self.assertEqual(self.card.mdio_read(1, 0), 0x1140)
        with self.assertRaises(ValueError):
            self.card.mdio_read(32, 0)


class FlashTest(CardCase):
    def test_image(self):
        words = weights.read_store_hex(CASE_WEIGHTS)[:]
        words[0] = 0x2AAAA
        count = self.card.write_flash_image(words)
        image = weights.flash_image(words)
        self.assertEqual(count, len(image))
        stored = bytes(self.fake.flash[0x400000 + k] for k in range(len(image)))
        self.assertEqual(stored, image)
        self.assertEqual(self.card.flash_read(0x400000, 11), image[:11])

    def test_page_and_busy(self):
        with self.assertRaises(ValueError):
            self.card.flash_program(0x0000F0, bytes(32))
        self.fake.flash_busy_polls = 5
        with self.assertRaises(CardError) as caught:
            self.card.flash_program(0x000000, bytes(4))
        self.assertEqual(caught.exception.status, BUSY)


class ReadoutTest(CardCase):
    def setUp(self):
        super().setUp()
        self.card.enable_readout("02:00:00:00:00:10", LOOPBACK, self.transport.readout_port)

    def test_records_and_gaps(self):
        self.assertEqual(self.fake.words[reg.READOUT_CONTROL], reg.READOUT_ENABLE | self.transport.readout_port)
        body = [0] * 20 + encode_inputs([[k - 9 for k in range(18)]] * 4)
        self.fake.send_readout([0x0005 << 16 | 61] + body)
        self.fake.send_readout([0x0006 << 16 | 0x8000])
        self.fake.send_readout([0x0009 << 16 | 0x8000], sequence=5)
        records = self.card.readout_records(timeout=0.2)
        self.assertEqual([record.window for record in records], [5, 6, 9])
        self.assertEqual(records[0].inputs[2][0], -9)
        self.assertEqual([record.gap for record in records], [0, 0, 3])
        self.assertEqual(self.card.readout_gaps, [(2, 5)])

    def test_count(self):
        for window in range(3):
            self.fake.send_readout([window << 16 | 0x4000])
        self.assertEqual(len(self.card.readout_records(count=2, timeout=0.2)), 2)
        self.assertEqual(len(self.card.readout_records(timeout=0.1)), 1)


class CommandLineTest(unittest.TestCase):
    def setUp(self):
        self.fake = FakeCard()

    def tearDown(self):
        self.fake.close()

    def cli(self, *args):
        # The package under test, wherever it was imported from
        package_root = os.path.dirname(os.path.dirname(os.path.abspath(ztcard.__file__)))
        environment = dict(os.environ, PYTHONPATH=os.pathsep.join([package_root, os.path.join(ROOT, "model")]))
        command = [sys.executable, "-m", "ztcard", "--card", LOOPBACK, "--port", str(self.fake.port),
                   "--readout-port", "0", "--timeout", "0.2", "--retries", "1"] + list(args)
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=60)
        return result.returncode, result.stdout, result.stderr

    def test_read_write(self):
        self.assertEqual(self.cli("read", "0x0000", "2"), (0, "0x0000 0x5A565458\n0x0004 0x00010000\n", ""))
        self.assertEqual(self.cli("write", "0x14", "0xCAFEF00D")[0], 0)
        self.assertEqual(self.fake.words[reg.SCRATCH], 0xCAFEF00D)

    def test_refused_exits_with_reason(self):
        code, out, err = self.cli("read", "0x2000")
        self.assertEqual((code, out), (1, ""))
        self.assertEqual(err, "ztcard: read 0x2000: missing, expected done\n")
        self.fake.abort_addresses.add(reg.SCRATCH)
        code, _, err = self.cli("write", "0x0014", "1")
        self.assertEqual(code, 1)
        self.assertIn("aborted", err)
        self.assertEqual(err.count("\n"), 1)
        self.fake.fired = True
        code, _, err = self.cli("disarm")
        self.assertEqual(code, 1)
        self.assertIn("busy", err)

    def test_weights(self):
        self.assertEqual(self.cli("load-weights", CASE_WEIGHTS)[:2], (0, "loaded 13522 words\n"))
        self.assertEqual(self.cli("arm")[0], 0)
        code, out, _ = self.cli("commit-status", "--weights", CASE_WEIGHTS)
        self.assertEqual(code, 0)
        self.assertIn("weights armed=0 fired=0 ready=1", out)
        self.fake.crcs[20] ^= 1
        code, _, err = self.cli("commit-status", "--weights", CASE_WEIGHTS)
        self.assertEqual(code, 1)
        self.assertIn("tables card", err)

    def test_status_histograms_mdio(self):
        code, out, _ = self.cli("status")
        self.assertEqual(code, 0)
        self.assertIn("identity 0x5A565458", out)
        self.assertIn("superlayer 8 locked=0", out)
        self.fake.histograms = [1] * 1280
        code, out, _ = self.cli("histograms", "--sector", "2", "--clear")
        self.assertEqual((code, out), (0, "sector 2: " + " ".join(["1"] * 64) + "\n"))
        self.assertEqual(self.fake.clears, 1)
        self.assertEqual(self.cli("mdio-write", "1", "4", "0x01E1")[0], 0)
        self.assertEqual(self.cli("mdio-read", "1", "4"), (0, "0x01E1\n", ""))

    def test_readout(self):
        def send():
            deadline = time.monotonic() + 10
            while time.monotonic() < deadline:
                if self.fake.words.get(reg.READOUT_CONTROL, 0) & reg.READOUT_ENABLE:
                    self.fake.send_readout([0x0007 << 16 | 0x8000])
                    self.fake.send_readout([0x0008 << 16 | 0x8000], sequence=3)
                    return
                time.sleep(0.01)
        sender = threading.Thread(target=send)
        sender.start()
        code, out, err = self.cli("readout", "--count", "2", "--wait", "5", "--enable", "02:00:00:00:00:10")
        sender.join()
        self.assertEqual(code, 1)
        self.assertIn("0 window 0x0007 not-available", out)
        self.assertIn("gap of 2 datagrams before sequence 3", out)
        self.assertIn("sequence gaps", err)


if __name__ == "__main__":
    unittest.main()
