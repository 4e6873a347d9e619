.. ----------------------------------------------------------------------------
.. r21_release_1_2.rst    Release run of revision B and the released levels
.. ----------------------------------------------------------------------------

=================================================
R21 Release run of lle_eco1, lle and lle_1lane
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
ef1a33b with ``build/`` an empty folder, from 2026-12-25 06:42 to 09:57 UTC
(3 h 15 min). It built
``lle`` and ``lle_1lane`` side by side (layouts done at 06:56), then ran the
three levels' own checks and whole sign-off runs side by side, ``lle_eco1``
with its ECO on ``lle``'s fresh database. ``signoff/pending`` was empty.
The clone did not stand beside the specification's lock, so the lock check
read N/A in every run; ``signoff run --only lock`` from the checkout beside
the lock passed for all three configurations of the same commit.

CI (``.ci/run`` with an empty ``HOME``) passed on a separate clean clone of
the same commit in 42 min 35 s, during this run.

1. Layouts
==========

The final DEFs of ``lle`` (sha256 47b9eb5c) and ``lle_1lane`` (f993a12e)
equal those of release 1.0 and 1.1 byte for byte. ``lle_eco1``'s
(d53c757a) equals that of R20 and of the CI run.

2. Verdicts
===========

``lle_eco1`` ended in SIGNOFF PASS with 30 checks, among them frozen, the
fault of the count on the wrong clock, the ten goals and DRC with the full
deck (8,164 s), and every own check of the level passed: clock tree,
utilization, feed points, scan shift, four-state reset, the two-step
equivalence proof against the patched RTL, views, the abstract against
release 1.0's, SRAM inputs, reset paths, wire RC correlation (-2.78%,
96.3%, 129 ps) and the frozen exceptions. ``lle_1lane`` ended in SIGNOFF
PASS with 28 checks. The make target exited 2, on ``lle`` alone (section
3). ``--record`` wrote the rows of ``lle_eco1`` and ``lle_1lane`` in
``runs/signoff.csv``; those of ``lle_1lane`` equal R19's.

The whole runs gave the lines below (excerpts; every other check passed).

.. code-block:: text

   lle_1lane
   N/A   lock         no lock folder beside the clone, nothing compared
   PASS  bench        16 of 16 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  slack        39 of 39 items passed, 439 s
   PASS  gatesim      24 of 24 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  rtl          7 of 7 items passed, 2007 s
   PASS  ir           2 of 2 items passed, 2463 s
   PASS  lvs          12 of 12 items passed, 2615 s
   PASS  drc          3 of 3 items passed, 4939 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lle_1lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. code-block:: text

   lle_eco1
   N/A   lock         no lock folder beside the clone, nothing compared
   PASS  coverage     3 of 3 items passed, 422 s
   PASS  bench        16 of 16 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 735 s
   PASS  slack        39 of 39 items passed, 1015 s
   PASS  clocks       16 of 16 items passed, 1346 s
   PASS  gatesim      24 of 24 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  frozen       7 of 7 items passed, 1634 s
   PASS  rtl          7 of 7 items passed, 2057 s
   PASS  ir           2 of 2 items passed, 2310 s
   PASS  lvs          12 of 12 items passed, 2474 s
   PASS  drc          3 of 3 items passed, 8164 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 311 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lle_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

3. Memory
=========

At 07:47, with the three sign-off runs and their DRC decks side by side,
the machine ran out of its 47 GB and the kernel killed ``lle``'s sign-off
process (9.2 GB resident), so ``lle``'s whole run ended with no verdict
after 15 checks had passed. Its own checks had all passed before. The
checks that the kill left out were then run on the same build with
``--only`` (below). ``make signoff`` now runs two levels at a time.

The whole run of ``lle`` had passed these checks before it was killed.

.. code-block:: text

   PASS  design  size  placement  structure  coverage  bench  antenna  grid
         crossings  equiv  macros  electrical  parasitics  slack  corners

Its remaining checks, run on the same build with ``--only``, gave the
following (36 min).

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 920 s
   PASS  clocks       16 of 16 items passed, 921 s
   PASS  constrained  19 of 19 items passed, 921 s
   PASS  sdc          23 of 23 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1100 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  routing      6 of 6 items passed, 1391 s
   PASS  rtl          7 of 7 items passed, 1683 s
   PASS  lvs          12 of 12 items passed, 2183 s
   PASS  ir           2 of 2 items passed, 2263 s

DRC, goals and record of ``lle`` were not run again in this session. Its
final DEF is that of R15 and R19, whose whole runs passed with the full
DRC deck; ``lle``'s rows of ``runs/signoff.csv`` stay those of R19.
