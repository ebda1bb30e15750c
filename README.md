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
make -j4 test
```

It runs the model's unit tests, the document and pin checks, the unit tests
of the memory, video, crossing, core and host-port units, the cache smoke
test, the short-frame top-level testbench with registers over UDP, its F 64
build with jobs in both face spacings (`make test-top-equi`), the
short-frame runs of overrunning jobs and of a frame-numbered source, the
planted faults, lint of all RTL, and synthesis of the whole design with its
flip-flop input check, packed for the device.

Full-size and release runs are separate make targets, run outside CI:

| Target | Run |
|---|---|
| `make model` | the three Murphi models with rumur, and their planted protocol bugs |
| `make model-study` | the tile study of the bit-exact model at full size |
| `make pnr` | place and route of `davit_top` on seeds 1 to 4 side by side, with the hold, crossing, pin-budget and lane-site checks |
| `make hold-cases` | the planted designs of the hold and pin-budget check (`tests/cases/hold`) |
| `make runs-faults` | the planted faults of the run modes' own checks (about 90 minutes) |
| `make fullsim` | the top-level testbench at full size for a complete job |
| `make r1-vsync` | full-size jobs with an output VSYNC just before each job ends (finding R1) |
| `make fullrate` | full-size jobs at the 1080p30 input rate with trace armed and a host readout at its cap |
| `make r4-full` | full-size jobs with trace off, trace on and a host readout running (finding R4) |
| `make fullsim SPACING=equiangular` | any of `fullsim`, `r1-vsync`, `fullrate` and `r4-full` in equi-angular spacing |
| `make coverage` | line coverage of the RTL by the short-frame top-level test |
| `make fourstate` | a four-state run of `davit_top` under Icarus after reset |
| `make netlist-smoke` | the first job of the top-level test on the synthesized netlist |
| `make sdram-phase-window` | the SDRAM model at both edges of the forwarded-clock phase window |

`build/` holds every output. Make it a link to a folder outside the checkout
if you like; nothing in it is committed.

`tools/release_runs.sh COMMIT FOLDER` clones a commit three times and runs
`.ci/run` with an empty home beside every release target, and beside
`make fullsim`, `make r4-full` and `make fullrate` with
`SPACING=equiangular` in a checkout of their own.

## Status

Release 1.0 is commit `8e57088`. Every release target ran from a clean
checkout of it (`tools/release_runs.sh`), and `.ci/run` passed there with
an empty home in 17.6 minutes. The commits after it add the run records,
the figures of the board, clock and floorplan chapters, and this README.
CI results are those of the commit that carries this README.

Met: every clock on all four seeds, and every hold, crossing, pin budget
and lane site on the committed seed 1 and on seeds 2 and 3; the stated
rates at full size; bit-identical faces and per-lane misses with trace on
and off; the protocol models; coverage; the four-state run; the netlist
smoke test. Not met: hold after the assumed skew on seed 4 at the `vin_clk`
monitor (known issue 1). Open: the LUT estimate of the host port (known
issue 5), and the equi-angular spacing that the requirements put after
the first release.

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
| Unit tests | memory, video, crossing, core and host-port units pass with no listed miss, among them `rx_delay` 105 and `rx_verdicts` 33 checks | CI |
| Planted faults | the 7 rows of `tests/mutations.tsv` are caught in CI; the 43 planted faults of the run modes' checks were caught by `make runs-faults` at `8e57088`; `PACKER_STALLS` and `ISO_TIMEOUTS` checks failed on their planted faults | `make test-faults`, `runs/overrun`, `runs/top-faults` |
| Receive delay | the verdicts cross in Gray event counts (`runs/rx-verdicts`), a trial waits 400 `clk_ref` cycles after a move (`runs/rx-settle`), and the port answers the first ARP request after power-on at the reset tap (`runs/rx-first-frame`) | CI |
| Out-of-context units | `map_lane` 123 MHz, `aniso_filter` 149, `texel_cache` 82 to 87, `tile_fetch` 112, `face_packer` 120 to 124, `trace_capture` 143 to 145 against 66.7; SDRAM subsystem 163.1 and 168.7 against 166 (one seed short, known issue 6) | `runs/ooc` |

## Known issues

1. **Hold on the `vin_clk` monitor clock after the skew allowance.** The
   four flip-flops of the `vin_clk` activity monitor's divider
   (`resets.vin_monitor`) run on the pad clock through general routing,
   because the monitor must see the pin and not the PLL. On seed 4 of
   `runs/pnr/run10` their worst hold slack is 0.218 ns, and -0.082 ns after
   the 0.3 ns primary-network skew that `flow/hold_check.py` takes off every
   slack; seeds 1 to 3 keep 0.087 to 0.188 ns. The routed delays of this
   fabric clock are already in the SDF, so the allowance counts twice here,
   but the check applies it to every clock alike and the seed is reported
   as not met. Putting the divider on a primary-network buffer of its own
   would remove the case.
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
   34,836 LUT4 and 7,071 `CCU2C` against about 49,000 LUTs, 143 of the
   specification's 150 block RAMs and 88 of its 96 multipliers. The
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
   delays and runs the first job only, with no reset, cable pull or readout.
   The model returns old data when both ports of a block RAM meet on one
   address in one cycle, which the device leaves undefined.
9. The PHY and host model counts a frame cut short by a transmit reset as a
   malformed frame. The interface chapter allows such a frame (case C17),
   and the current design cuts none inside its first 64 bytes, but a change
   of response timing can make the test fail on it.
10. The tap rule gives one tap only at latitude zero, so pixels near the
    equator take two taps (specification, job window). Equi-angular spacing
    (`SPACING` = 1) is reserved and behaves as cube spacing. Multiplier row
    34 is full in every slice, so an equi-angular multiplier must go in the
    direction generator (floorplan chapter).
11. The model's L2 figures assume the lanes in step, one lookup each per
    step. The RTL measured 11,058 to 11,159 tile reads in the jobs of the
    release runs against the model's 11,140.
12. The host port does not read at its 45 MB/s cap for the whole of the
    full-rate run. A face readout waits for the next job end, so the port
    reads for about two thirds of each trigger period, and while a job runs
    the host, last in the arbiter, gets less than its cap.
13. A job of the design takes 37 to 44 ms, so the R1 run reaches jobs that
    end just after an output VSYNC near the end of the 100 ms window only by
    holding face-write commands in the testbench (`runs/r1-vsync`).
14. The full-size runs simulate 70 to 100 us per second, so each of
    `make fullrate`, `make r4-full` and `make r1-vsync` takes two hours or
    more (120 to 142 minutes side by side at the release). The planted
    faults of the run modes (`make runs-faults`, 43 cases, 32 minutes at
    `-j6`) run outside CI.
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
    routed again. Not tested: the conflict cases C21 to C37 of the
    interface chapter (stated only), two domain resets expiring in one cycle (U12), and that
    the crossing lists of the clock, board and microarchitecture chapters
    agree (U14). The crossing check bounds the longest path between clocks,
    not each crossing against its own cell.
17. The board is not built. The VCCIO of unused banks and the behaviour
    of unused balls were not determined and are left to the board team,
    and `phy_rst_n` needs a pull-down on the board to hold the PHY in reset
    during configuration (board chapter). The
    clock pad routes are locked by `flow/clock_sites.py` before placement
    as a workaround for routes that nextpnr otherwise chose through general
    routing. Shared block RAMs other than the SDRAM bridge FIFOs are placed
    freely, not where the floorplan chapter's plan puts them. Whether
    `--threads 1` changes a result of the static placer was not tried.
