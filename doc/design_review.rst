.. ----------------------------------------------------------------------------
.. design_review.rst    Design review findings and their coverage
.. ----------------------------------------------------------------------------

=============================
Gypsophila-LLE Design Review
=============================

1. Scope
========

The plan and its limits were reviewed by reading, before design work, by
reviewers who had no part in the plan. Each finding below was shown with a
concrete failing case. A second reading of the plan added the findings
DR-13 to DR-16. The "Covered by" column names the test or run that must show
the fix. A run that has not yet been made is marked "open".

2. Findings
===========

The findings, their severity, the fix and their coverage are listed below.

===== ======== ================================================ ================================================ ==============================================
ID    Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==============================================
DR-1  high     A horizontal line at y = 10.3 gives gxy = 0,     The normal is n = (-sin theta, cos theta), with  Model self-check (lines at 0, +-30, +-45,
               so n = (cos, sin) = (1, 0) runs along the line,  the CORDIC gain removed in both CORDICs          +-60 degrees); bench runs workload and angles
               and rows 9 to 11 all report 10.0                 (specification 5.5)
DR-2  high     Gating the lanes on pixel validity freezes the   Every gate enable follows its own unit's work    Bench run workload (back-to-back frames at the
               last windows, and gating the ranking to the gap  in flight; the lanes are flushed after pix_eof;  one-row gap, every beat checked, FIGURE
               cuts 78 beats                                    the ranking runs past the next pix_sof           latency_cycles at most 600)
DR-3  medium   Weights committed at pix_sof change in the       Shadow sets armed by COMMIT and applied whole    Bench run config
               middle of a ranking, and a kernel set can be     at pix_sof; the ranking copies its weights at
               split by pix_sof                                 its start (interface 4.3)
DR-4  medium   Frame k+1 reaches the table while the ranking    Only centre rows 3 to R-4 update the table, so   Bench runs workload and stalls (consecutive
               of frame k still reads it                        it is idle for six rows; the ranking clears      frames with different lines)
                                                                each word after reading it
DR-5  high     Leftover SRAM contents after a core reset give   A 512-cycle sweep of the candidate table and     Sign-off gate-level runs from all-ones and
               strength 511 everywhere in the first profile     the previous profile after every core reset     random memories; bench run core_reset
DR-6  medium   prof_tready held low past about 3,070 cycles at  The next frame is skipped whole and OVERFLOW is  Bench run overflow (3,100 cycles and just
               8 rows mixes two frames in one profile           set                                              below the bound)
DR-7  medium   A goal of 512 cycles a row fails at one lane     The locked goal scales by LANES                  FIGURE profile_cycles, roi_rows and lanes of
                                                                                                                 the workload run
DR-8  medium   2.1 mm2 of synthesized cells grows 15 to 20%     The die is sized from synthesized cell area      First synthesis record and the floorplan
               through the tree and repair, so a 62% die        times 1.2; area is the binding budget            check on every placed run
               finishes near 70%
DR-9  medium   512x64 data and mask pins need 1.05 ns of hold   SRAM clocks lead their registers by up to        Hold report after the first clock tree, with
               at the slow corner, and delay cells are          0.3 ns; hold buffers at the pin edges are        the buffer count in runs/ (open)
               excluded                                         budgeted
DR-10 medium   Rotated macros' Metal4 supply pins run parallel  A macro grid drops stacked vias from TopMetal1   Sign-off macros and grid checks on the first
               to Metal5 and miss the straps                    onto them                                        layout (open)
DR-11 low      No locked limit on insertion, skew or            The project's own scripts measure insertion,     Own clock and utilization scripts on every
               utilization                                      skew over every sink, and utilization            routed run (open)
DR-12 low      The locked cell ceiling allows 210,000 cells     Kept as a ceiling; LANES is set from the first   First synthesis record
                                                                synthesis to come nearest 105,000
DR-13 high     A 45-degree line y = x + 0.4 reports rows 10.2   The candidate row is where the line crosses the  Model self-check (45-degree line reports 10.4
               and 10.7 in column 10 (row y + t ny), and fills  pixel's column, y + t / ny, with divisor lambda  once); bench run angles
               both slots                                       ny, a half-open interval and ny at least 0.25
DR-14 medium   A frame dropped after row 100 leaves its         A dropped frame that wrote the table is followed Bench run markers (the next frame's profile
               candidates in the table for the next frame       by a 512-cycle sweep before the next update      equals the model's for that frame alone)
DR-15 medium   Shadow writes after a commit give a frame half   Any shadow write disarms the set until the next  Bench run registers
               of two kernel sets                               COMMIT; ARMED is readable
DR-16 medium   A reset of one domain clears the crossing        Payload registers have no reset and stay         Bench run reg_reset (assertion swept over every
               payload while the other side samples it          unchanged until the other side has seen the      cycle of a transfer)
                                                                request or completion fall
===== ======== ================================================ ================================================ ==============================================

DR-11 and DR-12 were not adopted into the locked limits. The cell figure of
210,000 stays a ceiling, and insertion delay, skew and utilization are held by
the project's own scripts, because the sign-off command's latency figure
counts registers only and its utilization counts the bounding box.
