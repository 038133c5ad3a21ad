import json
import os
import tempfile
import unittest

import numpy as np

from ztrig import case as casefile
from ztrig import classify, daq, fixed, frames, store, write

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "..", "cases")


def build(fields, image=None, shadow=None):
    raw = {"seed": 21, "warmup_windows": 900, "windows": 120, "tracks_per_window": 2, "background": "none"}
    raw.update(fields)
    return write.build(casefile.resolve(raw), image or store.random_image(3), shadow)


def timing_frames(result, first, last):
    out = {}
    for n in range(first, last):
        begin = result.trk_start + 24 * n
        value = frames.nibbles_to_timing([frames.parse_line(l) for l in result.tim_lines[begin:begin + 24]])
        out[n] = frames.decode_timing(value)
    return out


def trk_frame(result, n):
    begin = result.trk_start + 24 * n
    return frames.nibbles_to_words([frames.parse_line(l) for l in result.trk_lines[begin:begin + 24]], 4)


def header_number(result, n):
    return frames.decode_result_frame(result.expect[n])[0]


class CounterResetTest(unittest.TestCase):
    def test_numbers_restart(self):
        r = build({"counter_reset_windows": [50]})
        timing = timing_frames(r, 45, 60)
        self.assertEqual([n for n, (f, ok, _) in timing.items() if f.counter_reset], [50])
        self.assertEqual(timing[50][0].window, 50)
        self.assertEqual(timing[51][0].window, 0)
        self.assertEqual(frames.decode_trk_frame(trk_frame(r, 53))[0], 2)
        self.assertEqual([header_number(r, n) for n in (49, 50, 51, 52)], [49, 50, 0, 1])
        self.assertEqual(r.classes, build({}).classes)

    def test_number_reused_after_reset(self):
        # Window 9 before the reset at 50 and window 60 after it both carry
        # number 9, so a late accept of the old one gets the new one's record
        r = build({"counter_reset_windows": [50], "accepts": [{"window": 66, "names": 9}]})
        record = r.readout[0]
        self.assertEqual(record.outcomes, [daq.FULL])
        words = record.headers[0][3]
        self.assertEqual([(words[2 * w] << 32) | words[2 * w + 1] for w in range(6)], trk_frame(r, 60))

    def test_failed_frame_after_reset(self):
        r = build({"counter_reset_windows": [50], "errors": [{"kind": "crc", "link": "trk", "window": 51}]})
        self.assertEqual([header_number(r, n) for n in (50, 51, 52)], [50, 51, 1])

    def test_lost_command(self):
        case = casefile.resolve({"seed": 21, "warmup_windows": 900, "windows": 450, "background": "none",
                                 "counter_reset_windows": [50],
                                 "errors": [{"kind": "link_down", "link": "tim", "from_window": 40,
                                             "to_window": 60}]})
        r = write.build(case, store.random_image(3))
        self.assertEqual(header_number(r, 51), 0)
        self.assertIn(50, write._lost_commands(case))
        self.assertEqual(set(r.classes[45]), {"F"})
        self.assertTrue(any("timing link down" == s.reason for s in r.spans))

    def test_refused_in_2d_relock(self):
        with self.assertRaises(casefile.CaseError):
            build({"counter_reset_windows": [50],
                   "errors": [{"kind": "link_down", "link": "trk", "from_window": 10, "to_window": 20}]})


class ReadoutTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        accepts = list(range(20, 28))
        # Ages 4 and 5 at phase 19, counted as in the DAQ chapter from the grid
        # window that presented the named frame, then 47, 61, 62 and 65
        accepts += [{"window": 60, "names": 57}, {"window": 63, "names": 59}, {"window": 66, "names": 20}]
        accepts += [{"window": 100, "names": 40}, {"window": 103, "names": 42}, {"window": 106, "names": 42}]
        cls.idle = build({"accepts": accepts, "windows": 140})
        cls.burst = build({"accepts": list(range(60, 110)), "windows": 140})

    def test_burst_of_eight(self):
        first = self.idle.readout[:8]
        self.assertTrue(all(r.outcomes == [daq.FULL] for r in first))
        self.assertTrue(all(h[2] == 0xFFFFFFFF for r in first for h in r.headers))

    def test_ages(self):
        outcomes = [r.outcomes for r in self.idle.readout[8:]]
        self.assertEqual(outcomes, [[daq.NOT_AVAILABLE], [daq.FULL], [daq.FULL],
                                    [daq.FULL], [daq.NOT_AVAILABLE], [daq.NOT_AVAILABLE]])

    def test_body(self):
        r = self.idle
        for record in r.readout[:8]:
            _, word, mask, words, masks = record.headers[0]
            n = record.accept["window"]
            self.assertEqual(word >> 16, n & 0xFFFF)
            sent = trk_frame(r, n)
            for w in range(6):
                self.assertEqual((words[2 * w] << 32) | words[2 * w + 1], sent[w])
            results = frames.decode_result_frame(r.expect[n])[1]
            for k in range(4):
                got = (words[12 + 2 * k] << 32) | words[13 + 2 * k]
                if r.classes[n][k] in "E-":
                    self.assertEqual(got, frames.encode_result(results[k]))
            for k in range(4):
                if r.classes[n][k] != "E":
                    continue
                j = int(np.nonzero((r.track_window == n) & (r.track_slot == k))[0][0])
                for s in range(9):
                    e = 9 * k + s
                    low = words[20 + e + e // 8]
                    top = words[20 + 8 * (e // 8 + 1) + e // 8] if e < 32 else words[60]
                    m = e % 8
                    x0 = ((top >> (4 * m)) & 3) << 16 | (low & 0xFFFF)
                    x1 = ((top >> (4 * m + 2)) & 3) << 16 | (low >> 16)
                    self.assertEqual(x0, int(r.batch.x[j][2 * s]) & 0x3FFFF)
                    self.assertEqual(x1, int(r.batch.x[j][2 * s + 1]) & 0x3FFFF)

    def test_long_burst(self):
        outcomes = [r.outcomes for r in self.burst.readout]
        self.assertTrue(all(o == [daq.FULL] for o in outcomes[:8]))
        self.assertIn([daq.LOST], outcomes)
        self.assertTrue(any(daq.OVERFLOW in o for o in outcomes))
        # One accept a window against 70 builder cycles a record: accept i
        # finds i - (floor((24i - 5) / 70) + 1) entries queued, eight at i = 13
        lost_at = outcomes.index([daq.LOST])
        self.assertEqual(lost_at, 13)
        flagged = [r for r in self.burst.readout[:lost_at + 8] if r.lost_flag is True]
        self.assertTrue(flagged)
        overflow = [h for r in self.burst.readout for h in r.headers if h[0] == daq.OVERFLOW][0]
        self.assertEqual(overflow[1] & 0xFFFF & ~daq.HEADER_LOST, daq.HEADER_OVERFLOW)

    def test_file_layout(self):
        lines = daq.format_records(self.idle.readout)
        self.assertTrue(lines[0].startswith("accept 0 20 8 0008 "))
        self.assertEqual(lines[1].split()[:2], ["header", "full"])
        self.assertEqual(sum(l.startswith("body") for l in lines[:64]), 61)


class LostFlagTest(unittest.TestCase):
    def test_flag_follows_the_loss(self):
        # One accept a window for 60 windows, the first 30 of available
        # windows, so the queue fills while records leave one at a time
        accepts = [{"window": w, "names": w - 9} for w in range(40, 70)]
        accepts += [{"window": w, "names": w - 1} for w in range(70, 100)]
        readout = build({"accepts": accepts, "windows": 140}).readout
        outcomes = [r.outcomes for r in readout]
        first_lost = outcomes.index([daq.LOST])
        self.assertTrue(all(r.lost_flag is False for r in readout[:first_lost]))

        after_loss = False
        flagged = 0
        for record in readout:
            if record.unsure:
                break
            if record.outcomes == [daq.LOST]:
                after_loss = True
                continue
            self.assertEqual(record.lost_flag, after_loss, "accept of window %d" % record.accept["window"])
            for _, word, mask, _, _ in record.headers:
                self.assertEqual(bool(word & daq.HEADER_LOST), after_loss)
                self.assertTrue(mask & daq.HEADER_LOST)
            flagged += after_loss
            after_loss = False
        self.assertGreaterEqual(flagged, 3)


class HistogramTest(unittest.TestCase):
    def test_counts(self):
        r = build({"histogram": {"z_low": -12800, "width_log2": 8}, "tracks_per_window": 4})
        low, high = r.hist
        expected = [0] * 1280
        for n in range(120):
            for k, word in enumerate(frames.decode_result_frame(r.expect[n])[1]):
                if r.classes[n][k] == "E":
                    q = min(max((word.z + 12800) >> 8, 0), 63)
                    expected[64 * word.sector + q] += 1
        self.assertEqual(low, expected)
        self.assertEqual(sum(high) - sum(low), sum(row.count("M") for row in r.classes))
        self.assertEqual(daq.histogram_bin(-40000, -16384, 9), 0)
        self.assertEqual(daq.histogram_bin(40000, -16384, 9), 63)


class ShadowTest(unittest.TestCase):
    def test_switch(self):
        image = store.random_image(3)
        shadow = store.perturbed_image(image, 4)
        fields = {"windows": 700, "run_stop_window": 60, "shadow_weights": "x.hex",
                  "host_actions": [{"window": 5, "action": "load_shadow"}, {"window": 30, "action": "arm_commit"}]}
        r = build(fields, image, shadow)
        old = build(dict(fields, shadow_weights=None, host_actions=[{"window": 30, "action": "arm_commit"}]), image)
        self.assertEqual(r.switch_window, 60 + classify.COMMIT_LAG_WINDOWS)
        self.assertEqual(r.expect[:63], old.expect[:63])
        late = [n for n in range(640, 700) if "E" in r.classes[n]]
        self.assertTrue(late)
        self.assertTrue(all(r.expect[n] != old.expect[n] for n in late))

    def test_corrupt_file(self):
        with open(os.path.join(CASES, "weights_shadow_corrupt.json")) as f:
            info = json.load(f)
        words = store.Store.read_hex(os.path.join(CASES, "weights_shadow_corrupt.hex")).words()
        published = store.set_crcs(words)
        recorded = [int(c, 16) for c in info["set_crc"]]
        self.assertEqual([n for n in range(21) if published[n] != recorded[n]], [info["corrupt_word"] // 672])


class FlashTest(unittest.TestCase):
    def test_image(self):
        words = [0] * store.STORE_WORDS
        image = store.flash_image(words)
        self.assertEqual(len(image), 40578)
        self.assertEqual(image[:8].hex(), "5a564657000034d2")
        self.assertEqual(image[-4:].hex(), "7978c4a9")
        self.assertEqual(store.flash_image([0x3FFFF] * store.STORE_WORDS)[-4:].hex(), "8d9bbc10")
        self.assertEqual(store.flash_image([0x2ABCD] + words[1:])[8:11].hex(), "02abcd")
        bad = store.flash_image(words, bad_crc=True)
        self.assertEqual([i for i in range(len(image)) if image[i] != bad[i]], [40577])

    def test_refused_image_flags_every_track(self):
        r = build({"flash": "bad_crc", "windows": 20, "tracks_per_window": 4})
        self.assertEqual(set("".join(r.classes)), {"F"})
        with tempfile.TemporaryDirectory() as tmp:
            weights = os.path.join(tmp, "w.hex")
            store.random_image(3).write_hex(weights, "test")
            write.write(r, tmp, weights)
            with open(os.path.join(tmp, "flash.hex")) as f:
                self.assertEqual(sum(1 for _ in f), 40578)
            with open(os.path.join(tmp, "case.json")) as f:
                self.assertEqual(json.load(f)["flash_result"], 4)


if __name__ == "__main__":
    unittest.main()
