Floorplan
=========

Each lane gets a vertical slice of the device, so that every lane reaches
all four block RAM rows and all three multiplier rows, and the shared units
take the rest of the block RAM rows. The video units sit at the left edge
next to banks 6 and 7, the SDRAM controller and its bridges at the right edge
next to banks 2 and 3, and the host port at the top next to bank 1. The tile
buffer sits in the middle of EBR row 46 and reaches each slice through
register stages on the fill bus.

Coordinates below are the nextpnr ``X`` and ``Y`` of the LFE5U-85F, which are
the Trellis column and row.

Block RAM and multiplier rows
-----------------------------

========== ============ ======= ==================================================
Resource   Rows (``Y``) Per row Columns (``X``)
========== ============ ======= ==================================================
DP16KD     22, 46, 70,  52      groups of four at ``x``, ``x+2``, ``x+4``, ``x+6``
           82                   for ``x`` = 4, 13, 22 ... 58 and 69, 78 ... 114
MULT18X18D 10, 34, 58   52      pairs at ``x``, ``x+1`` and ``x+4``, ``x+5`` for the
                                same 13 values of ``x``
========== ============ ======= ==================================================

The rows were taken from the Trellis tile grid of the device (``CIB_EBR``
tiles in rows 22, 46, 70 and 82, ``CIB_DSP`` tiles in rows 10, 34 and 58)
and from the bel list of nextpnr-ecp5, and they agree with the architecture
plan. The device has 208 DP16KD and 156 MULT18X18D sites.

Lane slices
-----------

===== ================== ================ ==================
Slice Columns (``X``)    EBR sites per    Multiplier sites
                         EBR row          per multiplier row
===== ================== ================ ==================
0     0 to 31            13               13
1     32 to 61           13               13
2     62 to 91           13               13
3     92 to 126          13               13
===== ================== ================ ==================

The boundaries at ``X`` 31/32 and 91/92 split a multiplier pair. The two
multipliers of a pair are independent ``MULT18X18D`` cells, so each lane uses
one of them, and no cascade crosses a slice boundary.

Each slice spans the whole height. A lane flows down its slice. The face
coordinate and direction generator sit near multiplier row 10, rotation,
CORDIC and footprint near row 34, the filter near row 58, and the L1 cache
and filter queue in EBR rows 70 and 82.

Multiplier budget
-----------------

========== ======================================== ======== ===== =========
Row        Use per lane                             Per lane Total Of 52
========== ======================================== ======== ===== =========
10         tangent evaluator of the direction       1        4     4
           generator
34         rotation, CORDIC gains, source           13       52    52
           coordinates, footprint
58         filter taps and weights                  9        36    36
all                                                 23       92    of 156
========== ======================================== ======== ===== =========

The counts are those of the synthesized netlist (``make synth``). Release
1.0 (runs/pnr/run10) had none in row 10. The equi-angular tangent evaluator
added one multiplier per lane, in row 10. The architecture plan gave each
lane 2 multipliers in row 10, 12 in row 34 and 10 in row 58, and the RTL
needs 1, 13 and 9.

Row 34 is full. Each slice has 13 multiplier sites in it, and each lane
uses all 13. ``flow/lane_bels.py`` assigns every multiplier of the rotation,
CORDIC gain, source coordinate and footprint stages of ``map_lane`` to a
site of row 34 in the lane's slice, so a single further multiplier in any
of these stages, the footprint among them, stops ``make pnr`` before
placement with ``lane_bels: lane 0 needs 14 sites in row 34, slice has
13``. nextpnr stopped with this message on a copy of the netlist of
``make synth`` in which one filter multiplier of lane 0 was renamed into the
footprint stage. The equi-angular evaluator therefore sits in the direction
generator, whose multiplier ``flow/lane_bels.py`` assigns to row 10. That row
holds 1 of 13 sites per slice (4 of 52), so 12 stay free per slice. Row 58
keeps 4 free sites per slice. If the lane
stages are rebalanced, every stage must keep to a row with room, and its
row in ``flow/lane_bels.py`` must change with it.

Block RAM budget
----------------

=== ================== ================== ================== ================== ====
Row Slice 0            Slice 1            Slice 2            Slice 3            Used
=== ================== ================== ================== ================== ====
22  trace 13           trace 3            host 5, packer 3   packer 13          37
46  video 5            tile buffer 10     tile buffer 10     SDRAM bridges 9    34
70  lane 0: 10         lane 1: 10         lane 2: 10         lane 3: 10         40
82  lane 0: 8          lane 1: 8          lane 2: 8          lane 3: 8          32
=== ================== ================== ================== ================== ====

The groups are those of the EBR table of the specification (units), which
add up to the 143 ``DP16KD`` of the synthesized netlist. A lane uses 10
EBRs in row 70 (L1 data banks 0 and 1 and the two L1 tag RAMs) and 8 in row
82 (L1 data banks 2 and 3), 18 in all. The filter queue is held in
flip-flops and uses no EBR. The SDRAM bridges take 9 (2 each for the
video-out, video-in, tile and face bridges and 1 for the host bridge),
the video line buffers 5 (4 in ``vout_raster``, 1 in ``vin_capture``) and
the host port 5. The total is 143 of 208, and 65 sites stay free (15 in row
22, 18 in row 46, 12 in row 70 and 20 in row 82). The equi-angular change
adds no EBR.

The packer sits at the top right, close to the SDRAM bridges at the right
end of row 46, because its face-line writes are the longer path. The trace
memory takes the top left, where its probe inputs come from all slices
through register stages, and the video line buffers sit at the left edge
next to the video pins.

Constraints
-----------

nextpnr-ecp5 reads no region constraints from the LPF. ``make pnr`` instead
runs ``flow/lane_bels.py`` before placement, which gives every lane block
RAM and multiplier a fixed site in its slice through the ``BEL`` attribute.
The static placer binds these cells as user placements before it starts and
treats them as fixed, and its refinement does not move them, so the logic
of each lane is placed around blocks that are already in their slice.
``make pnr`` takes further scripts of this kind in the ``PNR_PRE_PLACE``
list of ``mk/pnr.mk``, which runs them in order.

Each lane stage takes one row, so that a lane flows down its slice:

=========================================== ========== === ========
Stage (under ``core.g_lane[k]``)            Kind       Row Per lane
=========================================== ========== === ========
direction generator (``u_map.u_direction``) MULT18X18D 10  1
rotation, CORDIC gains, source              MULT18X18D 34  13
coordinates, footprint (``u_map``)
filter (``u_filter``)                       MULT18X18D 58  9
L1 data banks 0 and 1, tags (``u_cache``)   DP16KD     70  10
L1 data banks 2 and 3 (``u_cache``)         DP16KD     82  8
=========================================== ========== === ========

In each row a lane's blocks take consecutive sites in the middle of its
slice, in pipeline order, and the free sites at the slice edges are left to
the shared units. The counts are those of the netlist of runs/pnr/run14,
41 blocks per lane and 164 in all.
Rows 10, 58, 70 and 82 have room in every slice, and row 34 has none
(multiplier budget above). A lane block that belongs to no stage of the
table, or a row that needs more sites than its slice has, stops the run
with an error.

The nine FIFO RAMs of the SDRAM bridges are fixed as well, at the right end
of EBR row 46 (``X`` 102 to 120) next to the SDRAM controller and its pins,
because their SDRAM side runs at 125 MHz. With only the lane blocks fixed,
the placer put the face bridge's FIFO at the left edge on one seed and
``clk_sdram`` was missed (runs/pnr/run9). The other shared blocks (tile
buffer, packer, trace, host port, video line buffers) are placed freely in
the remaining sites.

After routing, ``flow/lane_sites.py`` lists the sites of every lane against
its slice and fails when a site lies outside its slice or when a block is
not on the site that it was fixed to. It reads that site from the
``LANE_SITE`` attribute, which ``flow/lane_bels.py`` sets next to ``BEL``,
because nextpnr drops ``BEL`` when it writes the design.

Constraining every lane cell to a slice region did not legalize
(runs/pnr/floorplan-attempt). Constraining the lane blocks alone to regions
left up to 7 of 160 outside, which up to runs/pnr/run8 were moved after
placement without placing the logic again. Fixing the sites before
placement gave 5 to 12 MHz more on ``clk_core`` and about 7% less wire on
all four seeds (runs/pnr/run9). runs/pnr/run10, the run of release 1.0,
kept every lane block on its site on all four seeds.

Placement
---------

``make pnr`` draws the placement of the committed seed into
``placement.png`` next to its routed design. Each lane has its own colour,
and so does each shared unit, and the framed squares are block RAMs and
multipliers. The picture of runs/pnr/run10 shows the four slices, the SDRAM
subsystem at the right of row 46 and the host port above the middle. The
shared blocks that are not fixed do not keep to the rows of the block RAM
budget: on that seed 15 of the 16 packer RAMs, 9 of the 16 trace RAMs and
15 of the 20 tile buffer RAMs went to row 46, the rest of them to rows 22,
70 and 82, and the host port's five to row 22.

.. figure:: ../runs/pnr/run10/placement-seed1.png

   Placement of seed 1 (runs/pnr/run10)
