.. ----------------------------------------------------------------------------
.. r20_eco_rev_b.rst    Functional ECO of revision B on the released lle
.. ----------------------------------------------------------------------------

==============================================
R20 Functional ECO of revision B
==============================================

R20 is ``make LEVEL=lle_eco1 final`` on the released database of ``lle``
(final DEF sha256 47b9eb5c, the layout of R15 and R19). It ran in the
working tree from commit 97f523f to commit d050331, whose ECO stage gives
the layout described here, on 8 threads; the ECO stage takes about 4
minutes, its routing of the changed nets a few seconds. The figures below
are from that stage and from sign-off runs of ``lle_eco1`` with ``--only``
on its layout; the whole sign-off run is recorded in R21.

The final DEF of revision B has sha256 d53c757a. Three builds from empty
build folders gave it byte for byte: the working tree's, a CI run's and the
release run's (R21).

1. Comparison of the netlists
=============================

The patched RTL, synthesized with the unchanged script, has 104,792 cells
against the release's 105,018, and every unit's count moved (the
convolution array by 133 cells), although only three files changed. The
comparison of the two netlists by register name gave the following
(``build/eco1/patch/cones.txt``).

.. code-block:: text

   registers added          20
   register inputs changed  10 (refuted by the equivalence check)
   register inputs restructured  7163, function equal on 1024 random draws each
   cone cells to add        523
   cone cells replaced      417 (old synthesis)
   cells outside the cones  92916, of which 83899 have no structural equal

The changed registers are ``u_regs.access_rdata[0]`` to ``[9]``, whose
read multiplexer gains POINTS and the new ID bits, and the new ones are the
ten flops of the running count and the ten of POINTS. A first comparison
that called a register changed only when random draws disagreed found none
of the ten (DR-31), since a read of 0x0000 or 0x0004 is one address in
16,384. The changed registers are therefore taken from the points that the
equivalence check of the two netlists refutes. The restructured remainder,
83,899 of 92,916 cells, was left to the proofs. Before the layout is
touched, the released synthesis with the cones grafted in is proved equal
to the resynthesized netlist (about 30 s); the same hybrid with one of the
ten registers left on its old cone fails that proof (exit 1). On the final
layout the sign-off equiv check proved the final netlist against the
resynthesized one in 154 s, and the project's two-step proof against the
patched RTL passed.

The check of the two netlists is not steady in what it lists. Three runs
refuted all ten registers; a fourth, on a loaded machine, stopped at the 20
unpaired flops and refuted none, and the ECO built from it rewired nothing
(131 cells added, 0 removed). The changed registers are therefore also
taken from the cones that read a new register, and the proof of the hybrid
netlist now stops the build if any is missing.

2. What the ECO changed
=======================

The changes are listed below, against the goals that the cone count set
(sign-off figures of the frozen check).

======================= ========= ======= ==========================================
Figure                  R20       Goal    Content
======================= ========= ======= ==========================================
cells_added             581       625     502 cone cells, 20 flops, 1 clock leaf
                                          buffer and 58 buffers of the repair
cells_removed           232       417     gates and buffers of the old read-path
                                          cones that drove nothing once rewired
cells_resized           0         0       released cells keep their size
cells_moved             0         0       released cells are locked
nets_rerouted           1,506     1,700   1,097 nets whose pins changed, and nets
                                          that the router moved aside
======================= ========= ======= ==========================================

Of the 523 cone cells that the patch lists, 21 inverters are not in the
final DEF. The added cells, sorted by kind from the final DEF and the list
of changes (release 1.3), lie at three sites, as the next table shows. The
repair's buffers are sorted by the pins that they drive.

=============================== ====== ========== =========== ============
Kind                            Cells  Register   Output      East side,
                                       file       unit        calibration
=============================== ====== ========== =========== ============
Cone cells                      502    339        87          76
New flops                       20                20
Clock leaf buffer               1                 1
Scan-enable buffers             6                 6
Reset buffers                   4                 4
Scan-link buffers               4                             4
Buffers of data and scan links  4      1                      3
Buffers of data nets            40     15         5           20
Total                           581    355        123         103
=============================== ====== ========== =========== ============

The cells on the east side read the calibration unit's coefficient and
window registers, and each new cell started at the mean of the placed cells
it joins. The first picture of revision B in the README was drawn before
the last change of the patch and did not match the final DEF, which has no
added cell west of x = 1,432 um. It was redrawn from the final DEF
(d53c757a) and its list of changes in release 1.3.

Of the 19 leaves of the output unit's gated clock, 15 had a free place, and
17 flops took them. The other 3 hang on a new ``sg13g2_buf_8``
(``eco1_clkbuf_leaf_0``) on branch ``clknet_2_3__f__000758_``. Each new
flop takes its reset and scan enable from the nearest net of the same tree
with a free place, and a new buffer of that net's driver where none was
near. The 20 flops were spread over the clk chains, which now hold 750
(chains 0, 1 and 3) or 749 flops; chain 15 keeps 86. Chains 6 to 14 pass
far from the output unit, so their links run 174 to 1,291 um (DR-34).

3. Timing and clock
===================

The sign-off figures of the ECO's layout (``--only
clocks,frozen,slack,electrical,equiv``) and the project's clock-tree check
are listed below against release 1.0's.

=========================== ================ ================
Figure                      Released (R19)   Revision B (R20)
=========================== ================ ================
Setup, func, slow           +0.296 ns        +0.296 ns
Setup, shift, slow          +2.558 ns        +1.105 ns
Hold, func, fast            +0.117 ns        +0.117 ns
Hold, func, slow            +0.326 ns        +0.326 ns
Port skew                   0.065 ns         0.067 ns
Insertion of clk, slow      2.369 ns         2.369 ns
Skew of clk, slow           0.337 ns         0.337 ns
Insertion of clk, fast      1.081 ns         1.081 ns
Skew of clk, fast           0.166 ns         0.166 ns
Router markers              0                0
Antenna violations          0                0
Utilization                 0.618            0.619
=========================== ================ ================

Setup in functional mode and hold keep their released worst paths. Shift
setup drops to +1.105 ns on the register-port crossing from
``u_regport.access_addr[10]`` (``reg_clk``) to ``u_regs.access_rdata[0]``
(``clk``), which the constraints bound to 8.0 ns in every mode. Every cell
between the two flops is new, eleven cells of the copied read cone and two
buffers of the repair. In ``lle`` the same crossing, through the released
cone, is at +2.624 ns, and its +2.558 ns is the recovery path from
``rst_n`` to ``u_regs.ke0[7]``, which is at +2.501 ns in revision B. The
``clk`` group in shift is at +20.851 ns (+20.972 ns in ``lle``), and the
long scan links to the new flops (DR-34) are at +37.28 ns or more. The
figure was first put on those scan links here and in the release notes
1.2, and release 1.3 corrects it from the sign-off report.

.. code-block:: text

   Startpoint: u_regport.access_addr[10]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_regs.access_rdata[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
        5  115.7017    0.6006    0.7715    0.7715 v u_regport.access_addr[10]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1   15.6456    0.1423    0.5557    1.3272 v eco1_094872_/X (sg13g2_or4_1)
        6   37.1904    0.2433    0.3294    2.2667 ^ fanout30693/X (sg13g2_buf_1)
        1   85.8528    1.1752    1.0220    4.0089 v eco1_094884_/Y (sg13g2_nand3_1)
        1  154.1301    0.4955    0.5157    4.8371 ^ load_slew30684/X (sg13g2_buf_2)
        1  162.3105    0.5284    0.7106    5.5477 ^ eco1_129276_/Y (sg13g2_nand2b_2)
        1    3.1885    0.0478    0.1484    6.5729 ^ eco1_129279_/X (sg13g2_a21o_1)
                                  8.0000    8.0000   max_delay
                                 -0.3218    7.6782   library setup time
                                            1.1052   slack (MET)

The lines are taken from the shift setup report of R22 at the slow corner,
with seven of the thirteen cells left out.

Before repair the new cells had
-10.8 ns of setup slack on placement estimates, on the unbuffered POINTS
nets from the output unit to the register file; repair of the new cells
alone, with every released cell and net held, brought it to +0.258 ns.

4. The count on the wrong clock
===============================

The fault patch ``eco/faults/points_on_calib_clock.patch`` clocks the
count's flops from the calibration unit's gated clock, as DR-27 warned
against. One bench run of that copy through the sign-off command (``--only
bench``) failed every simulation, each on POINTS reading 0 after the first
profile. The same check on the correct copy passed 16 of 16 items.

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 88 s
     fail run/test=workload: ... POINTS after the last beat of frame 0:
          POINTS reads 0 (00000000), expected 977
     fail run/test=rows1024: ... rows1024: POINTS reads 0 (00000000),
          expected 1014
     fail run/test=markers: ... POINTS after the last beat of frame 0:
          POINTS reads 0 (00000000), expected 1010

The calibration unit's gate closes once its buffer is empty, before the
output unit transfers the last beat, so the update edge never reaches the
flops. The fault stands in the sign-off configuration of ``lle_eco1``, so
every whole run plants it again.

5. What failed on the way
=========================

Each failure below stopped a run of the ECO stage and was fixed in the
script before the next one.

* The layout tool could not read the patch as JSON, so the patch is
  written as a Tcl file that the ECO stage sources (``tools/README.rst``).
* The cone cells read the new flops' outputs, so the flops are made first.
* The sweep met a net it had already destroyed; it now works by net name.
* The new flops' first places, taken from their data neighbours, lay
  between the two sites, and a new leaf buffer went with each far flop
  until its branch was full. Flops now start at their leaf's sinks.
* The scan-enable tree holds inverter pairs, so no scan-enable net traced
  back to the port through buffers alone; the trace now counts inversions.
  The chains were traced through inverters for the same reason.
* With fillers taken out only in windows of 12 um, the legalizer moved 9
  new cells over 12 rows, one flop 1,886 um, and 23 released cells moved.
  Every filler now leaves before legalizing and comes back after: 0 moved,
  and the refill gives the released fillers wherever nothing changed.
* The first goal on rerouted nets, 1,250, counted only the nets whose pins
  changed; the sign-off figure also counts the nets that the router moved
  aside, 1,521, and the goal became 1,700 with that reason.
* The first place of a flop on a leaf that already held a new flop was the
  mean of the leaf's sinks, counting the unplaced new flop at the origin.
  Two flops of POINTS went 2.2 mm west, and the sign-off clocks check failed
  on their clock pins (200 ps of slew against 150 ps at the typical
  corner), with insertion 2.511 ns and skew 0.475 ns in the project's
  check. Sinks without a place are now left out, the new leaf buffer is
  centred on its flops once they are legal, and the largest move of a new
  cell from its first place is 38.6 um; insertion and skew are those of the
  release.
* One released gate moved by one site during timing repair, although
  released cells were held from sizing; they are now locked through the
  repair as well.
