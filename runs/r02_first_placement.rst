.. ----------------------------------------------------------------------------
.. r02_first_placement.rst    First placement at full size
.. ----------------------------------------------------------------------------

==================================
R02 First placement at full size
==================================

The synthesized netlist of R01 was floorplanned, swapped to scan flops (all
11,296), placed, stitched into 16 chains by location and placed again
(``make place``, 8 threads, about 2 minutes). The 13 SRAMs sit in their
planned slots and orientations, and every SRAM supply pin carries a via.

Timing at the slow corner, with ideal clocks, 5% derates and 240 ps of
uncertainty:

=============== =========== =========== ===============================
Corner          Setup WNS   Setup TNS   Hold WNS (TNS)
=============== =========== =========== ===============================
slow            +0.137 ns   0           -0.620 ns (-55.9 ns)
fast            +2.046 ns   0           -0.250 ns (-23.0 ns)
=============== =========== =========== ===============================

The placed slack is within 5% of the period (WNS no worse than -0.40 ns),
so no RTL change was needed for long paths.

SRAM paths
==========

The SRAM read paths bind. The worst is ``u_rank.u_prev`` into
``prev_q[20]`` at +0.115 ns, then ``u_cand.g_bank[0]`` into ``word_q`` at
+0.160 ns. Paths from registers into SRAM inputs have at least +0.6 ns. The
five worst SRAM input paths start at ``scan_en``, which only the flow's own
constraints time.

Hold at SRAM inputs (DR-9)
==========================

.. code-block:: text

   SRAM input pins 3204, short of the 0.10 ns hold margin 268,
   hold owed 78.84 ns, worst slack -0.620 ns

With ideal clocks, 268 of the 3,204 SRAM input pins miss the 0.10 ns hold
margin by 78.8 ns in total. The first clock tree (R03) repaired them with
838 hold buffers in all.

Other figures
=============

Utilization after placement is 56.0% (cells over the core), against 60.1%
planned for the final layout. The 16 chains hold 747 or 748 flip-flops
(chains 0 to 14, ``clk``) and 86 (chain 15, ``reg_clk``). No chain ends on
the first stage of a synchronizer.

The longest recovery path runs from the core reset synchronizer through a
chain of 22 buffers to ``u_axis_out`` (5.23 ns of 7.43 ns). It meets, but
the reset tree is built by repair alone.
