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
test, the short-frame top-level testbench with registers over UDP, the
short-frame runs of overrunning jobs and of a frame-numbered source, the
planted faults, lint of all RTL, and synthesis of the whole design with its
flip-flop input check, packed for the device.

Full-size and release runs are separate make targets, run outside CI:

| Target | Run |
|---|---|
| `make model` | the three Murphi models with rumur, and their planted protocol bugs |
| `make model-study` | the tile study of the bit-exact model at full size |
| `make pnr` | place and route of `davit_top` on seeds 1 to 4 side by side, with the hold and crossing check |
| `make fullsim` | the top-level testbench at full size for a complete job |
| `make r1-vsync` | full-size jobs with an output VSYNC just before each job ends (finding R1) |
| `make fullrate` | full-size jobs at the 1080p30 input rate with trace armed and a host readout at its cap |
| `make r4-full` | full-size jobs with trace off, trace on and a host readout running (finding R4) |
| `make coverage` | line coverage of the RTL by the short-frame top-level test |
| `make fourstate` | a four-state run of `davit_top` under Icarus after reset |
| `make netlist-smoke` | the first job of the top-level test on the synthesized netlist |
| `make sdram-phase-window` | the SDRAM model at both edges of the forwarded-clock phase window |

`build/` holds every output. Make it a link to a folder outside the checkout
if you like; nothing in it is committed.

## Status

The RTL figures below come from commit `b23c8fe`, which adds the calibrated
RGMII receive delay. Place and route (`runs/pnr/run8`) used its netlist.
The full-size runs, four-state run, coverage,
netlist smoke test and SDRAM phase window ran from a clean checkout of
`b23c8fe` (the netlist smoke test of `14f9cb9`, which adds the flip-flop
check's rule for `DELAYF`). Commits after it change only the testbench, flow
scripts, documents and run records. CI results are those of the commit that
carries this README.

| Item | State | Source |
|---|---|---|
| Bit-exact model, full-size job | 4 s per job; PSNR 63.10 dB (Y), 74.65 dB (Cb, Cr), worst error 4 codes on the grid source | `runs/tile-study`, `doc/model.rst` |
| Tile geometry | 16x16 tiles, serpentine blocks: 1.547 source reads per job against the bar of 2 | `runs/tile-study` |
| Protocol models | L2 messages, L1 pipeline and host replay pass, and 12 planted protocol bugs each give a counterexample, in 3.8 minutes | `make model`, `runs/murphi` |
| Short-frame top-level test | 186 checks pass in 11 minutes: faces and per-lane misses equal to the model, registers over UDP, dropped frames, R11, S5, MDIO, R8 readouts, trace, R4, S1, C4 abort, R10 on every domain, each domain reset with every crossing busy, a stopped output clock | `make test-top` (CI) |
| Overrunning jobs (finding R7) | 20 checks pass: every job overruns, one pending, a further trigger dropped and counted, capture never writes a held buffer, faces and misses equal to the model | `make test-overrun` (CI), `runs/overrun` |
| Frame-numbered source across an abort (finding S2) | 21 checks pass: every output frame traced to one finished job, the job after an aborted one writes the aborted job's buffer again | `make test-framenum` (CI), `runs/framenum` |
| Full-rate run | four full-size jobs at the 1080p30 input with trace armed and host face readouts at 41.6 to 44.9 MB/s: over the 200 ms from job 2 to job 4 video out 88.55 MB/s (budget 89), video in 110.61 (111), jobs 86.27 (103), host 28.14 (45), total 313.58 (350); no input line lost, no output underrun, jobs 37.4 to 43.5 ms of 100, faces and misses equal to the model (30 checks) | `make fullrate`, `runs/fullrate` |
| Full-size R4 run | four full-size jobs, plain, with trace sampling every cycle, with a source readout running, and with both: per-lane misses identical under every condition and equal to the model, faces equal to the model (16 checks) | `make r4-full`, `runs/r4-full` |
| Full-size R1 run | 16 checks pass: three jobs of 93.3 ms start while the output still shows the buffer they write, with VSYNC 402 to 426 us before each job end, two of them wait 6.9 ms for the scan, no fence error, faces and misses equal to the model | `make r1-vsync`, `runs/r1-vsync` |
| Full-size job | faces bit-identical to the model, misses 5862/5872/6137/6123 read over UDP and equal to the model, 37.38 ms of the 100 ms window, 1.542 source reads, no SDRAM timing violation (45 checks) | `make fullsim`, `runs/fullsim` |
| Unit tests | memory, video, crossing, core (trace capture included) and host-port units pass, no listed miss; the receive delay test (`rx_delay`) passes 79 checks |  `make test-mem-units`, `test-cdc-units`, `test-core-units`, `test-host-units` (CI) |
| Planted faults | all seven rows of `tests/mutations.tsv` are caught, three of them in the host port, trace capture and receive delay control | `make test-faults` (CI) |
| Clocks on the device | **met on all four seeds**: `clk_core` 60.4 to 64.8 MHz against 50, `clk_sdram` 126.9 to 149.8 against 125, `clk_tx` 134.3 to 147.2 against 125, every video, RGMII and reference clock met; the bitstream of seed 1 packs | `make pnr`, `runs/pnr/run8` |
| Hold and crossings on the device | hold met inside every clock on all four seeds (worst slack 0.317 ns), paths between clock domains at most 4.43 ns against 8 ns, from the routed SDF | `make pnr`, `runs/pnr/run8` |
| RGMII receive window | **not met** on the assumed figures: after calibration of the receive delay -0.100 ns of setup and hold margin on every seed, and the reset tap 0.07 to 0.13 ns outside the shared window at the nominal insertion delay | `runs/pnr/run8`, `runs/hold`, clock chapter |
| Resources | 53,561 logic cells (64%), 43,415 flip-flops, 143 of 208 EBRs, 88 of 156 multipliers, 2 PLLs, 115 I/O | `runs/pnr/run8` |
| Out-of-context units | `map_lane` 123 MHz, `aniso_filter` 149, `texel_cache` 82 to 87, `tile_fetch` 112, `face_packer` 120 to 124 against 66.7; host port `clk_tx` 154.8 and 171.6 against 166 (one seed 7% short); `trace_capture` 143 to 145 against 66.7; SDRAM subsystem 163 and 169 against 166 | `runs/ooc` |
| Lane sites in their slices (finding R12) | met on all four seeds: 0 of 160 lane block RAMs and multipliers outside their slice | `runs/pnr/run8`, `runs/pnr/floorplan-attempt` |
| Line coverage of the RTL | 93.9% of 4,371 lines by the short-frame top-level test, bar 90% | `make coverage`, `runs/coverage` |
| Four-state run after reset | no X or Z on any output pin, the host port's pins included (24 checks) | `make fourstate`, `runs/fourstate` |
| Smoke test on the synthesized netlist | the first job shows faces equal to the model and the per-lane misses read over UDP equal the model (10 checks); a wrong source fails it | `make netlist-smoke`, `runs/netlist` |
| Flip-flop inputs of the netlist | none undefined; the check failed on the old CKE code | `make test-synth` (CI), `runs/netlist` |
| SDRAM timing at the forwarded phase | met at both edges of the 3.25 to 3.75 ns window, failed outside it (9 checks) | `make sdram-phase-window`, `runs/sdram-timing` |

## Known issues

1. **The RGMII receive budget is not met** on the assumed figures. The
   receive data pass a `DELAYF` whose tap is calibrated on the board
   (`RX_DELAY`, interface chapter), which takes the routed and inserted
   clock delay out of the budget. The input cell's assumed setup and hold
   (0.5 and 1.0 ns) and cell skew (0.3 ns) leave a window of 0.2 ns that
   the five pins share, and the calibration step and the assumed drift
   leave -0.10 ns on each side (clock chapter, RGMII). The fixed tap of 14
   used before was chosen on a budget with the data-to-clock offset
   reversed. A zero-delay PLL on `clk_rx`, the other scheme of the clock
   chapter, would fail on the same figures, because the input cell and not
   the clock delay sets the window.
   The budget must be redone with the datasheet figures of the ECP5 DDR
   inputs.
2. The reset tap of 95 lies 0.07 to 0.13 ns outside the window that the
   five pins share at the nominal insertion delay on the routed delays of
   `runs/pnr/run8`, whose clock reaches the input cells 0.2 ns earlier than
   with the pins placed alone. The port then hunts for the window after
   power-on, which needs frames from the host (a static ARP entry).
3. `flow/lane_repair.py` moves the lane blocks that the static placer left
   outside their slices (7 and 5 on seeds 1 and 3) after placement, each by
   swapping with a block of a shared unit in the same row. The logic around
   them is not placed again, and only the timing after routing shows that
   the moves cost nothing.
4. The host port uses 5,035 LUTs against the specification's estimate of
   3,000. The whole design takes 48,335 LUTs (34,179 LUT4 and 7,078 CCU2C)
   against about 49,000, and `map_lane` 4,445 LUTs against 4,200. Out of
   context the host port's `clk_tx` misses 166 MHz on one of two seeds by
   7%, on a path of six LUT levels in the read control of the receive
   buffer, and the SDRAM subsystem's `clk_sdram` on one of two seeds by
   1.7%. On the device both clocks meet 125 MHz on all four seeds.
5. The command path from the host readout to its SDRAM bridge crosses two
   units and is timed only in the whole design, because no out-of-context
   wrapper holds both.
6. ABC's `&mfs` step aborted with an assertion on this design while yosys
   exited 0, so `flow/synth.tcl` maps LUTs without it, which costs about
   3,000 LUT4. `make synth` fails whenever the log shows an ABC abort.
7. The yosys ECP5 library declares DP16KD as a black box, so the netlist
   smoke test uses a block-RAM model of its own (`tb/netlist`), checked
   against RTL memories by `make netlist-models`. The netlist run has zero
   delays and runs the first job only, with no reset, cable pull or readout.
   The model returns old data when both ports of a block RAM meet on one
   address in one cycle, which the device leaves undefined.
8. The count of expired isolation waits (`iso_timeouts` of the reset
   controller) is not in any register, so a host cannot see that a domain
   reset gave up waiting for a stopped clock. The top-level test reads it
   through the hierarchy.
9. The PHY and host model counts a frame cut short by a transmit reset as a
   malformed frame. The interface chapter allows such a frame (case C17),
   and the current design cuts none inside its first 64 bytes, but a change
   of response timing can make the test fail on it.
10. The SDRAM model exempts host-port reads from its output fence, so a
    host readout of a buffer being written would show only in the
    readout's word-by-word comparison. The routed delays of the SDRAM and
    video pins are not compared with their budgets, which use assumed
    I/O-cell figures.
11. The specification's SDRAM budget uses the row timings of a -6 part
    (tRCD and tRP 18 ns, tRC 66 ns, tRFC 110 ns), and the clock chapter and
    the SDRAM model those of a -7 part (21, 21, 63 and 63 ns). The
    controller's cycle counts meet both, and the top-level test runs the
    model with tRFC at 110 ns.
12. The tap rule gives one tap only at latitude zero, so pixels near the
    equator take two taps (specification, job window). Equi-angular spacing
    (`SPACING` = 1) is reserved and behaves as cube spacing.
13. The model's L2 figures assume the lanes in step, one lookup each per
    step. The RTL measured 11,106 tile reads against the model's 11,140.
14. `vout_osc` has the least margin of the clocks on the device, 83.7 to
    87.4 MHz against 74.25, and `clk_core` has 60.4 to 64.8 MHz against 50
    (`runs/pnr/run8`).
15. `PACKER_STALLS` is printed by the top-level test but not checked.
16. The host port does not read at its 45 MB/s cap for the whole of the
    full-rate run. A face readout waits for the next job end, so the port
    reads for about two thirds of each trigger period, and while a job runs
    the host, last in the arbiter, gets 41.6 to 44.9 MB/s.
17. A job of the design takes 37 to 44 ms, so the R1 run reaches jobs that
    end just after an output VSYNC near the end of the 100 ms window only by
    holding face-write commands in the testbench (`runs/r1-vsync`).
18. Some checks of the run modes were never seen to fail on a planted fault:
    the job-count check, the setup checks and the final checks shared with
    the short-frame test (`runs/overrun`, planted faults).
19. The full-size runs simulate 72 to 92 us per second, so each of
    `make fullrate`, `make r4-full` and `make r1-vsync` takes about two
    hours.
20. The frame verdicts of the receiver reach `clk_ref` through two toggle
    pulse crossings, so verdicts that come closer than a few `clk_ref`
    cycles (RX_DV bursts shorter than about six `clk_rx` cycles) can be
    lost or cancel out in the hunt and in `RX_TRIAL`. Frames of 64 bytes
    and more are far enough apart.
21. The control inputs of the five `DELAYF` cells (`LOADN`, `MOVE`,
    `DIRECTION`) come from `clk_ref` flip-flops and are not timed by
    nextpnr. `DIRECTION` is held four `clk_ref` cycles before and twelve
    after the falling edge of `MOVE`.
22. The RTL has no clock insertion delay in simulation, so the PHY model
    delays RXC by 2.28 ns, and its emulation of the receive window drives
    random data between frames, where a real PHY's idle lines are steady.
    The hunt time for a host without an ARP entry (review finding T6) and
    the saturation of `RX_TRIAL` are not tested.
