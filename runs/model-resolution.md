# Model resolution and link losses

The z resolution of the single-track evaluation was 13.41 cm and fell to 28.8 cm at four tracks a window.
We checked the four-track figure for a bookkeeping fault first and then worked out where the single-track
figure comes from. Neither figure hides a bug. The single-track resolution is what the integer window
position of the stereo hits allows, and at four tracks a window the other tracks of the event win the
fastest-hit search. The changes that the fixed arithmetic leaves open gained less than 2%: one sector a
curvature bin and more training tracks.

## Four tracks a window

`ztrig.evaluate` now traces the hit that the fastest-hit search took for every track and superlayer back
to its source in the writer's link simulation (`picked_sources` in `model/ztrig/evaluate.py`, unit test
`test_evaluate`). Results are taken per track slot and compared with the truth of the same track index.
With the old weights (`0a9e99a`) and the evaluation code of `be79c12`
(`python3 -m ztrig.evaluate --out build/model/evaluate-before.json`),
nominal background, four tracks in each of 2,000 windows:

| Fastest hit from | SL0 | SL1 | SL2 | SL3 | SL4 | SL5 | SL6 | SL7 | SL8 |
|---|---|---|---|---|---|---|---|---|---|
| the track itself | 0.502 | 0.466 | 0.509 | 0.556 | 0.597 | 0.639 | 0.665 | 0.698 | 0.727 |
| another track, same window | 0.385 | 0.351 | 0.295 | 0.249 | 0.216 | 0.188 | 0.166 | 0.147 | 0.127 |
| a track of the next window | 0.064 | 0.131 | 0.145 | 0.144 | 0.132 | 0.121 | 0.115 | 0.101 | 0.087 |
| background | 0.015 | 0.021 | 0.019 | 0.021 | 0.018 | 0.016 | 0.016 | 0.015 | 0.018 |
| no hit | 0.035 | 0.031 | 0.033 | 0.031 | 0.038 | 0.035 | 0.038 | 0.040 | 0.042 |

```
nominal  4 a window: 8000 tracks, ... z RMS fixed 28.79 float 28.79 cm
    tracks with a hit of another track or background 0.900, z RMS fixed 12.31 cm without (796),
    30.07 cm with (7197), per slot 28.22 29.07 27.96 29.88
```

The 10% of tracks that kept their own hits reach 12.31 cm, as good as single tracks, and every slot is
equally poor, so the track order, truth, result slot and event times are consistent. The loss is real.
The cause is the width of the window against the track density. A 16-segment window spans 36 degrees in
superlayers 0 and 1 and 15 degrees in superlayer 8, while the four tracks of an event share the 90 degrees
of the quadrant. The tracks of one event arrive together, so a foreign hit wins whenever its drift is
shorter, which happens in 13% to 39% of the superlayers. Tracks of the next window reach into the drift
window in another 6% to 15%. 90% of the tracks take at least one foreign hit, and a network trained on
single tracks then gives nothing useful. Neither the window width nor the fastest-hit rule is a sector
parameter, so this is a limit of the architecture.

Training on crowded events would soften it at a price. A probe on the old sector 12 (scratch script under
`build/model/study`, not committed, 20,000 training tracks, 1,500 epochs, each crowded event with three
more tracks at the same event time and four in the next window) gave:

| Training events | z RMS, single tracks | z RMS, crowded events |
|---|---|---|
| single tracks | 13.48 cm | 27.80 cm |
| half crowded | 14.19 cm | 22.31 cm |
| all crowded | 15.44 cm | 22.12 cm |

Even the crowded training leaves 22 cm at four tracks a window, and it costs 5% to 15% on single tracks,
so we kept single-track training. The occupancy at which the card should be best is for the trigger group
to choose.

## Single-track resolution

The z information of a track sits in the four stereo superlayers. A stereo wire turns by
`z tan(alpha) / R` in azimuth, so one segment width corresponds to `pitch / tan(alpha)` in z:

| Superlayer | R (cm) | N | Segment (cm) | Stereo (mrad) | z per segment (cm) | z per 2 ns of drift (cm) |
|---|---|---|---|---|---|---|
| 1 (U) | 30.7 | 160 | 1.206 | 45.4 | 26.5 | 0.18 |
| 3 (V) | 53.4 | 224 | 1.498 | 55.3 | 27.1 | 0.14 |
| 5 (U) | 75.9 | 288 | 1.656 | 64.3 | 25.7 | 0.12 |
| 7 (V) | 98.4 | 352 | 1.756 | 74.0 | 23.7 | 0.11 |

The position input is the whole number `r = g - centre`, and the window centre drops the eight fraction
bits of the crossing position `p`. The difference of two whole-number roundings leaves a triangular error
two segments wide (RMS of 0.41 segment), about 10 to 11 cm in z at each stereo superlayer. A straight-line
fit of `z0` and `cot(theta)` through the four stereo radii then gives 14.6 cm at the beam line, and 12.6 cm
with the generated spread of `z0` and `theta` as prior. A known crossing fraction would bring this to
10.3 and 9.5 cm. The drift time could do far better (the drift error of 160 um is 0.2 to 0.35 cm in z),
but without the crossing fraction the network does not know where the wire sits relative to the track,
and the fastest hit does not say on which side of its wire the track passed. So the drift time adds
little, and the 13.4 cm is close to what the segment positions alone give.

Probes on the old sector 12 (curvature bins 4 and 5, 0.38 to 0.58 GeV) with the same scratch script,
20,000 training and 10,000 test tracks, 2,000 epochs unless noted:

| Probe | z RMS, test | theta RMS, test |
|---|---|---|
| As trained | 13.46 cm | 9.61 deg |
| Drift inputs held at their default | 14.17 cm | 10.14 deg |
| Position inputs held at 0 | 29.13 cm | 25.59 deg |
| 2D record without smearing | 13.24 cm | 9.42 deg |
| No background | 12.14 cm | 8.46 deg |
| Hit efficiency 1 instead of 0.95 | 12.48 cm | 8.74 deg |
| Both | 11.24 cm | 7.71 deg |
| Position default +1 or -1 instead of 0 | 13.43, 13.52 cm | 9.70, 9.80 deg |
| 100 hidden nodes (train 12.35 cm) | 13.82 cm | 9.83 deg |
| 30,000 tracks, 3,000 epochs | 13.35 cm | 9.50 deg |
| 60,000 tracks, 3,000 epochs (train 13.12 cm) | 13.15 cm | 9.39 deg |
| 20,000 tracks, 5,000 epochs | 13.37 cm | 9.57 deg |
| Position `(r*256 + 128 - (p & 255)) / 2048`, 60,000 tracks, 3,000 epochs | 10.64 cm | 7.71 deg |
| Exact track position in the window instead of `r` | 4.00 cm | 2.91 deg |

The old sector 0 (above 1.15 GeV) behaves the same: 13.42 cm as trained, 14.12 cm without drift inputs, 13.33 cm
with an exact 2D record. The remaining candidates were checked on the evaluation samples of the old
weights:

- Window offsets. The crossed segment lies inside the 16-segment window for 99.8% to 100% of the tracks
  in every superlayer of sectors 0, 3, 4, 5, 9 and 12, so no track loses its hit to a badly placed window.
- Drift scaling. The own hits span -1 to 0.9 of the drift input in superlayers 1 to 8 and -1 to 0.5 in
  superlayer 0, whose maximum drift of 70 ticks keeps the scale inside 17 bits. A float network does not
  care about this scale, and the fixed-point ratio stays at 1.000.
- Hits. 61% of the tracks have all nine hits, close to the 63% that the 5% inefficiency alone leaves.
  Tracks with all four stereo hits of their own reach 11.50 cm, tracks that miss one stereo hit 15.84 cm,
  and the 10% with a background or neighbour hit in a stereo superlayer 20.44 cm.
- Sector width. The resolution is flat in momentum (13.35, 13.56, 13.50 and 13.21 cm from 0.3 to 5 GeV),
  and old sectors that differed only in azimuth differ no more than neighbouring curvature groups do
  (13.15 and 13.59 cm for sectors 0 and 10, 13.44 and 13.16 cm for 3 and 13), as the chamber is symmetric
  in azimuth. A sector of one curvature bin instead of two gained 0.2 to 0.25 cm in a
  probe on bins 4 and 5 (13.27 and 13.32 against 13.52 cm, 30,000 tracks, 3,000 epochs).
- Training. The test RMS moved by 0.1 cm from 2,000 to 5,000 epochs, and a larger network overfits.
  The gap between training and test closes at 60,000 tracks, which gains 0.2 cm over 30,000.
- Generator. The stereo shift and drift distance follow the chamber as described in the model chapter.
  The chamber has no end plates, but end plates could only take hits away. With flat end plates at
  +161 and -73 cm (the 35 to 123 degree range in which straight tracks from the origin cross all nine
  superlayers, reference paper Section IV-B, at its outer radius of about 113 cm, Section II-B), 8.9% of
  the tracks would lose an outer superlayer. So the missing end plates do not explain the figure, and we left the generator as it is.

## Fix

The sector table now gives every curvature bin its own sector in all four azimuth bins, and the four
spare sets serve the lowest momenta at the edges of the half chamber (bins 6 and 7 in `phi_bin` 0, bins 8
and 9 in `phi_bin` 3), where up to 27% of the tracks curl out before superlayer 8. Training uses 50,000
tracks a sector instead of 30,000.

```
PYTHONPATH=model python3 -m ztrig.train --out tests/cases/weights.hex --jobs 4 --report build/model/train.json
wrote tests/cases/weights.hex in 1014 s
PYTHONPATH=model python3 -m ztrig.evaluate
bar fixed z RMS <= 1.05 x float z RMS: met in every sector and overall
```

The training ran at commit `9a05fa4` in 1,014 s on four cores, and the weights are committed as
`45e378e`. The training RMS averages 12.95 cm and the test RMS 13.17 cm over the 20 sectors, and the mean
squared error fell by 3.5% from epoch 1,000 to epoch 3,000, so the networks are close to converged. Eight
sectors have a weight at the Q5.12 limit of 32, as ten of the old sectors had. The limit costs nothing we
can see: a probe on the new sector 0 with the limit lifted gave 12.86 cm against 12.80 cm with it (50,000
tracks, 3,000 epochs).

The bar of the evaluation was seen to fail once, in the first version of this record: with `tanh16`
reading `|a| >> 11` in a copy of the model under `build/model/fault`, every sector reported `MISS` (ratio
2.0 to 2.2) and the command exited 1.

The old figures come from the same evaluation code on the old weights (`0a9e99a`) with
`--out build/model/evaluate-before.json`. Both evaluations use the same seeds, so the link-level runs see
the same tracks and hits.

## Before and after

Single tracks, 5,000 a sector from the evaluation seed stream, 100,000 in all:

| Figure | Before, fixed | Before, float | After, fixed | After, float |
|---|---|---|---|---|
| z RMS, all sectors | 13.41 cm | 13.41 cm | 13.19 cm | 13.18 cm |
| theta RMS, all sectors | 9.53 deg | 9.53 deg | 9.40 deg | 9.40 deg |
| z RMS, best and worst sector | 13.02, 13.94 cm | 13.02, 13.94 cm | 12.73, 13.74 cm | 12.73, 13.74 cm |
| Fixed minus float z, RMS | 0.141 cm | | 0.138 cm | |
| Fixed over float z, every sector | 1.000 | | 1.000 | |

The sector numbers changed meaning, so the sectors are listed after the change only. The old sectors
ranged from 13.02 to 13.94 cm (previous version of this record).

| Sector | Curvature bin, charge, pT (GeV) | Hit fraction | z fixed (cm) | z float (cm) | Ratio | theta fixed (deg) | theta float (deg) |
|---|---|---|---|---|---|---|---|
| 0 | 0, positive, above 2.30 | 0.947 | 12.98 | 12.98 | 1.000 | 9.53 | 9.53 |
| 1 | 1, positive, 1.15 to 2.30 | 0.948 | 13.35 | 13.35 | 1.000 | 9.80 | 9.79 |
| 2 | 2, positive, 0.77 to 1.15 | 0.947 | 13.21 | 13.21 | 1.000 | 9.54 | 9.54 |
| 3 | 3, positive, 0.58 to 0.77 | 0.947 | 13.27 | 13.27 | 1.000 | 9.62 | 9.62 |
| 4 | 4, positive, 0.46 to 0.58 | 0.947 | 13.28 | 13.27 | 1.000 | 9.49 | 9.49 |
| 5 | 5, positive, 0.38 to 0.46 | 0.948 | 13.41 | 13.40 | 1.000 | 9.38 | 9.38 |
| 6 | 6, positive, 0.33 to 0.38 | 0.947 | 13.14 | 13.14 | 1.000 | 9.37 | 9.37 |
| 7 | 7, positive, 0.29 to 0.33 | 0.948 | 13.13 | 13.13 | 1.000 | 9.04 | 9.04 |
| 8 | 8, negative, 0.29 to 0.33 | 0.948 | 13.09 | 13.09 | 1.000 | 8.94 | 8.94 |
| 9 | 9, negative, 0.33 to 0.38 | 0.948 | 13.14 | 13.14 | 1.000 | 9.25 | 9.24 |
| 10 | 10, negative, 0.38 to 0.46 | 0.948 | 13.23 | 13.23 | 1.000 | 9.39 | 9.39 |
| 11 | 11, negative, 0.46 to 0.58 | 0.946 | 12.96 | 12.96 | 1.000 | 9.49 | 9.49 |
| 12 | 12, negative, 0.58 to 0.77 | 0.947 | 13.46 | 13.46 | 1.000 | 9.54 | 9.53 |
| 13 | 13, negative, 0.77 to 1.15 | 0.946 | 13.12 | 13.12 | 1.000 | 9.64 | 9.65 |
| 14 | 14, negative, 1.15 to 2.30 | 0.948 | 13.34 | 13.34 | 1.000 | 9.48 | 9.48 |
| 15 | 15, negative, above 2.30 | 0.949 | 12.73 | 12.73 | 1.000 | 9.54 | 9.54 |
| 16 | 7 in `phi_bin` 0 | 0.918 | 13.05 | 13.04 | 1.000 | 9.06 | 9.06 |
| 17 | 6 in `phi_bin` 0 | 0.945 | 13.14 | 13.14 | 1.000 | 9.16 | 9.16 |
| 18 | 8 in `phi_bin` 3 | 0.909 | 13.74 | 13.74 | 1.000 | 9.50 | 9.50 |
| 19 | 9 in `phi_bin` 3 | 0.945 | 12.91 | 12.91 | 1.000 | 9.24 | 9.23 |

With the writer's link simulation, 2,000 windows, all tracks inside the quadrant (99.85% and more):

| Background | Tracks a window | z before, fixed / float (cm) | theta before (deg) | z after, fixed / float (cm) | theta after (deg) | z after, tracks with own hits only (cm) |
|---|---|---|---|---|---|---|
| nominal | 1 | 15.47 / 15.47 | 11.33 | 15.42 / 15.42 | 11.03 | 12.75 (64% of tracks) |
| nominal | 4 | 28.79 / 28.79 | 22.40 | 28.32 / 28.33 | 22.00 | 12.07 (10%) |
| full | 1 | 25.64 / 25.65 | 21.17 | 25.67 / 25.67 | 20.98 | 13.94 (6%) |
| full | 4 | 33.19 / 33.19 | 27.61 | 32.59 / 32.58 | 27.21 | 20.73 (2%) |

The lost track hits are unchanged (1.8%, 7.5%, 17.7% and 47.1%), because the links do not depend on the
weights. At full background a background hit wins in 19% to 30% of the superlayers even with one track a
window, and the sender queue loses 11% (one track a window) and 35% (four) of the track hits.

## Still weak

- Single-track z resolution of 13.19 cm and theta resolution of 9.40 degrees, against 1.4 to 1.7 cm in
  the reference paper (Sections III-E and IV-D), whose sectors are 1 degree wide in azimuth and narrow in
  momentum, and whose z and theta ranges are narrowed by a chain of three networks. The cause is the
  whole-number position input described above, and no sector parameter can restore the crossing
  fraction. A position input of `(r*256 + 128 - (p & 255)) * 32` instead of `r * 8192` would need a
  change of the track arithmetic chapter and of the preprocessor (a subtraction of the eight fraction bits
  of `p`, no product). In the probes it gave 10.64 cm against 13.15 cm on the old sector 12 (60,000
  tracks) and 10.45 cm against 13.30 cm on the new sector 3 (50,000 tracks), about a fifth better. The
  left-right ambiguity of the drift time would still remain.
- Four tracks a window: 28.32 cm, and 32.59 cm at full background. This is a limit of the 16-segment window
  and the fastest-hit rule. Without retraining, cutting the candidates of the writer's run to a window of
  -2 to 1 segments in the axial and -5 to 4 in the stereo superlayers only reaches 23.84 cm (15.42 to
  14.52 cm at one track a window), because the stereo hits of one track spread over about ten segments.
  Training on crowded events reaches about 22 cm at a cost of 5% to 15% on single tracks (probe above).
- Full background with one track a window: 25.67 cm. Background wins the fastest-hit search in a fifth to
  a third of the superlayers and the sender queue loses 11% of the track hits.

## Not covered

- The probes ran on one or two sectors each, with one seed, from a scratch script under `build/model/study`
  that is not committed. Their figures show the size of each effect, not a final resolution.
- The generator was not changed. Its hit efficiency of 0.95, nominal background of 2 M hits a second and
  2D-finder resolution are the model's own choices, and the probes above give their weight.
- End plates and a non-linear relation between drift distance and drift time are not modelled. We expect
  both to worsen the figures. The reference paper found its resolution about a third worse with a full
  chamber simulation, most of it from the non-linear drift relation (Section III-E).
- The unquantized float weights are not kept, so the loss from weight rounding alone is not measured.
- Quadrants 1 to 3 are not evaluated. The crossing formula is exactly rotation invariant in steps of a
  quadrant, and every sector was trained and evaluated in quadrant 0.
- The `commit` field of `build/model/evaluate.json` records the checkout's head, which in a shared checkout
  can be a commit of another unit. The figures above name the model and weight commits instead.
