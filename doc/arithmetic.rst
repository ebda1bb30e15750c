Datapath arithmetic
===================

This chapter defines every step of the mapping datapath bit for bit. The C++
model in ``model/`` and the RTL implement exactly these steps, so a face
written by the RTL must equal the model's face in every bit. Where a step
below says "floor", an arithmetic right shift of a two's complement value is
meant. ``Qm.f`` denotes a signed two's complement number with ``m`` integer
bits and ``f`` fraction bits plus a sign bit. ``UQm.f`` is unsigned.

Parameters
----------

The datapath is parameterized for short frames, so the testbench can run
small jobs with the same arithmetic.

========== ============ =========== ===============================================
Name       Full size    Short frame Meaning
========== ============ =========== ===============================================
``W``      1920         128         source width in pixels, a multiple of ``2*TW``
``H``      960          64          source height in lines, a multiple of ``TH``
``F``      480          32          face size in pixels
``P``      8            8           padding band in pixels
``FP``     496          48          padded face, ``F + 2*P``, a multiple of 16
``TW``     16           16          tile width in pixels (``TWW = TW/2`` words)
``TH``     16           16          tile height in lines
========== ============ =========== ===============================================

The tile shape was chosen with the model (see the tile study in
``runs/``). ``W = 2*H`` always holds, because the source is a full sphere.

Block order and dealing
-----------------------

A job renders faces 0 to 5 in that order. Each padded face is cut into
``FP/16`` by ``FP/16`` blocks of 16x16 pixels. Block rows are taken top to
bottom. Within a block row the blocks run left to right in raster order, and
in serpentine order every odd block row runs right to left. The order is set
by the ``BLOCK_ORDER`` register (0 raster, 1 serpentine).

Blocks are numbered by their position in this job sequence, over all six
faces, starting at 0. Block ``k`` goes to lane ``k mod 4``. Inside a block a
lane takes the pixels in raster order, row by row.

Face coordinate
---------------

Pixel ``(i, j)`` of the padded face (column ``i``, row ``j``, both from 0 to
``FP-1``) has the face-plane coordinates

.. code-block:: text

   na = 2*(i - P) + 1 - F        (integer)
   nb = 2*(j - P) + 1 - F
   RF = round(2^24 / F)           (constant, up to 20 bits unsigned)
   A  = (na * RF + 2^7) >>> 8     (Q1.16, 18 bits)
   B  = (nb * RF + 2^7) >>> 8

A band pixel is an ordinary pixel whose ``|A|`` or ``|B|`` exceeds 1, so the
band is resampled from across the face edge and nothing is copied.

Direction generator
-------------------

The ``SPACING`` register selects the spacing. In cube spacing (0) the
generator passes ``s = A`` and ``t = B``. In equi-angular spacing (1) it maps
every pixel of the padded face, band included, by

.. code-block:: text

   s = tan(pi/4 * na/F)        t = tan(pi/4 * nb/F)

so that the pixels of a face span equal angles along its centre lines, and
the band continues the same mapping across the edge. The tangent is taken of
the exact coordinate ``na/F``, of which ``A`` is the rounded value, because
the generator works from the pixel's column and row. At full size
``|na/F|`` reaches 1.031 and ``|s|`` 1.050. With ``F`` 64 and ``P`` 8 they
reach 1.234 and 1.458, inside the rotation bound below.

Equi-angular spacing is built for the face sizes and bands of the tangent
table, ``F`` 480 with ``P`` up to 16 and ``F`` 64 with ``P`` up to 8, whose
tables reach ``|na|`` 511 and 79. Any other build treats ``SPACING`` as 0, and
so does the short frame with ``F`` 32, whose padded face would reach
``|s| = 2.3``.

The tangent is a cubic in each segment of ``|na|``, evaluated with one
rounding step that the hardware repeats on a single multiplier. A segment
holds ``2^k`` values of ``na``, with ``k`` 6 for ``F`` 480 and 3 for ``F``
64, so that it spans about 1/8 of the face coordinate:

.. code-block:: text

   step(X, Y, C) = (X*Y + C*2^15 + 2^16) >>> 17      (X, Y 18 bits, C 21 bits)
   a = |na|                                          (odd)
   g = a >> k                                        (segment)
   u = ((a & (2^k - 1)) - 2^(k-1)) * 2^(17-k)        (Q0.17, -1/2 .. 1/2 of a segment)
   p = step(step(step(K3[g], u, K2[g]), u, K1[g]), u, K0[g])     (Q1.16, |s|)
   s = -p if na < 0, else p

``K3`` is in units of ``2^-16``, ``K2``, ``K1`` and ``K0`` in ``2^-18``. Each
cubic is a least-squares fit of ``tan(pi/4 * na/F)`` at the odd ``na`` of its
segment. ``tools/tangent_table.py`` generates the table and checks the
integer evaluation at every pixel of the padded face against double
precision.

.. tangent-table begin

F 480, segments of 64:

======= ====== ====== ====== =======
Segment K3     K2     K1     K0
======= ====== ====== ====== =======
0       25     151    27527  13738  
1       28     467    28140  41520  
2       33     827    29423  70241  
3       42     1269   31497  100628 
4       56     1849   34579  133569 
5       81     2661   39029  170238 
6       124    3866   45453  212280 
7       202    5772   54903  262143 
======= ====== ====== ====== =======

F 64, segments of 8:

======= ====== ====== ====== =======
Segment K3     K2     K1     K0
======= ====== ====== ====== =======
0       21     125    25798  12878  
1       23     383    26302  38885  
2       26     673    27351  65664  
3       32     1021   29031  93797  
4       42     1464   31493  123985 
5       58     2062   34982  157123 
6       85     2910   39892  194419 
7       131    4181   46877  237593 
8       214    6199   57065  289231 
9       377    9636   72525  353460 
======= ====== ====== ====== =======

.. tangent-table end

At every pixel of the padded face the tangent is within 0.98 LSB of Q1.16 of
the exact value at full size, and within 0.62 LSB with ``F`` 64. Every
intermediate value fits 18 bits signed.

Footprint scale
~~~~~~~~~~~~~~~

An equi-angular face pixel covers ``D(x) * 2/F`` of the face plane along
``s`` and ``D(y) * 2/F`` along ``t``, where ``x = na/F``, ``y = nb/F`` and
``D(x) = (pi/4)(1 + tan^2(pi/4 x))`` is the derivative of the mapping,
against ``2/F`` in cube spacing. The footprint stays isotropic. Its scale
factor is the mean of the two derivatives,

.. code-block:: text

   G = (D(x_c) + D(y)) / 2 = (pi/8)(2 + s_c^2 + t^2)

taken at the pixel's row and at column 8 of its block (``x_c`` and
``s_c``, the column just right of the block centre), so that one value serves
a whole row of a block. The lane folds ``G`` into the footprint constant,
with ``p_c`` and ``p`` the magnitudes ``|s_c|`` and ``|t|`` from the tangent
evaluation:

.. code-block:: text

   KP = step(CQ >> 1, 51472, 0)              (CQ * pi/8 in units of 2^-15)
   E(p) = step(p, p, 2^17)                   (1 + p^2 in units of 2^-15)
   SC = step(KP, E(p_c), 0)
   S  = step(KP, E(p), 4*SC)                 (UQ5.13, 18 bits)

``51472`` is ``round(2^17 * pi/8)``. ``S`` is ``CQ * G`` in units of
``2^-13``. Every 18-bit ``CQ`` with any factor up to 8 fits, against 1.652 at
the full-size band edge and 2.46 with ``F`` 64, so ``S`` never overflows. The
footprint below uses ``S`` in place of ``CQ``.

The factor is exact where both derivatives agree, at the face centre
(``G = pi/4``) and on the diagonals, the corners (``G = pi/2``) among them.
At the centre of an edge (``x = 1``, ``y = 0``) the pixel covers ``pi/2``
along ``s`` and ``pi/4`` along ``t``, and ``G = 3*pi/8`` is 25% short of the
first and 50% over the second. Taking ``x_c`` at column 8 moves ``G`` by at
most 3.6% across a block at full size, at the edge, where the derivative
changes fastest.

Rotation
--------

Each face ``f`` has a matrix ``M`` of nine Q1.16 coefficients (18 bits,
registers ``FACE_M``). The face-local direction is ``(s, t, 1)`` with ``s``
to the right and ``t`` down the face image. The world direction is

.. code-block:: text

   X = (m00*s + m01*t + (m02 << 16) + 2^15) >>> 16      (Q3.16, 20 bits)
   Y = (m10*s + m11*t + (m12 << 16) + 2^15) >>> 16
   Z = (m20*s + m21*t + (m22 << 16) + 2^15) >>> 16

Each sum is taken at full width (37 bits) before the shift. Because
``|A|`` and ``|B|`` are at most ``(F + 2P - 1)/F``, which must stay below 1.5
(1.031 at full size, 1.469 with short frames), the bound
``|X| < 2*1.5 + 2*1.5 + 2 = 8`` holds for any coefficient values, so no
saturation is needed. The CORDIC widths below rely on this bound. World axes are ``x`` east at longitude +90
degrees, ``y`` up and ``z`` forward at longitude 0 and latitude 0.

The default matrices follow the usual cube-map convention:

==== ====== =============================== =========================
Face Name   Rows (X; Y; Z) of ``M``         World direction
==== ====== =============================== =========================
0    +X     ``0 0 1; 0 -1 0; -1 0 0``       ``(1, -t, -s)``
1    -X     ``0 0 -1; 0 -1 0; 1 0 0``       ``(-1, -t, s)``
2    +Y     ``1 0 0; 0 0 1; 0 1 0``         ``(s, 1, t)``
3    -Y     ``1 0 0; 0 0 -1; 0 -1 0``       ``(s, -1, -t)``
4    +Z     ``1 0 0; 0 -1 0; 0 0 1``        ``(s, -t, 1)``
5    -Z     ``-1 0 0; 0 -1 0; 0 0 -1``      ``(-s, -t, -1)``
==== ====== =============================== =========================

CORDIC
------

Both angles come from the same vectoring CORDIC with 18 iterations. The
working values ``x`` and ``y`` are 24-bit Q5.18 and the angle ``z`` is a
24-bit binary angle in which one full turn is ``2^24``.

.. code-block:: text

   atan_i = round(atan(2^-i) / (2*pi) * 2^24),   i = 0 .. 17
   for i in 0 .. 17:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
   KINV = round(2^16 / prod(sqrt(1 + 2^-2i), i = 0 .. 17))   (= 39797)

The shifts are floors and all three updates use the values from before the
iteration. ``x`` grows by the CORDIC gain of about 1.6468, and every
magnitude that is used later is corrected by ``(x * KINV + 2^15) >>> 16``.

Longitude and latitude
----------------------

The longitude pass starts from ``x = Z << 2`` and ``y = X << 2`` (Q3.16
to Q5.18). Where ``Z < 0`` the vector is first turned by half a turn:
``x = -x``, ``y = -y`` and ``z`` starts at ``+2^23`` if ``X >= 0`` and at
``-2^23`` otherwise (the same 24-bit value, kept apart here only to follow
the sign of ``X``). Otherwise ``z`` starts at 0. The result is the
longitude ``lon`` (24-bit turn, wrapped to 24 bits) and the horizontal
magnitude ``rho = (x_final * KINV + 2^15) >>> 16`` (Q5.18, never negative).

The latitude pass starts from ``x = rho``, ``y = Y << 2`` and ``z = 0``.
It gives the latitude ``lat`` in ``[-2^22, 2^22]`` and the direction length
``n = (x_final * KINV + 2^15) >>> 16``.

Source coordinates
------------------

Source positions are Q.8 numbers (8 fraction bits) in pixel units, where
pixel ``k`` has its centre at ``k``.

.. code-block:: text

   lon18 = lon >>> 6                      (one turn = 2^18)
   lat18 = lat >>> 6
   u = ((((lon18 + 2^17) mod 2^18) * W) >> 10) - 128
   v = (((2^16 - lat18) * 2*H) >> 10) - 128

Footprint
---------

The output pixel's angular size is ``(2/F)/n`` for the unnormalized direction
of length ``n``. Its source footprint is ``C/rho`` pixels along the
longitude and ``C/n`` along the latitude, with ``C = W/(pi*F)``. The ratio
``n/rho`` is ``1/cos(lat)``, so the footprint stretches toward the poles.

The tap count ``N`` is the smallest power of two from 1 to 8 with
``n <= N*rho``, and 8 where ``n > 8*rho`` (the clamped case). The taps lie
along ``u`` with the spacing

.. code-block:: text

   D    = n if clamped, else N*rho                 (Q5.18)
   D    = max(D, 1)
   e    = index of the leading one of D (0 .. 23)
   k    = the six bits of D just below the leading one (zeros shifted in)
   T[k] = round(2^12 / (1 + (k + 0.5)/64)),  k = 0 .. 63   (12 bits)
   CQ   = round(2^16 * W / (pi * F))                        (register, 18 bits)
   step = min((CQ * T[k] + 2^(e+1)) >> (e + 2), 2^16 - 1)   (UQ8.8)

In equi-angular spacing the scaled constant ``S`` of the pixel's row
replaces ``CQ``. Because ``S`` has three fraction bits fewer, the product is
taken eight times larger:

.. code-block:: text

   step = min((S * 8*T[k] + 2^(e+1)) >> (e + 2), 2^16 - 1)

Tap ``m`` of ``N`` (``m = 0 .. N-1``) sits at

.. code-block:: text

   um = u + (((2*m + 1 - N) * step) >>> 1)        (21 bits)
   vm = v

Bilinear tap
------------

For a tap at ``(x, y)`` (Q.8), the luma sample uses

.. code-block:: text

   x0 = x >>> 8,  fx = x & 255
   y0 = y >>> 8,  fy = y & 255
   if y0 < 0:       ya = 0,     fy = 0
   elif y0 >= H-1:  ya = H-2,   fy = 256
   else:            ya = y0
   yb = ya + 1
   xa = x0 mod W,   xb = (x0 + 1) mod W

and the chroma sample of an even output pixel uses the chroma grid, whose
sample ``c`` is co-sited with luma pixel ``2c``:

.. code-block:: text

   xc  = x >>> 1
   cx0 = xc >>> 8,  fcx = xc & 255
   ca  = cx0 mod (W/2),  cb = (cx0 + 1) mod (W/2)

Both use the same 2x2 word quad, columns ``ca`` and ``cb`` of rows ``ya``
and ``yb``, because the luma pixels ``xa`` and ``xb`` always lie in words
``ca`` and ``cb``. Clamping ``ya`` to ``H-2`` with ``fy = 256`` gives the
clamped-row result without reading one row twice, which would need two reads
of one RAM bank.

Each channel is interpolated the same way, with ``p`` the sample at
``(row, column)``:

.. code-block:: text

   top = p(ya, a) * (256 - fx) + p(ya, b) * fx          (16 bits)
   bot = p(yb, a) * (256 - fx) + p(yb, b) * fx
   val = top * (256 - fy) + bot * fy                    (24 bits, Q.16)

with ``fx`` replaced by ``fcx`` and columns ``ca``, ``cb`` for Cb and Cr.

Accumulation and output
-----------------------

The ``N`` tap values of each channel are added and divided by rounding:

.. code-block:: text

   out = (sum + (N << 15)) >> (16 + log2(N))            (8 bits)

Y is produced at every pixel, Cb and Cr at even pixels (even ``i``). A pair
of pixels ``(2w, 2w+1)`` is packed into one 32-bit word ``{Y1, Cr, Y0, Cb}``,
``Cb`` in bits 7:0. Source words use the same packing.

Image quality
-------------

The model compares its faces with a double-precision resampler that uses the
exact direction, ``atan2`` and bilinear interpolation at the same tap
positions computed in floating point, and reports PSNR for Y and for the
chroma channels and the largest absolute error of any sample.
