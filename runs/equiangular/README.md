# Equi-angular spacing in the model at full size

These runs give the figures of equi-angular spacing after the arithmetic
was revised. The model at commit `a31832e` takes the tangent of the exact
coordinate `na/F` from the per-face-size tables (F 480 and F 64), forms the
row scale `S` in UQ5.13 from the squares of the tangent magnitudes, and
takes the footprint step with `8 x S`. Its reference uses
`tan(pi/4 x na/F)` for `s` and `t` and
`G = (pi/8)(2 + tan^2(pi/4 x na_c/F) + tan^2(pi/4 x nb/F))`. The bars are
a tangent error within 2 LSB of Q1.16 and 60 dB in Y for an equi-angular
job at full size.

## Commands

```
make model-build model-sources
M=build/model/davit_model; S=build/model/sources; R=build/runs-equiangular
$M --size full --spacing cube --source $S/full_grid.hex --out $R/cube
$M --size full --spacing equiangular --source $S/full_grid.hex --out $R/equiangular
$M --size full --spacing cube --source $S/full_zoneplate.hex --out $R/zone_cube
$M --size full --spacing equiangular --source $S/full_zoneplate.hex --out $R/zone_equiangular
$M --size short-f64 --spacing cube --source $S/short_grid.hex --out $R/short_f64_cube
$M --size short-f64 --spacing equiangular --source $S/short_grid.hex --out $R/short_f64_equiangular
```

Every job ran in serpentine order with 16x16 tiles, side by side on one
machine. The grid and short jobs exited with status 0, and the zone plate
job in equi-angular spacing exited with status 3 (see below).

## Results

| Figure | Cube | Equi-angular |
|---|---|---|
| PSNR Y | 63.10 dB | 63.66 dB |
| PSNR Cb | 72.25 dB | 80.44 dB |
| PSNR Cr | 80.42 dB | 79.98 dB |
| worst error | 4 | 2 |
| tangent error over the padded face | 0.980 LSB | 0.980 LSB |
| L1 misses, lanes 0 to 3 | 5862 / 5872 / 6137 / 6123 | 6306 / 6306 / 6678 / 6661 |
| SDRAM tile reads (estimate) | 11,140 (1.547 source reads) | 12,292 (1.707 source reads) |
| taps per pixel | 2.23 | 2.33 |
| clamped pixels | 5,752 | 9,240 |
| job run time (`runtime_s`) | 1.59 s | 1.74 s |

```
spacing=equiangular
psnr_y=63.66
worst_error=2
tangent_error_lsb=0.980
tangent_bar=pass
psnr_bar=pass
```

Both bars are met on the grid source. The equi-angular job has 8.2% more
L1 misses and 10% more tile reads than the cube job, and stays below the
requirement's two source reads. Its tile share of the model's SDRAM
estimate is 13.5% against 12.2%. The clamped pixels are those of the
first arithmetic and the taps differ by 16 in 3,440,072, so the extra
misses still come from the pole regions of faces 2 and 3, where about
(4/pi)^2 times as many pixels take 8 taps.

The revision changed the equi-angular faces and the figures only a little.
The tangent error is now taken at the exact coordinate, so it grew from
0.827 LSB (against `tan(pi/4 x A)`) to 0.980 LSB, which the table
generator also reports.

| Figure, full-size grid job | `8165e24` | `a31832e` |
|---|---|---|
| PSNR Y, Cb, Cr | 63.09, 80.44, 79.39 dB | 63.66, 80.44, 79.98 dB |
| L1 misses, lanes 0 to 3 | 6308 / 6308 / 6680 / 6663 | 6306 / 6306 / 6678 / 6661 |
| tile reads | 12,367 (1.718) | 12,292 (1.707) |
| bytes of `faces.bin` that differ | | 21,373 of 2,952,192 |

The cube faces are unchanged. `faces.hex` and `faces.bin` of the full-size
grid job (serpentine), of the full-size zone plate job in raster order and
of the short and `short-f64` grid jobs in cube spacing are byte for byte
equal to those of the model before the change (commit `0367826`), and so
are the trace lines of two short-frame pixels. Their `summary.txt` differ
only in `tangent_error_lsb`, which is a figure of the build.

A table with one coefficient perturbed makes the tool fail, as it must:

```
$M --size full --spacing equiangular --source $S/full_grid.hex --perturb-tangent 4,K1,2000 --out $R/perturbed
davit_model: FAIL tangent error 242.615 LSB of Q1.16 above 2 LSB
davit_model: FAIL equi-angular PSNR Y 34.85 dB below 60 dB
```

and exits with status 3.

## Zone plate

The zone plate job misses the 60 dB bar in equi-angular spacing:

```
davit_model: FAIL equi-angular PSNR Y 53.27 dB below 60 dB
```

| Figure, full-size zone plate job | Cube | Equi-angular at `8165e24` | Equi-angular at `a31832e` |
|---|---|---|---|
| PSNR Y | 52.16 dB | 53.00 dB | 53.27 dB |
| PSNR Cb, Cr | 61.90, 62.78 dB | 66.51, 62.54 dB | 66.68, 63.26 dB |
| worst error | 6 | 7 | 5 |

The cube job on the same source reaches only 52.16 dB, so the miss comes
from the source, whose luma reaches half the sample rate at the corners of
the frame, and not from the tangent or the scale. The first arithmetic
missed the bar by the same margin. The bar as stated does not name a
source. It is met on the grid source and missed on the zone plate, and it
stays missed here. `runs/zoneplate` traces the loss to the tap position
error of the whole position chain and gives the smallest change that
reaches the bar in the model, with its cost.

## Short frame

The short equi-angular job uses `--size short-f64` (W 128, H 64, F 64,
P 8, FP 80) on `build/model/sources/short_grid.hex`, the source of the
top-level testbench. Every lane misses 32 times in equi-angular spacing
(32 / 31 / 31 / 32 in cube spacing), because the L1 holds the whole
32-tile source, and the L2 reads every tile once (1.000 source reads). The
job gives 57.63 dB in Y, 64.11 dB in Cb and 68.32 dB in Cr, a worst error
of 1 and a tangent error of 0.616 LSB.

The expected faces of the testbench's equi-angular jobs come from
`make model-expected-equiangular`, which runs the `short-f64` and full-size
equi-angular jobs with `--no-reference`. Their faces are equal to those of
the runs above.

## Not run

No RTL ran against these faces here, so the faces and misses above are the
model's only. The colour bar source was not run in equi-angular spacing.
