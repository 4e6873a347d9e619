.. ----------------------------------------------------------------------------
.. release_notes.rst    Release notes of the lle block
.. ----------------------------------------------------------------------------

==============================
Gypsophila-LLE Release Notes
==============================

1. Release 1.0
==============

Release 1.0 of ``lle`` is commit 9e5f606 of this repository. It was built
and signed off by run R15 on 2026-12-24: ``make signoff`` in a fresh clone
of that commit with an empty ``build/``, which rebuilt synthesis, scan, the
layout and every view and then ran the project's own checks and the whole
``signoff run signoff/lle.toml``. The run took 2 h 33 min and ended in
**SIGNOFF PASS** for ``lle``, with every own check passing and
``signoff/pending`` empty. Its final DEF is byte for byte the one of R12
(sha256 47b9eb5c), so the figures of R12 and R13 in ``runs/`` describe the
same layout. The record is ``runs/r15_release.rst``.

2. Signed off
=============

The sign-off command passed each of its checks below on R15.

============ ======== ===================================================
Check        Items    Contents
============ ======== ===================================================
lock         2        limits equal to the specification's locked copy
design       14       design description true of the sources
size         2        mapped netlist within 1.5 times the planned cells
bench        16       every testbench run on the RTL
coverage     3        lines and branches of the RTL
mutants      2        93.3% caught (control logic 95.0%)
gatesim      24       every run on both netlists from four starts
rtl, equiv   7, 6     final netlist against the RTL and the synthesis
structure    6        no latch, loop or badly driven net
crossings    9        register port and reset crossings by scheme
sdc          23       budgets no easier than the specification's
constrained  19       no unconstrained endpoint, bounded crossings
exceptions   3        exceptions with reasons, none blanket
clocks       16       propagated tree, port registers near the mean
slack        39       setup, hold and gating, both modes, all corners
corners      12       slow and fast corners with their RC
parasitics   3        every loaded net extracted
electrical   19       slew, capacitance, fanout and port buffers
placement    3        legal placement with taps
routing      6        technology rules, no open or short
antenna      1        no antenna violation on routed wires
macros       15       SRAMs placed, on the grid, views agreeing
grid         7        every supply net in one piece and fed
power        4        power from the workload's activity (93.3 mW)
ir           2        static IR drop, 0.05% per rail
drc          3        the kit's deck with its extra rules, no marker
lvs          12       every pin and port on its net in the GDS
goals        5        die area, aspect, throughput and latency
record       23       figures within 2% of the recorded ones
============ ======== ===================================================

The project's own checks of ``make signoff`` passed on the same run.

========================== =================================================
Check                      Result on R15
========================== =================================================
check-clock                insertion 2.369 ns slow, 1.081 ns fast; skew
                           0.337 ns slow, 0.166 ns fast over every sink of
                           ``clk``, SRAM clock pins included
check-utilization          0.618 (band 0.61 to 0.63), aspect 1.500
check-feeds                feed points of the configuration match the
                           TopMetal1 straps of the layout
scan-sim                   16 chains shifted through on the final netlist
reset-sim                  no control output unknown after reset (four-state)
equivalence                final netlist equal to the RTL
check-views                LEF pins, Liberty arcs and slow port timing
check-sram-inputs          no register with an asynchronous clear drives an
                           SRAM input
reset-paths                reset to memory enables timed at both corners
correlation                -2.72%, 96.2% of nets over 200 um within 10%,
                           200 worst slacks within 122 ps
check-stage-margins        errors of 3, 74 and 71 ps (place, cts, grt)
========================== =================================================

3. Owed results
===============

Both results that the specification owes on the final routed database hold
on R15.

============================ ================ ================================
Result                       Limit            R15
============================ ================ ================================
Aggregate net capacitance    within 5%        -2.72%
Nets over 200 um within 10%  at least 90%     96.2%
200 worst endpoint slacks    within 150 ps    122 ps
Placement margin error       0 to 150 ps      3 ps (margin -0.124 ns)
Clock tree margin error      0 to 150 ps      74 ps (margin +0.036 ns)
Global route margin error    0 to 150 ps      71 ps (margin +0.053 ns)
============================ ================ ================================

4. Delivered views
==================

``make views`` builds the GDS, the LEF abstract, the Liberty models of both
modes at the slow, typical and fast corners, the final netlist, the SPEF at
each corner and the SDC of each mode from the final database. They are
described in the integration notes, section 1. GDS, netlist and SPEF are
built, never committed. ``make flow-setup`` writes the flow set-up for later
blocks (plan, section 7).

5. Open items
=============

``signoff/pending`` is empty. The items below are not targets of the
sign-off, and are listed so that integration knows them.

* Three mutants survive, within the bars (28 of 30 and 19 of 20 caught).
  Two of them change only the ranking's held start (``start_pending``),
  which no sequence at the ports can set, and one keeps the candidate
  table's clock running, which changes only power. The reasons are in the
  verification plan, section 6. None was proved equivalent by a tool.
* The sign-off RTL comparison rests 2,249 of 37,220 compare points (ridge
  solver gradients) on random simulation. The project's own equivalence
  check proved the final netlist equal to the RTL, with scan held off.
* ``LANES`` = 1 is not supported by the candidate table and was not built
  or tested as a block. The release is at ``LANES`` = 2.
* The stage margins come from two runs, R11 (with the first wire RC table)
  and R12. R15 repeats R12 exactly and adds no third sample.
* DRC and LVS treat the kit's SRAMs as black boxes, and the DRC deck did
  not check density.
* ``signoff run --release`` was not run on this release.
