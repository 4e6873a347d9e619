.. ----------------------------------------------------------------------------
.. r04_route_eco.rst    Routing, ECO and final layout
.. ----------------------------------------------------------------------------

R04 Routing, ECO and final layout
=================================

The flow now runs past the clock tree: global routing with repair on the
routes' parasitics (``make grt``), detailed routing with antenna repair and
filler (``make route``), a timing ECO on the routed database (``make eco``)
and the final database, netlist and GDS (``make final``). Each stage keeps
its database, DEF, timing report and ``figures.txt`` under
``build/flow/STAGE``. From the floorplan to the final GDS the flow takes
about six minutes on 8 threads.

Two faults were found on the way. The row-buffer macros stood 0.11 um apart
(their width, 402.61 um, snapped up to the 0.48 um site grid), which left 16
Metal1 to Metal4 spacing markers between abutted macros that no routing can
mend. Abutted macros now keep a 1.0 um gap (above the 0.6 um wide-metal
spacing), and the die stayed 2988.48 x 1992.06 um. Second, the routed
stages were first timed with no wire parasitics at all: the layout tool's
extraction hands its result to the timer only with an option of its own
(``tools/README.rst``). The stage reports, the ECO reports and the clock
check now pass it; the two rows of ``runs.csv`` marked ``no_wire_rc`` (hold -0.49 ns)
are from that fault and are not real.

================  ========  ========  =========  =========  =======  ========
Stage             setup     TNS       hold slow  hold fast  markers  util.
================  ========  ========  =========  =========  =======  ========
cts               +0.334    0.000     +0.179     +0.096     -        0.567
grt (overflow 0)  +0.389    0.000     +0.223     +0.100     -        0.568
route             +0.403    0.000     +0.147     +0.048     0        0.568
eco, final        +0.403    0.000     +0.304     +0.102     0        0.571
================  ========  ========  =========  =========  =======  ========

Slack is in ns at the flow's constraints (``lle_flow.sdc``), routed stages
on extracted parasitics. The ECO inserted 1,870 hold buffers in one round
(the first round kept setup slack 0.403 ns, no negative total, and hold slack 0.102 ns); a second round changed nothing. No antenna violation and no
router marker remain (the router's own check reports 0 violations).

Open: 192 ``max_capacitance`` violations on ``A_DOUT`` of the three
512x64 SRAMs. The platform's copy of that Liberty gives
``max_capacitance : "6.4e-14"`` in pF units where the kit's copy under
``sg13g2_sram`` gives 0.064, so no load can meet it; sign-off reads the
platform's copy first as well. The utilization of the final layout is
0.571 against the 62% target (see ``checks.rst``). The GDS was checked for
port pins on drawn metal (209 labelled pins, all already drawn on datatype
0 besides their pin datatype 2, so the datatype-16 fault of other kits does
not arise on IHP).
