.. ----------------------------------------------------------------------------
.. r19_release_1_1.rst    Release run of lle 1.1 and lle_1lane
.. ----------------------------------------------------------------------------

=================================================
R19 Release run of lle and lle_1lane (release 1.1)
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
482efb9, beside the specification's lock, with ``build/`` an empty folder,
from 2026-12-24 23:15 to 2026-12-25 02:20 UTC (3 h 5 min wall clock;
``lle_1lane`` ended at 00:58, and ``lle``'s DRC deck alone took 9,216 s). It built both
levels side by side (8 threads each): synthesis, scan, floorplan,
placement, clock tree, routing, the ECO stage, the final database and every
hand-off view; then for each level it ran the project's own checks in
order and the whole ``signoff run`` of the level (no ``--only``).
``signoff/pending`` was empty. The make target exited 0, and both levels ended in SIGNOFF PASS.

CI (``.ci/run`` with an empty ``HOME``) passed on a separate clean clone of
the same commit in 20 min 26 s, while the last DRC deck of this run was
still going.

1. Layouts
==========

Both final DEFs equal the earlier ones byte for byte: ``lle`` has sha256
47b9eb5c, that of R12, R15 and R18, so its layout is the one released in
1.0; ``lle_1lane`` has f993a12e, that of R17 and R18.

2. Sign-off verdicts
====================

.. code-block:: text

   lle_1lane
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  slack        39 of 39 items passed, 387 s
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1395 s
   PASS  rtl          7 of 7 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 2036 s
   PASS  lvs          12 of 12 items passed, 2278 s
   PASS  drc          3 of 3 items passed, 5018 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lle_1lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   lle
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  slack        39 of 39 items passed, 777 s
   PASS  mutants      2 of 2 items passed, 1212 s
   PASS  gatesim      24 of 24 items passed, 1276 s
   PASS  rtl          7 of 7 items passed, 2012 s
   PASS  ir           2 of 2 items passed, 2457 s
   PASS  lvs          12 of 12 items passed, 2837 s
   PASS  drc          3 of 3 items passed, 9216 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record check writes the figures rather than
comparing them. Both levels' 21 figures came out equal to the rows
already in ``runs/signoff.csv`` (``lle``'s from R13, ``lle_1lane``'s from
R18), so the file is unchanged.

The mutants check caught 29 of 30 mutants of ``lle_1lane`` (96.7%; one
more was proved equivalent) and 15 of 20 control mutants (75%, bar 70%);
for ``lle`` 28 of 30 (93.3%; one proved equivalent, two set aside
by the command's rule and redrawn) and 19 of 20 control mutants (95%).
The survivors are those listed in the verification plan, section 7.

The main figures are listed below.

============================== ==================== ====================
Figure                         lle                  lle_1lane
============================== ==================== ====================
Setup slack, func slow         +0.296 ns            +0.413 ns
Setup slack, shift slow        +2.558 ns            +1.604 ns
Hold slack, worst (func fast)  +0.117 ns            +0.089 ns
Port skew of clk, slow         0.065 ns             0.095 ns
Power (workload activity)      93.3 mW              52.9 mW
Static IR drop, VDD / VSS      0.049% / 0.050%      0.058% / 0.051%
Die                            5.488 mm2, 1.500     4.555 mm2, 1.500
Synthesized cells              105,018              67,831
DRC markers                    0 (9,216 s)          0 (5,018 s)
============================== ==================== ====================

The shift-mode setup slack of ``lle`` at the slow corner is +2.558 ns, as
the records of R13, R15 and R18 gave it. It belongs to the 8 ns max-delay
path from ``rst_n`` to the recovery check of ``u_regs.ke0[7]``, in path
group ``path delay``. This record first gave +2.624 ns, the figure of the
slack check's ``setup`` item. That item leaves out recovery checks, and
its path, the register-port crossing from ``u_regport.access_addr[10]`` to
``u_regs.access_rdata[10]``, is bounded by the same 8 ns max delay and lies
in the same group. R19's ``report.json`` and the timing report of mode
``shift`` at ``slow_1p08V_125C`` both show the max-delay group and the path
of +2.558 ns, as the lines below show.

.. code-block:: text

   report.json, check slack
   recovery/shift/slow_1p08V_125C  2.5578 ns (at least 0), rst_n to u_regs.ke0[7]$_DFFE_PP0P_/RESET_B
   setup/shift/slow_1p08V_125C     2.6241 ns (at least 0), u_regport.access_addr[10]$_DFFE_PP_/Q to
                                   u_regs.access_rdata[10]$_DFFE_PP_/D
   setup_slack_shift_slow_1p08V_125C_ns  2.557828

   timing/shift/slow_1p08V_125C/setup.rpt, first path
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_regs.ke0[7]$_DFFE_PP0P_
   Path Group: path delay
                                 8.0000    8.0000   max_delay
                                -0.2808    7.7192   library recovery time
                                           2.5578   slack (MET)

The worst paths of that report are listed below by group and check. Both
clocks run at 40 ns in shift, so the clock groups keep about 20 ns.

============ ================================================ ===========
Path group   Path                                             Slack
============ ================================================ ===========
path delay   ``rst_n`` to ``u_regs.ke0[7]``, recovery         +2.558 ns
path delay   ``u_regport.access_addr[10]`` to                 +2.624 ns
             ``u_regs.access_rdata[10]``, setup
clk          ``prof_tready`` to ``u_axis_out.prof_tdata[26]`` +20.972 ns
reg_clk      ``reg_req`` to ``u_regport.access_wdata[1]``     +20.043 ns
============ ================================================ ===========

The +1.604 ns of ``lle_1lane`` is its worst path of either kind, a setup
check on the same crossing (recovery from ``rst_n`` keeps +1.875 ns).

3. Own checks
=============

Every own check passed on both levels. They printed:

.. code-block:: text

   lle        slow  insertion 2.369 ns, skew 0.337 ns     fast  1.081 / 0.166 ns
   lle        utilization 0.618
   lle        correlation  -2.72 %   96.2 % of 5051   122 ps          pass
   lle        stage margins  errors 0.003, 0.074, 0.071 ns          pass
   lle_1lane  slow  insertion 2.658 ns, skew 0.359 ns     fast  1.194 / 0.158 ns
   lle_1lane  utilization 0.620
   lle_1lane  correlation  -1.52 %   96.6 % of 3738   100 ps          pass
   lle_1lane  stage margins  errors 0.144, 0.070, 0.064 ns          pass

The equivalence proof of each final netlist with its RTL passed in two
steps, RTL to synthesis and synthesis to layout, each with exit 0. Scan
shift through the 16 chains, the four-state reset simulation, the feed
points, the SRAM inputs and the reset paths passed on both levels.

The view check now compares the fast models with flat timing at the fast
corner as well as the slow ones at the slow corner, in setup, hold and
late and early clock-to-output (commit 482efb9). Every comparison passed
within the 20 ps limit:

========== ====== ====== ===== =========== =====================================
Level      Mode   Corner Arcs  Failures    Largest difference
========== ====== ====== ===== =========== =====================================
lle        func   slow   807   0           +8.9 ps, hold at reg_addr[9]
lle        func   fast   807   0                    +2.3 ps, clock-to-output reg_rdata[14]
lle        shift  slow   808   0           +8.9 ps, hold at reg_addr[9]
lle        shift  fast   808   0                    +2.4 ps, clock-to-output reg_rdata[14]
lle_1lane  func   slow   775   0           +9.6 ps, hold at reg_we
lle_1lane  func   fast   775   0           +2.2 ps, hold at reg_we
lle_1lane  shift  slow   776   0           +9.6 ps, hold at reg_we
lle_1lane  shift  fast   776   0           +2.2 ps, hold at reg_we
========== ====== ====== ===== =========== =====================================

4. Not run
==========

``signoff run --release`` was not run. DRC did not check density, and DRC
and LVS treat the SRAMs as black boxes, as the notes of both checks say.
The sign-off RTL comparison rests 1,446 of 27,179 compare points of
``lle_1lane`` and 2,249 of 37,220 of ``lle`` on 20,000 random cycles; the
project's own proof covers both final netlists.
