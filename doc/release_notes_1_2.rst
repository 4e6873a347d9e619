.. ----------------------------------------------------------------------------
.. release_notes_1_2.rst    Release notes of revision B, lle_eco1
.. ----------------------------------------------------------------------------

=====================================
Gypsophila-LLE Release Notes, 1.2
=====================================

1. Release 1.2
==============

Release 1.2 is revision B of ``lle``, level ``lle_eco1``: the released
layout of ``lle`` with one functional change made as an ECO. It adds the
read-only register POINTS at 0x0004, the number of columns with a point in
the last profile whose last beat was transferred, and ID reads 0x4C4C4502
(interface section 4.5). No port, pin, outline, clock, mode, budget or
crossing changes, and revision B's views replace those of ``lle`` 1.0 at
the chip (integration notes, section 9). ``lle`` and ``lle_1lane`` stay as
released: ``make`` still rebuilds ``lle``'s final DEF (sha256 47b9eb5c) and
``lle_1lane``'s (f993a12e).

Release 1.2 is built and signed off by run R22, ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 9114bf4 with an empty
``build/`` (record ``runs/r22_release_1_2.rst``). It rebuilt ``lle`` and
``lle_1lane`` to their released DEFs, made revision B by its ECO on
``lle``'s fresh database (DEF sha256 d53c757a), and ended in SIGNOFF PASS
at all three levels, ``lle_eco1`` with 31 checks (DRC with the full deck,
frozen and its fault included) and ``lle`` and ``lle_1lane`` with 29 each,
with every own check passing. ``signoff run --release`` of ``lle_eco1`` on
the same build ended in SIGNOFF PASS with 32 checks. The earlier run R21
signed off ``lle_eco1`` and ``lle_1lane`` but lost ``lle``'s run to the
machine's memory, so ``make signoff`` now runs two levels at a time.

2. The change
=============

The count is kept in the output unit, on its own gated clock, whose
enable holds ``prof_tvalid``: ten flops add the points of each
transferred beat, and ten more take the total when the beat with
``prof_tlast`` is transferred. The register file reads them through its
read multiplexer. The sources of revision B are the released ones with the
patches of ``eco/`` (RTL, bench and model) applied in ``build/eco1/src``,
so the released sources and their layouts stay as they are.

3. The ECO
==========

The patched RTL was synthesized with the unchanged script. Its netlist
differs from the released synthesis far beyond the change: 83,899 of the
92,916 cells outside the changed cones have no structural equal. Only the
cones of the 20 new flops and of the 10 changed read-data registers
(``access_rdata[0]`` to ``[9]``), 523 cells, were copied into the released
database, and the released synthesis with these cones is proved equal to
the resynthesized netlist before the layout is touched. The ECO stage is
listed below against its goals (run R20).

======================= ========= ======= ==========================================
Figure                  R20       Goal    Note
======================= ========= ======= ==========================================
cells_added             581       625     cones, flops, one clock leaf buffer,
                                          reset and scan-enable buffers, repair
cells_removed           232       417     gates of the old cones left without load
cells_resized           0         0       released cells keep their size
cells_moved             0         0       released cells are locked
nets_rerouted           1,506     1,700   changed nets and their neighbours
======================= ========= ======= ==========================================

Setup in functional mode (+0.296 ns), hold (+0.117 ns at the fast corner)
and the clock tree's insertion (2.369 ns) and skew (0.337 ns) at the slow
corner are those of release 1.0. Shift setup falls from +2.558 ns to
+1.105 ns on the register-port crossing from ``u_regport.access_addr[10]``
to ``u_regs.access_rdata[0]``, which is bounded to 8.0 ns and now runs
through the copied read cone (corrected in release 1.3, run record R20
section 3). Each of the fifteen ``clk`` chains took one or two of the new
flops to stay within one flop of the others (749 or 750 flip-flops,
integration notes section 9).

4. Verification
===============

The bench of revision B is the released bench with a patch that expects ID
0x4C4C4502 and checks POINTS against the model after every profile of
every run, at the update cycle, across both resets and with
``prof_tready`` held low over the last beats (verification plan, section
8). The count clocked from the calibration unit's gate instead, planted as
a fault of the sign-off configuration, fails all twelve runs of the bench,
each on POINTS reading 0 after its first profile.

5. Open items
=============

* The stage margins are not checked on ``lle_eco1``, which has no
  placement, clock tree or global route of its own.
* The surviving mutants of release 1.0 remain (verification plan, sections
  7 and 8.5).
* No run checked density, and DRC and LVS treat the SRAMs as black boxes.
