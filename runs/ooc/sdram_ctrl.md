# Out-of-context timing of sdram_ctrl and sdram_arbiter

The SDRAM controller and the five-port arbiter run on `clk_sdram` at 125 MHz.
They were placed and routed together out of context at 165 MHz, which leaves
about a third of margin for the routes and the bridges that the full design
adds around them. The wrapper `sdram_ctrl_ooc` (`flow/ooc/sdram_ctrl_ooc.sv`)
instantiates `sdram_arbiter` and `sdram_ctrl` with default parameters and
brings every other signal out to a port. The bridges, the PHY and the I/O
cells are not part of this run.

You can repeat it with these commands from the repository root:

```
yosys -p "read_slang -D SYNTHESIS --top sdram_ctrl_ooc rtl/mem/sdram_ctrl.sv \
  rtl/mem/sdram_arbiter.sv flow/ooc/sdram_ctrl_ooc.sv; \
  synth_ecp5 -nowidelut -top sdram_ctrl_ooc -json build/mem/ooc/sdram_ctrl_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --freq 165 --seed 1 --json build/mem/ooc/sdram_ctrl_ooc.json
```

`flow/ooc.sh` was not used, because it takes one unit and fixes the target
at 50 MHz.

## First run

The first run missed the target.

```
ERROR: Max frequency for clock 'clk': 148.83 MHz (FAIL at 165.00 MHz)
Info: 1.84 ns logic, 4.88 ns routing
```

The worst path started at the controller's state and timers, went through
`cmd_ready` into the arbiter's choice, then through the round-robin and
priority logic into `req_grant[4]`, and ended in the token-bucket
subtraction. The arbiter chose a new command in the same cycle as the
controller took the old one, so the controller's ready decode, the
watermark compares, the choice and the bucket arithmetic formed one path.

## Fixes

The arbiter now chooses only into an empty command register, so
`cmd_ready` left the path. The two watermark compares are registered, and
the host bucket is charged one cycle after the grant. That gave 160.18 MHz.
The remaining path ran from the round-robin state through the choice into the
5:1 multiplexer of the command fields.

The choice was then split from the grant. The arbiter registers the chosen
port in one cycle and grants it in the next, when the fields are taken from
a registered port index. A port whose request has dropped in between (a
bridge that closed) is skipped. The controller spends at least 11 cycles on
a grant and the choice starts when it enters its closing state, so the two
cycles are normally hidden. In the smoke test the controller was idle and
ready, with a request of ports 0 to 3 waiting and no command offered, in 25
of 97,544 cycles after initialization.

## Results

| Run | Seed | Fmax (MHz) | Result at 165 MHz |
|---|---|---|---|
| first | 1 | 148.83 | fail |
| registered watermarks, delayed charge | 1 | 160.18 | fail |
| choice and grant in separate cycles | 1 | 175.75 | pass |
| choice and grant in separate cycles | 2 | 177.34 | pass |
| choice and grant in separate cycles | 3 | 184.67 | pass |

The final netlist uses 339 LUT4, 43 CCU2C and 285 flip-flops (455
TRELLIS_COMB and 285 TRELLIS_FF after packing). The worst path of seed 1 now
runs from the token count through the bucket compare (a carry chain) into the
chosen port register, 5.69 ns with 2.72 ns of logic.

## Rerun after the refresh, warm start and watermark changes

The controller now waits 14 cycles after AUTO REFRESH instead of 9, has a
`warm_start` input and one more state (`INIT_START`) that picks the pause
after reset, and the arbiter promotes at 384 and 128 words instead of 512
and 256. The wrapper brings `warm_start` out to a port. The run was repeated
with the commands above, writing to `build/memfix/ooc/`, and the unchanged
sources of the previous commit were run again beside it with the same tools.

```
seed 1: Info: Max frequency for clock 'clk': 173.49 MHz (PASS at 165.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 175.99 MHz (PASS at 165.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 164.55 MHz (FAIL at 165.00 MHz)
```

| Seed | Fmax before (MHz) | Fmax after (MHz) | Result at 165 MHz after |
|---|---|---|---|
| 1 | 175.75 | 173.49 | pass |
| 2 | 177.34 | 175.99 | pass |
| 3 | 184.67 | 164.55 | fail |

The netlist grew from 339 to 348 LUT4, 43 to 47 CCU2C and 285 to 286
flip-flops. The extra carry cells come from the 384-word compare, which is
registered and is not on the worst path. The worst path of seed 3 (6.08 ns,
1.84 ns of logic) runs from a register that feeds a carry chain through the
arbiter's choice into the chosen-port register, the same structure as the
worst path after the last fix. Its logic did not change, so the miss is
placement spread, but it stands as a failed seed.

A likely fix is to register the host's bucket compare, which is safe because
no choice can follow a host grant for at least ten cycles. It was not made,
because the seeded-bug script of the unit tests edits the line that holds
that compare.

## Not checked

The run gives setup timing of the two modules alone. Hold timing, the paths
into the bridges (the grant drives each bridge's FIFO pop), the PHY and the
I/O cell timing to the SDRAM pins were not analysed here. The smoke test in
`build/mem/smoke/` was rerun after each change and passed (88486 passed, 0
failed), and it is not part of this record's figures.

## Rerun after the registered offers and the early write pop

The arbiter now also keeps its choice one-hot and grants with
`pending_select & req_valid`. The controller registers `wr_pop`, pops write
data one cycle earlier and takes each word a cycle after its pop, because the
bridges now register the popped word (see "Out-of-context timing of
sdram_subsystem"). The run
was repeated with the commands above, writing to `build/timing/ctrl_ooc/`.

| Seed | Fmax before (MHz) | Fmax after (MHz) | Result at 165 MHz after |
|---|---|---|---|
| 1 | 173.49 | 156.64 | fail |
| 2 | 175.99 | 176.83 | pass |
| 3 | 164.55 | 162.39 | fail |

The netlist has 348 LUT4, 47 CCU2C and 293 flip-flops (286 before). The
worst path of seed 1 (6.38 ns, 1.66 ns of logic) runs from the controller's
timer and state through its command decode into `phy_addr`. Only 1.66 ns of
it is logic, so the loss is placement spread, and the path keeps 25% of
margin at 125 MHz. In the whole subsystem out of context and in the full
design, the controller's timer path is the worst `clk_sdram` path, at 6.2 to
6.4 ns.
