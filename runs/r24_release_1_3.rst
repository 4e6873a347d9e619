.. ----------------------------------------------------------------------------
.. r24_release_1_3.rst    Clean release run of set-up 1.3
.. ----------------------------------------------------------------------------

================================================
R24 Release run of set-up 1.3, all three levels
================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
45fd02b beside the specification's lock, with ``build/`` an empty folder,
from 2026-12-25 18:01 to 21:23 UTC (3 h 22 min), and exited 0. It built
``lle`` and ``lle_1lane`` side by side (layouts done at 18:11) with the
stage report of set-up 1.3, then ran two levels at a time: ``lle_eco1``
(its ECO on ``lle``'s fresh database, its own checks and its whole run)
beside ``lle_1lane``, and ``lle`` from 19:40, when ``lle_1lane`` had ended.
``signoff/pending`` held one row, ``stage-margin-place-spread``, a key of
the project's own that the sign-off command does not read. CI ran on a
clean clone of commit f1c3d1c beside it and passed in 1,887 s.

1. Layouts
==========

The final DEFs are identical to the released ones, listed below by
sha256 prefix.

=========== ========== =======================
Level       DEF        Same as
=========== ========== =======================
lle         47b9eb5c   R15, R19, R21, R22
lle_1lane   f993a12e   R17, R19, R21, R22
lle_eco1    d53c757a   R20, R21, R22
=========== ========== =======================

2. Stage reports and margins
============================

The stage reports now write the figure of each margin under the stage
model. The table gives both figures of each stage, in ns, with the
prediction of the final WNS.

=========== ======= ========== ============ ==========
Level       Stage   setup_wns  setup_wns    Predicted
                               _model
=========== ======= ========== ============ ==========
lle         place   0.169      0.169        0.283
lle         cts     0.258      0.258        0.219
lle         grt     0.278      0.278        0.218
lle_1lane   place   0.145      0.163        0.277
lle_1lane   cts     0.379      0.379        0.340
lle_1lane   grt     0.402      0.402        0.342
=========== ======= ========== ============ ==========

``make check-stage-margins`` passed on both levels with errors of 13, 77
and 78 ps (``lle``) and 136, 73 and 71 ps (``lle_1lane``). The margins
derived again from this run's two builds (``make stage-margins``, written
to a scratch file) are those committed, -0.114, +0.039 and +0.060 ns, with
the same spread and leave-one-out errors as in R23.

3. Verdicts
===========

Every level ended in SIGNOFF PASS, and every own check of every level
passed before its whole run began.

=========== ======= ======================================== ===========
Level       Passed  Not applicable                           DRC, full
=========== ======= ======================================== ===========
lle_eco1    31      rebuilt, levels, record                  6,645 s
lle_1lane   29      frozen, rebuilt, levels, faults, record  3,842 s
lle         29      frozen, rebuilt, levels, faults, record  6,081 s
=========== ======= ======================================== ===========

The lines below are excerpts of the three runs' reports.

.. code-block:: text

   lle_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 847 s
   PASS  lvs          12 of 12 items passed, 2117 s
   PASS  drc          3 of 3 items passed, 6645 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 200 s
   SIGNOFF PASS lle_eco1: 31 passed; not applicable: rebuilt, levels, record

   lle_1lane
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 3842 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lle_1lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   lle
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 2094 s
   PASS  drc          3 of 3 items passed, 6081 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks gave the figures of R22 at every level: insertion and skew
of ``clk`` 2.369 and 0.337 ns at the slow corner for ``lle`` and
``lle_eco1`` and 2.658 and 0.359 ns for ``lle_1lane``, utilization 61.8%,
62.0% and 61.9%, and the wire RC fit -2.72%, -1.52% and -2.78%.

The slacks at the slow corner are those of R22, and the shift figures of
``lle_1lane`` and ``lle_eco1`` are register-port crossings bounded to
8.0 ns (R20 section 3).

=============================== ============ ============ ============
Slack (ns)                      lle          lle_1lane    lle_eco1
=============================== ============ ============ ============
Setup, func, slow               +0.296       +0.413       +0.296
Setup, shift, slow              +2.558       +1.604       +1.105
Hold, func, slow                +0.326       +0.309       +0.326
Hold, func, fast                +0.117       +0.089       +0.117
Hold, shift, fast               +0.123       +0.142       +0.125
=============================== ============ ============ ============

``--record`` wrote the figures of all three levels to ``runs/signoff.csv``,
and every one equals the row that was already committed, so the file is
unchanged.

4. Not checked
==============

No run checked density, and DRC and LVS treat the SRAMs as black boxes.
``lle_eco1`` has no stage margins of its own (DR-35). The placement spread
of the margins stays open (R23).
