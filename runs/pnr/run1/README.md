# First full place and route

`make pnr` placed and routed `davit_top` with the pins of
`constraints/davit_top.lpf` on seeds 1 to 4 side by side (`--placer static`,
no allow-fail or allow-unconstrained option). The netlist was synthesized
from commit `dba8a7f` (`make synth`, 5 minutes). The four runs took 22
minutes of wall time together. The host port and trace capture are not
built, so the design is smaller than the specification's 49,400 LUTs.

## Result

Every clock but `clk_sdram` meets its constraint on all four seeds.
`clk_sdram` misses 125 MHz by 29 to 36%, so the sign-off is not met.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 66.75 | 70.16 | 68.09 | 68.09 |
| `clk_sdram` | 125.00 | **84.22** | **79.94** | **89.17** | **87.45** |
| `clk_tx` | 125.00 | 220.80 | 195.16 | 211.69 | 240.10 |
| `clk_vin` (PLL) | 74.25 | 102.28 | 103.37 | 113.52 | 105.76 |
| `vout_osc` | 74.25 | 79.31 | 89.31 | 87.07 | 83.99 |
| `clk_ref_25` | 25.00 | 163.77 | 139.33 | 170.62 | 141.00 |
| `rgmii_rxc` | 125.00 | 737.46 | 711.24 | 765.70 | 736.92 |

| Resource | Used | Available |
|---|---|---|
| logic cells (`TRELLIS_COMB`) | 38,880 | 83,640 |
| flip-flops | 29,089 | 83,640 |
| `DP16KD` | 121 | 208 |
| `MULT18X18D` | 89 | 156 |
| `EHXPLLL` | 2 | 4 |
| I/O | 115 | 365 |
| `IOLOGIC` | 95 | 224 |

The largest delay of any path between two clock domains is 1.40 ns
(`clk_sdram` to `clk_core`). nextpnr reports no hold analysis for the ECP5,
so hold is not checked by this run.

![placement of seed 1](placement-seed1.png)

## Cause

On seeds 1 to 3 the worst `clk_sdram` path starts at the read pointer of the
face bridge's write-data FIFO, runs through the FIFO level, the subtraction
of `b_words` and the compare of `b_data_present` (`rtl/mem/mem_bridge.sv`)
into the arbiter's port choice: 4.3 ns of logic and 7.0 to 8.2 ns of
routing. On seed 4 it runs from the video-out bridge's isolation flag into
the push of its read FIFO, 3.0 ns of logic and 8.4 ns of routing.

```
ERROR: Max frequency for clock '$glbnet$clk_sdram': 84.22 MHz (FAIL at 125.00 MHz)
Info: 4.29 ns logic, 7.59 ns routing
```

The out-of-context run of the controller and arbiter reached 173 to 185 MHz
(`runs/ooc/sdram_ctrl.md`), but it left the bridges out, and in the full
design their SDRAM-side halves sit next to their clients.
