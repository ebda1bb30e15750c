# Zone plate precision study

The full-size zone plate misses the 60 dB bar in Y because the datapath
places its taps to only about 1/160 pixel, and the zone plate's luma is
steep enough for that to move almost a third of the samples by one code.
The position error comes from every step of the chain from the face
coordinate to the tap, and most of it from the longitude and latitude cut to
18 bits per turn and the source position cut to Q.8, both by floors. No
single step gives the loss, and no single step removes it. The bar is
reached only when every step of that chain gets about two more fraction
bits and the floors become rounding, which costs more than the tenth that
the specification allows the mapping lanes.

## Method

The model rounds its output once and the reference (see "Bit-exact model",
section "Image quality") rounds its double-precision value once, so almost
every error is one code. With errors of one code only, PSNR is
48.13 dB - 10 log10(f), where f is the fraction of samples that are off.
60 dB therefore allows 6.50% of the luma samples to be off by one. The
datapath gives 29.3% in equi-angular spacing.

`davit_study` (see "Bit-exact model", section "Precision study") computes
every sample of the padded faces again with the number format of each step
as a setting, at the model's tap count and clamp decision. At the datapath
formats it gives the model's faces sample for sample (0 pixels differ in
all four jobs below), and with every step in double it gives the reference
(no error in equi-angular spacing, and 97.78 dB in cube spacing, where 16
samples round the other way at a tie). Each step was then made exact alone
(which shows what it gains), and left as the datapath has it with every
other step exact (which shows what it costs on its own). The steps are
those of "Datapath arithmetic": the face coordinate or tangent (`s`, `t`),
the rotation (`X`, `Y`, `Z`), the CORDIC, `lon18` and `lat18`, the source
position `u`, `v` with the tap offsets, the bilinear weights and the
footprint step. The accumulation is not a step of its own, because the
tap values are exact products, their sum is exact, and it is rounded once,
as the reference is.

## Cause

The same tap positions give the grid source 2.79% wrong samples (63.66 dB)
and the zone plate 29.3% (53.27 dB). The zone plate's luma swings by 200
codes at up to half a cycle per pixel, so its slope reaches about 300 codes
per pixel, and the wrong fraction follows the local frequency:

| Zone plate frequency at the tap (cycles per pixel) | Samples | Wrong, equi-angular |
|---|---|---|
| 0 to 0.05 | 36,738 | 5.4% |
| 0.10 to 0.15 | 220,600 | 22.3% |
| 0.25 to 0.30 | 172,906 | 37.3% |
| 0.45 to 0.50 | 27,988 | 27.2% |

The face region matters little (26.3% at the face centres, 31.0% at the
corners, 31.7% in the band), and face 4, which looks at the source centre
where the zone plate is slow, has 15.2%. Of the 1,476,096 luma samples of the
equi-angular job, 426,043 are off by one, 6,227 by two and 167 by three to
five.

The first tap lies 0.0063 pixel from its exact position along `u` on
average and 0.0031 pixel along `v`. Most of the `u` error is a bias of
-0.0056 pixel, because `lon18 = lon >>> 6`, `u` in Q.8 and the tap offset
all round down. One LSB of `lon18` or `lat18` is 1920/2^18 = 0.0073 pixel,
and one LSB of `u` or `v` is 0.0039 pixel. Left alone in an otherwise exact
chain, each step costs the following (rows `own-*` below): `lon18` and
`lat18` 55.63 dB, `u` and `v` in Q.8 with 8-bit weights 56.17 dB, the CORDIC
58.67 dB, `s` and `t` in Q1.16 from the tangent table 60.43 dB and the
footprint step 60.07 dB. The rotation is exact with the cube-map matrices,
so `X`, `Y`, `Z` in Q3.16 cost nothing, and the weights are exact for a
position in Q.8. Rounding in place of the floors of `lon18`, `lat18`, `u` and
`v` removes the bias and gains 2.4 dB (55.64 dB).

The format of `s`, `t` and `X`, `Y`, `Z` sets a floor. With four more bits
in every other step they give 59.51 dB, and 59.78 dB with a tangent that is
exact to half an LSB of Q1.16.

## Results

Run at commit `ed76fc5` with `make model-zoneplate-study`, serpentine order,
16x16 tiles. "Wrong" is the fraction of luma samples that differ from the
reference. The candidate is, in fraction bits, `s`, `t` and `X`, `Y`, `Z` 18,
CORDIC `x` and `y` 20 with 20 iterations and its 24-bit angle, `lon` and
`lat` 20 bits per turn, `u`, `v` and the tap positions 9, weights 9, `T[k]`
with 8 index bits and 14 bits per entry, the step in UQ8.8 as now, and
rounding in place of the floors of `lon`, `lat`, `u` and `v`.

| Row | Change | Zone plate cube: PSNR Y, worst, wrong | Zone plate equi-angular: PSNR Y, worst, wrong | Grid cube, equi-angular: PSNR Y |
|---|---|---|---|---|
| datapath | As the datapath | 52.16 dB, 6, 0.33165 | 53.27 dB, 5, 0.29296 | 63.10, 63.66 dB |
| exact | Every step in double | 97.78 dB, 1, 0.00001 | 999.00 dB, 0, 0.00000 | 999.00, 999.00 dB |
| own-coord | Only s, t in Q1.16 (table in equi-angular) | 58.06 dB, 7, 0.10119 | 60.43 dB, 6, 0.05866 | 68.55, 69.52 dB |
| own-cordic | Only the CORDIC | 57.92 dB, 8, 0.10425 | 58.67 dB, 10, 0.08761 | 67.45, 67.67 dB |
| own-turn | Only lon18, lat18 | 54.54 dB, 2, 0.22385 | 55.63 dB, 2, 0.17741 | 64.57, 64.53 dB |
| own-position | Only u, v in Q.8 and 8-bit weights | 54.57 dB, 2, 0.22657 | 56.17 dB, 2, 0.15720 | 65.41, 66.18 dB |
| own-footprint | Only the footprint step | 62.19 dB, 2, 0.03924 | 60.07 dB, 1, 0.06403 | 76.17, 72.95 dB |
| gain-coord | Exact s, t | 52.32 dB, 6, 0.32650 | 53.31 dB, 5, 0.29113 | 63.38, 63.60 dB |
| gain-rotate | Exact X, Y, Z | 52.16 dB, 6, 0.33165 | 53.27 dB, 5, 0.29296 | 63.10, 63.66 dB |
| gain-cordic | Exact angles | 52.15 dB, 7, 0.33808 | 53.23 dB, 6, 0.29923 | 63.14, 63.57 dB |
| gain-turn | Exact lon, lat after the CORDIC | 54.67 dB, 6, 0.21536 | 55.38 dB, 5, 0.18687 | 64.72, 64.99 dB |
| gain-position | Exact u, v and tap positions | 52.66 dB, 6, 0.30643 | 53.80 dB, 5, 0.26298 | 63.74, 64.04 dB |
| gain-weight | Exact weights | 52.16 dB, 6, 0.33165 | 53.27 dB, 5, 0.29296 | 63.10, 63.66 dB |
| gain-footprint | Exact footprint step | 51.45 dB, 6, 0.36927 | 52.87 dB, 5, 0.31740 | 62.69, 63.28 dB |
| round | Rounding in place of floors | 54.85 dB, 6, 0.20641 | 55.64 dB, 5, 0.17594 | 65.13, 65.15 dB |
| wide-q116 | Candidate with s, t, X, Y, Z at 16 bits | 57.46 dB, 6, 0.11634 | 58.90 dB, 4, 0.08361 | 67.81, 68.76 dB |
| wider-q116 | Four more bits except s, t, X, Y, Z | 57.71 dB, 7, 0.10978 | 59.51 dB, 6, 0.07264 | 68.29, 69.20 dB |
| wider-q116-tangent | The same with the exact tangent in Q1.16 | 57.71 dB, 7, 0.10978 | 59.78 dB, 6, 0.06824 | 68.29, 69.78 dB |
| candidate | Candidate | 60.26 dB, 5, 0.06121 | 60.62 dB, 3, 0.05639 | 70.65, 71.02 dB |
| no-rounding | Candidate with floors | 57.81 dB, 5, 0.10756 | 58.43 dB, 3, 0.09336 | 68.49, 69.15 dB |
| less-coord | Candidate with s, t, X, Y, Z at 17 bits | 59.93 dB, 5, 0.06596 | 60.04 dB, 2, 0.06434 | 70.03, 70.08 dB |
| less-cordic | Candidate with CORDIC x, y in Q5.18 | 57.84 dB, 9, 0.10637 | 58.17 dB, 10, 0.09843 | 67.41, 68.10 dB |
| less-iterations | Candidate with 18 iterations | 58.53 dB, 4, 0.09113 | 58.89 dB, 3, 0.08401 | 68.37, 68.41 dB |
| less-turn | Candidate with 18 bits per turn | 57.13 dB, 5, 0.12596 | 57.71 dB, 3, 0.11003 | 66.95, 67.10 dB |
| less-position | Candidate with Q.8 and 8-bit weights | 58.02 dB, 5, 0.10241 | 59.22 dB, 3, 0.07785 | 68.52, 68.96 dB |
| less-recip | Candidate with a 64-entry T | 59.17 dB, 5, 0.07861 | 58.79 dB, 3, 0.08585 | 70.32, 70.02 dB |

The candidate reaches 60.62 dB in equi-angular spacing (83,233 samples off
by one, 10 by two or three) and 60.26 dB in cube spacing. Its first tap
lies 0.0011 pixel from the exact position along `u` and 0.0009 along `v`,
with a bias below 0.0002 pixel. Each `less-*` row puts one part of it back
to the datapath, and every one of them misses 60 dB in equi-angular spacing
except `s`, `t`, `X`, `Y`, `Z` at 17 bits, which leaves 0.04 dB. The
candidate is the smallest of the combinations that were tried. Single runs
of `davit_study` at `ed76fc5`, outside the script, showed that 19
iterations (60.21 dB), a 128-entry `T` (60.10 dB) or a 22-bit angle
(60.31 dB) in the candidate also pass alone but leave little margin, and
that an exact row scale `S` changes nothing (60.61 dB).

The candidate takes the exact tangent rounded to Q1.18. A least-squares
cubic over the segments of 64 values of `na` that "Datapath arithmetic"
(section "Direction generator") uses is off by up to 1.12 LSB of Q1.18
before any rounding, and over segments of 32 by 0.056 LSB (a fit in numpy at
full size, run by hand). A table for the candidate therefore needs 16
segments at full size, and its rounding takes some of the margin, which
`less-coord` bounds.

## Cost in the RTL

The table gives the widths that change in each lane and what they do to
the multipliers. The multiplier figures come from yosys 0.69
(`synth_ecp5 -nowidelut`) on a single registered product of each width. An
18x18 signed product takes one `MULT18X18D`, while 18x20 and 20x12 take two
and 20x20 takes four. The module figures are of `rtl/core` at `b8a0e20`,
synthesized out of context the same way.

| Step | Now | Candidate | Multipliers | Other logic |
|---|---|---|---|---|
| `s`, `t` (tangent evaluator) | Q1.16, 18 bits | Q1.18, 20 bits | 20x20 step: 1 to 4, or several passes on one | 16 segments in place of 8, coefficients and column store 2 bits wider (`lane_tangent` is 281 LUT4 and 23 `CCU2C` now) |
| `X`, `Y`, `Z` (`lane_rotate`) | Q3.16, 20 bits | Q3.18, 22 bits | six 18x20 products: 6 to 12 | 10 `CCU2C` per product to join the halves |
| CORDIC (`cordic_vector`, two per lane) | Q5.18, 24 bits, 18 iterations | Q5.20, 26 bits, 20 iterations | gain products 26x17 stay at two each | each unit is 1,175 LUTs and 576 flip-flops now and grows by about a fifth, with one more stage |
| `lon`, `lat` to `u`, `v` (`lane_source_u`, `lane_source_v`) | 18 bits per turn, floor | 20 bits per turn, rounded | 20x12 and 21x13: 1 to 2 each, or none with shifts and adds for W = 2H = 1920 | the half LSB can be added with the CORDIC's angle constant |
| `u`, `v`, tap positions | Q.8, floor | Q.9, rounded | none | a rounding adder each, one bit more in the lane's output, the filter queue and the tap generator |
| Bilinear weights (`filter_bilinear`, outside the lanes) | 8 bits | 9 bits | 9x10 and 18x11 still fit one each | 1 bit more in the edge and tap values |
| `T[k]` (`lane_footprint`) | 64 x 12 bits | 256 x 14 bits | 18x17 still fits one | the table grows from 87 to 317 LUT4 |

Summed, a lane needs about 11 more multipliers as written (14 to about
25, and 132 of the device's 156 `MULT18X18D` in all), about 1,100 more LUTs
(+24% on 4,658) and about 400 more flip-flops (+9% on 4,572). The
specification (section "Contradictions in the requirements") allows 14
multipliers and 4,892 LUTs per lane against the release 1.0 figures of
"Cost of the mapping lanes", so the candidate misses the allowance in
multipliers and in LUTs and meets it only in flip-flops. Building the low
partial products in LUTs instead saves most of the new multipliers but adds
a few hundred LUTs more. Rounding alone is nearly free in logic but gains
only 2.4 dB.

## Commands

```
make model-build model-sources
make model-zoneplate-study
```

The study writes into `build/model/zoneplate/`, one file per row, source
and spacing, and prints the table above and the error of the datapath by
face, region, tap count and zone plate frequency. It runs two jobs at a
time and took 5 minutes. A single row is, for example:

```
build/model/davit_study --source build/model/sources/full_zoneplate.hex --spacing equiangular \
    --bits coord=18,rotate=18,cordic=20,iterations=20,turn=20,position=9,weight=9,recip=8 \
    --round turn,position
```

The script stops with status 1 when a job fails, when a figure is missing
or not a number, when the datapath row differs from the model in one
pixel, or when the exact row stays below 90 dB. A zone plate source cut to
999 words stopped it at the first job:

```
zoneplate-study: datapath (As the datapath)
davit_study: build/bad/full_zoneplate.hex holds 999 words, expected 921600
zoneplate-study: FAIL datapath zoneplate cube
```

and a study binary that printed `psnr_y=nan` stopped it at the check:

```
zoneplate-study: FAIL no figure psnr_y in build/bad/out2/datapath_zoneplate_cube.txt
```

## Model outputs unchanged

The study switches live in `davit_study` alone, outside `libdavit_model.a`,
and the library only declares the reference resampler that it already
had. With the model of `b8a0e20` and of `ed76fc5`, the full-size grid and
zone plate jobs in both spacings gave the same `faces.hex` and `faces.bin`
and the same `summary.txt` apart from `runtime_s` (SHA-256 of `faces.hex`
begins `b18c463e`, `99f74e2d`, `df44bc06` and `0a6e6ceb` for grid cube,
grid equi-angular, zone plate cube and zone plate equi-angular), and so did
the `short` and `short-f64` grid jobs. `make test-model` passed 87 of 87
and `make model-faults` caught all 71 faults (73 passed).

## Not run

No RTL was changed or simulated, and the cost above is an estimate from
widths and from synthesis of single modules and products, not a
synthesis of a widened lane. Timing of a wider CORDIC or rotation was not
estimated. Only the cube-map matrices were used, with which the rotation is
exact. The colour bar source, the short frame sizes and chroma were not
studied beyond the PSNR C that the tool prints (64.64 dB for the datapath
and 70.45 dB for the candidate on the equi-angular zone plate). A tangent
table for Q1.18 was not generated.
