import unittest

from ztrig import case as casefile
from ztrig import classify


def spans_of(raw, failures=None):
    case = casefile.resolve(dict({"warmup_windows": 40, "windows": 2000}, **raw))
    return [(s.first, s.last, s.cls, s.slots) for s in classify.spans(case, failures or {})]


class SpanTest(unittest.TestCase):
    def test_superlayer_crc(self):
        got = spans_of({"errors": [{"kind": "crc", "link": "sl2", "window": 100}]}, {0: 102})
        self.assertIn((103, 102 + classify.UNCLEAN_LOAD - 3, "F", "tracks"), got)
        self.assertIn((102 - classify.CLEAN_SAMPLE_WINDOWS, 102 + classify.UNCLEAN_LOAD + 4, "M", "tracks"), got)

    def test_superlayer_down_reaches_back(self):
        got = spans_of({"errors": [{"kind": "link_down", "link": "sl5", "from_window": 40, "to_window": 60}]})
        self.assertIn((42, 59, "F", "tracks"), got)
        self.assertIn((40 - classify.CLEAN_SAMPLE_WINDOWS, 60 + classify.RELOCK_WINDOWS["sl"] + classify.UNCLEAN_LOAD + 4,
                       "M", "tracks"), got)

    def test_timing_crc_flags_its_window(self):
        got = spans_of({"errors": [{"kind": "crc", "link": "tim", "window": 50}]})
        self.assertIn((50, 50, "F", "tracks"), got)

    def test_moved_frame(self):
        got = spans_of({"errors": [{"kind": "late_2d", "window": 40, "cycles": -6}]})
        self.assertEqual(sorted(got), [(39, 39, "F", "tracks"), (39, 39, "M", "all"),
                                       (40, 40, "F", "tracks"), (40, 40, "M", "all")])

    def test_commit_in_run_waits_for_stop(self):
        got = spans_of({"run_stop_window": 60, "host_actions": [{"window": 30, "action": "arm_commit"}]})
        self.assertEqual(got[1], (64, 60 + classify.COPY_WINDOWS - 1, "F", "tracks"))
        self.assertFalse(any(first <= 58 for first, _, _, _ in got))

    def test_commit_disarmed_flags_nothing(self):
        got = spans_of({"host_actions": [{"window": 20, "action": "arm_commit"},
                                         {"window": 40, "action": "disarm_commit"}]})
        self.assertEqual(got, [])

    def test_commit_when_stopped_fires_at_once(self):
        got = spans_of({"run_active_from_window": 500, "host_actions": [{"window": 10, "action": "arm_commit"}]})
        self.assertIn((14, 10 + classify.COPY_WINDOWS - 1, "F", "tracks"), got)

    def test_datapath_reset(self):
        got = spans_of({"host_actions": [{"window": 50, "action": "datapath_reset", "windows": 5}]})
        self.assertIn((52, 55 + classify.UNCLEAN_LOAD + 5, "F", "tracks"), got)

    def test_link_reset_reaches_the_end(self):
        got = spans_of({"host_actions": [{"window": 50, "action": "link_reset", "windows": 2}]})
        self.assertIn((45, 372, "M", "all"), got)
        self.assertIn((53, 1999, "F", "tracks"), got)

    def test_link_reset_in_a_stopped_run(self):
        got = spans_of({"run_active_from_window": 5000,
                        "host_actions": [{"window": 50, "action": "link_reset", "windows": 2}]})
        self.assertIn((53, 52 + classify.COPY_WINDOWS - 1, "F", "tracks"), got)
        self.assertIn((52 + classify.COPY_WINDOWS, 1999, "M", "tracks"), got)


if __name__ == "__main__":
    unittest.main()
