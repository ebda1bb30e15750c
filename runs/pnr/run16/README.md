# Sixteenth full place and route: STATUS buffer cleared without the video-in clock

`make pnr` ran on seeds 1 to 4 from a clean clone of `8d10bca`, which sets
the core's copy of the capture buffer to 3 while the video-in clock is
absent. It exited with status 0 and signs off on all four seeds, and the
bitstream of seed 1 packed. Run 17 (`830169f`) replaced it one commit
later, so no placement picture is kept.

```
pnr: seed 2 finished with exit code 0 after 1529 s
pnr: seed 1 finished with exit code 0 after 1552 s
pnr: seed 4 finished with exit code 0 after 2362 s
pnr: seed 3 finished with exit code 0 after 5004 s
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3', '4']; sign-off met
lane_sites: 0 of 164 sites outside their slice, 0 of 164 fixed sites not kept
```

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 69.95 | 72.23 | 66.00 | 71.79 |
| `clk_sdram` | 125.00 | 164.07 | 161.24 | 166.42 | 159.26 |
| `clk_tx` | 125.00 | 141.46 | 134.05 | 141.40 | 133.60 |
| `clk_vin` (PLL) | 74.25 | 109.15 | 109.27 | 112.73 | 103.87 |
| `vout_osc` | 74.25 | 87.96 | 87.00 | 87.21 | 89.02 |
| `clk_ref_25` | 25.00 | 71.48 | 77.04 | 76.86 | 70.27 |
| `rgmii_rxc` | 125.00 | 157.55 | 159.95 | 163.64 | 162.71 |

Hold is met by 0.094 ns after the 0.3 ns skew allowance, and 782 of 782
crossing inputs lie in crossing cells (longest 6.929 ns on seed 1).

Seed 3 took 5,004 s, four times its time in run 14. Its router went
through more than 330,000 iterations, and the overused wires stayed near
123,000 for about 180,000 of them before falling. The other seeds took
1,529 to 2,362 s, beside the release runs of `698d7fc` for most of that
time. The change is two flip-flops' next-state logic, so the long route
comes from a placement that the router found hard, not from the logic.
`clk_tx`, thin on seed 1 of run 14 (known issue 20), has 8.6 to 16.5 MHz
of margin here.
