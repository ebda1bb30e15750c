# Lane slices as placement regions

This run tried the lane slices of the floorplan chapter as nextpnr regions.
`flow/floorplan.py`, given to nextpnr with `--pre-place`, creates one
rectangular region per slice (columns 0 to 31, 32 to 61, 62 to 91 and 92 to
126, every row) and constrains every cell under `core.g_lane[k]` to slice
`k`. The netlist was the one CI synthesized at commit `049949d`. Seeds 1 and
2 ran side by side with `--placer static`.

## Result

The static placer did not legalize. After 30 minutes both seeds still
repeated `Strict legalising 39631 cells` with about 10% of the logic cells
overlapping, where the unconstrained run of `runs/pnr/run1` had finished
placement and routing in 22 minutes. The runs were stopped there.

```
Info: overlap: COMB=10.3%, FF=3.4%, RAM=0.0%, MUL=0.0%
Info: overlap: COMB=9.8%, FF=3.3%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 39631 cells...
```

## What follows

`flow/pnr.sh` places without regions. `flow/lane_sites.py` lists each lane's
`DP16KD` and `MULT18X18D` sites against its slice after every run and fails
when any lies outside, so design-review finding R12 shows as not met. On the
unconstrained seed 1 of run 1, 128 of the 160 lane sites lay outside their
slice. The heap placer and smaller regions (the hard blocks alone) were not
tried.
