# Out-of-context timing of sdram_subsystem

The whole SDRAM subsystem (controller, arbiter, the five bridges and their
FIFOs) is placed and routed out of context with `clk_sdram` at 165 MHz, a
third of margin over 125 MHz. The client clocks get their own targets (50,
74.25, 74.25 and 125 MHz). The wrapper `sdram_subsystem_ooc`
(`flow/ooc/sdram_subsystem_ooc.sv`) brings every port of `sdram_subsystem`
out and replaces `sdram_phy_ecp5` with a stand-in that keeps the I/O
registers in the fabric, because the I/O cells cannot be placed out of
context. The clock targets are set by `flow/ooc/sdram_subsystem_clocks.py`.

You can repeat the run with these commands from the repository root:

```
mkdir -p build/timing/ooc
yosys -p "read_slang -D SYNTHESIS --top sdram_subsystem_ooc rtl/cells/*.sv \
  rtl/cdc/*.sv rtl/mem/mem_bridge.sv rtl/mem/sdram_arbiter.sv \
  rtl/mem/sdram_ctrl.sv rtl/mem/sdram_subsystem.sv flow/ooc/sdram_subsystem_ooc.sv; \
  synth_ecp5 -nowidelut -top sdram_subsystem_ooc -json build/timing/ooc/sdram_subsystem_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --pre-pack flow/ooc/sdram_subsystem_clocks.py --seed 1 \
  --json build/timing/ooc/sdram_subsystem_ooc.json --report build/timing/ooc/report.json
```

`flow/ooc.sh` builds the same netlist, but it sets one target for every
clock, so the client clocks fail at 165 MHz and the script stops with an
error even when `clk_sdram` passes.

## First run

The sources of commit `dad5ba6` reached 95 to 99 MHz. The worst path ran
from the face bridge's command word through the data-present compare into
the bridge's command offer, then through the arbiter's grant into the host
bridge's command FIFO pop and its empty flag.

```
ERROR: Max frequency for clock 'clk_sdram': 95.27 MHz (FAIL at 165.02 MHz)
```

This is the path that limits the full design, with the routing of the
full design taken out. Removing it in turn exposed the write-data pop
(controller, port decode, FIFO pointer step and empty compare) at 127.84 MHz,
and then the block RAM output of the face bridge through the 5:1 write-data
mux into `phy_dq_out` (4.26 ns clock to output) at 160.54 MHz.

## Fixes

These are the changes, in the order in which the reports asked for them.

1. Each bridge registers its command offer. The offer is decided a cycle
   ahead from the next isolation state, the FIFO head and the data-present
   compare, and it is dropped in the cycle after a grant.
2. The arbiter keeps its chosen port one-hot as well, so each grant is an
   AND of two flops.
3. Each bridge registers its FIFO clear flags from the next isolation state.
   They equal the old state decode in every cycle.
4. `async_fifo` registers the far pointer and its binary value once more
   after the synchronizer, keeps the stepped pointers (binary and Gray) in
   flops, and lets a late push or fetch only select between two compares
   made from flops.
5. `sdram_subsystem` steers the read beats and write completions to the
   bridges through one register stage.
6. The controller pops write data one cycle earlier and registers the pop
   strobe. Each write bridge registers the popped word, and the controller
   takes it one cycle later, so the timing at the SDRAM pins is unchanged.

Why the registered offer can never grant a write whose data is missing is
explained in the record of the second full place and route. `mem_bridge`
also checks it in simulation with `$error`.

## Results

| Sources | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| commit `dad5ba6` | 95.27 | 97.05 | 98.65 |
| fixes 1 to 3 and 5 | 127.84 | | |
| fixes 1 to 5, with the pop strobe registered | 160.54 | | |
| fixes 1 to 6 | 165.56 | 168.49 | 162.07 |

The client clocks pass on every seed of the last row (`clk_core` 140 to
154 MHz, `clk_vout` 135 to 144 MHz, `clk_tx` 150 to 154 MHz).

Seed 3 misses 165 MHz by 1.8%. Its worst path runs from a bridge's
registered offer through the arbiter's choice into `pending_select`, with
1.66 ns of logic in 6.17 ns. This is the choice logic of the arbiter itself,
which missed 165 MHz on one seed before these changes as well.

The netlist grew from 1,421 to 1,987 LUT4 and from 1,505 to 2,129
flip-flops. The CCU2C count (212), the 9 DP16KD and the 50 TRELLIS_DPR16X4
did not change. Most of the growth comes from the FIFO pointer registers and
compares of fix 4.

## Not checked

Hold timing and the I/O cell timing to the SDRAM pins are not analysed by
this run, and the stand-in PHY moves the I/O registers into the fabric.
