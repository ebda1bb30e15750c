# Out-of-context timing of aniso_filter

One `aniso_filter` at full size (W 1920, H 960, a tap queue of 16 entries)
was synthesized and placed on its own with the following command. It closes
at 149 MHz against the 50 MHz core clock.

```
flow/ooc.sh aniso_filter rtl/core/lane_delay.sv rtl/core/lane_skid.sv rtl/core/filter_*.sv
```

The script runs `read_slang` and `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static --freq 50 --seed 1`, and writes into `build/ooc/aniso_filter/`.

## Result

| Figure | Value | Specification |
|---|---|---|
| LUTs (LUT4 + 2 per CCU2C) | 1,480 (958 + 2 x 261) | about 2,400 |
| TRELLIS_COMB after packing | 1,630 | |
| Flip-flops | 1,853 | |
| MULT18X18D | 9 | 10 |
| DP16KD | 0 | 2 |
| Fmax | 149.4 MHz | 67 MHz |

```
Info:     Total LUT4s:      1480/83640     1%
Info:         logic LUTs:    958/83640     1%
Info:         carry LUTs:    522/83640     0%
Info:      Total DFFs:      1853/83640     2%
Info: Max frequency for clock 'clk': 149.37 MHz (PASS at 50.00 MHz)
```

The worst path starts at the queue's read pointer, selects the head entry,
picks the luma pair by the pixel parity and ends in the subtraction
`p(b) - p(a)` at the first multiplier input register (2.2 ns of logic,
4.6 ns of routing).

Each channel uses three multipliers, because `p(a) * (256 - f) + p(b) * f`
is computed as `256 * p(a) + f * (p(b) - p(a))`, which is the same integer.
Cb and Cr are computed for every tap and kept only at even pixels.

The split below comes from a separate synthesis with the hierarchy kept,
which totals 1,551 LUTs because nothing is optimized across the blocks.

| Block | LUT4 | CCU2C | LUTs |
|---|---|---|---|
| Tap queue, 16 x 42 bits in flops | 676 | 3 | 682 |
| Bilinear datapath | 32 | 105 | 242 |
| Tap generator | 95 | 70 | 235 |
| Accumulation, division, pairing, output buffer | 224 | 84 | 392 |

## Notes

This was the first configuration placed, so there is no before-and-after
table. An earlier placement of the same netlist with nextpnr's default seed
gave 142.9 MHz.
The tap queue holds 16 taps in flops and is the largest item. It could move
into one `cell_sram_1r1w` (a prefetch register would then hide the read
latency), which would save about 600 LUTs, but the filter is well inside
its figure without that. The queue depth must cover the texel cache's
round trip on hits, or the filter issues fewer than one tap per cycle. That
round trip was not measured here.

Only seed 1 was run.
