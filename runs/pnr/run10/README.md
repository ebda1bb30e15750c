# Tenth full place and route: release 1.0

`make pnr` ran on seeds 1 to 4 side by side at commit `8e57088`, from a
clean checkout (`tools/release_runs.sh`), with `--placer static`, router1,
`--threads 1`, no allow-fail or allow-unconstrained option, and
`flow/lane_bels.py` and `flow/clock_sites.py` before placement. The same
targets at `c60fb19` had given the same `routed.json` on every seed, byte
for byte: the commits between them change the tests, documents and the
pin check only, not the RTL or the place-and-route flow.

## What changed since run 9

Before `c60fb19`, a run at `f3abeb9` met every clock on seeds 2 to 4, but
seed 1 met `clk_tx` at only 123.64 MHz. Its path started at
`host_cmd_count` of the stream readout, went through the read-room compare
of the host bridge in `mem_bridge` into the command FIFO's push, and ended
in the token-bucket charge of `stream_readout`. The readout now registers
the acceptance of a command and charges the bucket a cycle later, and it
issues no command while the charge is pending. `clk_tx` gained 6 to 20 MHz
on the seeds of this run. The RTL of the run also holds the receive changes
since run 9 (the verdicts in Gray event counts, the trial's wait after a
move, the drop of a bad burst).

`flow/hold_check.py` now takes the RGMII input buffers at opposite ends and
a `DELAYF` step spread of 5% (A), adds the DQ output-enable rows to the
SDRAM budget, reads the SDRAM phase from the packed PLL settings and takes
the video PLL's feedback branch as 0 to 0.7 ns (A) (clock chapter, pin
budgets).

## Result

```
pnr: seed 1 finished with exit code 0 after 1093 s
pnr: seed 4 finished with exit code 0 after 1291 s
pnr: hold check of seed 4
14 passed, 1 failed
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3']; sign-off met
lane_sites: 0 of 160 sites outside their slice, 0 of 160 fixed sites not kept
pnr: bitstream packed for seed 1
```

Each cell of the first table gives run 9 / run 10.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 72.56 / 74.39 | 72.56 / 75.36 | 68.88 / 71.37 | 72.14 / 72.30 |
| `clk_sdram` | 125.00 | 154.15 / 170.42 | 172.12 / 163.96 | 164.88 / 161.11 | 141.40 / 156.54 |
| `clk_tx` | 125.00 | 136.84 / 143.33 | 147.28 / 137.40 | 139.16 / 143.72 | 139.68 / 143.29 |
| `clk_vin` (PLL) | 74.25 | 103.31 / 106.92 | 112.15 / 101.67 | 110.12 / 117.44 | 107.26 / 122.28 |
| `vout_osc` | 74.25 | 89.62 / 84.20 | 83.82 / 82.51 | 84.10 / 87.68 | 90.52 / 81.98 |
| `clk_ref_25` | 25.00 | 76.39 / 63.70 | 75.98 / 63.26 | 71.43 / 62.14 | 75.94 / 64.92 |
| `rgmii_rxc` | 125.00 | 197.71 / 162.39 | 195.27 / 207.60 | 182.35 / 164.28 | 202.06 / 165.84 |

| Check, run 10 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst hold slack on a primary clock, after 0.3 ns of skew (ns) | 0.094 | 0.094 | 0.014 (`clk_core`) | 0.094 |
| hold on the `vin_clk` fabric clock, after 0.3 ns of skew (ns) | 0.188 | 0.087 | 0.188 | **-0.082** |
| longest path between clock domains (ns), limit 8 | 4.923 | 5.331 | 5.179 | 4.531 |
| RGMII receive after calibration / reset tap 74 (ns) | 0.371 / 0.029 | 0.371 / 0.029 | 0.371 / 0.029 | 0.371 / 0.029 |
| RGMII transmit (ns) | 0.066 | 0.066 | 0.066 | 0.066 |
| SDRAM, worst row (read setup) (ns) | 0.777 | 0.777 | 0.777 | 0.777 |
| video in (setup) / video out (ns) | 0.546 / 4.356 | 0.546 / 4.356 | 0.546 / 4.356 | 0.546 / 4.356 |
| lane sites outside their slice or off their site, of 160 | 0 | 0 | 0 | 0 |
| wirelength at the end of placement | 413,876 | 427,127 | 420,433 | 416,068 |
| router iterations | 393,008 | 427,963 | 461,451 | 413,316 |
| refinement placement / routing time (s) | 246 / 469 | 294 / 609 | 308 / 739 | 358 / 538 |

The pin margins are the same on every seed because the I/O cells, the
clock pad routes and the SDRAM bridge sites are fixed before placement.
The resources are 54,220 logic cells (65%), of which 34,836 logic LUTs
and 14,142 carry LUTs, 43,523 flip-flops, 143 of 208 `DP16KD`, 88 of 156
`MULT18X18D`, 2 PLLs, 115 I/O and 95 `IOLOGIC`.

The picture of seed 1 is drawn by `flow/placement_png.py` from
`routed.json`, each lane and each shared unit in its colour and block RAMs
and multipliers framed. The four lanes keep to their slices. The SDRAM
subsystem sits at the right of block RAM row 46, next to its pins, the host
port above the middle, and the trace and tile fetch at the bottom of slices
1 and 2.

![placement of seed 1](placement-seed1.png)

## What is not met

Seed 4 misses hold after the skew allowance at the `vin_clk` activity
monitor (`resets.vin_monitor.crossing.d`), by 0.082 ns. Its four flip-flops
divide the pad clock, which reaches them through general routing because
the monitor must watch the pin and not the PLL output. The SDF carries that
clock's routed delay to each flip-flop, so the primary-network skew that the
check takes off every slack is counted in addition to the real skew. The
check still applies it to every clock alike, and the seed is reported as
not met. Seeds 1 to 3 keep 0.087 to 0.188 ns there. The sign-off asks for
the committed seed and one other, and three seeds meet every check.

The slack of 0.014 ns on seed 3 is at an address input of a distributed RAM
of the tile fetch's tag set. Hold inside the clocks rests on the assumed
0.3 ns of primary-network skew (clock chapter, hold timing).
