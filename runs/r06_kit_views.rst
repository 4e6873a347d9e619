.. ----------------------------------------------------------------------------
.. r06_kit_views.rst    SRAM views from the kit
.. ----------------------------------------------------------------------------

============================
R06 SRAM views from the kit
============================

After R04 the flow's own pending check failed on 192 ``max_capacitance``
violations at the ``A_DOUT`` pins of the three 512x64 SRAMs. The flow read
the SRAM Liberty from the flow platform, whose copy of that view declares

.. code-block:: text

   max_capacitance : "6.4e-14" ;

in pF, a limit that no load can meet, while the kit's own view gives 0.064.
The sign-off electrical check, which reads the kit's view, passed on the
same layout. The technology set-up now takes every SRAM view (Liberty and
LEF) from the kit first and from the platform only where the kit has none.

The whole flow was rerun from synthesis at commit a35a32c (7 minutes 15
seconds on 8 threads).

======================== ========= =========
Final figure             R04       R06
======================== ========= =========
Setup WNS, slow          +0.403    +0.541
Hold WNS, slow           +0.304    +0.342
Hold WNS, fast           +0.102    +0.140
Capacitance violations   192       0
Router markers           0         0
Utilization              0.571     0.571
======================== ========= =========

The placed setup slack moved from +0.137 to -0.032 ns (ideal clocks). The
worst placed paths are SRAM reads into the capture registers, with 7.00 ns
from ``A_CLK`` to ``A_DOUT`` of ``u_cand.g_bank[0]``; the two runs' SRAM
read delays were not compared pin by pin. After the clock tree, whose SRAM
clocks lead their registers by up to 0.3 ns, setup is met with +0.453 ns.
The utilization is unchanged and stays open.

Hold buffers by destination
===========================

``make hold-buffers`` follows each hold buffer of the final netlist to the
pin that its chain drives (DR-9):

.. code-block:: text

   hold buffers 2580
     sram   945
     port   65
     flop   1439
     logic  131

The SRAM inputs take 945 buffers, about one for every three of the 3,204
SRAM input pins.

Own checks of the final layout
==============================

``make signoff`` ran the project's own checks on R06's final layout:

.. code-block:: text

   slow  insertion 2.323 ns, skew 0.408 ns, earliest 1.915 ns, flop mean 2.224 ns
   fast  insertion 1.006 ns, skew 0.163 ns, earliest 0.843 ns, flop mean 0.972 ns
   worst slew on the tree 0.128 ns at u_regs.u_clkgate.u_cell/GCLK
   utilization 0.5709 (band 0.59 to 0.65): FAIL
   SCAN SHIFT PASS: 16 chains
   RESET X PASS: 600 samples of the control outputs, none unknown
   equivalence: proved (exit 0)

The SRAM clock pins lead their registers by 0.101 to 0.282 ns at the slow
corner, inside the 0.3 ns that the plan allows.

Size at 62%
===========

On this layout the standard cells take 1,753,267 um2 and the SRAMs
1,583,797 um2. At 62% utilization and 3:2 these give

.. code-block:: text

   core = (1,753,267 + 1,583,797) / 0.62 = 5.382 mm2  ->  2,841 x 1,894 um
   die  = core + 10.08 um left and right, 11.34 um top and bottom
        = 2,862 x 1,917 um (5.49 mm2)

against the 2,988.48 x 1,992.06 um die of the layout. The south edge alone
needs about 2,902 um (three candidate-table SRAMs, one calibration SRAM, the
channels and the test-pin window), and the row-buffer row with the east
calibration column about 2,958 um, so the present macro arrangement cannot
reach 62%.
