# Ninth full place and route: lane blocks fixed before placement

Up to run 8 the lane block RAMs and multipliers were constrained to slice
regions, the static placer left up to 7 of them outside, and
`flow/lane_repair.py` swapped those with blocks of shared units after
placement, without placing the logic around them again. In this run
`flow/lane_bels.py`, given to nextpnr with `--pre-place`, sets the `BEL`
attribute of each of the 160 lane blocks to a site of its own. The static
placer binds such a cell as a user placement before its analytic phase and
treats it as fixed, and its refinement does not move user-bound cells, so
the logic and the shared blocks are placed around blocks that are already
in their slices. The regions (`flow/floorplan.py`) and the repair are no
longer run and have been removed.

Each lane stage takes one row (floorplan chapter, Constraints): the 13
mapping multipliers row 34, the 9 filter multipliers row 58, L1 data banks
0 and 1 with the two tag RAMs EBR row 70, and banks 2 and 3 row 82. A lane's
blocks take consecutive sites in the middle of its slice in pipeline order.
The script also writes the site into a `LANE_SITE` attribute, because
nextpnr drops `BEL` when it writes the design, and `flow/lane_sites.py` now
fails when a block is off that site as well as when it lies outside its
slice.

The first pass fixed the lane blocks alone. It gained 3 to 8 MHz on
`clk_core` on every seed, but seed 1 missed `clk_sdram` at 116.81 MHz: the
free EBR sites of rows 70 and 82 now lie only at the slice edges, and the
placer put both FIFO RAMs of the face bridge at the left edge (X4/Y70 and
X6/Y82), 3.17 ns of route from the read enable driven by the SDRAM
controller at X96.

```
Info:    routing  3.17  8.31 Net memory.face_bridge.write_path.data_fifo.fetch (77,78) -> (6,82)
Info:                          Sink memory.face_bridge.write_path.data_fifo.storage.memory.0.0.CEB
ERROR: Max frequency for clock                '$glbnet$clk_sdram': 116.81 MHz (FAIL at 125.00 MHz)
```

The second pass, which is the flow kept, also fixes the nine SDRAM bridge
FIFOs at the right end of EBR row 46 (X102 to X120), next to the SDRAM
controller and its pins, as the floorplan chapter plans. The other shared
blocks are still placed freely.

```
lane_bels: lane 0 row 34: 13 of 13 sites, X4 to X31
lane_bels: lane 0 row 58: 9 of 13 sites, X8 to X26
lane_bels: lane 0 row 70: 10 of 13 sites, X6 to X26
lane_bels: lane 0 row 82: 8 of 13 sites, X8 to X24
lane_bels: 160 lane blocks fixed to their sites
lane_bels: 9 SDRAM bridge FIFOs fixed in row 46, X102 to X120
```

The first pass ran `make pnr` with the flow of commit `4252b2e`, the second
with that of `7b7cc7c`, whose `flow/lane_bels.py` was committed after the
run with two comments changed, both on the netlist of the RTL of `9525034`, the
netlist of run 8, copied and not synthesized again. Seeds 1 to 4 ran side
by side with `--placer static` and router1, with no allow-fail or
allow-unconstrained option, and now with `--threads 1`, because the static
placer otherwise ran about three threads per seed. The machine was shared and
carried a load of about 12 on 15 cores, so the times below compare only
roughly with run 8.

## Result

Each cell gives run 8 / run 9. The run 8 figures are from the routed
outputs and logs of its repeat from a clean checkout, which match its
record except for the times.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 61.25 / 72.56 | 64.83 / 72.56 | 63.42 / 68.88 | 60.41 / 72.14 |
| `clk_sdram` | 125.00 | 137.57 / 154.15 | 143.14 / 172.12 | 149.79 / 164.88 | 126.89 / 141.40 |
| `clk_tx` | 125.00 | 134.32 / 136.84 | 145.77 / 147.28 | 137.57 / 139.16 | 147.19 / 139.68 |
| `clk_vin` (PLL) | 74.25 | 95.93 / 103.31 | 107.92 / 112.15 | 99.15 / 110.12 | 98.37 / 107.26 |
| `vout_osc` | 74.25 | 84.53 / 89.62 | 83.68 / 83.82 | 87.40 / 84.10 | 85.11 / 90.52 |
| `clk_ref_25` | 25.00 | 78.72 / 76.39 | 75.39 / 75.98 | 72.89 / 71.43 | 71.64 / 75.94 |
| `rgmii_rxc` | 125.00 | 194.78 / 197.71 | 181.49 / 195.27 | 202.06 / 182.35 | 200.36 / 202.06 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst hold slack inside a clock (ns) | 0.317 / 0.049 (`vin_clk` fabric) | 0.394 / 0.394 | 0.317 / 0.394 | 0.394 / 0.317 |
| longest path between clock domains (ns), limit 8 | 4.093 / 4.969 | 4.427 / 5.116 | 4.094 / 4.906 | 4.277 / 4.484 |
| RGMII calibrated margin (ns) | -0.100 / -0.100 | -0.100 / -0.100 | -0.100 / -0.100 | -0.100 / -0.100 |
| RGMII reset-tap margin (ns) | -0.125 / -0.125 | -0.125 / -0.125 | -0.125 / -0.125 | -0.071 / -0.125 |
| lane sites outside their slice, of 160 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| lane blocks moved after placement | 7 / 0 | 0 / 0 | 5 / 0 | 0 / 0 |
| wirelength at the end of placement | 433,777 / 404,416 | 443,265 / 414,665 | 444,189 / 407,578 | 441,231 / 408,692 |
| routed pips | 1,126,648 / 1,110,344 | 1,133,510 / 1,113,123 | 1,132,867 / 1,107,798 | 1,129,363 / 1,111,972 |
| router iterations | 422,029 / 358,066 | 428,604 / 375,626 | 457,838 / 360,905 | 406,219 / 377,445 |
| placement time as nextpnr reports it (s) | 446 / 457 | 284 / 417 | 385 / 449 | 453 / 546 |
| routing time (s) | 747 / 533 | 777 / 590 | 886 / 564 | 746 / 637 |

The first pass, lane blocks alone, gave on seeds 1 to 4: `clk_core` 69.58,
68.02, 67.08 and 67.44 MHz, `clk_sdram` 116.81 (missed), 149.57, 145.67 and
137.99 MHz, `clk_tx` 160.10, 161.58, 155.33 and 157.41 MHz, worst hold
0.394, 0.317, 0.314 and 0.394 ns, crossings 4.094 to 4.481 ns, 0 of 160
lane sites outside, and a wirelength of 427,355 to 439,049 at the end of
placement. It took 2,522 s of wall time, the second pass 1,708 s.

```
pnr: seed 1 finished with exit code 0 after 1370 s
pnr: seeds meeting every clock, hold and crossing: ['1', '2', '3', '4']
pnr: seeds meeting every clock, hold, crossing and input window: none; sign-off NOT met
lane_sites: 0 of 160 sites outside their slice, 0 of 160 fixed sites not kept
pnr: bitstream packed for seed 1
```

Every clock, hold inside every clock and every crossing are met on all four
seeds, and every lane block stayed on the site it was fixed to
(`BEL_STRENGTH` 6, a user placement, in `routed.json`). The fixed flow ends
placement with 6.5 to 8% less wire and routes in 7 to 21% fewer router
iterations. `clk_core` gains 5 to 12 MHz and `clk_sdram` 14 to 29 MHz on
every seed. `clk_tx` falls by 7.5 MHz on seed 4 and keeps 14.7 MHz of margin,
and the crossings grow by up to 0.9 ns, still below 8 ns. The resources are
those of run 8: 53,561 logic cells (64%), 43,415 flip-flops, 143 of 208
`DP16KD`, 88 of 156 `MULT18X18D`, 2 PLLs, 115 I/O and 95 `IOLOGIC`.

The picture of seed 1 below is drawn by `flow/placement_png.py` from
`routed.json`. Each lane and each shared unit has its colour, classified by
hierarchical name, and the framed squares are block RAMs and multipliers.
The lanes keep to their slices, with lane 1's logic also reaching into the
top of slice 0. The shared blocks that are not fixed went elsewhere than
the block RAM budget of the floorplan chapter plans: the 16 packer RAMs to
row 46 (X35 to X91), 12 of the 16 trace RAMs to the left of row 46 and 4 to
rows 70 and 82, the tile buffer to row 22 (X84 to X107), row 46 and the
right end of row 70, and the host port to row 22 (X64 to X89).

![placement of seed 1](placement-seed1.png)

## Checks and what is still not met

A copy of seed 1's `routed.json` with the `LANE_SITE` of one tag RAM
changed made `flow/lane_sites.py` name the block and exit with 1
(`1 of 160 fixed sites not kept`). `flow/lane_bels.py` stopped nextpnr with
`found lanes [], expected 0 to 3` on the small design of `make pnr-smoke`,
which has no lanes. Before the full runs, placement alone on the four seeds
(stopped before routing) showed all 160 lane blocks on their sites. That
the bridge FIFOs kept their sites was read from `routed.json` of each seed.
`flow/lane_sites.py` does not check them.

Hold on seed 1 is met with 0.049 ns at the `vin_clk` monitor flip-flop
(`resets.vin_monitor.crossing.d`), which had 0.488 ns in run 8. As in run
8, the hold check does not see the skew of the primary clock network. The
sign-off still fails on the RGMII receive budget as in run 8, whose check
is being redone separately. That `--threads 1` changes no result of the
static placer was not tried.
