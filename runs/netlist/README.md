# Netlist smoke test

The smoke test synthesizes `davit_top` at short-frame size, simulates the
netlist with Verilator and the ECP5 cell models, and runs the first job of
the top-level test on it. The RGMII host model sits at the PHY pins, so the
register bus is reached over UDP exactly as on the board. The test passes
when the output shows faces equal to the model and the four per-lane miss
counters (`LANE_MISSES0` to `LANE_MISSES3`, 0x0030 to 0x003C) equal the
model's figures.

## Commands

```
make netlist-smoke
make netlist-smoke NETLIST_SOURCE=build/model/sources/short_zoneplate.hex
```

The second command runs the netlist on a source that the expected faces do
not belong to, and must fail. `make netlist-smoke` runs these steps:

| Step | Target | Tool and input | Output |
|---|---|---|---|
| check cases | `netlist-ff-cases` | `flow/check_netlist_ff.py` on three cases of `tests/cases/netlist/` | `build/release/netlist_cases/` |
| synthesis | | yosys, `tb/netlist/synth_short.tcl` with the short-frame parameters | `build/release/netlist/davit_top_short.v`, `.json`, `stat.txt`, `synth.log` |
| flip-flop check | `netlist-ff` | `flow/check_netlist_ff.py` on the JSON netlist | `ff_check.txt` |
| RAM model test | `netlist-models` | `tests/cases/netlist/ram_modes.sv` against its own netlist | `build/release/netlist_models/` |
| build | | Verilator 5.046, `tb/netlist/ecp5_sim_models.sv`, yosys `cells_sim_ecp5.v`, the netlist, `tb/netlist/netlist_tb.sv` | `sim/sim`, `build.log` |
| run | | `sim +source=... +faces=... +summary=...` | `run.log` |

`synth_short.tcl` maps LUTs as `flow/synth.tcl` does, with the ABC9 script
less its final `&mfs`. The plain `synth_ecp5` script aborted inside ABC on
one of the netlists of this run (the copy with the old CKE code). The
netlist has 87,333 cells: 33,917 LUT4, 42,196 TRELLIS_FF, 6,627 CCU2C, 140
DP16KD, 299 TRELLIS_DPR16X4, 80 MULT18X18D, 2 EHXPLLL, 29 ODDRX1F, 23
IDDRX1F, 5 DELAYG and 33 TRELLIS_IO.

## Cell models

The yosys library has no usable simulation model of the cells below, so
`tb/netlist/ecp5_sim_models.sv` provides them. It is read first, and the
first definition of a module wins.

| Cell | Model |
|---|---|
| DP16KD | The yosys library declares it as a black box, whose outputs read zero in Verilator. The model covers what `synth_ecp5` instantiates: equal widths of 1 to 18 bits on both ports with NORMAL, WRITETHROUGH or READBEFOREWRITE, and the 36-bit mode that writes through port A with byte enables on ADA[3:0] and reads through port B onto DOA and DOB. Other widths, output registers, chip-select decoding and initial contents stop the run |
| EHXPLLL | measures the CLKI period over 16 edges, then runs each enabled output at CLKI x CLKFB_DIV x CLKOP_DIV / (CLKI_DIV x CLKx_DIV), delayed by CPHASE and FPHASE in VCO periods. The video-in PLL passes CLKI straight through |
| ODDRX1F | D0 and D1 taken at the rising edge, Q shows D0 while SCLK is high and D1 while it is low |
| IDDRX1F | D sampled on both edges, both halves presented at the next rising edge |
| MULT18X18D | the combinational multiplier that `synth_ecp5` instantiates, signed by SIGNEDA and SIGNEDB |
| DELAYG | zero delay, because the host model drives each RGMII nibble in the centre of its half period |
| TRELLIS_IO | a plain model, because the yosys one tests `T === 1'bz`, which the Verilator tristate pass rejects |
| `$_TBUF_` | the tristate driver of the MDIO pin, which `write_verilog` leaves as an internal yosys cell |

`make netlist-models` synthesizes `tests/cases/netlist/ram_modes.sv`
(2048x8, 1024x16 and 512x65 across two clocks, and 1024x16 on one clock)
and runs it beside its RTL for 20,000 random write cycles. It reported 0
differences in 30,609 comparisons. With the yosys black box in place of the
model it reported 27,764 differences.

## Flip-flop check

`flow/check_netlist_ff.py` reads the JSON netlist and fails when a register
input is undefined. It checks DI, CLK and LSR of every TRELLIS_FF, CE where
CEMUX selects the pin, M in PRLD mode, every input of ODDRX1F, IDDRX1F and
the I/O register cells, and I and T of output pads. An input is undefined
when it is tied to `x` or `z`, has no driver, or reaches such a source
through LUTs, carry cells, muxes, multipliers or the read address of a LUT
RAM. A LUT input counts only where the INIT of the LUT depends on it. The
walk stops at the outputs of registers, block RAM, PLLs and pads.

Block RAM is told apart by cell type. The write side of DP16KD and
TRELLIS_DPR16X4 is never walked, so their unused data bits tied to `x`
(1,491 in this netlist) do not count, and the check reports how many it
skipped. A file it cannot read, a cell type without a rule, or a netlist
without TRELLIS_FF makes it fail. `make netlist-ff-cases` runs it on three
cases before the real netlist:

| Case | Expected | Result |
|---|---|---|
| `reset_only_flop.sv`: a flop written only in its reset branch, registered again in an OFS1P3BX | fail | fail, `enable_register pin DI: constant x` |
| `unused_ram_bits.sv`: a 1024x16 RAM with 20 DP16KD data bits tied to `x` | pass | pass |
| the JSON of the previous case cut after 2,000 bytes | fail | fail, `JSONDecodeError` |

On a scratch copy of `rtl/` with `rtl/mem/sdram_ctrl.sv` taken from the
commit before the CKE fix, the check fails on the CKE output register:

```
make netlist-ff NETLIST_RTL=build/netlist-work/oldcke/rtl NETLIST_DIR=build/netlist-work/oldcke/netlist
check_netlist_ff: davit_top, 87036 cells, 42222 registers and output pads, 161615 input bits checked
check_netlist_ff: 1491 RAM input bits tied to x are not register inputs, skipped
check_netlist_ff: undefined TRELLIS_FF memory.phy.control[4].register pin DI: constant x
0 passed, 1 failed
```

It passes on the current netlist and on the full-size netlist of `make
synth` (92,596 cells).

## With the receive delay

The netlist of commit `14f9cb9` holds five `DELAYF` cells on the receive
pins. `flow/check_netlist_ff.py` stopped on them at first, with no rule
for the cell type, and passed once `DELAYF` was traced (Z from A and the
three control inputs). `tb/netlist/ecp5_sim_models.sv` models `DELAYF` with
the tap counter of the cell and a transport delay of 25 ps a tap. From a
clean checkout of `14f9cb9`, `make netlist-smoke` passed 10 of 10 checks,
the per-lane misses 30 / 28 / 31 / 29 read over UDP included.

## Run record

`make netlist-smoke` and the run with the zone-plate source were made on
commit 8f10f2e with uncommitted changes (none in `rtl/`). The scratch runs
that found the cause were made earlier, on commit ce75c16 with uncommitted
changes, whose RTL differs from 8f10f2e in three files of `rtl/host/`.

`make netlist-smoke` was repeated on commit `ee1c153` (RTL of `8a94acc`,
with the arbiter, host bridge and readout changes of run 6) and passed in
17.7 minutes of wall time, 10 passed and 0 failed, with the same per-lane
misses (30, 28, 31, 29).

### Cause and fix

After the CKE fix the netlist still read only 64 words. The run was repeated
with counters at the tile-read port of the core, and the same bench was run
on the RTL for comparison. Up to the first tile reads both agree: the job
starts at 1,971.27 us, each lane misses once and `tile_fetch` issues four
commands between 1,972.25 and 1,972.43 us. On the netlist the tile bridge
then delivered 256 beats, every one of them zero, and `rd_last` never
reached `tile_fetch`, although the controller sent it at the end of each
command. `tile_fetch` frees a read slot only on `rd_last`, so it kept its
four slots and accepted no further miss. Four commands of 16 bursts are the
64 READ commands of the earlier record.

The beats come out of the read FIFO of the tile bridge, a 512x65 memory in
two DP16KD. The DP16KD of the yosys library is a black box, so all 140 block
RAMs of the netlist read zero in Verilator, and the `rd_last` bit stored
beside each beat was lost. The same cause kept the host port from answering
any request. The RTL is not at fault and was not changed.

The fix is the DP16KD model in `tb/netlist/ecp5_sim_models.sv`, checked by
`make netlist-models`. With it the netlist matches the RTL at the tile-read
port in every counted event (32 commands, 2,048 beats, 118 lookups, 86 L2
hits) and passes every check.

```
video_sink: frame 9 at 2328.1 us is faces (13824 matching, 0 background, 0 other in the layout)
netlist_tb: lane 0 misses 30, model 30, flags 0000
netlist_tb: lane 3 misses 29, model 29, flags 0000
sdram_model: 0 errors, 0 fence errors, 328647 cycles, ACT 1138 RD 1376 WR 2912 PRE 1139 REF 317 MRS 1 BST 0
host: 5 frames sent, 5 received, 0 bad FCS, 0 other link errors
10 passed, 0 failed
```

| Run | Block RAM | READ commands | Tile commands | `rd_last` at `tile_fetch` | Result |
|---|---|---|---|---|---|
| earlier record, CKE fixed | black box | 64 | not counted | not counted | 5 passed, 2 failed |
| scratch netlist of the plain script | black box | 64 | 4 | 0 | 6 passed, 4 failed |
| scratch netlist of the plain script | model | 1,376 | 32 | 32 | 10 passed, 0 failed |
| this netlist, `make netlist-smoke` | model | 1,376 | 32 | 32 | 10 passed, 0 failed |
| RTL, same bench | RTL | 1,376 | 32 | 32 | 10 passed, 0 failed |

With the zone-plate source, `make netlist-smoke` fails as it must. The miss
counts do not depend on the pixel values, so that check still passes. It
failed in the black-box run above, where the device answered no request.

```
video_sink: frame 9 at 2328.1 us is bad (1 matching, 0 background, 13823 other in the layout)
FAIL output shows faces equal to the model after the first job
FAIL output shows the background before the first job
FAIL no output frame differs from the background or the model faces
7 passed, 3 failed
make: *** [mk/release.mk:187: netlist-smoke] Error 1
```

### Wall times

| Step | Wall time |
|---|---|
| `netlist-smoke` end to end | 1,177 s |
| `netlist-smoke` with the zone-plate source, netlist and build kept | 216 s |
| synthesis | 362 s |
| flip-flop check | 8 s |
| Verilator build, 3 jobs | 558 s (Verilator 293 s, C++ 222 s) |
| run to 3 ms | 242 s (10.9 us per second) |
| RTL of the same bench, build with 1 job and run | 67 s and 26 s |

The build splits the C++ into small functions (`--output-split 20000
--output-split-cfuncs 2000`) and compiles it at `-O1`. It took 9.3 minutes
on this 87,000-cell netlist, against 14.5 minutes for the 56,000-cell
netlist of the earlier record. The two builds differ in netlist and machine
load as well, so the share of each option is not known. A build with
`--trace` stopped with a Verilator internal error (`String not in reverse
hash map`), so the comparison above used counters in a copy of the
testbench, not waveforms.

### Not covered

* The run has zero delays, and DELAYG has none either. It checks the
  mapping, not timing.
* The DP16KD model returns the old word when the other port writes the same
  address in the same instant. The device leaves that case undefined. The
  SRAM wrappers either bypass it or leave it to the design to avoid, and the
  model does not flag it.
* No domain reset, cable pull or host readout runs on the netlist.
* The flip-flop check sees only what is left in the netlist. An undefined
  value that synthesis folded into a constant, or a read of a block RAM
  word never written, does not show. It runs in `make netlist-smoke`, not
  yet in `make test-synth`.
* `make coverage` was not run. Its file list (`RELEASE_TB` with
  `tb/rgmii_host_model.sv`, and `-I.` for the `include` files of `tb_top`)
  was only elaborated with `verilator --lint-only`.

## Release 1.0

The target ran again from a clean checkout of `8e57088` with the other
release targets (`tools/release_runs.sh`).

The first job on the synthesized netlist showed faces equal to the model,
and the per-lane misses read over UDP (30, 28, 31 and 29) equal the model.

```
sdram_model: 0 errors, 0 fence errors, 328647 cycles, ACT 1138 RD 1376 WR 2912 PRE 1139 REF 317 MRS 1 BST 0
netlist_tb: 9 output frames (8 background, 1 faces, 0 partial, 0 bad), 5 input frames
10 passed, 0 failed
```

## Release 1.1

The F 32 netlist holds no equi-angular logic: the tangent table has no
rows for F 32, and synthesis removes the evaluator with its multiplier
(80 `MULT18X18D` at F 32 against 84 at F 64). `make netlist-smoke-equi`
therefore synthesizes `davit_top` again at F 64 with the output raster of
`make test-top-equi`, writes `CQ` = 41722 and `CONTROL` = 0xD over UDP
before the first job, and compares with the model's equi-angular faces and
misses (verification chapter, netlist smoke test).

Both targets ran from a clean checkout of `22501d0` with the other release
targets (`tools/release_runs.sh`).

| Figure | `netlist-smoke` (F 32, cube) | `netlist-smoke-equi` (F 64, equi-angular) |
|---|---|---|
| netlist cells / LUT4 / flip-flops | 87,275 / 32,670 / 42,610 | 89,974 / 33,944 / 44,162 |
| `DP16KD` / `MULT18X18D` | 140 / 80 | 140 / 84 |
| flip-flop input check | no register input undefined | no register input undefined |
| faces of the first job | equal to the model | equal to the model |
| per-lane misses over UDP | 30 / 28 / 31 / 29, equal to the model | 32 / 32 / 32 / 32, equal to the model |
| output frames | 8 background, 1 faces, 0 bad | 4 background, 1 faces, 0 bad |
| checks | 10 passed, 0 failed | 13 passed, 0 failed |
| simulation | 3 ms in 207 s | 4 ms in 294 s |

```
netlist_tb: CQ 41722 and CONTROL 0xD (SPACING set) over UDP
PASS CONTROL reads 0xD, SPACING set
PASS output shows faces equal to the model after the first job (equi-angular spacing)
PASS per-lane misses read over UDP equal the model
netlist_tb: 5 output frames (4 background, 1 faces, 0 partial, 0 bad), 8 input frames
13 passed, 0 failed
```

The same F 64 netlist, given the model's cube faces and misses as the
expected ones, failed as it should (run at `b8a0e20`, whose netlist test
files are those of `22501d0`):

```
FAIL output shows faces equal to the model after the first job (equi-angular spacing)
FAIL output shows the background before the first job
FAIL per-lane misses read over UDP equal the model
FAIL no output frame differs from the background or the model faces
9 passed, 4 failed
```

The limits of the F 32 run above hold for the F 64 run too: zero delays,
the first job only, no reset, cable pull or readout.

## Two jobs and a video-in reset

`tb/netlist/netlist_tb.sv` now goes on after the first job: it polls
`JOB_COUNT` over UDP until a second job ends and reads the miss counters
again, writes `SOFT_RESET` bit 0 (video in), waits for two more jobs,
reads the miss counters, `JOB_ABORTS` and `FRAMES_INCOMPLETE`, and then
makes the final checks. Both targets ran on the working tree after `0e23ffd`
(RTL with the clock monitors' `reset_sync`), committed unchanged with this
section; each synthesized and built its netlist again.

| Figure | `netlist-smoke` (F 32, cube) | `netlist-smoke-equi` (F 64, equi-angular) |
|---|---|---|
| `JOB_COUNT` at the first face frame, after the second job, after the reset | 1, 2, 4 | 2, 3, 5 |
| per-lane misses over UDP, each of three reads | 30 / 28 / 31 / 29, equal to the model | 32 / 32 / 32 / 32, equal to the model |
| `JOB_ABORTS`; `FRAMES_INCOMPLETE` before and after the reset | 0; 0 and 1 | 0; 0 and 1 |
| output frames | 25 (8 background, 17 faces, 0 bad) | 11 (4 background, 7 faces, 0 bad) |
| checks | 17 passed, 0 failed | 20 passed, 0 failed |
| simulation | 7 ms in 396 s | 9 ms in 512 s |

```
netlist_tb: second job
PASS a second job ends (JOB_COUNT 1 to 2) and no output frame is bad
PASS per-lane misses read over UDP equal the model
netlist_tb: video-in reset alone
PASS SOFT_RESET bit 0 (video in) written over UDP and answered
PASS jobs end after the video-in reset (JOB_COUNT 2 to 4)
PASS per-lane misses read over UDP equal the model
netlist_tb: JOB_ABORTS 0, FRAMES_INCOMPLETE 0 before the reset and 1 after it
PASS no job aborted, and at most one input frame incomplete across the video-in reset
PASS the output keeps showing the model faces across the video-in reset
17 passed, 0 failed
```

The same F 32 build was then run with a model summary in which lane 1
expects 29 misses instead of 28 (`sed` on `build/tb/short_job/summary.txt`),
and each of the three miss reads failed while every other check passed:

```
netlist_tb: lane 1 misses 28, model 29, flags 0000
FAIL per-lane misses read over UDP equal the model
...
14 passed, 3 failed
```

The job-count, abort and incomplete-frame checks
were not seen to fail on a bad input. The run still has zero delays and no
cable pull or readout, and resets only the video-in domain.
