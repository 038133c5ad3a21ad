"""Test case files: schema, defaults and checks."""

import copy
import json

LINKS = ["sl%d" % s for s in range(9)] + ["trk", "tim"]
BACKGROUNDS = ("none", "nominal", "full")

DEFAULTS = {
    "seed": 1,
    "quadrant": 0,
    "warmup_windows": 3500,
    "windows": 100,
    "tracks_per_window": 4,
    "background": "nominal",
    "run_active_from_window": 0,
    "run_stop_window": None,
    "accept_rate_khz": 30,
    "link_phase": {"seed": 1, "max_skew_bits": 0, "drift_ppm": 0},
    "errors": [],
    "host_actions": [],
    "timing_datapath_reset": [],
    "weights": "weights.hex",
}

ERROR_FIELDS = {
    "crc": {"kind", "link", "window"},
    "link_down": {"kind", "link", "from_window", "to_window"},
    "late_2d": {"kind", "window", "cycles"},
}

ACTION_FIELDS = {
    "datapath_reset": {"window", "action", "windows"},
    "link_reset": {"window", "action", "windows"},
    "arm_commit": {"window", "action"},
    "disarm_commit": {"window", "action"},
    "shadow_write_expect_busy": {"window", "action"},
}


class CaseError(ValueError):
    pass


def _need(cond, message):
    if not cond:
        raise CaseError(message)


def _int(value, name, lo=None, hi=None):
    _need(isinstance(value, int) and not isinstance(value, bool), f"{name} must be an integer")
    _need(lo is None or value >= lo, f"{name} must be at least {lo}")
    _need(hi is None or value <= hi, f"{name} must be at most {hi}")
    return value


def load(path):
    with open(path) as f:
        try:
            raw = json.load(f)
        except json.JSONDecodeError as err:
            raise CaseError(f"{path}: {err}") from None
    return resolve(raw)


def resolve(raw):
    _need(isinstance(raw, dict), "a case is a JSON object")
    unknown = set(raw) - set(DEFAULTS)
    _need(not unknown, "unknown case fields: " + ", ".join(sorted(unknown)))
    case = copy.deepcopy(DEFAULTS)
    case.update(copy.deepcopy(raw))

    _int(case["seed"], "seed", 0)
    _int(case["quadrant"], "quadrant", 0, 3)
    _int(case["warmup_windows"], "warmup_windows", 32)
    _int(case["windows"], "windows", 1)
    tpw = case["tracks_per_window"]
    _need(tpw == "random" or (isinstance(tpw, int) and 0 <= tpw <= 4), "tracks_per_window is 0 to 4 or \"random\"")
    _need(case["background"] in BACKGROUNDS, "background is one of " + ", ".join(BACKGROUNDS))
    _int(case["run_active_from_window"], "run_active_from_window", -case["warmup_windows"])
    if case["run_stop_window"] is not None:
        _int(case["run_stop_window"], "run_stop_window", case["run_active_from_window"] + 1)
    _need(isinstance(case["accept_rate_khz"], (int, float)) and 0 <= case["accept_rate_khz"] <= 1000,
          "accept_rate_khz is 0 to 1000")
    phase = case["link_phase"]
    _need(isinstance(phase, dict) and set(phase) <= {"seed", "max_skew_bits", "drift_ppm"},
          "link_phase holds seed, max_skew_bits and drift_ppm")
    merged = dict(DEFAULTS["link_phase"])
    merged.update(phase)
    case["link_phase"] = merged
    _need(isinstance(case["weights"], str), "weights is a file name")

    last = case["windows"]
    for error in case["errors"]:
        _need(isinstance(error, dict) and error.get("kind") in ERROR_FIELDS, f"unknown error {error}")
        fields = ERROR_FIELDS[error["kind"]]
        _need(set(error) == fields, f"error {error} needs exactly {sorted(fields)}")
        if "link" in error:
            _need(error["link"] in LINKS, f"unknown link in {error}")
        if error["kind"] == "link_down":
            _int(error["from_window"], "from_window", -case["warmup_windows"], last)
            _int(error["to_window"], "to_window", error["from_window"] + 1, last)
        else:
            _int(error["window"], "window", 0, last - 1)
        if error["kind"] == "late_2d":
            _int(error["cycles"], "cycles", -23, 23)
            _need(error["cycles"] != 0, "a late 2D frame moves by at least one cycle")
    for action in case["host_actions"]:
        _need(isinstance(action, dict) and action.get("action") in ACTION_FIELDS, f"unknown host action {action}")
        fields = ACTION_FIELDS[action["action"]]
        _need(set(action) == fields, f"host action {action} needs exactly {sorted(fields)}")
        _int(action["window"], "window", 0, last - 1)
        if "windows" in action:
            _int(action["windows"], "windows", 1)
    for span in case["timing_datapath_reset"]:
        _need(isinstance(span, dict) and set(span) == {"from_window", "to_window"},
              "timing_datapath_reset spans hold from_window and to_window")
        _int(span["from_window"], "from_window", 0, last)
        _int(span["to_window"], "to_window", span["from_window"] + 1, last)
    return case
