"""Single-track samples of one sector for training and evaluation."""

from types import SimpleNamespace

import numpy as np

from . import fixed, generator
from . import geometry as geo

BAND_SEGMENTS = 20


def _subset(tracks, keep):
    fields = {k: v[keep] for k, v in vars(tracks).items() if k != "count"}
    return SimpleNamespace(count=int(np.count_nonzero(keep)), **fields)


def _concat(parts, count):
    fields = {k: np.concatenate([vars(p)[k] for p in parts])[:count] for k in vars(parts[0]) if k != "count"}
    return SimpleNamespace(count=count, **fields)


def sector_tracks(rng, sector, count, quadrant, table):
    """Tracks whose 2D record selects the given sector."""
    parts = []
    got = 0
    while got < count:
        tracks = generator.make_tracks(rng, 200000, quadrant)
        chosen, _ = fixed.select_sector(tracks.phi_int, tracks.omega_int, quadrant, table)
        part = _subset(tracks, chosen == sector)
        parts.append(part)
        got += part.count
    return _concat(parts, count)


def make_sample(rng, tracks, quadrant, background):
    """Hits of every track with the background around its crossings.

    Every track is an event of its own, with its own event time, so the
    sample holds no hits of other tracks."""
    n = tracks.count
    start = rng.uniform(0, 2.0e6, n)
    t0, event_tick = generator.event_times(rng, start)
    h_track, h_sl, h_segment, h_time, h_kind = generator.track_hits(rng, tracks, t0, with_kind=True)

    tracks_all, sls, segments, times = [h_track], [h_sl], [h_segment], [h_time]
    rate = generator.BACKGROUND_RATE[background]
    rough = fixed.window_centres(tracks.phi_int, tracks.omega_int, np.zeros((n, geo.NUM_SL), dtype=np.int64), geo.K)
    span_ns = 1024.0
    for sl in range(geo.NUM_SL):
        segs = int(geo.SEGMENTS[sl])
        per_track = rate / (segs // 2) * (2 * BAND_SEGMENTS + 1) * span_ns * 1e-9
        count = rng.poisson(per_track, n)
        owner = np.repeat(np.arange(n), count)
        tracks_all.append(owner)
        sls.append(np.full(owner.size, sl))
        segments.append((rough[owner, sl] + rng.integers(-BAND_SEGMENTS, BAND_SEGMENTS + 1, owner.size)) % segs)
        times.append(event_tick[owner] * geo.TICK_NS + rng.uniform(-span_ns / 2, span_ns / 2, owner.size))

    c_track = np.concatenate(tracks_all)
    c_sl = np.concatenate(sls)
    c_segment = np.concatenate(segments)
    c_tick = np.floor(np.concatenate(times) / geo.TICK_NS).astype(np.int64)
    first = np.array([geo.first_segment(s, quadrant) for s in range(geo.NUM_SL)])
    inside = ((c_segment - first[c_sl]) % geo.SEGMENTS[c_sl]) < geo.SEGMENTS[c_sl] // 2
    idx = np.nonzero(inside)[0]
    kept = idx[generator.one_per_window(c_segment[idx], c_tick[idx], c_track[idx], c_sl[idx])]

    main = h_kind == 0
    return SimpleNamespace(
        tracks=tracks, quadrant=quadrant, event_time=event_tick & fixed.TIME_MASK,
        candidates=(c_track[kept], c_sl[kept], c_segment[kept], c_tick[kept] & fixed.TIME_MASK),
        main_track=h_track[main], main_sl=h_sl[main], main_segment=h_segment[main],
    )


def choose_offsets(sample):
    """Window offset per superlayer that puts most crossed segments inside
    the 16-segment window, then centres them."""
    tracks = sample.tracks
    zero = np.zeros((tracks.count, geo.NUM_SL), dtype=np.int64)
    centres = fixed.window_centres(tracks.phi_int, tracks.omega_int, zero, geo.K)
    offsets = np.zeros(geo.NUM_SL, dtype=np.int64)
    for sl in range(geo.NUM_SL):
        n = int(geo.SEGMENTS[sl])
        pick = sample.main_sl == sl
        diff = (sample.main_segment[pick] - centres[sample.main_track[pick], sl] + n // 2) % n - n // 2
        best = None
        for offset in range(-24, 25):
            inside = np.count_nonzero((diff - offset >= -8) & (diff - offset <= 7))
            balance = abs(np.median(diff) - offset + 0.5) if diff.size else 0
            key = (-inside, balance)
            if best is None or key < best[0]:
                best = (key, offset)
        offsets[sl] = best[1]
    return offsets


def hit_inputs(sample, weight_set, max_drift, crossing):
    """Fastest hit of every track and superlayer with the set's window offsets."""
    tracks = sample.tracks
    offsets = np.broadcast_to(weight_set.offset, (tracks.count, geo.NUM_SL))
    centres = fixed.window_centres(tracks.phi_int, tracks.omega_int, offsets, crossing)
    found, t, r, _ = fixed.fastest_hits(centres, sample.event_time, np.ones(tracks.count, dtype=bool),
                                        max_drift, sample.quadrant, *sample.candidates)
    return found, t, r


def float_inputs(found, t, r, weight_set):
    count = found.shape[0]
    rep = lambda a: np.broadcast_to(a, (count, geo.NUM_SL))
    return fixed.float_inputs(found, t, r, rep(weight_set.scale), rep(weight_set.drift_default),
                              rep(weight_set.pos_default))


def targets(tracks, ranges):
    """z and theta of every track scaled into [-1, 1] by the sector's ranges."""
    z = tracks.z0 * 256.0
    theta = tracks.theta * 65536.0 / np.pi
    return np.stack([(z - ranges[0]) / ranges[1], (theta - ranges[2]) / ranges[3]], axis=1)
