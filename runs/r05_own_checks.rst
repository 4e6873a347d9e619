.. ----------------------------------------------------------------------------
.. r05_own_checks.rst    Own checks of the final layout
.. ----------------------------------------------------------------------------

R05 Own checks of the final layout
==================================

``make signoff`` runs the project's own checks of the final layout and then
the whole sign-off. Each check below exits non-zero when its target is
missed. Each one was also run once on an input that is known to be bad, and
it failed there.

==================  ==================================  ======  =====================================
Target              What is held                        Result  Failed on
==================  ==================================  ======  =====================================
check-clock         clk insertion <= 3.0 ns, skew       pass    the first tree (4.517 ns, 1.309 ns,
                    <= 0.6 ns, SRAM lead <= 0.3 ns,             SRAM leads 1.09 to 1.18 ns)
                    func and shift, slow and fast
check-utilization   (cells + macros) / core, 0.62       FAIL    the layout itself: 0.571
                    within 0.03
check-feeds         [power] sources = strap crossings   pass    lle.toml missing one VDD source
scan-sim            16 chains, pattern out after        pass    chain 3 given 747 for 748; clock gate
                    exactly the chain length                    model that ignores SCE
reset-sim           control outputs never X after       pass    netlist with the resets of
                    reset (simulator, four states)              u_axis_out and u_regport tied off
equivalence         final netlist = RTL, scan held off  pass    one NAND2 swapped for a NOR2 (R06)
check-pending       final slack and limits against      FAIL    192 max_capacitance (flow only)
                    signoff/pending
==================  ==================================  ======  =====================================

Clock tree on the final layout with extracted parasitics, the same in the
func and shift modes:

.. code-block:: text

   mode func, clock clk: 11210 flop and 23 SRAM clock pins
   slow  insertion 2.445 ns, skew 0.372 ns, earliest 2.073 ns, flop mean 2.342 ns
   fast  insertion 1.057 ns, skew 0.148 ns, earliest 0.909 ns, flop mean 1.023 ns
   largest SRAM lead over its own registers 0.281 ns (slow)
   the constraints set no clock-path slew limit; worst slew on the tree 0.134 ns

A sink's arrival is taken midway between its early and late arrival, so
the 5% derates do not count as skew. An SRAM's lead is measured against
the mean arrival of the registers that write to it or read from it. The
constraints set no slew limit on clock paths, so the tree's worst slew is
only reported.

Utilization is 0.5706 (cells 1,751,685 um2, macros 1,583,797 um2, core
5,845,750 um2), below the 0.59 to 0.65 band. The core cannot shrink under
the present macro plan. Its width is set by the centred row-buffer row
together with the east calibration bank (about 2,958 um), and by the
south edge with three candidate banks and a calibration bank plus the test
pin window (about 2,902 um). The cells grew 8% from synthesis to the final
layout against the 20% that the floorplan allows for. 62% would need a
macro arrangement with the row off centre and the south edge restacked,
which is a change of the plan.

The feed points are where the TopMetal1 straps (4 um, 75.6 um pitch) cross
the chip's assumed TopMetal2 straps, which run east-west in pairs every
150 um, VDD at y = 40 um and VSS at y = 115 um from the block's origin:
546 VDD and 520 VSS points. If the chip's TopMetal2 pitch or offsets
differ, ``make draft`` regenerates the list from the final DEF.

Sign-off ``--only slack,electrical`` on the final DEF agrees with the flow:
setup slack 0.399 ns (flow 0.403) and hold slack 0.083 ns (flow 0.102 at
the fast corner), with electrical passing. The flow's 192 capacitance
violations come from the platform's 512x64 Liberty, and sign-off did not
report them.

The equivalence check was later run on a copy of R06's final netlist in
which one ``sg13g2_nand2_1`` was replaced by ``sg13g2_nor2_1``. The tool
ended with no proof and no counterexample (no answer, exit 2,
1,262 registers of the reference left unknown), so ``make equivalence`` failed
on it, as every exit other than 0 does. The fault was not shown as a
difference, only as a missing proof.
