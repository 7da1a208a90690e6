# Accuracy of the bit-exact model

Run on 2026-12-21 with the model committed together with this record.

We compared the bit-exact model with the floating-point model on the three rendered scenes at full size (2048 x 1536, 16 x 12 tiles), six frames each, with the offset `k` cycling through 0 to 4 and the default registers and response table. The first frame of each scene uses the default curves, and the later ones use curves built from the previous frame.

```sh
python3 model/run_accuracy.py --geometry full --frames 6
```

The target is met on every frame of every scene, and the green clipping check passes.

| Scene | Overall within one code | Worst frame | Max error |
|---|---|---|---|
| plate_low_sun | 99.935% | 99.842% (frame 3) | 24 |
| headlights_night | 99.9998% | 99.9995% (frame 4) | 21 |
| neutral_highlight | 99.798% | 99.284% (frame 0) | 38 |

## plate_low_sun

| Frame | Within one code | Pixels off by more | Max error |
|---|---|---|---|
| 0 | 99.978% | 698 | 14 |
| 1 | 99.964% | 1,119 | 24 |
| 2 | 99.906% | 2,956 | 10 |
| 3 | 99.842% | 4,964 | 9 |
| 4 | 99.948% | 1,649 | 8 |
| 5 | 99.975% | 794 | 6 |

## headlights_night

| Frame | Within one code | Pixels off by more | Max error |
|---|---|---|---|
| 0 | 99.9999% | 3 | 21 |
| 1 | 99.9999% | 4 | 2 |
| 2 | 99.9999% | 4 | 2 |
| 3 | 99.9999% | 3 | 2 |
| 4 | 99.9995% | 15 | 3 |
| 5 | 99.9999% | 3 | 2 |

## neutral_highlight

| Frame | Within one code | Pixels off by more | Max error | Patch greens clamped |
|---|---|---|---|---|
| 0 | 99.284% | 22,521 | 19 | 0 |
| 1 | 99.889% | 3,494 | 23 | 25 |
| 2 | 99.920% | 2,504 | 19 | 22 |
| 3 | 99.890% | 3,456 | 32 | 16 |
| 4 | 99.877% | 3,856 | 38 | 22 |
| 5 | 99.927% | 2,286 | 26 | 26 |

The neutral patch holds 187,272 green pixels. Its median `Lout` is about 15,170 (3,793 codes for green), below the top knot, and the mean offset of green from the quad luma is zero to four decimals. The few greens that clamp are noise, mostly from the short exposure, which reads about 18 in the patch and still gets a fifth of the merge weight. With the four-pixel mean as luma, the same check on the short geometry finds all 1,332 patch greens clamped and an offset of 0.40 stop, so it fails as it should.

## Excerpt

```
scene neutral_highlight (10.8 s)
  frame   within-1  >1 px  max  clamped  shift  next exposure (float)
      0   99.2841%  22521   19      871     13  (2048, 32) (2048, 32)
      1   99.8889%   3494   23    68590     12  (2048, 32) (2048, 32)
  overall 99.7980%, worst frame 0 at 99.2841%, max error 38
  green frame 1: 187272 greens in the neutral patch, Lout median 15166, green median 3793 max 4095, offset -0.0000 stop, 25 clamped
scene plate_low_sun (13.9 s)
  overall 99.9355%, worst frame 3 at 99.8422%, max error 24
PASS
```

## Where the misses come from

The misses fall into two groups. In the first frame of each scene, every pixel that is more than one code off has a gain `2^(x - L)` above four, and in later frames about half or more of them do. `Lout` and the knots are rounded to a quarter code, and a pixel several stops above its quad's luma multiplies that rounding. These are edge pixels and, in deep shade, black long pixels whose short pixel reads a noise code of 1 or more. The merge takes the short exposure alone there, six stops above the neighbors. The black patch of `neutral_highlight` makes 0.7% of its first frame such pixels, which is why frame 0, tone-mapped with the default curves, is the worst.

The rest come from the intensity weight. `q = (e * IW_SLOPE) >> 16` is floored, so `wi` is always up to one step too high, and near the floor of 16 that is a 5% weight error. Where the neighbor tiles' curves differ by a thousand knot units, `Lout` moves by up to 20 knot units. We tried rounding `q` instead (adding 32768 before the shift) in a scratch copy of the model:

| Pixels off by more than one code | Frame 1 | Frame 2 |
|---|---|---|
| plate_low_sun, as specified | 1,119 | 2,956 |
| plate_low_sun, rounded `q` | 843 | 1,518 |
| neutral_highlight, as specified | 3,494 | 2,504 |
| neutral_highlight, rounded `q` | 1,598 | 1,791 |

The specification is unchanged, because the target is met without it.

## Short geometry

`python3 model/run_accuracy.py --geometry short --frames 6` runs in about one second and passes. Its worst frame is 99.101% (`neutral_highlight`, frame 0), for the same reason as at full size.

## Not checked

Only the default registers and the default response table were run. Global mode (`TONE_CTRL.local` clear) is covered by a unit test against a scalar reference, not by this comparison. Exposure pairs are reported but not fed back, because the frames use fixed exposure times.

# Accuracy with ghost rejection

Run with the model of commit `c4b628a` (ghost test on in every frame with the default noise table, `m = 2.75`), the same scenes, seeds and registers as above.

```sh
make accuracy    # python3 model/run_accuracy.py --geometry full --frames 6
```

The target is still met on every frame of every scene, and the green clipping check passes. The two models decide differently on at most 0.0003% of the pixels of a frame (6 of 3,145,728), which is where rounding moves a pixel across its threshold.

| Scene | Overall within one code (release 1.0) | Overall (ghost on) | Worst frame (ghost on) | Max error (release 1.0, ghost on) | Ghost pixels per frame | Decisions differ, worst frame |
|---|---|---|---|---|---|---|
| plate_low_sun | 99.935% | 99.941% | 99.8745% (frame 3) | 24, 403 | 1,558 to 2,385 | 0.0003% |
| headlights_night | 99.9998% | 99.9999% | 99.9997% (frame 1) | 21, 21 | 240 to 263 | 0.0000% |
| neutral_highlight | 99.798% | 99.798% | 99.284% (frame 0) | 38, 278 | 436 to 475 | 0.0003% |

```
scene plate_low_sun (13.5 s)
  frame   within-1  >1 px  max  clamped  shift   ghosts (float)  differ  next exposure (float)
      0   99.9755%    772  403     4139     13     2385    2388  0.0001%  (768, 22) (768, 22)
      3   99.8745%   3947   17     2430     13     2190    2191  0.0000%  (768, 22) (768, 22)
  overall 99.9413%, worst frame 3 at 99.8745%, max error 403, ghost decisions differ on 0.0003% at most
scene neutral_highlight (11.2 s)
      1   99.8903%   3451  278    68693     12      465     471  0.0002%  (2048, 32) (2048, 32)
  green frame 1: 187272 greens in the neutral patch, Lout median 14939, green median 3737 max 4095, offset -0.0000 stop, 118 clamped
PASS
```

The maximum error grows from a few tens of codes to 403, because a pixel that one model replaces and the other does not differs by about its threshold, and a dark code's threshold is stops. In frame 0 of `plate_low_sun` and `neutral_highlight` every pixel more than 40 codes off lies in a quad with a differing decision (2 of 2 and 12 of 12), the others of the quad through the quad luma. These are too few to move the within-one-code figure.

The clamped greens of the neutral patch rise from 16 to 26 per frame to 98 to 121, against a limit of 187 (0.1% of 187,272). In frame 1 the test replaces 105 patch greens (0.056%), which is still-pixel replacement at ratio 64, and 101 of the 118 clamped greens are among them. A replaced green carries the short exposure's upward noise alone. With the test off the same frame clamps 25.

## Not checked

Only the default registers, the default `g` and the default noise table were run, with the test on in every frame. The model's frames use fixed exposure times, so the ratio stays at the scene's own (64 to 448). The still-pixel and detection figures of the ghost test at the smallest and largest ratios are not part of this run.

# Release 1.1, commit 52e4b2c: every scene with ghost rejection

Run on 2026-12-22 with `make accuracy` in a worktree of commit 52e4b2c, in
147 s. The scene folder now holds six scenes: the three above and the ghost
scenes `headlight_crossing_night`, `passing_car_fast` and
`plate_approach_day`. The test is on in every frame with the default noise
table (`m = 2.75`), the default `g` and the default registers; the exposure
times are each scene's own, as above. The target is met in every frame of
every scene, the green clipping check passes, and the script printed PASS.

| Scene | Overall within one code | Worst frame | Max error | Ghost pixels per frame | Decisions differ, worst frame |
|---|---|---|---|---|---|
| headlight_crossing_night | 99.9782% | 99.9545% (frame 1) | 183 | 117,915 to 1,064,635 | 0.0009% |
| headlights_night | 99.9999% | 99.9997% (frame 1) | 21 | 240 to 263 | 0.0000% |
| neutral_highlight | 99.7983% | 99.2837% (frame 0) | 278 | 436 to 475 | 0.0003% |
| passing_car_fast | 99.9501% | 99.9215% (frame 2) | 477 | 5,604 to 11,858 | 0.0003% |
| plate_approach_day | 99.8359% | 99.4361% (frame 1) | 232 | 1,592 to 23,910 | 0.0001% |
| plate_low_sun | 99.9413% | 99.8745% (frame 3) | 403 | 1,558 to 2,385 | 0.0003% |

The figures of the three older scenes are those of the run of c4b628a above,
to the last digit. The worst frame of all is still frame 0 of
`neutral_highlight`, at 99.2837%. On `headlight_crossing_night` the moving
lamps change a large part of the frame between the two samples, so the test
replaces up to a third of the pixels (1,064,635 in frame 1); the two models
still decide differently on at most 0.0009% of a frame.

```
scene headlight_crossing_night (36.4 s)
      0   99.9989%     36   11        0     13   816641  816660  0.0008%  (25600, 14182) (25600, 14183)
  overall 99.9782%, worst frame 1 at 99.9545%, max error 183, ghost decisions differ on 0.0009% at most
scene neutral_highlight (16.9 s)
  overall 99.7983%, worst frame 0 at 99.2837%, max error 278, ghost decisions differ on 0.0003% at most
scene plate_approach_day (20.6 s)
  overall 99.8359%, worst frame 1 at 99.4361%, max error 232, ghost decisions differ on 0.0001% at most
PASS
```

# Two bounds per code, commit aedea04

Run on 2026-12-22 with `make accuracy` in a worktree of commit aedea04, in
204 s next to other simulations. The ghost test there takes a bound for each
sign of the difference from one entry of `N` (specification, Radiance merge,
Ghost rejection), and the float model does the same with the unrounded
entries. Scenes, frames and registers are those of the run of 52e4b2c above.
The target is met in every frame of every scene, and the script printed PASS.

| Scene | Overall within one code | Worst frame | Max error | Ghost pixels per frame | Decisions differ, worst frame |
|---|---|---|---|---|---|
| headlight_crossing_night | 99.9782% | 99.9545% (frame 1) | 183 | 117,922 to 1,064,647 | 0.0009% |
| headlights_night | 99.9999% | 99.9997% (frame 1) | 21 | 240 to 263 | 0.0000% |
| neutral_highlight | 99.7980% | 99.2837% (frame 0) | 278 | 482 to 534 | 0.0003% |
| passing_car_fast | 99.9500% | 99.9231% (frame 2) | 477 | 6,087 to 12,829 | 0.0003% |
| plate_approach_day | 99.8306% | 99.3926% (frame 1) | 232 | 1,592 to 25,835 | 0.0001% |
| plate_low_sun | 99.9413% | 99.8756% (frame 3) | 403 | 1,638 to 2,560 | 0.0003% |

The test now replaces more pixels where a short near black sits beside a
brighter long, most of all on `plate_approach_day` (25,835 against 23,910 in
frame 1) and `passing_car_fast`. The worst frame of `plate_approach_day` drops
from 99.4361% to 99.3926%; we did not trace which pixels account for the
difference. The worst frame of all is still frame 0 of `neutral_highlight`, at
99.2837%.

```
scene passing_car_fast (22.8 s)
  overall 99.9500%, worst frame 2 at 99.9231%, max error 477, ghost decisions differ on 0.0003% at most
scene plate_approach_day (26.0 s)
      1   99.3926%  19107  232    10544     12    25835   25836  0.0000%  (640, 51) (640, 51)
  overall 99.8306%, worst frame 1 at 99.3926%, max error 232, ghost decisions differ on 0.0001% at most
PASS
```
