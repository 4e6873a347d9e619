# Gypsophila-LLE

Gypsophila-LLE is the laser-line extraction and profile calibration block of
a 3D profile sensor. It takes a 1,024-column region of interest from the
pixel readout, finds the subpixel centre of the laser line in every column
with Gaussian-derivative filters and a Hessian ridge solver, picks one point
per column after each frame with a greedy path cost, and sends 1,024
calibrated (X, Z) points per frame on a 64-bit AXI4-Stream. It is hardened on
IHP SG13G2 at 125 MHz with 13 SRAM macros, as three levels:

| Level | Release | Pixels per cycle | Cells | Die |
|---|---|---|---|---|
| `lle` | 1.0, unchanged since | 2 | 105,018 | 2,869.44 x 1,912.68 um, 5.488 mm2 |
| `lle_1lane` | 1.1, unchanged since | 1 | 67,831 | 2,614.08 x 1,742.58 um, 4.555 mm2 |
| `lle_eco1` | 1.2: revision B of `lle` by functional ECO | 2 | 104,792 resynthesized; layout of `lle` with 581 cells added and 232 removed | that of `lle` |

Revision B adds the read-only register POINTS (0x0004), the number of
columns with a point in the last profile sent, and reads ID 0x4C4C4502
(interface section 4.5). It is made on the released layout of `lle`, and
its views replace `lle`'s at the chip.

![Final layout of revision B, the ECO's cells in black](runs/layout_eco1.png)

The picture shows the final layout of revision B (run R20): the six
row-buffer SRAMs along the north edge, registers coloured by unit, and the
cells that the ECO added in black, at the register file in the centre and
the output unit in the south-east. The final layouts of `lle` and
`lle_1lane` are in [runs/layout.png](runs/layout.png) and
[runs/layout_1lane.png](runs/layout_1lane.png).

## Status

**Release 1.2 is signed off at all three levels in run R22: SIGNOFF PASS for `lle_eco1` (31 checks), `lle` (29) and `lle_1lane` (29), every own check passing.**
R22 is `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
9114bf4 with an empty `build/`, which built all three levels, `lle` and
`lle_1lane` to their released DEFs and revision B by its ECO, and ran their
own checks and whole sign-off runs two levels at a time (3 h 56 min; run
record [runs/r22_release_1_2.rst](runs/r22_release_1_2.rst), release notes
[doc/release_notes_1_2.rst](doc/release_notes_1_2.rst)). `signoff run
--release` of `lle_eco1` on the same build also ended in SIGNOFF PASS. The
ECO is recorded in [runs/r20_eco_rev_b.rst](runs/r20_eco_rev_b.rst). CI
passed at the landing of commit 9114bf4 in 33 min and at the landing of
commit 5e60725 in 27 min. The commits after 9114bf4 change only records and
documents, so no source, script or configuration of R22 has changed since.

Closed:
- Revision B: POINTS and ID 0x4C4C4502, specified in interface section 4.5,
  kept as patches in `eco/` on a copy of the released sources; `lle` and
  `lle_1lane` rebuild to their released DEFs (47b9eb5c, f993a12e) in R21 and R22.
- The ECO: 523 cone cells and 20 flops taken from the resynthesized
  netlist, whose grafted netlist is proved equal to it; 581 cells added,
  232 removed, 0 resized, 0 moved, 1,506 nets rerouted, each within its
  goal; setup, hold, insertion and skew those of release 1.0; frozen check
  7 of 7 in R21 and R22. Chains of 749 or 750 flops.
- The count on the calibration unit's clock fails every bench simulation
  (fault in the sign-off configuration, DR-27).
- Review of revision B: DR-27 to DR-35 in
  [doc/design_review.rst](doc/design_review.rst).
- Releases 1.0 (`lle`, R15) and 1.1 (`lle_1lane`, R19) stay signed off;
  their notes are [doc/release_notes.rst](doc/release_notes.rst) and
  [doc/release_notes_1_1.rst](doc/release_notes_1_1.rst).
- One clean `make signoff` with SIGNOFF PASS at all three levels (R22),
  with final DEFs identical to R15 (`lle`), R17 (`lle_1lane`) and R20
  (`lle_eco1`), and `signoff run --release` of `lle_eco1` (SIGNOFF PASS,
  32 checks, the extra DRC rules left out as for any release of over
  10,000 cells).
- Both owed results hold on revision B's layout with `lle`'s set-up: RC fit
  -2.78%, 96.3% of 5,178 nets, 129 ps.
- Corrections of 1.1: `lle`'s shift setup slack is +2.558 ns, on the
  max-delay path from `rst_n` to the recovery check of `u_regs.ke0[7]`;
  DR-24 states R17's 3 tracks of overflow; the one-lane unit picture lists
  only units present. The SRAMs' fast models at -55 C are described in plan
  section 4.1 and integration notes section 8.

Open:
- The ECO's stage margins are not checked: the level has no placement,
  clock tree or global route of its own (DR-35).
- Surviving mutants: the three of release 1.0 at two lanes (none in the new
  logic), and those of release 1.1 at one lane (verification plan, sections
  7 and 8.5). None is proved equivalent by a tool.
- The sign-off RTL comparison rests 2,256 of 37,280 compare points of
  `lle_eco1` on random simulation; the project's own proof covers the
  final netlist.
- DRC did not check density, and DRC and LVS treat the SRAMs as black boxes.

## Targets and results

The targets of the specification are listed below against the results of
the release run R22 of commit 9114bf4, which gave the figures of R19, R20
and R21 again on the same DEFs.

| Target | Limit | lle (R22) | lle_1lane (R22) | lle_eco1 (R22) |
|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 240 ps | slack >= 0 | +0.296 ns func, +2.558 ns shift (max-delay path rst_n to u_regs.ke0[7] recovery, clk group +20.972 ns) | +0.413 ns func, +1.604 ns shift | +0.296 ns func, +1.105 ns shift |
| Hold at slow and fast, 50 ps | slack >= 0 | +0.117 ns (func fast) | +0.089 ns (func fast) | +0.117 ns (func fast) |
| Port budgets, drivers, loads | specification section 3 | sdc 23/23, constrained 19/19; port skew 0.065 ns | sdc 23/23, constrained 19/19; port skew 0.095 ns | sdc 23/23, constrained 19/19; port skew 0.067 ns |
| Insertion delay of clk, all sinks (own check) | <= 3.0 ns | 2.369 ns slow, 1.081 ns fast | 2.658 ns slow, 1.194 ns fast | 2.369 ns slow, 1.081 ns fast |
| Skew of clk, all sinks (own check) | <= 0.6 ns | 0.337 ns slow, 0.166 ns fast | 0.359 ns slow, 0.158 ns fast | 0.337 ns slow, 0.166 ns fast |
| Last pixel to last calibrated point | <= 600 cycles | 563 | 564 | 563 |
| profile_rate_ratio | <= 1.0 | 1.0 (10,752 cycles at 20 rows) | 1.0 (21,504 cycles at 20 rows) | 1.0 (10,752 cycles at 20 rows) |
| Full scan, 16 chains | every flop | 11,304 flops, shift simulated | 7,885 flops, shift simulated | 11,324 flops, chains of 749 or 750 and 86, shift simulated |
| Die | 3:2, outline | 5.488 mm2 (<= 5.5), aspect 1.500 | 4.555 mm2 (<= 4.6), aspect 1.500 | 5.488 mm2 (<= 5.5), aspect 1.500, abstract equal to 1.0's |
| Utilization (own check) | 61 to 63% | 61.8% | 62.0% | 61.9% |
| Static IR drop per rail | <= 3% | 0.05% at 93.3 mW | 0.06% at 52.9 mW | 0.05% at 93.3 mW |
| DRC and LVS | clean, no waiver | DRC clean in the full deck (6,548 s); LVS 12/12 | DRC clean in the full deck (4,976 s); LVS 12/12 | DRC clean in the full deck (8,682 s); LVS 12/12 |
| Cells | about 105,000 / 67,000 | 105,018 | 67,831 | 104,792 resynthesized; 581 added, 232 removed in the layout |
| ECO goals (frozen check) | added <= 625, removed <= 417, resized and moved 0, nets <= 1,700 | | | 581, 232, 0, 0, 1,506 |
| Mutants (bars 85%, control 70%) | command's bars | 93.3%, control 95.0% | 96.7%, control 75.0% | 93.3%, control 95.0% |
| Equivalence, final netlist to RTL (own check) | proved | proved in two steps | proved in two steps | proved in two steps, against the patched RTL |
| Wire RC fit to extraction | 5%, 90% within 10%, 150 ps | -2.72%, 96.2%, 122 ps | -1.52%, 96.6%, 100 ps | -2.78%, 96.3%, 129 ps |
| Stage setup margins | error 0 to 150 ps | 3, 74, 71 ps | 144, 70, 64 ps | not applicable (DR-35) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (tops `lle` and `lle_1lane`) |
| `eco/` | Revision B as patches of the RTL, bench and model, and the fault patch of its sign-off |
| `tb/` | Self-checking top-level testbench (fourteen runs in twelve simulations), at two lanes or, under `LLE_1LANE`, one |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated stimulus and expected profiles, one-lane cases in `lanes1/` |
| `constraints/` | SDC of the `func` and `shift` modes, of the flow and of the views |
| `flow/` | Technology set-up, wire RC table, stage margins, floorplan generator, layout settings, hooks and view scripts |
| `scripts/` | The project's own checks (floorplan, clock tree, SRAM inputs, reset paths, correlation, views, pending list, simulations) |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configuration and locked limits of each level, and the pending list |
| `doc/` | Specification, interface, plan, units, verification plan, design review, integration notes and release notes |
| `runs/` | Run table, run records, the sign-off record and the layout pictures |

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-checks and then the levels side by side, each
logging to `build/logs/`. For `lle` and `lle_1lane` it runs `signoff run
--only lock,design,bench,coverage,mutants`, the flow at full size from
synthesis to the final routed database, the comparison of the final slack
and limits with `signoff/pending`, `signoff run --early` on the placed DEF,
the floorplan and scan check of the final DEF, the equivalence proof of the
final netlist against the RTL, and for `lle` the proof that its netlist
still equals the RTL of release 1.0 (`make check-release-rtl`). For
`lle_eco1` it runs the same sign-off checks of its patched sources beside
them, and once `lle`'s layout is built, the ECO stage through detailed
routing, the pending, early (on the ECO's DEF), floorplan and scan, and
equivalence checks, and the check of the frozen table's exceptions.

`make signoff` builds `lle` and `lle_1lane`, then runs the three levels
two at a time, since three whole runs side by side exceed the machine's
47 GB: the ECO of `lle_eco1` on `lle`'s database, the project's own
checks of each final layout (clock tree, utilization, feed points, scan
shift, four-state reset, equivalence, views, SRAM inputs, reset paths, wire
RC correlation, stage margins, and for `lle_eco1` the released abstract and
the frozen exceptions) and the full `signoff run` of each level, and fails
where any of them misses; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. Any single target takes `LEVEL=lle_1lane` or
`LEVEL=lle_eco1` (`lle` is the default), for example `make LEVEL=lle_eco1
views`. Revision B's sources are the released ones with the patches of
`eco/` applied in `build/eco1/src` (`make LEVEL=lle_eco1 eco-source`).

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD with
OpenRCX, Verilator and Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every built file and may be a link to another disk.
