import unittest
from types import SimpleNamespace

import numpy as np

from ztrig import evaluate, fixed, geometry, store


class PickedSourceTest(unittest.TestCase):
    def setUp(self):
        self.image = store.random_image(3)
        self.phi = np.array([300, 700])
        self.omega = np.array([200, -900])
        self.event_time = np.array([5000, 5100])
        empty = (np.zeros(0, dtype=np.int64),) * 4
        batch = fixed.run_tracks(self.image, 0, self.phi, self.omega, self.event_time, [True, True], empty)
        self.centres = batch.centres

    def run_case(self, hits):
        """hits: (track, superlayer, relative position, drift ticks, source)."""
        track, sl, r, t, source = (np.array(v, dtype=np.int64) for v in zip(*hits))
        segment = (self.centres[track, sl] + r) % geometry.SEGMENTS[sl]
        time = (self.event_time[track] + t) & fixed.TIME_MASK
        batch = fixed.run_tracks(self.image, 0, self.phi, self.omega, self.event_time, [True, True],
                                 (track, sl, segment, time))
        result = SimpleNamespace(batch=batch, event_time=self.event_time, candidates=(track, sl, segment, time),
                                 candidate_source=source)
        return evaluate.picked_sources(result)

    def test_fastest_hit_owner(self):
        owner = self.run_case([
            (0, 2, 1, 30, 0), (0, 2, -3, 12, 1),
            (0, 3, 0, 20, 0),
            (0, 4, 2, 40, 0), (0, 4, 5, 9, -1),
            (1, 2, -1, 25, 1), (1, 2, 4, 25, 0),
            (1, 6, 3, 50, 0), (1, 6, -2, 50, -1),
        ])
        self.assertEqual(owner[0, 2], 1)
        self.assertEqual(owner[0, 3], 0)
        self.assertEqual(owner[0, 4], -1)
        self.assertEqual(owner[0, 5], -2)
        self.assertEqual(owner[1, 2], 1)
        self.assertEqual(owner[1, 6], -1)

    def test_same_segment_other_time(self):
        owner = self.run_case([(0, 1, 2, 35, 0), (0, 1, 2, 60, 1)])
        self.assertEqual(owner[0, 1], 0)


class SectorTableTest(unittest.TestCase):
    def test_every_set_used(self):
        table = store.default_sector_table()
        self.assertEqual(sorted(set(table)), list(range(store.NUM_SETS)))
        for phi_bin in (1, 2):
            self.assertEqual(table[phi_bin * 16:phi_bin * 16 + 16], list(range(16)))
