Bit-exact model
===============

The model in ``model/`` implements the datapath arithmetic chapter step by
step in C++17, together with the block order, the dealing of blocks to the
four lanes, each lane's L1 and the shared L2. A face written by the RTL must
equal the model's face in every bit, and the per-lane L1 miss counts must
be equal too. Each L1 and the L2 start every job empty, with every FIFO
pointer at 0, so the miss counts of a job depend on that job alone. The L2
figures are an estimate, because they depend on timing in the RTL (see
`L2 estimate`_).

You build everything with ``make model-build``. The outputs go to
``build/model/``:

======================== ========================================================
File                     Contents
======================== ========================================================
``libdavit_model.a``     the library, for Verilator testbenches
``davit_model``          the command-line tool
``davit_gensrc``         the synthetic source generator
``test_model``           the unit tests, run by ``make test-model``
``davit_study``          the precision study (see `Precision study`_)
======================== ========================================================

Running a job
-------------

A job on a synthetic source at full size, with the results written to a
folder, is run like this:

.. code-block:: text

   make model-sources
   build/model/davit_model --size full --source build/model/sources/full_grid.hex --out /tmp/job

Without ``--source`` the tool makes the source itself from ``--pattern``
(default ``grid``). The main options are listed below. ``--help`` prints all
of them.

=========================== ========================================================
Option                      Effect
=========================== ========================================================
``--size``                  ``full`` (1920x960, ``F = 480``), ``short`` (128x64,
                            ``F = 32``) or ``short-f64`` (128x64, ``F = 64``)
``--W --H --F --P``         override single sizes
``--tile WxH``              source tile in pixels (default ``16x16``)
``--order``                 ``raster`` or ``serpentine`` (default, as ``BLOCK_ORDER``)
``--spacing``               ``cube`` (default) or ``equiangular``, as ``SPACING``
``--cq``                    ``CQ`` register (default ``round(2^16*W/(pi*F))``)
``--matrices file``         the 54 ``FACE_M`` coefficients as decimal Q1.16 numbers,
                            face by face and row by row
``--out dir``               write ``faces.hex``, ``faces.bin`` and ``summary.txt``
``--no-reference``          skip the double-precision comparison
``--trace f,i,j``           trace pixel ``(i, j)`` of face ``f`` (repeatable)
``--trace-all``             trace every pixel
``--trace-file file``       write the trace to a file instead of stdout
``--l2-skew n``             delay lane ``k`` by ``k*n`` lookups on the way to the L2
``--constants``             print ``RF``, ``CQ``, ``KINV`` and the ``atan``, ``T`` and
                            tangent tables, then exit
``--perturb-tangent g,K,d`` add ``d`` to coefficient ``K`` (``K3``, ``K2``, ``K1``
                            or ``K0``) of tangent segment ``g`` of the job's face
                            size, for testing the quality bars only
=========================== ========================================================

Equi-angular spacing exists only in a build with a tangent table, that is
``F`` 480 or ``F`` 64 with ``4*(F + 2P - 1) < 5*F``. In any other build
(the ``short`` preset among them) ``--spacing equiangular`` says so on
stderr and the job runs in cube spacing, as such a build of the RTL does. An
equi-angular job whose band reaches past the last segment of the table is
refused with status 2. Use ``short-f64`` for short equi-angular jobs. It
keeps the 128x64 source and gives ``FP = 80``, and the ``short`` source
files serve both presets.

The expected faces and summary of the equi-angular jobs that the top-level
testbench runs come from these two commands, on the same sources as its
cube jobs:

.. code-block:: text

   make model-sources
   build/model/davit_model --size short-f64 --spacing equiangular \
       --source build/model/sources/short_grid.hex --no-reference --out dir
   build/model/davit_model --size full --spacing equiangular \
       --source build/model/sources/full_grid.hex --no-reference --out dir

``make model-expected-equiangular`` runs both, into
``build/model/expected/short-f64-equiangular/`` and
``build/model/expected/full-equiangular/``.

The L1 keeps 8,192 words and the L2 40 KB whatever the tile size, so a
16x16 tile gives 64 L1 lines (16 sets of 4 ways) and 80 L2 tiles (16 sets of
5 ways). Smaller tiles add sets, and their set number takes further low bits
of ``ty`` above ``tx[1:0]``.

Output files
------------

``faces.bin`` and ``faces.hex`` hold the six padded faces in the face-buffer
layout, so face ``f`` line ``l`` starts at word ``(f*FP + l)*FP/2``.
``faces.bin`` is little-endian 32-bit words. ``faces.hex`` has one 8-digit
word per line for ``$readmemh``. Words are packed ``{Y1, Cr, Y0, Cb}``.

``summary.txt`` has one ``key=value`` per line, and the tool prints the same
lines on stdout. The keys that a testbench compares are these:

===================================== ===========================================
Key                                   Meaning
===================================== ===========================================
``spacing``                           ``cube`` or ``equiangular``, as run
``lane_misses0`` .. ``lane_misses3``  L1 misses of each lane, exact
``lane_lookups0`` .. ``3``            L1 lookups of each lane
``lane_taps0`` .. ``3``               taps of each lane
``l2_hits``, ``l2_merges``            L2 figures, estimate
``tile_reads``                        SDRAM tile reads, estimate
``source_reads``                      ``tile_reads`` over the tiles of one source
``psnr_y``, ``psnr_c``                PSNR in dB of luma and of Cb and Cr together
``psnr_cb``, ``psnr_cr``              PSNR in dB of each chroma channel
``worst_error``                       largest absolute error of any sample, in codes
``tangent_error_lsb``                 largest tangent error over the padded face,
                                      in LSB of Q1.16
``tangent_bar``, ``psnr_bar``         ``pass``, ``fail``, ``none`` where the bar
                                      does not apply, or ``skipped`` (PSNR bar
                                      under ``--no-reference``)
``sdram_*``                           SDRAM cycle cost, see the tile study
``runtime_s``                         wall time of the job
===================================== ===========================================

Source files
------------

A source is a ``$readmemh`` file of ``W*H/2`` words in raster order, packed
like the face words. Lines that start with ``//`` are comments. The
generator writes four patterns at either size:

.. code-block:: text

   build/model/davit_gensrc short|full grid|zoneplate|bars|framenum out.hex [frame]

============= ==================================================================
Pattern       Content
============= ==================================================================
``grid``      latitude and longitude lines every 15 degrees over a luma ramp from
              south to north, Cb following the longitude and Cr the latitude
``zoneplate`` circular zone plate in luma reaching half the sample rate at the
              corners, cosine chroma bars
``bars``      eight 75% colour bars with a luma ramp in the bottom quarter
``framenum``  the grid pattern with the frame number in Cr
============= ==================================================================

In the ``framenum`` pattern, frame ``k`` is the file's words with bits 23:16
(Cr) replaced by ``k mod 256``. A testbench video source therefore produces
frame ``k`` from the one file by sending ``k mod 256`` as every Cr sample.
Because a constant chroma plane passes the bilinear taps and the rounding
unchanged, every face word of a job on frame ``k`` also carries ``k mod 256``
in bits 23:16. A readout checker recovers ``k`` from bits 23:16 of any source
or face word, and a readout that mixes frames shows more than one value.

Trace
-----

The trace gives every intermediate value of the selected pixels, one stage
per line, in the order the lane computes them. Each line begins with
``trace f i j`` and carries ``key=value`` fields, all in decimal except the
words:

.. code-block:: text

   trace 4 20 21 coord A=-14336 B=-10240 s=-14336 t=-10240
   trace 4 20 21 world X=-14336 Y=10240 Z=65536
   trace 4 20 21 angle lon=-575016 rho=268345 lat=404434 n=271458
   trace 4 20 21 source u=15132 v=7274
   trace 4 20 21 foot N=2 log2=1 clamped=0 D=536690 e=19 k=1 step=159
   trace 4 20 21 tap m=0 um=15052 v=7274 ya=28 yb=29 xa=58 xb=59 ca=29 cb=30 fx=204 ...
   trace 4 20 21 tile m=0 tx=3 ty=1 hit set=7 way=1 line=29
   trace 4 20 21 out sum_y=22472328 sum_cb=13962752 sum_cr=18734080 y=171 cb=107 cr=143
   trace 4 20 21 word address=5122 data=6b8fab6b

The ``tap`` line also gives the four quad words and the three Q.16 tap
values. In equi-angular spacing ``s`` and ``t`` are the tangents, and the
``foot`` line ends with the row's scale in UQ5.13 (``S=4912`` for the same
pixel with ``--size short-f64 --spacing equiangular``). A ``tile`` line is
one L1 lookup in program order, and the line
number is ``set*4 + way``. The ``word`` line comes after the job, when both
pixels of the pair are known. The lines above are from
``--size short --pattern grid --trace 4,20,21``.

Library
-------

``model/davit_model.hpp`` declares one function per datapath stage
(``face_coord``, ``direction``, ``rotate``, ``cordic_vectoring``,
``angles``, ``source_pos``, ``footprint``, ``tap_u``, ``tap_quad``,
``bilinear``, ``accumulate``, ``pack_pair``), the equi-angular steps
(``equi_magnitude`` for ``p``, ``equi_tangent`` for the signed ``s``,
``equi_constant`` for ``KP``, ``equi_square`` for ``E(p)`` and
``equi_scale`` for ``S``, each taking the odd coordinate ``na`` that
``face_offset`` gives, with ``block_centre_column`` giving the column of
``na_c``), the tile lookup order
(``quad_tiles``), the caches (``L1Cache``, ``L2Cache``), the block order
(``block_sequence``) and a whole job (``run_job``). ``compute_pixel`` fills
a ``PixelTrace`` with every stage of one pixel and needs no cache, in the
spacing that ``job_spacing`` gives for the job. The tangent table in
``model/davit_model.cpp`` is generated by ``tools/tangent_table.py --format
cpp``. A
Verilator testbench compiles with ``-Imodel`` and links
``build/model/libdavit_model.a``. Values are held in ``int64_t``, and the
unit tests check that no stage value exceeds the width
given in the arithmetic chapter at full size with the cube matrices.

Image quality
-------------

The reference resampler uses the exact face coordinate ``na/F``, the
matrices as real numbers, ``atan2``, ``hypot``, ``C = W/(pi*F)`` and
bilinear interpolation in double, at the model's tap count and clamp
decision, with the same row clamp and column wrap. In equi-angular spacing
it takes ``s = tan(pi/4 x na/F)`` and ``t = tan(pi/4 x nb/F)`` and
multiplies ``C`` by
``G = (pi/8)(2 + tan^2(pi/4 x na_c/F) + tan^2(pi/4 x nb/F))``, with
``na_c`` the coordinate of column 8 of the pixel's block. Its samples are rounded to 8 bits before the comparison, so
``worst_error`` is a whole number of codes. Every sample of the padded faces
counts, the band included.

The tangent error is taken at every odd ``na`` of the padded face,
whatever the spacing of the job, against ``tan(pi/4 x na/F)`` in double. A
build without the tangent (``short``) reports none.

Two bars are judged, and a missed bar prints a ``FAIL`` line on stderr and
makes the tool exit with status 3 after it has written its files:

* the tangent error must stay within 2 LSB of Q1.16, in every build that
  has the tangent;
* an equi-angular job at full size must reach 60 dB in Y. With
  ``--no-reference`` this bar is not judged, and the tool says so.

``--perturb-tangent 4,K1,2000`` shows both bars failing (242.6 LSB and
34.85 dB at full size).

A full-size job on the grid source (serpentine order, 16x16 tiles) gives:

==================================== ========================== ==========================
Figure                               Cube                       Equi-angular
==================================== ========================== ==========================
PSNR Y                               63.10 dB                   63.66 dB
PSNR Cb and Cr                       74.65 dB                   80.20 dB
PSNR Cb, Cr                          72.25 dB, 80.42 dB         80.44 dB, 79.98 dB
Worst error                          4                          2
Tangent error                        0.980 LSB                  0.980 LSB
L1 misses, lanes 0 to 3              5862, 5872, 6137, 6123     6306, 6306, 6678, 6661
L2 hits, merges                      12849, 5                   13648, 11
SDRAM tile reads                     11140 (1.547 source reads) 12292 (1.707 source reads)
Taps per pixel                       2.23                       2.33
Run time                             2 s                        2 s
==================================== ========================== ==========================

``runs/equiangular`` records these runs. The worst errors lie within a few pixels of the poles. There the longitude
comes from ``X`` and ``Z`` of a few hundred LSB, so its quantization moves
the taps by a fraction of a pixel across the grid's converging lines.

Note that ``N = 1`` needs ``n <= rho``, which holds only where the latitude
rounds to zero. With the cube matrices no pixel takes one tap.

Precision study
---------------

``build/model/davit_study`` recomputes every sample of a job with the number
formats of the datapath as settings, so that you can see what one step costs
in image quality. It takes each pixel's tap count and clamp decision from the
model, as the reference does, and compares each sample with the reference.
At the datapath formats it gives the model's samples exactly, and it counts
the pixels that differ from the model (``changed_pixels``). The tool is not
part of ``libdavit_model.a``, so a testbench cannot reach its settings.

.. code-block:: text

   build/model/davit_study --source build/model/sources/full_zoneplate.hex \
       --spacing equiangular --exact cordic --detail

=========================== ========================================================
Option                      Effect
=========================== ========================================================
``--exact list``            take the named steps in double: ``coord`` (``s`` and
                            ``t``), ``tangent``, ``rotate``, ``cordic``, ``turn``
                            (``lon18`` and ``lat18``), ``position`` (``u``, ``v``
                            and the tap offsets), ``scale``, ``footprint``,
                            ``weight``, or ``all``
``--fixed list``            put the named steps back to the datapath after
                            ``--exact all``
``--bits name=n,...``       fraction bits of ``coord`` (16), ``rotate`` (16),
                            ``cordic`` (18, ``x`` and ``y``), ``turn`` (18 bits per
                            turn), ``position`` (8), ``weight`` (8), ``step`` (8)
                            and ``recip`` (6 index bits, with 6 more in each
                            ``T``), and the CORDIC's ``iterations`` (18) and
                            ``angle`` (24 bits per turn)
``--round list``            round in place of the floor at ``turn``, ``position``
                            or ``offset`` (the tap offset)
``--detail``                add the error by face, region, tap count and radius
                            from the source centre in cycles per pixel of the
                            zone plate
=========================== ========================================================

An equi-angular tangent in more than 16 fraction bits is the exact tangent
rounded, which a table can only approach. The tool prints ``psnr_y``,
``psnr_c``, ``worst_y``, the fraction of wrong luma samples (``wrong_y``,
``off1_y``, ``off2plus_y``), a histogram of the luma error in codes and the
mean, worst and signed mean error of the first tap's position against the
exact chain, in source pixels. ``make model-zoneplate-study`` runs the study of
``runs/zoneplate``.

L2 estimate
-----------

The lanes' L1 lookups reach the L2 in steps. In each step every lane makes
one L1 lookup, lanes in order 0 to 3, and each L1 miss is one L2 request. A
request that finds its tile counts as a hit. A request for a tile whose read
was allocated in the same step counts as a merge, because a read is taken
to be issued at the end of its step. Any other request allocates an entry at
the set's FIFO pointer and counts one SDRAM tile read. Fills arrive at once,
so an entry is never waited on. The RTL issues reads later and its lanes
drift apart, so its figures differ. In the full-size job of
``runs/fullsim`` the RTL made 11,106 tile reads against the model's 11,140.
``--l2-skew`` shows how much the tile reads grow when the lanes are apart.

Tests
-----

``make test-model`` first compares the tangent rows of
``model/davit_model.cpp`` with the output of ``tools/tangent_table.py
--format cpp`` and then runs ``test_model`` in about seven seconds. It checks the
CORDIC against ``atan2`` and ``hypot`` (longitude within ``256/rho``, latitude
within 128 LSB of a ``2^24`` turn, ``rho`` within 12 and ``n`` within 24 LSB
of Q5.18), face-coordinate symmetry, band pixels beyond 1, ``N`` and
``step`` at known points, tap positions, clamping, wrap and packing, the L1
FIFO on a handmade request stream, L2 merging and replacement, the block
order, and a short-frame job on ``tests/cases/short_grid.hex`` that must
reach 50 dB in Y and 60 dB in chroma with a worst error of at most 2.

For equi-angular spacing it checks the following:

* both tangent tables against the tables of the arithmetic chapter, which
  ``test_model`` reads from ``doc/arithmetic.rst`` (its second argument),
  with the segment length of each, and every intermediate of the chain
  within 18 bits signed at every odd ``|na|`` of each table;
* at every ``na`` of the full-size and the ``F`` 64, ``P`` 8 padded faces,
  the tangent within 2 LSB of ``tan(pi/4 x na/F)``, the reported tangent
  error, and exact odd symmetry of the tangent;
* ``E`` at the band edge within 0.02% of ``1 + s^2``, and ``S`` at the band
  corner and the face centre for the default ``CQ`` and for ``2^18 - 1``,
  equal to the formulas evaluated in 128-bit integers, within 0.1% of
  ``CQ x G``, with every operand within the multiplier's widths and ``S``
  below ``2^18``, and ``S`` of sampled rows of both face sizes equal to
  those formulas;
* which builds have equi-angular spacing (``F`` 480 and ``F`` 64 inside
  1.25 only);
* the footprint step with ``S`` at the face centre, at four taps, against
  the cube step where ``S = CQ/8``, and its saturation;
* a pixel's tangents of ``na/F`` and the scale of column 8 of its block,
  the ``short`` build falling back to cube spacing, and the quality bars at
  their limits;
* an ``F`` 64 equi-angular job on the case file (55 dB in Y, 60 dB in
  chroma, worst error at most 2, the same faces in both block orders and
  faces unlike the cube ones), a full-size equi-angular job that meets both
  bars, and a table 3 LSB off in one segment that misses the tangent bar;
* the stage widths at full size and at ``F`` 64 in equi-angular spacing,
  with ``|s|`` and ``|t|`` below the rotation bound of 1.5 and ``S`` below
  ``2^18``.

The last line is ``N passed, N failed``.

``make model-faults`` builds 71 copies of the model, each with one seeded
fault (a wrong constant, shift, comparison, clamp, replacement pointer,
order, table entry or bar), runs the tests on each, and also runs them
without the case file and without the arithmetic chapter. It fails unless
every fault is caught and every check fails at least once. It runs outside
CI and takes about four minutes.

Outside CI, ``make model-job`` runs the full-size job on the grid source into
``build/model/job/``, ``make model-job-equiangular`` runs it in equi-angular
spacing into ``build/model/job-equiangular/``, ``make
model-expected-equiangular`` writes the testbench's expected equi-angular
faces, and ``make model-study`` runs the tile study.
