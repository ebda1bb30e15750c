# Eleventh full place and route: equi-angular spacing

`make pnr` ran on seeds 1 to 4 side by side on the RTL of commit `7e25c98`
(working tree of `main`, build folder `/var/cache/pnr-r11`), with the flow of
run 10: `--placer static`, router1, `--threads 1`, `flow/lane_bels.py` and
`flow/clock_sites.py` before placement. It exited with status 0 and signs
off on all four seeds.

## What changed since run 10

- Each mapping lane has the equi-angular tangent evaluator with one
  multiplier, which `flow/lane_bels.py` fixes in multiplier row 10 of the
  lane's slice, and three small stores in distributed RAM.
- The six face matrices of a job sit in distributed RAM in each lane,
  written by one `face_matrix_loader` in the core after `job_start`, in
  place of a flip-flop copy and a one-hot select per lane.
- The `vin_clk` activity monitor takes its pad clock through a primary
  clock buffer (`resets.vin_monitor_buffer`), so its divider is on a
  primary network instead of general routing (known issue 1 of release 1.0).

A run of the same flow on an earlier tree with the lane changes but without
the monitor's buffer (and with the footprint's scale taken four instead of
eight times, a difference of one mux input) also met every check on all
four seeds, with the monitor's fabric clock at 0.174 to 0.188 ns after the
skew. Seed 4 of run 10 had -0.082 ns there, so that margin depended on the
placement; with the buffer the monitor is timed as a primary clock.

## Result

```
pnr: seed 1 finished with exit code 0 after 1149 s
pnr: seed 2 finished with exit code 0 after 1257 s
pnr: seed 3 finished with exit code 0 after 1308 s
pnr: seed 4 finished with exit code 0 after 1221 s
15 passed, 0 failed   (hold check, each seed)
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3', '4']; sign-off met
lane_sites: 0 of 164 sites outside their slice, 0 of 164 fixed sites not kept
```

Each cell gives run 10 / run 11, in MHz.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 74.39 / 70.65 | 75.36 / 70.46 | 71.37 / 70.91 | 72.30 / 73.24 |
| `clk_sdram` | 125.00 | 170.42 / 174.03 | 163.96 / 155.09 | 161.11 / 153.73 | 156.54 / 158.96 |
| `clk_tx` | 125.00 | 143.33 / 140.88 | 137.40 / 140.47 | 143.72 / 132.91 | 143.29 / 137.48 |
| `clk_vin` (PLL) | 74.25 | 106.92 / 101.33 | 101.67 / 113.62 | 117.44 / 106.64 | 122.28 / 101.41 |
| `vout_osc` | 74.25 | 84.20 / 85.15 | 82.51 / 82.56 | 87.68 / 82.70 | 81.98 / 80.60 |
| `clk_ref_25` | 25.00 | 63.70 / 67.89 | 63.26 / 69.47 | 62.14 / 69.30 | 64.92 / 70.34 |
| `rgmii_rxc` | 125.00 | 162.39 / 162.97 | 207.60 / 153.09 | 164.28 / 154.61 | 165.84 / 153.16 |
| `vin_monitor` (pad clock) | 74.25 | fabric / 641.44 | fabric / 645.16 | fabric / 707.71 | fabric / 662.69 |

| Check, run 11 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst hold slack on a primary clock, after 0.3 ns of skew (ns) | 0.014 (`clk_core`) | 0.094 | 0.094 | 0.094 |
| hold on the `vin_monitor` clock, after 0.3 ns of skew (ns) | 0.188 | 0.188 | 0.188 | 0.188 |
| longest path between clock domains (ns), limit 8 | 6.829 | 6.769 | 6.417 | 6.119 |
| RGMII receive after calibration / reset tap 74 (ns) | 0.371 / 0.029 | 0.371 / 0.029 | 0.371 / 0.029 | 0.371 / 0.029 |
| RGMII transmit (ns) | 0.066 | 0.066 | 0.066 | 0.066 |
| SDRAM, worst row (read setup) (ns) | 0.777 | 0.777 | 0.777 | 0.777 |
| video in (setup) / video out (ns) | 0.546 / 4.356 | 0.546 / 4.356 | 0.546 / 4.356 | 0.546 / 4.356 |
| lane sites outside their slice or off their site, of 164 | 0 | 0 | 0 | 0 |
| routing time (s) | 420 | 450 | 650 | 446 |

`clk_core` lost 1 to 5 MHz on seeds 1 to 3 and keeps 70.5 to 73.2 MHz
against 50. On every seed its worst path starts in the tag pipeline of a
texel cache (`u_cache.t2_*`), and nextpnr's critical path reports name no
cell of the evaluator, the matrix stores or the loader. The longest
path between clocks grew from 4.5 to 5.3 ns to 6.1 to 6.8 ns. It is now the
reference-clock reset (`rst_ref`) of the monitor's divider, whose
flip-flops sit on a primary network with its insertion delay instead of a
short fabric route. It stays inside the 8 ns bound.

The resources of seed 1 are 52,184 LUTs (34,442 logic, 14,454 carry and
3,288 in distributed RAM, against 34,836, 14,142 and 1,824 in run 10),
45,182 flip-flops against 43,523, 143 of 208 `DP16KD`, 92 of 156
`MULT18X18D` (four more, in row 10), 2 PLLs, 115 I/O and 95 `IOLOGIC`.
The lane blocks are 164, four more than in run 10.

The picture of seed 1 is drawn by `flow/placement_png.py` from
`routed.json`, each lane and each shared unit in its colour and block RAMs
and multipliers framed.

![placement of seed 1](placement-seed1.png)

## What is not checked here

The run used the working tree of `main` at `7e25c98`, not a clean
checkout; the release run repeats it from one. The hold check still rests on
the assumed 0.3 ns of primary-network skew (clock chapter, hold timing).
