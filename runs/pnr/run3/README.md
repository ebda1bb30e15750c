# Third full place and route, from a clean checkout

`make pnr` ran in a clean checkout of commit `7cebd0f` after `.ci/run` had
synthesized the netlist there with the committed flow (ABC9 without its
&mfs step). Seeds 1 to 4 ran side by side with `--placer static` and no
allow-fail or allow-unconstrained option, in 25 minutes. The SDRAM changes of
`runs/pnr/run2` and the video-out and reset changes are in this netlist. The
host port and trace capture are not built.

## Result

Every clock meets its constraint on all four seeds, so the timing sign-off of
the committed seed and at least one other is met. The bitstream of seed 1
packs with `ecppack`. The lane-site listing fails, because placement is not
constrained to the lane slices (`runs/pnr/floorplan-attempt`), so `make pnr`
ends with an error.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 74.49 | 69.98 | 66.23 | 76.30 |
| `clk_sdram` | 125.00 | 167.84 | 155.64 | 154.20 | 166.97 |
| `clk_tx` | 125.00 | 266.31 | 238.32 | 255.30 | 257.07 |
| `clk_vin` (PLL) | 74.25 | 106.73 | 108.99 | 113.44 | 101.32 |
| `vout_osc` | 74.25 | 90.44 | 95.66 | 88.25 | 93.21 |
| `clk_ref_25` | 25.00 | 144.49 | 159.06 | 151.88 | 187.13 |
| `rgmii_rxc` | 125.00 | 754.15 | 711.24 | 648.51 | 737.46 |

The `vin_clk` pad net, which only the clock monitor uses, reaches 632 to 766
MHz against 74.25. The largest delay of any path between two clock domains is
2.06, 1.79, 2.18 and 2.71 ns on seeds 1 to 4. nextpnr gives no hold analysis
for the ECP5, so hold is not checked.

| Resource | Used | Available |
|---|---|---|
| logic cells (`TRELLIS_COMB`) | 41,547 | 83,640 |
| flip-flops | 29,829 | 83,640 |
| `DP16KD` | 121 | 208 |
| `MULT18X18D` | 88 | 156 |
| `EHXPLLL` | 2 | 4 |
| I/O | 115 | 365 |
| `IOLOGIC` | 95 | 224 |

```
pnr: seeds meeting every clock: ['1', '2', '3', '4']; sign-off met
lane_sites: 112 of 160 sites outside their slice
pnr: bitstream packed for seed 1
```

Lane block RAM and multiplier sites outside their slice: 112, 118, 123 and
113 of 160 on seeds 1 to 4.

![placement of seed 1](placement-seed1.png)
