"""Stimulus streams and expected result frames of a test case."""

import json
import math
import os
import sys
from types import SimpleNamespace

import numpy as np

from . import case as casefile
from . import classify, daq, fixed, frames, generator
from . import geometry as geo
from . import store as storefile
from .store import Store

TAIL_WINDOWS = 8
ACCEPT_DELAY_WINDOWS = casefile.ACCEPT_DELAY_WINDOWS
# The 2D header is presented at phase 0 this many cycles after its frame
# starts on the pins (result chapter).
PINS_TO_GRID = 13
# Windows at the start of a case in which the links are still locking
STARTUP_WINDOWS = 800
TRK_PHASE = 0
TIM_OFFSET = 0
ARRIVAL_MARGIN = 2 * geo.WINDOW_CYCLES

FLAG_OF_REASON = {
    "unclean": frames.FLAG_UNCLEAN, "crc": frames.FLAG_CRC, "late": frames.FLAG_LATE,
    "weights": frames.FLAG_WEIGHTS, "reset": frames.FLAG_RESET, "timing": frames.FLAG_TIMING,
}


def _sl_lines(words):
    out = []
    for word in words:
        d = "%08x" % word
        out += [d[0] + d[4], d[1] + d[5], d[2] + d[6], d[3] + d[7]]
    return out


def _trk_lines(words):
    out = []
    for word in words:
        d = "%016x" % word
        out += [d[i] + d[4 + i] + d[8 + i] + d[12 + i] for i in range(4)]
    return out


def _garbage(rng, cycles, digits):
    values = rng.integers(0, 16, (cycles, digits))
    return ["".join("%x" % v for v in row) for row in values]


def window_numbers(case):
    """The experiment's event-window number of every window from the first
    warm-up window on. A timing frame with the counter-reset command makes
    the next window 0."""
    resets = set(case["counter_reset_windows"])
    numbers = []
    value = -case["warmup_windows"] & 0xFFFF
    for n in range(-case["warmup_windows"], case["windows"] + TAIL_WINDOWS):
        numbers.append(value)
        value = 0 if n in resets else (value + 1) & 0xFFFF
    return numbers


def _check_counter_resets(case):
    """A counter reset must not fall where the card numbers failed 2D frames
    for an unknown time, because the expected headers would then be unknown."""
    relock = classify.RELOCK_WINDOWS["trk"]
    spans = [(e["from_window"] - 1, e["to_window"] + relock) for e in case["errors"]
             if e["kind"] == "link_down" and e["link"] == "trk"]
    spans += [(a["window"] - 1, a["window"] + a["windows"] + relock) for a in case["host_actions"]
              if a["action"] == "link_reset"]
    for window in case["counter_reset_windows"]:
        for first, last in spans:
            if first <= window <= last:
                raise casefile.CaseError(f"counter reset at window {window} falls in a 2D relock")


def _slot_numbers(case, numbers, failed):
    """Window number that the track slots give each window: the header's when
    the 2D frame passes, the previous plus one when it fails."""
    out = []
    previous = (numbers[0] - 1) & 0xFFFF
    for index, number in enumerate(numbers):
        n = index - case["warmup_windows"]
        previous = (previous + 1) & 0xFFFF if n in failed else number
        out.append(previous)
    return out


def build(case, store, shadow=None):
    seeds = np.random.SeedSequence(case["seed"]).spawn(8)
    rng_tracks, rng_hits, rng_background, rng_phase, rng_timing, rng_garbage, rng_count, rng_event = (
        np.random.default_rng(s) for s in seeds)
    quadrant = case["quadrant"]
    warmup = case["warmup_windows"]
    windows = case["windows"]
    delay = classify.HIT_TO_TRACK_WINDOWS
    if warmup <= delay:
        raise casefile.CaseError(f"warmup_windows must exceed the hit-to-track delay of {delay} windows")

    trk_start = TRK_PHASE + geo.WINDOW_CYCLES * warmup
    total_windows = warmup + windows + TAIL_WINDOWS
    end_cycle = TRK_PHASE + geo.WINDOW_CYCLES * total_windows
    if end_cycle * geo.CYCLE_NS / geo.TICK_NS >= (1 << 21) - 512:
        raise casefile.CaseError("case longer than the 21-bit hit time")

    def pin(window):
        return trk_start + geo.WINDOW_CYCLES * window

    _check_counter_resets(case)
    numbers = window_numbers(case)

    def number(window):
        return numbers[window + warmup] if window >= -warmup else window & 0xFFFF

    # Tracks
    if case["tracks_per_window"] == "random":
        counts = rng_count.integers(0, 5, windows)
    else:
        counts = np.full(windows, case["tracks_per_window"])
    if case["track_windows"] is not None:
        counts[case["track_windows"]:] = 0
    track_window = np.repeat(np.arange(windows), counts)
    track_slot = np.concatenate([np.arange(c) for c in counts]) if counts.sum() else np.zeros(0, dtype=np.int64)
    tracks = generator.make_tracks(rng_tracks, int(counts.sum()), quadrant)
    track_id = (track_window * 4 + track_slot) % 16

    event_start_ns = np.array([(pin(n) - delay * geo.WINDOW_CYCLES) * geo.CYCLE_NS for n in range(windows)])
    t0, event_tick = generator.event_times(rng_event, event_start_ns)
    track_t0 = t0[track_window]
    track_T = event_tick[track_window]

    # Hits on every link
    hit_track, hit_sl, hit_segment, hit_time = generator.track_hits(rng_hits, tracks, track_t0)
    rate = generator.BACKGROUND_RATE[case["background"]]
    bg_sl, bg_segment, bg_time = generator.background_hits(rng_background, rate, quadrant, 0.0,
                                                           end_cycle * geo.CYCLE_NS)
    phases = rng_phase.integers(0, generator.SL_FRAME_CYCLES, geo.NUM_SL)
    sl_frames = math.ceil(end_cycle / generator.SL_FRAME_CYCLES) + 1

    links = []
    stats = {"track_hits": 0, "background_hits": 0, "sent": 0, "outside_half": 0,
             "second_in_window": 0, "overflow": 0, "queued_at_end": 0}
    for sl in range(geo.NUM_SL):
        own = hit_sl == sl
        other = bg_sl == sl
        segment = np.concatenate([hit_segment[own], bg_segment[other]])
        time_ns = np.concatenate([hit_time[own], bg_time[other]])
        source = np.concatenate([hit_track[own], np.full(other.sum(), -1)])
        sender = generator.Sender(sl, quadrant, int(phases[sl]))
        result = sender.run(segment, time_ns, source, sl_frames)
        result.source = source
        result.segment = segment
        links.append(result)
        stats["track_hits"] += int(own.sum())
        stats["background_hits"] += int(other.sum())
        for fate, name in enumerate(["sent", "outside_half", "second_in_window", "overflow", "queued_at_end"]):
            stats[name] += int((result.fate == fate).sum())
    track_hits_lost = sum(int(((l.fate == 3) & (l.source >= 0)).sum()) for l in links)
    stats["track_hits_overflow"] = track_hits_lost
    longest = 0.0
    for sl, link in enumerate(links):
        sent = link.fate == 0
        if sent.any():
            frame_end = int(phases[sl]) + generator.SL_FRAME_CYCLES * (link.frame[sent] + 1)
            longest = max(longest, float((frame_end - link.tick[sent] * geo.TICK_NS / geo.CYCLE_NS).max()))
    stats["longest_hit_to_frame_end_cycles"] = round(longest, 1)

    # Superlayer streams
    sl_lines = []
    failed_frames = []
    sl_failure_window = {}
    corrupt = {}
    for index, error in enumerate(case["errors"]):
        if error["kind"] == "crc" and error["link"].startswith("sl"):
            sl = int(error["link"][2:])
            k = math.ceil((pin(error["window"]) - phases[sl]) / generator.SL_FRAME_CYCLES)
            corrupt.setdefault(sl, set()).add(k)
            frame_end = int(phases[sl]) + generator.SL_FRAME_CYCLES * (k + 1)
            failed_frames.append((sl, frame_end, frame_end))
            sl_failure_window[index] = (frame_end - trk_start) // geo.WINDOW_CYCLES
    for sl in range(geo.NUM_SL):
        lines = _sl_lines(frames.encode_sl_frame(sl, 15, []))[-int(phases[sl]):] if phases[sl] else []
        for k in range(sl_frames):
            reports = [frames.HitReport(frames.HIT_HIT, seg, (tick >> 8) & 0x1FFF, tick & 0xFF)
                       for seg, tick, _ in links[sl].contents[k]]
            words = frames.encode_sl_frame(sl, k, reports)
            if k in corrupt.get(sl, ()):
                words[14] ^= 1
            lines += _sl_lines(words)
            if len(lines) >= end_cycle:
                break
        sl_lines.append(lines[:end_cycle])

    # 2D and timing streams
    trk_lines = []
    tim_lines = []
    trk_words = {}
    counter_resets = set(case["counter_reset_windows"])
    explicit = {a["window"]: a["names"] for a in case["accepts"]} if case["accepts"] is not None else None
    sent_accepts = []
    first_track = np.searchsorted(track_window, np.arange(windows))
    accept_p = case["accept_rate_khz"] * 1e3 * 200e-9
    dp_spans = case["timing_datapath_reset"]
    tim_crc = {e["window"] for e in case["errors"] if e["kind"] == "crc" and e["link"] == "tim"}
    trk_crc = {e["window"] for e in case["errors"] if e["kind"] == "crc" and e["link"] == "trk"}
    for n in range(-warmup, windows + TAIL_WINDOWS):
        records = [frames.TrackRecord(0, 0, 0, 0)] * 4
        event = frames.EventTime(0, 0)
        if 0 <= n < windows and counts[n]:
            event = frames.EventTime(1, int(event_tick[n]) & fixed.TIME_MASK)
            for j in range(first_track[n], first_track[n] + counts[n]):
                records[track_slot[j]] = frames.TrackRecord(1, int(tracks.omega_int[j]), int(tracks.phi_int[j]),
                                                            int(track_id[j]))
        words = frames.encode_trk_frame(number(n), event, records)
        if n in trk_crc:
            words[5] ^= 1
        trk_words[n] = words
        trk_lines += _trk_lines(words)

        active = classify.run_active(case, n)
        if explicit is None:
            accept = int(active and rng_timing.uniform() < accept_p)
            named = n - ACCEPT_DELAY_WINDOWS
        else:
            accept = int(n in explicit)
            named = explicit.get(n, n - ACCEPT_DELAY_WINDOWS)
        if accept:
            sent_accepts.append((n, named))
        timing = frames.TimingFrame(
            accept=accept,
            counter_reset=int(n in counter_resets),
            run_start=int(n == case["run_active_from_window"] and n > -warmup),
            run_stop=int(n == case["run_stop_window"]),
            datapath_reset=int(any(s["from_window"] <= n < s["to_window"] for s in dp_spans)),
            run_active=int(active),
            window=number(n),
            accept_window=number(named),
        )
        if n in tim_crc and (timing.run_start or timing.run_stop):
            raise casefile.CaseError(f"timing CRC error at window {n} would drop a run command")
        value = frames.encode_timing(timing)
        if n in tim_crc:
            value ^= 1
        tim_lines += ["%x" % ((value >> (92 - 4 * i)) & 0xF) for i in range(24)]
    tim_lines = ["0"] * TIM_OFFSET + tim_lines
    trk_lines = ["0000"] * TRK_PHASE + trk_lines
    tim_lines = tim_lines[:end_cycle]

    for error in case["errors"]:
        if error["kind"] == "late_2d":
            start = pin(error["window"])
            moved = trk_lines[start:start + geo.WINDOW_CYCLES]
            trk_lines[start:start + geo.WINDOW_CYCLES] = ["0000"] * geo.WINDOW_CYCLES
            target = start + error["cycles"]
            trk_lines[target:target + geo.WINDOW_CYCLES] = moved
        elif error["kind"] == "link_down":
            a, b = pin(error["from_window"]), pin(error["to_window"])
            link = error["link"]
            if link.startswith("sl"):
                sl = int(link[2:])
                sl_lines[sl][a:b] = _garbage(rng_garbage, b - a, 2)
            elif link == "trk":
                trk_lines[a:b] = _garbage(rng_garbage, b - a, 4)
            else:
                tim_lines[a:b] = _garbage(rng_garbage, b - a, 1)

    # Candidates of every track among the hits sent on the links
    md = np.asarray(store.max_drift, dtype=np.int64)
    losses = classify.hit_losses(case, trk_start, failed_frames)
    cand = [[], [], [], [], []]
    cand_source = []
    for sl in range(geo.NUM_SL):
        link = links[sl]
        sent = np.nonzero(link.fate == 0)[0]
        order = sent[np.argsort(link.tick[sent], kind="stable")]
        tick = link.tick[order]
        arrival = int(phases[sl]) + generator.SL_FRAME_CYCLES * (link.frame[order] + 1)
        lo = np.searchsorted(tick, track_T)
        hi = np.searchsorted(tick, track_T + md[sl], side="right")
        count = hi - lo
        owner = np.repeat(np.arange(tracks.count), count)
        pick = np.concatenate([np.arange(a, b) for a, b in zip(lo, hi)]) if count.sum() else np.zeros(0, dtype=np.int64)
        pick = pick.astype(np.int64)
        arrive = arrival[pick]
        marked = arrive > np.array([pin(n) for n in track_window[owner]], dtype=np.int64) - ARRIVAL_MARGIN
        for which, start, stop, first_window in losses:
            if which is None or which == sl:
                marked |= (arrive >= start) & (arrive <= stop) & (track_window[owner] >= first_window)
        cand[0].append(owner)
        cand[1].append(np.full(owner.size, sl))
        cand[2].append(link.segment[order][pick])
        cand[3].append(tick[pick] & fixed.TIME_MASK)
        cand[4].append(marked)
        cand_source.append(link.source[order][pick])
    cand = tuple(np.concatenate(c) for c in cand)
    cand_source = np.concatenate(cand_source)

    batch = fixed.run_tracks(store, quadrant, tracks.phi_int, tracks.omega_int, track_T & fixed.TIME_MASK,
                             np.ones(tracks.count, dtype=bool), cand)
    switch_window = shadow_switch_window(case)
    if shadow is not None and switch_window is not None:
        new = fixed.run_tracks(shadow, quadrant, tracks.phi_int, tracks.omega_int, track_T & fixed.TIME_MASK,
                               np.ones(tracks.count, dtype=bool), cand)
        batch = _merge_batches(batch, new, track_window >= switch_window)

    # Classes and expected words
    failed_2d = set(trk_crc)
    for error in case["errors"]:
        if error["kind"] == "late_2d":
            failed_2d |= {error["window"], error["window"] + (1 if error["cycles"] > 0 else -1)}
    slot_numbers = _slot_numbers(case, numbers, failed_2d)
    span_list = classify.spans(case, sl_failure_window)
    classes = []
    expect = []
    result_words = []
    tally = {"E": 0, "F": 0, "M": 0, "-": 0}
    for n in range(windows):
        row = []
        results = []
        for slot in range(4):
            j = None
            if slot < counts[n]:
                j = first_track[n] + slot
            covering = [s for s in span_list if s.covers(n) and (s.slots == "all" or j is not None)]
            if j is None:
                cls = "-"
                if any(s.cls == "F" for s in covering):
                    cls = "F"
                elif covering:
                    cls = "M"
                row.append(cls)
                results.append(frames.EMPTY_RESULT)
                continue
            flags = (1 << frames.FLAG_QUADRANT) if batch.outside[j] else 0
            for s in covering:
                if s.cls == "F":
                    flags |= 1 << FLAG_OF_REASON[s.flag]
            if flags:
                cls = "F"
            elif covering or batch.marked[j]:
                cls = "M"
            else:
                cls = "E"
            row.append(cls)
            results.append(frames.ResultWord(
                valid=int(flags == 0), present=1, sector=int(batch.sector[j]), z=int(batch.z[j]),
                theta=int(batch.theta[j]), flags=flags, hit_mask=int(batch.hit_mask[j]), id=int(track_id[j])))
        for cls in row:
            tally[cls] += 1
        status = _status(span_list, n)
        expect.append(frames.encode_result_frame(slot_numbers[n + warmup], results, status))
        classes.append("".join(row))
        result_words.append(results)

    readout = _readout(case, trk_start, trk_words, slot_numbers, sent_accepts, number, span_list, classes,
                       result_words, batch, first_track, counts)
    hist_config = casefile.histogram_config(case)
    hist_tracks = []
    for n in range(windows):
        for slot in range(counts[n]):
            j = first_track[n] + slot
            if classes[n][slot] in "EM":
                hist_tracks.append((int(batch.sector[j]), int(batch.z[j]), classes[n][slot] == "E"))
    hist = daq.histograms(hist_tracks, hist_config["z_low"], hist_config["width_log2"])

    return SimpleNamespace(
        readout=readout, hist=hist, hist_config=hist_config, switch_window=switch_window,
        slot_numbers=slot_numbers, numbers=numbers,
        case=case, links=links, trk_start=trk_start, end_cycle=end_cycle, phases=phases, sl_lines=sl_lines,
        trk_lines=trk_lines[:end_cycle], tim_lines=tim_lines, expect=expect, classes=classes,
        spans=span_list, stats=stats, tally=tally, tracks=tracks, track_window=track_window,
        track_slot=track_slot, batch=batch, marked_tracks=int(batch.marked.sum()),
        event_time=track_T & fixed.TIME_MASK, candidates=cand, candidate_source=cand_source,
    )


def shadow_switch_window(case):
    """First window whose tracks use the shadow weights: the commit that
    follows the shadow load fires at the arm when the run is stopped, or else
    at the run stop, and tracks from four windows later were not yet in
    flight when it fired."""
    loads = [a["window"] for a in case["host_actions"] if a["action"] == "load_shadow"]
    if not loads:
        return None
    arm = min(a["window"] for a in case["host_actions"] if a["action"] == "arm_commit" and a["window"] > loads[0])
    if not classify.run_active(case, arm):
        fire = arm
    elif case["run_stop_window"] is not None and case["run_stop_window"] > arm:
        fire = case["run_stop_window"]
    else:
        raise casefile.CaseError("the commit after load_shadow never fires")
    return fire + classify.COMMIT_LAG_WINDOWS


def _merge_batches(old, new, use_new):
    out = SimpleNamespace(**vars(old))
    for name, value in vars(old).items():
        if isinstance(value, np.ndarray) and value.shape[:1] == use_new.shape:
            picked = np.where(use_new.reshape((-1,) + (1,) * (value.ndim - 1)), getattr(new, name), value)
            setattr(out, name, picked)
    return out


def _disturbed_windows(case):
    """Windows around resets, link losses and the start-up, in which the ring
    may record nothing or be emptied."""
    warmup = case["warmup_windows"]
    relock = classify.RELOCK_WINDOWS["trk"]
    spans = [(-warmup, -warmup + STARTUP_WINDOWS)]
    for error in case["errors"]:
        if error["kind"] == "link_down" and error["link"] in ("trk", "tim"):
            spans.append((error["from_window"] - 1, error["to_window"] + relock))
    for action in case["host_actions"]:
        if action["action"] == "datapath_reset":
            spans.append((action["window"] - 1, action["window"] + action["windows"] + 5))
        elif action["action"] == "link_reset":
            spans.append((action["window"] - 1, action["window"] + action["windows"] + relock))
    for span in case["timing_datapath_reset"]:
        spans.append((span["from_window"] - 1, span["to_window"] + 5))
    return spans


def _readout(case, trk_start, trk_words, slot_numbers, sent_accepts, number, span_list, classes, result_words,
             batch, first_track, counts):
    warmup = case["warmup_windows"]
    disturbed = _disturbed_windows(case)
    broken = set()
    for error in case["errors"]:
        if error["kind"] == "late_2d":
            broken |= {error["window"], error["window"] + (1 if error["cycles"] > 0 else -1)}
        elif error["kind"] == "link_down" and error["link"] == "trk":
            broken |= set(range(error["from_window"], error["to_window"] + classify.RELOCK_WINDOWS["trk"] + 1))

    def in_spans(n, spans):
        return any(first <= n <= last for first, last in spans)

    windows = {}
    for n, words in trk_words.items():
        w = daq.Window(slot_numbers[n + warmup], words, recorded=not in_spans(n, disturbed))
        covered = [s for s in span_list if s.covers(n)]
        if n in broken or in_spans(n, disturbed):
            w.word_mask = [0] * 6
            w.result_mask = [0] * 4
            w.status_known = False
            windows[n] = w
            continue
        w.status_known = not covered
        if 0 <= n < case["windows"]:
            for slot in range(4):
                cls = classes[n][slot]
                word = frames.encode_result(result_words[n][slot])
                if slot >= counts[n]:
                    all_slots = any(s.slots == "all" for s in covered)
                    w.results[slot] = 0
                    w.result_mask[slot] = 0 if all_slots else (1 << 64) - 1
                    continue
                j = first_track[n] + slot
                if cls == "E":
                    w.results[slot] = word
                    w.inputs[slot] = [int(v) for v in batch.x[j]]
                    w.input_known[slot] = True
                    continue
                # Flagged or uncertain: only present and the id are sure
                w.results[slot] = word
                w.result_mask[slot] = (1 << 62) | (0xF << 3)
                if cls == "F" and not covered:
                    w.result_mask[slot] |= 1 << 63
        windows[n] = w

    garbled = set()
    for error in case["errors"]:
        if error["kind"] == "crc" and error["link"] == "tim":
            garbled.add(error["window"])
        elif error["kind"] == "link_down" and error["link"] == "tim":
            garbled |= set(range(error["from_window"], error["to_window"]))
    resets = [span for span in disturbed[1:]]
    accepts = []
    for timing_window, named in sent_accepts:
        taken = timing_window not in garbled
        unsure = in_spans(timing_window, disturbed) or in_spans(named, disturbed) or any(
            first <= timing_window + 1 and last >= named for first, last in resets)
        accepts.append({
            "cycle": geo.WINDOW_CYCLES * timing_window + daq.ACCEPT_CYCLE,
            "pin_cycle": trk_start + geo.WINDOW_CYCLES * timing_window,
            "timing_window": timing_window, "window": named, "number": number(named),
            "taken": taken, "disturbed": taken and unsure,
        })
    return daq.records(accepts, windows, lambda n: geo.WINDOW_CYCLES * n)


def _status(span_list, window):
    status = (1 << frames.STATUS_TIMING_LOCKED) | (1 << frames.STATUS_WEIGHTS_READY) | (0x1FF << frames.STATUS_SL_CLEAN) \
        | (1 << frames.STATUS_TRK_LOCKED)
    for s in span_list:
        if s.covers(window) and s.cls == "F":
            if s.flag == "reset":
                status |= 1 << frames.STATUS_RESET
            if s.flag == "weights":
                status &= ~(1 << frames.STATUS_WEIGHTS_READY)
    return status


def write(result, outdir, weights_path, shadow_path=None):
    os.makedirs(outdir, exist_ok=True)
    for sl in range(geo.NUM_SL):
        _write_lines(os.path.join(outdir, "sl%d.hex" % sl), result.sl_lines[sl])
    _write_lines(os.path.join(outdir, "trk.hex"), result.trk_lines)
    _write_lines(os.path.join(outdir, "tim.hex"), result.tim_lines)
    _write_lines(os.path.join(outdir, "expect.hex"), [" ".join("%016x" % w for w in f) for f in result.expect])
    _write_lines(os.path.join(outdir, "expect_class.txt"), result.classes)
    with open(weights_path) as src, open(os.path.join(outdir, "weights.hex"), "w") as dst:
        dst.write(src.read())
    _write_lines(os.path.join(outdir, "expect_daq.txt"), daq.format_records(result.readout))
    low, high = result.hist
    _write_lines(os.path.join(outdir, "expect_hist.txt"), ["%08x %08x" % pair for pair in zip(low, high)])
    extra = {}
    if shadow_path is not None:
        with open(shadow_path) as src, open(os.path.join(outdir, "shadow_weights.hex"), "w") as dst:
            dst.write(src.read())
        shadow_words = Store.read_hex(shadow_path).words()
        published = storefile.set_crcs(shadow_words)
        _write_lines(os.path.join(outdir, "expect_crc.txt"), ["%08x" % c for c in published])
        sent = _recorded_crcs(shadow_path)
        extra["shadow_from_window"] = result.switch_window
        extra["shadow_crc_mismatch"] = [n for n, c in enumerate(published) if sent is not None and c != sent[n]]
    if result.case["flash"] is not None:
        words = Store.read_hex(weights_path).words()
        image = storefile.flash_image(words, bad_crc=result.case["flash"] == "bad_crc")
        _write_lines(os.path.join(outdir, "flash.hex"), ["%02x" % b for b in image])
        extra["flash_result"] = 1 if result.case["flash"] == "good" else 4

    case = casefile.resolved_fields(result.case)
    pin = lambda n: result.trk_start + geo.WINDOW_CYCLES * n
    case["host_actions"] = [dict(a, cycle=pin(a["window"])) for a in case["host_actions"]]
    case.update({
        "trk_start_cycle": result.trk_start,
        "tim_start_cycle": result.trk_start + TIM_OFFSET,
        "sl_start_cycle": [int(p) for p in result.phases],
        "end_cycle": result.end_cycle,
        "cycles": result.end_cycle,
        "first_window_number": -case["warmup_windows"] & 0xFFFF,
        "expect_windows": case["windows"],
        "hit_to_track_windows": classify.HIT_TO_TRACK_WINDOWS,
        "class_counts": result.tally,
        "class_spans": [s.as_dict() for s in result.spans],
        "link_statistics": result.stats,
        "tracks_with_uncertain_hits": result.marked_tracks,
    })
    if result.case["counter_reset_windows"]:
        case["counter_resets"] = [{"window": n, "lost": n in _lost_commands(result.case)}
                                  for n in result.case["counter_reset_windows"]]
    if result.case["histogram"] is not None:
        case["histogram"] = result.hist_config
    case.update(extra)
    with open(os.path.join(outdir, "case.json"), "w") as f:
        json.dump(case, f, indent=1)
        f.write("\n")


def _lost_commands(case):
    """Timing windows whose frame the card never passes."""
    lost = set()
    for error in case["errors"]:
        if error["kind"] == "crc" and error["link"] == "tim":
            lost.add(error["window"])
        elif error["kind"] == "link_down" and error["link"] == "tim":
            lost |= set(range(error["from_window"], error["to_window"]))
    return lost


def _recorded_crcs(path):
    info_path = os.path.splitext(path)[0] + ".json"
    if not os.path.exists(info_path):
        return None
    with open(info_path) as f:
        info = json.load(f)
    if "set_crc" not in info:
        return None
    return [int(c, 16) for c in info["set_crc"]]


def _write_lines(path, lines):
    with open(path, "w") as f:
        f.write("\n".join(lines))
        f.write("\n")


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: python3 -m ztrig.write CASE.json OUTDIR\n")
        return 2
    case_path, outdir = argv
    try:
        case = casefile.load(case_path)
        weights_path = os.path.join(os.path.dirname(os.path.abspath(case_path)), case["weights"])
        store = Store.read_hex(weights_path)
        shadow_path = None
        shadow = None
        if case["shadow_weights"] is not None:
            shadow_path = os.path.join(os.path.dirname(os.path.abspath(case_path)), case["shadow_weights"])
            shadow = Store.read_hex(shadow_path)
        result = build(case, store, shadow)
    except (casefile.CaseError, OSError, ValueError) as err:
        sys.stderr.write(f"{case_path}: {err}\n")
        return 1
    write(result, outdir, weights_path, shadow_path)
    print(f"{outdir}: {result.end_cycle} cycles, {len(result.expect)} result frames, classes {result.tally}, "
          f"link statistics {result.stats}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
