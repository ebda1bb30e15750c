# Twelfth full place and route: release 1.1

`make pnr` ran on seeds 1 to 4 from a clean checkout of commit `22501d0`
(release 1.1), started by `tools/release_runs.sh` beside the other release
targets, with the flow of run 11. It exited with status 0 and signs off on
all four seeds.

```
pnr: seed 2 finished with exit code 0 after 1333 s
pnr: seed 4 finished with exit code 0 after 1422 s
pnr: seed 3 finished with exit code 0 after 1431 s
pnr: seed 1 finished with exit code 0 after 2948 s
15 passed, 0 failed   (hold check, each seed)
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3', '4']; sign-off met
lane_sites: 0 of 164 sites outside their slice, 0 of 164 fixed sites not kept
pnr: bitstream packed for seed 1
```

## What changed since run 11

Only `rtl/core/lane_tangent.sv` differs from the RTL of run 11: the third
stage of the evaluator's result tag is a register of its own instead of an
element of an unpacked struct array, because Icarus aborted on a field of
such an element (`runs/fourstate`), and the phase update has a cast. The
logic is the same, but ABC maps the changed netlist differently, and
synthesis gives 35,096 LUT4 against 34,442 (+654), with the same 7,227
`CCU2C`, 548 `TRELLIS_DPR16X4`, 45,182 flip-flops and 92 `MULT18X18D`.
The placements therefore differ from run 11.

A first release attempt at `b8a0e20`, which has the RTL of run 11, gave a
netlist and four configurations byte-identical to run 11 (SHA-256 of
`davit_top.json` and of every `davit_top.config`), so run 11 is reproducible
from a clean checkout.

## Result

Each cell gives run 11 / run 12, in MHz.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 70.65 / 71.82 | 70.46 / 71.61 | 70.91 / 71.51 | 73.24 / 70.34 |
| `clk_sdram` | 125.00 | 174.03 / 149.39 | 155.09 / 156.25 | 153.73 / 159.92 | 158.96 / 162.58 |
| `clk_tx` | 125.00 | 140.88 / 131.46 | 140.47 / 139.98 | 132.91 / 141.22 | 137.48 / 135.35 |
| `clk_vin` (PLL) | 74.25 | 101.33 / 107.47 | 113.62 / 104.30 | 106.64 / 109.42 | 101.41 / 111.28 |
| `vout_osc` | 74.25 | 85.15 / 81.97 | 82.56 / 82.43 | 82.70 / 83.51 | 80.60 / 86.15 |
| `clk_ref_25` | 25.00 | 67.89 / 67.83 | 69.47 / 70.10 | 69.30 / 68.79 | 70.34 / 69.50 |
| `rgmii_rxc` | 125.00 | 162.97 / 152.65 | 153.09 / 182.98 | 154.61 / 164.45 | 153.16 / 161.16 |
| `vin_monitor` (pad clock) | 74.25 | 641.44 / 807.75 | 645.16 / 701.75 | 707.71 / 733.14 | 662.69 / 743.49 |

| Check, run 12 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst hold slack on a primary clock, after 0.3 ns of skew (ns) | 0.094 | 0.017 (`clk_vin`) | 0.094 | 0.094 |
| hold on the `vin_monitor` clock, after 0.3 ns of skew (ns) | 0.220 | 0.188 | 0.188 | 0.188 |
| longest path between clock domains (ns), limit 8 | 6.867 | 7.010 | 6.915 | 6.818 |
| RGMII receive after calibration / reset tap 74 (ns) | 0.371 / 0.029 | 0.371 / 0.029 | 0.371 / 0.029 | 0.371 / 0.029 |
| RGMII transmit / SDRAM read setup (ns) | 0.066 / 0.777 | 0.066 / 0.777 | 0.066 / 0.777 | 0.066 / 0.777 |
| video in (setup) / video out / MDIO (ns) | 0.546 / 4.356 / 134.6 | 0.546 / 4.356 / 134.6 | 0.546 / 4.356 / 134.6 | 0.546 / 4.356 / 134.6 |
| lane sites outside their slice or off their site, of 164 | 0 | 0 | 0 | 0 |
| placement / routing time (s) | 462 / 1,949 | 395 / 429 | 509 / 403 | 514 / 394 |

On every seed the worst `clk_core` path runs from the tag pipeline of a
texel cache (`u_cache.t2_tx`, `t2_ty`) to its miss counter or fill logic,
as in run 11, 13.9 to 14.2 ns against 20. The longest path between clocks
is the reference-clock reset of the `vin_clk` monitor's divider, as in run
11, and now reaches 7.01 ns on seed 2 against the 8 ns bound. The worst
hold inside a primary clock moved from `clk_core` on seed 1 (0.014 ns in
run 11) to `clk_vin` on seed 2 (0.017 ns).

The router of seed 1 took 1,949 s against 420 s in run 11. Until about
30,000 overused arcs remained it ran as the other seeds did; then single
batches of 1,000 arcs took up to 267 s, and it converged after that. The
machine was running five full-size simulations beside it. The cause of the
slow batches was not analysed.

The resources of seed 1 are 52,838 LUTs (35,096 logic, 14,454 carry and
3,288 in distributed RAM), 45,059 packed flip-flops, 56,384 of 83,640
`TRELLIS_COMB`, 143 of 208 `DP16KD`, 92 of 156 `MULT18X18D`, 2 PLLs, 115
I/O and 95 `IOLOGIC`.

![placement of seed 1](placement-seed1.png)

## What is not checked here

The hold check still rests on the assumed 0.3 ns of primary-network skew
(clock chapter, hold timing).
