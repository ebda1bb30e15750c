# Short-frame sources

The files `short_grid.hex`, `short_zoneplate.hex`, `short_bars.hex` and
`short_framenum.hex` are 128x64 sources written by the model's generator
(`build/model/davit_gensrc short <pattern> <file>`, built by `make model-build`).
Each holds 4,096 words in raster order after a one-line title comment. The
model's tests check that `short_grid.hex` still equals the generator's output.
Full-size sources are generated into `build/model/sources/` by
`make model-sources`.

The designs in `hold/` are small planted cases for the hold, clock-crossing
and pin budget check of the routed design (`flow/hold_check.py`), run by
`make hold-cases`. Each is written by hand, and its expected outcome is
given in `runs/hold/README.md`. `pin_ring.sv` has every port of `davit_top`
on its ball with the I/O cells of the RTL, for the pin budgets.

The designs in `netlist/` are written by hand for the netlist checks.
`reset_only_flop.sv` (a flip-flop written only in its reset branch, which
must fail) and `unused_ram_bits.sv` (a block RAM with undefined data bits,
which must pass) are the cases of `make netlist-ff-cases`. `ram_modes.sv`
and its testbench `ram_modes_tb.sv` compare the block-RAM model of
`tb/netlist` with RTL memories in `make netlist-models`.

`pins/pin_ring.sv` is written by hand. It has the port list of `davit_top`
and puts every port on the same kind of I/O cell, with both PLLs, so that
`make test-docs` can place it with `constraints/davit_top.lpf` and compare
the pin settings of the bitstream with the LPF in a few seconds.

`pnr_pack/` holds the stand-ins for `nextpnr-ecp5` and `python3` that
`make test-pnr-pack` puts first on the path, so that `flow/pnr.sh` reaches
its bitstream pack in seconds and the installed `ecppack` packs the
configuration that the stand-in writes.
