.. ----------------------------------------------------------------------------
.. r03_clock_tree.rst    Clock tree of clk, insertion and skew
.. ----------------------------------------------------------------------------

R03 Clock tree of clk: buffer sizes, spacing, trunk layers and skew bound
=========================================================================

The first tree of ``clk`` reached a mean arrival of 4.38 ns at the slow
corner and a latest arrival of 4.52 ns, with 1.31 ns of skew. The flops sat
32 to 40 cells deep behind the north-centre entry. The tree was built from
``sg13g2_buf_4`` and ``sg13g2_buf_8`` with at most 151 um between cells
(the tool raised the asked 100 um to 40 rows), so the 3.5 mm from the entry
to the far corners took some 20 repeaters before the branching began. Each
stage costs about 0.12 ns at the slow corner. The tree builder also spent
skew on the SRAM read paths: the 23 SRAM clock pins were clocked 1.1 ns
ahead of their registers, against the 0.3 ns that the plan allows.

The tree is now built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with
300 um between cells, its trunks are routed on Metal4 and Metal5 (a quarter
of Metal2's resistance, set before the tree so that the builder prices them
so), and the tool's skew bound is 0.3 ns. The flops are 16 to 20 cells
deep. The eleven clock gates are reached 0.96 to 1.80 ns after the entry,
against 1.89 to 3.76 ns before.

Trials on the placed database (same placement, clk sinks measured midway
between early and late arrival, placement parasitics):

====================================  ========  ========  ========  =========
Tree                                  mean      latest    skew      SRAM lead
                                      slow ns   slow ns   slow ns   slow ns
====================================  ========  ========  ========  =========
buf_4/8, 151 um, no bound (before)    4.38      4.52      1.31      1.1
buf_4/8, 151 um, skew 0.4             3.66      3.73      0.39      0.33
buf_8/16, 300 um, skew 0.4            2.34      2.38      0.37      0.33
buf_8/16, 500 um, skew 0.4            2.30      2.36      0.41      0.35
buf_8/16, 300 um, skew 0.3            2.42      2.46      0.28      0.25
buf_8/16, 300 um, M4-M5, skew 0.4     2.23      2.28      0.39      0.33
====================================  ========  ========  ========  =========

The flow's tree (buf_8/16, 300 um, Metal4 and Metal5 trunks, skew 0.3),
from ``scripts/check_clock_tree.tcl`` on the CTS database:

.. code-block:: text

   mode func, clock clk: 11210 flop and 23 SRAM clock pins
   slow  insertion 2.423 ns, skew 0.304 ns, earliest 2.119 ns, flop mean 2.392 ns
   fast  insertion 1.075 ns, skew 0.143 ns, earliest 0.932 ns, flop mean 1.055 ns
   worst SRAM lead over its own registers 0.273 ns (slow)

Stage timing at CTS: setup WNS +0.341 ns at slow, hold WNS +0.191 ns at
slow and +0.091 ns at fast, against -0.023 / +0.260 / +0.100 ns before.
The same check fails on the first tree (``clock_check_old_tree.txt``):
insertion 4.517 ns, skew 1.309 ns and every SRAM pin leading by 1.09 to
1.18 ns. A larger spacing than 300 um gained little and raised the skew, so
it was not taken. No hand-built trunk was needed. The reg_clk tree (86
sinks) still has 10 levels and 1.3 ns of latency; no limit applies to it.
