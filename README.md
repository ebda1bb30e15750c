# davit-proto

FPGA prototype of a 360-camera cube-map front end on an LFE5U-85F-8BG554. A
stitched 1920x960 equirectangular 4:2:2 source, carried in a 1080p30 raster,
is captured into 64 MB of SDR SDRAM. Every third frame, four mapping lanes
(rotation, longitude and latitude, footprint, anisotropic filter from a texel
cache) render six 496x496 padded cube-map faces, and the output port shows
the newest finished set as a 3x2 layout in a free-running 1080p30 raster.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, clocks, rates, SDRAM budget per port, buffer rules, resets |
| `doc/interface.rst` | pins and balls, registers, host protocol, conflict outcomes |
| `doc/arithmetic.rst` | every fixed-point step of the lanes, bit for bit |
| `doc/microarchitecture.rst` | memory map, memory ports, lane streams, crossing cells |
| `doc/protocols.rst` | L1 tag pipeline and L2 miss/fill protocol, model-checked |
| `doc/clocks.rst`, `doc/floorplan.rst` | clock and reset plan, lane slices |
| `doc/board.rst` | board hand-off: pin and bank plan, clocks and resets, placement, bring-up |
| `doc/model.rst` | the bit-exact C++ model and its file formats |
| `doc/verification.rst`, `doc/verification_core.rst` | test plans |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Build and test

The test command, which CI runs through `.ci/run`, is

```
make -j8 test
```

It runs the model's unit tests, the document and pin checks, the unit tests
of the memory, video, crossing, core and host-port units, the cache smoke
test, the short-frame top-level testbench with registers over UDP, its F 64
build with jobs in both face spacings (`make test-top-equi`), the
short-frame runs of overrunning jobs and of a frame-numbered source, the
power-up from random flip-flop values on 17 seeds (`make test-powerup`),
the planted faults, lint of all RTL, its elaboration under Icarus,
synthesis of the whole design with its flip-flop input check, packed for
the device, and the bitstream pack of `flow/pnr.sh` with stand-ins for
nextpnr and its checks (`make test-pnr-pack`).

Full-size and release runs are separate make targets, run outside CI:

| Target | Run |
|---|---|
| `make model` | the three Murphi models with rumur, and their planted protocol bugs |
| `make model-study` | the tile study of the bit-exact model at full size |
| `make model-zoneplate-study` | the precision study of the position chain on the full-size zone plate (`runs/zoneplate`) |
| `make pnr` | place and route of `davit_top` on seeds 1 to 4 side by side, with the hold, crossing, pin-budget and lane-site checks |
| `make hold-cases` | the planted designs of the hold, pin-budget and crossing-inventory check (`tests/cases/hold`) |
| `make runs-faults` | the planted faults of the run modes' own checks (about 90 minutes) |
| `make fullsim` | the top-level testbench at full size for a complete job |
| `make r1-vsync` | full-size jobs with an output VSYNC just before each job ends (finding R1) |
| `make fullrate` | full-size jobs at the 1080p30 input rate with trace armed and a host readout at its cap |
| `make r4-full` | full-size jobs with trace off, trace on and a host readout running (finding R4) |
| `make fullsim SPACING=equiangular` | any of `fullsim`, `r1-vsync`, `fullrate` and `r4-full` in equi-angular spacing |
| `make coverage` | line coverage of the RTL by the short-frame top-level test and its F 64 build in equi-angular spacing |
| `make fourstate` | a four-state run of `davit_top` under Icarus after reset |
| `make netlist-smoke` | two jobs of the top-level test, a video-in reset over UDP and the jobs after it, on the synthesized netlist |
| `make netlist-smoke-equi` | the same on a netlist synthesized at F 64, with the jobs in equi-angular spacing |
| `make sdram-phase-window` | the SDRAM model at both edges of the forwarded-clock phase window |

`build/` holds every output. Make it a link to a folder outside the checkout
if you like; nothing in it is committed.

`tools/release_runs.sh COMMIT FOLDER` clones a commit three times and runs
`.ci/run` with an empty home beside every release target, and beside
`make fullsim`, `make r4-full` and `make fullrate` with
`SPACING=equiangular` in a checkout of their own.

## Status

Release 1.1 is commit `22501d0`. Every release target ran from clean
checkouts of it with `tools/release_runs.sh`; the four-job full-size runs,
which that machine's stop ended, ran again from two new clean clones of
it. The figures of the Release 1.1 section below come from those runs
(`runs/release-1.1`). It
adds equi-angular face spacing in the mapping lanes (`SPACING` = 1) to
release 1.0, puts the `vin_clk` monitor's clock on a primary buffer, and
adds directed tests of the conflict cases C21 to C37 and of review rows U12
and U15. The Release 1.1 figures below are those of `22501d0`, with
`make r1-vsync SPACING=equiangular`, which ran afterwards from a clean clone
of it.

The commits after `22501d0` add the C17 rule to the PHY and host model, a
crossing inventory of the routed design with a check of the chapters'
crossing lists (U14), a synchronized release of the clock monitors'
dividers that the inventory called for (`runs/pnr/run13`), and two more
jobs and a video-in reset in the netlist smoke test. Commit `c7b9aa1` then
mends five defects, each with a check that fails on the commit before it:

- The output VSYNC came one line late. It now rises at the HSYNC leading
  edge `V_FRONT` lines after the last active line, so the first active
  pixel follows it by 41 lines and 192 clocks (interface chapter, video
  ports). Checked at the pins in every frame of `tb_top` and in the
  `vout_raster` unit test.
- The last MDC pulse of each MDIO frame was 280 ns high. Every pulse is now
  320 ns. Checked in `tb_top` and the `host_port` unit test.
- `STATUS` bits 9:8 showed the buffer chosen for the next frame. They now
  show the buffer that video in is writing, or 3 (`tb/top_capture.svh`).
- The SDRAM warm flag relied on its configuration value, so silicon could
  skip the power-up pause. The reference reset now clears it
  (`make test-powerup`).
- `make pnr` passed when the committed seed's bitstream did not pack. It
  now fails then, and removes the last run's bitstream first
  (`make test-pnr-pack`).

Three later commits concern `STATUS` bits 9:8. `002e32d` states in the
interface chapter that an incomplete frame keeps its buffer until the next
`vin_vsync`, as the design does. New checks of `tb/top_capture.svh` read
the bits after a complete frame, after a frame with a short source line
and with the video-in clock absent, and a monitor compares them with
`vin_capture` on every core cycle. The monitor found the core showing a
cut frame's buffer for 0.28 to 0.36 us after the video-in clock returned and
for about 1 us after a video-in reset, with bit 6 set. `8d10bca` and
`830169f` mend both, so the core holds 3 while the clock is absent or video
in is isolated for its reset. `make test-top` has 218 checks.

Commits `1c2a971` and `c4951ba` bring CI from 1,410 s to 603 s
(`runs/ci-time`). The Verilator models of `tb_top` and of the host-port
unit tests build at -O2, `make test` builds the model first and starts the
longest targets first, and the test command is `make -j8 test`.

`davit_top` does not instantiate the true dual-port SRAM wrapper
`cell_sram_2rw`, so no output of the design can show a fault in it. Its
unit test in `make test-mem-units` (commit `9fd3c34`) compares both ports
with a reference array in every cycle, at 1024x18 and 2048x9, and passes
32 checks. Planted fault 9 of `tests/mutations.tsv`, port B's write
condition inverted, fails 22 of them in `make test-faults`.

These figures come from runs after the mends. Everything else in the
sections below is of the release it names.

| Check | Result | Run |
|---|---|---|
| Place and route at `830169f` | signs off on all four seeds: `clk_core` 65.72 to 67.38 MHz, `clk_sdram` 148.02 to 161.68, `clk_tx` 127.99 to 142.82 (known issue 20), `rgmii_rxc` 150.31 to 171.41, `clk_vin` 101.00 to 103.51, `vout_osc` 86.23 to 87.97; hold 0.094 ns after the skew; 782 of 782 crossing inputs in crossing cells, longest 6.843 ns; pin budgets as at release 1.1; 164 of 164 lane sites; seed 1 packs | `make pnr`, `runs/pnr/run17` |
| Place and route at `698d7fc` (RTL of `c7b9aa1`) and `8d10bca` | both sign off on all four seeds; `698d7fc` gives every figure of run 14 again, `clk_core` 67.53 to 73.99 MHz and `clk_tx` 125.53 to 130.51 (known issue 20); `8d10bca` gives `clk_core` 66.00 to 72.23 and `clk_tx` 133.60 to 141.46 | `runs/pnr/run15`, `runs/pnr/run16` |
| CI | `.ci/run` with an empty home passed at `002e32d` in 1,410 s with `make -j4 test` and Verilator's default -Os, at `c4951ba` in 603 s on an otherwise idle machine with `make -j8 test`, the models at -O2 and the model built first, at `0dc9dfd` in 743 s beside `make pnr` and `make fullsim`, and at `96d3d36` in 972 s; at `96d3d36` `make test-top` 218 checks, `make test-top-equi` 27, `make test-powerup` 17 of 17 seeds, `make test-pnr-pack` 3 of 3, `make test-mem-units` 8 of 8 units, `make test-faults` 9 of 9 | `.ci/run`, `runs/ci-time` |
| Release targets at `698d7fc` (RTL of `c7b9aa1`), clean clones | every target passed: the full-size job in both spacings (50 and 51 checks, faces and misses equal to the model), `make fullrate` (33 and 34 checks, 313.59 and 316.21 MB/s), `make r4-full` (19 and 20), `make r1-vsync` (19), the protocol models (15 of 15), coverage 94.6% of 4,665 lines, the netlist smoke tests (17 and 20), the four-state run (24) and the SDRAM phase window (9) | `tools/release_runs.sh`, `runs/698d7fc-release-targets` |
| Full-size job at `0dc9dfd` (RTL of `830169f`), clean clone | 51 checks: faces and misses 5862 / 5872 / 6137 / 6123 equal to the model, 37.34 ms; VSYNC to the first DE 90,392 clocks and the last DE to VSYNC 8,888; the `STATUS` monitor saw 9,440,307 core cycles with a buffer and none stale | `make fullsim`, `runs/fullsim` |
| Planted faults of the run modes and of the core unit tests at `12c3caf`, clean clone | 43 of 43 and 27 of 27 caught | `make runs-faults`, `make core-units-seeded`, `runs/overrun` |

After `830169f` only `make pnr`, `make fullsim`, `make test-top` and CI
were run. Its change is the next-state logic of the two flip-flops that
hold the capture buffer in `davit_top`, and a third bit on the
synchronizer of the clock-present bits. No run mode, full-size run or
protocol model reads that value except the full-size job, which runs the
monitor.

Met at release 1.1: every clock, hold after the skew allowance, crossing,
pin budget and lane site on all four seeds; faces and per-lane misses equal
to the model at full size in both spacings, with trace on and off, at
the full input rate and with jobs ending just after an output VSYNC; the tangent within 0.98 LSB of Q1.16; equi-angular Y
PSNR 63.66 dB on the grid source; the tenth of the mapping lanes in LUTs,
flip-flops and multipliers; 94.6% line coverage; the netlist smoke test in
both spacings; the protocol models, the four-state run and the SDRAM phase
window. Not met: Y PSNR on the zone plate source, 53.27 dB in equi-angular
and 52.16 dB in cube spacing, unmet after three attempts (known issue 18),
and the LUT estimate of the host port (known issue 5). Release 1.0 is
commit `8e57088`, and its section is kept unchanged below.

## Release 1.1

| Target of the requirements or specification | Measured | Run |
|---|---|---|
| About 49,000 LUTs on the LFE5U-85F-8BG554 | 35,096 logic LUT4 and 7,227 `CCU2C` (49,550 LUTs counting a `CCU2C` as two, and 3,288 more as distributed RAM), 56,384 logic cells (67%), 45,059 flip-flops | `runs/pnr/run12` |
| About 150 block RAMs and 96 multipliers | 143 of 208 `DP16KD`, 92 of 156 `MULT18X18D` | `runs/pnr/run12` |
| Subsystem core at 50 MHz | `clk_core` 70.34 to 71.82 MHz on seeds 1 to 4 | `make pnr`, `runs/pnr/run12` |
| SDRAM at 125 MHz | `clk_sdram` 149.39 to 162.58 MHz | `runs/pnr/run12` |
| RGMII receive and transmit at 125 MHz | `rgmii_rxc` 152.65 to 182.98 MHz, `clk_tx` 131.46 to 141.22 MHz | `runs/pnr/run12` |
| Video in and out at 74.25 MHz | `clk_vin` 104.30 to 111.28 MHz, `vout_osc` 81.97 to 86.15 MHz | `runs/pnr/run12` |
| Hold inside every clock, committed seed and one other | met on all four seeds after 0.3 ns of assumed skew (worst 0.017 ns, `clk_vin` on seed 2); the `vin_clk` monitor keeps 0.188 to 0.220 ns | `runs/pnr/run12` |
| Every crossing synchronized and bounded in the routed delays | longest path between clocks 6.82 to 7.01 ns against 8 | `runs/pnr/run12`, clock chapter |
| Every external interface within its budget, assumed figures marked | worst margins on every seed: RGMII receive 0.371 ns after calibration and 0.029 ns at the reset tap, RGMII transmit 0.066 ns, SDRAM 0.777 ns, video in 0.546 ns, video out 4.356 ns, MDIO 134.6 ns | `runs/pnr/run12`, clock chapter |
| Lane floorplan (finding R12) | 0 of 164 lane blocks off their fixed sites on all four seeds | `runs/pnr/run12` |
| Every port has its pin and I/O standard; the bitstream packs | 115 I/O on their balls with standard, drive and slew checked in the packed configuration; seed 1 packs | `make test-docs`, `make pnr` |
| Input captured at full rate, 111 MB/s; output 89 MB/s; jobs about 103 MB/s; host at most 45 MB/s; total about 350 MB/s | over the 200 ms from job 2 of four full-size jobs at the 1080p30 input with trace armed, cube / equi-angular: video in 110.61 / 110.61 MB/s (budget 110.6), video out 88.55 / 88.55 (88.6), jobs 86.24 / 88.96 (103.3), host 28.19 / 28.09 (45.0; face readouts at 42.07 to 44.90 and 41.23 to 44.53 while running), total 313.59 / 316.21 (350); no input line lost, no output underrun, jobs 37.3 to 43.3 ms and 39.6 to 46.0 ms of 100, faces and misses equal to the model (32 and 33 checks) | `make fullrate [SPACING=equiangular]`, `runs/fullrate` |
| Faces bit-exact to the model, both spacings | cube: faces and misses 5862 / 5872 / 6137 / 6123 equal to the model, 37.34 ms of the 100 ms window, 1.546 source reads (48 checks); equi-angular: 6306 / 6306 / 6678 / 6661 equal to the model, 39.59 ms, 1.650 source reads (49 checks) | `make fullsim [SPACING=equiangular]`, `runs/fullsim` |
| Identical faces and per-lane misses with trace on or off (R4), both spacings | four full-size jobs plain, with trace, with a source readout and with both: per-lane misses 5862 / 5872 / 6137 / 6123 cube and 6306 / 6306 / 6678 / 6661 equi-angular under every condition and equal to the model, faces equal to the model, while job times (37.3 to 43.8 ms and 39.6 to 46.3 ms) and tile reads differ (18 and 19 checks) | `make r4-full [SPACING=equiangular]`, `runs/r4-full` |
| Job end against output VSYNC (finding R1), both spacings | cube / equi-angular: three jobs of 93.3 ms end 401.6 to 428.8 / 426.6 to 436.4 us after an output VSYNC while the output still shows the buffer they write; two wait 6.9 / 6.6 ms for the scan, no fence error, faces and misses equal to the model (18 and 19 checks); the equi-angular run ran after the release runs, from a clean clone of `22501d0` (`runs/release-1.1`) | `make r1-vsync [SPACING=equiangular]`, `runs/r1-vsync` |
| Lost input stalls nothing, capture resumes within two frames; each domain reset alone in mid-traffic | checked in the short-frame test (207 checks) | `make test-top` (CI) |
| Spacing hand-over rules (E1, E2), short frames | jobs alternating spacing, `SPACING` written during a job, held misses, resets and aborts in mid-evaluation (26 checks) | `make test-top-equi` (CI) |
| Protocols model-checked | the three models pass in 7.7, 94.5 and 77.5 s, and each of 12 planted protocol bugs gives a counterexample | `make model`, `runs/murphi` |
| 90% of the RTL's lines covered, the new RTL included | 94.6% of 4,661 lines by the short-frame test and its F 64 equi-angular build (93.3% by the first alone); `lane_tangent.sv` 92.8% (the F 480 table rows not reached), `lane_direction.sv` and `face_matrix_loader.sv` 100% | `make coverage`, `runs/coverage` |
| Smoke test on the synthesized netlist | F 32, cube: first job, faces and misses equal to the model (10 checks); F 64, equi-angular: the same (13 checks) | `make netlist-smoke`, `make netlist-smoke-equi`, `runs/netlist` |
| No unknown control output after reset (four-state) | no X or Z on any output pin (24 checks); the first attempt at `b8a0e20` failed in Icarus, fixed in `22501d0` | `make fourstate`, `runs/fourstate` |
| SDRAM timing at the forwarded-clock phase | met at both settable edges of the window (3.00 and 4.50 ns), failed below and above it and at read latencies 4 and 6, as expected (9 of 9) | `make sdram-phase-window`, `runs/sdram-timing` |
| Tangent within 2 LSB of Q1.16 over every A of the padded face | 0.980 LSB at F 480, 0.616 LSB at F 64 | `make test-model`, `runs/equiangular` |
| Equi-angular Y PSNR of at least 60 dB at full size | 63.66 dB on the grid source; **53.27 dB on the zone plate** (cube 52.16 dB), known issue 18 | `runs/equiangular`, `runs/zoneplate` |
| A tenth more logic in the mapping lanes (LUTs, flip-flops, multipliers each) | against the frozen baseline `8e57088`: one lane 4,448 -> 4,656 LUTs (+4.7%), 5,203 -> 4,572 flip-flops (-12.1%), 13 -> 14 multipliers; four lanes 18,476 -> 19,546 LUTs (+5.8%), 20,924 -> 18,408 flip-flops, 52 -> 56 multipliers; no block RAM | `flow/lane_cost.sh`, `runs/ooc/map_lane_cost.md` |
| `map_lane` out of context at 66.7 MHz | 122.10, 122.06 and 121.51 MHz on seeds 1 to 3 | `runs/ooc/map_lane.md` |
| Trace capture: 2,048 samples of 144 bits | checked in the `trace_capture` unit test (45 checks) and the short-frame test | `make test-core-units` (CI) |
| Host port estimate of 3,000 LUTs | **4,895 LUTs** out of context (host RTL unchanged since release 1.0) | `runs/ooc/host_port.md` |
| CI | `.ci/run` with an empty home passed in 1,554 s beside the release targets, and in 1,383 s at `ce564af` beside the full-size runs; at `8e68bd6` (after the release) in 1,310 s beside `make r1-vsync SPACING=equiangular` | `tools/release_runs.sh`, `runs/release-1.1` |

## Equi-angular spacing

These figures were measured while the change was made, at the commits
named. The release figures are in the Release 1.1 section.

| Target of the requirements or specification | Measured | Run |
|---|---|---|
| Every pixel of the padded face mapped by s = tan(pi/4 x A), t = tan(pi/4 x B) | tangent of the exact coordinate `na/F` from per-size cubic tables (arithmetic chapter); every pixel of an F 64 lane job equal to the model in 18 cases, every `s`, `t` and scale of the full-size and F 64 faces equal to the model in the direction generator's unit tests | `make test-core-units` (CI) |
| Tangent error within 2 LSB of Q1.16 over every A of the padded face | 0.980 LSB at F 480, 0.616 LSB at F 64 | `tools/tangent_table.py`, `make test-model`, `runs/equiangular` (model at `a31832e`) |
| Equi-angular Y PSNR of at least 60 dB at full size | 63.66 dB (Cb 80.44, Cr 79.98) on the grid source; **53.27 dB on the zone plate** (cube 52.16 dB) | `runs/equiangular` |
| One isotropic footprint factor per pixel, with its error | G = (pi/8)(2 + s_c^2 + t^2), exact at the centre and the corners, -25% / +50% against the two axes at an edge centre, within 3.6% of the per-pixel mean across a block | arithmetic chapter |
| Scaled footprint constant holds every legal `CQ` (E5) | `S` in UQ5.13 holds any factor up to 8; checked at `CQ` = 2^18 - 1 | `lane_direction` unit tests, `make test-model` |
| Hand-over rules (E1, E2) | banks with ready bits, row rings; 300-cycle stalls at the first pixel and among the last 32 pixels of a block, aborts and resets in mid-evaluation, jobs alternating spacing, `SPACING` written during a job: faces and misses equal to the model from the first pixel | `make test-core-units`, `make test-top-equi` (CI, 26 checks) |
| Short-frame top-level test at F 64 with its own raster (E3) | 26 passed, about 4 minutes of CI | `make test-top-equi` |
| Cube spacing bit-identical to release 1.0 | model faces and misses byte-identical; short-frame test 207 checks; full size: see the runs below | `make test-top`, `runs/equiangular` |
| A tenth more logic in the mapping lanes (LUTs, flip-flops, multipliers each) | one lane 4,448 -> 4,658 LUTs (+4.7%), 5,203 -> 4,572 flip-flops, 13 -> 14 multipliers; four lanes 18,476 -> 19,636 (+6.3%), 20,924 -> 18,408, 52 -> 56; no block RAM. The equi-angular logic alone is +13.3%; the face matrices moved into distributed RAM (known issue 19) | `flow/lane_cost.sh`, `runs/ooc/map_lane_cost.md` (`8e57088`, `7e25c98`) |
| `map_lane` out of context at 66.7 MHz on three seeds | 124.6, 120.8 and 119.1 MHz | `runs/ooc/map_lane.md` (`7e25c98`) |
| Every clock, hold, crossing, pin budget and lane site on the device | all met on seeds 1 to 4; `clk_core` 70.5 to 73.2 MHz, hold 0.014 ns after the skew at worst, crossings 6.1 to 6.8 ns, 92 multipliers, 164 lane blocks on their sites | `make pnr`, `runs/pnr/run11` (`7e25c98`) |
| Full-size job bit-exact in both spacings | cube: faces and misses 5862 / 5872 / 6137 / 6123 equal to release 1.0 and the model, 37.34 ms, 1.546 source reads (48 checks); equi-angular: faces and misses 6306 / 6306 / 6678 / 6661 equal to the model, 39.59 ms, 1.650 source reads (49 checks) | `make fullsim [SPACING=equiangular]`, `runs/fullsim` (`ffa5e08`) |
| Trace on and off identical in both spacings (R4) | four conditions each; misses identical under every condition and equal to the model, faces equal to the model (cube 18 checks, equi-angular 19) | `make r4-full [SPACING=equiangular]`, `runs/r4-full` (`ffa5e08`) |
| Equi-angular jobs at the 1080p30 input with every port at its rate | total 316.21 MB/s against 350, no input line lost, no output underrun, jobs 39.6 to 46.0 ms of 100, faces and misses equal to the model (33 checks) | `make fullrate SPACING=equiangular`, `runs/fullrate` (`ffa5e08`) |
| CI | `.ci/run` with an empty home passed at `6edf58b` in 24.4 minutes on a machine running five full-size simulations; `make test-top-equi` and its planted fault add about 3 minutes | `.ci/run` |

## Release 1.0

| Target of the requirements or specification | Measured | Run |
|---|---|---|
| About 49,000 LUTs on the LFE5U-85F-8BG554 | 34,836 logic LUT4 and 7,071 `CCU2C` (48,978 LUTs counting a `CCU2C` as two, and 1,824 more as distributed RAM), 54,220 logic cells (65%), 43,523 flip-flops | `runs/pnr/run10` |
| About 150 block RAMs and 96 multipliers | 143 of 208 `DP16KD`, 88 of 156 `MULT18X18D` | `runs/pnr/run10` |
| Subsystem core at 50 MHz | `clk_core` 71.4 to 75.4 MHz on seeds 1 to 4 | `make pnr`, `runs/pnr/run10` |
| SDRAM at 125 MHz | `clk_sdram` 156.5 to 170.4 MHz | `runs/pnr/run10` |
| RGMII receive and transmit at 125 MHz | `rgmii_rxc` 162.4 to 207.6 MHz, `clk_tx` 137.4 to 143.7 MHz | `runs/pnr/run10` |
| Video in and out at 74.25 MHz | `clk_vin` 101.7 to 122.3 MHz, `vout_osc` 82.0 to 87.7 MHz | `runs/pnr/run10` |
| Hold inside every clock, committed seed and one other | met on seeds 1, 2 and 3 after 0.3 ns of assumed skew (worst 0.014 ns, seed 3); **not met on seed 4** at the `vin_clk` monitor (-0.082 ns) | `runs/pnr/run10` |
| Every crossing synchronized and bounded in the routed delays | longest path between clocks 4.53 to 5.33 ns against 8 ns | `runs/pnr/run10`, clock chapter |
| Every external interface within its budget, assumed figures marked | worst margins on every seed: RGMII receive 0.371 ns after calibration and 0.029 ns at the reset tap, RGMII transmit 0.066 ns, SDRAM 0.777 ns, video in 0.546 ns, video out 4.356 ns, MDIO 134.6 ns | `runs/pnr/run10`, `runs/hold`, clock chapter |
| Lane floorplan (finding R12) | 0 of 160 lane blocks off their fixed sites on all four seeds | `runs/pnr/run10` |
| Every port has its pin and I/O standard; the bitstream packs | 115 I/O on their balls with standard, drive and slew checked in the packed configuration; seed 1 packs | `make test-docs`, `make pnr` |
| Input captured at full rate, 111 MB/s; output 89 MB/s; jobs about 103 MB/s; host at most 45 MB/s; total about 350 MB/s | over the 200 ms from job 2 of four full-size jobs at the 1080p30 input with trace armed: video in 110.61 MB/s (budget 110.6), video out 88.55 (88.6), jobs 86.24 (103.3, which assumes two source reads per job against the 1.54 measured), host 28.19 (45.0, face readouts at 42.07 to 44.90 while running), total 313.59 (350); no input line lost, no output underrun, jobs 37.3 to 43.3 ms of 100, faces and misses equal to the model (32 checks) | `make fullrate`, `runs/fullrate` |
| Faces bit-exact to the model | the first full-size job shows faces equal to the model, per-lane misses 5862 / 5872 / 6137 / 6123 read over UDP equal to the model, 37.34 ms of the 100 ms window, 1.546 source reads, `PACKER_STALLS` checked (48 checks) | `make fullsim`, `runs/fullsim` |
| Identical faces and per-lane misses with trace on or off | four full-size jobs plain, with trace sampling every cycle, with a source readout and with both: faces equal to the model and per-lane misses 5862 / 5872 / 6137 / 6123 under every condition, while job times (37.3 to 43.8 ms) and tile reads differ (18 checks) | `make r4-full`, `runs/r4-full` |
| Job end against output VSYNC (finding R1) | three jobs of 93.3 ms end 401.6 to 428.8 us after an output VSYNC while the output still shows the buffer they write; two wait 6.9 ms for the scan, no fence error, faces and misses equal to the model (18 checks) | `make r1-vsync`, `runs/r1-vsync` |
| Lost input stalls nothing, capture resumes within two frames | checked in the short-frame test (cable pull) | `make test-top` (CI) |
| Each domain reset alone, in mid-traffic, with an access in the first cycle after it | checked for every domain in the short-frame test, 193 checks | `make test-top` (CI) |
| Protocols model-checked | three models pass in 148 s, 12 planted protocol bugs each give a counterexample | `make model`, `runs/murphi` |
| 90% of the RTL's lines covered | 94.2% of 4,487 lines by the short-frame test | `make coverage`, `runs/coverage` |
| Smoke test on the synthesized netlist | first job, faces and per-lane misses equal to the model (10 checks) | `make netlist-smoke`, `runs/netlist` |
| No unknown control output after reset (four-state) | no X or Z on any output pin (24 checks) | `make fourstate`, `runs/fourstate` |
| SDRAM timing at the forwarded-clock phase | met at both settable edges of the 2.90 to 4.53 ns window (3.00 and 4.50 ns), failed below and above it and at read latencies 4 and 6, as expected (9 of 9) | `make sdram-phase-window`, `runs/sdram-timing` |
| Trace capture: 2,048 samples of 144 bits | checked in the `trace_capture` unit test (40 checks) and the short-frame test | `make test-core-units` (CI) |
| Host port estimate of 3,000 LUTs | **4,895 LUTs** out of context, `clk_tx` 170.9 to 181.1 MHz against 166 | `runs/ooc/host_port.md` |

Other figures of the design:

| Item | State | Source |
|---|---|---|
| Bit-exact model, full-size job | 4 s per job; PSNR 63.10 dB (Y), 74.65 dB (Cb, Cr), worst error 4 codes on the grid source | `runs/tile-study`, `doc/model.rst` |
| Tile geometry | 16x16 tiles, serpentine blocks: 1.547 source reads per job against the bar of 2 | `runs/tile-study` |
| Unit tests | memory, video, crossing, core and host-port units pass with no listed miss, among them `rx_delay` 105, `rx_verdicts` 33 and `cell_sram_2rw` 32 checks | CI |
| Planted faults | the 9 rows of `tests/mutations.tsv` are caught in CI; the 43 planted faults of the run modes' checks were caught by `make runs-faults` at `8e57088`; `PACKER_STALLS` and `ISO_TIMEOUTS` checks failed on their planted faults | `make test-faults`, `runs/overrun`, `runs/top-faults` |
| Receive delay | the verdicts cross in Gray event counts (`runs/rx-verdicts`), a trial waits 400 `clk_ref` cycles after a move (`runs/rx-settle`), and the port answers the first ARP request after power-on at the reset tap (`runs/rx-first-frame`) | CI |
| Out-of-context units | `map_lane` 123 MHz, `aniso_filter` 149, `texel_cache` 82 to 87, `tile_fetch` 112, `face_packer` 120 to 124, `trace_capture` 143 to 145 against 66.7; SDRAM subsystem 163.1 and 168.7 against 166 (one seed short, known issue 6) | `runs/ooc` |

## Known issues

1. **Hold inside the clocks rests on an assumed skew.** `flow/hold_check.py`
   takes 0.3 ns of primary-network skew (A) off every hold slack. In
   `runs/pnr/run12` the worst is 0.017 ns after it. The `vin_clk` monitor,
   which missed hold by 0.082 ns on seed 4 of run 10 through general
   routing, now has its own primary clock buffer and keeps 0.188 ns or more
   on every seed. Its divider leaves reset through a `reset_sync`; in
   `runs/pnr/run14` the worst hold is 0.094 ns after the skew, the monitor
   clock keeps 0.096 ns, and the longest path between clocks is the
   asynchronous reset of that `reset_sync`, 4.9 to 7.1 ns against 8.
2. **RGMII margins are thin and rest on assumed board figures.** After
   calibration the receive keeps 0.37 ns on each side on every seed. The
   reset tap 74 keeps 0.029 ns at the nominal `DELAYF` step over the
   assumed 1.0 to 2.0 ns of insertion delay, and serves that range only for
   steps from 1.6% below to 2.4% above nominal. A board outside that hunts
   for the window at power-on, which needs frames from the host (a static
   ARP entry, interface chapter). The transmit keeps 0.066 ns, which needs
   the board's transmit group matched within 0.1 ns (A). Hold inside the
   primary clocks keeps 0.014 to 0.094 ns after the assumed skew.
3. **Figures the Trellis database does not hold stay assumed (A):** the
   primary-network insertion delay and skew, the PLL phase error, the
   `DELAYF` step spread, the board traces and the external parts. nextpnr
   keeps its placeholders for the `LSR` and data inputs of `ODDRX1F` and
   `IDDRX1F` and for the `DELAYF` controls (`LOADN`, `MOVE`, `DIRECTION`),
   which come from `clk_ref` flip-flops and are not timed. `DIRECTION` is
   held four `clk_ref` cycles before and twelve after the falling edge of
   `MOVE`. The branch from the video-in clock network to its PLL's `CLKFB`
   is given 0 ns by the SDF and taken as 0 to 0.7 ns.
4. **SDRAM row timings are assumed.** The AC table of the IS42S32160B data
   sheet could not be read, so tRCD, tRP, tRAS, tRC, tWR and tRFC (63 ns)
   are the -7 figures of a part of the same organization (specification,
   SDRAM budget). A part with a longer tRFC (110 ns on some parts) needs
   `T_RFC` raised. The SDRAM model has no DQ output enable, so only the
   pin budget checks the enable rows, and the model exempts host-port reads
   from its output fence.
5. The host port uses 4,895 LUTs against the specification's estimate of
   3,000 (breakdown in `runs/ooc/host_port.md`). The whole design takes
   34,236 LUT4 and 7,225 `CCU2C` against about 49,000 LUTs, 143 of the
   specification's 150 block RAMs and 92 of its 96 multipliers
   (`runs/pnr/run14`). The
   video-in SDRAM bridge is 1,024 words deep, twice what the specification
   derives, which costs one block RAM.
6. The command path from the host readout to its SDRAM bridge crosses two
   units and is timed only in the whole design, because no out-of-context
   wrapper holds both. Out of context the SDRAM subsystem misses the
   166 MHz of a third above its clock on one of two seeds, at 163.1 MHz
   (`runs/ooc/sdram_subsystem.md`, before the change of `T_RC` and
   `T_RFC`); on the device `clk_sdram` meets 125 MHz with 156.5 to
   170.4 MHz on all four seeds.
7. ABC's `&mfs` step aborted with an assertion on this design while yosys
   exited 0, so `flow/synth.tcl` maps LUTs without it, which costs about
   3,000 LUT4. `make synth` fails whenever the log shows an ABC abort.
8. The yosys ECP5 library declares `DP16KD` as a black box, so the netlist
   smoke test uses a block-RAM model of its own (`tb/netlist`), checked
   against RTL memories by `make netlist-models`. The netlist run has zero
   delays and runs two jobs, a video-in reset over UDP and the jobs after
   it, with no other reset, cable pull or readout, at F 32 in cube spacing
   and at F 64 in equi-angular spacing (`runs/netlist`). Its job-count,
   abort and incomplete-frame checks were not seen to fail on a bad input.
   The model returns old data when both ports of a block RAM meet on one
   address in one cycle, which the device leaves undefined.
9. The PHY and host model takes every malformed frame that began before
   the latest transmit domain reset as cut short by it (case C17), whatever
   damaged it, so a fault that damages only the frame under way at a
   transmit reset goes unseen. The short-frame test has one transmit reset,
   during a readout, and checks that exactly the frame under way is cut.
10. The tap rule gives one tap only at latitude zero, so pixels near the
    equator take two taps (specification, job window). Equi-angular spacing
    is built only for F 480 with P up to 16 and F 64 with P up to 8, where
    the tangent tables reach; every other build, the CI short frame with F
    32 among them, treats `SPACING` as 0. An equi-angular job has 8% more
    L1 misses and 10% more tile reads than a cube job in the model (pole
    regions), and the first block of each lane waits about 70 cycles for its
    tangents. Multiplier row 34 stays full; the evaluator's multiplier is in
    row 10 (floorplan chapter). A whole full-size lane in equi-angular
    spacing is checked only in the full-size top-level runs; the lane unit
    tests run it at F 64 and the direction generator at F 480.
11. The model's L2 figures assume the lanes in step, one lookup each per
    step. The RTL measured 11,058 to 11,159 tile reads in the jobs of the
    release runs against the model's 11,140.
12. The host port does not read at its 45 MB/s cap for the whole of the
    full-rate run. A face readout waits for the next job end, so the port
    reads for about two thirds of each trigger period, and while a job runs
    the host, last in the arbiter, gets less than its cap.
13. A job of the design takes 37 to 46 ms, so the R1 run reaches jobs that
    end just after an output VSYNC near the end of the 100 ms window only by
    holding face-write commands in the testbench (`runs/r1-vsync`).
14. The full-size runs simulate 60 to 100 us per second, so each of
    `make fullrate`, `make r4-full` and `make r1-vsync` takes two hours or
    more (137 to 164 minutes side by side at release 1.1, 120 to 142 at
    release 1.0). The planted faults of the run modes (`make runs-faults`,
    43 cases, 32 minutes at `-j6`) run outside CI. These times are of
    models built at Verilator's default -Os; since `1c2a971` they build at
    -O2, which built and ran the short-frame test in 0.65 of the time
    (`runs/ci-time`). At -O2 the four-job runs took 97 to 112 minutes side
    by side with the other release targets (`runs/698d7fc-release-targets`).
15. The receive delay tests drive the hunt and the trials with an emulated
    window. The model's delay line steps without a glitch, so a frame
    damaged by a step is stood in for by a frame with a bad FCS. The hunt
    starts counting as soon as a move ends, so a frame damaged by a hunt
    step can count as the first bad frame of the next run of 8. The end of
    a trial's hold time is tested only for a trial without a move. The
    first-frame test sends the ARP requests 50 us apart instead of a
    second.
16. The planted cases `pll_late`, `pll_trim` and `pll_divider` of
    `make hold-cases` edit the packed configuration and are not placed and
    routed again. The conflict cases C21 to C37 have directed tests, except
    two parts that cannot be reached where they are tested: C22 with a job
    that needs the pinned buffer is tested only in the `job_readout` unit
    test, and the crossing part of C33 only at the reset controller
    (verification chapter). The C22 top-level check times its stop from a
    latency measured earlier in the run, so a timing change can make it miss
    its window. The crossing lists of the clock, board and microarchitecture chapters
    are compared cell by cell and by the clocks named for each cell (U14),
    so a crossing listed in the wrong row of a cell with the same clocks is
    not caught. The routed crossings are compared with the clock chapter in
    the same way. Every crossing is bounded by the same 8 ns, not by the
    period its own cell needs.
17. The board is not built. The VCCIO of unused banks and the behaviour
    of unused balls were not determined and are left to the board team,
    and `phy_rst_n` needs a pull-down on the board to hold the PHY in reset
    during configuration (board chapter). The
    clock pad routes are locked by `flow/clock_sites.py` before placement
    as a workaround for routes that nextpnr otherwise chose through general
    routing. Shared block RAMs other than the SDRAM bridge FIFOs are placed
    freely, not where the floorplan chapter's plan puts them. With
    nextpnr's default thread count seed 2 of `runs/pnr/run13` gave a
    configuration byte-identical to the one with `--threads 1`; other
    seeds were not tried.
18. **Zone plate PSNR below 60 dB, unmet after three attempts.** The
    full-size zone plate job gives 53.27 dB in Y in equi-angular spacing
    and 52.16 dB in cube spacing against the double-precision reference,
    below the 60 dB bar, which the grid source meets in both (63.66 and
    63.10 dB). The two versions of the equi-angular arithmetic gave 53.00
    and 53.27 dB (`runs/equiangular`). The precision study of
    `runs/zoneplate` (commit `ed76fc5`) finds the cause: the taps lie
    about 0.006 pixel from their exact position, mostly through the floors
    of `lon18`, `lat18` and `u`, `v` in Q.8, and the zone plate's luma is
    steep enough (about 300 codes per pixel) that this moves 29% of the
    samples by one code, where 60 dB allows 6.5%. No single step causes or
    removes it. The smallest change found that reaches the bar in the model
    (60.62 dB equi-angular, 60.26 dB cube) rounds instead of flooring and
    gives every step of the position chain about two more fraction bits,
    which is estimated at about 11 more multipliers (14 to about 25) and
    1,100 more LUTs per lane, beyond the tenth that the specification
    allows. Rounding alone is
    nearly free but reaches only 55.64 dB, and it would change the cube
    faces, which stay bit-identical to release 1.0. Neither is built.
19. The tenth of the mapping lanes is met only together with a second
    change. The equi-angular logic alone took a lane to 5,039 LUTs (+13.3%
    against 4,448). The six face matrices of a job moved from a flip-flop
    copy and a one-hot select in each lane into distributed RAM, loaded from
    one copy in the core (`face_matrix_loader`, 659 LUT4 and 1,147
    flip-flops outside the lanes), which saved 391 LUTs and 978 flip-flops
    per lane (`runs/ooc/map_lane_cost.md`).
20. `clk_tx` meets 125 MHz on every seed, but its margin moves with the
    placement of the host port. Run 14 gave 0.53 MHz on seed 1
    (125.53 MHz), runs 16 and 17 give 8.6 to 17.8 MHz on every seed but
    seed 4 of run 17 (127.99 MHz). In run 14 the critical path ran from the
    transmit I/O register to a clock enable of the network transmitter with
    6.85 ns of its 7.97 ns in routing. Routing time moves with the placement
    too: seed 3 of run 16 took 5,004 s against 1,075 s in run 14.
21. A button press leaves the SDRAM row that was open at the press open for
    the press and the 200 us power-up pause after it, longer than tRAS max
    (120 us, assumed), and without refresh. No data that the design still
    uses is kept there, because the button also releases every source and
    face buffer (specification, resets). A reset of the SDRAM domain alone
    takes the short sequence and keeps tRAS.
22. Limits of the checks added at `c7b9aa1`. `make test-powerup`
    randomizes only the four-state variables, so the two-state counters of
    the testbench's PLL model start at zero and every seed locks at the
    same time, and the SDRAM model counts its 100 us from the first clock
    edge, so only the pin check would see a short sequence after a press
    longer than 100 us. Seventeen seeds miss a defect seen in one start of
    four with a probability of 0.8%. The MDC check fails on the 280 ns
    pulse, but its low-time half has not been seen to fail. `STATUS` bits
    9:8 are checked after an SDRAM reset, after a source readout ends and
    around a freeze, after a complete frame, after a frame with a short
    source line and with the video-in clock absent, and a monitor compares
    them with `vin_capture` on every core cycle of `make test-top`, within
    a bound of 508.6 ns derived from the crossing. The monitor is off in
    the run modes. The video
    source of the testbench starts VSYNC at the first pixel of a line, not
    at an HSYNC leading edge, which the capture allows (interface chapter,
    video in).
23. The cell wrappers that `davit_top` does not instantiate are reached
    only by unit tests. `cell_sram_2rw` has one (`make test-mem-units`),
    but it avoids the same-word accesses that the microarchitecture
    chapter leaves undefined and runs on the RTL only, so the mapping to a
    DP16KD in read-before-write mode rests on the yosys result.
    `cell_clock_gate` has no test, and a fault in it passes CI.
