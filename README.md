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

The picture shows the final layout of run R12, which the release run R15
rebuilt identically (die 2,869 x 1,913 um): the six row-buffer SRAMs along
the north edge with the pixel and clock pins in their gap, two calibration SRAMs turned on the east edge above the profile
pins, one calibration SRAM and two candidate-table SRAMs on the south edge,
and a turned candidate-table SRAM and the previous-profile SRAM on the west
edge below the register pins.

## Status

**Release 1.0 is signed off.** Release 1.0 is commit 9e5f606. Run R15
(2026-12-24) was `make signoff` in a fresh clone of that commit with an
empty `build/`: it rebuilt everything, every own check passed, and the whole
`signoff run signoff/lle.toml` ended in **SIGNOFF PASS** for `lle` (30
checks passed, four not applicable, `signoff/pending` empty). Both results
that the specification owes (wire RC fitted to extraction and the stage
setup margins) hold on that run. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst) and the run record in
[runs/r15_release.rst](runs/r15_release.rst). Later commits change
documents only.

Closed:
- Release 1.0: `make signoff` from a clean clone of commit 9e5f606 (R15)
  gave SIGNOFF PASS with every own check passing, the wire RC fit
  (-2.72%, 96.2%, 122 ps) and the stage margins (errors 3, 74 and 71 ps)
  holding on the same run.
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
- Three mutants survive, within the command's bars (93.3%, control logic
  95.0%). Two change only the ranking's held start (`start_pending` in
  `rtl/lle_rank.sv`), which no sequence at the ports can set, and one
  keeps the candidate table's clock running, which changes only power
  (verification plan, section 6). No test can catch them at the ports, and
  no tool has proved them equivalent.
- The sign-off RTL comparison rests 2,249 of 37,220 compare points (ridge
  solver gradients) on random simulation; the project's own equivalence
  check proves the final netlist equal to the RTL with scan held off.
- The placement margin rests on a range of only 0.003 to 0.146 ns of error
  over two runs, one of them with the first wire RC table; a further run
  may leave no common margin. R15 repeats R12 exactly and adds no sample.
- LANES = 1 is not supported by the candidate table and was not tested at
  block level.
- `signoff run --release` was not run; DRC did not check density, and DRC
  and LVS treat the SRAMs as black boxes.

## Targets and results

The targets of the specification are listed below against the measured
results of the release run R15: `make signoff` from a clean clone of
commit 9e5f606 on 2026-12-24, which rebuilt the layout (byte for byte the
final DEF of R12), ran the project's own checks and the whole `signoff run
signoff/lle.toml`, and ended in SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 240 ps | 8.0 ns, slack >= 0 | met in both modes, 39 of 39 (func slow +0.296 ns, shift slow +2.558 ns) | R15 |
| Hold at slow and fast, 50 ps | slack >= 0 | met in both modes (worst +0.117 ns, func fast) | R15 |
| Register clock, scan shift | 40 ns, asynchronous | met (crossings 9 of 9) | R15 |
| Port budgets, drivers, loads | specification section 3 | sdc 23 of 23 and constrained 19 of 19 pass; port skew 0.065 ns | R15 |
| Insertion delay of clk, all sinks | <= 3.0 ns | 2.369 ns slow, 1.081 ns fast | R15 (own check) |
| Skew of clk, all sinks | <= 0.6 ns | 0.337 ns slow, 0.166 ns fast | R15 (own check) |
| Last pixel to last calibrated point | <= 600 cycles | 563 cycles | R15 (bench workload) |
| Throughput, profile_rate_ratio | <= 1.0 | 1.0 (10,752 cycles at 20 rows, 2 lanes) | R15 (bench workload) |
| Modes | func, shift | both timed at three corners | R15 |
| Full scan | every flop | 11,304 scan flops in 16 chains (15 x 747-748 on clk, 86 on reg_clk), shift simulated | R15 |
| Clock gating | per unit | 11 `sg13g2_slgcp_1` gates | R15 |
| Die | 3:2, <= 5.5 mm2 (locked) | 2,869.44 x 1,912.68 um, aspect 1.500, 5.488 mm2 | R15 |
| Utilization | 62% (own check 61 to 63%) | 61.8% | R15 |
| Signal layers | Metal1 to Metal5 | routing check passes | R15 |
| Static IR drop per rail | <= 3% | 0.05% on VDD and on VSS at 93.3 mW, feed points at assumed chip strap crossings | R15 |
| DRC and LVS | clean, no waiver | DRC clean in the full deck (0 violations, well rules included); LVS 12 of 12 | R15 |
| Core reset into the SRAMs (DR-17) | every path timed | no async clear on SRAM inputs; reset to memory enables hold +0.475 ns slow, +0.149 ns fast | R15 (own checks) |
| Register access bound (DR-18) | 110 reg_clk cycles | met in every bench run, 20,000-cycle stall included | R15 (bench) |
| Cells | about 105,000 | 105,018 at LANES = 2 | R15 |
| SRAMs | 13 | 13 (1.584 mm2) | R15 |
| Per-layer RC fit to extraction | 5%, 90% within 10%, 150 ps | -2.72%, 96.2%, 122 ps | R15 (`make correlation`) |
| Stage setup margins | error 0 to 150 ps | place -0.124, cts +0.036, grt +0.053 ns; derived from R11 and R12 (errors 3 to 146 ps); errors 3, 74 and 71 ps on R15 | R11, R12, R15 |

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
| `doc/` | Specification, interface, plan, units, verification plan, design review, integration notes and release notes |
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
