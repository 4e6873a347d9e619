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
DR-13 to DR-18. The macro arrangement of plan section 5.1, which replaced the
first one to reach 62% utilization, was read by a reviewer who had no part in
it, with the requirements and a first placement and global route (run R09),
and gave DR-19 to DR-22. The single-lane derivative ``lle_1lane`` (plan
section 8) was read the same way before its floorplan was implemented, and
gave DR-23 to DR-26. Revision B, the functional ECO of plan section 9, was
read before its ECO script was written, by one reviewer who had no part in
it, and gave DR-27 to DR-30 on the plan. A second reading of the change,
its ECO plan, both synthesized netlists and a first comparison of the two
gave DR-31 to DR-35. In that reading a monitor in a scratch copy of the
testbench matched the count to the transferred beats in every cycle of the
twelve runs (149 profiles, counts up to 1,018), and no failing case was
found in the output unit's gate enable, in a read in the update cycle or in
the timing of the 1.5 mm path from POINTS to the read data. The "Covered by" column names the test or run that
shows the fix and its result. Runs are recorded in ``runs/``.

2. Findings
===========

The findings, their severity, the fix and their coverage are listed below.

====== ========= ================================================ ================================================ ================================================
ID     Severity  Failing case                                     Fix                                              Covered by
====== ========= ================================================ ================================================ ================================================
DR-1   high      A horizontal line at y = 10.3 gives gxy = 0, so  The normal is n = (-sin theta, cos theta), with  Model self-check (lines at 0, +-30, +-45, +-60
                 n = (cos, sin) = (1, 0) runs along the line, and the CORDIC gain removed in both CORDICs          degrees; the variant n = (cos, sin) fails it);
                 rows 9 to 11 all report 10.0                     (specification 5.5)                              bench run stalls (case angles). Both pass
DR-2   high      Gating the lanes on pixel validity freezes the   Every gate enable follows its own unit's work in Bench run workload (back-to-back frames, every
                 last windows, and gating the ranking to the gap  flight; the lanes are flushed after pix_eof; the beat checked): passes, latency_cycles 563
                 cuts 78 beats                                    ranking runs past the next pix_sof
DR-3   medium    Weights committed at pix_sof change in the       Shadow sets armed by COMMIT and applied whole at Bench run config: passes
                 middle of a ranking, and a kernel set can be     pix_sof; the ranking copies its weights at its
                 split by pix_sof                                 start (interface 4.3)
DR-4   medium    Frame k+1 reaches the table while the ranking of Only centre rows 3 to R-4 update the table, so   Bench runs workload and stalls: pass
                 frame k still reads it                           it is idle for six rows; the ranking clears each
                                                                  word after reading it
DR-5   high      Leftover SRAM contents after a core reset give   A 512-cycle sweep of the candidate table and the Bench runs core_reset and both_resets: pass;
                 strength 511 everywhere in the first profile     previous profile after every core reset          sign-off gate-level runs from all-ones and
                                                                                                                   random memories (R07)
DR-6   medium    prof_tready held low past about 3,070 cycles at  The next frame is skipped whole and OVERFLOW is  Bench run overflow: 3,100 cycles skip, 2,900 do
                 8 rows mixes two frames in one profile           set                                              not, bound measured at 3,069: passes
DR-7   medium    A goal of 512 cycles a row fails at one lane     The locked goal scales by LANES                  Workload figures profile_cycles 10,752, roi_rows
                                                                                                                   20, lanes 2: ratio 1.0
DR-8   medium    2.1 mm2 of synthesized cells grows 15 to 20%     The die is sized from synthesized cell area      R01 and R06: cells grew 9%, and the macro edges,
                 through the tree and repair, so a 62% die        times 1.2; area is the binding budget            not the area, set the die; utilization 0.565 is
                 finishes near 70%                                                                                 open
DR-9   medium    512x64 data and mask pins need 1.05 ns of hold   SRAM clocks lead their registers by up to 0.3    R02: 268 SRAM input pins short at placement; R03
                 at the slow corner, and delay cells are excluded ns; hold buffers at the pin edges are budgeted   and R04: 838 hold buffers at CTS and 1,870 in
                                                                                                                   the routed ECO, hold met at both corners. The
                                                                                                                   count by destination is not recorded yet
DR-10  medium    Rotated macros' Metal4 supply pins run parallel  A macro grid drops stacked vias from TopMetal1   Floorplan check (every SRAM supply pin has a
                 to Metal5 and miss the straps                    onto them                                        via) and the sign-off macros and grid checks
                                                                                                                   (R07)
DR-11  low       No locked limit on insertion, skew or            The project's own scripts measure insertion,     Own checks (R08): insertion 2.421 ns, skew 0.363
                 utilization                                      skew over every sink, and utilization            ns at slow; utilization 0.565 fails and is
                                                                                                                   listed
DR-12  low       The locked cell ceiling allows 210,000 cells     Kept as a ceiling; LANES is set from the first   R01: 105,088 cells at LANES = 2
                                                                  synthesis to come nearest 105,000
DR-13  high      A 45-degree line y = x + 0.4 reports rows 10.2   The candidate row is where the line crosses the  Model self-check (45-degree line reports 10.375
                 and 10.7 in column 10 (row y + t ny), and fills  pixel's column, y + t / ny, with divisor lambda  once; the variant y + t ny fails it); bench run
                 both slots                                       ny, a half-open interval and ny at least 0.25    stalls (case angles). Both pass
DR-14  medium    A frame dropped after row 100 leaves its         A dropped frame that wrote the table is followed Bench run markers (the next frame's profile
                 candidates in the table for the next frame       by a 512-cycle sweep before the next update      equals the model's for that frame alone): passes
DR-15  medium    Shadow writes after a commit give a frame half   Any shadow write disarms the set until the next  Bench run registers: passes. The same-cycle
                 of two kernel sets                               COMMIT; ARMED is readable                        cases are tested only in the unit test of the
                                                                                                                   register file
DR-16  medium    A reset of one domain clears the crossing        Payload registers have no reset and stay         Bench run reg_reset (70 points of a write, 24 of
                 payload while the other side samples it          unchanged until the other side has seen the      a read): passes
                                                                  request or completion fall
DR-17  high      rst_n falling just after a clk edge clears the   The core reset asserts and releases on clk       check_sram_inputs.py: 23 registers fail on R08,
                 SRAM enable registers asynchronously inside      edges; the memory enables have a synchronous     none on R12; reset_paths.tcl on R11: reset to
                 the macros' 0.85 to 1.05 ns hold window, which   clear and no register that reaches an SRAM       enable +2.986/+1.737 ns, enable to SRAM
                 no timing check sees, during a calibration       input has an asynchronous one; calibration       +4.559/+0.493 ns (setup/hold, slow); bench run
                 read or window write; the calibration table      words are kept, and an interrupted window write  reset_calib: fails on the old RTL (54 errors),
                 is neither reloaded nor declared lost            is done whole or again after the reset           passes
                                                                  (interface 6, 6.1); minimum rst_n 4 cycles
DR-18  high      With prof_tready low from the first beats of a   A window access takes the SRAM port in any       Bench run stall_regport (prof_tready low for
                 profile, a calibration-window access waits       cycle without a beat; the pass keeps its pair    over 20,000 cycles, OVERFLOW read, window word
                 for the pass, reg_ack never rises and every      in its own counter; every access completes       written and read back, profile bit-exact
                 other register, OVERFLOW too, is unreachable     within 110 reg_clk cycles (interface 4.4, 5)     after): fails on the old RTL (ack after 3,525
                                                                                                                   cycles), passes
DR-19  medium    Candidate bank 0's pin edge runs along the west  Channels beside a macro's end are 80 um wide     R10 global route: no overflow (R09: 30 tracks
                 end of bank 1 in a 40 um channel, the only way   where a pin edge runs along it (candidate banks  over the adjusted capacity on 21 edges, 19 of
                 out for its 110 connected pins there, against    0 and 1, row buffer 5 and calibration bank 2)    them in that channel); setup +0.516 ns
                 about 100 usable tracks
DR-20  low       The plan gave 6.4 to 6.7 ns of SRAM read         Plan section 4 states 6.8 to 7.0 ns and the      Stage reports sram_read.rpt of every run
                 access; the placed 512x32 reads in up to 7.0     0.43 ns left for the wire
                 ns, which leaves 0.43 ns, not 0.73
DR-21  low       The TopMetal1 strap offset was the first that    The offset is the middle of the working range    Floorplan of R10 (offset 28.06 um); sign-off
                 reaches every turned macro's supply pins, 0.01   (15.53 to 40.58 um)                              macros and grid checks on the final layout
                 um inside the working range
DR-22  low       Plan section 2.2 placed the clk entry at the     The text gives the entry 104 um west of the      Plan sections 2.2 and 5.1
                 centre of the north edge                         centre
DR-23  high      At one lane columns 2q and 2q+1 of a pair reach  The RTL already writes each column under its     One-lane bench runs workload, angles (lines at
                 the candidate table in consecutive cycles, so    own 48-bit write mask and skips a read that      0 and +-30 to +-60 degrees) and competing: every
                 the second read returns the word before the      meets the first column's write; the              profile bit-exact with the model; specification
                 first write lands; written back whole, it        specification and units now state both rules     and units section 4
                 would erase the even column of every pair
DR-24  medium    The band between the two row-buffer rows (32     The band keeps the line buffer's pin-edge        R17 placement picture and global route: 3
                 rows, 146,900 um2) was to hold the capture       registers, hold buffers and rotation             tracks over the adjusted capacity on 3 edges,
                 registers and the vertical filters, about        multiplexer; the vertical filters lie below the  none short of real tracks. Detailed route with
                 150,000 um2 after growth, a density near 1.0     lower row (plan section 8.2)                     no markers, setup +0.423 ns
DR-25  low       The plan's latency and overflow figures hold at  Plan section 8.4 and the specification give the  One-lane bench: latency 564, profile_cycles
                 two lanes only; at one lane prof_tready may stay one-lane figures: overflow from a hold of        21,504 at 20 rows, overflow run skips from 6,653
                 low for about 6,650 cycles, not 3,070            6,653 cycles, latency 564, (R + 1) x 1,024       and not at 6,652
                                                                  cycles a profile
DR-26  low       The specification kept a 16-bit pix_data with    lle_1lane has an 8-bit pix_data (13 pixel        Sign-off design check of lle_1lane; floorplan
                 [7:0] in use at one lane, the plan an 8-bit      ports); the specification says so                pin window of R17
                 port
DR-27  high      A count on the calibration unit's gated clock    The count is kept in lle_axis_out, on its own    Bench of lle_eco1: POINTS against the model
                 misses the last beat: with prof_tready high the  gated clock, whose enable holds prof_tvalid; the after every profile, prof_tready held low over
                 unit pops beat 511, its buffer empties and its   new flops take leaves of that clock, and a new   beats 505 to 511. The count moved to the
                 gate stops the edge of the transfer. On the      leaf buffer where the leaves are full            calibration clock fails the bench (sign-off
                 register unit's clock almost every beat is                                                        fault points_on_calib_clock, run R20). Sign-off
                 missed. Leaves hold 8 sinks, the fanout limit                                                     equiv compares each register's clock
DR-28  medium    About 22 new flops on one chain break the chain  The 20 new flops are spread over the clk chains  ECO record R20: chains 749 and 750 flops; make
                 balance of 747 or 748 flops                      so that they still differ by at most one         check-final and the scan shift simulation of the
                                                                                                                   final netlist
DR-29  medium    The estimate left out the read path's cones:     The cones are counted from the two netlists      Comparison report in R20: 523 cone cells and 20
                 about 350 cells added and 250 removed, not 150   before the goals are set                         flops added, 417 replaced; goals in
                                                                                                                   signoff/lle_eco1.toml
DR-30  low       POINTS[10] could never be 1, since the count is  POINTS is [9:0] and bits [31:10] read 0          Interface section 4.2; bench register checks
                 at most 1,018
DR-31  high      The first comparison called a register changed   The changed registers are the points that the    Comparison report in R20: access_rdata[0] to [9]
                 only when its next state differed on 1,024       equivalence check of the two synthesized         refuted, 20 new flops; sign-off equiv of the
                 random draws. ID and POINTS reach access_rdata   netlists refutes; the draws only confirm that    final netlist against the resynthesized one
                 on one address in 16,384, so it found none, and  the restructured rest agrees. Each new flop      passes
                 it fed the new flops' reset from a copy of the   takes its clock and reset from a released flop
                 core reset's test-mode multiplexer               with the same ones in the new netlist
DR-32  medium    The patches changed only the RTL: the bench of   A bench patch in eco/ expects ID 4C4C4502 and    Bench of lle_eco1, twelve runs (verification
                 lle_eco1 still expected ID 4C4C4501 (4 of 12     checks POINTS after every profile                plan section 8)
                 runs fail on revision B's RTL), and its only
                 read of 0x0004 came before the first profile
DR-33  medium    The plan's steps 5 and 6 gave new cells no first Each new cell starts at the mean of the cells it ECO record R20: 0 released cells moved; sign-off
                 place and legalized repair cells with the lock   joins, flops at their clock leaf; every filler   frozen check (placement, clock_tree)
                 lifted: flops landed 1.5 mm from their clock,    leaves before legalizing and is put back;
                 and three buffers moved released cells by up to  released cells stay locked in every
                 871 um                                           legalization
DR-34  low       Balancing the chains within one flop makes       Not adopted. The chains are kept within one      ECO record R20: chain links and their lengths;
                 every chain take a new flop; linked ahead of     flop, as the tester expects, and the long links  scan shift simulation; router with no markers
                 their nearest members, the flops of chains 6 to  are routed at the shift clock of 40 ns. Moving
                 14 add links of 385 to 1,260 um                  chain boundaries would rewire released flops
DR-35  low       make signoff-level runs check-stage-margins,     lle_eco1 leaves check-stage-margins out, and     make signoff-level LEVEL=lle_eco1
                 which reads placement, clock-tree and            keeps the wire RC correlation
                 global-route reports that an ECO level does not
                 have
====== ========= ================================================ ================================================ ================================================

DR-11 and DR-12 were not adopted into the locked limits. The cell figure of
210,000 stays a ceiling, and insertion delay, skew and utilization are held by
the project's own scripts, because the sign-off command's latency figure
counts registers only and its utilization counts the bounding box.
