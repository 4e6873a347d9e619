.. ----------------------------------------------------------------------------
.. release_notes_1_3.rst    Release notes of the flow set-up 1.3
.. ----------------------------------------------------------------------------

=====================================
Gypsophila-LLE Release Notes, 1.3
=====================================

1. Release 1.3
==============

Release 1.3 is the flow set-up that later blocks receive, version 1.3. It
changes how the stage reports time the figure that the stage margins apply
to, and it derives the margins from both signed-off blocks, ``lle`` and
``lle_1lane``, on the current wire RC. No RTL, constraint, floorplan or
layout script changes, and the three levels keep their released layouts:
``lle`` 1.0 (final DEF sha256 47b9eb5c), ``lle_1lane`` 1.1 (f993a12e) and
revision B, ``lle_eco1`` 1.2 (d53c757a).

Release 1.3 is built and signed off by run R24, ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 45fd02b with an empty
``build/`` (record ``runs/r24_release_1_3.rst``). It rebuilt all three
levels to their released DEFs and ended in SIGNOFF PASS at all three,
``lle_eco1`` with 31 checks and ``lle`` and ``lle_1lane`` with 29 each,
with every own check passing. ``--record`` left ``runs/signoff.csv``
unchanged. The stage model and the margins come from run R23 (record
``runs/r23_stage_margins.rst``), which worked on the databases of R22.

2. Stage model and margins
==========================

Each stage report now times the figure of its margin under the stage model
(``flow/stage_model.tcl``), which holds ``scan_en`` at 0, so that placement,
clock tree and global route are timed in ``func`` as the extracted slack
is. Clocks stay ideal at placement. The margins, the errors on both blocks
(extracted WNS less the prediction) and the spread of the stage's WNS less
the extracted WNS between the blocks are listed below.

========== ========== ============== ============== ======== ===============
Stage      Margin     Error on       Error on       Spread   Leave one out
           (ns)       ``lle`` (ps)   ``lle_1lane``  (ps)     errors (ps)
                                     (ps)
========== ========== ============== ============== ======== ===============
place      -0.114     13             136            124      -48, 198 (miss)
cts        +0.039     77             73             4        79, 71
grt        +0.060     78             71             6        82, 68
========== ========== ============== ============== ======== ===============

With the margins of 1.0 the errors were 3, 74 and 71 ps on ``lle`` and 144,
70 and 64 ps on ``lle_1lane``. The placement spread fell from 141 to 124
ps and stays above the aim of 75 ps, so either block's placement margin
alone misses the window on the other. The cause, found endpoint by
endpoint in run R23, is the setup and hold repair after the clock tree,
which rewrites the data paths of each block and sets its final worst path.
A planned SRAM clock lead at placement and a trial repair in the placement
report both widened the spread. The open item is listed in
``signoff/pending``.

``make flow-setup`` now hands out the stage model, the version, the margin
record (``runs/r23_stage_margins.rst``) and the notes for later blocks
(``doc/flow_setup.rst``), which give the window that each stage leaves and
what a later block must keep as it is.

3. Corrections of release 1.2
=============================

* The shift setup slack of ``lle_eco1`` (+1.105 ns) is on the register-port
  crossing from ``u_regport.access_addr[10]`` to ``u_regs.access_rdata[0]``,
  bounded to 8.0 ns, through the read cone that the ECO copied in, and not
  on scan links. The ``clk`` group in shift is at +20.851 ns. Run records
  R20 and R22 and the release notes 1.2 are corrected. The +1.604 ns of
  ``lle_1lane`` is the same kind of crossing, from
  ``u_regport.access_addr[12]`` to ``u_regs.access_rdata[10]``.
* The picture of revision B was drawn before the ECO's last patch. It is
  redrawn from the final DEF, and its caption and R20 say what the 581
  added cells are: 502 cone cells, 20 flops, a clock leaf buffer and 58
  repair buffers (scan-enable, reset, scan-link and data), at the register
  file, at the output unit and over the calibration unit on the east side.

4. Open items
=============

* The placement spread of the stage margins is 124 ps against the aim of
  75 ps, and leave one out misses at placement (``signoff/pending``,
  ``stage-margin-place-spread``).
* The stage margins are not checked on ``lle_eco1``, which has no
  placement, clock tree or global route of its own.
* The surviving mutants of releases 1.0 and 1.1 remain (verification
  plan, sections 7 and 8.5). None is proved equivalent by a tool.
* The sign-off RTL comparison of ``lle_eco1`` rests 2,256 of 37,280
  compare points on random simulation, and the project's own proof covers
  the final netlist.
* No run checked density, and DRC and LVS treat the SRAMs as black boxes.
