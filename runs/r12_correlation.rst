.. ----------------------------------------------------------------------------
.. r12_correlation.rst    Wire RC fitted to extraction, and stage margins
.. ----------------------------------------------------------------------------

=============================================
Wire RC fitted to extraction, stage margins
=============================================

The specification owes two results on the final routed database: per-layer
wire R and C and via R fitted to OpenRCX extraction, and a setup margin for
placement, clock tree and global route. Both are checked by the project's
own scripts in ``make signoff`` (``make correlation`` and ``make
check-stage-margins``).

Fit
===

``scripts/rc_fit.py`` fitted the table to the routed R08 layout (commit
bbcc966) and its OpenRCX extraction with the kit's ``IHP_rcx_patterns.rules``,
capacitance times 1.12 for the slow corner as sign-off takes it. Each net's
extracted capacitance was fitted by non-negative least squares to its
routed length per layer (120,304 nets, 224 without a routed wire left out).
A first table with one capacitance per layer failed two criteria on R08,
because extraction gives one layer 0.10 to 0.22 fF/um by its neighbours:

============================== ========= ========= ========= =========
Figure                         Limit     Platform  First     Table
                                         setRC     table     with
                                                             neighbours
============================== ========= ========= ========= =========
Aggregate net capacitance      5%        -1.49%    -0.51%    -1.77%
Nets over 200 um within 10%    90%       28.8%     35.5%     96.0%
200 worst endpoint slacks      150 ps    343 ps    298 ps    99 ps
============================== ========= ========= ========= =========

The table now holds for each layer a capacitance to ground and one per um of
run beside another net's wire, one and two tracks away, each side counted;
the estimate from the routed wires finds the neighbours with a sweep along
each track (``scripts/rc_neighbours.py``). The flow's estimates, which
cannot see neighbours, take each layer's mean at the layout's average
neighbour run. The table, at the slow corner, is listed below.

======== ========== ========== ========== ========== ==========
Layer    R          Mean C     Ground C   Beside 1   Beside 2
         (ohm/um)   (fF/um)    (fF/um)    (fF/um)    (fF/um)
======== ========== ========== ========== ========== ==========
Metal2   0.441      0.147      0.117      0.094      0.013
Metal3   0.442      0.163      0.111      0.092      0.027
Metal4   0.432      0.148      0.109      0.072      0.021
Metal5   0.441      0.148      0.103      0.088      0.023
======== ========== ========== ========== ========== ==========

Vias Via1 to Via4 are 20.0 to 20.1 ohm a cut. Signal wires use 1.138
ohm/um and 0.154 fF/um, clock wires 1.991 ohm/um and 0.123 fF/um, each the
length-weighted mean over the layers they use, with the via resistance of
nets over 200 um spread over their length. The fit leaves out the capacitance
of vias and pins (on both sides of the comparison), wires of the same net
alongside, and coupling as a separate element: coupling is folded into
ground capacitance, as the timer reads it. Metal1 and TopMetal1 carry no
routed signal wire and keep the platform's values.

Check on the signed-off layout
==============================

``make correlation`` writes a SPEF from R12's routed wires with the table,
segment by segment, and times it against the extracted SPEF at the slow
corner of ``func``. R12 was not part of the fit.

.. code-block:: text

   aggregate net capacitance                     -2.72 % within 5 %     pass
   nets over 200 um within 10 %           96.2 % of 5051       90 %     pass
   200 worst endpoint slacks                      122 ps     150 ps     pass
   setup WNS, extracted 0.296 ns, estimate 0.300 ns; 0 of 236 endpoints compared are over 150 ps

The worst nets are over-estimated and run alone: ``pix_data[*]``, ``clk``
and ``rst_n`` on Metal4 or Metal2 from the pins (+20 to +25%), because the
ground capacitance of the fit carries some coupling of typical nets. The
worst under-estimate is a clock net (-15.6%). The worst slack differences
(+94 to +122 ps) are on the product registers of the horizontal filters.
Scaled by 0.8, the table fails all three criteria (-21.4%, 1.3%, 680 ps on
R08), which shows that the check can fail. R11, laid out with the first
table, passes with the table as well (-2.00%, 97.1%, 118 ps).

Stage margins
=============

``scripts/stage_margins.py`` takes each stage's WNS from the stage reports
and the extracted WNS of the same run, and chooses for each stage the
middle of the range of margins that every run allows: stage WNS less the
margin at or below the extracted WNS, by no more than 0.15 ns. The margins
apply to WNS alone, because the stage reports keep only a few paths and
repair, hold buffers and the ECO change the endpoints between stages. The
runs, both with fitted wire RC, and the margins are listed below (ns).

====== ======= ========= ======== ======= =========== ========
Run    Stage   Stage WNS Margin   Less    Extracted   Error
                                  margin  WNS
====== ======= ========= ======== ======= =========== ========
R11    place   +0.186    -0.124   0.310   0.456       0.146
R11    cts     +0.416    +0.036   0.380   0.456       0.076
R11    grt     +0.431    +0.053   0.378   0.456       0.078
R12    place   +0.169    -0.124   0.293   0.296       0.003
R12    cts     +0.258    +0.036   0.222   0.296       0.074
R12    grt     +0.278    +0.053   0.225   0.296       0.071
====== ======= ========= ======== ======= =========== ========

The error is the extracted WNS less the stage's prediction, and must lie in
0 to 0.15 ns. Placement reads pessimistically, so its margin is negative,
and its range is narrow (0.003 to 0.146 ns of error): a third run could
leave it without a common margin. R11 used the first table, whose flow
settings differ from R12's by up to 7% in capacitance. The stage report of
each stage writes the final WNS it predicts, and the flow stops at a stage
that predicts a miss.
