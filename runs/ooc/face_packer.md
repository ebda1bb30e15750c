# Out-of-context timing of face_packer

The face packer runs on `clk_core` at 50 MHz. It was placed and routed out of
context with the default parameters (F = 480, P = 8), which give two block-row
buffers of 16 `cell_sram_1r1w` instances of 512 x 32 bits. The lane, display
and memory-port signals are left as unplaced ports, so only register-to-register
and RAM paths inside the packer are timed.

You can repeat the run from the repository root:

```
BUILD=build/core flow/ooc.sh face_packer rtl/cells/cell_sram_1r1w.sv
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --freq 50 --seed 2 --json build/core/ooc/face_packer/face_packer.json
```

The second command was repeated with seeds 3 and 4.

## First version

The first version wrote the row buffers through a 4-to-1 multiplexer per bank,
because any lane could write any bank of a block row. It met timing easily but
was too large for the 1,800 LUTs that the packer has in the requirement's
estimate:

```
     2422   LUT4
       89   CCU2C
     1010   TRELLIS_FF
Info: Max frequency for clock 'clk': 109.85 MHz (PASS at 67.00 MHz)
```

That run used a plain SRAM model in place of the wrapper and a 67 MHz
target. The multiplexers (eight banks, 41 bits each, four sources) took about
1,000 LUTs.

## Fix

Blocks are dealt to lanes by block number, so within one block row every lane
owns one column class (block column mod 4). Each lane now writes its own bank
directly, and a table of four 2-bit entries per row buffer, written as the
words arrive, tells the drain which lane holds each column class. The write
multiplexers and the lane arbitration are gone.

The wrapper's collision bypass is turned off (`OLD_DATA_ON_COLLISION = 0`),
because a row buffer is never written while it drains. A plain SRAM model
without `no_rw_check` makes yosys add the bypass to all 16 RAMs, which costs
about 490 LUTs and 450 flops. The figures below with the plain model include
that logic.

## Results

| Version | RAM model | Target | LUT4 | CCU2C | FF | Fmax (MHz) |
|---|---|---|---|---|---|---|
| first, write multiplexers | plain model | 67 MHz | 2,422 | 89 | 1,010 | 109.85 |
| lane-owned banks | plain model | synthesis only | 1,439 | 105 | 886 | not placed |
| lane-owned banks | `cell_sram_1r1w` | 50 MHz, seed 1 | 951 | 117 | 434 | 122.65 |
| lane-owned banks | `cell_sram_1r1w` | 50 MHz, seed 2 | | | | 123.92 |
| lane-owned banks | `cell_sram_1r1w` | 50 MHz, seed 3 | | | | 120.47 |
| lane-owned banks | `cell_sram_1r1w` | 50 MHz, seed 4 | | | | 121.05 |

The second row was measured before the per-lane logic was moved into generate
loops for Icarus, which accounts for the small change in carry cells.

The final version uses 1,363 logic cells and 16 DP16KD. The worst of the four
seeds, 120.47 MHz, is more than twice the 50 MHz clock, so the third of margin
that the full design needs for its longer routes is met.

```
ooc: face_packer clock clk fmax 122.7 MHz (target 50.0 MHz)
ooc: face_packer LUT 1185 (LUT4 951, CCU2C 117), FF 434, COMB 1363, DSP 0, EBR 16
```

The critical path runs from a RAM output (4.26 ns clock-to-output) through the
8-to-1 read multiplexer into the beat FIFO, 4.80 ns of logic and 3.35 ns of
routing.

## ABC failure in the core

While the packer was being reworked for Icarus, a synthesis of the whole
`core_top` stopped inside ABC with an internal assertion, and yosys went on
without reporting an error:

```
yosys-abc: abc_global.h:312: int abc::Abc_LitIsCompl(int): Assertion `Lit >= 0' failed.
Warning: ABC: execution of command ... failed: return code 134.
```

It happened on every run of that netlist. Three single reversions of
logically equal rewrites (in `face_packer`, `regfile` and `core_top`) each
made it go away, so it depends on the shape of the whole netlist rather than
on one construct. The packer keeps its lane decode in one `always_comb`
block, which synthesizes without the failure and is accepted by Icarus. Any
later change to the core can bring the failure back, so you must check the
synthesis log for `return code 134` and not only the yosys exit status.

## Not checked

Hold time is not reported separately by this out-of-context run. Paths from
and to the ports (lane outputs, snapshot, memory port) are not timed, and the
packer has not yet been placed next to the lanes and the bridge in the full
design.
