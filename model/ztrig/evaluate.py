"""Resolution of the fixed-point and float networks and link-level losses."""

import argparse
import json
import os
import subprocess
import sys

import numpy as np

from . import case as casefile
from . import fixed
from . import geometry as geo
from . import sample as samples
from . import write
from .store import NUM_SETS, Store
from .train import sample_seed

BAR = 1.05


def float_results(store, batch):
    """Float reference on the same hits, with the quantized weights."""
    sets = [store.sets[int(k)] if k < NUM_SETS else store.sets[0] for k in batch.sector]
    stack = lambda name: np.stack([getattr(s, name) for s in sets]).astype(float) / 4096.0
    x = fixed.float_inputs(batch.found, batch.t, batch.r, batch.scales, batch.drift_default, batch.pos_default)
    y = fixed.float_network(x, stack("w1"), stack("b1"), stack("w2"), stack("b2"))
    return fixed.float_scale(y, batch.ranges)


def residuals(store, batch, tracks):
    z_true = tracks.z0
    theta_true = np.degrees(tracks.theta)
    z_float, theta_float = float_results(store, batch)
    return {
        "fixed_z": batch.z / 256.0 - z_true,
        "float_z": z_float / 256.0 - z_true,
        "fixed_theta": np.degrees(batch.theta * np.pi / 65536.0) - theta_true,
        "float_theta": np.degrees(theta_float * np.pi / 65536.0) - theta_true,
    }


def rms(values):
    return float(np.sqrt(np.mean(np.square(values)))) if len(values) else float("nan")


def summary(res, mask=None):
    pick = (lambda a: a[mask]) if mask is not None else (lambda a: a)
    out = {k: rms(pick(v)) for k, v in res.items()}
    out["ratio_z"] = out["fixed_z"] / out["float_z"]
    out["fixed_minus_float_z"] = rms(pick(res["fixed_z"]) - pick(res["float_z"]))
    out["tracks"] = int(len(pick(res["fixed_z"])))
    return out


def sector_figures(store, seed, count, quadrant):
    rows = []
    combined = {k: [] for k in ("fixed_z", "float_z", "fixed_theta", "float_theta")}
    for sector in range(NUM_SETS):
        rng = np.random.default_rng(sample_seed(seed, "evaluate", sector))
        tracks = samples.sector_tracks(rng, sector, count, quadrant, store.table)
        sample = samples.make_sample(rng, tracks, quadrant, "nominal")
        batch = fixed.run_tracks(store, quadrant, tracks.phi_int, tracks.omega_int, sample.event_time,
                                 np.ones(tracks.count, dtype=bool), sample.candidates)
        res = residuals(store, batch, tracks)
        row = summary(res)
        row["sector"] = sector
        row["hit_fraction"] = float(batch.found.mean())
        rows.append(row)
        for k in combined:
            combined[k].append(res[k])
    overall = summary({k: np.concatenate(v) for k, v in combined.items()})
    return rows, overall


def picked_sources(result):
    """Source of the hit that the fastest-hit search took for every track and
    superlayer: the track index, -1 for background, -2 for no hit."""
    batch = result.batch
    track, sl, segment, time = result.candidates[:4]
    n = geo.SEGMENTS[sl]
    r = ((segment - batch.centres[track, sl] + 8) % n) - 8
    t = (time - result.event_time[track]) & fixed.TIME_MASK
    chosen = batch.found[track, sl] & (r == batch.r[track, sl]) & (t == batch.t[track, sl])
    owner = np.full(batch.found.shape, -2, dtype=np.int64)
    owner[track[chosen], sl[chosen]] = result.candidate_source[chosen]
    return owner


def foreign_figures(result, res, valid):
    """Share of superlayers whose fastest hit came from the track itself, from
    another track of the same or another event window, from background or from
    nowhere, and the z resolution of the tracks that kept their own hits."""
    owner = picked_sources(result)
    index = np.arange(owner.shape[0])[:, None]
    window = result.track_window
    other = owner >= 0
    same_window = np.zeros_like(other)
    same_window[other] = window[owner[other]] == np.broadcast_to(window[:, None], owner.shape)[other]
    kinds = {
        "own": owner == index,
        "other_track_same_window": other & (owner != index) & same_window,
        "other_track_other_window": other & ~same_window,
        "background": owner == -1,
        "none": owner == -2,
    }
    clean = valid & ~(kinds["other_track_same_window"] | kinds["other_track_other_window"]
                      | kinds["background"]).any(axis=1)
    return {
        "per_superlayer": {k: [float(v[valid, s].mean()) for s in range(geo.NUM_SL)] for k, v in kinds.items()},
        "tracks_with_a_foreign_hit": float(1 - clean[valid].mean()),
        "tracks_with_a_hit_of_another_track": float((kinds["other_track_same_window"]
                                                     | kinds["other_track_other_window"])[valid].any(axis=1).mean()),
        "resolution_own_hits_only": summary(res, clean),
        "resolution_with_foreign_hits": summary(res, valid & ~clean),
    }


def link_figures(store, background, occupancy, windows, seed):
    case = casefile.resolve({
        "seed": seed, "quadrant": 0, "warmup_windows": 40, "windows": windows,
        "tracks_per_window": occupancy, "background": background,
    })
    result = write.build(case, store)
    stats = result.stats
    lost = stats["track_hits_overflow"]
    tracks = result.tracks
    batch = result.batch
    valid = ~batch.outside
    res = residuals(store, batch, tracks)
    return {
        "background": background,
        "tracks_per_window": occupancy,
        "tracks": int(tracks.count),
        "track_hits": stats["track_hits"],
        "track_hits_lost_overflow": lost,
        "lost_hit_fraction_all_causes": float(_track_hits_lost(result) / stats["track_hits"]),
        "lost_track_hits_by_cause": _track_hits_by_fate(result),
        "flagged_track_fraction": float(np.mean(np.array([c for c in "".join(result.classes) if c != "-"]) == "F")),
        "tracks_missing_a_superlayer": float(np.mean(batch.hit_mask[valid] != 0x1FF)),
        "resolution_valid_tracks": summary(res, valid),
        "fastest_hit_sources": foreign_figures(result, res, valid),
        "resolution_per_slot": [summary(res, valid & (result.track_slot == k)) for k in range(occupancy)],
    }


def _track_hits_by_fate(result):
    names = ["outside_half", "second_in_window", "overflow", "queued_at_end"]
    return {name: sum(int(((l.fate == fate + 1) & (l.source >= 0)).sum()) for l in result.links)
            for fate, name in enumerate(names)}


def _track_hits_lost(result):
    links = result.links
    return sum(int(((l.fate != 0) & (l.source >= 0)).sum()) for l in links)


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m ztrig.evaluate")
    parser.add_argument("--weights", default="tests/cases/weights.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tracks", type=int, default=5000, help="evaluation tracks a sector")
    parser.add_argument("--windows", type=int, default=2000, help="windows of each link-rate run")
    parser.add_argument("--out", default="build/model/evaluate.json")
    args = parser.parse_args(argv)

    store = Store.read_hex(args.weights)
    rows, overall = sector_figures(store, args.seed, args.tracks, 0)
    print("sector  tracks  hits   z fixed  z float  ratio  theta fixed  theta float")
    for row in rows:
        print(f"{row['sector']:6d}  {row['tracks']:6d}  {row['hit_fraction']:.3f}  {row['fixed_z']:7.2f}  "
              f"{row['float_z']:7.2f}  {row['ratio_z']:5.3f}  {row['fixed_theta']:11.2f}  {row['float_theta']:11.2f}"
              f"{'' if row['ratio_z'] <= BAR else '  MISS'}")
    print(f"   all  {overall['tracks']:6d}         {overall['fixed_z']:7.2f}  {overall['float_z']:7.2f}  "
          f"{overall['ratio_z']:5.3f}  {overall['fixed_theta']:11.2f}  {overall['float_theta']:11.2f}"
          f"{'' if overall['ratio_z'] <= BAR else '  MISS'}")
    print(f"RMS of fixed minus float z on the same tracks: {overall['fixed_minus_float_z']:.3f} cm")

    links = [link_figures(store, bg, occupancy, args.windows, args.seed)
             for bg in ("nominal", "full") for occupancy in (1, 4)]
    for entry in links:
        res = entry["resolution_valid_tracks"]
        print(f"{entry['background']:8s} {entry['tracks_per_window']} a window: {entry['tracks']} tracks, "
              f"lost track hits {entry['lost_hit_fraction_all_causes']:.4f} "
              f"of {entry['track_hits']}, by cause {entry['lost_track_hits_by_cause']}, "
              f"flagged tracks {entry['flagged_track_fraction']:.4f}, "
              f"tracks missing a superlayer {entry['tracks_missing_a_superlayer']:.3f}, "
              f"z RMS fixed {res['fixed_z']:.2f} float {res['float_z']:.2f} cm")
        sources = entry["fastest_hit_sources"]
        for kind, shares in sources["per_superlayer"].items():
            print(f"    fastest hit {kind:26s} " + " ".join(f"{v:.3f}" for v in shares))
        own, other = sources["resolution_own_hits_only"], sources["resolution_with_foreign_hits"]
        print(f"    tracks with a hit of another track or background {sources['tracks_with_a_foreign_hit']:.3f}, "
              f"z RMS fixed {own['fixed_z']:.2f} cm without ({own['tracks']}), {other['fixed_z']:.2f} cm with "
              f"({other['tracks']}), per slot " + " ".join(f"{r['fixed_z']:.2f}" for r in entry["resolution_per_slot"]))

    misses = [r["sector"] for r in rows if r["ratio_z"] > BAR] + (["all"] if overall["ratio_z"] > BAR else [])
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    except OSError:
        commit = "unknown"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as f:
        json.dump({"command": "PYTHONPATH=model python3 -m ztrig.evaluate " + " ".join(argv), "commit": commit,
                   "sectors": rows, "overall": overall, "links": links, "misses": misses}, f, indent=1)
    print("bar fixed z RMS <= 1.05 x float z RMS: " + ("met in every sector and overall" if not misses
                                                        else "missed in " + ", ".join(map(str, misses))))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
