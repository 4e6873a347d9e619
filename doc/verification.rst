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

The stimulus comes from cases in ``tests/cases``. Each case holds the pixel
pairs of its frames, the register writes that are committed before a given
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

The runs are listed below. Cycles counts ``clk`` cycles from the start of the
run, and the time is the simulator's wall-clock time.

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
config        Case config_change. Kernel and threshold       DR-3      39,705    0.3 s
              writes with COMMIT in the middle of frame 0.
              Weight writes with COMMIT about 250 cycles
              after the last pair of frame 1, so that frame
              2's pix_sof changes the active set while frame
              1 is still ranked. ``prof_tready`` is low for
              1,200 cycles from beat 8 of frame 1's profile,
              which must end after that pix_sof, so most of
              the ranking runs after the change. Shadow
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
              cycle after the reset completes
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

4. Figures
==========

The workload run prints the figures below.

=================== ========== =================================================
Figure              Value      Definition
=================== ========== =================================================
profile_cycles      10,752     Largest interval between the first beats of
                               consecutive profiles
roi_rows            20         Rows per frame
lanes               2          Pixels per cycle
latency_cycles      563        Largest interval from the last accepted pair of
                               a frame to the transfer of its last beat
=================== ========== =================================================

With them the throughput ratio profile_cycles x lanes / (1,024 x (roi_rows +
1)) is 1.0. The overflow run prints overflow_hold_cycles (section 5).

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

6. Not covered
==============

The items below are not checked by the bench.

* ``LANES`` = 1, because the bench may not override parameters.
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
* A ranking start that must wait for an earlier pass or for the reset sweep.
  A frame's ranking starts at its last candidate update, at least 1,023
  pairs after its first update, which needs the table clean and therefore
  the previous ranking's read of word 511. That pass has then issued all its
  reads, and its pipeline is empty six cycles later. The sweep of the
  previous profile ends 512 cycles after a core reset, and the first update
  comes at least 3,072 cycles after it. No port sequence reaches the
  waiting start of ``lle_rank``, so the two mutants of ``start_pending``
  survive. A start that finds beats still in the ranking's buffer does not
  wait: ``go`` ignores the buffer, and the reads stall on its credits. A
  probe in a scratch copy of the RTL saw 157 ranking starts over the twelve
  simulations and ``start_pending`` never set. The overflow run drops
  ``prof_tready`` after beats 496 and 500 of a profile, where the next start
  meets 8 and 4 buffered beats, and in a scratch variant whose start also
  waits for an empty buffer it failed with either mutant. No tool has
  proved the two mutants equivalent.
* The clock gate of the candidate table. A mutant that holds its enable
  high survives: with the clock running, the unit's control registers keep
  their idle values, its data registers are read only under valid bits of
  clocked cycles, and the SRAMs see their enables low, so only power
  changes.
* One case per ROI size at the limits. rows1024 has a single frame.
