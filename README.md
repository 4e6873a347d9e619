# Gypsophila-LLE

Gypsophila-LLE is the laser-line extraction and profile calibration block of
a 3D profile sensor. It takes a 1,024-column region of interest at two 8-bit
pixels per cycle, finds the subpixel centre of the laser line in every column
with Gaussian-derivative filters and a Hessian ridge solver, picks one point
per column after each frame with a greedy path cost, and sends 1,024
calibrated (X, Z) points per frame on a 64-bit AXI4-Stream. It is one flat
hardened block on IHP SG13G2 at 125 MHz, with 13 SRAM macros and about
105,000 cells.

![Final layout](runs/layout.png)

The picture shows the final layout of run R12 (die 2,869 x 1,913 um): the
six row-buffer SRAMs along the north edge with the pixel and clock pins in
their gap, two calibration SRAMs turned on the east edge above the profile
pins, one calibration SRAM and two candidate-table SRAMs on the south edge,
and a turned candidate-table SRAM and the previous-profile SRAM on the west
edge below the register pins.

## Status

**The block is not signed off yet.** The whole `signoff run
signoff/lle.toml --record` of run R13 (commit 2bd0594, the layout of R12)
passed every rule, goal and figure: 27 checks pass, and drc, goals and
record failed only because four rows of `signoff/pending` had nothing left
under them (the well-rule rows, the die area and the record). The rows are
removed and the pending list is empty. With the empty list, run R14 of
every check but drc (the deck takes 80 minutes) passed all 29, goals and
record included. No whole run has been made since, so SIGNOFF PASS is still
to be shown by the next whole run. Every own check
of `make signoff` passed on the same layout. Release 1.0 is not made.

Closed:
- Specification, interface, plan and review table in `doc/`, with every
  finding of the design review, of its second reading (DR-13 to DR-18) and
  of the review of the new SRAM arrangement (DR-19 to DR-22) covered by a
  test or run ([doc/design_review.rst](doc/design_review.rst)).
- Review case DR-17 (core reset against the SRAM inputs): fixed. The core
  reset asserts and releases on `clk` edges, no register with an
  asynchronous clear drives an SRAM input (`make check-sram-inputs`), and
  the reset's paths into the memory enables are timed (`make reset-paths`).
  Bench run `reset_calib` failed on the old RTL and passes.
- Review case DR-18 (a stalled profile stream blocks the register port):
  fixed. Every register access completes within 110 `reg_clk` cycles;
  bench run `stall_regport` failed on the old RTL and passes.
- RTL frozen again at commit 579315d (105,031 cells at LANES = 2).
- SRAM arrangement at 61.8% utilization in a 5.488 mm2 die (R12), sized
  from the growth measured in R08 (plan section 5).
- Per-layer wire RC with neighbour coupling fitted to OpenRCX extraction,
  used by the flow's placement, clock tree and global route estimates; on
  R12 the aggregate capacitance is within -2.72%, 96.2% of the nets over
  200 um are within 10% and the 200 worst slacks within 122 ps
  (`make correlation`, record `runs/r12_correlation.rst`).
- Setup margins of placement (-0.124 ns), clock tree (+0.036 ns) and global
  route (+0.053 ns) from runs R11 and R12, checked by `make
  check-stage-margins`, and used by the flow to stop at a stage whose
  predicted final slack is negative.
- Hand-off views from `make views` (GDS, netlist, LEF, Liberty of both modes
  at three corners each from its own session, SPEF at three corners, SDC of
  each mode) with `make check-views`: 209 LEF pins equal the DEF's, every
  port has an arc or is a constant, and 405 slow port arcs agree with flat
  timing within 3.6 ps (R12).
- The stricter copy of the kit's antenna deck, which counts only diodes as
  drivers, gives no marker on R12's GDS (53 minutes, run beside R13).

Open:
- A whole `make signoff` from a clean checkout that ends in SIGNOFF PASS,
  with both results above on the same run, and release 1.0 with its
  release notes. R13 was run on a build of commit 2bd0594 rather than a
  fresh clone, and its own checks beside the command; a clean clone built
  the identical final DEF in CI.
- Two surviving mutants of the ranking's `start_pending` logic
  (`rtl/lle_rank.sv` line 91) have no test that kills them (mutants 93.3%).
  The latch holds a start that meets the reset sweep or a pass still in
  flight; no run reaches that case, and the overflow rule may make it
  unreachable, which no proof has shown.
- The sign-off RTL comparison rests 2,249 of 37,220 compare points (ridge
  solver gradients) on random simulation instead of a proof.
- The placement margin rests on a range of only 0.003 to 0.146 ns of error
  over two runs, one of them with the first wire RC table; a further run
  may leave no common margin.
- LANES = 1 is not supported by the candidate table and was not tested at
  block level.

## Targets and results

The targets of the specification are listed below against the measured
results. R12 is the flow of the RTL of commit 579315d with the committed
layout scripts (commit 2bd0594 gives the same layout), and R13 the whole
`signoff run signoff/lle.toml --record` on R12's final layout at commit
2bd0594 (2026-12-24). The project's own checks of `make signoff` ran on the
same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 240 ps | 8.0 ns, slack >= 0 | met in both modes, 39 of 39 (func slow +0.296 ns, shift slow +2.558 ns) | R13 |
| Hold at slow and fast, 50 ps | slack >= 0 | met in both modes (worst +0.117 ns, func fast) | R13 |
| Register clock, scan shift | 40 ns, asynchronous | met (crossings 9 of 9) | R13 |
| Port budgets, drivers, loads | specification section 3 | sdc 23 of 23 and constrained 19 of 19 pass; port skew 0.065 ns | R13 |
| Insertion delay of clk, all sinks | <= 3.0 ns | 2.369 ns slow, 1.081 ns fast | R12 (own check) |
| Skew of clk, all sinks | <= 0.6 ns | 0.337 ns slow, 0.166 ns fast | R12 (own check) |
| Last pixel to last calibrated point | <= 600 cycles | 563 cycles | R13 (bench workload) |
| Throughput, profile_rate_ratio | <= 1.0 | 1.0 (10,752 cycles at 20 rows, 2 lanes) | R13 (bench workload) |
| Modes | func, shift | both timed at three corners | R13 |
| Full scan | every flop | 11,304 scan flops in 16 chains (15 x 747-748 on clk, 86 on reg_clk), shift simulated | R12 |
| Clock gating | per unit | 11 `sg13g2_slgcp_1` gates | R01 |
| Die | 3:2, <= 5.5 mm2 (locked) | 2,869.44 x 1,912.68 um, aspect 1.500, 5.488 mm2 | R13 |
| Utilization | 62% (own check 61 to 63%) | 61.8% | R13, R12 |
| Signal layers | Metal1 to Metal5 | routing check passes | R13 |
| Static IR drop per rail | <= 3% | 0.05% on VDD and on VSS at 93.3 mW, feed points at assumed chip strap crossings | R13 |
| DRC and LVS | clean, no waiver | DRC clean in the full deck (0 violations, well rules included); LVS 12 of 12 | R13 |
| Core reset into the SRAMs (DR-17) | every path timed | no async clear on SRAM inputs; reset to memory enables hold +0.475 ns slow, +0.149 ns fast | R12 (own checks) |
| Register access bound (DR-18) | 110 reg_clk cycles | met in every bench run, 20,000-cycle stall included | R13 (bench) |
| Cells | about 105,000 | 105,018 at LANES = 2 | R13 |
| SRAMs | 13 | 13 (1.584 mm2) | R13 |
| Per-layer RC fit to extraction | 5%, 90% within 10%, 150 ps | -2.72%, 96.2%, 122 ps | R12 (`make correlation`) |
| Stage setup margins | error 0 to 150 ps | place -0.124, cts +0.036, grt +0.053 ns; errors 3 to 146 ps over R11 and R12 | R11, R12 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `lle`) |
| `tb/` | Self-checking top-level testbench (fourteen runs in twelve simulations) |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated stimulus and expected profiles |
| `constraints/` | SDC of the `func` and `shift` modes, of the flow and of the views |
| `flow/` | Technology set-up, wire RC table, stage margins, floorplan generator, layout settings, hooks and view scripts |
| `scripts/` | The project's own checks (floorplan, clock tree, SRAM inputs, reset paths, correlation, views, pending list, simulations) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, plan, units, verification plan, design review and integration notes |
| `runs/` | Run table, run records, the sign-off record and the layout picture |

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-checks, `signoff run signoff/lle.toml --only
lock,design,bench,coverage,mutants`, the flow at full size from synthesis
to the final routed database, the comparison of the final slack and limits
with `signoff/pending`, `signoff run --early` on the placed DEF, the
floorplan and scan check of the final DEF, and the equivalence proof of the
final netlist against the RTL. `make signoff` rebuilds everything, runs the
project's own checks of the final layout (clock tree, utilization, feed
points, scan shift, four-state reset, equivalence, views, SRAM inputs,
reset paths, wire RC correlation and stage margins) and the full `signoff
run signoff/lle.toml`, and fails where any of them misses;
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make views` builds the
hand-off views.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD with
OpenRCX, Verilator and Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every built file and may be a link to another disk.
