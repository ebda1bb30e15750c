# Equi-angular spacing in the model at full size

This run gives the first figures of equi-angular spacing. The model at
commit `8165e24` implements the tangent, the derivative chain, the row
scale `S` and the footprint with `S` of the arithmetic chapter, and its
reference uses the exact tangent and the exact footprint factor `G`. The
same grid source was run in both spacings, and the bars are a tangent error
within 2 LSB of Q1.16 and 60 dB in Y for the equi-angular job.

## Commands

```
make model-build model-sources
build/model/davit_model --size full --spacing cube --source build/model/sources/full_grid.hex --out build/runs-equiangular/cube
build/model/davit_model --size full --spacing equiangular --source build/model/sources/full_grid.hex --out build/runs-equiangular/equiangular
```

`make model-job-equiangular` runs the second command into
`build/model/job-equiangular/`. Both jobs ran in serpentine order with
16x16 tiles, one after the other on one core, and exited with status 0.

## Results

| Figure | Cube | Equi-angular |
|---|---|---|
| PSNR Y | 63.10 dB | 63.09 dB |
| PSNR Cb | 72.25 dB | 80.44 dB |
| PSNR Cr | 80.42 dB | 79.39 dB |
| worst error | 4 | 2 |
| tangent error over the padded face | 0.827 LSB | 0.827 LSB |
| L1 misses, lanes 0 to 3 | 5862 / 5872 / 6137 / 6123 | 6308 / 6308 / 6680 / 6663 |
| SDRAM tile reads (estimate) | 11,140 (1.547 source reads) | 12,367 (1.718 source reads) |
| taps per pixel | 2.23 | 2.33 |
| clamped pixels | 5,752 | 9,240 |
| job run time (`runtime_s`) | 1.67 s | 1.96 s |
| wall time of the command | 1.84 s | 2.15 s |

```
spacing=equiangular
psnr_y=63.09
worst_error=2
tangent_error_lsb=0.827
tangent_bar=pass
psnr_bar=pass
```

Both bars are met, and Y is within 0.01 dB of the cube job. The
equi-angular job has 8.2% more L1 misses and 11% more tile reads than the
cube job. Near the poles of faces 2 and 3 an equi-angular pixel spans pi/4
of the cube pixel's angle, so about (4/pi)^2 = 1.62 times as many pixels
fall in the clamped 8-tap region (5,752 x 1.62 = 9,320 against the 9,240
counted). These extra taps are the likely cause of the extra misses, which
were not counted per face. The job stays below the requirement's two source
reads, and the tile share of the model's SDRAM estimate grows from 12.2%
to 13.6%.

The cube faces are unchanged. `faces.hex` and `faces.bin` of the full-size
grid job (serpentine), of a full-size zone plate job in raster order and of
the short grid job are byte for byte equal to those of the model before the
change (commit `1331dc0`), and the trace lines of two short-frame pixels
are equal. Their `summary.txt` differ only by the new keys.

A table with one coefficient perturbed makes the tool fail, as it must:

```
build/model/davit_model --size full --spacing equiangular --source build/model/sources/full_grid.hex --perturb-tangent 4,K1,2000 --out build/runs-equiangular/perturbed
davit_model: FAIL tangent error 242.047 LSB of Q1.16 above 2 LSB
davit_model: FAIL equi-angular PSNR Y 40.94 dB below 60 dB
```

and exits with status 3.

## Short frame

The short equi-angular runs use `--size short-f64` (W 128, H 64, F 64,
P 8, FP 80) on `build/model/sources/short_grid.hex`. There every lane
misses 32 times in equi-angular spacing (32 / 31 / 31 / 32 in cube
spacing), because the L1 holds the whole 32-tile source. The equi-angular
job gives 57.64 dB in Y, 64.09 dB in Cb and 68.27 dB in Cr, a worst error
of 1 and a tangent error of 0.712 LSB.

## Not run

No RTL ran in equi-angular spacing, so the faces and misses above are the
model's only. The zone plate and colour bar sources were not run in
equi-angular spacing.
