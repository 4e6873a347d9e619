.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ----------------------------------------------------------------------------

=====================================
Gypsophila-LLE Integration Notes
=====================================

1. Views
========

The block is delivered as one hardened level, ``lle``, and its single-lane
derivative as another, ``lle_1lane`` (section 7). ``make views`` builds
every view of ``lle`` from the final database into ``build/flow/views/``,
``make LEVEL=lle_1lane views`` those of the derivative into
``build/lle_1lane/views/``, and ``make check-views`` checks them. GDS, netlist and SPEF are never committed.

============== ============================== =====================================
View           File                           Contents
============== ============================== =====================================
GDS            ``lle.gds``                    Final layout with the SRAM cells
                                              merged, pins labelled
Netlist        ``lle.v``                      Final netlist with scan and clock
                                              tree
LEF abstract   ``lle.lef``                    Outline, pins, obstructions of
                                              Metal1 to TopMetal1
Liberty        ``lle_MODE_CORNER.lib``        Timing model of ``func`` and
                                              ``shift`` at slow, typ and fast
SPEF           ``lle_CORNER.spef``            OpenRCX extraction with the kit's
                                              rules, slow and fast capacitance
                                              scaled by 1.12 and 0.88
SDC            ``lle_MODE.sdc``               Constraints of each mode as the
                                              chip top reads them
============== ============================== =====================================

Each Liberty model is written in a session of its own with only its corner
loaded, from constraints without port driving cells, so that the fast model
carries fast clock-to-output times and no driver is counted into the arcs.
The checks hold the LEF's pins, sides and layers to the DEF, every port to
an arc or a constant of the mode, and the slow and fast models' setup, hold,
late and early clock-to-output to the flat timing of the final layout at the
same corner within 20 ps. Hold at ``rst_n`` and ``reg_rst_n`` is dropped by
the constraints (section 5), so the models carry no hold arc there
and the check requires that none is present. A fast model written with the
slow corner loaded as well fails this check on every arc.

2. Outline and pins
===================

The die is 2,869.44 x 1,912.68 um (5.488 mm2, aspect 1.500) with the core
inset by 10.08 um east and west and 11.34 um north and south (run R12). The
pin regions are listed below, in um along the edge from the south-west
corner.

============ ====== ==================== =========== ======================
Interface    Edge   Range (um)           Layer       Ports
============ ====== ==================== =========== ======================
Pixel        north  1,299 to 1,363       Metal2      ``pix_*``, ``rst_n``
Clock        north  at 1,331             Metal2      ``clk``
Profile      east   213 to 315           Metal3      ``prof_*``
Register     west   1,463 to 1,628       Metal3      ``reg_*``
Test         south  1,695 to 2,065       Metal2      ``test_mode``,
                                                     ``scan_en``, ``scan_*``
============ ====== ==================== =========== ======================

Signals use Metal1 to Metal5 only. TopMetal1 carries the block's supply
straps, and TopMetal2 is left to the chip.

3. Clock
========

The block's own insertion delay and skew of ``clk`` on the final layout
are listed below, measured by ``make check-clock`` over every flip-flop and
SRAM clock pin with each corner's wire capacitance (run R25). The SRAM
clock pins lead their registers by 0.198 to 0.275 ns at the slow corner, by
design.

======== ============= ========== ===============================
Corner   Insertion     Skew       Mean arrival at the registers
======== ============= ========== ===============================
slow     2.421 ns      0.344 ns   2.338 ns
fast     1.054 ns      0.161 ns   1.013 ns
======== ============= ========== ===============================

Revision B (section 9) gives the same insertion and skew, 2.420 and
0.344 ns at the slow corner, with a mean arrival of 2.340 ns.

The readout and the packetizer are balanced to 3.0 ns of insertion on
system-synchronous links. The chip pads the block's clock pin so that the
block's mean register arrival plus the pad equals 3.0 ns at the slow corner,
which is 0.66 ns with these figures, for release 1.0 and revision B alike,
and the port budgets of the
specification count from that mean arrival. The timing models carry the
block's own latency, so the chip's tree can be balanced against them. The
own checks do not measure the insertion of ``reg_clk``; the register port
is a four-phase handshake, and no budget applies to its clock.

4. Supply
=========

The block's supply pins are TopMetal1 straps, 4 um wide at a pitch of
75.6 um, running north to south, VSS and VDD in each pitch. The sign-off
run's static IR drop assumes that the chip's TopMetal2 straps run east to
west in VDD and VSS pairs every 150 um, VDD at y = 40 um and VSS at
y = 115 um from the block's origin, and feed the block where they cross its
straps (496 VDD and 457 VSS points on R12). If the chip's straps differ,
``make draft`` regenerates the feed points from the final DEF. The
specification allows 3% of static drop per rail in all. The block takes its
own drop below TopMetal1, which the README gives, and the chip's drop above
TopMetal1 adds to it, so the chip has the rest of the 3%.

5. Resets
=========

The core reset ``rst_n`` is sampled by a two-flop synchronizer of ``clk``
for both edges, and the register-port reset ``reg_rst_n`` is asserted
asynchronously and released through a synchronizer of ``reg_clk``
(interface section 6). Each must be held low for at least 4 cycles of its
own clock, with that clock running. The two may be asserted and released in
any order, and either alone. A core reset keeps the calibration
coefficients and clears the candidate table with a sweep of 512 cycles
after it ends; a frame may start in the first cycle after it.

6. Test and register port
=========================

``test_mode`` and ``scan_en`` are static in each mode and must be low in
functional operation. The 16 scan chains run from ``scan_in[k]`` to
``scan_out[k]``: chains 0 to 14 on ``clk`` with 747 or 748 flip-flops each
and chain 15 on ``reg_clk`` with 86 (run R12). Shift runs at 25 MHz (40 ns)
on both clocks, and ``make scan-sim`` flushes every chain in simulation of
the final netlist. In test mode both reset synchronizers are bypassed. The
SRAMs are not tested by the block: their BIST pins are tied inactive and
their enables are held off while ``scan_en`` is high, so a memory test
needs the chip's own means.

``reg_clk`` runs at 20 to 25 MHz (period 40 to 50 ns), asynchronous to
``clk``. The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
while ``reg_req`` is high, and may raise a new request only after
``reg_ack`` has fallen. Every access raises ``reg_ack`` within 110
``reg_clk`` cycles of the first edge that samples ``reg_req`` high at the
nominal clocks, and within 5 outside the calibration window (interface
section 5). Inputs are budgeted 18 ns and outputs 18 ns of the 40 ns
``reg_clk`` period at 25 MHz.

7. Single-lane derivative
=========================

``lle_1lane`` is the same function at one pixel per cycle, for a readout of
half the rate. Its ports, clocks, modes, budgets, resets and register port
are those of ``lle`` above, except for the items below. Its views carry its
own name (``lle_1lane.gds``, ``lle_1lane.lef``,
``lle_1lane_MODE_CORNER.lib`` and so on), so they cannot be taken for
``lle``'s.

* ``pix_data`` is 8 bits wide, one pixel per transfer, columns 0 to 1,023 in
  order. A row is 1,024 transfers and the readout leaves 1,024 idle cycles
  after each frame (interface section 2).
* The die is 2,614.08 x 1,742.58 um (4.555 mm2, aspect 1.500), with the core
  inset as for ``lle`` (run R17).

The pin regions are listed below, in um along the edge from the south-west
corner.

============ ====== ==================== =========== ======================
Interface    Edge   Range (um)           Layer       Ports
============ ====== ==================== =========== ======================
Pixel        north  1,615 to 1,675       Metal2      ``pix_*``, ``rst_n``
Clock        north  at 1,645             Metal2      ``clk``
Profile      east   241 to 583           Metal3      ``prof_*``
Register     west   1,463 to 1,721       Metal3      ``reg_*``
Test         south  1,695 to 1,809       Metal2      ``test_mode``,
                                                     ``scan_en``, ``scan_*``
============ ====== ==================== =========== ======================

The block's own insertion delay and skew of ``clk``, over every flip-flop
and SRAM clock pin, are listed below (run R25). The chip pads the clock pin
to 3.0 ns as for ``lle``, which here is 0.39 ns against the mean register
arrival at the slow corner.

======== ============= ========== ===============================
Corner   Insertion     Skew       Mean arrival at the registers
======== ============= ========== ===============================
slow     2.710 ns      0.380 ns   2.611 ns
fast     1.166 ns      0.154 ns   1.129 ns
======== ============= ========== ===============================

The supply straps follow section 4, with 408 VDD and 374 VSS feed points at
the assumed chip strap crossings. At 52.9 mW on the one-lane workload the
block's own static drop is 0.06% per rail, which leaves the chip almost the
whole 3%. Both resets behave as in section 5. The 16 scan chains hold 7,885
flip-flops: chains 0 to 14 on ``clk`` with 519 or 520 each and chain 15 on
``reg_clk`` with 86.

8. SRAM models at the fast corner
=================================

The fast corner of both levels, in sign-off and in the fast timing
models, combines the standard cells at -40 C with the kit's SRAM
models, which the kit gives only at -55 C (``*_fast_1p32V_m55C.lib``).
Every SRAM input is driven from a register and every SRAM output is
captured by one, so no port arc of either level passes through an
SRAM, and the difference stays inside the block. There the colder SRAM
model is safe for hold from the SRAM outputs. At the SRAM inputs it
asks for the least hold of the kit's three models and may be slightly
optimistic against a -40 C SRAM (implementation plan, section 4.1).
The worst fast-corner hold slack of each level in run R19 lies at
these inputs, +0.117 ns for ``lle`` and +0.089 ns for ``lle_1lane``. A
chip that is signed off flat at -40 C with the same SRAM models times
these paths in the same way. If the kit gains SRAM models at -40 C,
both levels must be timed again at the fast corner with them.

9. Revision B
=============

Revision B of ``lle`` (level ``lle_eco1``, release 1.2) replaces release
1.0 at the chip. It is the released layout with one functional ECO: the
read-only register POINTS at 0x0004 and ID 0x4C4C4502 (interface section
4.5). For the chip the changes are as follows.

* No port, pin shape, pin order, outline, clock, mode, timing budget or
  crossing changes. ``make LEVEL=lle_eco1 check-release-lef`` holds the
  abstract to release 1.0's: the same outline and every pin shape.
* Software reads ID to tell the revisions apart. Release 1.x reads 0 at
  0x0004.
* The ``clk`` chains hold 749 or 750 flip-flops (chains 0, 1 and 3 hold
  750), since the 20 new flip-flops are spread over them; chain 15 keeps
  86. The chains still differ by at most one flip-flop, and ``make
  LEVEL=lle_eco1 scan-sim`` flushes each with its new length.
* The Liberty models are rebuilt from the changed layout, so their figures
  can move by a few picoseconds. The cell keeps the name ``lle``.

Every view of revision B replaces release 1.0's view of the same kind.
``make LEVEL=lle_eco1 views`` builds them into ``build/eco1/views/`` under
the level's name (``lle_eco1.gds``, ``lle_eco1.lef``,
``lle_eco1_MODE_CORNER.lib``, ``lle_eco1_CORNER.spef``,
``lle_eco1_MODE.sdc`` and ``lle_eco1.v``), with the module, macro and cell
named ``lle`` as before.
