.. ----------------------------------------------------------------------------
.. r23_stage_margins.rst    Placement error, stage model and margins 1.3
.. ----------------------------------------------------------------------------

==============================================
R23: placement error, stage model, margins 1.3
==============================================

Run R23 compares the placement stage of ``lle`` and ``lle_1lane`` with
their extracted final layouts, endpoint by endpoint, tries three timing
models of the stage report, and derives the stage margins of set-up 1.3
from both blocks. It works on the databases of the release run R22 (commit
9114bf4), whose final DEFs are those released (``lle`` 47b9eb5c,
``lle_1lane`` f993a12e), so every figure below belongs to the released
layouts and the current wire RC table (``rc.tcl`` a6ccb277 in both builds).
Nothing in it changes a layout. The release run R24 then rebuilt all three
levels from a clean checkout with the new stage report.

Before R23 the margins came from R11 and R12 of ``lle`` alone, and R11 used
a wire RC table that is no longer kept. With those margins the errors
(extracted WNS less the stage's prediction) were 3, 74 and 71 ps on ``lle``
and 144, 70 and 64 ps on ``lle_1lane``.

1. Method
=========

``make stage-split SPLIT_STAGE=place`` times the stage's database as its
stage report does (``scripts/endpoint_split.tcl``) and the final layout as
the correlation does, on the slow-corner extraction in ``func`` with
propagated clocks, 5% OCV and CRPR. It takes the 200 worst setup endpoints
of each, times every one of them in the other database as well, and splits
each endpoint's difference of slack (extracted less stage) into four parts
(``scripts/stage_split.py``).

============ ===============================================================
Part         Meaning
============ ===============================================================
launch       clock arrival at the start register or SRAM clock pin, or the
             port's input delay, shown negated so that a later launch counts
             against the slack
capture      clock arrival at the end register's clock pin
data         data path from the clock pin or port to the endpoint, negated
rest         edge less setup time, uncertainty and CRPR
============ ===============================================================

The parts add up to the difference for every endpoint, and the script fails
where they do not. It also fails on a report whose paths it cannot read,
which was seen on a truncated extracted report and on a stage report with
a damaged required-time line.

2. Diagnosis
============

The endpoints that set each block's placed and extracted WNS are listed
below, from the stage reports as R22 made them (flow constraints, with
``scan_en`` free and timed as data).

.. code-block:: text

   lle        stage place: WNS 0.169 ns, extracted WNS 0.296 ns, stage less extracted -0.127 ns
   endpoint                               kind        stage    final     diff  -launch  capture    -data     rest
   u_calib.coefficient[0][15]$_DFF_P_/D   sram_read   0.169    0.735    0.566   -2.192    2.248    0.320    0.190
   u_cand.word_q[1]$_DFF_P_/D             sram_read   0.293    0.296    0.003   -2.191    2.239   -0.248    0.203

   lle_1lane  stage place: WNS 0.145 ns, extracted WNS 0.413 ns, stage less extracted -0.268 ns
   u_lle.u_linebuf.captured[95]$_DFF_P_/SCE   scan_en    not timed in the final report
   u_lle.u_cand.word_q[72]$_DFF_P_/D      sram_read   0.280    0.413    0.134   -2.510    2.457    0.013    0.174

The 200 worst endpoints of each report are summarized by kind in the next
table, as the mean of each part in ns.

=========== ============ ========= ====== ======================================
Block       Worst 200 of Kind      Count  diff, -launch, capture, -data and rest
=========== ============ ========= ====== ======================================
lle         placement    SRAM read 199    +0.266  -2.201  +2.232  +0.235
lle         placement    register  1      +0.492  -2.468  +2.215  +0.745
lle         extraction   SRAM read 135    +0.239  -2.206  +2.226  +0.220
lle         extraction   register  65     -0.232  -2.473  +2.226  +0.015
lle_1lane   placement    SRAM read 95     +0.228  -2.508  +2.464  +0.272
lle_1lane   placement    register  61     +0.638  -2.733  +2.471  +0.899
lle_1lane   placement    scan_en   44     (41 of them not timed in func)
lle_1lane   extraction   SRAM read 194    +0.187  -2.512  +2.462  +0.237
lle_1lane   extraction   register  6      -0.164  -2.708  +2.445  +0.098
=========== ============ ========= ====== ======================================

The difference of -0.127 ns on ``lle`` and -0.268 ns on ``lle_1lane`` is
made up as follows.

* Shift paths. On ``lle_1lane`` the placed WNS is set by ``scan_en`` into
  the scan-enable pins of the line buffer's capture registers, 44 of its 200
  worst endpoints. The flow's constraints time ``scan_en`` as data at the
  core period so that repair sees those paths, but the extracted WNS is
  timed in ``func``, where they do not exist. They account for 18 ps
  (0.145 against 0.163 ns).
* Another endpoint. In both blocks the extracted WNS is at an endpoint
  that was not the worst at placement, 0.124 ns (``lle``) and 0.117 ns
  (``lle_1lane``) above the placed WNS, because the repair after the clock
  tree lifted the worst placed paths.
* The extracted worst endpoint itself. It gained 0.003 ns on ``lle`` and
  0.134 ns on ``lle_1lane``. The clock gave it +0.251 ns on ``lle`` and
  +0.121 ns on ``lle_1lane`` (SRAM clock lead, with OCV on the unshared
  part of the tree and CRPR). Its data path lost 0.248 ns on ``lle`` and
  gained 0.013 ns on ``lle_1lane``.

The clock therefore works against the spread, and the data path makes it.
On ``lle`` the read path of candidate bank 0 into ``word_q[1]`` had two
inverters after placement and three buffers after the clock tree.

.. code-block:: text

   placement
   6.9958    6.9958 ^ u_cand.g_bank[0].u_ram.u_macro/A_DOUT[1] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.1037    7.0995 v rebuffer14119/Y (sg13g2_inv_1)
   0.0434    7.1428 ^ rebuffer14120/Y (sg13g2_inv_2)
   final, extracted
   6.9865    9.1772 ^ u_cand.g_bank[0].u_ram.u_macro/A_DOUT[1] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.1709    9.3481 ^ max_cap27310/X (sg13g2_buf_2)
   0.1267    9.4748 ^ rebuffer25516/X (sg13g2_buf_8)
   0.1060    9.5808 ^ rebuffer25517/X (sg13g2_buf_8)

That change was made by the setup and hold repair after the clock tree,
which resized, removed and inserted cells all over each block, also on
paths that met. The clock-tree stage of both blocks already shows the
final endpoint and data path, so the clock-tree and global-route errors
agree within 7 ps.

.. code-block:: text

   lle        [INFO RSZ-0059] Removed 2220 buffers.
              [INFO RSZ-0040] Inserted 1149 buffers.
              [INFO RSZ-0051] Resized 5989 instances: 4413 up, 0 up match, 1576 down, 0 VT
   lle_1lane  [INFO RSZ-0059] Removed 1566 buffers.
              [INFO RSZ-0040] Inserted 539 buffers.
              [INFO RSZ-0051] Resized 6106 instances: 4417 up, 0 up match, 1689 down, 0 VT

The SRAM clock lead that the tree gave, over the registers at each macro, is
0.198 to 0.272 ns on ``lle`` and 0.150 to 0.248 ns on ``lle_1lane`` at the
slow corner (project's clock-tree check). As a bound on any clock model, the
extracted clock arrivals of every compared endpoint, OCV and CRPR included,
were put into the placed slacks. The stage less extracted WNS would then be
+0.039 ns on ``lle`` and -0.190 ns on ``lle_1lane``, a spread of 229 ps.
Even the clock arrivals as built leave the spread far above 75 ps, so it
does not come from clock arrival.

3. Stage models tried
=====================

Three changes to the placement stage's timing were tried on R22's placed
databases. Each changes only the report. The extracted WNS is 0.296 ns
(``lle``) and 0.413 ns (``lle_1lane``) throughout.

======================================== ========== ========== =========== ==========
Model                                    lle placed lle_1lane  stage less  Spread
                                         WNS (ns)   placed WNS extracted
                                                    (ns)       (ns)
======================================== ========== ========== =========== ==========
R22's stage report (flow constraints)    0.169      0.145      -0.127 /    141 ps
                                                               -0.268
Func mode, ``scan_en`` held at 0         0.169      0.163      -0.127 /    124 ps
                                                               -0.250
Func mode and planned SRAM clock lead    0.451      0.295      +0.155 /    274 ps
of 0.3 ns                                                      -0.118
Func mode and SRAM clock lead of         0.319      0.295      +0.024 /    142 ps
0.15 ns                                                        -0.118
Trial setup repair in the report,        0.237      0.179      -0.059 /    176 ps
flow constraints, then func mode                               -0.235
Trial setup repair in func mode          0.198      0.178      -0.098 /    137 ps
                                                               -0.235
======================================== ========== ========== =========== ==========

The SRAM clock lead (a latency of -0.3 or -0.15 ns on the 46 SRAM clock
pins) lifts the SRAM read paths of both blocks alike. ``lle`` then moves
with it, while ``lle_1lane`` stops at a register path of the calibration
unit at 0.295 ns. The trial repair runs the setup part of the clock-tree
stage's repair on the placed database with ideal clocks, in memory only,
and does not reproduce what that repair does once the tree is built.

Func mode is taken as the stage model (``flow/stage_model.tcl``). It times
the figure that the margins apply to in the mode of the extracted slack,
and it leaves the clock-tree and global-route figures of both blocks as
they were (0.258, 0.278, 0.379 and 0.402 ns). The stage report writes it
as ``setup_wns_model`` beside the flow's ``setup_wns``.

The placement spread stays at 124 ps, above the aim of 75 ps, and is listed
in ``signoff/pending`` as ``stage-margin-place-spread``. A change that
would reach the cause changes an optimization and so a layout, and is left
as an option for later blocks: time placement and its repair with planned
clock arrivals and repair setup before the clock tree, or keep the repair
after the clock tree to the failing paths, so that the clock-tree stage
stops rewriting paths that met.

4. Margins
==========

``make stage-margins`` derived the margins from the two blocks' R22 builds
with the new stage report, each in the middle of the range that both
allow.

.. code-block:: text

   run lle, R22
     stage   stage WNS   margin   less margin   extracted   extracted - (stage - margin)   result
     place       0.169   -0.114         0.283       0.296                          0.013   pass
     cts         0.258    0.039         0.219       0.296                          0.077   pass
     grt         0.278    0.060         0.218       0.296                          0.078   pass
   run lle_1lane, R22
     place       0.163   -0.114         0.277       0.413                          0.136   pass
     cts         0.379    0.039         0.340       0.413                          0.073   pass
     grt         0.402    0.060         0.342       0.413                          0.071   pass
   spread of stage less extracted WNS: place 124 ps, cts 4 ps, grt 6 ps
   leave one out: the margins of one run alone, applied to another
     margins of        applied to             place       cts       grt   result
     lle, R22          lle_1lane, R22         0.198     0.071     0.068   miss on place
     lle_1lane, R22    lle, R22              -0.048     0.079     0.082   miss on place
   stage_margins: FAIL: leave one out misses the window on place

The table below gives the derivation per stage and block, in ns. The
window is 0 to 0.150 ns.

====== ========= ========= ========= ======== ======= ============== ===========
Stage  Block     Stage     Extracted Margin   Error   Leave one out  Window left
                 WNS       WNS                        error          (low, high)
====== ========= ========= ========= ======== ======= ============== ===========
place  lle       0.169     0.296     -0.114   0.013   -0.048 (miss)  0.013, 0.137
place  lle_1lane 0.163     0.413     -0.114   0.136   0.198 (miss)   0.136, 0.014
cts    lle       0.258     0.296     0.039    0.077   0.079          0.077, 0.073
cts    lle_1lane 0.379     0.413     0.039    0.073   0.071          0.073, 0.077
grt    lle       0.278     0.296     0.060    0.078   0.082          0.078, 0.072
grt    lle_1lane 0.402     0.413     0.060    0.071   0.068          0.071, 0.079
====== ========= ========= ========= ======== ======= ============== ===========

Each leave-one-out error is that of the other block's margins alone on this
block. They meet the window at the clock tree and global route and miss it
at placement, as a spread above half the window must.

``make check-stage-margins`` passed on both builds with the new margins. It
failed on both with every margin moved up by 0.2 ns.

.. code-block:: text

   run lle, margins with every margin moved by +0.2 ns
     place       0.169    0.086         0.083       0.296                          0.213   FAIL
     cts         0.258    0.239         0.019       0.296                          0.277   FAIL
     grt         0.278    0.260         0.018       0.296                          0.278   FAIL
   stage_margins: FAIL: place, cts, grt

5. Not done
===========

The models were judged on two blocks only, so the chosen one is the best of
three on those two and not a validated prediction. The stage split compares
the 200 worst endpoints of each side and the endpoints that the other side
lists, not every endpoint. ``lle_eco1`` has no placement, clock tree or
global route of its own and takes no part.
