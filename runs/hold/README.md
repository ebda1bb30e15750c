# Hold timing on the ECP5

nextpnr 0.11.1 prints a hold line only when it finds a violation, so the clean
logs of `runs/pnr/run3` could not tell whether it checks hold at all. Planted
designs in `tests/cases/hold` were routed with nextpnr and checked with the
new `flow/hold_check.py`, which computes hold from the SDF that nextpnr writes
with `--sdf`. `make hold-cases` runs them all in about 30 seconds.

## Planted designs

| Case | Plant | nextpnr | `hold_check.py` |
|---|---|---|---|
| `clean` | four-stage shift register on a global clock | no hold line, exit 0 | worst slack 0.396 ns, pass |
| `one_net_skew` | one fabric clock net (`--no-promote-globals`), launch and capture in one tile, capture clock arc routed 40 rows away and back by a `--pre-route` script | hold violation, exit 1 | -3.048 ns (max corner), fail |
| `derived_clock` | capture clock behind a chain of 16 LUTs | no hold line, exit 0 | -7.125 ns (max corner), fail |
| `long_crossing` | data from `clk_a` to `clk_b` through 32 LUTs | no hold line, exit 0 | longest path between clocks 14.885 ns against 8 ns, fail |
| `rgmii_tap0` | RGMII receive pins on their balls, `DELAYG` at `SCLK_CENTERED` | no hold line, pins not timed | setup margin -0.429 ns, fail |
| `rgmii` | the same pins with the committed `DEL_VALUE=14` | no hold line, pins not timed | setup margin -0.079 ns, hold margin -0.088 ns, fail |
| `missing` | no SDF | | fail |
| `unparsed` | one `INTERCONNECT` keyword misspelt | | fail at line 13 |

On one clock net, nextpnr reported the planted path:

```
ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
Info:   clk-skew -3.53 -3.53 Net clk$TRELLIS_IO_IN (86,20) -> (86,20)
Info:   clk-to-q  0.33 -3.20 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.32 -2.88 Net launch (86,20) -> (86,20)
Info:       hold -0.23 -3.11 Source capture_TRELLIS_FF_Q.M
```

It still met the clock (236 MHz against 12 MHz), so the hold check is what
failed the run. `hold_check.py` gives -3.048 ns at the max corner, where
launch and capture clocks arrive at 3.677 and 7.205 ns.

With the LUT chain, the capture clock arrives 7.41 to 9.71 ns after the pad
edge and the launch clock 1.85 to 2.04 ns after it. nextpnr treated the pair as
related clocks, added the chain delay to the setup path and printed no hold
line:

```
Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge chain[16]':
Info: clk-to-clk  2.88  2.88 Net  (86,20) -> (87,20)
Info:   clk-skew  1.81  4.69 Net  (86,20) -> (87,20)
```

## Decision

nextpnr checks hold inside one clock net, so `flow/pnr_summary.py` fails a seed
on any `Hold/min time violation` line. It misses a clock delayed through
logic, times no pin and prints no slack when clean. `flow/pnr.sh` therefore
writes `routed.sdf` for every seed and runs `hold_check.py` on it, and the
summary prints the worst hold slack per clock and seed, the longest path
between two clocks and the RGMII receive margins. A seed fails on a negative
slack, on a path between clocks of 8 ns or more, on a missing result or on a
check that could not run.

| Sign-off item | Before | After |
|---|---|---|
| nextpnr hold line | matched by a loose pattern | fails the seed |
| hold slack per clock and seed | not recorded | table in the summary |
| clock delayed through logic | not checked | checked from the SDF |
| RGMII receive window | not checked | margins per seed, fails when short |
| paths between clocks | largest delay read off the log by hand | longest path per seed, fails above 8 ns |

## Full designs

The last routed results of `make pnr` in the build folder were loaded back
into nextpnr with `--no-pack --no-place --no-route --sdf`, which writes the
SDF of the stored routing in about a minute. Their netlist is newer than the
one of `runs/pnr/run3`, has no RGMII receive pins and misses `clk_sdram` on
every seed (80 to 89 MHz against 125), so they stand for the shape of the
design and not for a release. They were checked without the input windows.
The check takes 30 to 40 s and about 750 MB per seed.

| Clock | Endpoints | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 62,020 | 0.394 | 0.394 | 0.394 | 0.394 |
| `clk_sdram` | 1,865 | 0.394 | 0.394 | 0.394 | 0.394 |
| `clk_tx` | 86 | 0.394 | 0.394 | 0.396 | 0.394 |
| `clk_vin` | 1,175 | 0.394 | 0.394 | 0.394 | 0.394 |
| `vout_osc` | 1,453 | 0.394 | 0.394 | 0.394 | 0.317 |
| `clk_ref_25` | 322 | 0.396 | 0.396 | 0.396 | 0.394 |
| `rgmii_rxc` | 5 | 0.396 | 0.396 | 0.396 | 0.394 |
| `vin_clk` pad net | 4 | 0.488 | 0.478 | 0.470 | 0.488 |

Worst hold slack in ns, all at the min corner. The smallest, 0.317 ns on seed
4, is at an address input of a `DP16KD` in the output raster's line buffer
(`raster.line_buffer.old_data.memory.0.1/ADB6`). On every seed 263 register
inputs take data from another clock. Their longest path, clock to output,
data and setup at the max corner, is 1.611, 1.369, 1.433 and 1.334 ns on seeds
1 to 4 against the limit of 8 ns, and each of them ends at an asynchronous
reset input fed from `clk_ref_25`. `make pnr-smoke` ran
`flow/pnr.sh` on `tests/cases/hold/small_chip.sv`, which has both PLLs, every
clock and the RGMII receive pins. Both seeds routed, every clock kept 0.488 ns
of hold slack or more, and the summary failed on the RGMII window as expected.

## RGMII receive

The `DELAYG` cells now use `DEL_MODE="USER_DEFINED"` and `DEL_VALUE=14`,
which the bitstream configuration holds as `IOLOGICA.DELAY.DEL_VALUE 0001110`
on all five pins. `SCLK_CENTERED` gives `0000000` and `DEL_VALUE=20` gives
`0010100`. The SDF is the same at every tap. The receive budget is 0.08 ns
short on setup and 0.09 ns short on hold, and the clock chapter states the
fallback, a zero-delay PLL on `clk_rx`. `make hold-cases` therefore ends with
`7 passed, 1 failed`.

## Not checked

- The primary network has zero delay in the nextpnr model, so no skew between
  sinks of a global clock is seen. The smallest slack, 0.317 ns, covers a
  skew up to that value.
- The I/O logic cells carry placeholder figures (setup 0.1 ns, hold 0, clock
  to output 0.5 ns), and nextpnr lists the delayed pad data as a clock-to-out
  arc, which `hold_check.py` drops.
- The input delay taps are read from the configuration as one value for all
  pins. A second interface with another nonzero tap count stops the check.
- A falling-edge capture is compared with the launch edge itself, without the
  half period between the edges.
- The pins of the SDRAM and video interfaces, and variation between launch
  and capture within one corner.
- The tables above predate the host port. `runs/pnr/run5` and `run6` ran the
  same check on the whole design with the host port on every seed that
  routed (worst hold slack 0.314 ns, crossings at most 5.14 ns).

## RGMII rows after the calibrated receive delay

The table above was made with the receive budget of commit `8a94acc`, whose
data-to-clock offset had its sign reversed. From commit `7253271` the RGMII
rows check the calibrated window of the clock chapter: the window shared by
the five pins in taps, for the min, typ and max corners and insertion delays
of 1.0, 1.5 and 2.0 ns, the calibrated margin, and the margin of the reset
tap at 1.5 ns. `make hold-cases` passed 9 of 9 on the receive pins with
`DELAYF` (commit `7253271`, 14 s of place and route).

| Case | Plant | `hold_check.py` |
|---|---|---|
| `rgmii` | the committed `DELAYF` at reset tap 95, assumed 1.0 ns at the balls | calibrated margin -0.100 ns, reset tap margin 0.037 ns, fail |
| `rgmii_wide` | the same routing checked with 1.2 ns at the balls (`--valid 1.2`) | calibrated margin 0.098 ns, reset tap margin 0.237 ns, pass |
| `rgmii_tap0` | `DEL_VALUE` 0, checked with 1.2 ns | calibrated margin 0.098 ns, reset tap margin -2.079 ns, fail |

```
hold_check: RGMII receive: insertion 1.5 ns, min corner: window taps 80.5 to 104.5, calibrated margin 0.100 ns, reset tap 95 margin 0.237 ns
hold_check: RGMII receive: insertion 2.0 ns, max corner: window taps 103.2 to 127.0, calibrated margin 0.098 ns
hold_check: RGMII receive: calibrated margin 0.098 ns each side, reset tap 95 margin 0.237 ns ok
```

The check of the calibrated margin does not depend on the routing except at
the end of the tap range, because calibration removes the clock and data
delays. It shows the assumed input-cell figures, not the design, as the
cause of the failure.

## Device cell timing, pin budgets and primary-network skew

### Cause

The SDF of nextpnr holds no figure of the device for the I/O cells. A
comparison of `routed.sdf` of `runs/pnr/run8` with the Project Trellis
database (`ECP5/timing/speed_8/cells.json`) cell by cell gave:

| Cell | Database | SDF |
|---|---|---|
| IOLOGIC `IDDRX1F` | `DI` setup 0.305, hold 0.197, clock to `RXDATA` 0.281 ns | `DI` 0.1 / 0 on the `SIOLOGIC` of RGMII, no `DI` check on `IOLOGIC`, clock to `RXDATA` 0.5 ns |
| IOLOGIC `IREG` | `DI` 0.317 / 0.258, `CE` hold 0.062, clock to `INFF` 0.364 ns | no `DI` check, `CE` 0.1 / 0, clock to `INFF` 0.5 ns |
| IOLOGIC `OREG` | `TXDATA0` setup 0.113, clock to `IOLDO` 1.018 ns | `TXDATA0` 0.1 / 0, no arc to `IOLDO` |
| IOLOGIC `ODDRX1F` | clock to `IOLDO` 0.739 to 0.743 ns, no setup or hold | `TXDATA0/1` 0.1 / 0, no arc to `IOLDO` |
| IOLOGIC `TSREG` | `TSDATA0` setup 0.155, clock to `IOLTO` 0.763 ns | `TSDATA0` 0.1 / 0, no arc to `IOLTO` |
| PIO `LVCMOS33`, `LVCMOS25` | `PADDO`, `PADDT` and `PAD` arcs | no arc at all |
| `DCCA` and primary network | not in the database | 0 ns |

The SDF holds the routing only: fixed wires between PIO and I/O logic (0.05
ns pad to `PADDI`, 0.10 ns `IOLDO`, 0.05 ns `IOLTO`, 0.10 ns from the
`DELAYF`), the routes of the clocks to their `DCCA` and the PLL feedback.
Nothing of the database is counted twice when it is added to the SDF.

### Fix

`flow/hold_check.py` reads the database at run time (a missing file or entry
fails), replaces the I/O logic placeholders by the figures of each cell's
mode, takes an assumed primary-network skew of 0.3 ns off every hold slack
(no ECP5 data-sheet figure was found, so the chapter keeps 0.3 ns, A), and
computes the six pin budgets of the clock chapter (`flow/pin_timing.py`)
from the routed delays and the I/O standards of the LPF. The new RTL sets
the SDRAM phase to 3.75 ns, the RGMII reset tap to 74 and feeds the UL PLL
back from the `clk_vin` network, and `flow/clock_sites.py` fixes the route of
every pad clock to its `DCCA`.

### Run 8 routing with the new figures

`hold_check.py` ran on the four `routed.sdf` of run 8 (read from the release
clone, outputs in the build folder), with run 8's own configuration (tap
95, phase 3.5 ns, no `clk_vin_buffer`), and once more for the receive budget
with `--tap 74`. The check takes 30 to 40 s per seed.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| worst hold slack (ns) | 0.317 | 0.394 | 0.317 | 0.394 |
| after 0.3 ns of skew (ns) | 0.017 | 0.094 | 0.017 | 0.094 |
| `rgmii_rxc` pad to `DCCA` (ns) | 0.550-0.574 | 0.550-0.574 | 0.550-0.574 | 0.784-0.946 |
| RGMII calibrated margin (ns) | 0.399 | 0.399 | 0.399 | 0.399 |
| RGMII reset tap 95 (ns) | -0.430 | -0.430 | -0.430 | -0.196 |
| RGMII reset tap 74 (ns) | 0.079 | 0.079 | 0.079 | -0.293 |
| RGMII transmit (ns) | 0.066 | 0.066 | 0.066 | 0.066 |
| SDRAM at 3.5 ns (ns) | 0.647 | 0.647 | 0.647 | 0.647 |
| video in, feedback through general routing (ns) | -0.310 | -0.310 | -0.310 | -0.310 |
| video out (ns) | 4.356 | 4.356 | 4.356 | 4.356 |
| MDIO (ns) | 134.6 | 134.6 | 134.6 | 134.6 |

The worst slack sits at an address input of a `DP16KD`, on seed 1 at
`memory.face_bridge.write_path.data_fifo.storage.memory.0.1/ADB11` on
`clk_sdram` and on seed 3 at `host.engine.request_buffer.bare.memory.0.0/ADB3`
on `clk_tx`. Every other clock of every seed keeps 0.394 ns or more (0.488 ns
for the `vin_clk` pad net). The database
figures of the I/O logic (clock to output 0.281 and 0.364 ns instead of 0.5
ns) move no worst slack. The reset inputs of 23 `IDDRX1F` and 29 `ODDRX1F`
cells, the data inputs of the 29 `ODDRX1F` cells and the 15 `DELAYF`
controls keep nextpnr's placeholder, because the database holds no figure
for them.

```
hold_check: clk_sdram: 3142 endpoints, worst hold slack 0.317 ns (min) at memory.face_bridge.write_path.data_fifo.storage.memory.0.1/ADB11, 0.017 ns after 0.300 ns of skew ok
hold_check: RGMII receive: clock route 0.784 to 0.946 ns, data route 0.150 to 0.150 ns at tap 0
hold_check: RGMII receive: worst margin -0.293 ns (reset tap 74 at all) VIOLATED
hold_check: video in: hold margin -0.310 ns at vin_data[0]
```

No tap serves all four seeds of run 8: the window over the assumed
insertion range is taps 70.8 to 77.8 with the route of seeds 1 to 3 and 85.7
to 87.2 with that of seed 4. The routing graph of nextpnr has no wire from
the E13 pad to its dedicated clock entry (`G_JPCLKT11` is reachable only
through the site's `DLLDELD`), so the clock enters the network through
general routing to `TLQPCLKCIB0`, and the router took another route on seed
4. The video input missed hold because nextpnr fed `CLKFB` of the UL PLL from
the PLL's output net through general routing (0.586 to 0.696 ns), so the PLL
did not cancel the insertion delay of the network.

### Run 8's netlist with the clock sites

The netlist of run 8 was placed and routed again on seeds 1 to 4 with the
options of `flow/pnr.sh` and `--pre-place flow/clock_sites.py` after the
floorplan. Every seed printed

```
clock_sites: rgmii_rxc$TRELLIS_IO_IN to $gbuf$rgmii_rxc$TRELLIS_IO_IN at X67/Y0/TDCC1 through 9 pips, 0.574 ns
clock_sites: vout_osc$TRELLIS_IO_IN to $gbuf$vout_osc$TRELLIS_IO_IN at X3/Y46/LDCC1 through 5 pips, 0.250 ns
clock_sites: clk_ref_25$TRELLIS_IO_IN to $gbuf$clk_ref_25$TRELLIS_IO_IN at X123/Y46/RDCC2 through 12 pips, 1.700 ns
```

and the SDF holds `rgmii_rxc` pad to `DCCA` at 0.550 to 0.574 ns and
`clk_ref_25` at 1.459 to 1.700 ns (1.855 to 2.143 ns in run 8) on all four.
Every clock was met on every seed:

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50.00 | 60.02 | 65.40 | 64.50 | 60.71 |
| `clk_sdram` | 125.00 | 141.28 | 139.66 | 147.95 | 129.40 |
| `clk_tx` | 125.00 | 133.89 | 147.25 | 134.61 | 144.45 |
| `clk_vin` (PLL) | 74.25 | 97.07 | 107.90 | 101.46 | 99.18 |

With `--tap 74` the receive budget keeps 0.079 ns at the reset tap on all
four seeds, and the worst hold slack after the skew is 0.017, 0.094, 0.017
and 0.094 ns, at the same two block RAM inputs as in run 8.

### The new RTL on seed 1

The netlist of this change (`make synth`, 8 `DCCA` with `clk_vin_buffer`)
was placed and routed on seed 1 with the same options. Every clock was met
(`clk_core` 60.32, `clk_sdram` 134.37, `clk_tx` 136.84 and `clk_vin` 95.68
MHz), `CLKFB` of the UL PLL is fed from `clocks.clk_vin_buffer/CLKO`, and the
check passed every item:

```
hold_check: RGMII receive: clock route 0.550 to 0.574 ns, data route 0.150 to 0.150 ns at tap 0
hold_check: RGMII receive: worst margin 0.079 ns (reset tap 74 at all) ok
hold_check: SDRAM: worst margin 0.777 ns (read setup at sdram_dq[0]) ok
hold_check: video in: worst margin 0.954 ns (hold at vin_data[0]) ok
15 passed, 0 failed
```

| Pin budget | Worst margin (ns) | Check |
|---|---|---|
| RGMII receive | 0.399 after calibration, 0.079 at reset tap 74 | reset tap |
| RGMII transmit | 0.066 | skew against TXC |
| SDRAM | 0.777 | read setup (command setup 0.897) |
| video in | 0.954 | hold (setup 1.246) |
| video out | 4.356 | setup at the sink |
| MDIO | 134.648 | read setup |

The worst hold slack is 0.394 ns on every clock, 0.094 ns after the skew
(0.398 ns for the `vin_clk` pad net), and the longest path between clocks is
5.126 ns. `clock_sites.py` put the `rgmii_rxc` buffer at `TDCC8`, another
site behind the same `PCLKCIB`, with the same route delay. The netlist
simulation needed a model of the new `DCCA` (`tb/netlist/ecp5_sim_models.sv`),
and `make netlist-smoke` then passed 10 of 10 checks.

### Planted cases

`make hold-cases` now routes the RGMII receive pins and `pin_ring`, every
pin of the top level with its own I/O cells, with `flow/clock_sites.py`, and
checks them against the budgets. It ended with `12 passed, 0 failed` in 94 s.

| Case | Plant | `hold_check.py` |
|---|---|---|
| `clean` | four-stage shift register | 0.396 ns, 0.096 ns after the skew, pass |
| `one_net_skew`, `derived_clock`, `long_crossing` | as above | fail as before |
| `rgmii` | receive pins at the committed tap 74 | calibrated 0.399 ns, reset tap 0.079 ns, pass |
| `rgmii_tap0` | `DEL_VALUE` 0 | reset tap 0 margin -1.771 ns, fail |
| `pins` | every pin, committed RTL | every budget met, pass |
| `pins_phase` | `CLKOS_CPHASE` 5 and `CLKOS_FPHASE` 3 on the UR PLL (4.75 ns) | SDRAM read setup -0.223 ns, fail |
| `no_database` | `--database` names no file | fail |
| `no_entry` | database without `PIO:IOTYPE=LVCMOS25` | fail |
| `missing`, `unparsed` | as above | fail |

```
hold_check: SDRAM: forwarded clock 4.750 ns after clk_sdram
hold_check: SDRAM: read setup margin -0.223 ns at sdram_dq[0]
hold_check: SDRAM: worst margin -0.223 ns (read setup at sdram_dq[0]) VIOLATED
hold_check: ERROR: build/hold_cases/no_entry.json: no entry PIO:IOTYPE=LVCMOS25
```

The former `rgmii_wide` case (`--valid 1.2`) is gone, because the committed
pins now pass on the assumed 1.0 ns.

### Not checked

- The primary network's insertion delay and skew, the board, the PLL phase
  errors and the external parts are assumed (clock chapter, I/O timing). The
  check cannot see them in the routed design.
- The RTL of this change (tap 74, phase 3.75 ns, `clk_vin_buffer`) was
  placed and routed on seed 1 only. Seeds 2 to 4 were run with run 8's
  netlist.
- `flow/pnr.sh` does not pass `flow/clock_sites.py` yet, so `make pnr` still
  routes the pad clocks anew on every seed.

## Phase rule, DQ enable, step spread and the CLKFB branch

### Cause

The pin budgets had four gaps.
The SDRAM phase of 3.75 ns holds only with `CLKOP_CPHASE=3` and
`CLKOP_FPHASE=0`, which the clock chapter did not give, and the same
`CLKOS` settings give 5.75 ns with `CLKOP_CPHASE=2` and 1.75 ns with 4. The
DQ output enable (`IOLTO`) was not budgeted, although it reaches the part
up to 3.955 ns after the launch, later than the write data (3.911 ns). The
RGMII receive budget let the `LVCMOS25` buffers of clock and data cancel
and took the `DELAYF` step as exact. The video-in budget left out the
branch of the `clk_vin` network to `CLKFB`, which puts the network ahead of
the pin.

### Fix

`flow/pin_timing.py` reads the divider and phase words of both outputs of
the UR PLL and refuses a configuration with unequal dividers, a trim delay
or a feedback other than `CLKOP`. The SDRAM budget has a setup row for the
first write word and a hold row for the last, both bounded by the enable.
The receive budget takes the clock and data buffers at opposite ends and
the step at 25 ps ±5% (A), and it prints the insertion delays that the
reset tap serves at each step. A reset tap outside the window only at the
ends of the step range is reported and does not fail. The video-in budget
takes the branch to `CLKFB` as 0 to 0.7 ns (A), because the SDF gives it no
delay.

### Planted cases

`make hold-cases` ended with `16 passed, 0 failed` in 96 s.

| Case | Plant | `hold_check.py` |
|---|---|---|
| `rgmii` | receive pins at the committed tap 74 | calibrated 0.371 ns, reset tap 0.029 ns, pass |
| `rgmii_tap0` | `DEL_VALUE` 0 | reset tap 0 margin -1.821 ns, fail |
| `pins` | every pin, committed RTL | every budget met, video-in setup 0.546 ns, pass |
| `pins_phase` | `CLKOS_CPHASE` 5, `CLKOS_FPHASE` 3 (4.75 ns) | read setup -0.223 ns, fail |
| `pins_clkop` | `CLKOP_CPHASE` 4 on the UR PLL (1.75 ns) | first write word with the enable -1.147 ns, fail |
| `pll_late` | configuration of `pins` with `CLKOS_CPHASE` 6, `CLKOS_FPHASE` 4 (7.0 ns) | last write word with the enable -0.610 ns, fail |
| `pll_trim` | configuration of `pins` with `CLKOS_TRIM_DELAY 2` | refused, fail |
| `pll_divider` | configuration of `pins` with `CLKOS_DIV` 5 | refused, fail |

```
hold_check: SDRAM: clocks.main_pll CLKOP_CPHASE=4 CLKOP_FPHASE=0 CLKOS_CPHASE=4 CLKOS_FPHASE=7: forwarded clock 1.750 ns after clk_sdram
hold_check: SDRAM: worst margin -1.147 ns (setup of the first write word, enable on at sdram_dq[0]) VIOLATED
hold_check: ERROR: SDRAM: build/hold_cases/pll_trim.config: PLL0_UR has CLKOS_TRIM_DELAY 2, the phase rule needs 0
hold_check: RGMII receive: reset tap 74 serves insertion delays of 1.0 to 2.0 ns for steps of 24.61 to 25.61 ps (-1.6% to +2.4%)
hold_check: RGMII receive: reset tap 74 lies outside the window at the ends of the step range by up to 0.064 ns, so a board there hunts at power-on (reported, not failed)
hold_check: video in: PLL feedback from the network, routed 0.000 to 0.000 ns to CLKFB, taken as 0.000 to 0.700 ns
```

| Worst margin (ns) | Before | After |
|---|---|---|
| RGMII reset tap 74, nominal step | 0.079 | 0.029 |
| RGMII after calibration | 0.399 | 0.371 |
| SDRAM setup, first write word | not checked | 0.853 |
| SDRAM hold, last write word | not checked | 2.640 |
| video-in setup | 1.246 | 0.546 |

The check gave the same margins on the routed outputs of all four seeds of
`runs/pnr/run10` (clock chapter, I/O timing).

### Not checked

- The delay of the network's branch to `CLKFB`, the spread of the `DELAYF`
  step and every other figure marked (A) are assumed. The SDF gives every
  branch of the primary network 0 ns.
- The two enable rows are not seen in simulation, because the SDRAM model
  has no DQ enable.
- The three edited configurations are checked against the routing of
  `pins` and were not placed and routed again.

## Crossing inventory

`flow/hold_check.py` takes the routed netlist (`--netlist`, the `--write`
output of nextpnr) and the module of every instance (`--instances`, yosys
`ls` after `read_slang --keep-hierarchy`, `build/synth/instances.txt`). It
lists every register input that takes data from another clock under its
crossing cell and fails on one whose register does not come from the RTL of
a crossing cell (clock chapter, clock crossings). The `DELAYF` controls are
the chapter's listed exception. Two planted cases were added to
`make hold-cases`, which ended with `18 passed, 0 failed` in 97 s on the
working tree committed with this section.

| Case | Plant | `hold_check.py` |
|---|---|---|
| `unsynchronized` | the routed `long_crossing` design, whose LUT chain reaches a plain register on `clk_b` | `UNSYNCHRONIZED: capture_TRELLIS_FF_Q/DI (tests/cases/hold/long_crossing.v) takes data from clk_a (fabric) on clk_b (fabric), 14.885 ns`, fail |
| `synced_crossing` | a bit from `clk_a` into `clk_b` through `rtl/cdc/cdc_sync.sv` | `crossing cdc_sync, clk_a (fabric) to clk_b (fabric): 1 register inputs, longest path 0.775 ns`, pass |

On the routed design of release 1.1 (`make pnr` at `f91eeed`, whose RTL is
that of `22501d0` and whose four seeds gave the figures of run 12 again),
the check found eight register inputs outside every crossing cell besides
the `DELAYF` controls: the asynchronous resets of the four divider flops of
each clock monitor, driven by the reference reset. Their release was not
synchronized to the watched clock (`runs/pnr/run13`).
