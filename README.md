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

The flow set-up that later blocks receive (cell lists, wire RC table,
stage margins with their stage model, and the records behind them) is
release 1.3, version 1.3 of the set-up ([doc/flow_setup.rst](doc/flow_setup.rst)).

![Final layout of revision B, the ECO's cells in black](runs/layout_eco1.png)

The picture shows the final layout of revision B (DEF d53c757a, runs R20
and R24): the six row-buffer SRAMs along the north edge, registers coloured
by unit, and the 581 cells that the ECO added in black. They are the
copied read cones and repair buffers at the register file in the centre
(355 cells), the 20 count flops with their clock leaf, reset and
scan-enable buffers at the output unit in the south-east (123), and cone
cells, scan-link and data buffers scattered over the calibration unit on
the east side (103), whose coefficient and window registers the new read
cones take. The final layouts of `lle` and `lle_1lane` are in
[runs/layout.png](runs/layout.png) and
[runs/layout_1lane.png](runs/layout_1lane.png).

## Status

**Release 1.3 is signed off again in run R25: SIGNOFF PASS for `lle` (29 checks), `lle_1lane` (29) and `lle_eco1` (31), every own check passing, with the final DEFs of releases 1.0, 1.1 and 1.2.**
R25 is `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
6211691 with an empty `build/` (2 h 21 min; record
[runs/r25_clock_check_corners.rst](runs/r25_clock_check_corners.rst)).
Its clock-tree check and routed stage reports time each corner with that
corner's wire capacitance, as sign-off does. It rebuilt `lle` (47b9eb5c),
`lle_1lane` (f993a12e) and revision B by its ECO (d53c757a) byte for
byte, and `--record` left `runs/signoff.csv` unchanged. The stage model
and margins of set-up 1.3 come from run R23
([runs/r23_stage_margins.rst](runs/r23_stage_margins.rst)); the release
notes of 1.3 are in [doc/release_notes_1_3.rst](doc/release_notes_1_3.rst).
`.ci/run` with an empty HOME passed on a clean clone of commit 6211691 in
24 min, beside R25. The commits after 6211691 change only documents,
records and this README.

Closed:
- Clock-tree check on corner capacitance (R25): `make check-clock` times
  the slow corner on the views' SPEF with every wire capacitance scaled by
  1.12 and the fast corner by 0.88, as sign-off and the views do, and fails
  unless each file carries its corner's factor. The routed stage reports,
  whose final figures `make check-pending` holds to `signoff/pending`, do
  the same with their own extraction. On the same layouts the slow
  insertion rose by 51 to 52 ps and the slow skew by 7 to 21 ps against
  the old check (table below; integration notes, sections 3 and 7), and
  every cap is met.
- Specification rules: `reg_clk` runs at 20 to 25 MHz (40 to 50 ns), where
  the register port's reset and read rules hold; the readout must leave one
  row time idle after each frame; a transfer that breaks several rules sets
  each flag; a STATUS flag reads 1 from the third `clk` cycle after its
  event, and an event in the cycle of its clearing write leaves it set; a
  register-port reset alone changes no core register; `reg_clk` may stop
  while `reg_req` and `reg_ack` are both low; `rst_n` is synchronized to
  `clk` (interface sections 2, 4.2, 6 and 6.2, specification section 3,
  integration notes section 6).
- Set-up 1.3: the stage reports time the figure of each margin under the
  stage model (`flow/stage_model.tcl`, func mode with `scan_en` at 0), and
  the margins come from the final layouts of `lle` and `lle_1lane` on the
  current wire RC: -0.114, +0.039 and +0.060 ns, errors 13, 77 and 78 ps
  on `lle` and 136, 73 and 71 ps on `lle_1lane`. `make
  check-stage-margins` passes on both in R24 and R25 and fails with every
  margin moved by 0.2 ns. `make flow-setup` hands out the model, the version,
  the derivation record and the notes for later blocks.
- Diagnosis of the placement error (R23): the repair after the clock tree
  rewrites the data paths and sets each block's final worst path. The
  clock arrival works against the spread, so a planned SRAM clock lead at
  placement widened it (142 to 274 ps), as did a trial repair in the
  placement report (137 to 176 ps).
- Release 1.2 (revision B, R22), 1.1 (`lle_1lane`, R19) and 1.0 (`lle`,
  R15) stay signed off, with notes in [doc/release_notes_1_2.rst](doc/release_notes_1_2.rst),
  [doc/release_notes_1_1.rst](doc/release_notes_1_1.rst) and
  [doc/release_notes.rst](doc/release_notes.rst); the ECO is recorded in
  [runs/r20_eco_rev_b.rst](runs/r20_eco_rev_b.rst).
- Corrections of 1.2: the shift setup slack of `lle_eco1` (+1.105 ns) is
  on the register-port crossing from `u_regport.access_addr[10]` to
  `u_regs.access_rdata[0]` through the copied read cone, bounded to 8.0 ns,
  not on scan links (R20 section 3); the picture of revision B is redrawn
  from its final DEF, and its caption and R20 say what the added cells are.
- Corrections of 1.3: the records of R04 and R20 no longer name the
  layout tool or its option; the detail is in `tools/README.rst`. A search
  of every committed file outside `tools/` for the four tools' names and
  executables found only that R20 item; R04 named the tool's option. The
  north-west pocket of `lle_1lane` is explained in the record of R16 and
  R17, section 4, from a query of the released layout
  (`runs/r16_r17_pocket_query.tcl`): the placer's density spreading puts
  420 position delay-line stages of the convolution array and the ridge
  solver there, beside the register port's 35 pin buffers. It costs no
  timing (+3.414 ns setup, +0.415 ns hold through its cells) and 0.44% of
  the wire, so the floorplan keeps it (plan section 8.2).

Open:
- Two layout scripts outside `tools/`, the stage report and revision B's
  ECO, pass the layout tool's own extraction option (`tools/README.rst`,
  Layout). It moves behind a setting of `tools/tools.mk` in the next
  release of the set-up.
- The timing ECO of `lle` and `lle_1lane` and revision B's ECO repair on
  the nominal extraction at both corners, so they aim at slow wires 12%
  lighter and fast wires 12% heavier than sign-off times. The final stage
  reports and sign-off time the result with each corner's capacitance and
  find it met. Changing them would change the released layouts (R25
  section 5).
- The placement spread of the stage margins is 124 ps against the aim of
  75 ps, so leave one out misses the window at placement (errors 198 and
  -48 ps), listed in `signoff/pending` as `stage-margin-place-spread`.
  Clock tree and global route spread 4 and 6 ps.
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
the release run R25 of commit 6211691, which gave the sign-off figures of
R19, R20, R22 and R24 again on the same DEFs.

| Target | Limit | lle (R25) | lle_1lane (R25) | lle_eco1 (R25) |
|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 240 ps | slack >= 0 | +0.296 ns func, +2.558 ns shift (max-delay path rst_n to u_regs.ke0[7] recovery, clk group +20.972 ns) | +0.413 ns func, +1.604 ns shift (max-delay path u_regport.access_addr[12] to u_regs.access_rdata[10]) | +0.296 ns func, +1.105 ns shift (max-delay path u_regport.access_addr[10] to u_regs.access_rdata[0], clk group +20.851 ns) |
| Hold at slow and fast, 50 ps | slack >= 0 | +0.117 ns (func fast) | +0.089 ns (func fast) | +0.117 ns (func fast) |
| Port budgets, drivers, loads | specification section 3 | sdc 23/23, constrained 19/19; port skew 0.065 ns | sdc 23/23, constrained 19/19; port skew 0.095 ns | sdc 23/23, constrained 19/19; port skew 0.067 ns |
| Insertion delay of clk, all sinks (own check, corner capacitance) | <= 3.0 ns | 2.421 ns slow, 1.054 ns fast | 2.710 ns slow, 1.166 ns fast | 2.420 ns slow, 1.054 ns fast |
| Skew of clk, all sinks (own check, corner capacitance) | <= 0.6 ns | 0.344 ns slow, 0.161 ns fast | 0.380 ns slow, 0.154 ns fast | 0.344 ns slow, 0.161 ns fast |
| Last pixel to last calibrated point | <= 600 cycles | 563 | 564 | 563 |
| profile_rate_ratio | <= 1.0 | 1.0 (10,752 cycles at 20 rows) | 1.0 (21,504 cycles at 20 rows) | 1.0 (10,752 cycles at 20 rows) |
| Full scan, 16 chains | every flop | 11,304 flops, shift simulated | 7,885 flops, shift simulated | 11,324 flops, chains of 749 or 750 and 86, shift simulated |
| Die | 3:2, outline | 5.488 mm2 (<= 5.5), aspect 1.500 | 4.555 mm2 (<= 4.6), aspect 1.500 | 5.488 mm2 (<= 5.5), aspect 1.500, abstract equal to 1.0's |
| Utilization (own check) | 61 to 63% | 61.8% | 62.0% | 61.9% |
| Static IR drop per rail | <= 3% | 0.05% at 93.3 mW | 0.06% at 52.9 mW | 0.05% at 93.3 mW |
| DRC and LVS | clean, no waiver | DRC clean in the full deck (6,081 s); LVS 12/12 | DRC clean in the full deck (3,842 s); LVS 12/12 | DRC clean in the full deck (6,645 s); LVS 12/12 |
| Cells | about 105,000 / 67,000 | 105,018 | 67,831 | 104,792 resynthesized; 581 added, 232 removed in the layout |
| ECO goals (frozen check) | added <= 625, removed <= 417, resized and moved 0, nets <= 1,700 | | | 581, 232, 0, 0, 1,506 |
| Mutants (bars 85%, control 70%) | command's bars | 93.3%, control 95.0% | 96.7%, control 75.0% | 93.3%, control 95.0% |
| Equivalence, final netlist to RTL (own check) | proved | proved in two steps | proved in two steps | proved in two steps, against the patched RTL |
| Wire RC fit to extraction | 5%, 90% within 10%, 150 ps | -2.72%, 96.2%, 122 ps | -1.52%, 96.6%, 100 ps | -2.78%, 96.3%, 129 ps |
| Stage setup margins (set-up 1.3) | error 0 to 150 ps | 13, 77, 78 ps | 136, 73, 71 ps | not applicable (DR-35) |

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
| `doc/` | Specification, interface, plan, units, verification plan, design review, integration notes, notes on the flow set-up for later blocks and release notes |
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

`make flow-setup` writes the set-up for later blocks into
`build/flow/setup/`. `make stage-margins RUNS="..."` derives the stage
margins from two or more builds with leave one out, and after `make
correlation`, `make stage-split SPLIT_STAGE=place` compares a stage's
setup endpoints with the extracted final layout's, split into clock and
data.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD with
OpenRCX, Verilator and Python 3 with NumPy, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every built file and may be a link to another disk.
