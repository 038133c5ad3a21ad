import contextlib
import io
import os
import tempfile
import unittest

import numpy as np

from ztrig import case as casefile
from ztrig import fixed, frames, geometry, store, write

CASE = {
    "seed": 5,
    "quadrant": 2,
    "warmup_windows": 40,
    "windows": 100,
    "tracks_per_window": 4,
    "background": "nominal",
    "errors": [
        {"kind": "crc", "link": "sl4", "window": 10},
        {"kind": "crc", "link": "trk", "window": 50},
        {"kind": "crc", "link": "tim", "window": 55},
    ],
}


def receive(result, image, quadrant):
    """An independent receiver: decodes the streams, keeps a time-banked hit
    memory written at frame ends, and runs every 2D track at its frame start."""
    events = []
    for sl in range(9):
        lines = result.sl_lines[sl]
        start = int(result.phases[sl])
        while start + 60 <= len(lines):
            cycles = [frames.parse_line(l) for l in lines[start:start + 60]]
            _, _, reports, crc_ok, _ = frames.decode_sl_frame(frames.nibbles_to_words(cycles, 2))
            if crc_ok:
                for r in reports:
                    if r.kind == frames.HIT_HIT:
                        events.append((start + 60, 0, sl, r))
            start += 60
    tracks = []
    n = 0
    while result.trk_start + 24 * n + 24 <= len(result.trk_lines) and n < result.case["windows"]:
        begin = result.trk_start + 24 * n
        cycles = [frames.parse_line(l) for l in result.trk_lines[begin:begin + 24]]
        window, event, records, crc_ok, _ = frames.decode_trk_frame(frames.nibbles_to_words(cycles, 4))
        events.append((begin - 24, 1, n, (window, event, records, crc_ok)))
        n += 1
    events.sort(key=lambda e: (e[0], e[1]))

    memory = [dict() for _ in range(9)]
    answers = {}
    for _, kind, key, payload in events:
        if kind == 0:
            r = payload
            if geometry.local_address(key, quadrant, r.segment) >= 0:
                memory[key][(r.window % 16, r.segment)] = (r.window, r.drift)
            continue
        window, event, records, crc_ok = payload
        for slot, rec in enumerate(records):
            if not rec.present:
                continue
            cand = [[], [], [], []]
            for sl in range(9):
                for (bank, segment), (win, drift) in memory[sl].items():
                    if win in ((event.time >> 8) % 8192, ((event.time >> 8) + 1) % 8192):
                        cand[0].append(0)
                        cand[1].append(sl)
                        cand[2].append(segment)
                        cand[3].append((win << 8) | drift)
            batch = fixed.run_tracks(image, quadrant, [rec.phi], [rec.omega], [event.time], [event.valid], cand)
            answers[(key, slot)] = (crc_ok, window, rec, batch)
    return answers


class WriterTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.case = casefile.resolve(CASE)
        cls.image = store.random_image(2)
        cls.result = write.build(cls.case, cls.image)

    def test_lengths(self):
        r = self.result
        for lines in r.sl_lines + [r.trk_lines, r.tim_lines]:
            self.assertEqual(len(lines), r.end_cycle)
        self.assertEqual(len(r.expect), 100)
        self.assertEqual(len(r.classes), 100)

    def test_independent_receiver(self):
        answers = receive(self.result, self.image, 2)
        exact = 0
        for n, row in enumerate(self.result.classes):
            window, words, _, crc_ok = frames.decode_result_frame(self.result.expect[n])
            self.assertTrue(crc_ok)
            self.assertEqual(window, n)
            for slot, cls in enumerate(row):
                got = answers.get((n, slot))
                if cls == "-":
                    self.assertIsNone(got)
                    self.assertEqual(words[slot], frames.EMPTY_RESULT)
                    continue
                crc_ok, _, rec, batch = got
                if cls == "F":
                    self.assertEqual(words[slot].valid, 0)
                if not crc_ok:
                    self.assertEqual(cls, "F", (n, slot))
                if cls == "E":
                    exact += 1
                    self.assertEqual(words[slot].valid, 1)
                    self.assertEqual(words[slot].id, rec.id)
                    self.assertEqual(
                        (words[slot].sector, words[slot].z, words[slot].theta, words[slot].hit_mask),
                        (int(batch.sector[0]), int(batch.z[0]), int(batch.theta[0]), int(batch.hit_mask[0])),
                        (n, slot))
        self.assertGreater(exact, 100)

    def test_error_classes(self):
        self.assertEqual(self.result.classes[50], "FFFF")
        self.assertIn("F", "".join(self.result.classes[12:20]))
        self.assertTrue(all(c in "EFM" for c in "".join(self.result.classes)))

    def test_timing_stream(self):
        r = self.result
        bad = []
        for n in range(-40, 100):
            begin = r.trk_start + 24 * n
            value = frames.nibbles_to_timing([frames.parse_line(l) for l in r.tim_lines[begin:begin + 24]])
            frame, crc_ok, sync_ok = frames.decode_timing(value)
            self.assertTrue(sync_ok)
            self.assertEqual(frame.window, n & 0xFFFF)
            if not crc_ok:
                bad.append(n)
        self.assertEqual(bad, [55])

    def test_unknown_field(self):
        with self.assertRaises(casefile.CaseError):
            casefile.resolve(dict(CASE, bogus=1))

    def test_command_refuses_bad_case(self):
        with tempfile.TemporaryDirectory() as tmp:
            path = os.path.join(tmp, "bad.json")
            with open(path, "w") as f:
                f.write('{"windows": 10, "background": "heavy"}')
            stderr = io.StringIO()
            with contextlib.redirect_stderr(stderr):
                self.assertEqual(write.main([path, os.path.join(tmp, "out")]), 1)
            self.assertIn("background", stderr.getvalue())
            self.assertFalse(os.path.exists(os.path.join(tmp, "out")))

    def test_files(self):
        with tempfile.TemporaryDirectory() as tmp:
            weights = os.path.join(tmp, "w.hex")
            self.image.write_hex(weights, "test")
            write.write(self.result, tmp, weights)
            for name in ["sl0.hex", "sl8.hex", "trk.hex", "tim.hex", "expect.hex", "expect_class.txt",
                         "weights.hex", "case.json"]:
                self.assertTrue(os.path.exists(os.path.join(tmp, name)), name)
            with open(os.path.join(tmp, "expect.hex")) as f:
                first = f.readline().split()
            self.assertEqual(len(first), 6)
            self.assertTrue(all(len(w) == 16 for w in first))


if __name__ == "__main__":
    unittest.main()
