.. ----------------------------------------------------------------------------
.. r15_release.rst    Release run of lle 1.0 from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
R15 Release run from a clean checkout (lle 1.0)
=================================================

``make signoff`` ran in a fresh clone of commit 9e5f606, beside the
specification's lock, with ``build/`` an empty folder, from
2026-12-24 09:24 to 11:57 UTC (2 h 33 min wall clock, 10.5 GB peak). It
rebuilt synthesis, scan, floorplan, placement, clock tree, routing, the ECO
stage, the final database and every hand-off view, ran the project's own
checks in order and then the whole ``signoff run signoff/lle.toml`` (no
``--only``, no ``--record``). ``signoff/pending`` was empty. The make
target exited 0, and the run ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 465 s
   PASS  slack        39 of 39 items passed, 403 s
   PASS  ir           2 of 2 items passed, 1913 s
   PASS  lvs          12 of 12 items passed, 2252 s
   PASS  drc          3 of 3 items passed, 7694 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS lle: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is byte for byte that of R12 (sha256 47b9eb5c), so every
figure equals R13's, and the record check found all 23 within 2% of
``runs/signoff.csv``. The own checks printed:

.. code-block:: text

   slow  insertion 2.369 ns, skew 0.337 ns, earliest 2.033 ns, flop mean 2.293 ns
   fast  insertion 1.081 ns, skew 0.166 ns, earliest 0.915 ns, flop mean 1.038 ns
   utilization 0.6181
   check_sram_inputs: PASS
     aggregate net capacitance                     -2.72 % within 5 %     pass
     nets over 200 um within 10 %           96.2 % of 5051       90 %     pass
     200 worst endpoint slacks                      122 ps     150 ps     pass
     stage   stage WNS   margin   less margin   extracted   extracted - (stage - margin)   result
     place       0.169   -0.124         0.293       0.296                          0.003   pass
     cts         0.258    0.036         0.222       0.296                          0.074   pass
     grt         0.278    0.053         0.225       0.296                          0.071   pass

Scan shift through the 16 chains, the four-state reset simulation, the
equivalence of the final netlist with the RTL, the feed points and the
view checks (209 LEF pins, 405 and 406 port arcs of the two modes) passed
as well.

The main figures are listed below.

============================== ===============================
Figure                         R15
============================== ===============================
Setup slack, func slow         +0.296 ns
Setup slack, shift slow        +2.558 ns
Hold slack, func fast          +0.117 ns (worst)
Hold slack, shift fast         +0.123 ns
Latency, last pixel to point   563 cycles
Profile rate ratio             1.0
Die                            5.488 mm2, aspect 1.500
Static IR drop                 0.05% per rail
Power (workload activity)      93.3 mW
Synthesized cells              105,018
Mutants                        93.3% (control 95.0%)
============================== ===============================

The command's notes say what it left out: the SRAMs are black boxes in DRC
and LVS, DRC did not check density, the RTL comparison rests 2,249 of 37,220
compare points on 20,000 random cycles, and three mutants survive (two of
the ranking's held start and one of the candidate table's clock gate, see
the verification plan, section 6). ``signoff run --release`` was not run.
The first attempt at this run, in a clone away from the lock, was stopped
after its own checks because its lock check could only be N/A.
