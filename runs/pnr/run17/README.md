# Seventeenth full place and route: STATUS buffer cleared through a video-in reset

`make pnr` ran on seeds 1 to 4 from a clean clone of `830169f`. It exited
with status 0 and signs off on all four seeds, and the bitstream of seed 1
packed. It ran beside `.ci/run` and `make fullsim` of `0dc9dfd`, which has
the same RTL.

```
pnr: seed 4 finished with exit code 0 after 1983 s
pnr: seed 2 finished with exit code 0 after 2239 s
pnr: seed 3 finished with exit code 0 after 2333 s
pnr: seed 1 finished with exit code 0 after 2547 s
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3', '4']; sign-off met
lane_sites: 0 of 164 sites outside their slice, 0 of 164 fixed sites not kept
pnr: bitstream packed for seed 1
```

## What changed since run 14

`davit_top` holds its copy of the capture buffer for `STATUS` bits 9:8 at
3 while the synchronized video-in clock-present bit is low (`8d10bca`,
laid out alone in run 16) or the video-in isolation request is high
(`830169f`). The request is a third bit of the `clk_ref`-to-core presence
synchronizer. Synthesis merges that bit with the identical synchronizer of
the same request on the destination side of `overflow_crossing`, so the
routed presence synchronizer keeps two first-stage flip-flops, and the
count of crossing inputs stays at 782.

## Result

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 67.13 | 66.68 | 67.38 | 65.72 |
| `clk_sdram` | 125.00 | 154.75 | 161.68 | 155.09 | 148.02 |
| `clk_tx` | 125.00 | 135.91 | 142.82 | 139.22 | 127.99 |
| `clk_vin` (PLL) | 74.25 | 101.00 | 103.14 | 101.69 | 103.51 |
| `vout_osc` | 74.25 | 87.97 | 86.23 | 86.46 | 86.65 |
| `clk_ref_25` | 25.00 | 75.93 | 76.14 | 70.75 | 72.36 |
| `rgmii_rxc` | 125.00 | 165.21 | 159.44 | 150.31 | 171.41 |

Hold is met on every seed by 0.094 ns after the 0.3 ns skew allowance. 782
of 782 register inputs from another clock lie in crossing cells, the
longest path 6.570 to 6.843 ns against 8 ns, and the crossings match the
clock chapter on every seed. The pin budgets hold as at release 1.1.

`clk_core` keeps 31% to 35% over 50 MHz. `clk_tx` has 2.99 MHz of margin
on seed 4 and 10.9 to 17.8 MHz on the others, so its margin still moves
with the host port's placement (README known issue 20).

The picture shows the placement of seed 1.
