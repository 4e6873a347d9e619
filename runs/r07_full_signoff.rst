.. ----------------------------------------------------------------------------
.. r07_full_signoff.rst    First full sign-off of the final layout
.. ----------------------------------------------------------------------------

=============================================
R07 First full sign-off of the final layout
=============================================

``make signoff`` ran the project's own checks and then the whole
``signoff run signoff/lle.toml`` on R06's final layout (commit 72400d6, the
testbench being extended at the same time), in 2 hours 9 minutes. The
verdict was

.. code-block:: text

   SIGNOFF FAIL lle (not signed off): 27 passed; failed: ir, drc, record;
   not applicable: frozen, rebuilt, levels, faults

Every other check passed, among them bench (16 items), coverage, mutants,
gatesim (24), equiv, rtl, structure, crossings (8), slack (39 items, both
modes at the slow, typical and fast corners), clocks, electrical, sdc,
constrained, exceptions, placement, macros, grid, routing, antenna, power
and lvs (12). The main figures are

.. code-block:: text

   setup_slack_ns 0.529       hold_slack_ns 0.127  (func, fast)
   setup_slack_shift_slow 1.900   hold_slack_shift_fast 0.133
   clock_latency_ns 2.325     clock_skew_ns 0.184   port_skew_ns 0.091
   clock_slew_ps 44.4         power_mw 94.9 (typical, workload run)
   utilisation_pct 57.1       die_area_um2 5,953,231

Failures
========

``drc`` found 44 markers of three well rules, all in the 1.0 um gaps between
the abutted row-buffer SRAMs (x = 647.94, 1051.62, 1939.14 and 2342.82 um):

.. code-block:: text

   fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay
        regions (different net) is 3.2 um' at (2342.82, 1798.76) ...
   fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and
        NWell (different net) is 2.2 um' ...
   fail rule/NW.b1: 12 of '5.1.NW.b1 : Min. PWell width between NWell
        regions (different net) is 1.8 um' ...

The gap had been set to 1.0 um in R04 to clear Metal1 to Metal4 spacing
between the macros, without regard to the wells. It is now 3.4 um, which
leaves 3.2 um of PWell between the macros' buried layers even where they
reach the edges. The router and the flow's checks do not see well rules, so
only the next full sign-off will show whether the new gap is clean.

``ir`` failed on a configuration fault, not on a drop:

.. code-block:: text

   error drop/VSS: power.sources: ['TopMetal1', 2133.26, 265.0] lies on no
         wire of VSS

One VSS strap at x = 2133.26 um is short (10.7 to 246.3 um, beside the
south-east calibration SRAM), but the feed-point generator took every strap
to span the whole core and put 12 sources on it where it does not reach.
The generator now keeps each strap's own extent, and its check fails on the
old configuration (``VSS: 12 sources lie on no strap crossing``). The drop
of VDD, which was judged, is 0.57 mV (0.05%) at 94.9 mW with 546 feed
points.

``record`` needs a committed ``runs/signoff.csv`` made by a whole run with
``--record``. None exists yet, and the layout changed after this run.

The project's own ``check-utilization`` failed as expected (0.571 against
0.62 +- 0.03). The clock, feed-point, scan-shift, reset and equivalence
checks passed.
