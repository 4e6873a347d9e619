.. ----------------------------------------------------------------------------
.. r16_r17_derivative_layout.rst    First layouts of the single-lane derivative
.. ----------------------------------------------------------------------------

==============================================
R16 and R17 First layouts of lle_1lane
==============================================

R16 laid out the first netlist of ``lle_1lane`` (67,638 cells, commit
14f6229) in the arrangement of plan section 8, sized with ``lle``'s growth
of 1.093. R17 laid out the netlist of the frozen RTL with the reset bypass
kept (67,831 cells, commit a7f4c67), sized with the derivative's own growth
of 1.110. Both ran ``make LEVEL=lle_1lane final`` on 8 threads, about
10 minutes to the final database.

1. R16
======

The flow met every stage. The final layout had setup slack +0.622 ns and
hold +0.282 ns slow and +0.131 ns fast, with no router marker and no
antenna, at a utilization of 0.625 (cells 1,181,140 um2). Its cell area over
the synthesized area with scan twins (1,064,014 um2) gives the derivative's
growth, 1.110, which now sizes its die.

A sign-off run without the function and deck checks failed one check:

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 147 s
           fail unlisted/func: 740 crossings with no [[crossing]] entry: rst_n
           (asynchronous) to u_lle.u_regs.ws[7] (clk).
           fail synchroniser/rst_n: rst_n reaches u_lle.g_lane[0].u_ridge.
           u_clkgate.u_cell.GATE, which is no flip-flop, ... and 20 more

Synthesis had folded the bypass multiplexer of the core reset synchronizer
into an AND-OR gate, ``(held & rst_n) | f(test_mode, held)``. Under
``test_mode`` = 0 the rst_n arm is logically redundant, but the timing arc
stays, so rst_n reached every register behind the core reset. In ``lle``
synthesis kept a ``mux2`` whose select is ``test_mode``, and the arc is cut.
Both synchronizers of ``lle_1lane`` now keep their written form in
synthesis (193 more cells). The same setting would change ``lle``'s
netlist, so it is given for ``lle_1lane`` only.

2. R17
======

The synthesis of R17 counts 67,831 cells, 1.2% over the estimate of about
67,000 (plan section 8), so the estimate stands. The cells by unit are
listed below (``scripts/unit_area.py``). The plan's estimate took the
convolution array at one lane as 26,154 cells and one ridge solver as about
12,500.

================ ======= ====== ============ ================
Unit             Cells   Flops  Area (um2)   With scan (um2)
================ ======= ====== ============ ================
u_conv           26,589  2,076  333,034      363,509
g_lane[0] ridge  12,588  2,250  212,686      245,534
u_rank           12,208  1,174  158,476      175,590
u_calib          11,420  882    141,961      155,039
u_regs           2,391   551    42,619       50,617
u_cand           916     402    24,139       30,076
u_axis_out       842     135    12,606       14,573
u_linebuf        301     250    12,719       16,348
u_regport        285     84     5,753        6,972
u_pixin          253     77     5,301        6,418
other            38      4      459          517
Total            67,831  7,885  949,753      1,065,192
================ ======= ====== ============ ================

The figures of R17 are listed below.

========================= ==================== ====================
Figure                    R16                  R17
========================= ==================== ====================
Cells (synthesis)         67,638               67,831
Die (um)                  2,602.56 x 1,735.02  2,614.08 x 1,742.58
Setup WNS, final          +0.622 ns            +0.423 ns
Hold WNS slow / fast      +0.282 / +0.131 ns   +0.297 / +0.107 ns
Global route overflow     not kept             3 tracks on 3 edges
Router markers            0                    0
Cell area (um2)           1,181,140            1,182,446
Utilization               0.625                0.620
Clock insertion slow      not measured         2.658 ns, skew 0.359
========================= ==================== ====================

The global route ends with 3 tracks over the adjusted capacity on 3 edges
and none short of real tracks, and detailed routing leaves no marker. The
congestion report puts the last overflows at x = 1,606 to 1,627 um,
y = 1,296 to 1,303 um: in the clock gap, just east of the lower row-buffer
row's pin edge, where the band between the rows opens onto the pixel pins
(18 wires on 17 vertical tracks each, filter columns, register-port
payload and the clock trunk). No other gcell at the row-buffer pin edges
is over capacity. At global route the worst SRAM read path is candidate
bank 2 into ``word_q`` with +0.402 ns (read 6.94 ns after the macro's
clock, one buffer, setup 0.34 ns). The placement picture with the
registers coloured by unit is ``r17_units_place.png`` and the final layout
``layout_1lane.png``. The
62% die of R17's final areas at 3:2 is 4.556 mm2, so the outline of
``lle_1lane`` joins its sign-off configuration as 4.6 mm2. The final DEF has
sha256 f993a12e. The worst setup path of R17 starts at the core reset
synchronizer's last flop and runs through the kept bypass multiplexer and
its buffer tree into the output registers, which the folded gate of R16 had
spread over many drivers. It keeps +0.423 ns.

3. Not checked here
===================

The bench, coverage, mutants, power, IR, DRC and LVS of R17 are recorded
with the sign-off runs of the derivative.

4. The north-west pocket
========================

The placement picture of R17 (``r17_units_place.png``) shows registers of
the convolution array and the ridge solver in the core's north-west corner,
west of the upper row-buffer row and north of the west macro column. This
section gives what lies there and why. The figures come from the query
``r16_r17_pocket_query.tcl``, run on the released layout of ``lle_1lane`` in
the build of R24 (final DEF sha256 f993a12e, the layout of R17), with R24's
extraction at the slow corner and the func constraints, and on the flow's
two global placement databases of the same build. The query changes
nothing.

4.1 Cells
---------

The pocket is the core west of row buffer 0 (x = 390.24 um) and north of
the previous profile (y = 1,422.59 um), 0.117 mm2. The macro arrangement
of plan section 8.2 leaves it open. The only other objects there are the
register pins on the west edge, at y = 1,462.8 to 1,531.6 um, the one
stretch of that edge which the west macro column leaves free.

.. code-block:: text

   pocket   x 10.08 to 390.24 um, y 1422.59 to 1731.24 um, 117336 um2
   cells    941, 31966 um2 of cells, density 0.272
     clock tree              77
     flop                   420
     hold buffer            157
     port buffer             35
     repair buffer           85
     synthesized logic      105
     tie cell                62
   flops by unit
     u_conv                 163
     u_ridge                257

Every one of the 420 flops is a stage of the position delay lines, which
carry each window's column pair, row and frame markers beside its data. In
the convolution array these are ``v_``, ``open_``, ``h_`` and ``win_pair``
(93), the same stages of the row (62) and of the first and last markers
(8). In the ridge solver they are ``tag_q`` (174), ``row_q`` (76) and
``inside_q`` (7). These registers have no reset, and 60 of the tie cells
hold their reset pins. Between stages there are hold and repair buffers,
the enable multiplexers of the ``open_`` stages and the column test in front
of ``inside_q``. The 35 port buffers belong to
the register port: the output buffers of ``reg_rdata`` (32) and
``reg_ack``, and the input buffers of ``reg_req`` and ``reg_rst_n``, at
their pins.

4.2 Connections
---------------

Of the signal nets of the pocket's cells, 150 leave it. Followed through
buffers and inverters, they reach the ports, macros and registers below
(an excerpt of the query's table, with the nets and their half-perimeter
wire):

.. code-block:: text

   half-perimeter wire: all signal nets 3584688 um; nets within the pocket 24199 um; 150 nets leaving it 55858 um
     port reg_rdata                             32     2158 um
     register u_conv, data                      23     4135 um
     register u_conv, scan chain                 7     2376 um
     register u_conv, scan enable               24     2782 um
     register u_linebuf, data                    3      446 um
     register u_regport, data                   33    34195 um
     register u_ridge, data                     26     6730 um
     macro u_lle.u_linebuf.g_row\[0\]            1       48 um
     macro u_lle.u_rank.u_prev                   1       48 um

Through their data pins the delay lines meet the rest of their own lines
just outside the pocket (``v_pair``, ``v_row``, ``open_row``, ``tag_q``,
``row_q``), the line buffer's ``lb_pair`` where they start, and the
horizontal filters' ``g_horz``. The scan-enable tree and some scan-chain
links also pass through the pocket. Two tie cells hold pins of row buffer 0
and of the previous profile. No net reaches a pixel pin. The longest nets
are the register port's 33 read-data and acknowledge nets, 34,195 um in
all. They run from its registers below the lower row-buffer row to the
output buffers at the pins:

.. code-block:: text

     u_regport.reg_ack                   1     1452 um  x 1025 to 1025 um, y 1028 to 1028 um
     u_regport.reg_rdata                32    32743 um  x 925 to 1054 um, y 990 to 1036 um

The pair and row bits of the delay lines start at the west end of the band
between the row-buffer rows and run into the pocket. They leave it through
the channel east of the previous profile, towards the ridge solver's last
stages next to the candidate table. Stages are counted along the whole
line, from ``v_`` stage 1 to the ridge solver's last:

.. code-block:: text

   delay line pair 10 bits x 31 stages, 238 stages in the pocket; first stage at (423, 1445), last at (334, 517) um; stage to stage 19341 um, first to last 10168 um
              longest hop 523 um: bit 1, stage 26 (222, 1495) to 27 (284, 1034) um
   delay line row  10 bits x 28 stages, 138 stages in the pocket; first stage at (467, 1400), last at (368, 524) um; stage to stage 16468 um, first to last 9770 um
              longest hop 530 um: bit 6, stage 24 (306, 1404) to 25 (310, 879) um

The stages crowd in the pocket and cross the channel in a few long hops of
up to 530 um.

4.3 Cause
---------

The pocket is a region that the macro arrangement leaves open. The
placer's density spreading fills it with the delay lines, the cells that
the fewest nets hold.

* Already at the first global placement, before the pins were placed and
  before the scan chains were stitched (each scan input still looped to
  its own output), 270 of the 420 flops lay in the pocket. The second
  global placement, with pins and chains, put 418 there. So neither the
  register pins nor the scan chains drew them. They have no reset, so no
  reset tree pulls them. None of their nets reaches a pixel pin. The query
  on the two databases gave:

  .. code-block:: text

     first global placement:   cells    626, 19821 um2 of cells, density 0.169
                               flop                   270
                               u_conv                 112
                               u_ridge                158
     second global placement:  cells    1078, 31464 um2 of cells, density 0.268
                               flop                   418
                               u_conv                 162
                               u_ridge                256

* At the first placement the band at the lines' start and the channel
  that they take south were near the placer's target density of 0.594
  (the flow's placement log), and the pocket was far below it:

  .. code-block:: text

     density pocket   x 10.08 to 390.24 um, y 1422.59 to 1731.24 um: 96404 um2 open to placement, cell density 0.206
     density band     x 390.24 to 792.85 um, y 1304.63 to 1508.22 um: 49823 um2 open to placement, cell density 0.558
     density channel  x 229.85 to 390.24 um, y 737.10 to 1422.59 um: 70439 um2 open to placement, cell density 0.549

* A delay line's stages are joined by two-pin nets with no logic between
  them, and their paths keep several nanoseconds of slack. The wire of such
  a line does not depend on how its stages are spread along its path, and
  timing-driven placement has no reason to weight their nets. Moving
  stages into the open corner therefore cost the placer only the wire into
  the pocket and back out. The spreading moved these cells first, away from the crowded band
  and channel.

4.4 Cost
--------

The pocket costs no timing. Over the data pins of its cells, the worst
setup slack at the slow corner on the extraction is +3.414 ns. It is an
enable path from ``u_conv.flush[0]`` to ``u_conv.open_pair[27]``. The worst
hold slack is +0.415 ns, from ``row_q[10][7]`` to ``row_q[11][7]`` of the
ridge solver. The block's own worst slacks are +0.413 and +0.309 ns. The
register port's input paths through the pocket keep +6.808 ns of setup and
+0.822 ns of hold. The clock does not lose either: the pocket's flops see
``clk`` at 2.739 ns on average (2.690 to 2.835 ns), and all 7,799 ``clk``
flops at 2.742 ns (2.670 to 2.846 ns).

It costs some wire. Stage to stage, the pair and row lines are
15,871 um longer than their first-to-last distances, which is 0.44% of
the block's 3,584,688 um of half-perimeter wire and an upper bound on the
detour. R17's global-route overflows lie in the clock gap, not here. The
register port's 34,195 um of read-data wire spans the distance between its
registers and its pins, and would be the same with the pocket empty.

No change to the floorplan is justified by these figures. Keeping the
lines out of the pocket, with a placement blockage or a region, would only
move them back into the band and the channel, which are near the target
density. Putting the register port's ``reg_clk`` registers in the pocket,
next to their pins, would shorten the read-data wire. But it would lengthen
the register-port crossings into ``u_regs``, whose 8.0 ns maximum delay
sets the derivative's worst shift-mode slack (+1.604 ns, run R24). The
derivative's section of the plan records the pocket and this decision.
