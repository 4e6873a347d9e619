.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ----------------------------------------------------------------------------

=====================================
Gypsophila-LLE Integration Notes
=====================================

1. Views
========

The block is delivered as one hardened level, ``lle``. The views below are
built by ``make final`` from a clean checkout.

============== =========================================== ====================
View           File                                        Status
============== =========================================== ====================
GDS            ``build/flow/final/lle.gds``                built
Netlist        ``build/flow/final/lle.v``                  built
Constraints    ``constraints/lle_func.sdc``,               committed
               ``constraints/lle_shift.sdc``
LEF abstract   none yet                                    open
Liberty        none yet (one view per corner is planned)   open
SPEF           extracted by the sign-off run only          open
============== =========================================== ====================

2. Outline and pins
===================

The die is 3,005.28 x 2,003.40 um (6.02 mm2). The pixel pins, ``clk`` and
``rst_n`` lie at the centre of the north edge, in the gap between the third
and fourth row-buffer SRAMs. The profile stream is on the east edge, the
register port on the west edge and the test pins on the south edge. Signals
use Metal1 to Metal5 only.

3. Clock
========

The block's own insertion delay of ``clk`` on the final layout is given
below, measured by ``make check-clock`` over every flip-flop and SRAM clock
pin (run R08).

======== ============= ========
Corner   Insertion     Skew
======== ============= ========
slow     2.421 ns      0.363 ns
fast     1.043 ns      0.144 ns
======== ============= ========

The readout and the packetizer are balanced to 3.0 ns of insertion on
system-synchronous links, so the chip pads the block's clock pin by the
difference (about 0.58 ns at the slow corner). The port budgets of the
specification count from the mean clock arrival at the block's own
registers. ``reg_clk`` has about 1.3 ns of insertion, and no budget
applies to it because the register port is a four-phase handshake.

4. Supply
=========

The block's supply pins are TopMetal1 straps, 4 um wide at a pitch of
75.6 um, running north to south. TopMetal2 belongs to the chip. The IR-drop
figures of the sign-off run assume that the chip's TopMetal2 straps run east
to west in VDD and VSS pairs every 150 um, VDD at y = 40 um and VSS at
y = 115 um from the block's origin, and feed the block where they cross its
straps (560 VDD and 520 VSS points in run R08). If the chip's straps differ, ``make
draft`` regenerates the feed points from the final DEF. The locked limit of
3% static drop per rail is the block's own share, and the chip's drop above
TopMetal1 adds to it.

5. Resets, test and register port
=================================

Both resets are asynchronous and active low, and each is released inside
the block through its own two-flop synchronizer (interface, section 6).
``test_mode`` and ``scan_en`` are static in each mode and must be driven
low in functional operation. The 16 scan chains are ``scan_in[k]`` to
``scan_out[k]``: chains 0 to 14 run on ``clk`` with 747 or 748 flip-flops
each, and chain 15 runs on ``reg_clk`` with 86. Shift runs at 40 ns on both
clocks.

The register port needs no relation between ``reg_clk`` and ``clk``. The
host must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while
``reg_req`` is high, and may raise a new request only after ``reg_ack`` has
fallen.
