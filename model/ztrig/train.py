"""Float training of the 20 sector networks with iRPROP- and the store image."""

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
import multiprocessing
import sys
import time

import numpy as np

from . import geometry as geo
from . import sample as samples
from . import store as storemod

WEIGHT_LIMIT = storemod.WORD_MAX / storemod.WEIGHT_SCALE

# iRPROP- constants
ETA_PLUS = 1.2
ETA_MINUS = 0.5
STEP_INIT = 0.05
STEP_MIN = 1e-7
STEP_MAX = 1.0


def sample_seed(seed, role, sector):
    """Training, test and evaluation samples come from separate seed streams."""
    return np.random.SeedSequence([seed, {"train": 1, "test": 2, "evaluate": 3}[role], sector])


def forward(params, x):
    w1, b1, w2, b2 = params
    h = np.tanh(x @ w1.T + b1)
    y = np.tanh(h @ w2.T + b2)
    return h, y


def gradients(params, x, target):
    w1, b1, w2, b2 = params
    h, y = forward(params, x)
    dy = 2.0 * (y - target) * (1.0 - y * y)
    dh = (dy @ w2) * (1.0 - h * h)
    loss = float(np.sum((y - target) ** 2))
    return loss, [dh.T @ x, dh.sum(axis=0), dy.T @ h, dy.sum(axis=0)]


def irprop_minus(params, x, target, epochs):
    steps = [np.full_like(p, STEP_INIT) for p in params]
    previous = [np.zeros_like(p) for p in params]
    history = []
    for epoch in range(epochs):
        loss, grads = gradients(params, x, target)
        for p, g, g_prev, step in zip(params, grads, previous, steps):
            same = g * g_prev
            step[same > 0] = np.minimum(step[same > 0] * ETA_PLUS, STEP_MAX)
            step[same < 0] = np.maximum(step[same < 0] * ETA_MINUS, STEP_MIN)
            g[same < 0] = 0.0
            p -= np.sign(g) * step
            np.clip(p, -WEIGHT_LIMIT, WEIGHT_LIMIT, out=p)
            g_prev[...] = g
        if epoch % 100 == 0 or epoch == epochs - 1:
            history.append((epoch, loss / x.shape[0]))
    return history


def rms_cm_deg(y, target, ranges):
    dz = (y[:, 0] - target[:, 0]) * ranges[1] / 256.0
    dtheta = np.degrees((y[:, 1] - target[:, 1]) * ranges[3] * np.pi / 65536.0)
    return float(np.sqrt(np.mean(dz ** 2))), float(np.sqrt(np.mean(dtheta ** 2)))


def train_sector(job):
    sector, seed, train_count, test_count, epochs, quadrant = job
    started = time.time()
    image = storemod.Store()
    weight_set = image.sets[sector]

    rng = np.random.default_rng(sample_seed(seed, "train", sector))
    tracks = samples.sector_tracks(rng, sector, train_count, quadrant, image.table)
    train = samples.make_sample(rng, tracks, quadrant, "nominal")
    weight_set.offset = samples.choose_offsets(train)
    found, t, r = samples.hit_inputs(train, weight_set, image.max_drift, image.crossing)
    x = samples.float_inputs(found, t, r, weight_set)
    ranges = weight_set.ranges.astype(float)
    target = samples.targets(tracks, ranges)

    init = np.random.default_rng(sample_seed(seed, "train", 100 + sector))
    params = [
        init.uniform(-0.3, 0.3, (storemod.NUM_HIDDEN, storemod.NUM_INPUTS)),
        init.uniform(-0.3, 0.3, storemod.NUM_HIDDEN),
        init.uniform(-0.3, 0.3, (storemod.NUM_OUTPUTS, storemod.NUM_HIDDEN)),
        np.zeros(storemod.NUM_OUTPUTS),
    ]
    history = irprop_minus(params, x, target, epochs)

    weight_set.w1 = storemod.quantize_weight(params[0])
    weight_set.b1 = storemod.quantize_weight(params[1])
    weight_set.w2 = storemod.quantize_weight(params[2])
    weight_set.b2 = storemod.quantize_weight(params[3])

    rng = np.random.default_rng(sample_seed(seed, "test", sector))
    test_tracks = samples.sector_tracks(rng, sector, test_count, quadrant, image.table)
    test = samples.make_sample(rng, test_tracks, quadrant, "nominal")
    found_t, t_t, r_t = samples.hit_inputs(test, weight_set, image.max_drift, image.crossing)
    x_test = samples.float_inputs(found_t, t_t, r_t, weight_set)
    target_test = samples.targets(test_tracks, ranges)
    _, y_train = forward(params, x)
    _, y_test = forward(params, x_test)
    report = {
        "sector": sector,
        "train_tracks": train_count,
        "test_tracks": test_count,
        "epochs": epochs,
        "offsets": [int(v) for v in weight_set.offset],
        "train_rms_z_cm_theta_deg": rms_cm_deg(y_train, target, ranges),
        "test_rms_z_cm_theta_deg": rms_cm_deg(y_test, target_test, ranges),
        "hit_fraction": float(found.mean()),
        "loss_history": history,
        "seconds": round(time.time() - started, 1),
        "max_abs_weight": float(max(np.abs(p).max() for p in params)),
    }
    return sector, weight_set, report


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m ztrig.train")
    parser.add_argument("--out", required=True, help="store image to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--train", type=int, default=50000, help="training tracks a sector")
    parser.add_argument("--test", type=int, default=10000, help="test tracks a sector")
    parser.add_argument("--epochs", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sectors", default="0-19")
    parser.add_argument("--report", default="build/model/train.json")
    args = parser.parse_args(argv)

    first, _, last = args.sectors.partition("-")
    sectors = list(range(int(first), int(last or first) + 1))
    quadrant = 0
    jobs = [(s, args.seed, args.train, args.test, args.epochs, quadrant) for s in sectors]
    started = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(train_sector, jobs, chunksize=1)

    image = storemod.Store()
    reports = []
    for sector, weight_set, report in sorted(results, key=lambda r: r[0]):
        image.sets[sector] = weight_set
        reports.append(report)
        z, theta = report["test_rms_z_cm_theta_deg"]
        print(f"sector {sector:2d}: test RMS z {z:.2f} cm, theta {theta:.2f} deg, "
              f"offsets {report['offsets']}, {report['seconds']} s")

    command = "PYTHONPATH=model python3 -m ztrig.train " + " ".join(argv)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    image.write_hex(args.out, command)
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as f:
        json.dump({"command": command, "seconds": round(time.time() - started, 1), "sectors": reports}, f, indent=1)
    print(f"wrote {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
