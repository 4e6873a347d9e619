.. ----------------------------------------------------------------------------
.. r13_full_signoff.rst    Whole sign-off run on the R12 layout
.. ----------------------------------------------------------------------------

========================================
R13 Whole sign-off run on the R12 layout
========================================

``signoff run signoff/lle.toml --record`` ran on R12's final layout at
commit 2bd0594 with a clean working tree, in 2 h 4 min (the DRC deck alone
took about 1 h 20 min of it). The project's own checks of ``make signoff``
ran beside it on the same layout. A clean clone of the next commits built
a final DEF identical to R12's, byte for byte (sha256 47b9eb5c), in CI.

Every rule, goal and figure passed. The verdict was SIGNOFF FAIL only
because four rows of ``signoff/pending`` had nothing left under them, which
the command fails until the rows are removed:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 7421 s
         fail pending/rule/NBL.c: nothing fails under the pending row lle:drc:rule/NBL.c: remove the row
         fail pending/rule/NBL.d: nothing fails under the pending row lle:drc:rule/NBL.d: remove the row
         fail pending/rule/NW.b1: nothing fails under the pending row lle:drc:rule/NW.b1: remove the row
   FAIL  goals        5 of 6 items passed, 0 s
         fail pending/die_area_um2: nothing fails under the pending row lle:goals:die_area_um2: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row lle:record: remove the row
         note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lle (not signed off): 27 passed; failed: drc, goals, record; not applicable: frozen, rebuilt, levels, faults

So the well rules at the SRAM abutments (3.4 um apart, also between the
turned calibration banks at 5.5 um) are clean in the full deck, the die
area goal passes at 5.488 mm2, and ``runs/signoff.csv`` holds the run's 21
figures. The rows were removed and ``signoff/pending`` is empty.

With the empty list, ``signoff run signoff/lle.toml --only`` every check
but drc (R14, commit 88e9730, 33 min, its own ``--out``) passed all 29 of
them on the same layout, goals 5 of 5 and record 22 of 22 against
``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PARTIAL lle (not signed off): 29 passed; not applicable: frozen, rebuilt, levels, faults; not run: drc

DRC passed every rule in R13 and failed only on the stale rows. No whole
run has been made with the empty list, so the block is not yet signed off:
the next whole run must give SIGNOFF PASS.

The main figures of the run are listed below.

============================== ===============================
Figure                         R13
============================== ===============================
Setup slack, func slow         +0.296 ns
Setup slack, shift slow        +2.558 ns
Hold slack, worst (func fast)  +0.117 ns
Clock latency, skew (slow)     2.338 ns, 0.130 ns (registers)
Port skew                      0.065 ns
DRC violations                 0 (well rules, full deck)
LVS                            12 of 12 items
Static IR drop                 0.05% on each rail (0.60 mV)
Power                          93.3 mW
Die                            2,869.44 x 1,912.68 um, 5.488 mm2
Utilization                    61.8%
Synthesized cells              105,018
Mutants                        93.3% (control 95.0%)
============================== ===============================

The own checks on the same layout all passed: clock insertion 2.369 ns and
skew 0.337 ns over every sink at the slow corner, utilization 0.618, feed
points, scan shift through all 16 chains, four-state reset, equivalence,
views, SRAM inputs, reset paths, wire RC correlation and stage margins.
Hold buffers by destination: 904 at SRAM inputs, 22 at ports, 1,688 at
flops and 211 in logic, 2,825 in all (R08: 2,580).

The command's notes that remain: two surviving mutants of the ranking's
``start_pending`` logic (``rtl/lle_rank.sv`` line 91, stuck at 1 in
``~go`` and stuck at 0 in ``start_pending | rank_start``) have no test that
kills them yet; the RTL comparison rests 2,249 of 37,220 compare points
(ridge solver gradients) on 20,000 random cycles instead of a proof; the
DRC deck does not look inside the kit's SRAMs and did not check density.

Beside the run, the kit's antenna deck with diodes alone counted as drivers
(the stricter copy that the sign-off manual gives, made in a scratch folder)
ran on R12's GDS in 53 minutes and gave no marker in any of its 31 rules.
