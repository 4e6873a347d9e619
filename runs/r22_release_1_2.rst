.. ----------------------------------------------------------------------------
.. r22_release_1_2.rst    Clean release run of all three levels
.. ----------------------------------------------------------------------------

==============================================
R22 Release run of lle_eco1, lle_1lane and lle
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
9114bf4 beside the specification's lock, with ``build/`` an empty folder,
from 2026-12-25 10:41 to 14:37 UTC (3 h 56 min), and exited 0. It built
``lle`` and ``lle_1lane`` side by side (layouts done at 10:49), then ran
two levels at a time: ``lle_eco1`` (its ECO on ``lle``'s fresh database,
its own checks and its whole run) beside ``lle_1lane``, and ``lle`` from
12:27, when ``lle_1lane`` had ended. ``signoff/pending`` was empty.

1. Layouts
==========

The final DEFs are identical to the released ones, listed below by
sha256 prefix.

=========== ========== =======================
Level       DEF        Same as
=========== ========== =======================
lle         47b9eb5c   R15, R19, R21
lle_1lane   f993a12e   R17, R19, R21
lle_eco1    d53c757a   R20, R21
=========== ========== =======================

2. Verdicts
===========

Every level ended in SIGNOFF PASS, and every own check of every level
passed before its whole run began. The lock check passed at every level,
because the clone stood beside the lock.

=========== ======= ======================================== ===========
Level       Passed  Not applicable                           DRC, full
=========== ======= ======================================== ===========
lle_eco1    31      rebuilt, levels, record                  8,682 s
lle_1lane   29      frozen, rebuilt, levels, faults, record  4,976 s
lle         29      frozen, rebuilt, levels, faults, record  6,548 s
=========== ======= ======================================== ===========

``lle_eco1``'s frozen check passed 7 of 7 items, with 232 placement and 21
clock-tree exceptions allowed, its ten goals passed (581 cells added, 232
removed, 0 resized, 0 moved, 1,506 nets rerouted), and its fault, the count
on the calibration unit's clock, failed the bench as it must.
``--record`` wrote the figures of all three levels to
``runs/signoff.csv``, and every one equals the row that was already
committed, so the file is unchanged.

The lines below are excerpts of the three runs' reports.

.. code-block:: text

   lle_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 1047 s
   PASS  lvs          12 of 12 items passed, 2913 s
   PASS  drc          3 of 3 items passed, 8682 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 201 s
   SIGNOFF PASS lle_eco1: 31 passed; not applicable: rebuilt, levels, record

   lle_1lane
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 2166 s
   PASS  drc          3 of 3 items passed, 4976 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lle_1lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   lle
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 2407 s
   PASS  drc          3 of 3 items passed, 6548 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slacks of the three runs are those of the earlier releases.

=============================== ============ ============ ============
Slack (ns)                      lle          lle_1lane    lle_eco1
=============================== ============ ============ ============
Setup, func, slow               +0.296       +0.413       +0.296
Setup, shift, slow              +2.558       +1.604       +1.105
Hold, func, slow                +0.326       +0.309       +0.326
Hold, func, fast                +0.117       +0.089       +0.117
Hold, shift, fast               +0.123       +0.142       +0.125
=============================== ============ ============ ============

The shift setup figure of ``lle_eco1`` belongs to the register-port
crossing from ``u_regport.access_addr[10]`` to ``u_regs.access_rdata[0]``,
bounded to 8.0 ns, through the copied read cone, and not to the scan links
(corrected in release 1.3, run record R20 section 3). That of ``lle`` is
the recovery path from ``rst_n`` to ``u_regs.ke0[7]``.

3. Own checks
=============

The own checks printed the figures below.

========================= ====================== ====================== ======================
Check                     lle                    lle_1lane              lle_eco1
========================= ====================== ====================== ======================
Insertion, slow / fast    2.369 / 1.081 ns       2.658 / 1.194 ns       2.369 / 1.081 ns
Skew, slow / fast         0.337 / 0.166 ns       0.359 / 0.158 ns       0.337 / 0.166 ns
Utilization               61.8%                  62.0%                  61.9%
Scan shift                16 chains              16 chains              16 chains, 749 or 750
                                                                        and 86
Four-state reset          600 samples, none X    600 samples, none X    600 samples, none X
Wire RC fit               -2.72%, 96.2%, 122 ps  -1.52%, 96.6%, 100 ps  -2.78%, 96.3%, 129 ps
Stage margins, error      3, 74, 71 ps           144, 70, 64 ps         not applicable (DR-35)
========================= ====================== ====================== ======================

The stage margins' error is the extracted slack less the stage's slack
less its margin, at placement, clock tree and global route. The equivalence proof, views, SRAM inputs, reset
paths and feed points passed at all three levels, and the abstract of
``lle_eco1`` equals that of release 1.0 (209 pins compared, 0 failures).

4. Memory
=========

With two whole runs at a time the machine's used memory peaked at 43.3 GB
of 47 GB, at 11:58, when both ``lle_eco1`` and ``lle_1lane`` ran their DRC
decks. Each sign-off run's own process reached 6.6 GB (``lle_1lane``) to
11.5 GB (``lle_eco1``). Two levels at a time is therefore the limit on this
machine.

5. Release run of lle_eco1
==========================

``signoff run signoff/lle_eco1.toml --release -j 4`` ran on the same clone
and build from 13:46 to 14:48 UTC, beside the whole run of ``lle``, and
ended in SIGNOFF PASS with 32 checks, the record check included (23 of 23
figures within their bounds of ``runs/signoff.csv``). As a release of over
10,000 cells it left the kit's extra DRC rules out, which the whole run
above covered.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2911 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       1 of 1 items passed, 209 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS lle_eco1: 32 passed; not applicable: rebuilt, levels

6. Not checked
==============

No run checked density, and DRC and LVS treat the SRAMs as black boxes.
The RTL comparison of ``lle_eco1`` rests 2,256 of 37,280 compare points on
20,000 random cycles, and the project's own two-step proof covers the final
netlist. The three surviving mutants of the draw (2, 29 and 91) are those
of release 1.0 (verification plan, sections 7.2 and 7.3).
