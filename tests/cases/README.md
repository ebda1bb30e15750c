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
