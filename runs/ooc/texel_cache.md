# Out-of-context timing of texel_cache

One lane's `texel_cache` at full size (`W=1920`, `H=960`, `TW=TH=16`) was
synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` at
66.7 MHz, a third above the 50 MHz core clock. `make cache-ooc
CACHE_OOC_SEEDS="1 2 3"` repeats it, with outputs in `build/cache/`.

| Seed | Fmax (MHz) | Target (MHz) | Outcome |
|---|---|---|---|
| 1 | 82.35 | 66.7 | pass |
| 2 | 86.80 | 66.7 | pass |
| 3 | 86.39 | 66.7 | pass |

| Resource | Used | Estimate per lane |
|---|---|---|
| LUT4 after synthesis | 2,108 | 2,600 LUTs |
| TRELLIS_COMB after placement | 2,462 | |
| TRELLIS_FF | 692 | |
| DP16KD | 18 (16 data, 2 tag) | 18 |
| LUT RAM (TRELLIS_DPR16X4) | 48 | |
| MULT18X18D | 0 | 0 |

The worst path of seed 1 runs from the response queue head pointer to a
`T0` register, 2.73 ns of logic and 9.41 ns of routing.

## First runs

The first version compared tags in the cycle after the tag SRAM read, as the
first pipeline model had it.

```
Info:   clk-to-q  4.26  4.26 Source tag_sram[0].sram.bare.memory.0.0.DOB16
Info: Max frequency for clock 'clk': 52.22 MHz (FAIL at 66.70 MHz)
```

It also used 3,344 LUT4, because every line had a 4-bit reference counter
with its own increment and decrement decode, and each data bank selected
one of four 512 x 36 SRAMs on read. These changes followed:

- The SRAM output is registered before the compare (`T1`), and the protocol
  chapter and the pipeline model were changed to five stages before the
  RTL was.
- The counters were replaced by a compare of the victim's set against the
  lines held in the response queue, from registers only.
- Each bank is four 2048 x 9 SRAMs, one byte each, so no read select is
  needed, and the quad is reordered by two 2:1 swaps.
- A part select at `pointer*14` had been mapped to a multiplier, and was
  rewritten as a loop over the four ways.

| Version | LUT4 | MULT18X18D | Fmax seed 1 (MHz) |
|---|---|---|---|
| first | 3,344 | 1 | 52.22 |
| final | 2,108 | 0 | 82.35 |

## Not checked

Only the unit alone was placed. The long routes from the shared tile buffer
to a lane's slice are not in these figures.
