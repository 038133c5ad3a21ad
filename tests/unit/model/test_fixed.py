import math
import os
import random
import unittest

import numpy as np

from ztrig import fixed, geometry, store

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
TANH_HEX = os.path.join(REPO, "rtl", "engine", "tanh16.hex")


def ref_tanh16(a):
    u = min(abs(a) >> 8, 1023)
    value = int(math.floor(65536 * math.tanh((u + 0.5) / 256) + 0.5))
    return value if a >= 0 else -value


def ref_track(image, quadrant, phi, omega, event_time, hits):
    """Scalar reading of the track arithmetic. hits[s] is a list of
    (segment, 21-bit time) that the hit memory holds for superlayer s."""
    rel = phi - quadrant * 2048
    if not 0 <= rel <= 2047:
        return None
    sector = int(image.table[(rel >> 9) * 16 + ((omega & 0x1FFF) >> 9)])
    if sector == 31:
        return None
    ws = image.sets[sector]
    x = []
    mask = 0
    for s in range(9):
        n = int(geometry.SEGMENTS[s])
        c = phi * (n // 32)
        d = (omega * int(image.crossing[s])) >> 14
        centre = (((c - d) >> 8) + int(ws.offset[s])) % n
        best = None
        for segment, h in hits[s]:
            r = ((segment - centre + 8) % n) - 8
            if not -8 <= r <= 7:
                continue
            if not (segment - geometry.first_segment(s, quadrant)) % n < n // 2:
                continue
            t = (h - event_time) % (1 << 21)
            if t > int(image.max_drift[s]):
                continue
            if best is None or (t, r) < best:
                best = (t, r)
        if best is None:
            x += [int(ws.drift_default[s]), int(ws.pos_default[s])]
        else:
            t, r = best
            mask |= 1 << s
            x += [max(-65536, min(65536, ((t * int(ws.scale[s])) >> 6) - 65536)), r * 8192]
    hidden = []
    for j in range(30):
        a = int(ws.b1[j]) << 4
        for i in range(18):
            a += (x[i] * int(ws.w1[j][i])) >> 12
        hidden.append(ref_tanh16(a))
    y = []
    for k in range(2):
        o = int(ws.b2[k]) << 4
        for j in range(30):
            o += (hidden[j] * int(ws.w2[k][j])) >> 12
        y.append(ref_tanh16(o))
    zc, zh, tc, th = (int(v) for v in ws.ranges)
    z = max(-32768, min(32767, zc + ((y[0] * zh) >> 16)))
    theta = max(0, min(65535, tc + ((y[1] * th) >> 16)))
    return sector, z, theta, mask


def random_image(seed):
    rng = np.random.default_rng(seed)
    image = store.Store()
    for ws in image.sets:
        ws.w1 = store.quantize_weight(rng.uniform(-1.5, 1.5, ws.w1.shape))
        ws.b1 = store.quantize_weight(rng.uniform(-1, 1, ws.b1.shape))
        ws.w2 = store.quantize_weight(rng.uniform(-1, 1, ws.w2.shape))
        ws.b2 = store.quantize_weight(rng.uniform(-0.3, 0.3, ws.b2.shape))
        ws.offset = rng.integers(-3, 4, 9)
        ws.drift_default = rng.integers(-65536, 65537, 9)
        ws.pos_default = rng.integers(-65536, 65537, 9)
    return image


class TanhTest(unittest.TestCase):
    def test_table(self):
        self.assertEqual(fixed.TANH.size, 1024)
        self.assertEqual(int(fixed.TANH[0]), 128)
        self.assertEqual(int(fixed.TANH.max()), 65492)
        self.assertTrue(np.all(np.diff(fixed.TANH) >= 0))

    def test_activation(self):
        for a in [0, 255, 256, -1, -256, 1 << 27, -(1 << 27), 262143, 262144, 12345678]:
            self.assertEqual(int(fixed.tanh16(a)), ref_tanh16(a), a)

    def test_rtl_table(self):
        # The engine's table is generated on its own from the same formula.
        self.assertTrue(os.path.exists(TANH_HEX), "rtl/engine/tanh16.hex is missing")
        values = []
        with open(TANH_HEX) as f:
            for line in f:
                line = line.split("//")[0].strip()
                if line:
                    values.append(int(line, 16))
        self.assertEqual(len(values), 1024)
        self.assertEqual(values, [int(v) for v in fixed.TANH])


class SectorTest(unittest.TestCase):
    def test_bins(self):
        table = store.default_sector_table()
        sector, outside = fixed.select_sector([2048 + 600, 2047, 4096, 2048], [-1, 4095, 0, 1536], 1, table)
        self.assertEqual(list(outside), [False, True, True, False])
        self.assertEqual(int(sector[0]), table[1 * 16 + 15])
        self.assertEqual(int(sector[3]), table[0 * 16 + 3])
        self.assertEqual(int(sector[1]), 31)

    def test_unused_entry(self):
        table = [5] * 64
        table[17] = 31
        sector, outside = fixed.select_sector([512 + 3], [512], 0, table)
        self.assertTrue(outside[0])


class CrossingTest(unittest.TestCase):
    def test_straight_track(self):
        # phi = 1024 is 45 degrees: segment N/8 exactly
        centres = fixed.window_centres([1024], [0], np.zeros((1, 9), dtype=np.int64), geometry.K)
        self.assertEqual(list(centres[0]), list(geometry.SEGMENTS // 8))

    def test_curvature_and_offset(self):
        offsets = np.array([[2, -1, 0, 0, 0, 0, 0, 0, 3]])
        centres = fixed.window_centres([100], [-700], offsets, geometry.K)
        for s in range(9):
            p = 100 * int(geometry.M[s]) - ((-700 * int(geometry.K[s])) >> 14)
            self.assertEqual(int(centres[0, s]), ((p >> 8) + int(offsets[0, s])) % int(geometry.SEGMENTS[s]))

    def test_wrap(self):
        centres = fixed.window_centres([0], [100], np.zeros((1, 9), dtype=np.int64), geometry.K)
        self.assertTrue(all(int(centres[0, s]) > geometry.SEGMENTS[s] // 2 for s in range(9)))


class FastestHitTest(unittest.TestCase):
    def search(self, hits, event_time=5000, centre=40, quadrant=0):
        centres = np.full((1, 9), centre, dtype=np.int64)
        cand = [[0] * len(hits), [0] * len(hits), [h[0] for h in hits], [h[1] for h in hits]]
        found, t, r, _ = fixed.fastest_hits(centres, [event_time], [True], geometry.MAX_DRIFT, quadrant, *cand)
        return bool(found[0, 0]), int(t[0, 0]), int(r[0, 0])

    def test_smallest_time(self):
        self.assertEqual(self.search([(41, 5030), (38, 5010), (45, 5020)]), (True, 10, -2))

    def test_tie_takes_smallest_position(self):
        self.assertEqual(self.search([(44, 5010), (35, 5010), (39, 5010)]), (True, 10, -5))

    def test_window_edges(self):
        self.assertEqual(self.search([(31, 5001), (48, 5002)])[0], False)
        self.assertEqual(self.search([(32, 5003), (47, 5002)]), (True, 2, 7))

    def test_time_limits(self):
        md = int(geometry.MAX_DRIFT[0])
        self.assertEqual(self.search([(40, 4999)])[0], False)
        self.assertEqual(self.search([(40, 5000 + md + 1)])[0], False)
        self.assertEqual(self.search([(40, 5000 + md)]), (True, md, 0))

    def test_time_wrap(self):
        self.assertEqual(self.search([(40, 3)], event_time=(1 << 21) - 5), (True, 8, 0))

    def test_outside_half(self):
        # Quadrant 2 holds segments 60 to 139 of superlayer 0
        self.assertEqual(self.search([(58, 5001), (61, 5004)], centre=60, quadrant=2), (True, 4, 1))


class InputTest(unittest.TestCase):
    def test_scaling(self):
        found = np.array([[True, False] + [False] * 7])
        t = np.zeros((1, 9), dtype=np.int64)
        t[0, 0] = 70
        r = np.zeros((1, 9), dtype=np.int64)
        r[0, 0] = -8
        scale = np.full((1, 9), 119837)
        x = fixed.make_inputs(found, t, r, scale, np.full((1, 9), 1234), np.full((1, 9), -4321))
        self.assertEqual(int(x[0, 0]), min(65536, ((70 * 119837) >> 6) - 65536))
        self.assertEqual(int(x[0, 1]), -65536)
        self.assertEqual((int(x[0, 2]), int(x[0, 3])), (1234, -4321))

    def test_clamp(self):
        found = np.ones((1, 9), dtype=bool)
        t = np.full((1, 9), 255)
        x = fixed.make_inputs(found, t, np.zeros((1, 9), dtype=np.int64), np.full((1, 9), 131071), 0, 0)
        self.assertTrue(np.all(x[0, 0::2] == 65536))


class TrackTest(unittest.TestCase):
    def test_against_scalar_reading(self):
        image = random_image(7)
        rng = random.Random(11)
        quadrant = 1
        phis, omegas, times, cands = [], [], [], [[], [], [], []]
        hit_lists = []
        for track in range(60):
            phi = rng.randint(2048 - 30, 4095 + 30) % 8192
            omega = rng.randint(-4096, 4095)
            event_time = rng.randint(0, (1 << 21) - 1)
            hits = []
            for s in range(9):
                n = int(geometry.SEGMENTS[s])
                centre_guess = (phi * n) // 8192
                lst = []
                for _ in range(rng.randint(0, 6)):
                    segment = (centre_guess + rng.randint(-12, 12)) % n
                    h = (event_time + rng.randint(-20, 140)) % (1 << 21)
                    lst.append((segment, h))
                    cands[0].append(track)
                    cands[1].append(s)
                    cands[2].append(segment)
                    cands[3].append(h)
                hits.append(lst)
            phis.append(phi)
            omegas.append(omega)
            times.append(event_time)
            hit_lists.append(hits)
        batch = fixed.run_tracks(image, quadrant, phis, omegas, times, [True] * 60, cands)
        checked = 0
        for track in range(60):
            ref = ref_track(image, quadrant, phis[track], omegas[track], times[track], hit_lists[track])
            if ref is None:
                self.assertTrue(batch.outside[track])
                continue
            checked += 1
            got = (int(batch.sector[track]), int(batch.z[track]), int(batch.theta[track]), int(batch.hit_mask[track]))
            self.assertEqual(got, ref, track)
        self.assertGreater(checked, 40)

    def test_missing_event_time_takes_no_hit(self):
        image = random_image(3)
        batch = fixed.run_tracks(image, 0, [100], [0], [10], [False], ([0], [0], [int(geometry.SEGMENTS[0]) * 100 // 8192], [12]))
        self.assertEqual(int(batch.hit_mask[0]), 0)

    def test_float_reference_tracks_fixed(self):
        image = random_image(5)
        ws = image.sets[0]
        rng = np.random.default_rng(1)
        x = rng.integers(-65536, 65537, (200, 18))
        tile = lambda a: np.broadcast_to(a, (200,) + a.shape)
        _, _, _, y = fixed.network(x, tile(ws.w1), tile(ws.b1), tile(ws.w2), tile(ws.b2))
        yf = fixed.float_network(x / 65536.0, tile(ws.w1 / 4096.0), tile(ws.b1 / 4096.0), tile(ws.w2 / 4096.0), tile(ws.b2 / 4096.0))
        self.assertLess(np.max(np.abs(y / 65536.0 - yf)), 0.02)


class RangeTest(unittest.TestCase):
    def test_clamps(self):
        y = np.array([[65492, 65492], [-65492, -65492], [0, 0]])
        ranges = np.array([[32000, 12800, 60000, 30000]] * 3)
        z, theta = fixed.scale_outputs(y, ranges)
        self.assertEqual(list(z), [32767, 32000 - 12792, 32000])
        self.assertEqual(int(theta[0]), 65535)
        self.assertEqual(int(theta[1]), 60000 + ((-65492 * 30000) >> 16))


class StoreTest(unittest.TestCase):
    def test_round_trip(self):
        import tempfile
        image = random_image(9)
        with tempfile.TemporaryDirectory() as tmp:
            path = os.path.join(tmp, "w.hex")
            image.write_hex(path, "test")
            back = store.Store.read_hex(path)
        self.assertTrue(np.array_equal(back.words(), image.words()))
        self.assertEqual(back.words().size, 13522)

    def test_layout(self):
        image = store.Store()
        image.sets[3].w1[2, 5] = -7
        image.sets[3].ranges[:] = [11, 12, 13, 14]
        words = image.words()
        self.assertEqual(int(words[672 * 3 + 18 * 2 + 5]), -7)
        self.assertEqual(list(words[672 * 3 + 668:672 * 4]), [11, 12, 13, 14])
        self.assertEqual(list(words[13513:]), list(geometry.K))

    def test_quantize_clamps(self):
        self.assertEqual(list(store.quantize_weight([40.0, -40.0, 0.5, -0.00012])), [131071, -131072, 2048, 0])


if __name__ == "__main__":
    unittest.main()
