.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst    First full-size synthesis and LANES
.. ----------------------------------------------------------------------------

==========================================
R01 First full-size synthesis and LANES
==========================================

The whole RTL was synthesized at LANES = 2 for the slow corner at 8.0 ns
(``make synth``, 8 threads, about 50 s, peak 659 MB). Registers keep their
names and polarity, and are mapped to plain flip-flops that the floorplan
swaps for their scan twins.

.. code-block:: text

   cells 105088
   registers 11296
   area 3026216.231          (13 macros included)
   worst slack -1.2849       (ideal clocks, fan-out wires, before repair)

The cells by unit are listed below (logic is counted with the unit that
reads it, so the split is an estimate).

============ ======= ====== =========== ================
Unit         Cells   Flops  Area (um2)  With scan (um2)
============ ======= ====== =========== ================
u_conv       51,408  3,478  625,207     676,163
g_lane[0]    12,736  2,230  212,859     245,403
g_lane[1]    12,382  2,010  201,029     230,321
u_rank       12,210  1,174  158,783     175,853
u_calib      11,272    874  139,640     152,486
u_regs        2,416    551   42,713      50,711
u_cand          926    402   24,223      30,174
u_axis_out      849    135   12,690      14,649
u_linebuf       292    263   13,176      16,994
u_regport       283     84    5,747       6,966
u_pixin         263     91    5,891       7,212
Total       105,075 11,296 1,442,419   1,607,449
============ ======= ====== =========== ================

LANES decision
==============

At two lanes the block has 105,088 cells against the planned 105,000. At
one lane the convolution array synthesizes to 26,154 cells (measured on the
unit alone) and one ridge solver of about 12,500 cells goes, so the block
would have about 67,000. LANES stays at 2, the value nearest the estimate.
The count is also well inside the 150,000 cells that one sign-off run fits
on this machine and the locked ceiling of 210,000.

Die size
========

The core is sized from the synthesized cell area with scan flops
(1.607 mm2) times 1.2, plus the SRAMs (1.584 mm2), at 62%:

.. code-block:: text

   core = (1.2 x 1.607 + 1.584) / 0.62 = 5.66 mm2  ->  about 2,910 x 1,940 um

At that size the centred row of row-buffer SRAMs came within 35 um of the
east calibration column, less than the 40 um channel. The floorplan
generator grows the die in 1% steps until every channel fits, which gave a
die of 2,988.48 x 1,992.06 um (5.95 mm2, aspect 1.5002) and a planned final
utilization of 60.1%. This is 1.9 points under the 62% target and is listed
as open.

Not checked here
================

Timing before placement was not judged (ideal clocks and fan-out wires).
LANES = 1 was not synthesized as a whole block.
