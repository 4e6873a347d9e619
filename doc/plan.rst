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
insertion delay is 2.421 ns and the skew 0.363 ns at the slow corner (run
R08); a first tree of smaller buffers at 150 um gave 4.5 ns (run R03). The insertion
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
block's supply pins. Over each upright SRAM, Metal5 straps cross its Metal4
supply pins and join TopMetal1. Over the turned SRAMs the Metal4 supply pins
run along Metal5, so TopMetal1 drops stacked vias onto them directly, and the
TopMetal1 offset is the middle of the range of offsets at which straps of
both nets cross every such pin, which leaves the short pins a margin on both
sides. No Metal5 strap runs over the standard cells, which leaves Metal5 to
signals. TopMetal2 is left to the chip.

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
their own WNS less a margin. ``scripts/stage_margins.py`` takes the margin
of each stage as the middle of the range in which every run's prediction
lies at or below its extracted WNS by at most 0.15 ns, from runs R11 and
R12. The margins apply to WNS alone, because the stage reports keep only a
few paths, and repair, hold buffers and the ECO change the endpoints
between the stages. Placement reads pessimistically (margin -0.124 ns), the
clock tree and global route slightly optimistically (+0.036 and +0.053 ns).
The stage report writes each prediction, and the flow stops at a stage that
predicts a miss. ``make check-stage-margins`` checks the margins on a run's
own stage reports against its extracted WNS.

7.3 Flow set-up for later blocks
--------------------------------

``make flow-setup`` writes the set-up that later blocks receive into
``build/flow/setup/``: the cell lists of the technology set-up (delay and
weak cells kept out, scan flops, clock buffers, inverter and gate), the
wire RC table, the stage margins and the correlation record.
