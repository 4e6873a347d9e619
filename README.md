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

The picture shows the final layout of run R08 (die 3,005 x 2,003 um): the
six row-buffer SRAMs along the north edge, the candidate table and one
calibration SRAM along the south edge, two calibration SRAMs on the east edge
and the previous-profile SRAM on the west edge.

## Status

**The block is not signed off.** The full `signoff run signoff/lle.toml`
of run R07 (commit 72400d6, the layout of R06) gave SIGNOFF FAIL: 27
checks pass, and drc, ir and record failed. The ir fault is fixed and
`signoff --only ir` passes on R08. The open items are listed below
and in `signoff/pending`.

Closed:
- Specification, interface, plan and review table in `doc/`, with every
  finding of the design review and of its second reading covered by a test
  or run ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact reference model with geometric self-checks, and twelve
  self-checking testbench runs that pass; coverage and mutants (28 of 30)
  pass in sign-off.
- Full-size RTL of every unit at LANES = 2 (105,088 cells), frozen at
  commit ece526d.
- Layout from synthesis to GDS with scan (16 chains), clock tree, routing
  and a scripted ECO; CI runs it all in 14 minutes (commit bbcc966).

Open:
- Utilization 0.565 against 62%: the macro edges set the die (runs R01,
  R06 and R08). A different macro arrangement needs a change of the plan.
- The hand-off views besides GDS and netlist (LEF abstract, Liberty per
  corner, SPEF) have no make target yet.
- The per-layer RC fit to OpenRCX extraction and the stage setup margins
  are not made yet; each stage's timing report is kept for them.
- LANES = 1 is not supported by the candidate table and was not tested at
  block level.
- DRC: 44 markers of the well rules NBL.c, NBL.d and NW.b1 in the 1.0 um
  gaps between abutted row-buffer SRAMs (R07). The gap is 3.4 um since R08;
  the next full sign-off must show it clean.
- The sign-off record (`runs/signoff.csv`) needs a whole run with
  `--record`, which has not been made.

## Targets and results

The targets of the specification are listed below against the measured
results. Run names refer to `runs/`: R07 is the full sign-off of R06's
final layout (commit 72400d6), R08 the flow of commit bbcc966 after R07's
fixes, and CI the run of `make ci` on commit bbcc966. Figures of R07 are
therefore one layout behind R08.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C), 5% OCV, 240 ps | 8.0 ns, slack >= 0 | met in both modes (sign-off slack 39 of 39) (func slow +0.529 ns, shift slow +1.900 ns) | R07 |
| Hold at slow and fast, 50 ps | slack >= 0 | met in both modes (worst +0.127 ns, func fast) | R07 |
| Register clock, scan shift | 40 ns, asynchronous | met (R07 slack, crossings 8 of 8) | R07 |
| Port budgets, drivers, loads | specification section 3 | sdc and constrained checks pass | R07 |
| Insertion delay of clk, all sinks | <= 3.0 ns | 2.421 ns slow, 1.043 ns fast | R08 |
| Skew of clk, all sinks | <= 0.6 ns | 0.363 ns slow, 0.144 ns fast | R08 |
| Last pixel to last calibrated point | <= 600 cycles | 563 cycles | CI (bench workload) |
| Throughput, profile_rate_ratio | <= 1.0 | 1.0 (10,752 cycles at 20 rows, 2 lanes) | CI (bench workload) |
| Modes | func, shift | both timed and signed off | R07 |
| Full scan | every flop | 11,296 scan flops in 16 chains (15 x 747-748 on clk, 86 on reg_clk), shift simulated | R06 |
| Clock gating | per unit | 11 `sg13g2_slgcp_1` gates | R01 |
| Die | 3:2, < 7 mm2 | 3,005.28 x 2,003.40 um, aspect 1.500, 6.02 mm2 | R08 |
| Utilization | 62% | **56.5%, open** | R08 |
| Signal layers | Metal1 to Metal5 | routing check passes | R07 |
| Static IR drop per rail | <= 3% | 0.06% on VDD and on VSS at 95.3 mW (`signoff --only ir`), with feed points at assumed chip strap crossings | R08 |
| DRC and LVS | clean, no waiver | DRC **44 well-rule markers** between abutted SRAMs (gap widened since, not re-run); LVS 12 of 12 pass | R07 |
| Cells | about 105,000 | 105,088 at LANES = 2 | R01 |
| SRAMs | 13 | 13 (1.584 mm2) | R01 |
| Per-layer RC fit to extraction | 5%, 10%, 150 ps | **not made, open** | |
| Stage setup margins | within 150 ps | **not made, open** | |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `lle`) |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated stimulus and expected profiles |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | Technology set-up, floorplan generator, layout settings and hooks |
| `scripts/` | The project's own checks (floorplan, clock tree, pending list, simulations) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, plan, units, verification plan and design review |
| `runs/` | Run table, run records and the layout picture |

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-checks, `signoff run signoff/lle.toml --only
lock,design,bench,coverage,mutants`, the flow at full size from synthesis
to the final routed database, the comparison of the final slack and limits
with `signoff/pending`, `signoff run --early` on the placed DEF, the
floorplan and scan check of the final DEF, and the equivalence proof of the
final netlist against the RTL. `make signoff` rebuilds everything, runs the
project's own checks of the final layout and the full `signoff run
signoff/lle.toml`, and fails where any of them misses.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator and
Python 3 with NumPy, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). `build/` holds every
built file and may be a link to another disk.
