# Thirteenth full place and route: crossing inventory, clock monitor resets

`make pnr` ran on seeds 1 to 4 on the working tree after commit `0e23ffd`,
committed unchanged with this record. It exited with status 0 and signs
off on all four seeds, now with the crossing inventory of every seed.

```
pnr: seed 1 finished with exit code 0 after 1113 s
pnr: seed 3 finished with exit code 0 after 1502 s
pnr: seed 2 finished with exit code 0 after 1578 s
pnr: seed 4 finished with exit code 0 after 1727 s
16 passed, 0 failed   (hold check, each seed)
10 passed, 0 failed   (crossings against the clock chapter, each seed)
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3', '4']; sign-off met
lane_sites: 0 of 164 sites outside their slice, 0 of 164 fixed sites not kept
pnr: bitstream packed for seed 1
```

## What decided this run

`flow/hold_check.py` now takes the routed netlist and the module of every
instance and lists each register input that takes data from another clock
under its crossing cell; an input whose register does not come from the RTL
of a crossing cell fails (`runs/hold`, crossing inventory). Run first on the
routed design of release 1.1 (`make pnr` at `f91eeed`, the RTL of
`22501d0`, which gave every figure of run 12 again), it found eight inputs
outside every crossing cell:

```
hold_check: UNSYNCHRONIZED: resets.rx_monitor.crossing.d_TRELLIS_FF_Q/LSR (rtl/top/clock_monitor.sv) takes data from clk_ref_25 on rgmii_rxc, 4.427 ns
hold_check: UNSYNCHRONIZED: resets.vin_monitor.crossing.d_LUT4_A_D_TRELLIS_FF_Q/LSR (rtl/top/clock_monitor.sv) takes data from clk_ref_25 on vin_monitor, 7.010 ns
...
hold_check: 8 register inputs take data from another clock outside a crossing cell VIOLATED
```

These are the asynchronous resets of the four divider flops of each clock
monitor, driven by the reference reset, so the release of the divider was
not synchronized to the watched clock. It is also the path that runs 11 and
12 reported as the longest between clocks. The fix: each monitor's divider
leaves reset through a `reset_sync` on its watched clock
(`rtl/top/clock_monitor.sv`, clock chapter, clock crossings). The
`DELAYF` controls are classed as the chapter's listed exception.

## Result

Each cell gives run 12 / run 13, in MHz.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 71.82 / 66.43 | 71.61 / 72.57 | 71.51 / 72.23 | 70.34 / 71.89 |
| `clk_sdram` | 125.00 | 149.39 / 154.37 | 156.25 / 150.22 | 159.92 / 159.24 | 162.58 / 158.93 |
| `clk_tx` | 125.00 | 131.46 / 141.08 | 139.98 / 137.44 | 141.22 / 141.48 | 135.35 / 130.11 |
| `clk_vin` (PLL) | 74.25 | 107.47 / 105.47 | 104.30 / 114.17 | 109.42 / 107.60 | 111.28 / 112.74 |
| `vout_osc` | 74.25 | 81.97 / 79.20 | 82.43 / 86.09 | 83.51 / 87.92 | 86.15 / 82.26 |
| `clk_ref_25` | 25.00 | 67.83 / 65.79 | 70.10 / 69.44 | 68.79 / 65.99 | 69.50 / 66.94 |
| `rgmii_rxc` | 125.00 | 152.65 / 169.52 | 182.98 / 165.21 | 164.45 / 165.67 | 161.16 / 156.74 |
| `vin_monitor` (pad clock) | 74.25 | 807.75 / 741.84 | 701.75 / 730.46 | 733.14 / 702.25 | 743.49 / 649.77 |

| Check, run 13 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst hold slack on a primary clock, after 0.3 ns of skew (ns) | 0.014 (`clk_core`) | 0.094 | 0.094 | 0.094 |
| hold on the `vin_monitor` clock, 9 endpoints, after the skew (ns) | 0.162 | 0.096 | 0.098 | 0.096 |
| longest path between clock domains (ns), limit 8 | 7.299 | 6.998 | 6.844 | 7.256 |
| register inputs from another clock / outside a crossing cell | 780 / 0 | 780 / 0 | 780 / 0 | 780 / 0 |
| crossings against the clock chapter | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |
| pin budgets (RGMII receive reset tap, RGMII transmit, SDRAM, video in, video out, MDIO) | 0.029 / 0.066 / 0.777 / 0.546 / 4.356 / 134.6 | same | same | same |
| lane sites outside their slice or off their site, of 164 | 0 | 0 | 0 | 0 |

The longest path between clocks is still the reference reset into the video-in
monitor, now the asynchronous assertion of its `reset_sync` (7.299 ns on
seed 1 against 8), whose release is synchronized. The `clk_core` slack of
seed 1 fell to 66.43 MHz, on a texel cache path of lane 3
(`u_cache.queue_alloc`), which is still a third above 50 MHz.

Synthesis gives 33,922 LUT4 against 35,096 in run 12, with the same 7,227
`CCU2C`, 548 `TRELLIS_DPR16X4`, 92 `MULT18X18D` and 143 `DP16KD`, and
45,186 flip-flops against 45,182 (the two `reset_sync`). ABC maps the
changed netlist differently; the LUT change is not in the clock monitor.
Seed 1 uses 55,210 of 83,640 `TRELLIS_COMB` and 45,063 packed flip-flops.

## Crossings of seed 1

By outermost crossing cell, with the cell inside it whose register takes
the data, and the longest routed path of each group:

| Cell | Inner cell | Launch | Capture | Inputs | Longest path (ns) |
|---|---|---|---|---|---|
| async_fifo | cdc_sync | clk_core / clk_tx | clk_tx / clk_core | 5 / 5 | 1.235 / 0.999 |
| cdc_count | cdc_sync | clk_ref_25 / rgmii_rxc | rgmii_rxc / clk_ref_25 | 3 / 10 | 1.524 / 0.941 |
| cdc_pulse | cdc_sync | clk_core / clk_ref_25 | clk_ref_25 / clk_core | 1 / 1 | 1.187 / 0.775 |
| cdc_sync | -, reset_sync | 12 groups | | 45 | 3.006 (`clk_core` to `clk_tx`) |
| cdc_word | -, cdc_sync, reset_sync | 21 groups | | 448 | 2.424 (`clk_ref_25` to `clk_tx`) |
| mem_bridge | cdc_sync | 13 groups | | 202 | 2.895 (`clk_ref_25` to `clk_sdram`) |
| none (`DELAYF` controls) | - | clk_ref_25 | rgmii_rxc | 15 | 2.489 |
| reset_sync | - | clk_ref_25 | 7 clocks, 7 groups | 12 | 7.299 (to `vin_monitor`) |
| rx_packet_fifo | cdc_sync, cdc_word, reset_sync | 5 groups | | 33 | 2.181 |

The whole table is in `build/pnr/seed1/hold.txt` and in the summary that
`make pnr` prints.

## Placer threads

Seed 2 was also placed and routed with nextpnr's default thread count,
beside this run, on the same netlist. Its configuration is byte-identical
to seed 2 with `--threads 1` (SHA-256 `d85607874bfc70df...` for both), in
1,442 s against 1,578 s.

![placement of seed 1](placement-seed1.png)

## What is not checked here

The hold check still rests on the assumed 0.3 ns of primary-network skew
(clock chapter, hold timing). The crossing inventory tells a crossing cell
by the RTL file of the capturing register and by instance names, so it
checks where a crossing ends, not that the cell is used by its rules.
