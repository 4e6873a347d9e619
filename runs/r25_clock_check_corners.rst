.. ----------------------------------------------------------------------------
.. r25_clock_check_corners.rst    Clock check and stage reports by corner
.. ----------------------------------------------------------------------------

====================================================================
R25 Clock-tree check and routed stage reports on corner capacitance
====================================================================

1. Cause
========

The specification caps the insertion delay of ``clk`` at 3.0 ns and its
skew at 0.6 ns over every sink, at every corner (plan section 2.2). The
sign-off command does not measure either, so the project's clock-tree check
is the only measurement. It timed both of its corners on one extraction with
the kit's nominal rules. Sign-off and the views time the slow corner with
every wire capacitance scaled by 1.12 and the fast corner by 0.88, so the
check's slow figures rested on wires 12% lighter than sign-off's slow
corner, and its fast figures on wires 12% heavier than its fast corner.
The README's insertion and skew, and the mean register arrivals and clock
pads of integration sections 3 and 7, came from it.

The routed stage reports (route, ECO and final) had the same fault. Their
final figures are the ones that ``make check-pending`` holds to
``signoff/pending`` and that CI fails on.

The other own checks that report a corner's timing against a requirement
were read and already take the corner's capacitance: the flat timing of
the views check and the reset-path check read the views' slow and fast
SPEF files, and the wire RC correlation, the endpoint split and the stage
margins read the correlation's slow extraction, scaled by 1.12. The two
ECO scripts (the timing ECO and revision B's ECO) are repair steps, not
checks. They still repair on the nominal extraction at both corners
(section 5).

2. Fix
======

Commit 3209ea2 changes the two checks. The factors 1.12 and 0.88 are set
once, in ``flow/config.mk``, so that a change reruns the stage reports, and
the views take them from there.

* ``scripts/check_clock_tree.tcl`` runs in OpenROAD on the final DEF with
  the views' slow and fast SPEF files, which the chip times and which are
  extracted and scaled as sign-off extracts and scales, read for each
  corner alone. It fails unless
  each file's ``*C_UNIT`` carries its corner's factor. Given the nominal
  file as the slow one, it failed as below.
* ``flow/stage_report.tcl`` writes the extraction of a routed stage as
  SPEF and reads back a copy for each corner with the factor in its
  ``*C_UNIT``. With both factors set to 1 the final report of ``lle``
  gave the old figures exactly (+0.295, +0.304 and +0.128 ns). An
  extraction whose unit is not 1 PF stops the report, which a copy of
  the script that expects 1 FF showed.

.. code-block:: text

   FAIL: slow: lle_typ.spef has C_UNIT '1 PF', not '1.12 PF'
   FAIL: slow: the extraction's C_UNIT is not 1 PF, so it cannot be scaled by 1.12

3. Clock tree, before and after
===============================

The three final layouts were rebuilt from commit 5a5fc36 to their released
DEFs (47b9eb5c, f993a12e, d53c757a) and checked three ways in ``func``
mode: by the old check, by the new script with the nominal SPEF at both
corners, and by the new script with the corner SPEF files. The old and
the new check also ran in ``shift`` mode and gave the same figures as in
``func``. The table gives insertion, skew
and mean flop arrival in ns.

=========== ====== ========================= ========================= =========================
Level       Corner Old check                 New script, nominal       New check, corner
                   (layout tool's nominal    SPEF at both corners      capacitance
                   extraction)
=========== ====== ========================= ========================= =========================
lle         slow   2.369 / 0.337 / 2.293     2.364 / 0.336 / 2.287     2.421 / 0.344 / 2.338
lle         fast   1.081 / 0.166 / 1.038     1.079 / 0.166 / 1.035     1.054 / 0.161 / 1.013
lle_1lane   slow   2.658 / 0.359 / 2.566     2.650 / 0.360 / 2.556     2.710 / 0.380 / 2.611
lle_1lane   fast   1.194 / 0.158 / 1.157     1.191 / 0.159 / 1.153     1.166 / 0.154 / 1.129
lle_eco1    slow   2.369 / 0.337 / 2.295     2.364 / 0.336 / 2.289     2.420 / 0.344 / 2.340
lle_eco1    fast   1.081 / 0.166 / 1.039     1.078 / 0.166 / 1.036     1.054 / 0.161 / 1.014
=========== ====== ========================= ========================= =========================

The two nominal extractions agree within 10 ps. Against the nominal SPEF,
the corner capacitance adds 56 to 60 ps of insertion at the slow corner and
takes 24 to 25 ps off at the fast corner, and it widens the slow skew of
``lle_1lane`` by 20 ps.
Every figure stays under its cap, with 0.290 ns of insertion and 0.220 ns
of skew left at the worst. The SRAM clock pins lead their registers by
0.198 to 0.275 ns at the slow corner on ``lle`` and 0.151 to 0.252 ns on
``lle_1lane``, within the 0.3 ns of the plan. The worst slew on the tree is
0.130, 0.133 and 0.132 ns, and the constraints set no clock-path limit.

The chip pads the block's clock pin so that the mean register arrival plus
the pad is 3.0 ns at the slow corner. The pads become 0.66 ns for ``lle``
and revision B (0.71 ns before) and 0.39 ns for ``lle_1lane`` (0.43 ns).

4. Stage reports, before and after
==================================

The final stage report of each level, on the same layouts, gives the
figures below in ns (setup at slow, hold at slow and fast).

=========== ========================== ==========================
Level       Nominal at both corners    Corner capacitance
=========== ========================== ==========================
lle         +0.295 / +0.304 / +0.128   +0.280 / +0.339 / +0.119
lle_1lane   +0.423 / +0.297 / +0.107   +0.410 / +0.318 / +0.090
lle_eco1    +0.295 / +0.304 / +0.130   +0.280 / +0.339 / +0.121
=========== ========================== ==========================

The fast hold figures now lie within 4 ps of sign-off's (+0.117, +0.089
and +0.117 ns in R24). The setup figures lie 3 to 16 ps below sign-off's,
which times the ``func`` constraints on its own extraction.

5. Not changed
==============

The timing ECO of ``lle`` and ``lle_1lane`` and the ECO of revision B
still repair on the nominal extraction at both corners, so their repair
aims at slow wires 12% lighter, and fast wires 12% heavier, than sign-off
times. The final stage reports and sign-off time the result with the
corner capacitance and find it met. Changing the ECO scripts would change
the released layouts, so it is left for a later layout.

6. Release run
==============

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
6211691 with ``build/`` an empty folder, from 08:33 to 10:54 UTC on
2026-12-26 (2 h 21 min), and exited 0. It rebuilt the three final DEFs
byte for byte (47b9eb5c, f993a12e, d53c757a), and its clock checks and
final stage reports gave the figures of sections 3 and 4 again. Every own
check passed at every level, and every level ended in SIGNOFF PASS.
``--record`` left ``runs/signoff.csv`` unchanged, so the sign-off figures
are those of R24. ``.ci/run`` with an empty HOME passed beside it on a
clean clone of the same commit in 1,416 s.

.. code-block:: text

   lle_1lane
   PASS  slack        39 of 39 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 364 s
   PASS  lvs          12 of 12 items passed, 1180 s
   PASS  drc          3 of 3 items passed, 2608 s
   SIGNOFF PASS lle_1lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   lle_eco1
   PASS  frozen       7 of 7 items passed, 674 s
   PASS  lvs          12 of 12 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 4104 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS lle_eco1: 31 passed; not applicable: rebuilt, levels, record

   lle
   PASS  lvs          12 of 12 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 3997 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The stage margins of ``lle`` and ``lle_1lane`` gave the errors of R24 (13,
77 and 78 ps, and 136, 73 and 71 ps), since their stage figures come from
estimates and their extracted figure from the correlation's slow
extraction, neither of which changed. No run checked density, and DRC and
LVS treat the SRAMs as black boxes.
