"""Fixed-point track datapath, from 2D track and hits to z and theta."""

from types import SimpleNamespace

import numpy as np

from . import geometry
from .store import NUM_HIDDEN, NUM_INPUTS, NUM_SETS, UNUSED_SECTOR

TIME_MASK = (1 << 21) - 1
ONE = 65536


def tanh_entry(u):
    return int(np.floor(65536.0 * np.tanh((u + 0.5) / 256.0) + 0.5))


def tanh_table():
    return np.array([tanh_entry(u) for u in range(1024)], dtype=np.int64)


TANH = tanh_table()


def tanh16(a):
    a = np.asarray(a, dtype=np.int64)
    u = np.minimum(np.abs(a) >> 8, 1023)
    value = TANH[u]
    return np.where(a >= 0, value, -value)


# Sector selection

def select_sector(phi, omega, quadrant, table):
    """Returns (sector, outside) per track; outside marks the quadrant flag."""
    phi = np.asarray(phi, dtype=np.int64)
    omega = np.asarray(omega, dtype=np.int64)
    relative = phi - quadrant * 2048
    inside = (relative >= 0) & (relative <= 2047)
    phi_bin = np.clip(relative, 0, 2047) >> 9
    omega_bin = (omega & 0x1FFF) >> 9
    sector = np.asarray(table, dtype=np.int64)[phi_bin * 16 + omega_bin]
    sector = np.where(inside, sector, UNUSED_SECTOR)
    return sector, sector >= NUM_SETS


# Crossing segment and window

def window_centres(phi, omega, offsets, crossing):
    """Window centre per track and superlayer; offsets is (tracks, 9)."""
    phi = np.asarray(phi, dtype=np.int64)[:, None]
    omega = np.asarray(omega, dtype=np.int64)[:, None]
    c = phi * geometry.M[None, :]
    d = (omega * np.asarray(crossing, dtype=np.int64)[None, :]) >> 14
    p = c - d
    return ((p >> 8) + offsets) % geometry.SEGMENTS[None, :]


def relative_position(segment, centre, sl):
    n = geometry.SEGMENTS[sl]
    return ((segment - centre + 8) % n) - 8


# Fastest hit

def fastest_hits(centres, event_time, event_valid, max_drift, quadrant,
                 cand_track, cand_sl, cand_segment, cand_time, cand_marked=None):
    """Fastest candidate of every track and superlayer.

    The candidate arrays hold every hit that the hit memory may present to a
    track: its track index, superlayer, segment and 21-bit hit time. Returns
    found, t and r of shape (tracks, 9), and per track whether any usable
    candidate carries a mark (hits whose delivery is uncertain)."""
    tracks = centres.shape[0]
    found = np.zeros((tracks, geometry.NUM_SL), dtype=bool)
    best_t = np.zeros((tracks, geometry.NUM_SL), dtype=np.int64)
    best_r = np.zeros((tracks, geometry.NUM_SL), dtype=np.int64)
    marked = np.zeros(tracks, dtype=bool)
    if len(cand_track) == 0:
        return found, best_t, best_r, marked

    cand_track = np.asarray(cand_track, dtype=np.int64)
    cand_sl = np.asarray(cand_sl, dtype=np.int64)
    cand_segment = np.asarray(cand_segment, dtype=np.int64)
    cand_time = np.asarray(cand_time, dtype=np.int64)
    event_time = np.asarray(event_time, dtype=np.int64)

    n = geometry.SEGMENTS[cand_sl]
    centre = centres[cand_track, cand_sl]
    r = ((cand_segment - centre + 8) % n) - 8
    in_window = (r >= -8) & (r <= 7)
    first = np.array([geometry.first_segment(s, quadrant) for s in range(geometry.NUM_SL)])
    in_half = ((cand_segment - first[cand_sl]) % n) < n // 2
    t = (cand_time - event_time[cand_track]) & TIME_MASK
    in_time = t <= np.asarray(max_drift, dtype=np.int64)[cand_sl]
    usable = in_window & in_half & in_time & np.asarray(event_valid, dtype=bool)[cand_track]

    if cand_marked is not None:
        hit = usable & np.asarray(cand_marked, dtype=bool)
        marked[cand_track[hit]] = True

    idx = np.nonzero(usable)[0]
    if idx.size == 0:
        return found, best_t, best_r, marked
    key = cand_track[idx] * geometry.NUM_SL + cand_sl[idx]
    order = np.lexsort((r[idx], t[idx], key))
    idx = idx[order]
    key = key[order]
    first_of_key = np.ones(idx.size, dtype=bool)
    first_of_key[1:] = key[1:] != key[:-1]
    pick = idx[first_of_key]
    found[cand_track[pick], cand_sl[pick]] = True
    best_t[cand_track[pick], cand_sl[pick]] = t[pick]
    best_r[cand_track[pick], cand_sl[pick]] = r[pick]
    return found, best_t, best_r, marked


# Network inputs

def make_inputs(found, t, r, scale, drift_default, pos_default):
    """Q1.16 inputs, (tracks, 18); parameter arrays are (tracks, 9)."""
    drift = np.clip(((t * scale) >> 6) - ONE, -ONE, ONE)
    position = r * 8192
    x = np.empty((found.shape[0], NUM_INPUTS), dtype=np.int64)
    x[:, 0::2] = np.where(found, drift, drift_default)
    x[:, 1::2] = np.where(found, position, pos_default)
    return x


# Network

def network(x, w1, b1, w2, b2):
    """Per-track weights: w1 (tracks, 30, 18), b1 (tracks, 30), w2 (tracks, 2, 30), b2 (tracks, 2).
    Returns the hidden sums, hidden outputs, output sums and outputs."""
    a = (b1 << 4) + ((x[:, None, :] * w1) >> 12).sum(axis=2)
    h = tanh16(a)
    o = (b2 << 4) + ((h[:, None, :] * w2) >> 12).sum(axis=2)
    y = tanh16(o)
    return a, h, o, y


def scale_outputs(y, ranges):
    """ranges (tracks, 4): ZC, ZH, TC, TH. Returns z and theta."""
    z = np.clip(ranges[:, 0] + ((y[:, 0] * ranges[:, 1]) >> 16), -32768, 32767)
    theta = np.clip(ranges[:, 2] + ((y[:, 1] * ranges[:, 3]) >> 16), 0, 65535)
    return z, theta


# Floating-point reference

def float_inputs(found, t, r, scale, drift_default, pos_default):
    drift = t * scale / 2.0 ** 22 - 1.0
    position = r / 8.0
    x = np.empty((found.shape[0], NUM_INPUTS))
    x[:, 0::2] = np.where(found, drift, drift_default / 65536.0)
    x[:, 1::2] = np.where(found, position, pos_default / 65536.0)
    return x


def float_network(x, w1, b1, w2, b2):
    """Float weights with the same shapes as network()."""
    h = np.tanh(b1 + (x[:, None, :] * w1).sum(axis=2))
    return np.tanh(b2 + (h[:, None, :] * w2).sum(axis=2))


def float_scale(y, ranges):
    ranges = np.asarray(ranges, dtype=float)
    return ranges[:, 0] + ranges[:, 1] * y[:, 0], ranges[:, 2] + ranges[:, 3] * y[:, 1]


# Whole track

def run_tracks(store, quadrant, phi, omega, event_time, event_valid, candidates):
    """Fixed-point datapath for a batch of tracks. candidates is a tuple of
    flat arrays (track, superlayer, segment, hit time[, marked])."""
    phi = np.asarray(phi, dtype=np.int64)
    omega = np.asarray(omega, dtype=np.int64)
    tracks = phi.size
    sector, outside = select_sector(phi, omega, quadrant, store.table)
    set_index = np.where(outside, 0, sector)

    offsets = np.stack([store.sets[k].offset for k in range(len(store.sets))])[set_index]
    scales = np.stack([store.sets[k].scale for k in range(len(store.sets))])[set_index]
    drift_default = np.stack([store.sets[k].drift_default for k in range(len(store.sets))])[set_index]
    pos_default = np.stack([store.sets[k].pos_default for k in range(len(store.sets))])[set_index]
    ranges = np.stack([store.sets[k].ranges for k in range(len(store.sets))])[set_index]

    centres = window_centres(phi, omega, offsets, store.crossing)
    valid_time = np.asarray(event_valid, dtype=bool) & ~outside
    found, t, r, marked = fastest_hits(centres, event_time, valid_time, store.max_drift, quadrant, *candidates)
    x = make_inputs(found, t, r, scales, drift_default, pos_default)

    w1 = np.stack([store.sets[k].w1 for k in range(len(store.sets))])[set_index]
    b1 = np.stack([store.sets[k].b1 for k in range(len(store.sets))])[set_index]
    w2 = np.stack([store.sets[k].w2 for k in range(len(store.sets))])[set_index]
    b2 = np.stack([store.sets[k].b2 for k in range(len(store.sets))])[set_index]
    a, h, o, y = network(x, w1, b1, w2, b2)
    z, theta = scale_outputs(y, ranges)

    batch = SimpleNamespace()
    batch.sector = sector
    batch.outside = outside
    batch.centres = centres
    batch.found = found
    batch.marked = marked
    batch.t = t
    batch.r = r
    batch.x = x
    batch.a, batch.h, batch.o, batch.y = a, h, o, y
    batch.z = z
    batch.theta = theta
    batch.hit_mask = (found.astype(np.int64) << np.arange(geometry.NUM_SL)).sum(axis=1)
    batch.scales, batch.drift_default, batch.pos_default, batch.ranges = scales, drift_default, pos_default, ranges
    batch.tracks = tracks
    return batch
