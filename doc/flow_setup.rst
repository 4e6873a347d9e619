.. ----------------------------------------------------------------------------
.. flow_setup.rst    Flow set-up 1.3 for later blocks
.. ----------------------------------------------------------------------------

============================
Flow set-up for later blocks
============================

Later blocks on IHP SG13G2 take the flow set-up of ``lle``, version 1.3.
``make flow-setup`` writes it into ``build/flow/setup/`` from the committed
files, and each block then runs the same stages of the flow with it. The
set-up restricts the kit and does not change it, so the kit's decks apply
unchanged.

1. Contents
===========

The set-up holds the files below.

========================== ===================================================
File                       Contents
========================== ===================================================
``VERSION``                1.3
``cells.json``             cells kept out of optimization (delay cells, weakest
                           drives), scan flops, clock buffers, clock inverter
                           and clock gate
``rc_table.json``          per-layer wire R and C and via R fitted to OpenRCX
                           extraction, slow corner
``stage_margins.json``     setup margins of placement, clock tree and global
                           route, their stage model's checksum, and the
                           derivation with leave one out
``stage_model.tcl``        the timing model of the figure that the margins
                           apply to
``r12_correlation.rst``    record of the wire RC fit
``r23_stage_margins.rst``  record of the stage model and the margins
``flow_setup.rst``         these notes
========================== ===================================================

2. Stage margins
================

Each stage report times its database under the stage model, which holds
``scan_en`` at 0 so that the figure is timed in ``func`` as the extracted
slack is, and writes the result as ``setup_wns_model``. The stage's
prediction of the final setup WNS on extracted parasitics is that figure
less the stage's margin (``setup_wns_predicted``). The flow stops at a stage
whose prediction is below zero. On the final layout ``make
check-stage-margins`` checks that the extracted WNS lies at or above each
prediction by at most 150 ps.

The margins and the window that they leave are listed below. The errors
are the extracted WNS less the prediction on the two signed-off blocks,
and the window left is what remains of 0 to 150 ps below the smaller error
and above the larger one.

========== ========== ============== ============== ==========================
Stage      Margin     Error on       Error on       Window left (below, above)
           (ns)       ``lle`` (ps)   ``lle_1lane``
                                     (ps)
========== ========== ============== ============== ==========================
place      -0.114     13             136            13 ps, 14 ps
cts        +0.039     77             73             73 ps, 73 ps
grt        +0.060     78             71             71 ps, 72 ps
========== ========== ============== ============== ==========================

A placement figure above its prediction is normal, because placement is
timed with ideal clocks and before the repair that follows the clock tree.
The placement margin is the weakest of the three. Its errors on the two
blocks lie 124 ps apart, so either block's margin alone misses the window
on the other (errors of 198 and -48 ps), and a later block's placement
error may fall outside the window. Plan by the clock-tree and global-route
predictions, whose errors agree within 7 ps, and take the placement
prediction as a first estimate. The cause is described in the margin
record. The placement spread is an open item of the project.

3. What must stay as it is
==========================

The margins hold only for a flow that times and builds as the one that
gave them. A later block keeps the following as they are, or derives its
margins again from two or more of its own runs with ``make stage-margins``.

* The stage model (``stage_model.tcl``) and the stage report's timing of
  each stage: ideal clocks and placement parasitics at placement,
  propagated clocks from the clock tree on, global-route parasitics at
  global route, the slow corner, 240 ps of setup uncertainty and 5% OCV.
* The wire RC table and the set-RC file that the flow makes from it.
* The stages of the flow and their repair: timing-driven global
  placement, the clock tree with sink clusters of 8 and a skew bound of
  0.3 ns, setup and hold repair after the clock tree with a hold margin of
  0.1 ns, and repair after global route.
* The extracted side as sign-off times it: the kit's OpenRCX rules at the
  slow corner, ``func`` mode, propagated clocks, OCV with CRPR, and port
  budgets counted from the mean clock arrival.

The margins were derived on blocks of about 68,000 and 105,000 cells with 13
SRAMs at 125 MHz, whose worst paths are SRAM reads. A block whose worst
paths are of another kind should check its first run against the margins
before it relies on them.
