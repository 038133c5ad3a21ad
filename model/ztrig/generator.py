"""Helix-and-chamber generator and the superlayer senders."""

import math
from types import SimpleNamespace

import numpy as np

from . import geometry as geo

# Track sample
PT_RANGE_GEV = (0.3, 5.0)
THETA_RANGE_DEG = (35.0, 123.0)
Z_RANGE_CM = (-50.0, 50.0)

# Detector response
HIT_EFFICIENCY = 0.95
NEIGHBOUR_PROBABILITY = 0.2
POSITION_RESOLUTION_CM = 0.010
EVENT_TIME_JITTER_NS = 3.0

# 2D-finder resolution
PHI_RESOLUTION_RAD = 0.002
OMEGA_RESOLUTION_REL = 0.02

# Background, hits a second on every superlayer link, spread evenly over the
# segments of the card's half and over time
BACKGROUND_RATE = {"none": 0.0, "nominal": 2.0e6, "full": 26.0e6}

# Sender
SL_FRAME_CYCLES = 60
SL_SLOTS = 13
QUEUE_DEPTH = 26


def make_tracks(rng, count, quadrant):
    """True helix parameters and the 2D-finder record of every track."""
    inv_pt = rng.uniform(1 / PT_RANGE_GEV[1], 1 / PT_RANGE_GEV[0], count)
    charge = rng.choice([-1, 1], count)
    omega = charge * geo.CURVATURE_PER_INV_GEV * inv_pt
    phi0 = (quadrant + rng.uniform(0, 1, count)) * (math.pi / 2)
    theta = np.radians(rng.uniform(*THETA_RANGE_DEG, count))
    z0 = rng.uniform(*Z_RANGE_CM, count)

    phi_meas = phi0 + rng.normal(0, PHI_RESOLUTION_RAD, count)
    omega_meas = omega * (1 + rng.normal(0, OMEGA_RESOLUTION_REL, count))
    phi_int = np.floor(phi_meas / (2 * math.pi) * geo.PHI_UNITS + 0.5).astype(np.int64) % geo.PHI_UNITS
    omega_int = np.clip(np.floor(omega_meas / geo.OMEGA_UNIT + 0.5), -4096, 4095).astype(np.int64)
    return SimpleNamespace(
        count=count, pt=1 / inv_pt, charge=charge, omega=omega, phi0=phi0,
        theta=theta, z0=z0, phi_int=phi_int, omega_int=omega_int,
    )


def track_hits(rng, tracks, t0_ns, with_kind=False):
    """Track-segment hits of every track: flat arrays of track index,
    superlayer, segment and hit time in ns, and optionally the kind of each
    hit (0 crossed segment, 1 neighbour)."""
    out_track, out_sl, out_segment, out_time, out_kind = [], [], [], [], []
    index = np.arange(tracks.count)
    for sl in range(geo.NUM_SL):
        radius = geo.RADIUS[sl]
        n = int(geo.SEGMENTS[sl])
        x = tracks.omega * radius / 2
        psi = np.arcsin(np.clip(x, -0.999999, 0.999999))
        phi_cross = tracks.phi0 - psi
        with np.errstate(divide="ignore", invalid="ignore"):
            arc = np.where(np.abs(tracks.omega) > 1e-12, 2 * np.abs(psi) / np.abs(tracks.omega), radius)
        z_cross = tracks.z0 + arc / np.tan(tracks.theta)
        u = (phi_cross - z_cross * math.tan(geo.STEREO[sl]) / radius) * n / (2 * math.pi)
        cell = np.floor(u)
        frac = u - cell
        segment = cell.astype(np.int64) % n
        cell_width = geo.pitch(sl) * np.cos(psi)
        offset = np.abs(frac - 0.5)
        dca = np.abs(offset * cell_width + rng.normal(0, POSITION_RESOLUTION_CM, tracks.count))
        drift = dca / geo.DRIFT_VELOCITY

        seen = rng.uniform(size=tracks.count) < HIT_EFFICIENCY
        out_track.append(index[seen])
        out_sl.append(np.full(seen.sum(), sl))
        out_segment.append(segment[seen])
        out_time.append(t0_ns[seen] + drift[seen])
        out_kind.append(np.zeros(seen.sum(), dtype=np.int64))

        # Neighbouring segment on the side the track passes
        side = np.where(frac > 0.5, 1, -1)
        nb_dca = np.abs((1 - offset) * cell_width + rng.normal(0, POSITION_RESOLUTION_CM, tracks.count))
        nb = rng.uniform(size=tracks.count) < NEIGHBOUR_PROBABILITY
        out_track.append(index[nb])
        out_sl.append(np.full(nb.sum(), sl))
        out_segment.append((segment[nb] + side[nb]) % n)
        out_time.append(t0_ns[nb] + nb_dca[nb] / geo.DRIFT_VELOCITY)
        out_kind.append(np.ones(nb.sum(), dtype=np.int64))
    hits = (np.concatenate(out_track), np.concatenate(out_sl),
            np.concatenate(out_segment), np.concatenate(out_time))
    return hits + (np.concatenate(out_kind),) if with_kind else hits


def event_times(rng, window_start_ns):
    """True event time in its 200 ns window and the 2D finder's estimate in ticks."""
    t0 = window_start_ns + rng.uniform(0, 200.0, len(window_start_ns))
    estimate = t0 + rng.normal(0, EVENT_TIME_JITTER_NS, len(window_start_ns))
    return t0, np.floor(estimate / geo.TICK_NS).astype(np.int64)


def background_hits(rng, rate, quadrant, start_ns, stop_ns):
    """Background of every link: flat arrays of superlayer, segment and time in ns."""
    sls, segments, times = [], [], []
    for sl in range(geo.NUM_SL):
        n = int(geo.SEGMENTS[sl])
        count = rng.poisson(rate * (stop_ns - start_ns) * 1e-9)
        local = rng.integers(0, n // 2, count)
        sls.append(np.full(count, sl))
        segments.append((local + geo.first_segment(sl, quadrant)) % n)
        times.append(rng.uniform(start_ns, stop_ns, count))
    return np.concatenate(sls), np.concatenate(segments), np.concatenate(times)


def one_per_window(segment, tick, *keys):
    """Keep the first report of a segment in each 512 ns window. Returns the
    kept indices in time order; keys extend the grouping (track, superlayer)."""
    order = np.lexsort((tick,) + (tick >> 8, segment) + tuple(keys))
    group = np.stack([np.asarray(k)[order] for k in keys] + [segment[order], tick[order] >> 8])
    first = np.ones(order.size, dtype=bool)
    first[1:] = np.any(group[:, 1:] != group[:, :-1], axis=0)
    kept = order[first]
    return kept[np.argsort(tick[kept], kind="stable")]


class Sender:
    """One superlayer link: segment filter, one report per window, bounded queue."""

    def __init__(self, sl, quadrant, phase):
        self.sl = sl
        self.quadrant = quadrant
        self.phase = phase

    def run(self, segment, time_ns, source, frames):
        """Frames the hits. Returns the frame contents and the fate of every hit.

        fate: 0 sent, 1 outside the half, 2 second report in a window,
        3 queue overflow, 4 still queued at the end."""
        segment = np.asarray(segment, dtype=np.int64)
        tick = np.floor(np.asarray(time_ns) / geo.TICK_NS).astype(np.int64)
        fate = np.full(segment.size, 4, dtype=np.int64)
        frame_of = np.full(segment.size, -1, dtype=np.int64)
        slot_of = np.full(segment.size, -1, dtype=np.int64)

        inside = geo.in_half(self.sl, self.quadrant, segment)
        fate[~inside] = 1
        idx = np.nonzero(inside)[0]
        kept = idx[one_per_window(segment[idx], tick[idx])]
        dropped = np.setdiff1d(idx, kept)
        fate[dropped] = 2

        # A hit can go into any frame that starts after its hit time.
        ready = np.ceil((tick[kept] + 1) * geo.TICK_NS / geo.CYCLE_NS).astype(np.int64)
        contents = [[] for _ in range(frames)]
        queue = []
        head = 0
        pointer = 0
        for k in range(frames):
            start = self.phase + SL_FRAME_CYCLES * k
            while pointer < kept.size and ready[pointer] <= start:
                if len(queue) - head >= QUEUE_DEPTH:
                    fate[kept[pointer]] = 3
                else:
                    queue.append(kept[pointer])
                pointer += 1
            take = queue[head:head + SL_SLOTS]
            head += len(take)
            for slot, hit in enumerate(take):
                fate[hit] = 0
                frame_of[hit] = k
                slot_of[hit] = slot
                contents[k].append((int(segment[hit]), int(tick[hit]), int(source[hit])))
        return SimpleNamespace(contents=contents, fate=fate, frame=frame_of, slot=slot_of, tick=tick)
