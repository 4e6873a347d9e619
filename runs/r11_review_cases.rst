.. ----------------------------------------------------------------------------
.. r11_review_cases.rst    RTL of review cases DR-17 and DR-18, runs R11 and R12
.. ----------------------------------------------------------------------------

==================================================
R11 and R12 RTL of review cases DR-17 and DR-18
==================================================

Two cases of the plan's second review had no answer. Each was first shown
on the design as it stood (commit a2b7808), then fixed at its cause, and the
RTL was frozen again at commit 579315d (specification section 9). R11 and
R12 lay out that RTL in the new SRAM arrangement with the fitted wire RC.

Case DR-17: core reset against the SRAM inputs
==============================================

The registers on the memory enables had an asynchronous clear, so a core
reset asserted just after a ``clk`` edge changed an enable inside the
macro's hold window (0.85 to 1.05 ns at the slow corner), where no timing
check looks. The directed check ``scripts/check_sram_inputs.py`` traces
every SRAM input pin back to its registers in the netlist. On the R08
netlist it failed:

.. code-block:: text

   macros 13, pins checked 960, registers found 259, registers failing 23
   check_sram_inputs: FAIL

The core reset synchronizer now asserts as well as releases on ``clk``
edges, the memory enables have a synchronous clear, and no register that
reaches an SRAM input through logic alone has an asynchronous clear. The
check passes on the R12 netlist (0 of 259 registers). The memory enables
can no longer change but on a clock edge, so the rest of the SRAM inputs
matter only while enabled (their Liberty checks are conditional on the
enable). ``scripts/reset_paths.tcl`` reports the two timed hops on R11 at
the slow corner:

.. code-block:: text

   corner slow: 23 memory enable pins of 13 SRAMs, driven by 14 registers
   reset_to_register  setup paths   14  worst slack   2.986 ns  met
   reset_to_register  hold  paths   14  worst slack   1.737 ns  met
   register_to_sram   setup paths   23  worst slack   4.559 ns  met
   register_to_sram   hold  paths   23  worst slack   0.493 ns  met

The interface now states each memory's contents after a core reset: the
calibration words are kept, and a window write that the core had begun is
done whole or again after the reset. The bench run ``reset_calib`` asserts
``rst_n`` for the shortest allowed time (4 cycles) at eight points of a
calibration pass and on every cycle of a window write and a window read.
On the old RTL it failed with 54 errors (the profile stream changed between
clock edges as the old reset cleared it), on the new RTL it passes.

Case DR-18: a stalled profile stream blocks the register port
=============================================================

A window access waited for the whole calibration pass, so with
``prof_tready`` low mid-profile ``reg_ack`` never rose and no register was
reachable. The bench run ``stall_regport`` holds ``prof_tready`` low for
over 20,000 cycles while the host reads OVERFLOW and writes and reads back
a window word. On the old RTL:

.. code-block:: text

   write of address 10a0: no reg_ack within 110 reg_clk cycles of the request edge
   (the acknowledge came 3,525 reg_clk cycles after the request)

A window access now takes the SRAM port in any cycle in which the pass
takes no beat, and the pass keeps its pair in its own counter, so every
register access completes within 110 ``reg_clk`` cycles at the nominal
clocks (interface section 5). The run passes on the new RTL, and the
resumed profile and the later ones match the model bit for bit.

Layouts
=======

Synthesis of the new RTL gave 105,031 cells (R01: 105,088). R11 used the
first fitted wire RC, one capacitance per layer; R12 the table that counts
neighbours (record ``r12_correlation.rst``), and R12's final layout is the
one signed off.

=========================== =============== ===============
Figure                      R11             R12
=========================== =============== ===============
Setup WNS, place            +0.186          +0.169
Setup WNS, clock tree       +0.416          +0.258
Setup WNS, global route     +0.431          +0.278
Setup WNS, final            +0.461          +0.295
Hold WNS, final slow/fast   +0.272/+0.115   +0.304/+0.128
Router markers              0               0
Utilization, final          0.619           0.618
Setup WNS, extracted        0.456           0.296
=========================== =============== ===============

The extracted WNS is the slow corner of ``func`` on OpenRCX extraction with
the kit's rules, as the correlation script times it. On R12 the own checks
gave clock insertion 2.369 ns and skew 0.337 ns at the slow corner, 1.081
ns and 0.166 ns at the fast one, and every SRAM clock pin leads its
registers by 0.20 to 0.27 ns. The sign-off command's crossings, sdc and
constrained checks pass on R12 with the new synchroniser entry for
``rst_n``.
