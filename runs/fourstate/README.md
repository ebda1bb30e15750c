# Four-state run after reset

The four-state run simulates `davit_top` at short-frame size under Icarus
Verilog from power-on. It checks that no output pin is X or Z once every
domain reset has been released. The testbench is `tb/fourstate/fourstate_tb.sv`.
It uses the video source, SDRAM model and RGMII stub of the top-level testbench
and the same short-frame raster.

## Command

```
make fourstate
```

The testbench holds the button for 2 us and waits until `rst_ref`, `rst_vin`,
`rst_vout`, `rst_sdram`, `rst_core`, `rst_rx` and `rst_tx` are all low. From
then on it samples every output at each change and at every edge of the 25 MHz
reference. It runs 20 us past the release and then on to the end of SDRAM
initialization plus 5 us, so the first precharge, refresh and mode commands are
seen as well.

| Pins | Rule after release |
|---|---|
| `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm` | 0 or 1 |
| `sdram_ba`, `sdram_a` | 0 or 1 |
| `vout_clk`, `vout_de`, `vout_hsync`, `vout_vsync`, `vout_data` | 0 or 1 |
| `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd`, `phy_mdc`, `phy_rst_n` | 0 or 1 |
| `sdram_dq` | may float (Z), never X |
| `phy_mdio` | 0 or 1 against the pull-up of the PHY stub |

No data bus is exempt. The address, bank and video data buses are checked as
strictly as the control pins, because they turned out to be known anyway.
Unknowns between power-on and the release are counted and printed, but they do
not fail the run.

## Result on the RTL before the rewrites

On commit `1f3c1bc` the target failed, because Icarus 13 did not compile
the design.

```
fourstate: iverilog -g2012 of davit_top from rtl/
  rtl/top/reset_control.sv:41: sorry: unpacked array parameters are not supported yet.
  rtl/video/vout_raster.sv:317: syntax error
  rtl/video/vout_raster.sv:317: error: Malformed statement
fourstate: Icarus rejects the design, 3 messages in build/release/fourstate/build.log
0 passed, 1 failed
```

Icarus stops after these parse errors, so the rest were found on a scratch
copy of `rtl/` under `build/release/probe/`, fixing one group at a time. The
table lists every construct that Icarus rejects. The messages were counted
over all instances (for example five variables in eight `cordic_vector`
instances give 40 errors).

| File and line | Construct | Icarus message | Proposed rewrite |
|---|---|---|---|
| `rtl/top/reset_control.sv:41`, used at 139, 140, 141 and 208 | `localparam int SIDE_A [5] = '{VOUT, VIN, CORE, CORE, TX};` | sorry: unpacked array parameters are not supported yet | a function `side_a(port)` with a `case` (0 gives `VOUT`, 1 `VIN`, 2 and 3 `CORE`, others `TX`), called as `side_a(p)` |
| `rtl/video/vout_raster.sv:317` | `ready_tag <= '{default: '0};` in an `always_ff` | syntax error, malformed statement | `ready_tag[0] <= '0;` and `ready_tag[1] <= '0;` |
| `rtl/core/cordic_vector.sv:54` to `58` | `assign x_q[0] = x_in;` (and `mag_q`, `neg_q`, `dir_q`, `half_q`) on arrays whose other elements are written by `always_ff` | Variable 'x_q' cannot be driven by a continuous assignment (40 errors) | the same five assignments in one `always_comb` block |
| `rtl/core/texel_cache.sv:459` | `queue_offset[queue_alloc] <= '{head_offset[0], ..., head_offset[3]};` | sorry: Assignment to an array slice is not yet supported (4 errors) | `for (int word = 0; word < 4; word++) queue_offset[queue_alloc][word] <= head_offset[word];` |
| `rtl/core/tile_fetch.sv:385` and `393` | `bus_owner <= rd_last ? BUS_FREE : BUS_STREAM;` on an enum | This assignment requires an explicit cast (2 errors) | `bus_owner <= bus_owner_t'(rd_last ? BUS_FREE : BUS_STREAM);` |
| `rtl/top/clock_gen.sv:117` to `135` | `#4ns` delays in a file without `` `timescale `` | always process does not have any delay (4 errors) when the file is compiled first | none needed, the testbench is placed first on the command line and its `` `timescale 1ns/1ps `` carries over |

The rewrites are in `icarus_rewrite.diff` next to this file. With them, the
scratch copy also passes `verilator --lint-only -Wall` and `read_slang` in
yosys. Two more kinds of message remain and are harmless: "constant selects
in always_* processes are not fully supported" (a wider sensitivity list) and
"Case unique/unique0 qualities are ignored". The `unique case` statements in
`mem_bridge.sv` warn once at time 0, before reset reaches them.

## Result with the rewrites

The rewrites of `icarus_rewrite.diff` were then applied to `rtl/` in the
same commit as this record, and `make fourstate` on the tree passed with
`24 passed, 0 failed`. The figures below are those of the scratch copy,
which has the same rewrites.

You can run the target on a patched tree with `FOURSTATE_RTL`:

```
make fourstate FOURSTATE_RTL=build/release/probe/rtl
```

```
fourstate: resets released at 112.640 us (ref 0 vin 0 vout 0 sdram 0 core 0 rx 0 tx 0)
fourstate: 20.0 us after release, 8002 samples
PASS SDRAM initialization completes
fourstate: 95.7 us after release, 38291 samples
fourstate: 44993 samples before the last reset release, 38291 after
24 passed, 0 failed
```

No output was unknown after the release, and none was unknown in reset from
100 ns after power-on either. Note that this does not hold for the
synthesized netlist, where `sdram_cke` is X after the release (see the
netlist smoke test record). The RTL register that drives it is assigned
only in its reset branch, which RTL simulation holds and synthesis does not. The run takes 75 s of wall time for 208 us of
simulated time. It needs the RTL rewrites above before `make fourstate` can
pass on `rtl/`.

## Result with the host port

`make fourstate` was run again on commit `8a94acc` with the stressed-run
files of the testbench uncommitted, after the host port, trace capture and
crossing isolation were added. `video_source` keeps its frame log only
outside Icarus, because Icarus 13 has no unpacked structs. The run took 49 s:

```
PASS rgmii_txc known after reset
PASS rgmii_tx_ctl known after reset
PASS rgmii_txd known after reset
PASS phy_mdc known after reset
PASS phy_rst_n known after reset
PASS phy_mdio known after reset
24 passed, 0 failed
```

## With the receive delay

Icarus rejected the first simulation model of the receive delay line, which
declared automatic variables in a static block. The model now uses a
delayed nonblocking assignment under Icarus. From a clean checkout of
commit `b23c8fe`, `make fourstate` passed 24 of 24 checks.

## Seeded failure

`FOURSTATE_DEFINES=-DFOURSTATE_SEED_X` forces `vout_de` to X 1 us after the
release. The run on the patched tree failed as it should:

```
fourstate: vout_de is unknown at 113.640 us
FAIL vout_de known after reset (unknown in 37819 samples from 113.640 us)
23 passed, 1 failed
```

A first attempt forced `rst_vout` to X instead, and that run passed. An
`if (rst)` on an X reset takes the `else` branch in Icarus, so the video-out
logic ran normally. The check is blind to X that arrives on a reset or
enable in the same way.

## Not covered

* The run uses the simulation branch of `clock_gen`, `io_*` and
  `sdram_phy_ecp5`, not the ECP5 primitives. The I/O registers of the
  synthesis branch are covered only by the netlist smoke test, which runs
  in two-state Verilator.
* Only the power-on reset is run. A soft reset of one domain is not repeated
  under four-state simulation.
* The PHY side is the idle stub of `tb/rgmii_phy_stub.sv`, so the host port
  runs from reset with no frame received. No register request or readout is
  made under four-state simulation.

## Release 1.0

The target ran again from a clean checkout of `8e57088` with the other
release targets (`tools/release_runs.sh`).

Every domain left reset at 112.640 us, and 24 checks passed with no X or Z
on any output pin, among them no SDRAM command error after reset.

```
fourstate: 73119 samples before the last reset release, 62360 after
24 passed, 0 failed
```

## Release 1.1

The first release attempt, at `b8a0e20`, failed this target, because
Icarus 13 aborted while elaborating the equi-angular evaluator:

```
fourstate: iverilog -g2012 of davit_top from rtl/
  rtl/core/lane_tangent.sv:287: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
  Aborted
fourstate: Icarus rejects the design, 0 messages in build/release/fourstate/build.log
0 passed, 1 failed
```

The evaluator read fields of `tag[2]`, an element of an unpacked array of
packed structs. Commit `22501d0` makes that stage a register of its own
(`tag_done`), and casts the phase update to its enum, the next construct
that Icarus rejected ("This assignment requires an explicit cast"). The
message count now also counts an aborted elaboration, which the line above
gave as 0. `make test-icarus` runs the elaboration in CI, and with the
evaluator of `b8a0e20` in place of the new one it fails as above.

The target then ran from a clean checkout of `22501d0` with the other
release targets (`tools/release_runs.sh`). Every domain left reset at
112.640 us, and 24 checks passed with no X or Z on any output pin.

```
fourstate: 73119 samples before the last reset release, 62360 after
24 passed, 0 failed
```
