# Fourteenth full place and route: output raster, STATUS, SDRAM warm flag

`make pnr` ran on seeds 1 to 4 at commit `c7b9aa1`. It exited with status
0 and signs off on all four seeds, and the bitstream of seed 1 packed.

```
pnr: seed 3 finished with exit code 0 after 1075 s
pnr: seed 4 finished with exit code 0 after 1118 s
pnr: seed 2 finished with exit code 0 after 1126 s
pnr: seed 1 finished with exit code 0 after 1150 s
16 passed, 0 failed   (hold check, each seed)
10 passed, 0 failed   (crossings against the clock chapter, each seed)
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3', '4']; sign-off met
lane_sites: 0 of 164 sites outside their slice, 0 of 164 fixed sites not kept
pnr: bitstream packed for seed 1
```

## What changed since run 13

The RTL changes are small and spread over four units:

- `vout_raster` raises VSYNC a line earlier, at the HSYNC leading edge
  `V_FRONT` lines after the last active line.
- `mdio_master` keeps the last MDC pulse high for the whole 320 ns.
- `vin_capture` publishes the buffer that it is writing beside its
  overflow count, so the overflow crossing is 18 bits wide instead of 16,
  and `job_control` shows it in `STATUS` bits 9:8.
- The SDRAM warm flag on `clk_ref` is cleared by the reference reset.

`flow/pnr.sh` now also fails when the committed seed writes no
configuration or `ecppack` rejects it, and it removes the bitstream of the
last run first. This run is the first under that rule.

## Result

Each cell gives run 13 / run 14, in MHz.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 66.43 / 73.99 | 72.57 / 70.24 | 72.23 / 67.53 | 71.89 / 67.90 |
| `clk_sdram` | 125.00 | 154.37 / 149.10 | 150.22 / 156.42 | 159.24 / 162.10 | 158.93 / 169.58 |
| `clk_tx` | 125.00 | 141.08 / 125.53 | 137.44 / 129.42 | 141.48 / 129.37 | 130.11 / 130.51 |
| `clk_vin` (PLL) | 74.25 | 105.47 / 103.44 | 114.17 / 108.12 | 107.60 / 108.62 | 112.74 / 108.85 |
| `vout_osc` | 74.25 | 79.20 / 81.66 | 86.09 / 82.84 | 87.92 / 80.39 | 82.26 / 83.58 |
| `clk_ref_25` | 25.00 | 65.79 / 73.24 | 69.44 / 73.18 | 65.99 / 78.07 | 66.94 / 71.47 |
| `rgmii_rxc` | 125.00 | 169.52 / 163.53 | 165.21 / 151.79 | 165.67 / 152.07 | 156.74 / 157.01 |
| `vin_monitor` (pad clock) | 74.25 | 741.84 / 709.72 | 730.46 / 711.24 | 702.25 / 646.83 | 649.77 / 754.15 |

| Check, run 14 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst hold slack on a primary clock, after 0.3 ns of skew (ns) | 0.094 | 0.094 | 0.094 | 0.094 |
| hold on the `vin_monitor` clock, 9 endpoints, after the skew (ns) | 0.139 | 0.096 | 0.098 | 0.220 |
| longest path between clock domains (ns), limit 8 | 5.813 | 6.401 | 7.088 | 4.912 |
| register inputs from another clock / outside a crossing cell | 782 / 0 | 782 / 0 | 782 / 0 | 782 / 0 |
| crossings against the clock chapter | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |
| pin budgets (RGMII receive reset tap, RGMII transmit, SDRAM, video in, video out, MDIO) | 0.029 / 0.066 / 0.777 / 0.546 / 4.356 / 134.6 | same | same | same |
| lane sites outside their slice or off their site, of 164 | 0 | 0 | 0 | 0 |

The two more crossing inputs are the two buffer bits of the overflow
crossing from `clk_vin` to the core. The longest path between clocks is
still the asynchronous assertion of the video-in monitor's `reset_sync`.

`clk_tx` lost 4 to 16 MHz on every seed and meets 125 MHz on seed 1 by
0.53 MHz. Its critical path there runs from the transmit I/O register of
`host.tx_io` to a clock enable in `host.network_transmitter`, 1.12 ns of
logic and 6.85 ns of routing, so the loss is in the placement of the host
port near its pins. No logic on `clk_tx` changed. It is listed in the
README's known issues.

Synthesis gives 34,236 LUT4, 7,225 `CCU2C`, 143 `DP16KD`, 92
`MULT18X18D` and 45,194 flip-flops, against 33,922, 7,227, 143, 92 and
45,186 in run 13. Seed 1 uses 55,520 of 83,640 `TRELLIS_COMB` and 45,071
packed flip-flops.

![placement of seed 1](placement-seed1.png)

## What is not checked here

The hold check still rests on the assumed 0.3 ns of primary-network skew
(clock chapter, hold timing). The whole crossing table is in
`build/pnr/seed1/hold.txt` and in the summary that `make pnr` prints.
