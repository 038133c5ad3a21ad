import math
import unittest
from types import SimpleNamespace

import numpy as np

from ztrig import fixed, generator, geometry, train


def one_track(phi0, omega, theta_deg, z0):
    return SimpleNamespace(count=1, omega=np.array([omega]), phi0=np.array([phi0]),
                           theta=np.radians(np.array([theta_deg])), z0=np.array([z0]))


class TrackHitTest(unittest.TestCase):
    def test_straight_track_crosses_its_azimuth(self):
        rng = np.random.default_rng(1)
        phi0 = 0.7
        tracks = one_track(phi0, 0.0, 90.0, 0.0)
        _, sl, segment, time, kind = generator.track_hits(rng, tracks, np.array([1000.0]), with_kind=True)
        for s, g, k in zip(sl, segment, kind):
            if k == 0:
                self.assertEqual(g, int(phi0 * geometry.SEGMENTS[s] / (2 * math.pi)))
        self.assertTrue(np.all(time >= 1000.0))

    def test_stereo_shift_follows_z(self):
        rng = np.random.default_rng(2)
        shifts = []
        for z in (-40.0, 40.0):
            tracks = one_track(0.7, 0.0, 90.0, z)
            _, sl, segment, _, kind = generator.track_hits(np.random.default_rng(2), tracks, np.array([0.0]), with_kind=True)
            shifts.append({int(s): int(g) for s, g, k in zip(sl, segment, kind) if k == 0})
        common = set(shifts[0]) & set(shifts[1])
        for s in common:
            expected = -80.0 * math.tan(geometry.STEREO[s]) / geometry.RADIUS[s] * geometry.SEGMENTS[s] / (2 * math.pi)
            self.assertLessEqual(abs(shifts[1][s] - shifts[0][s] - expected), 1.0, s)

    def test_curvature_turns_towards_smaller_azimuth(self):
        rng = np.random.default_rng(3)
        tracks = one_track(1.0, 0.01, 90.0, 0.0)
        _, sl, segment, _, kind = generator.track_hits(rng, tracks, np.array([0.0]), with_kind=True)
        outer = [g for s, g, k in zip(sl, segment, kind) if s == 8 and k == 0]
        self.assertEqual(len(outer), 1)
        expected = (1.0 - math.asin(0.01 * geometry.RADIUS[8] / 2)) * 384 / (2 * math.pi)
        self.assertLessEqual(abs(outer[0] - expected), 1.0)

    def test_drift_stays_inside_window(self):
        rng = np.random.default_rng(4)
        tracks = generator.make_tracks(rng, 3000, 0)
        _, sl, _, time, kind = generator.track_hits(rng, tracks, np.zeros(3000), with_kind=True)
        main = kind == 0
        ticks = time[main] / geometry.TICK_NS
        self.assertTrue(np.all(ticks <= geometry.MAX_DRIFT[sl[main]]))

    def test_record_fits(self):
        tracks = generator.make_tracks(np.random.default_rng(5), 20000, 3)
        self.assertTrue(np.all((tracks.omega_int >= -4096) & (tracks.omega_int <= 4095)))
        _, outside = fixed.select_sector(tracks.phi_int, tracks.omega_int, 3, [0] * 64)
        self.assertLess(outside.mean(), 0.01)


class SenderTest(unittest.TestCase):
    def run_sender(self, segment, time_ns, frames=40, sl=0):
        sender = generator.Sender(sl, 0, 7)
        return sender.run(np.array(segment), np.array(time_ns, dtype=float), np.arange(len(segment)), frames)

    def test_one_report_per_window(self):
        # Segment 150 is in the half of quadrant 0 (140 to 59, wrapping)
        out = self.run_sender([150, 150, 150, 3], [10.0, 400.0, 600.0, 20.0])
        self.assertEqual(list(out.fate), [0, 2, 0, 0])

    def test_outside_half(self):
        out = self.run_sender([100], [10.0])
        self.assertEqual(list(out.fate), [1])

    def test_time_order_and_frame_start(self):
        out = self.run_sender([1, 2, 3], [900.0, 30.0, 31.0])
        sent = [(seg, tick) for frame in out.contents for seg, tick, _ in frame]
        self.assertEqual([s for s, _ in sent], [2, 3, 1])
        # A hit goes into a frame that starts after its time
        for hit in range(3):
            start = 7 + 60 * out.frame[hit]
            self.assertGreaterEqual(start * geometry.CYCLE_NS, (out.tick[hit] + 1) * geometry.TICK_NS)

    def test_queue_overflow(self):
        count = 60
        segment = [(140 + k) % 160 for k in range(count)]
        out = self.run_sender(segment, [1.0 + 0.01 * k for k in range(count)])
        self.assertEqual(int((out.fate == 0).sum()), generator.QUEUE_DEPTH)
        self.assertEqual(int((out.fate == 3).sum()), count - generator.QUEUE_DEPTH)
        self.assertEqual([len(c) for c in out.contents[:3]], [13, 13, 0])


class TrainingTest(unittest.TestCase):
    def test_gradient(self):
        rng = np.random.default_rng(6)
        params = [rng.normal(0, 0.5, (30, 18)), rng.normal(0, 0.5, 30), rng.normal(0, 0.5, (2, 30)), rng.normal(0, 0.1, 2)]
        x = rng.uniform(-1, 1, (20, 18))
        target = rng.uniform(-0.9, 0.9, (20, 2))
        loss, grads = train.gradients(params, x, target)
        for which, index in ((0, (4, 7)), (1, (3,)), (2, (1, 5)), (3, (0,))):
            params[which][index] += 1e-6
            up, _ = train.gradients(params, x, target)
            params[which][index] -= 2e-6
            down, _ = train.gradients(params, x, target)
            params[which][index] += 1e-6
            self.assertAlmostEqual((up - down) / 2e-6, grads[which][index], places=4)

    def test_irprop_fits_and_clamps(self):
        rng = np.random.default_rng(7)
        x = rng.uniform(-1, 1, (400, 18))
        target = np.stack([0.8 * np.tanh(x[:, 0] - x[:, 3]), 0.5 * x[:, 5]], axis=1)
        params = [rng.uniform(-0.3, 0.3, (30, 18)), np.zeros(30), rng.uniform(-0.3, 0.3, (2, 30)), np.zeros(2)]
        history = train.irprop_minus(params, x, target, 300)
        self.assertLess(history[-1][1], 0.05 * history[0][1])
        self.assertTrue(all(np.abs(p).max() <= train.WEIGHT_LIMIT for p in params))


if __name__ == "__main__":
    unittest.main()
