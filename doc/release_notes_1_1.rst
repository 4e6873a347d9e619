.. ----------------------------------------------------------------------------
.. release_notes_1_1.rst    Release notes of lle 1.1 and lle_1lane
.. ----------------------------------------------------------------------------

=====================================
Gypsophila-LLE Release Notes, 1.1
=====================================

1. Release 1.1
==============

Release 1.1 adds the single-lane derivative ``lle_1lane``: the same
function at one pixel per cycle, for a readout of half the rate, in its own
outline of 4.555 mm2. ``lle`` stays as released in 1.0. Both levels are
built from the same RTL, scripts and flow set-up, ``make signoff`` builds
and signs off both side by side, and ``make LEVEL=lle_1lane ...`` selects
the derivative for any single target.

Release 1.1 is signed off at commit 482efb9 in run R19: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/`` built
both levels side by side, every own check passed on both, and both ended in
SIGNOFF PASS (29 checks each, DRC with the full deck included). The final
DEF of ``lle`` is byte for byte that of release 1.0 (sha256 47b9eb5c), and
that of ``lle_1lane`` is R17's (f993a12e). The record is
``runs/r19_release_1_1.rst``; the earlier clean run R18 and the faults it
found are in ``runs/r18_release_1_1.rst``.

2. lle unchanged
================

The RTL changes for one lane are the width of ``pix_data``, which now
follows ``LANES``, and the top ``lle_1lane``. At two lanes they change
nothing, which three results show.

=============================================== ==========================
Evidence                                        Result
=============================================== ==========================
Synthesized two-lane netlist against release    byte for byte equal
1.0's netlist
``make check-release-rtl``: two-lane netlist    equivalent (exit 0), and
proved equal to the RTL of commit 9e5f606       in CI
Final DEF of a clean build of ``lle``           sha256 47b9eb5c, that of
                                                R12 and R15 (R18, R19)
=============================================== ==========================

3. The one-lane fault
=====================

Release 1.0 listed ``LANES`` = 1 as unsupported by the candidate table. A
simulation of every case at one lane against the model, with SRAM models
that flag a read of a word in the cycle it is written, found the candidate
table correct: at one lane the two columns of a pair update the same word
in consecutive cycles, each writes only its own 48-bit half under the
write mask, and the read that would meet the other column's write is left
out. The fault that did stop a one-lane block lay in the ports:
``pix_data`` was 16 bits wide in ``lle`` and in the pixel input at every
lane count, so no one-lane top could have the 8-bit port of the plan. It
now follows ``LANES``.

The first layout of the derivative (R16) then showed a second fault, in
its netlist. Synthesis had folded the core reset synchronizer's bypass
multiplexer into an AND-OR gate whose ``rst_n`` arm is redundant under
``test_mode`` = 0 but keeps its timing arc, and the crossing check found
``rst_n`` reaching 740 registers. Both synchronizers of ``lle_1lane`` now
keep their written form in synthesis (record
``runs/r16_r17_derivative_layout.rst``).

4. lle_1lane
============

The derivative's main figures are listed below, from its final layout.

================================ ======================== ===============
Figure                           Result                   Run
================================ ======================== ===============
Cells (synthesis)                67,831, against the      R17
                                 estimate of about 67,000
Die                              2,614.08 x 1,742.58 um,  R17
                                 4.555 mm2, aspect 1.500
Outline goal                     4.6 mm2 (62% die of      R17
                                 R17's areas, 4.556 mm2)
Utilization                      0.620                    R17
Setup slack, func slow           +0.413 ns                R17, R19
Hold slack, worst                +0.089 ns (func fast)    R17, R19
Insertion, skew of ``clk``       2.658 / 0.359 ns slow,   R17
                                 1.194 / 0.158 ns fast
Power, one-lane workload         52.9 mW                  R17, R19
Static IR drop                   0.06% per rail           R17, R19
Latency, last pixel to last beat 564 cycles               bench
Throughput, profile_rate_ratio   1.0 (21,504 cycles at    bench
                                 20 rows, one lane)
================================ ======================== ===============

5. Flow set-up on a second layout
=================================

``lle_1lane`` takes ``lle``'s technology set-up, wire RC table and stage
margins unchanged, as a later block receives them. Both results hold on
its final layout, which adds the first sample of another layout to the
margins.

============================ ================ =============== ===============
Result                       Limit            lle (R15)       lle_1lane (R17)
============================ ================ =============== ===============
Aggregate net capacitance    within 5%        -2.72%          -1.52%
Nets over 200 um within 10%  at least 90%     96.2%           96.6% of 3,738
200 worst endpoint slacks    within 150 ps    122 ps          100 ps
Placement margin error       0 to 150 ps      3 ps            144 ps
Clock tree margin error      0 to 150 ps      74 ps           70 ps
Global route margin error    0 to 150 ps      71 ps           64 ps
============================ ================ =============== ===============

The placement margin holds with 6 ps to spare. Placement reads
pessimistically on both layouts, by 0.124 ns as the margin assumes on
``lle`` and by 0.268 ns on ``lle_1lane``, so a third layout may need the
margin widened.

6. Timing views
===============

Each Liberty model is written in a session with only its own corner loaded,
so that a fast model carries fast delays; with the slow corner loaded as
well, a fast model takes slow clock-to-output times and hides hold misses
at the chip top. ``make check-views`` now compares the fast models with
flat timing at the fast corner as well as the slow ones at the slow corner,
in setup, hold and late and early clock-to-output, within 20 ps. Given the
slow model as the fast one, it fails on all 807 arcs of ``lle``'s
``func`` mode. The views themselves and their writer are unchanged.

7. Open items
=============

The items below stay open. ``signoff/pending`` is empty.

* The placement margin holds on ``lle_1lane`` with 6 ps to spare.
* Surviving mutants of ``lle_1lane``: five control mutants and one of all
  modules (verification plan, section 7). Two change the candidate table's
  collision rule, which the kit's SRAM model, returning the old word on a
  same-cycle read and write, cannot show; one allows a ranking start while
  an earlier pass is still in its pipeline, which no port sequence reaches;
  two hold clock gates open, which changes only power; one makes the
  last vectoring CORDIC step's angle 0, a change of one angle unit that
  verification section 7.4 accounts for from the RTL and no test
  catches. ``lle`` keeps the three survivors of release 1.0. None is
  proved equivalent by a tool.
* The sign-off RTL comparison of ``lle_1lane`` rests 1,446 of 27,179
  compare points on random simulation, as ``lle``'s does 2,249 of 37,220.
  The project's own proof covers both final netlists.
* ``signoff run --release`` was not run, DRC did not check density, and
  DRC and LVS treat the SRAMs as black boxes.
