# Pin settings in the bitstream

The board chapter needed the drive, slew and pull of every pin as the
bitstream holds them, and what happens to the balls that no port uses. The
LPF was checked against the bank plan, but nothing had read a bitstream
back. `make test-docs-bitstream` now places `tests/cases/pins/pin_ring.sv`,
a design with the port list of `davit_top` and every port on its I/O cell,
with `constraints/davit_top.lpf`, packs it, unpacks it again and compares
each ball with the LPF (`tools/pinplan.py bitstream`). Synthesis, place and
route, packing and unpacking take about 20 s.

## Outputs had a pull-down

nextpnr 0.11.1 writes `PULLMODE` only when the LPF gives one. The first
run compared nextpnr's textual configuration only and passed. A pack and
unpack of that configuration showed that `ecppack` packs the database
default of each enum that the configuration leaves out, and the default of
`PULLMODE` is `DOWN`. Its pattern (`!F7B0 !F8B0` in `PIOT0`) clears a bit
that every output type sets, so a one-tile configuration with only
`BASE_TYPE OUTPUT_LVCMOS25` unpacks exactly as one with `PULLMODE DOWN`
added. The LPF of `9525034` gave no pull on 53 outputs, and the check with
the packed bits reads:

```
FAIL vout_clk: PULLMODE is DOWN in the packed bitstream, the LPF asks for None
FAIL vout_data[0]: PULLMODE is DOWN in the packed bitstream, the LPF asks for None
75 passed, 53 failed
```

Every output now carries `PULLMODE=NONE`, and `pinplan.py check` fails on
any pin without a pull, any output without a slew and any 3.3 V output
without a drive.

| Outputs (53) | LPF of `9525034` | LPF now |
|---|---|---|
| `PULLMODE` in nextpnr's configuration | none | `NONE` |
| pull in the packed bits | `DOWN` | `NONE` |

The bitstreams of `runs/pnr/run8` and earlier used the old LPF.

## What the run shows

```
written on 45 pins: BASE_TYPE=OUTPUT_LVCMOS33 DRIVE=8 PULLMODE=NONE SLEWRATE=FAST
written on 6 pins: BASE_TYPE=OUTPUT_LVCMOS25 PULLMODE=NONE SLEWRATE=FAST
written on 20 pins: BASE_TYPE=INPUT_LVCMOS33 HYSTERESIS=ON PULLMODE=DOWN
144 unused balls: no PIO setting written, no I/O type and PULLMODE DOWN in the packed bits
ok   bank 7: VCCIO not written (inputs only)
ok   PLL main_pll at EHXPLL_UR
ok   PLL vin_pll at EHXPLL_UL
128 passed, 0 failed
```

nextpnr refuses `TERMINATION` on a 3.3 V pin (`TERMINATION is not
supported with Vcc = 3V3`), warns on `DRIVE` at 2.5 V (`Trellis
limitation: DRIVE can only be set on 3V3 IO pins`) and writes nothing, and
passes `DRIVE=7` to a configuration that `ecppack` then rejects. The target
repeats the 2.5 V case on every run and expects the check to fail:

```
ok   seed drive_2v5 caught: FAIL rgmii_txd[0]: DRIVE is None in the configuration, the LPF asks for 8
```

## Board tables

`tools/pinplan.py board` prints the pin, bank and clock-input tables of the
board chapter, and `pinplan.py check` (`make test-docs-pins`) fails when
the chapter differs. With `sdram_clk` moved from D23 to D22 in the chapter
the check failed, and `make test-docs-seeded` repeats this with
`vout_osc` on every run:

```
FAIL board pins: doc/board.rst:119 differs from the script: '``sdram_clk``     D22  2    out   LVCMOS33 8 mA    FAST NONE -', the script prints '``sdram_clk``     D23  2    out   LVCMOS33 8 mA    FAST NONE -'
127 passed, 1 failed
```

## Not determined

The bank of video inputs (bank 7) gets no `VCCIO` in the bitstream,
because nextpnr sets it only for banks with an output. What that does to
the input thresholds, whether the pull-down of an unused ball is active
without an I/O type, and what any ball does before and during
configuration are not in the Trellis database and were not found out. The
drive of the 2.5 V outputs is the one that the `LVCMOS25` output type of
the database carries, which the database does not name. The design's own
bitstream was not unpacked, because `make pnr` was not run again.
