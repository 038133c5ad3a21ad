"""Expected classes of the result slots: E exact, F flagged, M may be flagged, - empty."""

from . import geometry as geo

# Figures the rules below take from the specification chapters
HIT_TO_TRACK_WINDOWS = 16
UNCLEAN_LOAD = 48
RELOCK_WINDOWS = {"sl": 800, "trk": 320, "tim": 320}
IN_FLIGHT_WINDOWS = 5
# link_clean is sampled up to 104 cycles after the 2D frame starts on the pins,
# so a superlayer failure reaches tracks of up to this many earlier windows
CLEAN_SAMPLE_WINDOWS = 4
REGISTER_WINDOWS = 2
HIT_CLEAR_WINDOWS = 17
COPY_WINDOWS = (120 + 13522) // geo.WINDOW_CYCLES
COMMIT_LAG_WINDOWS = 4


class Span:
    def __init__(self, first, last, cls, slots, reason, flag=None):
        self.first = first
        self.last = last
        self.cls = cls
        self.slots = slots  # "tracks" or "all"
        self.reason = reason
        self.flag = flag

    def covers(self, window):
        return self.first <= window <= self.last

    def as_dict(self):
        return {"from_window": self.first, "to_window": self.last, "class": self.cls,
                "slots": self.slots, "reason": self.reason}


def run_active(case, window):
    if window < case["run_active_from_window"]:
        return False
    stop = case["run_stop_window"]
    return stop is None or window < stop


def _reset_between(case, first, last):
    for action in case["host_actions"]:
        if action["action"] in ("datapath_reset", "link_reset"):
            if action["window"] <= last and action["window"] + action["windows"] >= first:
                return True
    return any(s["from_window"] <= last and s["to_window"] >= first for s in case["timing_datapath_reset"])


def spans(case, sl_failures):
    """sl_failures maps an error index to the window in which the failed
    superlayer frame ends on the pins."""
    out = []
    end = case["windows"] - 1

    def add(first, last, cls, slots, reason, flag=None):
        first = max(first, 0)
        last = min(last, end)
        if first <= last:
            out.append(Span(first, last, cls, slots, reason, flag))

    for index, error in enumerate(case["errors"]):
        kind = error["kind"]
        link = error.get("link", "")
        if kind == "crc" and link.startswith("sl"):
            we = sl_failures[index]
            add(we + 1, we + UNCLEAN_LOAD - 3, "F", "tracks", f"{link} CRC error", "unclean")
            add(we - CLEAN_SAMPLE_WINDOWS, we + UNCLEAN_LOAD + 4, "M", "tracks", f"{link} CRC error")
        elif kind == "crc" and link == "trk":
            w = error["window"]
            add(w, w, "F", "tracks", "2D CRC error", "crc")
            add(w, w, "M", "all", "2D CRC error")
        elif kind == "crc" and link == "tim":
            w = error["window"]
            add(w, w, "F", "tracks", "timing CRC error", "timing")
            add(w - 1, w + 1, "M", "tracks", "timing CRC error")
        elif kind == "link_down":
            a, b = error["from_window"], error["to_window"]
            relock = RELOCK_WINDOWS["sl" if link.startswith("sl") else link]
            if link.startswith("sl"):
                add(a + 2, b - 1, "F", "tracks", f"{link} down", "unclean")
                add(a - CLEAN_SAMPLE_WINDOWS, b + relock + UNCLEAN_LOAD + 4, "M", "tracks", f"{link} down")
            elif link == "trk":
                add(a + 1, b - 1, "F", "all", "2D link down", "crc")
                add(a - 1, b + relock, "M", "all", "2D link down")
            else:
                add(a + 2, b - 1, "F", "tracks", "timing link down", "timing")
                add(a - 1, b + relock, "M", "tracks", "timing link down")
        elif kind == "late_2d":
            w, c = error["window"], error["cycles"]
            neighbour = w + 1 if c > 0 else w - 1
            # Both frame slots hold a broken frame, and two bad headers do not lose lock.
            for window in (w, neighbour):
                add(window, window, "F", "tracks", "2D frame moved", "crc")
                add(window, window, "M", "all", "2D frame moved")

    for action in case["host_actions"]:
        w = action["window"]
        kind = action["action"]
        if kind == "datapath_reset":
            k = action["windows"]
            add(w + REGISTER_WINDOWS, w + k + UNCLEAN_LOAD + 5, "F", "tracks", "datapath reset", "reset")
            add(w - IN_FLIGHT_WINDOWS, w + k + REGISTER_WINDOWS + IN_FLIGHT_WINDOWS, "M", "all", "datapath reset")
            add(w, w + k + REGISTER_WINDOWS + HIT_CLEAR_WINDOWS + UNCLEAN_LOAD + 5, "M", "tracks", "datapath reset")
        elif kind == "link_reset":
            k = action["windows"]
            relocked = w + k + RELOCK_WINDOWS["trk"]
            add(w - IN_FLIGHT_WINDOWS, relocked, "M", "all", "link reset")
            # The store survives and the host arms again, but the run state is
            # unknown until the timing link relocks, so the copy can start no
            # earlier than the first stopped window after the reset.
            fire = next((n for n in range(w + k, end + 1) if not run_active(case, n)), None)
            if fire is None:
                add(w + REGISTER_WINDOWS + 1, end, "F", "tracks", "weights cleared by link reset", "weights")
            else:
                add(w + REGISTER_WINDOWS + 1, fire + COPY_WINDOWS - 1, "F", "tracks",
                    "weights cleared by link reset", "weights")
                add(fire + COPY_WINDOWS, end, "M", "tracks", "weights reloaded after link reset")
        elif kind == "arm_commit":
            later = [a["window"] for a in case["host_actions"] if a["action"] == "disarm_commit" and a["window"] >= w]
            disarm_at = min(later) if later else None
            stop = case["run_stop_window"]
            if not run_active(case, w):
                fire = w
            elif stop is not None and stop > w:
                fire = stop
            else:
                continue
            if disarm_at is not None and disarm_at <= fire + REGISTER_WINDOWS:
                if disarm_at >= fire - REGISTER_WINDOWS:
                    add(fire - 1, end, "M", "tracks", "disarm meets the commit")
                continue
            if _reset_between(case, w, fire + COPY_WINDOWS):
                add(w - 1, end, "M", "tracks", "reset near a commit")
                continue
            add(fire - 1, fire + COMMIT_LAG_WINDOWS - 1, "M", "tracks", "commit fires")
            add(fire + COMMIT_LAG_WINDOWS, fire + COPY_WINDOWS - 1, "F", "tracks", "weight copy", "weights")
            add(fire + COPY_WINDOWS, fire + COPY_WINDOWS + COMMIT_LAG_WINDOWS + 2, "M", "tracks", "weight copy ends")

    if case.get("flash") == "bad_crc":
        add(0, end, "F", "tracks", "fallback image refused", "weights")

    for span in case["timing_datapath_reset"]:
        a, b = span["from_window"], span["to_window"]
        add(a + 1, b + UNCLEAN_LOAD + 5, "F", "tracks", "timing datapath reset", "reset")
        add(a - IN_FLIGHT_WINDOWS, b + IN_FLIGHT_WINDOWS, "M", "all", "timing datapath reset")
        add(a, b + HIT_CLEAR_WINDOWS + UNCLEAN_LOAD + 7, "M", "tracks", "timing datapath reset")
    return out


def hit_losses(case, trk_start, failed_frames):
    """Hits that the hit memory may lack: tuples of (superlayer or None for
    all, first arrival cycle, last arrival cycle, first track window it
    affects). failed_frames lists (superlayer, first cycle, last cycle) of
    superlayer frames that fail their CRC."""
    losses = []

    def pin(window):
        return trk_start + geo.WINDOW_CYCLES * window

    for error in case["errors"]:
        if error["kind"] == "link_down" and error["link"].startswith("sl"):
            sl = int(error["link"][2:])
            losses.append((sl, pin(error["from_window"]) - 60,
                           pin(error["to_window"] + RELOCK_WINDOWS["sl"]) + 60, 0))
    for sl, start, stop in failed_frames:
        losses.append((sl, start, stop, 0))
    for action in case["host_actions"]:
        w = action["window"]
        if action["action"] == "datapath_reset":
            stop = w + action["windows"] + REGISTER_WINDOWS + HIT_CLEAR_WINDOWS
            losses.append((None, 0, pin(stop), w))
        elif action["action"] == "link_reset":
            stop = w + action["windows"] + RELOCK_WINDOWS["sl"]
            losses.append((None, 0, pin(stop), w))
    for span in case["timing_datapath_reset"]:
        losses.append((None, 0, pin(span["to_window"] + HIT_CLEAR_WINDOWS), span["from_window"]))
    return losses
