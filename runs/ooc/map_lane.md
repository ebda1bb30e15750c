# Out-of-context timing of map_lane

One `map_lane` at full size (W 1920, H 960, F 480, P 8, two CORDIC
iterations per stage) was synthesized and placed on its own with the
following command. It closes at 123 MHz against the 50 MHz core clock, well
above the 67 MHz that leaves a third of margin for the full design.

```
flow/ooc.sh map_lane rtl/core/lane_*.sv rtl/core/cordic_*.sv
```

The script runs `read_slang` and `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static --freq 50 --seed 1`, and writes into `build/ooc/map_lane/`.

## Result

| Figure | Value | Specification |
|---|---|---|
| LUTs (LUT4 + 2 per CCU2C) | 4,445 (2,265 + 2 x 1,090) | about 4,200 |
| TRELLIS_COMB after packing | 4,869 | |
| Flip-flops | 5,203 | |
| MULT18X18D | 13 | 14 |
| DP16KD | 0 | 0 |
| Fmax | 123.4 MHz | 67 MHz |

```
Info:     Total LUT4s:      4445/83640     5%
Info:         logic LUTs:   2265/83640     2%
Info:         carry LUTs:   2180/83640     2%
Info:      Total DFFs:      5203/83640     6%
Info: 	          MULT18X18D:      13/    156     8%
Info: Max frequency for clock 'clk': 123.37 MHz (PASS at 50.00 MHz)
```

The worst path runs from the latitude register through `2^16 - lat18` into
the multiplier of `lane_source_v`. The product is 19 by 13 bits, so yosys
adds a carry chain to the DSP output. The path has 5.3 ns of logic and
2.8 ns of routing.

The multipliers are six for the rotation, two for each CORDIC gain
correction (the 24-bit magnitude times `KINV` is split over two DSPs), one
for `CQ * T[k]` and one each for `u` and `v`.

The split below comes from a separate synthesis with the hierarchy kept,
which totals 4,453 LUTs.

| Block | LUT4 | CCU2C | LUTs |
|---|---|---|---|
| Longitude CORDIC | 405 | 385 | 1,175 |
| Latitude CORDIC | 405 | 385 | 1,175 |
| Rotation (face matrix select and sums) | 648 | 87 | 822 |
| Footprint | 452 | 69 | 590 |
| Block sequencer | 184 | 68 | 320 |
| Gain, source position, half turn, output buffer | 175 | 98 | 371 |

## First run

The first run used a variable part-select to pick the face matrix and wrote
each CORDIC update as an if/else of an add and a subtract.

```
Info:     Total LUT4s:     39072/83640    46%
Info: 	          MULT18X18D:      22/    156    14%
ERROR: Max frequency for clock 'clk': 42.84 MHz (FAIL at 50.00 MHz)
```

The part-select became a 972-bit shifter for each of the nine coefficients.
Each CORDIC update built both an adder and a subtractor and a multiplexer
after them. The angle accumulator added another 24-bit add and subtract per
iteration.

## Fixes

The following changes were made in turn:

1. The face matrix is selected by a registered one-hot face code that masks
   and merges the six stored matrices. This is 648 LUT4, about four per bit.
2. Each coordinate update is one adder. The angle is no longer accumulated
   per iteration. The 18 direction bits travel with the pixel, and the
   angle is summed after the last iteration from five 16-entry tables (four
   bits each), which also hold the constant `-sum(atan_i)`.
3. The width of `y` shrinks with the iteration, from 24 bits down to 9. The
   residual angle after iteration `i` is below `2^-i` rad and the radius
   below 23, so each width holds twice that bound plus 64 LSB of truncation
   error. This is one bit more than the largest value seen in 40 million
   random and extreme vectors for each pass. `x` is never negative and
   stays below `2^23`, so its top bit is tied low.
4. `y` is carried as its sign and its ones' complement magnitude. The `x`
   update then needs no inverted operand, and the `y` update is a plain
   subtraction followed by a conditional inversion.
5. The footprint finds the leading one of `rho` (or `n` when clamped) and
   adds `log2(N)` afterwards instead of shifting `rho` first.

| Run | LUTs | DSP | Fmax |
|---|---|---|---|
| First run | 39,072 | 22 | 42.8 MHz (fail) |
| Fixes 1 and 2, angle summed by an adder tree | 5,159 | 13 | 107.1 MHz |
| Fixes 1 to 5 | 4,445 | 13 | 123.4 MHz |

## Open points

The lane is 6% over the specification's figure of about 4,200 LUTs. The two
CORDIC passes need 2,350 of them, mostly in the 36 carry chains of `x` and
`y`. No further saving was found that keeps the arithmetic bit-exact. The
face matrix select is the next largest item. It would shrink only if the
matrices were held outside the lane, because the lane must keep its own
copy from `job_start`.

After packing, nextpnr reports 424 more TRELLIS_COMB cells than LUT4s
before packing. These were not analysed.

Only seed 1 was run. The figures do not include the routes between the
lanes and the shared units of the full design.

## Equi-angular spacing

At commit `7e25c98` the lane holds the tangent evaluator, its stores and the
face matrices in distributed RAM (cost in `runs/ooc/map_lane_cost.md`).
`flow/ooc.sh map_lane rtl/core/lane_*.sv rtl/core/cordic_*.sv
rtl/cells/cell_sram_1r1w.sv` ran on seeds 1 to 3 side by side:

| Seed | Fmax | Target with a third of margin |
|---|---|---|
| 1 | 124.6 MHz | 66.7 MHz |
| 2 | 120.8 MHz | 66.7 MHz |
| 3 | 119.1 MHz | 66.7 MHz |

| Figure | Value |
|---|---|
| LUTs (LUT4 + 2 x CCU2C + 6 x DPR16X4) | 4,658 (2,030 + 2 x 1,131 + 6 x 61) |
| Flip-flops | 4,572 |
| MULT18X18D | 14 |
| DP16KD | 0 |

The worst path on seed 1 is the one of release 1.0, from the latitude into
the multiplier of `lane_source_v`. nextpnr's critical path report names no
cell of the evaluator or the matrix store.

## Release 1.1

At commit `22501d0` the evaluator's third tag stage is a register of its
own (`runs/fourstate`). The same command ran from a clean tree of that
commit on seeds 1 to 3 side by side, beside the full-size release
simulations:

| Seed | Fmax | Target with a third of margin |
|---|---|---|
| 1 | 122.10 MHz | 66.7 MHz |
| 2 | 122.06 MHz | 66.7 MHz |
| 3 | 121.51 MHz | 66.7 MHz |

```
ooc: map_lane clock clk fmax 122.1 MHz (target 50.0 MHz) PASS
ooc: map_lane LUT 4290 (LUT4 2028, CCU2C 1131, DPR16X4 61), FF 4572, COMB 5110, DSP 14, EBR 0
```

The worst path on seed 1 is again from the latitude CORDIC into the
multiplier of `lane_source_v`.
