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
| `doc/model.rst` | the bit-exact C++ model and its file formats |
| `doc/verification.rst`, `doc/verification_core.rst` | test plans |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Build and test

The test command, which CI runs through `.ci/run`, is

```
make -j4 test
```

It runs the model's unit tests, the document and pin checks, the unit tests
of the memory, video and core units, the cache smoke test, the short-frame
top-level testbench, lint of all RTL, and synthesis of the whole design
packed for the device.

Full-size runs are separate make targets, run outside CI:

| Target | Run |
|---|---|
| `make model` | both Murphi models with rumur, and their planted protocol bugs |
| `make model-study` | the tile study of the bit-exact model at full size |
| `make pnr` | place and route of `davit_top` on seeds 1 to 4 side by side |
| `make fullsim` | the top-level testbench at full size for a complete job |
| `make coverage` | line coverage of the RTL by the short-frame top-level test |
| `make fourstate` | a four-state run of `davit_top` under Icarus after reset |
| `make netlist-smoke` | the first job of the top-level test on the synthesized netlist |

`build/` holds every output. Make it a link to a folder outside the checkout
if you like; nothing in it is committed.

## Status

The figures below come from a clean checkout of commit `7cebd0f` (place and
route in `runs/pnr/run3`, full-size simulation in `runs/fullsim`) and from
the model runs recorded in `runs/`. Commit `1fd672a` then changed the RTL in
two ways that place and route and the full-size run have not seen: the SDRAM
controller drives CKE in every cycle, and five constructs were rewritten
with the same meaning so that Icarus compiles them. CI results are those of the commit that
carries this README.

| Item | State | Source |
|---|---|---|
| Bit-exact model, full-size job | 4 s per job; PSNR 63.10 dB (Y), 74.65 dB (Cb, Cr), worst error 4 codes on the grid source | `runs/tile-study`, `doc/model.rst` |
| Tile geometry | 16x16 tiles, serpentine blocks: 1.547 source reads per job against the bar of 2 | `runs/tile-study` |
| Protocol models | both pass, and six planted protocol bugs each give a counterexample | `make model`, `runs/murphi` |
| Short-frame top-level test | 40 checks pass: every displayed face equals the model, per-lane misses equal the model, cable pull, every domain reset alone | `make test-top` (CI) |
| Full-size job | faces bit-identical to the model, misses 5862/5872/6137/6123 equal to the model, 37.36 ms of the 100 ms window, 1.546 source reads, no SDRAM timing violation | `make fullsim`, `runs/fullsim` |
| Unit tests | memory, video and core units pass; one listed miss (trace registers) | `make test-mem-units`, `make test-core-units` (CI) |
| Planted faults | all four rows of `tests/mutations.tsv` are caught | `make test-faults` (CI) |
| Clocks on the device | **met on all four seeds**: `clk_core` 66.2 to 76.3 MHz against 50, `clk_sdram` 154.2 to 167.8 against 125, every video, RGMII and reference clock met; the bitstream packs | `make pnr`, `runs/pnr/run3` |
| Paths between clock domains | at most 2.71 ns in the routed design (all seeds) | `runs/pnr/run3` |
| Resources | 41,547 logic cells (50%), 29,829 flip-flops, 121 of 208 EBRs, 88 of 156 multipliers, 2 PLLs, 115 I/O | `runs/pnr/run3` |
| Out-of-context units at 50 MHz | `map_lane` 123 MHz, `aniso_filter` 149, `texel_cache` 82 to 87, `tile_fetch` 112, `face_packer` 120 to 124; SDRAM subsystem 162 to 168 against 165 | `runs/ooc` |
| Lane sites in their slices (finding R12) | **not met**: 112 to 123 of 160 outside | `runs/pnr/run3`, `runs/pnr/floorplan-attempt` |
| Host port, trace capture | **not built** | |
| Line coverage of the RTL | 90.8% by the short-frame top-level test, bar 90% | `make coverage`, `runs/coverage` |
| Four-state run after reset | no X or Z on any output pin | `make fourstate`, `runs/fourstate` |
| Smoke test on the synthesized netlist | **fails**: no job finishes on the netlist | `make netlist-smoke`, `runs/netlist` |
| Hold timing | **not checked** | |

## Known issues

1. The RGMII host port (UDP register access, stream, MDIO) and trace capture
   are not built. Their pins are driven to safe levels, register access
   exists only through the testbench's hierarchical path, and `SOFT_RESET` is
   unreachable in hardware. The tests of design-review findings R4 (trace on
   and off), R8, R10, R11 and of cases S1 and S5 are therefore not written.
   The trace registers answer `reg_error`, which the register-file unit test
   reports as a listed miss (`tests/known_misses.txt`).
2. nextpnr reports no hold analysis for the ECP5, so hold timing is not
   checked. The paths between clock domains are at most 2.71 ns in the
   routed design, but no check compares them with a limit yet.
3. Placement is not constrained to the lane slices of the floorplan chapter.
   Region constraints kept the static placer from legalizing
   (`runs/pnr/floorplan-attempt`), so `make pnr` runs without them and its
   lane-site listing (finding R12) fails with 112 to 123 of 160 sites
   outside their slice.
4. Isolation before a domain reset is built for the five memory bridges
   only. The `cdc_word` crossings of frame reports, buffer selection, display
   snapshot and counters are not isolated, and a `cdc_pulse` can give one
   extra pulse when its source side is reset alone.
5. `map_lane` uses 4,445 LUTs against the specification's estimate of 4,200
   (6% over). `texel_cache` uses 2,462 logic cells against 2,600.
6. ABC's `&mfs` step aborted with an assertion on this design while yosys
   exited 0, so `flow/synth.tcl` maps LUTs without it, which costs about
   3,000 LUT4. `make synth` fails whenever the log shows an ABC abort.
7. Of the release checks, line coverage reaches 90.8% against the bar of
   90% (`runs/coverage`) and the four-state run under Icarus passes
   (`runs/fourstate`). The smoke test on the synthesized netlist fails: it
   found the SDRAM CKE register mapped with an undefined input, now fixed,
   and after that fix the netlist still finishes no job, for a cause not yet
   found (`runs/netlist`).
8. The short-frame run of finding R7 (slow output clock, overrunning jobs)
   and the full-size run of several jobs with VSYNC just before a job ends
   (finding R1) are not written. The per-job fence check held over every
   job that was run.
9. The SDRAM model takes its timing from the AC table of a 1.8 V 16M x 32
   part, because the table of the 3.3 V part could not be read. The
   controller's read latency assumes a forwarded-clock phase near 0 degrees,
   while the PLL forwards it at 180 degrees. The two have not been checked
   together against the I/O budget of the clock chapter, and the simulation
   has zero pin delays.
10. The reset controller waits without a time-out for the acknowledge of a
    bridge whose live clock stops unmonitored (`vout_osc` or a PLL output).
11. The tap rule gives one tap only at latitude zero, so pixels near the
    equator take two taps (specification, job window). Equi-angular spacing
    (`SPACING` = 1) is reserved and behaves as cube spacing.
12. The model's L2 figures assume the lanes in step, one lookup each per
    step. The RTL measured 11,134 tile reads against the model's 11,140.
13. `vout_osc` has the least margin of the clocks, 88 to 96 MHz against
    74.25, through the video-out bridge's read-room compare.
