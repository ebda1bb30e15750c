# Tile study

This run chose the source tile shape and the block order. The bar is the
requirement's two source reads per job at full size, and every port's cost
is counted in SDRAM cycles.

## Command

```
make model-study
```

It builds the model, generates `build/model/sources/full_grid.hex` and runs
`runs/tile-study/run.sh`, which writes one summary per candidate into
`build/model/study/` and prints the tables below. It took 2 min 54 s on one
core. One full-size job takes 3 to 4 s of wall time on the shared machine,
with or without the reference comparison. Miss counts depend only on geometry, and the zone plate and
colour bars sources gave the same 11,140 tile reads for 16x16 serpentine as
the grid.

## Candidates

The L1 keeps 8,192 words and the L2 40 KB, so the line count follows the
tile size. The L1 has 4 ways and the L2 5 ways in every case, and the set
number is `tx[1:0]` below as many low bits of `ty` as the set count needs.

| Tile | Words | L1 | L2 |
|---|---|---|---|
| 16x16 | 128 | 64 lines, 16 sets | 80 tiles, 16 sets |
| 32x8 | 128 | 64 lines, 16 sets | 80 tiles, 16 sets |
| 16x8 | 64 | 128 lines, 32 sets | 160 tiles, 32 sets |
| 32x16 | 256 | 32 lines, 8 sets | 40 tiles, 8 sets |

The L2 figures come from the model's simple arrival order (one L1 lookup per
lane per step, lanes in order, reads issued at the end of a step, fills at
once). They are an estimate of the RTL.

## SDRAM cost

The SDRAM is SDR at 125 MHz with CAS latency 3 and BL8. The timing figures
below are assumed, typical of a 16M x 32 part, and rounded up to whole
cycles:

| Parameter | Assumed | Cycles |
|---|---|---|
| tRCD | 18 ns | 3 |
| tRP | 18 ns | 3 |
| tRAS | 42 ns | 6 |
| tWR | 15 ns | 2 |
| tRC | 60 ns | 8 |
| tRFC | 66 ns | 9 |
| Refresh | 8,192 per 64 ms | |

Every command opens its row and closes it, with no bank overlap, which is
the conservative case. A read command of `b` bursts costs
`max(tRCD + 8b, tRAS) + CL + tRP` cycles and a write command
`max(tRCD + 8b, tRAS) + tWR + tRP`. tRC never binds, because no command is
shorter than 16 cycles. A tile read is one command. A video-in line is one
command per page, with one burst per tile. A 32-pixel tile has 16-word line
pieces, which a constant stride cannot express, so it needs two commands per
page. Face writes and output reads are one command per page segment of a
248-word face line. The shares are of all cycles, at 10 jobs and 30 frames
per second. The total leaves out the host readout, which takes what remains.

## Results

| Tile | Order | L1 misses per lane (0/1/2/3) | Tile reads | Source reads | Tile read cycles | Tile share | Video-in commands per line | Video-in share | Total share |
|---|---|---|---|---|---|---|---|---|---|
| 16x16 | raster | 5984/5972/6237/6226 | 12419 | 1.725 | 137 | 0.1361 | 30 x 4 bursts | 0.2765 | 0.6702 |
| 16x16 | serpentine | 5862/5872/6137/6123 | 11140 | 1.547 | 137 | 0.1221 | 30 x 4 bursts | 0.2765 | 0.6562 |
| 32x8 | raster | 5761/5761/5916/5903 | 9765 | 1.356 | 137 | 0.1070 | 30 x 4 bursts | 0.2765 | 0.6411 |
| 32x8 | serpentine | 5817/5832/5972/5951 | 9251 | 1.285 | 137 | 0.1014 | 30 x 4 bursts | 0.2765 | 0.6355 |
| 16x8 | raster | 9127/9144/9498/9474 | 19256 | 1.337 | 73 | 0.1125 | 15 x 8 bursts | 0.2488 | 0.6189 |
| 16x8 | serpentine | 9116/9138/9467/9440 | 18389 | 1.277 | 73 | 0.1074 | 15 x 8 bursts | 0.2488 | 0.6139 |
| 32x16 | raster | 3608/3596/3701/3692 | 5960 | 1.656 | 265 | 0.1264 | 60 x 2 bursts | 0.3318 | 0.7158 |
| 32x16 | serpentine | 3609/3616/3693/3679 | 5471 | 1.520 | 265 | 0.1160 | 60 x 2 bursts | 0.3318 | 0.7054 |

The other shares are the same for every candidate: face writes 0.0618
(773,016 cycles per job), output reads 0.1866 (777,387 cycles per frame) and
refresh 0.0092. A lane makes about 982,000 L1 lookups per job with 16x16
tiles, 1.19 per tap.

Every candidate meets the bar when the lanes keep pace. The L2 only helps
while the lanes work on nearby blocks, so the sweep below delays lane `k` by
`k` times the skew (`--l2-skew`). A lane's block is about 680 lookups.

| Tile | Order | 0 | 250 | 500 | 1000 | 2000 | 4000 |
|---|---|---|---|---|---|---|---|
| 16x16 | raster | 1.725 | 1.727 | 1.753 | 1.825 | 1.948 | 2.115 |
| 16x16 | serpentine | 1.547 | 1.572 | 1.618 | 1.729 | 1.937 | 2.341 |
| 32x8 | raster | 1.356 | 1.362 | 1.373 | 1.410 | 1.537 | 2.122 |
| 32x8 | serpentine | 1.285 | 1.295 | 1.315 | 1.374 | 1.574 | 2.293 |
| 16x8 | raster | 1.337 | 1.347 | 1.357 | 1.384 | 1.463 | 1.585 |
| 16x8 | serpentine | 1.277 | 1.295 | 1.308 | 1.346 | 1.461 | 1.681 |

## Choice

The 16x16 tile with serpentine order is kept. It meets the bar at 1.55
source reads, uses the 64-line L1 and 80-tile L2 that the cache RTL is built
for, and its tile reads and video-in lines are single commands of 16 and 4
bursts. Serpentine saves 10% of the tile reads over raster.

32x8 reads 17% fewer tiles with the same cache organisation and the same
command shapes, but it saves only 2% of the SDRAM cycles. It would widen the
tile-row fields (120 tile rows need 7 bits, and `miss_ty` has 6) and split
every video-in page into two commands. 16x8 has the lowest SDRAM share and
tolerates skew best, but it doubles the L1 and L2 tag stores and adds 55% to
each lane's misses, which would cost more miss stalls than the lane budget of
13.5 cycles per pixel can spare without measurement. 32x16 costs 33% of the
bus for video-in alone and is dropped.

The 16x16 margin depends on the lanes staying together. With lane `k`
running `k` x 2,000 lookups behind lane 0 (lane 3 about nine blocks behind)
the reads reach 1.94, and at 4,000 they exceed the bar. Lanes 2 and 3 make
about 4% more misses than lanes 0 and 1, so a free-running RTL would drift
apart during a job. The job control should hold a lane that is more than
about two of its blocks ahead of the slowest lane. The full-size RTL run must
report the tile reads of the real timing.

## Not checked

The L2 arrival order, the instant fills and the SDRAM timing figures are
assumptions. Bank interleaving, read-to-write turnaround and the host
readout are not modelled.
