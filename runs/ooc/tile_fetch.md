# Out-of-context timing of tile_fetch

`tile_fetch` at full size (`W=1920`, `H=960`, `TW=TH=16`) was synthesized
with `synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` at
66.7 MHz, a third above the 50 MHz core clock. `make cache-ooc
CACHE_OOC_SEEDS="1 2 3"` repeats it, with outputs in `build/cache/`.

| Seed | Fmax (MHz) | Target (MHz) | Outcome |
|---|---|---|---|
| 1 | 112.13 | 66.7 | pass |
| 2 | 112.10 | 66.7 | pass |
| 3 | 112.75 | 66.7 | pass |

| Resource | Used | Estimate |
|---|---|---|
| LUT4 after synthesis | 1,633 | 2,500 LUTs |
| TRELLIS_COMB after placement | 1,945 | |
| TRELLIS_FF | 895 | |
| DP16KD | 20 | 20 |
| LUT RAM (TRELLIS_DPR16X4) | 15 | |
| MULT18X18D | 0 | 0 |

The worst path of seed 1 runs from the lookup register through the set's
tags to `hit_entry`, 2.48 ns of logic and 6.43 ns of routing.

## First runs

The first version decided a lookup in one cycle, from the 16:1 choice of the
set's tags through the compare, the victim lock and the slot update.

```
ERROR: Max frequency for clock 'clk': 54.84 MHz (FAIL at 66.70 MHz)
```

The lookup was split in two cycles with one miss at a time, which the
protocol chapter now states. The tags of a set were packed into one word, and
the L2 data moved from 10 pairs of 512 x 36 SRAMs to 5 groups of four
1024 x 18 SRAMs, which halves the read select. Two constant products
(`set*5` and the tile address) had been mapped to multipliers and were
rewritten as shifts and adds.

| Version | LUT4 | MULT18X18D | Fmax seed 1 (MHz) |
|---|---|---|---|
| first | 2,093 | 2 | 54.84 |
| two-cycle lookup | 2,122 | 0 | 88.18 |
| final | 1,633 | 0 | 112.13 |

## ABC fault

At full size, yosys' ABC aborts in its `&mfs` step on this unit, and yosys
goes on with the mapping that ABC wrote just before it, with only a warning.

```
ABC: yosys-abc: .../abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
Warning: ABC: execution of command ... failed: return code 134.
```

It did not go away with the tag and queue arrays in flops or with a changed
lock compare, and it does not occur at `W=512`. To check the netlist that it
gives, `make cache-netlist` runs the cache smoke test at full size with the
synthesized `tile_fetch` netlist, yosys' ECP5 cell models and a block RAM
model of the 1024 x 18 mode. It closed with `13 passed, 0 failed`. With the
RAM model seeded to read the neighbouring row it closed with
`12 passed, 1 failed` (11,792 data mismatches).

## Not checked

Only the unit alone was placed. The register stage per lane on the fill bus
is in the unit, but the routes to the lane slices are not in these figures.
