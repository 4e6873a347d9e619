.. ----------------------------------------------------------------------------
.. specification.rst    Gypsophila-LLE block specification
.. ----------------------------------------------------------------------------

=====================================
Gypsophila-LLE Block Specification
=====================================

1. Function
===========

Gypsophila-LLE is the laser-line extraction and profile calibration block of
the 3D profile sensor. It receives a region of interest (ROI) of 1,024
columns from the pixel readout, two 8-bit pixels per cycle, and finds the
subpixel centre of the laser line in every column. After each frame it picks
one point per column and sends 1,024 calibrated (X, Z) points on a 64-bit
AXI4-Stream. It runs at 125 MHz and is one flat hardened level named ``lle``.
The derivative ``lle_1lane`` is the same block at one lane, which takes one
pixel per cycle (section 2).

Each frame passes through the following steps:

1. A 7x7 window is formed around every pixel from six row memories and the
   incoming row.
2. Separable Gaussian-derivative filters give the gradient (gx, gy) and the
   Hessian (gxx, gxy, gyy) of the smoothed image.
3. A ridge solver takes the line normal from the Hessian's eigenvectors and the
   row at which the line crosses the pixel's column.
4. The two strongest candidates of each column are kept in a candidate table.
5. In the row gap after the frame, a ranking pass picks one candidate per
   column from its strength, its distance from the previous profile and a
   bounded jump penalty against the left neighbour's choice.
6. Per-column quadratic polynomials map the chosen row to world X and Z.

The line buffer follows the strip buffer of the reference chapter "Dynamic
Programming for Stereo Matching" (sections 12.2 and 12.8). The ranking is the
path cost of that chapter (section 12.5) taken greedily from left to right,
without pointers or a backward pass.

Image coordinates are x (column, 0 to 1,023, left to right) and y (row, 0 to
R-1, in the order of arrival), where R is the number of rows of the frame.

2. Parameters
=============

The sizing parameter ``LANES`` sets the number of pixels processed per cycle.

========== ======= ======= ==================================================
Parameter  Default Range   Meaning
========== ======= ======= ==================================================
``LANES``  2       1 to 2  Pixel lanes in the convolution array and solver
========== ======= ======= ==================================================

Release 1.0 (``lle``) is built at two lanes, and ``lle_1lane`` instantiates
``lle`` at one lane.

At two lanes ``pix_data[7:0]`` carries the even column and ``pix_data[15:8]``
the odd column of a pair, and a row is 512 transfers. At one lane
``pix_data[7:0]`` carries one pixel per transfer, columns 0 to 1,023 in
order, and a row is 1,024 transfers. The pixel input, the line buffer, the
filters and the number of ridge solvers depend on ``LANES``, and the
candidate table receives one column per cycle instead of a pair. The table's
contents, the ranking, the calibration, the registers, the 13 SRAMs and the
output stream are the same at both lane counts, and so is the profile of a
frame.

The rest of this document describes two lanes. A "pair" means the columns 2q
and 2q+1, which one transfer carries at two lanes and two transfers at one
lane, and "pair index" is q.

3. Clocks and modes
===================

The clocks and modes are listed below.

=========== =========== ================ =======================================
Name        Kind        Period           Use
=========== =========== ================ =======================================
``clk``     core clock  8.0 ns           Datapath, SRAMs and register file
``reg_clk`` register    40.0 to 50.0 ns  Register port only, 20 to 25 MHz,
                                         asynchronous to ``clk``
``func``    mode                         ``test_mode`` = 0, ``scan_en`` = 0
``shift``   mode                         ``test_mode`` = 1, ``scan_en`` = 1,
                                         both clocks at 40.0 ns
=========== =========== ================ =======================================

The core reset ``rst_n`` is synchronized to ``clk``, so that the core enters
and leaves reset on ``clk`` edges, no SRAM input changes inside a memory's
hold window and every access that a memory has begun is completed whole. A
core reset leaves the row buffers undefined, clears the candidate table and
the previous profile with a sweep of 512 cycles, and keeps every calibration
coefficient. The register-port reset ``reg_rst_n`` is asserted asynchronously.
The interface document gives the timing of both resets in its section 6.

4. Fixed-point formats
======================

A format sN.F is a signed two's-complement number of N bits with F fractional
bits, and uN.F is unsigned. ``>>>`` is an arithmetic shift right (rounding
toward minus infinity), ``floor`` rounds toward minus infinity and
``sat16(v)`` clamps v to the range -32,768 to 32,767.

The formats used through the datapath are listed below.

======================= ========== ==========================================
Quantity                Format     Notes
======================= ========== ==========================================
Pixel                   u8.0
Kernel coefficient      s12.11     Register bits [11:0]
Vertical filter output  s16.4      Exact, no saturation needed
Gradient and Hessian    s16.4      gx, gy, gxx, gxy, gyy, saturated
CORDIC x, y (vectoring) s20.4      a = gxx - gyy, b = 2 gxy
Binary angle            s16        2^16 units per turn (phi and theta)
cos, sin                s17.14     From the rotation CORDIC
Eigenvalue lambda       s18.4
Directional gradient    s34.18     gn = gx nx + gy ny
Divisor                 u34.18     D = (-lambda) ny
Row offset q            s6.5       -16 to 15, units of 1/32 pixel
Candidate row           u15.5      32 y + q (10.5 fixed point)
Strength                u9.0       1 to 511, 0 marks an empty slot
Ranking score           s21.0
Calibration coefficient s16        a in output units, b and c see 7.2
X, Z                    s16        -32,767 to 32,767, 16'h8000 is no point
======================= ========== ==========================================

5. Extraction
=============

5.1 Window
----------

For the pixel at column x and centre row y, p(i, j) is the pixel at column
x+i and row y+j, with i and j from -3 to 3. The window is complete only for
centre rows 3 to R-4 and centre columns 3 to 1,020. Only those pixels can
give a candidate. The others (the border) never do.

5.2 Kernels
-----------

The kernels are programmed as half kernels, each coefficient s12.11:

============ =============== ============= ====================================
Kernel       Coefficients    Symmetry      Default (sigma = 1.5)
============ =============== ============= ====================================
G (smooth)   G0, G1, G2, G3  symmetric     545, 436, 224, 74
D (first)    D1, D2, D3      antisymmetric 194, 199, 98
E (second)   E0, E1, E2, E3  symmetric     -242, -108, 77, 98
============ =============== ============= ====================================

The defaults are G(k), -G'(k) and G''(k) of a Gaussian of sigma 1.5 pixel,
times 2,048 and rounded. The filters are correlations, so D gives a positive
gradient where the intensity rises with x or y.

Note that the sampled E kernel does not sum to zero (its sum is -108/2,048).
A flat area of brightness I therefore reads lambda of about -0.83 I (s16.4),
and with the default THRESHOLD of 64 flat areas brighter than about 77, and
the flanks of a bright line 2.5 to 3.5 pixels from its centre, give weak
candidates (strength up to about 23 for a line of strength 120). THRESHOLD
should be set above the response of the brightest flat background expected
(128 rejects flat areas up to a brightness of about 154). A zero-sum E kernel
removes the effect but raises the subpixel error of the defaults from about
0.07 to about 0.13 pixel, so the defaults keep the sampled values.

5.3 Vertical filters
--------------------

For each column of the window (offset i) the vertical filters pre-add the
mirrored taps, with s(k) = p(i, k) + p(i, -k) and d(k) = p(i, k) - p(i, -k):

.. code-block:: text

   VG(i) = (G0 p(i,0) + G1 s(1) + G2 s(2) + G3 s(3)) >>> 7
   VD(i) = (D1 d(1) + D2 d(2) + D3 d(3)) >>> 7
   VE(i) = (E0 p(i,0) + E1 s(1) + E2 s(2) + E3 s(3)) >>> 7

Each result is s16.4 and cannot overflow for any coefficient values.

5.4 Horizontal filters
----------------------

With the same pre-adding across columns:

.. code-block:: text

   gx  = sat16((D1 (VG(1)-VG(-1)) + D2 (VG(2)-VG(-2)) + D3 (VG(3)-VG(-3))) >>> 11)
   gy  = sat16((G0 VD(0) + G1 (VD(1)+VD(-1)) + G2 (VD(2)+VD(-2)) + G3 (VD(3)+VD(-3))) >>> 11)
   gxx = sat16((E0 VG(0) + E1 (VG(1)+VG(-1)) + E2 (VG(2)+VG(-2)) + E3 (VG(3)+VG(-3))) >>> 11)
   gxy = sat16((D1 (VD(1)-VD(-1)) + D2 (VD(2)-VD(-2)) + D3 (VD(3)-VD(-3))) >>> 11)
   gyy = sat16((G0 VE(0) + G1 (VE(1)+VE(-1)) + G2 (VE(2)+VE(-2)) + G3 (VE(3)+VE(-3))) >>> 11)

The sums are formed exactly before the shift. All five outputs are s16.4.

5.5 Eigen-decomposition
-----------------------

The Hessian's orientation is found by a vectoring CORDIC on
a = gxx - gyy and b = 2 gxy, with 14 iterations and the angle table below
(round(atan(2^-i) x 65,536 / 2 pi)):

.. code-block:: text

   ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

Vectoring (x and y are s20.4, z is a 16-bit binary angle that wraps):

.. code-block:: text

   if a < 0:  x = -a, y = -b, z = 32768
   else:      x =  a, y =  b, z = 0
   for i in 0 .. 13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   r   = (x * 39797) >>> 16          # gain 1.6467602 removed
   phi = z as signed 16-bit
   theta = phi >>> 1

The assignments in one iteration use the values from before it. The smaller
eigenvalue, which is strongly negative across a bright line, is

.. code-block:: text

   lambda = (gxx + gyy - r) >>> 1

The rotation CORDIC turns a vector of length 2^14 by theta, with the gain
removed in its start value:

.. code-block:: text

   x = 9949, y = 0, z = theta
   for i in 0 .. 13:
       if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
       else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
   cos = x, sin = y                   # s17.14

(cos, sin) runs along the line. The normal across it is nx = -sin, ny = cos.
Because theta lies in [-pi/2, pi/2), ny is never negative (the rotation
CORDIC gives cos of at least 1 over that range).

5.6 Subpixel row and acceptance
-------------------------------

The directional gradient along the normal is gn = gx nx + gy ny (s34.18). The
line crosses the pixel's own column at the row offset

.. code-block:: text

   dy = -gn / (lambda ny) = gn / D,   D = (-lambda) ny

which is the offset t = -gn / lambda along the normal divided by ny. The pixel
gives a candidate when all of these hold:

* ``-lambda > THRESHOLD`` (the register, u16.4), so lambda is negative;
* ``ny >= 4096`` (the line is within about 75.5 degrees of horizontal);
* ``-D <= 2 gn < D``, so dy lies in [-0.5, 0.5).

With an exact dy the half-open interval gives at most one candidate per
column and line. The estimate -gn / lambda is slightly biased, so a column
whose crossing lies within about 0.03 pixel of a half-pixel row can give no
candidate, or one in each of the two pixels. The candidate is then

.. code-block:: text

   q        = floor(32 gn / D)                 # -16 .. 15
   row      = 32 y + q                         # u15.5
   strength = min(511, max(1, (-lambda) >>> 2))

6. Candidate table and ranking
==============================

6.1 Candidate table
-------------------

The table holds two slots per column, each {strength[8:0], row[14:0]}, with
slot 0 the stronger. A slot of strength 0 is empty. Candidates are applied in
the order of arrival (rows top to bottom). A new candidate (s, r) is applied
to slots (s0, r0) and (s1, r1) as follows:

.. code-block:: text

   if s > s0:      slot1 = slot0, slot0 = (s, r)
   elif s > s1:    slot1 = (s, r)

On equal strengths the earlier candidate stays ahead.

Only windows centred on rows 3 to R-4 update the table, so it is idle during
the first six rows of every frame. A frame may update the table only if the
table is clean at its first update (centre row 3, pair 0). A clean table has
every slot empty, after the ranking of the previous frame has read and
cleared every word, or after a sweep. Otherwise the frame is skipped whole (no
update, no ranking, no profile) and ``STATUS.OVERFLOW`` is set.

6.2 Ranking
-----------

The ranking pass starts when the last update of a frame has been written. It
copies WS, WP, WJ, CAPP, CAPJ, MINSCORE and CALMODE from the active
configuration at its start, and uses these copies for the whole pass. It reads
the candidate table and the previous profile word by word, from pair 0 to
pair 511, and clears each candidate word after reading it.

For column x with previous-profile entry (pv, pr) and candidate slots k = 0, 1
of strength s_k > 0 and row r_k:

.. code-block:: text

   base_k   = WS s_k - (WP min(|r_k - pr|, CAPP)  if pv else 0)
   J(k, L)  = WJ min(|r_k - r_L|, CAPJ)  if the left choice L is a point, else 0
   total_k  = base_k - J(k, L)

The choice of column x is the slot with the larger total (slot 0 on a tie)
among the slots that are not empty. It is "no point" if both slots are empty,
or if the larger total is below MINSCORE (a signed value). L is the choice made
for column x-1. Columns 0 to 2 and 1,021 to 1,023 are always "no point", so
column 3 starts from a left neighbour without a point.

Because base_k does not depend on L, the three possible choices of column x
(for L = slot 0, slot 1 or no point of column x-1) are formed ahead, and two
columns are resolved per cycle by two chained 3:1 selections.

After the choice the previous profile is rewritten for the next frame: a point
stores (1, row) and "no point" stores (0, 0).

7. Calibration and output
=========================

7.1 Points
----------

A chosen row v (u15.5) of column x is mapped to X and Z. With CALMODE = 0
(the default) the block sends pixel coordinates: X = 32 x and Z = v. With
CALMODE = 1 it uses the column's six coefficients.

7.2 Polynomials
---------------

X and Z are quadratics of the normalised row v / 2^15, evaluated by Horner's
rule with the coefficients a, b, c (s16) of the column:

.. code-block:: text

   h1 = (c v) >>> 15
   h2 = b + h1
   h3 = (h2 v) >>> 15
   out = min(32767, max(-32767, a + h3))

X uses (ax, bx, cx) and Z uses (az, bz, cz). A column without a point is sent
as X = Z = 16'h8000, which no point can give.

7.3 Output stream
-----------------

Each profile is 512 beats, beat q carrying columns 2q and 2q+1:

============ ===================== ==========================================
Bits         Field
============ ===================== ==========================================
[15:0]       X of column 2q
[31:16]      Z of column 2q
[47:32]      X of column 2q+1
[63:48]      Z of column 2q+1
============ ===================== ==========================================

``prof_tuser`` is high on beat 0 and ``prof_tlast`` on beat 511. A beat is
transferred when ``prof_tvalid`` and ``prof_tready`` are both high, and
``prof_tvalid``, ``prof_tdata``, ``prof_tuser`` and ``prof_tlast`` are held
while ``prof_tready`` is low.

8. Performance
==============

With ``prof_tready`` high and the readout at its row rate, one profile is
sent per R + 1 row times, and the last beat of a frame leaves at most 600
cycles after the frame's last transfer. The latency is the pipeline's fill
plus 511 cycles of ranking, because the ranking can start only after the last
candidate update. The figures of both lane counts are listed below.

====== ================== =========================================
LANES  Cycles per profile Latency, last transfer to last beat
====== ================== =========================================
2      (R + 1) x 512      563 cycles
1      (R + 1) x 1,024    564 cycles
====== ================== =========================================

At one lane the last window of a frame is completed by three blank pixels of
the flush instead of two blank pairs, which adds one cycle to the latency.

9. Revision
===========

The RTL was first frozen at commit ece526d, the first that holds every unit
at full size. From then on an RTL change needs a reason from a report, a
review or a failing test, and is recorded in ``runs/``. Review cases DR-17
and DR-18 changed the reset synchronizer, the SRAM enables and the
calibration window (record R11), and the RTL is frozen again at commit
579315d. The layout, the sign-off runs and the records from R11 on are made
from it.

Revision B adds the read-only register POINTS at 0x0004 and sets the
revision byte of ID to 0x02 (ID = 0x4C4C4502). POINTS holds the number of
columns whose X field is not 16'h8000 in the last profile whose last beat
was transferred, and is kept by the output unit on its own gated clock
(interface section 4.5). Nothing else changes. Revision B is made as a
functional ECO on the released layout and is signed off as ``lle_eco1``;
its sources are the released ones with the patches of ``eco/`` applied.
