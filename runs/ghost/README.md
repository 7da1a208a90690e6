# Ghost rejection on rendered scenes

The ghost test replaces a pixel by its short exposure where the two exposures disagree beyond the noise table `N`. We checked it on two scenes made for the purpose, a car approaching by day (`plate_approach_day`) and a car crossing at night with its headlights over dark asphalt (`headlight_crossing_night`), at the smallest and the largest exposure ratio that the builder settles on. Every run below is `make ghost-figures` at full size with the default `g`, the default noise table (`m = 2.75`) and the default registers; each section names its commit. The latest is that of commit `aedea04`, where the test first meets both bars at every settled ratio.

```sh
make ghost-figures    # python3 model/ghost_figures.py --geometry full --out build/ghost
```

The run takes under ten minutes, about five of them for the ratio survey, and exits non-zero when a bar is missed or cannot be measured.

## Two bounds per code, commit aedea04: every bar met

The miss at ratio 11.00 below came from one threshold per code serving both
signs of the difference. Commit `aedea04` splits it: an entry of `N` bounds how
far its code reads above the true level and its low 15 bits how far below, so
a long above the short is tested against `N[zL] + V[zS]` and a short above the
long against `N[zS] + V[zL]` (specification, Radiance merge, Ghost rejection).
The saturated-short test gains `N[1023]` for the short's own noise. Only entry
1 of the default table changes, from 14.64 stops to 17.77 stops with 1.77
stops below, and `--fit-m` keeps `m = 2.75`. We ran `make ghost-figures` on
that commit in 586 s.

| Scene | Ratio | Pair | Detected (at least 95%) | Still replaced (at most 0.1%) | Unmoved parts replaced |
|---|---|---|---|---|---|
| plate_approach_day | 1.00 | 610 / 610 | 17,019 of 17,023 (99.977%) | 501 of 8,881,458 (0.0056%) | 501 of 8,767,147 (0.0057%) |
| plate_approach_day | 11.00 | 2,024 / 184 | 151,866 of 152,078 (99.861%) | 323 of 1,943,261 (0.0166%) | 363 of 2,224,664 (0.0163%) |
| headlight_crossing_night | 1.00 | 25,600 / 25,600 | 2,887 of 2,887 (100%) | 206 of 8,941,238 (0.0023%) | 256 of 8,890,642 (0.0029%) |
| headlight_crossing_night | 11.00 | 25,600 / 2,327 | 1,274,398 of 1,275,514 (99.913%) | 732 of 8,879,621 (0.0082%) | 39 of 243,506 (0.0160%) |

```
  plate_approach_day           11.00 2024/184       151866 / 152078     99.861%      323 / 1943261    0.0166%     363 / 2224664    0.0163%
      noise-free black        21103 / 21103     100.000%
      noise-free inside      127791 / 128003     99.834%
      noise-free saturated     2972 / 2972      100.000%
  plate_approach_day at ratio 11.00: 212 missed
    inside / long clipped          211  zL 1..1022 (median 1), zS 6..942 (median 299), difference 2.04..39.58 times the threshold
    inside / inside                  1  zL 244..244 (median 244), zS 39..39 (median 39), difference 2.17..2.17 times the threshold, observed 0.004..0.004 stop (median 0.004) short of the threshold
PASS
```

The black short below the bumper, caught in 68.9% of its pixels before, is now
caught in all 21,103. Its observed short of 1 takes the 1.77 stops below
instead of the 14.64 above. The eligible counts change with the thresholds,
because a pixel counts for detection when its noise-free difference exceeds
twice the threshold of its own sign; that is why the day scene has 152,078
eligible pixels at 11.00 where the symmetric table had 137,438. Still pixels
are replaced a little more often on the night scene at 11.00 (732 against 632
of 8.9 million), still far under the bar. Almost every remaining miss has a
long code that noise moved to 0 or 1023, where the test does not apply.

At ratio 448, the largest that the builder set in any frame of the survey, we
ran `model/ghost_figures.py --geometry full --ratios 448` on the same commit
(90 s). Both bars are met, with detection up from 98.016% to 99.632% on the
day scene.

| Scene | Ratio | Pair | Detected | Still replaced |
|---|---|---|---|---|
| plate_approach_day | 448 | 2,395 / 5 | 120,477 of 120,922 (99.632%) | 709 of 1,208,728 (0.0587%) |
| headlight_crossing_night | 448 | 25,600 / 57 | 285,466 of 286,344 (99.693%) | 1,334 of 2,068,505 (0.0645%) |

The closed-loop survey is unchanged (settled range 1.00 to 11.00). The crop
`plate_crop.png` comes out identical to that of 52e4b2c below, because the
plate area has no short near black.

## Release 1.1, commit 52e4b2c: detection missed at ratio 11.00

We ran `make ghost-figures` again in a worktree of commit 52e4b2c (the model
and the default tables are those of 6563152 bit for bit) in 337 s. The scene
folder now also holds `passing_car_fast`, the scene of the top-level ghost
case, and the builder settles on it at ratios of 8.14 to 11.00, so the
largest settled ratio is 11.00 instead of 7.17. At 11.00 the day scene
misses the detection bar, and the script exits with FAIL.

| Scene | Ratio | Pair | Detected (at least 95%) | Still replaced (at most 0.1%) | Unmoved parts replaced |
|---|---|---|---|---|---|
| plate_approach_day | 1.00 | 610 / 610 | 17,173 of 17,177 (99.977%) | 501 of 8,881,458 (0.0056%) | 501 of 8,767,147 (0.0057%) |
| plate_approach_day | 11.00 | 2,024 / 184 | 129,742 of 137,438 (94.400%), **missed** | 318 of 1,943,261 (0.0164%) | 360 of 2,224,664 (0.0162%) |
| headlight_crossing_night | 1.00 | 25,600 / 25,600 | 2,914 of 2,914 (100%) | 206 of 8,941,238 (0.0023%) | 256 of 8,890,642 (0.0029%) |
| headlight_crossing_night | 11.00 | 25,600 / 2,327 | 1,274,086 of 1,275,353 (99.901%) | 632 of 8,879,621 (0.0071%) | 38 of 243,506 (0.0156%) |

```
exposure survey: 90 frames per scene in the closed loop, scene frames 0 to 5 repeated, settled = last 12 (267 s)
  passing_car_fast           1536/16       554/57          8.14 .. 11.00   9      8.14 .. 34.91
  settled range 1.00 .. 11.00
  plate_approach_day           11.00 2024/184       129742 / 137438     94.400%      318 / 1943261    0.0164%     360 / 2224664    0.0162%
      noise-free black        14537 / 21103      68.886%
      noise-free inside      112233 / 113363     99.003%
      noise-free saturated     2972 / 2972      100.000%
    black / inside                6566  zL 72..907 (median 245), zS 0..0 (median 0), difference 2.23..6.11 times the threshold, observed 8.037..12.160 stop (median 10.214) short of the threshold
FAIL plate_approach_day at ratio 11.00: 94.400% detected
```

The cause is the one found at 7.17 below (Missed pixels), now large enough
to miss the bar. At 184 the dark strip below the bumper is black in the
noise-free short, and 6,566 of the 7,696 missed pixels read a short of 1 or
more. An observed short of 1 is inside the range, so the test uses `N[1]`,
which is 14.64 stops. That figure is log2 of the largest ratio, 25,600: at
that ratio a still pixel whose long code is 1 gives the short almost no
charge, and read noise alone then puts code 1 inside the central interval.
`N` is one table for both signs of the difference, so `N[1]` keeps this
downward tail although a long brighter than the short only meets the upward
one, about 1 stop.

We checked the cause with a table made by `noise.thresholds(ratio=11)`, in
which only `N[1]` changes (14.64 to 3.46 stops), loaded with `--n-file` in
the same command. Detection at 11.00 rose to 139,211 of 139,748 (99.616%),
the black short to 98.450%, and still pixels stayed at 318 replaced
(0.0164%). Such a table holds its still-pixel figure only up to ratio 11,
while the builder sets up to 448 in transients and may set 25,600, so it is
not the default. With the pairs centred on each scene's own exposure times
(`--ratios 1 11`, 375 / 34 for the day scene) the default table meets both
bars, 98.852% detected and 0.0177% still replaced, because that pair puts
less of the strip at a black short.

The release keeps the default table and lists the miss in the README. A
table for each sign of the difference would need a second EBR per merge,
which the tenth does not allow, and a table reloaded for the current ratio
turns the test off for the frames of each load.

`plate_crop.png` is now that of this run: frame 1 of `plate_approach_day`
(`k` of 2) at ratio 11.00 (2,024 / 184), pixels x 884 to 1235 and y 1142 to
1269, quad luma mapped from 15.63 to 20.48 stops, with 3,987 pixels
replaced. The release 1.0 merge on the left shows the shifted copy of every
glyph edge, and the merge with ghost rejection on the right does not. The
crop of 6563152 at 7.17, described below, is in the history of this folder.

The sections below are the run of commit 6563152, before the new scene.

## Exposure ratios

We ran the model's builder in the closed loop on every scene at full size, 90 frames each, as the testbench vectors do: frame `f + 1` is rendered with the pair built from frame `f`. The scene's frames 0 to 5 are replayed in a cycle, so the builder settles on the content that the accuracy run and the figures see instead of on a road the vehicle has left. The last 12 frames count as settled.

| Scene | Pair at the start | Pair at the end | Settled ratio | Ratios the builder set over the run |
|---|---|---|---|---|
| headlight_crossing_night | 25,600 / 12,000 | 25,600 / 25,600 | 1.00 | 1.00 to 1.81 |
| headlights_night | 1,792 / 4 | 25,600 / 14,390 | 1.78 | 1.78 to 448 |
| neutral_highlight | 1,024 / 16 | 25,600 / 5,626 | 4.55 | 4.55 to 64 |
| plate_approach_day | 320 / 40 | 931 / 400 | 1.78 to 2.35 | 1.77 to 13.11 |
| plate_low_sun | 1,536 / 16 | 301 / 42 | 7.17 | 7.17 to 34.91 |

The settled range is 1.00 to 7.17, far inside the builder's own bound of 1 to 25,600 per time. At night the builder raises both times until the long one sits at the limit of 25,600 and the short one has fewer than 80% of its non-black pixels in the lower half of its histogram, so on `headlight_crossing_night` the short time reaches the limit too and the pair stops being a high dynamic range pair. Large ratios occur only while the loop is leaving a scene's own starting pair (448 in the first frames of `headlights_night`). Note that the ratios 16 and 64 at which the noise multiple was first explored are never reached once the loop has settled.

Each ghost scene is rendered at a given ratio about the geometric mean of its own settled pair, with the long time limited to 25,600, so `plate_approach_day` runs at 610 / 610 and 1,634 / 228, and `headlight_crossing_night` at 25,600 / 25,600 and 25,600 / 3,572. Three frames are rendered per scene and ratio, with `k` of 0, 2 and 4.

## Figures

A pixel counts for detection when its noise-free exposures differ by more than twice their threshold. The noise-free code is that of the mean charge, rounded, and the threshold is `N[zL] + N[zS]` with both codes inside the range, `N[zL]` for a saturated short and `N[zL] + N[0]` for a black short, whose code counts by its bound in the direction that the bound allows. Pixels whose noise-free long code is clipped are left out. Detection is `fixed.ghost` on the noisy render of the same radiance. Still pixels are those of the same scene rendered with every motion set to zero, with the same noise draws, where both observed codes are inside the range. The last column is the same count on the moving render, over pixels whose radiance changes by less than 1% between the two samples (a moving lamp's glare reaches every pixel, so an exact comparison would leave none).

| Scene | Ratio | Pair | Detected (at least 95%) | Still replaced (at most 0.1%) | Unmoved parts replaced |
|---|---|---|---|---|---|
| plate_approach_day | 1.00 | 610 / 610 | 17,173 of 17,177 (99.977%) | 501 of 8,881,458 (0.0056%) | 501 of 8,767,147 (0.0057%) |
| plate_approach_day | 7.17 | 1,634 / 228 | 101,539 of 105,701 (96.062%) | 349 of 2,481,485 (0.0141%) | 373 of 2,850,090 (0.0131%) |
| headlight_crossing_night | 1.00 | 25,600 / 25,600 | 2,914 of 2,914 (100%) | 206 of 8,941,238 (0.0023%) | 256 of 8,890,642 (0.0029%) |
| headlight_crossing_night | 7.17 | 25,600 / 3,572 | 1,452,734 of 1,453,873 (99.922%) | 431 of 8,934,215 (0.0048%) | 46 of 257,450 (0.0179%) |

Both bars are met in every row. Split by the noise-free case, detection is as follows.

| Scene | Ratio | Both inside | Saturated short | Black short |
|---|---|---|---|---|
| plate_approach_day | 1.00 | 16,481 of 16,485 | 692 of 692 | none |
| plate_approach_day | 7.17 | 91,270 of 91,931 (99.281%) | 2,298 of 2,298 | 7,971 of 11,472 (69.482%) |
| headlight_crossing_night | 1.00 | 1,825 of 1,825 | 1,089 of 1,089 | none |
| headlight_crossing_night | 7.17 | 1,370,313 of 1,371,417 (99.919%) | 82,421 of 82,456 (99.958%) | none |

The saturated short is the case of a headlight arriving between the long and the short sample over asphalt that the long exposure still sees. It is caught in all but 35 of 83,545 pixels, and those 35 have a long code that noise pushed to 1023.

## Missed pixels

Most misses are pixels where noise moves a code to a place where the test is not asked or its threshold is large.

```
plate_approach_day at ratio 7.17: 4162 missed
  black / inside        3501  zL 44..1013 (median 153), zS 0..0 (median 0), difference 2.05..6.88 times the threshold, observed 7.218..12.325 stop (median 10.274) short of the threshold
  inside / inside        607  zL 2..4 (median 2), zS 21..365 (median 327), difference 2.27..6.82 times the threshold, observed 3.216..7.937 stop (median 3.433) short of the threshold
  inside / long clipped   54  zL 2..1022 (median 1017), zS 17..596 (median 215), difference 2.02..19.79 times the threshold
headlight_crossing_night at ratio 7.17: 1139 missed
  inside / long clipped 1067  zL 995..1022 (median 1018), zS 2..998 (median 42), difference 2.03..34.09 times the threshold
  inside / inside         37  zL 54..925 (median 599), zS 2..48 (median 2), difference 2.01..3.74 times the threshold, observed 0.004..9.927 stop (median 7.431) short of the threshold
  saturated / long clipped 35  zL 1002..1022 (median 1018), zS 1023..1023 (median 1023), difference 69.52..69.74 times the threshold
```

Each group is named by its noise-free case and the case of its observed codes, and the codes given are the noise-free ones. The largest group, 3,501 pixels of the day scene at ratio 7.17, is a black short that reads 1 or more. These are mostly red pixels of the dark strip below the bumper, whose mean charge at 228 is about 3.4 electrons, just under half a code. An observed short of 1 is inside the range, so the test uses `N[1]`, which is 14.6 stops because a code of 1 says almost nothing about the charge. The 607 pixels after them have the same cause on the long side, with a noise-free long of 2 to 4 read as 1. The groups marked "long clipped" have a long code that noise moved to 0 or 1023, where the release 1.0 rules decide and the test is not applied. At ratio 1.00 the day scene misses 4 pixels, all of that kind, and the night scene none.

## Plate crop

The crop of this run, now in the history of this folder, showed frame 1 of `plate_approach_day` (`k` of 2) at ratio 7.17 (1,634 / 228), pixels x 884 to 1235 and y 1142 to 1269, the release 1.0 merge on the left and the merge with ghost rejection on the right. Each side is the quad luma (mean of the two greens) of the merged log radiance, mapped linearly from 15.64 to 20.17 stops to 0 to 255 and doubled in both directions. The test replaces 3,439 pixels of the crop. On the left the long exposure, sampled 44 lines earlier, leaves a second, shifted copy of every glyph edge, and on the right the glyphs are single.

## Planted faults

The script was run twice on a planted fault and failed both times, with `--ratios 1 7.17`, which skips the survey and centres the pairs on each scene's own exposure times.

| Fault | Result |
|---|---|
| noise table of `N_DEFAULT // 4`, loaded with `--n-file` | still replaced 27.0% to 32.6% in every row, FAIL |
| test applied only with both codes inside the range (the rule before clipped codes counted as bounds), in a scratch copy of `fixed.ghost` | night scene detected 75.441% at ratio 1.00 and 94.250% at 7.17, FAIL |

## The largest ratio set in any run

The figures above take the settled ratios. Read as the largest ratio that the builder sets at any time, including the frames in which the loop leaves a scene's starting pair, the largest is 448, so we also ran `--ratios 448` about each scene's own exposure times (same commit). Both bars are met there too. Detection was 118,523 of 120,922 (98.016%) for the day scene at 2,395 / 5 and 285,466 of 286,344 (99.693%) for the night scene at 25,600 / 57, and still pixels were replaced 708 of 1,208,728 times (0.0586%) and 1,334 of 2,068,505 times (0.0645%).

## The new scenes in the accuracy run

`make accuracy` at commit `85aaa4f` (same model) passes with the two scenes added. `plate_approach_day` is 99.836% within one code overall, worst frame 99.436% (frame 1), max error 232, decisions differing on 0.0001% at most. `headlight_crossing_night` is 99.978%, worst frame 99.955% (frame 1), max error 183, 0.0009% at most. `make model-test` and `make accuracy-short` pass.

## Not checked

Only the nominal sensor, the default tables and the default registers were run, three frames per scene and ratio. The renderer samples each exposure at one instant, so motion blur within an exposure is not modelled, and at night the long exposure spans the whole frame. The black-short case alone is detected in only 69.5% of the day scene's pixels at ratio 7.17, although the overall figure meets the bar. The figures at the smallest ratio are small counts for the night scene (2,914 pixels), because at ratio 1.00 the two samples are only `k` lines apart. The RTL was not run here.
