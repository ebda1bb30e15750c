# Second full place and route

The netlist was synthesized with `make synth BUILD=build/timing` (5 minutes)
from the working tree on top of commit `dad5ba6`. That tree holds the
memory-side changes described below and also the uncommitted changes of other
units in `rtl/top/` and `rtl/video/` at the time. Seeds 1 and 2 were placed
and routed side by side with `make pnr BUILD=build/timing PNR_SEEDS="1 2"`
(`--placer static`, no allow-fail or allow-unconstrained option, no lane
floorplan), which took 25 minutes.

## Result

`clk_sdram` now reaches 157 to 161 MHz against 125 MHz, and every clock meets
its constraint on both seeds.

| Clock | Constraint (MHz) | Run 1, seeds 1 to 4 (MHz) | Run 2, seed 1 (MHz) | Run 2, seed 2 (MHz) |
|---|---|---|---|---|
| `clk_core` | 50.00 | 66.75 to 70.16 | 73.44 | 73.31 |
| `clk_sdram` | 125.00 | **79.94 to 89.17** | 160.82 | 157.33 |
| `clk_tx` | 125.00 | 195.16 to 240.10 | 267.95 | 291.55 |
| `clk_vin` (PLL) | 74.25 | 102.28 to 113.52 | 100.55 | 104.93 |
| `vout_osc` | 74.25 | 79.31 to 89.31 | 84.24 | 87.46 |
| `clk_ref_25` | 25.00 | 139.33 to 170.62 | 131.82 | 126.21 |
| `rgmii_rxc` | 125.00 | 711.24 to 765.70 | 649.35 | 736.38 |

```
Info: Max frequency for clock                '$glbnet$clk_sdram': 160.82 MHz (PASS at 125.00 MHz)
Info: 2.02 ns logic, 4.20 ns routing
pnr: seeds meeting every clock: ['1', '2']; sign-off met
```

| Resource | Run 1 | Run 2 | Available |
|---|---|---|---|
| logic cells (`TRELLIS_COMB`) | 38,880 | 39,697 | 83,640 |
| flip-flops | 29,089 | 29,824 | 83,640 |
| `DP16KD` | 121 | 121 | 208 |
| `MULT18X18D` | 89 | 88 | 156 |

Both columns of the resource table include changes in other units, so
they do not measure the memory side alone. Out of context, the SDRAM
subsystem grew by 566 LUT4 and 624 flip-flops (see the record "Out-of-context
timing of sdram_subsystem").

The largest delay of any path between two clocks is 1.64 ns on seed 1
(`clk_ref_25` to `clk_sdram`).

![placement of seed 1](placement-seed1.png)

## Cause

Each bridge offered its head command to the arbiter through logic. For a
write, the offer needed the data-present compare, which subtracts the claimed
words and the head's count from a level that is itself decoded from the
FIFO pointers. The arbiter turned the offers into its grant without a
register, and each grant went straight into its bridge's command FIFO pop,
read pointer step and empty flag. So one clock cycle held the
level arithmetic of one bridge, the arbiter and the FIFO pointer logic of
another bridge. In the full design the bridges' SDRAM halves sit apart, and
7 to 8 ns of routing was added. The second failing path of run 1 had the same
shape inside the FIFO. The clear flag decoded from a bridge's isolation state
selected the far pointer, and the Gray decode of that pointer and a
subtraction followed in the same cycle.

An out-of-context run of the whole subsystem at 165 MHz showed the same
first path (95 to 99 MHz). Once it was removed, the run showed two more. One
ran from the controller's write pop through the port decode into a
FIFO's pointer step and empty compare (128 MHz). The other ran from a block
RAM output (4.26 ns clock to output) through the 5:1 write-data mux into
`phy_dq_out` (161 MHz).

## Fix

The changes are in `rtl/mem/` and `rtl/cdc/async_fifo.sv`.

- Each bridge registers its command offer. It is decided a cycle ahead from
  the next isolation state, the FIFO head and the data-present compare, and
  is dropped in the cycle after a grant.
- The arbiter also keeps its choice one-hot, so each grant is the AND of two
  flops.
- The bridges register their FIFO clear flags from the next isolation state.
  The flags equal the old decode in every cycle.
- `async_fifo` registers the synchronized far pointer once more, with its
  binary value, and keeps the stepped pointers in flops. A late push or fetch
  then only selects between two compares made from flops. The far side is
  seen one cycle later than before, which only makes the FIFO look fuller to
  its writer and emptier to its reader.
- `sdram_subsystem` registers the read beats and write completions on their
  way to the bridges.
- The controller registers its pop strobe and pops write data one cycle
  earlier. Each write bridge registers the popped word, and the controller
  takes it a cycle later. Commands and data reach the SDRAM pins in the same
  cycles as before.

No constraint was added and no path was declared false or multicycle.

The registered offer never lets a write be granted before its data is
present. Suppose a bridge offers in cycle t. In cycle t-1 the side was open,
the head command H was present, no grant took place, and if H was a write,
the buffer held at least as many words as the claims of earlier grants plus
H's own. The command FIFO's output register changes only on a fetch, which
needs an empty output register or a grant, and neither happened in t-1. The
open state excludes a clear, so H is still the head in t. The unclaimed
words (`b_words - b_claimed`) grow when data arrives and shrink only on a
write grant, because each pop lowers both terms by one. So the compare for H
still holds in t, when the grant can take place. `mem_bridge` also checks
this in simulation. It raises `$error` when a write is granted while
`b_data_present` is low.

A new command is offered one cycle later than before. The arbiter already
chooses at most once per grant, and the controller spends at least 11 cycles
on each grant, so the bus rate does not change.

## Tests

| Test | Before | After |
|---|---|---|
| `make test-mem-units BUILD=build/timing` | 6 passed, 1 failed | 6 passed, 1 failed |
| `make test-top BUILD=build/timing` | 39 passed, 1 failed (listed miss) | 39 passed, 1 failed (listed miss) |

In both columns the failing unit test is `vout_raster` (22 passed, 3 failed).
It uses none of the changed files, and its source was being changed in the
tree at the time. The top-level miss is the known `FRAMES_INCOMPLETE` count
after a cable pull.

The seeded bugs of the memory-side unit tests
(`BUILD=build/timing tests/unit/mem/seeded_bugs.sh`) are all still caught
(4 passed, 0 failed). One of them sets `T_RCD` to 2 and so runs the
controller's other pop start.

The data-present check was seen to fail once. With the data-present term
removed from the offer, `sdram_subsystem_test` stopped at

```
%Error: mem_bridge.sv:305: Assertion failed in sdram_subsystem_test.dut.video_in_bridge.write_path: ... write granted with 431 of 512 words present
```

and gave no pass count. With the term restored it passes (20 passed, 0
failed).

## Not checked

- Hold timing. nextpnr reports no hold analysis for the ECP5.
- The block of the offer in the cycle after a grant is not exercised by any
  test. With it removed, `sdram_subsystem_test` still passes (20 passed, 0
  failed), because the arbiter never grants one port in two cycles in a row.
  It rests on the argument above.
- Only seeds 1 and 2 were run. They did not use the lane floorplan
  (`--pre-place flow/floorplan.py`), which `flow/pnr.sh` gained while this
  run was in progress. After both seeds had finished, the shell read the rest
  of the edited script. Its new lane-site listing found 111 (seed 1) and 124
  (seed 2) of 160 lane sites outside their slices, as expected without the
  floorplan, and `make pnr` ended with an error. The clock figures above come
  from the summary that ran before it.
- The same netlist was then placed with the lane floorplan of that time
  (a copy of `flow/floorplan.py`, seeds 1 and 2). Both seeds stayed in
  `Strict legalising 42037 cells...` for more than 25 minutes and were
  stopped, so there is no clock figure with the floorplan.
- The worst `clk_sdram` path is now inside the controller, from its timer
  through the zero decode and the arbiter's `cmd_valid` into the timer load
  (6.22 ns on seed 1, 2.02 ns of logic). The worst `vout_osc` path (84 MHz on
  seed 1) runs from `vout_raster` through the video-out bridge's read-room
  compare into its reservation count. Both pass but were not improved.
- The full-size simulation (`make fullsim`), the planted-fault check
  (`make test-faults`) and a run of the netlist in simulation were not run.
