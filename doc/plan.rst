.. ----------------------------------------------------------------------------
.. plan.rst    Implementation plan, floorplan and clocking
.. ----------------------------------------------------------------------------

=====================================
Gypsophila-LLE Implementation Plan
=====================================

1. Level and sign-off
=====================

The block is implemented as one flat level, ``lle``, with the configuration
``signoff/lle.toml`` and the limits ``signoff/lle.limits.toml``. At about
105,000 cells it fits one sign-off run on this machine, so no partition is
hardened. Flat timing across a hierarchy therefore does not apply.

2. Clocking
===========

2.1 Clocks
----------

``clk`` (8.0 ns) clocks the datapath, the SRAMs and the register file.
``reg_clk`` (40.0 ns) clocks only ``lle_regport``. The two are asynchronous.
In scan shift both run at 40.0 ns.

2.2 Clock tree
--------------

``clk`` enters on the north edge, in the gap between the third and fourth
row-buffer macros, about 100 um west of the centre (section 5.1). The tree is built from ``sg13g2_buf_8`` and
``sg13g2_buf_16`` with ``sg13g2_inv_4`` as its inverter, at most 300 um
between tree cells, with its trunks on Metal4 and Metal5 and a skew bound of
0.3 ns. ``sg13g2_slgcp_1`` is the only clock gate. On the final layout the
insertion delay is 2.421 ns and the skew 0.344 ns at the slow corner, with
the slow corner's wire capacitance (run R25); a first tree of smaller
buffers at 150 um gave 4.5 ns (run R03). The insertion
delay must stay at or below 3.0 ns and the skew at or below 0.6 ns over every
sink of ``clk``, SRAM clock pins included, at every corner. The chip balances
the readout and the packetizer to 3.0 ns, so the block's own insertion must
not exceed it. The SRAM clock pins may lead their launch and capture
registers by up to 0.3 ns. The lead improves both the SRAM read path and the
hold at the SRAM inputs.

2.3 Clock gating
----------------

Each unit gates its own clock with one ``lle_clkgate``. The enable follows the
unit's own work in flight, as listed below.

============== ================================================================
Unit           Clock enabled while
============== ================================================================
lle_pixin      A frame is open, or a pair is accepted
lle_linebuf    A pair is in its pipeline
lle_conv       A pair or a flush is in its pipeline
lle_ridge      A window or an abort is in its pipeline
lle_cand       An update, a sweep or a ranking read is in progress
lle_rank       A ranking pass or the reset sweep is in progress
lle_calib      A beat or a window access is in progress
lle_axis_out   A beat is held or in flight
============== ================================================================

Every enable is also high while the core reset is asserted, so that the
registers see clock edges during reset. ``scan_en`` drives the test enable of
every gate, so the gates are transparent in scan shift.

2.4 Crossings and resets
------------------------

The register port crosses between the clocks with a four-phase handshake and
held payload (interface, section 5). The request and the completion each
pass a two-flop synchronizer. Every path between the two clocks, and the
asynchronous reset inputs, are bounded by ``set_max_delay
-ignore_clock_latency`` of 8.0 ns, one core period, with the hold check
removed.

The core reset is asserted and released through ``lle_rst_sync`` on
``clk`` edges, so that every SRAM input changes only on a clock edge around
a reset (review case DR-17). The register-port reset is asserted
asynchronously and released through ``lle_rst_sync`` on ``reg_clk``. In
test mode both synchronizers are bypassed.

3. Test
=======

Every flip-flop is a scan flop. There are sixteen chains. Chains 0 to 14 hold
the ``clk`` domain, balanced to within one flop, and chain 15 holds the
``reg_clk`` domain, so no chain crosses clocks. The chains are stitched after
global placement in placement order. No chain ends on the first stage of a
synchronizer. The memory enables of every SRAM are forced off while
``scan_en`` is high.

4. Memories
===========

The thirteen macros are listed below, with their areas from the kit's LEF
views (1.584 mm2 in total).

================= ================================= ===== ================ ============
Use               Macro                             Count Size (um)        Instances
================= ================================= ===== ================ ============
Row buffer        RM_IHPSG13_2P_512x16_c2_bm_bist   6     402.61 x 219.77  u_linebuf.g_row[*]
Candidate table   RM_IHPSG13_2P_512x32_c2_bm_bist   3     685.49 x 219.77  u_cand.g_bank[*]
Previous profile  RM_IHPSG13_2P_512x32_c2_bm_bist   1     685.49 x 219.77  u_rank.u_prev
Calibration       RM_IHPSG13_1P_512x64_c2_bm_bist   3     784.48 x 191.34  u_calib.g_bank[*]
================= ================================= ===== ================ ============

At the slow corner an SRAM gives read data 6.8 to 7.0 ns after its clock
with the slews of the placed design. After the 0.24 ns of uncertainty and the
capture register's setup of about 0.33 ns, some 0.43 ns remain for the wire,
so every SRAM output is captured by a register with no logic in front of it,
and every SRAM input is driven straight from a register. Its inputs need 0.85 ns
of hold (1.05 ns on the data and mask pins of the 512x64) at the slow corner.
Delay cells are excluded, so the rest of the hold is met with buffers at the
pin edges, which the area budget includes.

4.1 Fast-corner SRAM models
---------------------------

The kit models the SRAMs at the fast corner at -55 C, while the standard
cells' fast corner is at -40 C (``sg13g2_stdcell_fast_1p32V_m40C.lib``).
The fast models of the three macros are
``RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib``,
``RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib`` in the kit's
SRAM library. The flow platform holds a copy of the 512x64 model alone,
which differs only in the unit of one ``max_capacitance``, and sign-off
reads that copy with the unit corrected. Neither library holds an SRAM
model at -40 C, and the models carry no temperature factors for delay,
so the fast corner times the macros at -55 C as they stand. The ranges
over the tables of the three macros are listed below in ns, each
corner's tables being indexed at its own slews.

=============== =========== ======================== ================ ==============
Model           Temperature Hold, address/data/mask  Hold, enables    Clock to DOUT
=============== =========== ======================== ================ ==============
fast_1p32V_m55C -55 C       -0.011 to 0.642          -0.136 to 0.493  2.29 to 2.51
typ_1p20V_25C   25 C        0.036 to 0.927           -0.163 to 0.677  3.73 to 4.10
slow_1p08V_125C 125 C       0.173 to 1.380           -0.167 to 0.939  6.25 to 6.86
=============== =========== ======================== ================ ==============

Hold from an SRAM output into its capture register is safe with the colder
model, because a warmer SRAM would only give its data later. These paths
keep more than 2.0 ns of hold at the fast corner. The input hold goes the
other way. Every hold entry of the address, data and mask pins rises from
the fast model to the typical and again to the slow one, and the enables
(``*_WEN``, ``*_REN``, ``*_MEN``) follow the same order except at the
slowest input transition, where no model asks for more than 0.06 ns. A
model at -40 C would therefore be expected to ask somewhat more hold than
the -55 C model, by an amount that no file of the kit gives. In R19 the
worst fast-corner hold slack of both levels lies at SRAM data inputs, at
``u_cand.g_bank[0]`` pin ``B_DIN[10]`` of ``lle`` with +0.117 ns against a
requirement of 0.343 ns, and at ``u_calib.g_bank[2]`` pin ``A_DIN[26]`` of
``lle_1lane`` with +0.089 ns against 0.387 ns. The slow-corner hold of the
same pins is timed with the slow model and does not depend on this.

5. Floorplan
============

The die is a 3:2 rectangle of at most 5.5 mm2 at 62% utilization, measured as
(standard-cell area + macro area) / core area on the final layout. The macros
stand along the edges with their pin edges facing the logic that uses them,
so that the data flows from north to south and then east.

5.1 Macro arrangement
---------------------

The groups are placed as listed below. Turned macros have their pin edge on
a long side that faces the core.

================= ========== ==================== ===================================
Group             Edge       Orientation          Placement
================= ========== ==================== ===================================
Row buffer, 6     north      R0, pins south       One row under the north edge, two
                                                  abutted sets of three with an 80 um
                                                  gap for ``clk`` and the pixel pins
Calibration 0     south      MX, pins north       South-east corner
Calibration 1, 2  east       R270, pins west      Stacked, abutted, from the
                                                  north-east corner down
Candidate 0       west       R90, pins east       South-west corner
Candidate 1, 2    south      MX, pins north       Abutted, east of candidate 0
Previous profile  west       R90, pins east       Above candidate 0
================= ========== ==================== ===================================

The arrangement follows from the edge lengths of a core sized at 62%, about
2,849 x 1,890 um. The row-buffer row is 2,509 um long. Centred, it needs
2,972 um together with the turned calibration column and its channel, so the
row is moved west until it stands 80 um from the column, which puts the
``clk`` entry 104 um west of the centre. The south edge cannot hold the
three candidate banks (2,063 um abutted) and calibration bank 0 (784 um)
with a channel, so candidate bank 0 is turned into the south-west corner,
where its pins face the same corner as those of banks 1 and 2. The west edge
then carries candidate bank 0 and the previous profile (1,411 um), which
leaves 166 um for the 83 register pins below the row buffer. The east edge
carries the two turned calibration banks (1,575 um) and leaves a window of
122 um for the 68 profile pins between them and bank 0. On the south edge
390 um remain between candidate bank 2 and calibration bank 0 for the 34
test pins.

The line buffer's capture registers lie just below the row macros, with the
vertical filters below them. The horizontal filters and the two ridge solvers
fill the centre. The candidate update and the ranking lie in the south-west
between the candidate banks and the previous profile, and the calibration
and output units in the south-east, next to the profile window. Macro halos
are 40 um. Gaps between macros are either routing channels of at least 40 um,
or the macros abut. Where a pin edge runs along the end of another macro,
the channel is 80 um, because every pin beside that macro must leave through
it (about 110 connected pins of candidate bank 0 and 97 of calibration bank
2). Abutted macros stand 3.4 um apart, so that 3.2 um of PWell separates
their buried layers (well rules NBL.c and NBL.d). Macro rows are snapped to the
placement rows, so stacked macros stand up to one row height further apart.

5.2 Power grid
--------------

Signals use Metal1 to Metal5. The power grid has Metal1 rails joined by
stacked vias to TopMetal1 straps (4 um wide, 75.6 um pitch) that carry the
block's supply pins, VSS first and VDD 8 um east of it in each pitch. Over
each upright SRAM, Metal5 straps cross its Metal4 supply pins and join
TopMetal1. Over the turned SRAMs the Metal4 supply pins run along Metal5, so
TopMetal1 drops stacked vias onto them directly, and the TopMetal1 offset is
the middle of the range of offsets at which straps of both nets cross every
such pin, which leaves the short pins a margin on both sides. No Metal5 strap
runs over the standard cells, which leaves Metal5 to signals. TopMetal2 is
left to the chip.

6. Budgets
==========

6.1 Area
--------

The clock tree, timing repair and hold buffers add to the synthesized cell
area. Run R08 measured the growth from the synthesized netlist, with every
flop counted as its scan twin (1,607,449 um2), to the final layout (1,757,011
um2) as 1.093. The floorplan generator sizes the core from that figure:

.. code-block:: text

   core area = (1.093 x synthesized cell area + 1.584 mm2) / 0.622

The outline of 5.5 mm2 is the 62% die at 3:2 of run R08's final areas, which
comes to 5.49 mm2. Sizing at 62.2% leaves room for the snap of the die to
rows and sites and for small changes of the netlist, and keeps the final
utilization within 61 to 63% for a growth of 1.06 to 1.12. The generator
fails, rather than growing the die, when the macro arrangement does not fit
or the die exceeds the outline.

6.2 Latency
-----------

The candidate table is read by the ranking only after the last update of a
frame, so the latency from the last pixel pair to the last output beat is the
pipeline's latency plus 511 cycles of ranking reads. The budgets of the units
are listed below.

================ ======= =====================================================
Unit             Cycles  Note
================ ======= =====================================================
lle_pixin        2
lle_linebuf      3
lle_conv         10      8, plus two pairs of flush after the last pair
lle_ridge        20
lle_cand         4       Ends with ``rank_start``
lle_rank         518     From ``rank_start`` to the last beat
lle_calib        4
lle_axis_out     2       Into the skid buffer and out on ``prof_*``
Total            563     Against 600
================ ======= =====================================================

The budget of the plan was 79 cycles of pipeline plus 511 of reads (590).
The units came in shorter, mainly the ridge solver (20 cycles against 40),
so the ranking starts about 39 cycles after the last pixel pair and its last
beat leaves about 563 cycles after it. The next frame's ``pix_sof`` can come
513 cycles after the last pair, so the ranking overlaps the next frame's
first rows. The table is idle during those rows (centre rows start at 3), so
the two never meet. The bench measures the figure (``latency_cycles``).

6.3 Overflow bound
------------------

At the smallest ROI (8 rows) the next frame first updates the table after its
first six rows and one pair, 512 + 6 x 512 + about 60 cycles after the
previous frame's last pair. The ranking needs about 590 of these cycles, so
``prof_tready`` can be low for about 3,070 cycles before the next frame must
be skipped.

7. Wire parasitics and stage margins
====================================

7.1 Wire RC
-----------

The flow's placement, clock tree and global route estimate wire parasitics
from a table fitted to OpenRCX extraction of a routed layout (run R08), not
from the platform's values, whose wire resistance is 1.4 to 5.8 times the
extracted one. ``scripts/rc_fit.py`` fits each net's extracted capacitance,
at the slow corner (the kit's nominal rules times 1.12, as sign-off takes
them), by non-negative least squares to its routed length per layer, split
into length with no same-layer neighbour and length beside another net's
wire one and two tracks away. Resistance per um comes from the same fit of
wire resistance, and via resistance from the cuts. The flow takes each
layer's mean at the layout's average neighbour run, and the signal and clock
wire values are the length-weighted means over the layers that each uses.
The fit leaves out via and pin capacitance, wires of the same net running
alongside, and coupling as a separate element, which is folded into ground
capacitance. Metal1 and TopMetal1 carry no routed signal and keep the
platform's values. ``make correlation`` holds the estimate from the final
routed wires to extraction: aggregate capacitance within 5%, 90% of the
nets over 200 um within 10%, and the 200 worst setup endpoints within
150 ps (record ``r12_correlation.rst``).

7.2 Stage margins
-----------------

Placement, clock tree and global route each predict the final setup WNS as
their own WNS less a margin. The WNS that the margin applies to is timed
under the stage model (``flow/stage_model.tcl``), which the stage report
applies after its own reports. The model holds ``scan_en`` at 0, because
the extracted WNS that is predicted is timed in ``func``, while the flow's
constraints time ``scan_en`` as data at the core period so that repair sees
the shift paths. Without it a shift path into the line buffer set the
placed WNS of ``lle_1lane`` (0.145 against 0.163 ns). Clocks stay as each
stage has them, ideal at placement and propagated from the clock tree on.

A planned SRAM clock arrival at placement was also tried and not taken. A
lead of 0.3 ns on the SRAM clock pins lifts the SRAM read paths of both
blocks alike, and the spread of the placement error between them grew from
124 to 274 ps (142 ps at 0.15 ns). The spread comes from the data paths,
which the repair after the clock tree rewrites across the block, and not
from clock arrival (record ``r23_stage_margins.rst``).

``scripts/stage_margins.py`` takes the margin of each stage as the middle
of the range in which every run's prediction lies at or below its
extracted WNS by at most 0.15 ns, and applies each run's own margins to
the others (leave one out). The margins of set-up 1.3 come from the final
layouts of ``lle`` and ``lle_1lane`` in run R22, on the current wire RC.
They are -0.114 ns at placement, which reads pessimistically, and +0.039
and +0.060 ns at the clock tree and global route. The errors are 13 and 136
ps at placement, 77 and 73 ps at the clock tree, and 78 and 71 ps at
global route. Leave one out meets the window at the clock tree and global
route and misses it at placement, where the two blocks' errors lie 124 ps
apart, more than half the window. The stage report writes each prediction,
and the flow stops at a stage that predicts a miss. ``make
check-stage-margins`` checks the margins on a run's own stage reports
against its extracted WNS.

Taking planned clock arrivals into placement and its repair, or keeping
the repair after the clock tree to failing paths, would change the
layouts. Either is an option for a later block and not part of this
design.

7.3 Flow set-up for later blocks
--------------------------------

``make flow-setup`` writes the set-up that later blocks receive, version
1.3, into ``build/flow/setup/``: the cell lists of the technology set-up,
the wire RC table, the stage margins with their stage model and derivation
record, the correlation record and the notes for later blocks
(``doc/flow_setup.rst``). ``flow/techsetup.py``
derives each list from the kit's slow-corner Liberty and the platform's
configuration, and only removes cells, so the kit's decks apply unchanged.
The lists and their rules are given below.

================ =============================================== ======================================
List             Cells                                           Rule
================ =============================================== ======================================
Delay cells      ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``  Every ``sg13g2_dlygate*`` cell is kept
                                                                 out, so hold is met with buffers
Weak drives      ``sg13g2_a221oi_1``, ``sg13g2_nor3_1``,         Output resistance over three times the
                 ``sg13g2_nor4_1``                               unit inverter's (4.335 kohm, first
                                                                 rise table at the slow corner)
Plain flops      ``sg13g2_dfrbp_1``, ``_2``, ``dfrbpq_1``,       Kept out of layout, because every flop
                 ``_2``, ``sg13g2_sdfbbp_1``                     must be a scan flop
Latches          ``sg13g2_dlhq_1``, ``dlhr_1``, ``dlhrq_1``,     Kept out, since no unit uses a latch
                 ``dllr_1``, ``dllrq_1``
Scan flops       ``sg13g2_sdfrbp_1``, ``_2``, ``sdfrbpq_1``,     The only flops of the layout; synthesis
                 ``_2``                                          maps to the plain twins, which the
                                                                 floorplan swaps
Clock buffers    ``sg13g2_buf_8``, ``sg13g2_buf_16``             The tree's only buffers
Clock inverter   ``sg13g2_inv_4``                                The tree's only inverter
Clock gate       ``sg13g2_slgcp_1``                              The only clock gate; ``sg13g2_lgcp_1``,
                                                                 which has no test enable, is kept out
Platform         ``sg13g2_sighold``                              Kept out as the platform keeps it out
================ =============================================== ======================================

The weak-drive rule keeps every other drive-1 cell in use. It leaves out
only the stacked NOR gates and the five-input AOI gate, whose rise
resistance is 3.2 to 4.3 times the unit inverter's, against 2.45 for the
next weakest cell (``sg13g2_o21ai_1``), so the threshold of three does not
sit on a cell. A later block that takes the set-up gets the same three cells
out, and a change of the threshold is a change of the set-up for every block
that uses it.

8. Single-lane derivative floorplan
===================================

The derivative ``lle_1lane`` wraps ``lle`` with one lane (``u_lle``), keeps
its thirteen SRAMs, pins and clocks, and is laid out by the same generator
with its own macro arrangement. Its synthesis has 67,831 cells and
1,065,192 um2 of cell area with every flop counted as its scan twin, against
105,018 cells and 1,603,249 um2 for ``lle``, so the macros take a larger
share of a smaller die. The estimate for one lane was about 67,000 cells.

8.1 Die
-------

The die is sized as in section 6.1 with the derivative's own growth. Its
first layout (run R16, sized with ``lle``'s 1.093) measured 1,181,140 um2 of
final cells against 1,064,014 um2 synthesized, a growth of 1.110. The die
and core sized from it are listed below.

=========================== ======================= =======================
Figure                      lle                     lle_1lane
=========================== ======================= =======================
Cells with scan twins (um2) 1,603,249               1,065,192
Growth                      1.093 (R08)             1.110 (R16)
Die (um)                    2,869.44 x 1,912.68     2,614.08 x 1,742.58
Die area (mm2)              5.488                   4.555
Core (um)                   2,849.28 x 1,890.00     2,593.92 x 1,719.90
Planned utilization         0.620                   0.620
Final utilization           0.618 (R15)             0.620 (R17)
Outline (mm2)               5.5                     4.6
=========================== ======================= =======================

The outline of ``lle_1lane`` is the 62% die at 3:2 of run R17's final areas
(4.556 mm2), rounded up as for ``lle``. It joined the sign-off
configuration at the derivative's RTL freeze, and the generator fails on a
die over it.

8.2 Macro arrangement
---------------------

The arrangement of section 5.1 does not fit this core. Its row of six
buffers is 2,509 um long in a core 2,582 um wide, so no turned column can
reach a north corner. Below the row and its 80 um pin channel each side edge
keeps 1,409 um, where the west edge needs 1,411 um for candidate bank 0 and
the previous profile before the register window, and the east edge 1,572 um
for two turned calibration banks. Kept whole, the row would leave two of
the larger banks without an edge.

The row buffers therefore stand in two rows of three whose pin edges face
each other across a band of logic. The upper row lies under the north edge
and the lower row stands off the edge below it, so both north corners are
free. The groups are placed as listed below.

================= ========== ==================== ===================================
Group             Edge       Orientation          Placement
================= ========== ==================== ===================================
Row buffer 0-2    north      R0, pins south       Abutted under the north edge, 380 um
                                                  from the west edge of the core
Row buffer 3-5    none       MX, pins north       Abutted below rows 0 to 2, with
                                                  203.6 um between the rows
Calibration 1     north      R0, pins south       North-east corner
Calibration 0     south      MX, pins north       South-east corner
Calibration 2     east       R270, pins west      160.5 um below bank 1
Candidate 0       west       R90, pins east       South-west corner
Candidate 1, 2    south      MX, pins north       Abutted, 80 um east of candidate 0
Previous profile  west       R90, pins east       Above candidate 0
================= ========== ==================== ===================================

The band between the row-buffer rows holds 32 placement rows (120.96 um)
inside the halos, 146,900 um2. It takes the line buffer's capture and
launch registers at both rows' pin edges, the hold buffers of the row
inputs and the rotation multiplexer, about a quarter of its area. The
vertical filters, some 100,000 um2, do not fit beside them and lie below
the lower row, next to the horizontal filters. The band opens to the east
onto the clock gap and the pixel pins, and to the west onto the logic in
front of the previous profile. The row pair stands
far enough east that the previous profile's pin edge, which runs along the
lower row's end, keeps 80 um of rows between the two halos. Calibration
bank 2 keeps the same 80 um of rows in front of bank 1's pin edge. Candidate
bank 0 and banks 1 and 2 stand as on ``lle``, with the 80 um pin channel,
because the south edge has no room for rows there.

The data then flow as on ``lle``. The horizontal filters lie below the
band and east of it, under calibration bank 1, and the ridge solver in the
south centre. The candidate update and the ranking lie in the south-west
between the candidate banks and the previous profile, and the calibration
and output units along the east edge, next to the profile window.

The north-west corner of the core, west of row buffer 0 and north of the
previous profile (0.117 mm2), stays open apart from the register pins at
its west edge. In R17's layout, the released one, the placer fills it at a
cell density of about 0.27 with 420 stages of the position delay lines of
the convolution array and the ridge solver, which are joined only by
two-pin nets, and with the register port's pin buffers. This costs no
timing (at least +3.414 ns of setup and +0.415 ns of hold through its
cells) and about 0.44% of the wire (the record of R16 and R17, section 4),
so the arrangement keeps it. A region for the register port's ``reg_clk``
registers next to their pins would shorten its read-data wire but lengthen
the crossings into the register file, which set the derivative's worst
shift-mode slack, and is not planned.

The 80 um clock gap follows row buffer 2, and ``clk`` enters at its middle
(x = 1,645.01 um), 344 um east of the die centre. The pin windows are
listed below.

=========== ====== ====================== ======
Pins        Edge   Region (um)            Ports
=========== ====== ====================== ======
Pixel       north  1,615.01 to 1,675.01   13
Profile     east   241.11 to 575.90       68
Register    west   1,462.59 to 1,713.68   83
Test        south  1,694.85 to 1,797.68   34
=========== ====== ====================== ======

8.3 Timing and supply figures
-----------------------------

The figures that decided the arrangement are listed below against those of
``lle``'s floorplan.

============================================ =============== ===============
Figure                                       lle             lle_1lane
============================================ =============== ===============
``clk`` entry to farthest core corner (um)   3,418           3,347
Pin edges facing rows at the halo            11 of 13        12 of 13
Longest way from a pin to a row (um)         304             300
Rows outside the halos (mm2)                 3.376           2.345
Cell density in those rows after growth      0.52            0.50
TopMetal1 offsets that reach every turned    15.54 to 40.58  41.28 to 58.56
macro's supply pins (um)
Strap offset (um)                            28.06           49.92
Highest sizing utilization that fits         0.634           0.655
============================================ =============== ===============

``lle``'s tree reached 3,418 um with 2.369 ns of insertion at the slow
corner (run R15), so the shorter reach of ``lle_1lane`` is expected to stay
under the 3.0 ns cap with the same tree settings. At the slow corner an SRAM
gives its read data 6.8 to 7.0 ns after its clock, which leaves about
0.43 ns for the wire to the capture register (section 4). Every pin edge but
candidate bank 0's faces rows at the 40 um halo. The south 36% of candidate
bank 0's pin edge, along bank 1's end, lies up to 300 um from a row, as on
``lle``, where this bank's read path set the final setup WNS of +0.295 ns
(run R12).

The arrangement still fits a die sized for 65.5% (2,540.16 x 1,693.44 um),
where the test window closes, so the outline and not the macros bounds the
die of ``lle_1lane``. ``lle``'s arrangement fits its netlist up to 63.4%,
where the profile window closes.

The turned macros are candidate bank 0 and the previous profile, at the
west edge as on ``lle``, and calibration bank 2 at the east edge. The range
of strap offsets that reaches all their supply pins is 17.3 um wide
(25.0 um on ``lle``), and its middle leaves 8.6 um on both sides. The lower
row-buffer row (MX) and calibration bank 1 (R0) are upright and take the
Metal5 macro grid of section 5.2. The range holds for the strap order of
section 5.2, VSS first in each pitch. With VDD first it would shrink to
0.64 um.

8.4 Budgets at one lane
-----------------------

At one lane a row takes 1,024 cycles and the idle row after a frame as
many, so the next ``pix_sof`` comes at least 1,025 cycles after the last
pixel and the ranking never overlaps the next frame. The pipeline depth is
that of section 6.2 with one more cycle in the window, which gives the
figures below. The specification states them, and the one-lane bench
measures them.

=================================== ================ ================
Figure                              Two lanes        One lane
=================================== ================ ================
Cycles per profile                  (R + 1) x 512    (R + 1) x 1,024
Last pixel to last beat (cycles)    563              564
Hold of ``prof_tready`` from which  3,069            6,653
the next frame is skipped (8 rows)
=================================== ================ ================

9. Revision B by functional ECO
===============================

Revision B adds the read-only register POINTS (interface section 4.2) and
moves the revision byte of ID to 0x02. It is made as an ECO on the released
routed database of ``lle``, which ``make`` still rebuilds from the released
sources (final DEF sha256 47b9eb5c). The change is kept as patches in
``eco/`` that ``make`` applies to a copy of the sources in
``build/eco1/src``, and the result is the level ``lle_eco1`` with its own
design description and sign-off configuration.

9.1 Logic
---------

The count lives in ``lle_axis_out``, on that unit's gated clock, whose
enable holds ``prof_tvalid``, so the edge that ends the transfer of the last
beat is never gated off. A running count of ten flops adds the points of
each transferred beat, and the ten flops of POINTS take the total when the
beat with ``prof_tlast`` is transferred. The register file reads POINTS
through its existing read multiplexer into ``access_rdata``, so no crossing
changes. A count on the clock of ``lle_calib`` or ``lle_regs`` would miss the
last beat, since those gates close before it is transferred.

9.2 ECO steps
-------------

The patched copy is synthesized with the unchanged synthesis script. A
script compares the resynthesized netlist with the released synthesis
register by register (names match, gate and net names do not). The changed
registers are the points that the equivalence check of the two netlists
refutes, together with every register whose new cone reads a new
register. The script also reports how much of the resynthesized netlist
outside those cones has no structural equal in the released synthesis,
since such restructuring falls to the equivalence proofs. Only the cones of
the new and changed registers are taken, from the resynthesized netlist.
Grafted into the released synthesis, they must first give a netlist that
is proved equal to the resynthesized one, so no changed register can be
missed.

The database steps are as follows.

1. The released final database is read.
2. The cones are copied in, and their inputs are joined to the nets of the
   released registers, ports and macros of the same name. Every new flop
   is the scan twin of its synthesized cell. The old gates left without a
   load are swept.
3. Each new flop is clocked from a leaf of the output unit's gated clock
   with a free place under the fanout limit of 8, the leaves nearest the
   unit's own flops first, or from a new leaf buffer of the tree's leaf
   size on the nearest branch with room. Its reset and scan enable come
   from the nearest net of the same tree with a free place, or from a new
   buffer of that net's driver size.
4. Each new cell starts at the mean of the placed cells it connects to, a
   flop at the mean of its leaf's sinks. Every filler leaves, every
   released cell is locked, and the new cells are legalized. A new leaf
   buffer is then centred on its flops.
5. The new flops are spread over the ``clk`` chains so that the chains
   still differ by at most one flop. Each is linked in ahead of the chain
   flop nearest to it.
6. Timing is repaired on the new cells alone, with every released cell
   held and locked and every net that reaches no new cell held.
7. The nets whose pins changed lose their wires and are routed
   incrementally, antennas are repaired, and the fillers are put back,
   which gives the released fillers wherever nothing changed.
8. The database, DEF, netlist and GDS are written, with a list of the
   cells added, removed and moved and of the chain links.

The [frozen] table of the sign-off configuration starts from the released
database and keeps ports, pins, pin order, outline, placement and clock
tree, with the added flops, the new leaf buffer and the removed cells
listed as exceptions, which ``make`` holds to the ECO's change list. Goals
bound the cells added, removed, resized and moved and the nets rerouted.
The project's own check of stage margins does not apply to this level,
which has no placement, clock tree or global route of its own.
