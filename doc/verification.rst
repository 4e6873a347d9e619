.. ----------------------------------------------------------------------------
.. verification.rst    Testbench plan and coverage of the top level
.. ----------------------------------------------------------------------------

===================================
Gypsophila-LLE Verification Plan
===================================

1. Testbench
============

The top-level testbench ``lle_tb`` (``tb/lle_tb.sv``) instantiates ``lle`` at
its default parameters and reaches it only through its ports. It drives the
pixel stream, the ready of the profile stream and the register port, and
compares every profile beat with the beats that the bit-exact reference model
wrote for the same frames. Each run is selected with ``+test=NAME``, has its
own watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A mismatch
prints the frame, the beat index and the expected and actual values.

With the define ``LLE_1LANE`` the same testbench instantiates the
single-lane derivative ``lle_1lane``, still as ``dut``. It then drives one
8-bit pixel per transfer and 1,024 transfers a row, and reads the cases of
``tests/cases/lanes1``. The sign-off configuration of the derivative builds
the testbench with this define. The runs and their checks are the same at
both lane counts, and the figures of the stimulus that follow the row time
are scaled with it (section 3.1).

The stimulus comes from cases in ``tests/cases``. Each case holds the pixel
transfers of its frames, the register writes that are committed before a given
frame, the calibration words, the expected beats and one flag per frame that
tells whether the frame gives a profile. The expected beats always start from
a fresh block, so a run that resets the core starts the case again from its
first frame or uses a case whose expectations are computed in segments.

2. Clocks
=========

``clk`` takes its period from ``+period_ns`` (8.0 ns when absent) and
``reg_clk`` runs at 40.0 ns. In the runs registers, config, calib,
core_reset, reg_reset and both_resets every 32nd low phase of ``reg_clk`` is
1 ns longer, so that its edges slide across the whole ``clk`` cycle and both
synchronizer latencies occur.

3. Runs
=======

The runs are listed below with their figures at two lanes. Cycles counts
``clk`` cycles from the start of the run, and the time is the simulator's
wall-clock time.

============= ============================================== ========= ========= ======
Run           Stimulus and checks                            Finding   Cycles    Time
============= ============================================== ========= ========= ======
workload      Case workload, five frames of 20 rows back to  DR-2,     54,549    0.4 s
              back, ``prof_tready`` high. Prints the figures DR-4,
              of section 4                                   DR-7
stalls        Cases competing and angles (lines at 0, 30, 45 DR-1,     99,099    0.7 s
              and 60 degrees) under random ``prof_tready``   DR-4,
              stalls and bursts, and ``pix_valid`` gaps of 1 DR-13
              to 400 cycles. STATUS shows no overflow
overflow      Case overflow at 8 rows. A hold of 3,100       DR-6      176,994   1.1 s
              cycles after A's first beat skips B and sets
              OVERFLOW, and C is ranked against A. A hold of
              2,900 skips nothing, nor does a hold of 5,000
              cycles after beat 505 of D. Bisection finds
              the bound (section 5). Holds of 5,000 cycles
              after beats 488 to 508 of a profile, where the
              stream and OVERFLOW must agree
registers     Reset values, four patterns into every shadow  DR-15     84,420    0.7 s
              register, read-only registers, ten undefined
              addresses, W1C of each flag, COMMIT with bit 0
              clear, ARMED after COMMIT, after a shadow
              write and after the pix_sof that takes the
              set. F1 keeps the old set because of a write
              behind the commit, and F2 takes both writes.
              F5 runs with the largest kernels on
              full-contrast stripes, so that every filter
              output saturates at both limits. F6 and F7
              are random black and white pixels under
              kernels that make rows rest on gxx saturating
              at +32,767 in even columns (F6) and on the low
              bits of the rotation CORDIC in odd columns
              (F7)
config        Case config_change. Kernel and threshold       DR-3      59,160    0.5 s
              writes with COMMIT in the middle of frame 0.
              Weight writes with COMMIT about 250 cycles
              after the last pair of frame 1, so that frame
              2's pix_sof changes the active set while frame
              1 is still ranked. ``prof_tready`` is low for
              1,200 cycles from beat 8 of frame 1's profile,
              which must end after that pix_sof, so most of
              the ranking runs after the change. Frames 4
              and 5 take CAPJ 96 and 192 and WP 0 and 2,
              committed while the frame before is ranked,
              and their profiles differ if the pass uses
              any other cap or sets bit 0 of WP. Shadow
              read-back
calib         Case calib. All 4,096 window words, reserved             243,184   1.2 s
              words written with ones, 96 words read back,
              CALMODE 1 profiles. One read and one rewrite
              per frame begun during the ranking, each
              acknowledged within the bound of interface
              section 5. ``reg_rst_n`` during a window
              write that the core has taken, after which
              the word holds the old or the new value
rows8         Case rows8, four frames of 8 rows                        19,224    0.1 s
rows1024      Case rows1024, one frame of 1,024 rows                   525,589   3.7 s
markers       Case markers, 24 frames of 16 rows with each   DR-14     188,704   1.1 s
              rule of the pixel input, drops in the first
              rows and two drops in a row, the flags after
              each fault, and the next good frame's profile.
              One drop comes at row 6, pair 1, before the
              window of centre row 3, pair 0 is complete
core_reset    Case core_reset. ``rst_n`` alone during a      DR-5      59,736    0.4 s
              frame, after 100 beats of a profile and 2 ns
              after the edge that samples a register write.
              The next frame's pix_sof in the first cycle
              that can take it, a register access pending
              across the reset, reset values, calibration
              words kept
reg_reset     Case workload running while ``reg_rst_n`` is   DR-16     54,552    0.4 s
              asserted at 70 points of a write transfer
              (every 8 ns over 14 ``reg_clk`` cycles) and 24
              points of a read. The register holds the old
              or the new value, and an access in the first
              cycle after the reset completes. Then 24
              releases with a read of ID already requested,
              whose ``reg_ack`` must rise on the 7th to 9th
              rising ``reg_clk`` edge after the release
both_resets   Case rows8. Both resets during a frame and at  DR-5,     59,185    0.4 s
              12 points of a write transfer, reset values,   DR-16
              then the case again from its first frame.
              Reset release in test mode, where a pair in
              the first cycle after it is taken
reset_calib   Case reset_calib, after core_reset in one      DR-17     --        --
              simulation from random register contents.
              ``rst_n`` for the shortest time allowed at
              eight points of a calibration pass and on
              every ``clk`` cycle of a window write and of a
              window read until ``reg_ack``. The pairs in
              use after each reset and the whole window
              after each sweep read back as written, and
              the next frame matches the model
stall_regport Case stall_regport, after overflow in one      DR-18     --        --
              simulation. ``prof_tready`` low for over
              20,000 cycles after beat 40, while five
              frames are skipped, OVERFLOW is read and a
              window word is written and read back within
              the bound; then the profile resumes bit-exact,
              and window writes under random
              ``prof_tready`` reach the profiles that
              interface section 4.4 states
============= ============================================== ========= ========= ======

The first twelve runs took 10.3 s together before the last two were added.
rows1024 takes 3.7 s of it, because its frame has 524,288 pairs. The
sign-off command runs the runs in twelve simulations, reset_calib and
stall_regport each after another run, because it takes twelve at most. Its
bench check on commit 579315d took 99 s, the simulator's build included, and
the runs alone stayed under 40 s. Every run also checks the rules that the
testbench's own README lists for all runs: the reset entry of two or three
edges, outputs changing only on clock edges, and the register-port bound.
Note that the simulator's random start fills each SRAM array with one
random value rather than a different value per word, so reset_calib's
random start varies the registers more than the memories.

3.1 Single lane
---------------

At one lane a row takes 1,024 cycles instead of 512. The figures of the
stimulus that are set from the row time are therefore scaled as the table
below lists. The latency limit of 600 cycles and the register-port bounds of
5 and 110 ``reg_clk`` cycles are the same at both lane counts.

========================================== ============ ============
Figure                                     Two lanes    One lane
========================================== ============ ============
Transfers per row                          512          1,024
Idle cycles after each frame               512          1,024
Random stall budget per profile (stalls)   1,400        2,800
Hold that skips the next frame (overflow)  3,100        6,700
Hold that skips nothing (overflow)         2,900        6,500
Long holds (overflow)                      5,000        10,000
Hold across the next pix_sof (config)      1,200        2,400
Shortest stall (stall_regport)             20,000       40,000
Watchdog of each run                       2 to 120 ms  4 to 240 ms
========================================== ============ ============

A marker fault that the two-lane run places at pair q of a row falls on
transfer 2q at one lane, the first transfer of the same columns. The
overflow holds bracket the bound of section 5.

Two steps of reset_calib differ at one lane. F's profile ends inside the
idle row that follows F, so the run waits for the cut beat while that row is
sent, and the eight resets fall 1 to 7 beats after beats 23 + 61k. The whole
window is read back only once, after the last sweep, to keep the runs within
their time budget. A word that a reset spoils stays spoiled until then,
because the sweeps write no other word, and frame G uses the whole table
after every reset.

The results at one lane are listed below.

======================== ======= ========= ======
Simulation               Result  Cycles    Time
======================== ======= ========= ======
workload                 pass    108,259   1.1 s
stalls                   pass    195,009   1.9 s
overflow, stall_regport  pass    603,299   4.3 s
registers                pass    153,479   1.4 s
config                   pass    117,476   0.9 s
calib                    pass    275,304   2.1 s
rows8                    pass    37,604    0.4 s
rows1024                 pass    1,050,339 10.5 s
markers                  pass    375,189   3.5 s
core_reset, reset_calib  pass    1,128,570 8.8 s
reg_reset                pass    108,259   0.8 s
both_resets              pass    113,393   1.0 s
======================== ======= ========= ======

The times above are from one sign-off run. The twelve simulations took 32.9
and 36.6 s together in two sign-off runs, against 23.9 and 26.7 s at two
lanes. With frames 4 and 5 of config and the releases of reg_reset they took
36.6 s, against 23.6 s at two lanes, in a sign-off run made beside the other
level's. They stay under the 40 s of the design description by a few
seconds only. rows1024 takes 10.5 s of it, because its frame has 1,048,576
transfers. The total grows with the load of the machine.

4. Figures
==========

The workload run prints the figures below.

=================== ========= ========= ==========================================
Figure              Two lanes One lane  Definition
=================== ========= ========= ==========================================
profile_cycles      10,752    21,504    Largest interval between the first beats
                                        of consecutive profiles
roi_rows            20        20        Rows per frame
lanes               2         1         Pixels per cycle
latency_cycles      563       564       Largest interval from the last accepted
                                        transfer of a frame to the transfer of
                                        its last beat
=================== ========= ========= ==========================================

With them the throughput ratio profile_cycles x lanes / (1,024 x (roi_rows +
1)) is 1.0 at both lane counts. The overflow run prints overflow_hold_cycles
(section 5).

5. Overflow bound
=================

Let frame A's last pair be accepted in cycle a. With 512 idle cycles, frame
B's pix_sof comes at a + 513. B's first update is the window at centre row 3,
pair 0, whose last pixel (row 6, pair 1) arrives at a + 513 + 6 x 512 + 1 =
a + 3,586 and reaches the table L_u cycles later. A's ranking starts L_r
cycles after a and reads one word per cycle, so with ``prof_tready`` high it
clears word 511 at a + L_r + 511. A hold of N cycles after A's first beat
delays that read by N - H cycles, where H is the number of words that the
ranking can still pass into the output pipeline during the hold. B is skipped
when the read of word 511 is not done before B's first update, that is from

.. code-block:: text

   N = 3,586 - 511 + H + L_u - L_r = 3,075 + H + L_u - L_r

L_u and L_r are both about 61 cycles (Gypsophila-LLE Implementation Plan,
section 6.2), and L_r also includes the flush of the last pairs, so the bound lies a
few cycles from 3,075. The overflow run finds it by bisection between 2,900
and 3,100 cycles, each trial starting from a core reset. The RTL skips B from
a hold of 3,069 cycles on and not at 3,068. A hold of 5,000 cycles that
begins after beat 488 or 492 still skips the next frame, and one that begins
after beat 496 or later does not, because the ranking has read every word by
then.

At one lane B's pix_sof comes at a + 1,025 and its row 6 begins at
a + 1,025 + 6 x 1,024 = a + 7,169, which is 3,584 cycles later than at two
lanes. The ranking is the same at both lane counts, so the bound moves to
3,075 + 3,584 + H + L_u - L_r = 6,659 + H + L_u - L_r. The run bisects
between 6,500 and 6,700 cycles, and the RTL skips B from a hold of 6,653
cycles on and not at 6,652, again 6 cycles below the first term. Holds of
10,000 cycles give the same result as at two lanes. After beats 488 and 492
the next frame is skipped, and after beat 496 or later it is not.

6. Not covered
==============

The items below are not checked by the bench.

* At two lanes the eight core resets of reset_calib's calibration pass all
  fall between beats 460 and 466 of F, not after beats 23 + 61k. The run
  sends the idle row after F before it waits for the beat, and by then F's
  profile has passed beat 450. The run is kept as released, so a reset in
  the first 460 beats of a pass is checked only at one lane.
* ``scan_en``, which stays low: the forced memory enables, the transparent
  clock gates and the scan chains are left to the scan checks.
  ``test_mode`` is raised only for the reset bypass in both_resets.
* The same-cycle rules of interface 4.3 (a COMMIT, or a shadow write, in the
  cycle of a pix_sof), because a register access reaches the core two or
  three cycles after S and its exact cycle cannot be set from the ports.
* The wrap of PROFILES at 2^32.
* The drop of a frame at the first pair of row 1,024 when no pix_eof came by
  row 1,023. It needs another 524,288 pairs, which would double the longest
  run.
* Only the ranking's overlap with the next frame is seen at the ports. Which
  cycle a unit's clock gate opens or closes is judged only by the results.
* A ranking start that must wait for an earlier pass or for the reset sweep
  (section 7.2).
* One case per ROI size at the limits. rows1024 has a single frame.

7. Surviving mutants
====================

The mutant check of the sign-off command changes one bit of the RTL at a
time and counts the mutants that some run catches. The survivors of the
single-lane draw, and what answers each, are listed below.

======= ==================================================== ==================
Mutant  Change                                               Answer
======= ==================================================== ==================
2       Bit 0 of WP set in the pass's copy                   config, frame 4
103     CAPJ never copied at the start of a pass             config, frame 4
94      First flop of the register-port reset synchronizer   reg_reset
        stuck at 1
99      One-lane collision compare of the candidate table    Section 7.1
        stuck at 0
109     Candidate table read in every cycle without a hit    Section 7.1
104     Stage 4 of the ranking pipeline left out of the      Section 7.2
        start condition
90, 101 Clock gates of the ridge solver and the pixel input  Section 7.3
        held open
4       Bit 0 of the last vectoring angle constant inverted  Section 7.4, open
======= ==================================================== ==================

The three mutants that the runs catch were applied by hand in a scratch
copy of the RTL and built at one lane. Mutant 103 fails config from beat 27
of frame 4 and mutant 2 from beat 14 of frame 4, because the generator makes
these frames depend on both copies (Gypsophila-LLE Test Cases, What each case
rests on). Mutant 94 fails reg_reset in every one of the 24 releases, whose
``reg_ack`` then rises on the 6th edge instead of the 7th. Interface section
6 releases the register-port reset through a two-flop synchronizer, so a
request that is already high is captured on the third rising edge after the
release at the earliest, and ``reg_ack`` follows 4 or 5 cycles later. The
run accepts ``reg_ack`` up to edge 9, for a release that the first flop
takes one edge late.

7.1 Candidate table reads
-------------------------

At one lane the two columns of a pair update the same word of the table.
When ``pix_valid`` gaps put exactly three cycles between the two columns, the
read of the second update falls on the edge at which the first update writes
the word. The unit then leaves the read out and uses the word that the first
update read, because the macro has no conflict handling between its ports.
The interface allows such gaps, and the stalls run has 25 of these collisions
at one lane, counted by a probe in a scratch copy of the RTL.

The memory model of the kit, which the simulation of the sign-off command
uses, returns the old contents when one port reads a word that the other
port writes at the same edge. The colliding read therefore returns the same
word as the read that the unit keeps, because the first update has not yet
changed it and each update writes only its own column under the bit mask.
Mutant 99, which makes the colliding read, passed all twelve simulations at
one lane in a scratch copy. Mutant 109 reads the table in every cycle in
which no collision occurs. The extra reads address the pair of the previous
cycle, which inside a pair is the same pair, and both the update and the
ranking use the read data exactly two cycles after their own read, so no
extra read reaches a result. It also passed all twelve simulations. Neither
mutant can be shown at the ports with the kit's model.

7.2 Ranking start
-----------------

A ranking pass starts at the last candidate update of its frame. That
update comes at least 1,023 transfers after the frame's first update, which
needs the table clean and therefore the previous pass's read of word 511,
or the end of a sweep. The previous pass has then issued all its reads, and
its pipeline (stages 1 to 5) is empty six cycles later. The sweep of the
previous profile ends 512 cycles after a core reset, and the first update
comes at least 3,072 cycles after it. A start that finds beats still in the
ranking's buffer does not wait, because the start condition ignores the
buffer and the reads stall on its credits.

A probe in a scratch copy of the RTL counted the starts over the twelve
simulations of each lane count: 159 at one lane and 158 at two lanes after
the first reset, none of them with a pipeline stage valid, a pass or the
sweep active, or a start pending. The only busy starts came from the random
register contents before the first reset, where the block is not defined.
No port sequence therefore reaches the waiting start, so mutant 104 and the
two mutants of the pending start survive. The overflow run drops
``prof_tready`` after beats 496 and 500 of a profile, where the next start
meets 8 and 4 buffered beats, and a scratch variant whose start also waited
for an empty buffer failed it. No tool has proved these mutants equivalent.

7.3 Clock gates
---------------

A mutant that holds a unit's clock gate open survives. With the clock
running the unit's control registers keep their idle values, its data
registers are read only under valid bits of clocked cycles, and its SRAMs
see their enables low, so only power changes. This holds for the candidate
table in the two-lane draw and for the ridge solver (90) and the pixel input
(101) in the single-lane draw. Which cycle a gate opens is judged only by the
results.

7.4 Last angle constant of the vectoring CORDIC
-----------------------------------------------

Mutant 4 inverts bit 0 of ``ATAN[13]``, the angle of the vectoring CORDIC's
fourteenth and last step, which is 1 in units of 45/8192 degrees. The
mutant makes it 0, so the last step no longer moves the angle, and theta,
half that angle, comes out one unit (about 9.6e-5 rad) lower or higher
wherever the angle before the last step is odd. That is the size of the
CORDIC's own last step. This account comes from reading the RTL; no run
measured how often the change reaches an output. It reaches one only where
a rounded result of the rotation CORDIC, the directional derivatives or the
subpixel offset lies within that error of a rounding step, and the runs
of the mutant check met no such column. The better test, a case that the model
searches for a column whose output changes under the mutated constant, was
not written; the mutant stays open.

8. Revision B
=============

Revision B of ``lle`` adds the read-only register POINTS at 0x0004 and
changes ID to 0x4C4C4502. POINTS holds the number of columns with a point
in the last profile whose last beat was transferred, so it can reach 1,018
at most (columns 3 to 1,020). The testbench, model and cases of revision B
are the released ones with the patches of ``eco/`` applied in
``build/eco1/src``, and the twelve simulations of the design description
run at two lanes only. No case was added or regenerated.

8.1 Expected value
------------------

The testbench takes the count of each profile from the expected beats it
already loads, as the columns whose X field is not 16'h8000. The model
gives the same count with ``profile_points(beats)``, and ``Block.points``
follows it through profiles, skipped and dropped frames and resets.

The testbench keeps a list of the steps that the register must take, and
every read of POINTS is judged against that list. The steps are listed
below.

================================ ==================================== ======
Event                            Step                                 Value
================================ ==================================== ======
Transfer of a profile's beat 511 Rising ``clk`` edge of the transfer   count
Core reset                       Third rising ``clk`` edge after        0
                                 ``rst_n`` falls (first edge in
                                 test mode)
Register-port reset, skipped or  None                                  --
dropped frame, cut profile
================================ ==================================== ======

A read may return the value held when ``reg_req`` rose or the value of any
step up to the rise of ``reg_ack``. A step on the same edge as either end
counts as inside the read. Every step must be read before the next step
and before the run ends, otherwise the run fails. A step that a core
reset follows within its first two edges is excused, because no read can
see it.

8.2 Reads in each run
---------------------

Ten runs read POINTS whenever the port is free after a step, through one
process of the testbench. The other four time their own register accesses
against a reset, so POINTS is read at fixed points after those accesses.
Every run also reads POINTS after the last profile, beside PROFILES. The
table below gives the reads of each run and how many of them spanned an
update, from the sign-off run of section 8.4.

============= ================================================ ===== ======
Run           Reads of POINTS                                  Reads Across
============= ================================================ ===== ======
workload      After each profile, ``prof_tready`` high         5     0
stalls        After each profile and after the core reset      8     0
              between the two cases
overflow      After each profile, after the skipped frame B,   118   12
              during the hold after beat 505 of D, at the end
              of each trial, and the last-beat trials of 8.3
registers     Reset value, after a write to POINTS at reset,   11    0
              after each profile (F4 gives 0 after F2's 194),
              after writes of 0 and all ones while it holds
              1,007
config        After each profile                               6     0
calib         After each profile and after ``reg_rst_n``       4     0
              during a window write
rows8,        After each profile                               4, 1  0
rows1024
markers       After each profile and after each dropped frame  19    0
core_reset    After F0, after the run's own read that spans    8     0
              each of the three resets (0), after F5, and in
              each check after a reset
reg_reset     After each of the 70 and 24 ``reg_rst_n``        121   0
              points and the 24 releases, after the run's own
              reads, then whenever the port is free
both_resets   After each profile, after each of the 12 resets  26    0
              during a transfer, in each reset-value check,
              and in test mode right after the release
reset_calib   After each reset (0), before the pairs in use    100   0
              are read, and after each frame G
stall_regport After each profile, and during the stall while   6     0
              F2 to F6 are skipped
============= ================================================ ===== ======

The reads that fit in between add one access of about six ``reg_clk``
cycles to the runs that use the port. All the checks of release 1.1 still
pass. Two figures that the runs print moved with the shifted
``reg_clk`` phase: reg_reset's written register kept the old value after 9
points and took the new one after 61 (8 and 62 before), and stalls held a
beat in 2,483 of 10,761 low ``prof_tready`` cycles (2,469 of 10,736).

8.3 New checks
--------------

The checks below were added for revision B. Each run passed with them in
the sign-off run of section 8.4.

=================================================== ===================== =========================
Check                                               Run                   Result
=================================================== ===================== =========================
ID reads 0x4C4C4502                                 registers,            pass
                                                    core_reset,
                                                    both_resets,
                                                    reg_reset
POINTS reads 0 after reset, writes to it are        registers             pass
ignored, and no undefined address shows it while
it holds 1,007
Profile with no point after one with points         overflow (Y, 0 after  pass
                                                    X's 360), registers
                                                    (F4, 0 after 194)
Profile with 1,018 points                           core_reset (F4, F5),  pass
                                                    markers (frames 8,
                                                    10, 12), reset_calib
                                                    (G)
Skipped frame leaves POINTS unchanged               overflow (B and the   pass
                                                    skipped Y),
                                                    stall_regport
                                                    (F2 to F6)
Dropped frame leaves POINTS unchanged               markers               pass
``prof_tready`` low across beats 505 to 511, POINTS overflow              pass, old count until
read before and after the last beat                                       the transfer
Read across the transfer of beat 511, released 4 to overflow              old or new, see below
13 cycles after ``reg_req`` rose; a read whose
``reg_req`` rises after it returns the new count
Core reset in a profile: 0 after it, the next whole core_reset (beat      pass
profile's count after that profile                  100), reset_calib
                                                    (near beat 460),
                                                    overflow (beat 511
                                                    held)
First read after a core reset returns 0             every run with a core pass
                                                    reset
First read after ``reg_rst_n`` alone returns the    reg_reset, calib      pass
unchanged value
=================================================== ===================== =========================

In the last-beat trials X and Y of case overflow follow a core reset.
``prof_tready`` goes low after beat 504 and again after beat 510, and
POINTS is read in both holds, where it must still hold the old count.
Beat 511 is then released k cycles after a read of POINTS raised
``reg_req``, and the trial fails if the transfer does not fall between the
rise of ``reg_req`` and the rise of ``reg_ack``. X takes POINTS from 0 to
360 and Y from 360 to 0. Over k = 4 to 13 the reads returned the new count
for k = 4 to 9 and the old count for k = 10 to 13 in each of the five
trials, so the core performs the read 10 cycles after ``reg_req`` rises in
this run, and the release at k = 9 or 10 puts the update in that cycle.
A sixth trial holds X's beat 511 until the next trial's core reset, after
which POINTS reads 0 and X's whole profile gives 360.

8.4 Results
-----------

The sign-off command ran design, bench and coverage on revision B at two
lanes in 1 min 51 s, the bench's build included (105 s for the bench
check, against 118 s before the change). The simulations are listed below.

============================================= ====== ========= ======
Simulation                                    Result Cycles    Time
============================================= ====== ========= ======
workload                                      pass   54,594    0.4 s
stalls                                        pass   99,194    1.0 s
overflow, stall_regport                       pass   440,204   3.1 s
registers                                     pass   85,276    0.8 s
config                                        pass   59,205    0.5 s
calib                                         pass   243,274   1.6 s
rows8                                         pass   19,269    0.2 s
rows1024                                      pass   525,634   4.8 s
markers                                       pass   189,064   1.5 s
core_reset, reset_calib                       pass   1,222,138 7.7 s
reg_reset                                     pass   54,597    0.6 s
both_resets                                   pass   59,941    0.6 s
============================================= ====== ========= ======

The twelve simulations took 22.9 s together. overflow grew from 176,994 to
239,504 cycles with the last-beat trials, and the other runs by at most
4,749 cycles. The model's self-checks pass (23 checks), two of them new:
POINTS of a profile and of the block, and that the cases hold a profile
with 0 and one with 1,018.

The coverage and mutant checks of the command gave the figures below.

============================ =============================== ==================
Check                        Result                          Bar
============================ =============================== ==================
Coverage, lines              100%, 1,032 of 1,032            90%
Coverage, branches           100%, 328 of 328                90%
Mutants, all                 93.3%, 28 of 30                 85%
Mutants, control             95.0%, 19 of 20                 70%
============================ =============================== ==================

The survivors of the draw are those of release 1.0 at two lanes: mutant 2
(``busy`` of the candidate table, section 7.3), and 29 and 91 of the
ranking's held start (section 7.2). None of the 50 drawn mutants lies in
the logic of POINTS, so further draws were made for review, listed below.

========================= ============ ============ =========================
Draw                      All          Control      Mutants in POINTS logic
========================= ============ ============ =========================
Seed 1 (sign-off)         28 of 30     19 of 20     none
Seed 2                    29 of 30     17 of 20     none
Seed 3                    27 of 30     16 of 20     one, caught by rows8
========================= ============ ============ =========================

8.5 Not covered
---------------

The items below remain open.

* POINTS is checked at two lanes only, because revision B exists only for
  ``lle``.
* The overflow run has no slip of ``reg_clk``, so the reads across the
  update meet one phase of ``reg_clk`` against ``clk``. No other read
  spanned an update.
* Consecutive profiles with the same count (core_reset F4 and F5, markers
  frames 8 to 12, competing's last two frames) would not show a missed
  update between them. Every run has other updates that change the count.
* Survivors of seeds 2 and 3 are not answered, because none lies in the
  logic of revision B: clock-gate enables and ``busy`` terms of the
  filters, candidate table and calibration, ``abort_pending`` and
  ``pair_good`` of the pixel input, and CALMODE copied from the shadow set
  in every cycle (seed 3, mutant 90), which no run shows because CALMODE is
  never written without a commit before the next ``pix_sof``.
