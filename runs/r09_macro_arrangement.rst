.. ----------------------------------------------------------------------------
.. r09_macro_arrangement.rst    New SRAM arrangement at 62% utilization
.. ----------------------------------------------------------------------------

===============================================
R09 and R10 New SRAM arrangement at 62%
===============================================

R08 finished at 56.5% utilization because the macro edges, not the cell
area, set the die (plan section 5.1). The arrangement was redesigned from the
edge lengths of a 62% core, and the die is now sized from the growth that
R08 measured (1.093 from the synthesized netlist with scan twins to the
final cells) at 62.2%, without growing it to fit. Both runs used the
netlist of commit a2b7808 with the platform's wire RC, from the floorplan
through global routing, and R09 through the final layout. They were judged
at placement and global route before any routing.

R09 placed the new arrangement with 40 um channels everywhere. Its global
route ended with 30 tracks over the adjusted capacity on 21 gcell edges,
all still with free tracks:

.. code-block:: text

   [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
   Metal2          333616        118234           35.44%             0 /  2 / 29

The review of the arrangement (design review DR-19) traced 19 of these edges
to the 40 um channel between candidate bank 0's pin edge and the west end of
bank 1, the only way out for 110 connected pins against about 100 usable
tracks, and found the corner between row buffer 5 and calibration bank 2 at
capacity. R10 widened both channels to 80 um, which moved the row buffer
and the ``clk`` entry 40 um west and narrowed the test-pin window to 390 um,
and put the TopMetal1 strap offset in the middle of its working range
(DR-21).

The figures of both runs are listed below. Setup and hold are from the
stage reports at the slow corner (hold also at the fast one).

========================== ================ ================
Figure                     R09              R10
========================== ================ ================
Die (um)                   2,869 x 1,913    2,869 x 1,913
Die area (mm2)             5.488            5.488
Setup WNS, place           +0.152           +0.175
Setup WNS, clock tree      +0.280           +0.479
Setup WNS, global route    +0.303           +0.516
Hold WNS, global route     +0.225 / +0.100  +0.202 / +0.098
Overflow, global route     30 tracks        0
Utilization, global route  0.617            0.616
Setup WNS, final           +0.340           not routed
Hold WNS, final            +0.226 / +0.101  not routed
Router markers, final      0                not routed
Utilization, final         0.618            not routed
========================== ================ ================

In R09 the worst path at global route was candidate bank 0's read into
``u_cand.word_q[1]`` (0.30 ns), whose clock pin arrived 0.08 ns after its
capture register. R10 placed the registers by unit as the plan intends
(``runs/r10_units_place.png``, registers coloured by unit: row-buffer
capture and vertical filters under the row macros, ridge lanes in the
south, candidate update and ranking in the south-west, calibration and
output beside the east column and the profile window). R10 was not routed,
because its netlist was superseded by the RTL of review cases 5 and 6 and
the fitted wire RC, which R11 lays out. The well rules at the abutments
were not checked in these runs.

The generator's two refusals were each seen once on the R12 netlist: sized
for 66% the die of 2,784 x 1,856 um leaves a profile window of 65.7 um and
fails ("the macro plan does not fit the die"), and sized for 60% the die
of 5.685 mm2 fails against the outline of 5.5 mm2.
