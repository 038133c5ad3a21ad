"""Chamber geometry and the card's view of it."""

import math

import numpy as np

NUM_SL = 9
SEGMENTS = np.array([160, 160, 192, 224, 256, 288, 320, 352, 384])
TYPES = "AUAVAUAVA"

# Priority-layer radius in cm and stereo angle in rad
RADIUS = np.array([19.8, 30.7, 41.9, 53.4, 64.7, 75.9, 87.2, 98.4, 109.2])
STEREO = np.array([0.0, 0.0454, 0.0, -0.0553, 0.0, 0.0643, 0.0, -0.0740, 0.0])

FIELD_T = 1.5
# Curvature in 1/cm of a unit-charge track of 1 GeV transverse momentum
CURVATURE_PER_INV_GEV = 0.3 * FIELD_T / 100.0

DRIFT_VELOCITY = 0.0040  # cm/ns
TICK_NS = 2.0
CYCLE_NS = 1000.0 / 120.0
WINDOW_CYCLES = 24
WINDOW_TICKS = 100

OMEGA_UNIT = 2.0 ** -18  # 1/cm
PHI_UNITS = 8192


def crossing_constant(sl):
    return int(math.floor(16 * RADIUS[sl] * SEGMENTS[sl] / (4 * math.pi) + 0.5))


K = np.array([crossing_constant(s) for s in range(NUM_SL)])
M = SEGMENTS // 32


def pitch(sl):
    return 2 * math.pi * RADIUS[sl] / SEGMENTS[sl]


def max_drift_ticks(sl, margin_ticks=8, floor_ticks=70):
    """Drift window of a superlayer: half a cell at the drift velocity, a margin
    for the event-time jitter, and at least 70 ticks so that S[s] fits 17 bits."""
    half_cell = pitch(sl) / 2
    ticks = math.ceil(half_cell / DRIFT_VELOCITY / TICK_NS) + margin_ticks
    return min(255, max(floor_ticks, ticks))


MAX_DRIFT = np.array([max_drift_ticks(s) for s in range(NUM_SL)])


def first_segment(sl, quadrant):
    n = int(SEGMENTS[sl])
    return (quadrant * n // 4 - n // 8) % n


def local_address(sl, quadrant, segment):
    """Local address in the card's half chamber, or -1 outside it."""
    n = int(SEGMENTS[sl])
    local = (segment - first_segment(sl, quadrant)) % n
    return local if local < n // 2 else -1


def in_half(sl, quadrant, segment):
    n = SEGMENTS[sl]
    local = (np.asarray(segment) - first_segment(sl, quadrant)) % n
    return local < n // 2
