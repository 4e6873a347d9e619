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
