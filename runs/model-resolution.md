# Model resolution and link losses

Training (commit `b14fa9b` code, weights committed as `0a9e99a`):

```
PYTHONPATH=model python3 -m ztrig.train --out tests/cases/weights.hex --jobs 2 --report build/model/train.json
```

Evaluation (commit `56daa18`):

```
PYTHONPATH=model python3 -m ztrig.evaluate
```

Training ran on two cores in 1,111 s, so the four-core figure is about 9 minutes. Each sector got
30,000 training tracks and 10,000 test tracks from separate seed streams, 3,000 full-batch iRPROP-
epochs, and its window offsets from the crossed segments of the training tracks. The evaluation
draws 5,000 tracks a sector from a third seed stream, which neither training nor any setting used.
Every track is a single event with nominal background around its crossings.

## Fixed point against float

| Sector | z fixed (cm) | z float (cm) | Ratio | theta fixed (deg) | theta float (deg) |
|---|---|---|---|---|---|
| 0 | 13.15 | 13.15 | 1.000 | 9.61 | 9.61 |
| 3 | 13.44 | 13.44 | 1.000 | 9.45 | 9.45 |
| 9 | 13.27 | 13.27 | 1.000 | 9.12 | 9.12 |
| 12 | 13.94 | 13.94 | 1.000 | 9.80 | 9.80 |
| 19 | 13.18 | 13.18 | 1.000 | 9.51 | 9.50 |
| All 20, 100,000 tracks | 13.41 | 13.41 | 1.000 | 9.53 | 9.53 |

The other sectors lie between 13.02 and 13.64 cm with a ratio of 1.000 (full table in
`build/model/evaluate.log`, not committed). The bar, fixed-point z RMS at most 1.05 times the float
z RMS, is met in every sector and overall. The RMS of fixed minus float z on the same tracks is
0.141 cm, about 1% of the resolution, so the quantization adds nothing visible.

The evaluation was seen to fail once: with `tanh16` reading `|a| >> 11` in a copy of the model under
`build/model/fault`, every sector reports `MISS` (ratio 2.0 to 2.2) and the command exits 1.

## Absolute resolution

The z resolution of 13.4 cm is far from the 2 cm of the reference paper's expert networks. Our
sectors are wide (a whole 45 degree half of the quadrant and up to two curvature bins), the inputs
are one fastest segment and one drift time a superlayer, and the generator has no end plates. We
have not studied which of these limits the figure. Longer training did not move it much on the
trial runs of sector 3 (12.98 and 13.11 cm test RMS for twice the tracks or twice the epochs,
against 13.13 cm). The evaluation sample of sector 3 was looked at once, on a trial image, before
the final run. No setting was chosen from it.

## Link-level losses

`ztrig.evaluate` also runs the writer on 2,000 windows with every track of the window in one event.

| Background | Tracks a window | Track hits lost | By cause | Flagged tracks | Missing a superlayer | z RMS fixed / float (cm) |
|---|---|---|---|---|---|---|
| nominal | 1 | 1.83% | 350 second in window, 27 outside half | 0.15% | 41.6% | 15.47 / 15.47 |
| nominal | 4 | 7.49% | 6,132 second in window, 67 outside half, 2 overflow | 0.09% | 26.0% | 28.79 / 28.79 |
| full | 1 | 17.7% | 2,278 overflow, 1,340 second in window | 0.15% | 67.7% | 25.64 / 25.65 |
| full | 4 | 47.1% | 28,966 overflow, 9,953 second in window | 0.09% | 93.8% | 33.19 / 33.19 |

The flagged tracks are those whose 2D azimuth falls outside the quadrant. No link error is injected
here. The missing-superlayer fraction includes the 5% hit inefficiency of each superlayer, which
alone leaves 37% of tracks short of a hit.

With four tracks in every window the z resolution is lost (28.8 cm is close to the 28.9 cm spread of
the generated z). The hits of the other tracks of the same and the neighbouring windows fall into the
16-segment windows with shorter drift times and are taken as the fastest hit. The networks were
trained on single tracks and never saw this. The one-report-per-window rule of the sender also drops
6,132 track hits when tracks of neighbouring windows share a segment. At the full link rate the queue
overflow dominates.

## Not covered

- The resolution at four tracks a window is listed as a weakness of the training sample, not as a
  miss of the bar, because the bar compares fixed and float on the same tracks and holds there too.
  Training on events with several tracks was not tried.
- The float reference uses the quantized weights, as the track arithmetic chapter defines it. The
  unquantized float weights are not kept, so the loss from weight rounding alone is not measured.
- Quadrants 1 to 3 are not evaluated. The crossing formula is exactly rotation invariant in steps of
  a quadrant, and every sector was trained and evaluated in quadrant 0.
