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
    "counter_reset_windows": [],
    "accepts": None,
    "histogram": None,
    "shadow_weights": None,
    "flash": None,
    "track_windows": None,
}

# Fields added after the first cases were written. A resolved case lists them
# only when they differ from their default, so that older cases keep writing
# the same case.json.
LATER_FIELDS = ("counter_reset_windows", "accepts", "histogram", "shadow_weights", "flash", "track_windows")

HISTOGRAM_DEFAULT = {"z_low": -16384, "width_log2": 9}
FLASH_IMAGES = ("good", "bad_crc")
ACCEPT_DELAY_WINDOWS = 12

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
    "load_shadow": {"window", "action"},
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
    _later_fields(case)
    return case


def _later_fields(case):
    warmup = case["warmup_windows"]
    last = case["windows"]

    resets = case["counter_reset_windows"]
    _need(isinstance(resets, list), "counter_reset_windows is a list of windows")
    for window in resets:
        _int(window, "counter reset window", 0, last - 1)
    _need(len(set(resets)) == len(resets), "a counter reset window is listed twice")

    accepts = case["accepts"]
    if accepts is not None:
        _need(isinstance(accepts, list), "accepts is a list")
        resolved = []
        for entry in accepts:
            if isinstance(entry, dict):
                _need(set(entry) == {"window", "names"}, f"accept {entry} holds window and names")
                window, names = entry["window"], entry["names"]
            else:
                window, names = entry, entry - ACCEPT_DELAY_WINDOWS if isinstance(entry, int) else None
            _int(window, "accept window", -warmup, last - 1)
            _int(names, "accepted window", -warmup, last - 1)
            resolved.append({"window": window, "names": names})
        windows = [a["window"] for a in resolved]
        _need(windows == sorted(set(windows)), "accepts are in window order, one a window")
        case["accepts"] = resolved

    hist = case["histogram"]
    if hist is not None:
        _need(isinstance(hist, dict) and set(hist) <= set(HISTOGRAM_DEFAULT), "histogram holds z_low and width_log2")
        merged = dict(HISTOGRAM_DEFAULT)
        merged.update(hist)
        _int(merged["z_low"], "z_low", -32768, 32767)
        _int(merged["width_log2"], "width_log2", 0, 15)
        case["histogram"] = merged

    loads = [a for a in case["host_actions"] if a["action"] == "load_shadow"]
    if case["shadow_weights"] is None:
        _need(not loads, "load_shadow needs shadow_weights")
    else:
        _need(isinstance(case["shadow_weights"], str), "shadow_weights is a file name")
        _need(len(loads) == 1, "shadow_weights needs exactly one load_shadow action")
        arms = [a["window"] for a in case["host_actions"]
                if a["action"] == "arm_commit" and a["window"] > loads[0]["window"]]
        _need(arms, "load_shadow needs an arm_commit after it")
        _need(not any(a["action"] == "disarm_commit" for a in case["host_actions"]),
              "a case with shadow_weights has no disarm")

    if case["track_windows"] is not None:
        _int(case["track_windows"], "track_windows", 0, last)

    flash = case["flash"]
    if flash is not None:
        _need(flash in FLASH_IMAGES, "flash is one of " + ", ".join(FLASH_IMAGES))
        _need(case["shadow_weights"] is None, "a flash case loads no shadow weights")
        _need(not any(a["action"] in ("arm_commit", "disarm_commit", "link_reset") for a in case["host_actions"]),
              "a flash case has no commit actions and no link reset")


def histogram_config(case):
    return case["histogram"] or dict(HISTOGRAM_DEFAULT)


def resolved_fields(case):
    """The resolved case without the later fields that are at their default."""
    out = dict(case)
    for name in LATER_FIELDS:
        if out[name] == DEFAULTS[name]:
            del out[name]
    return out
