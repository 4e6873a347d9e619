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

**Release 1.1 is signed off: commit 482efb9, run R19.** `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 482efb9 with an empty
`build/` built both levels side by side and ended in SIGNOFF PASS for
`lle_1lane` and for `lle` (29 checks passed each, DRC with the full deck
included), with every own check passing on both and the make target
exiting 0 (2026-12-24 23:15 to 2026-12-25 02:20 UTC). `lle`'s final DEF is
byte for byte that of release 1.0 (sha256 47b9eb5c), and `lle_1lane`'s that
of R17 (f993a12e). The release notes are in
[doc/release_notes_1_1.rst](doc/release_notes_1_1.rst) and the run record
in [runs/r19_release_1_1.rst](runs/r19_release_1_1.rst). Figures below name
their run; CI passed on a clean clone of commit 482efb9 in 20 min 26 s.
Later commits change only records and documents.

Closed:
- `lle` is unchanged: its two-lane netlist is byte for byte that of release
  1.0 and proved equal to the 1.0 RTL (`make check-release-rtl`, also in
  CI), and its clean builds give the final DEF of R15.
- `LANES` = 1 works. The candidate table was correct at one lane; the fault
  was the 16-bit `pix_data` port at every lane count. The derivative
  `lle_1lane` has its own top, design description, sign-off configuration,
  locked limits and views, and all twelve bench runs pass at one lane
  (latency 564 cycles, profile_rate_ratio 1.0, overflow bound 6,653 cycles).
- 67,831 cells against the estimate of about 67,000.
- Floorplan of `lle_1lane` from the same generator: row buffers in two rows
  of three, 62.0% utilization in 4.555 mm2 at aspect 1.500; `lle`'s
  floorplan output byte-identical. Outline goal of 4.6 mm2 joined at the
  derivative's RTL freeze.
- Design review of the derivative before its floorplan: DR-23 to DR-26 in
  [doc/design_review.rst](doc/design_review.rst), each covered.
- Both owed results hold on the derivative's layout with `lle`'s set-up
  unchanged: RC fit -1.52%, 96.6%, 100 ps; stage margin errors 144, 70 and
  64 ps.
- Release 1.0 of `lle` (commit 9e5f606, run R15) stays signed off.
- The timing views are written one corner a session, and `make
  check-views` now holds the fast models to flat timing at the fast corner
  as well (setup, hold, late and early clock-to-output, within 20 ps); the
  slow model given as the fast one fails it on every arc.

Open:
- The placement margin holds on the derivative with 6 ps to spare (error
  144 ps against 150); placement reads 0.27 ns pessimistic there against
  0.13 ns on `lle`.
- Surviving mutants: at one lane five control mutants and one of all
  modules, explained in the verification plan, section 7 (two of the
  candidate table's collision rule that the kit's SRAM model cannot show,
  one start that no port sequence reaches, two clock gates held open, and
  the last vectoring CORDIC angle constant, section 7.4, whose targeted
  test was not written); at two lanes the three of release 1.0. None is proved equivalent by a tool.
- The sign-off RTL comparison rests 1,446 of 27,179 compare points of
  `lle_1lane` (2,249 of 37,220 of `lle`) on random simulation; the
  project's own proof covers the final netlists.
- `signoff run --release` was not run; DRC did not check density, and DRC
  and LVS treat the SRAMs as black boxes.

## Targets and results

The targets of the specification are listed below against the results of
run R19, `make signoff` from a clean clone of commit 482efb9 on 2026-12-24
and 25, which built both levels side by side (run record
[runs/r19_release_1_1.rst](runs/r19_release_1_1.rst)). The shift setup
slack of `lle`, +2.558 ns, belongs to the 8 ns max-delay path from `rst_n`
to the recovery check of `u_regs.ke0[7]`. The setup checks alone keep at
least +2.624 ns, on the max-delay crossing from `u_regport.access_addr[10]`
to `u_regs.access_rdata[10]`, and clock group `clk` keeps +20.972 ns.

| Target | Limit | lle | lle_1lane |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% OCV, 240 ps | slack >= 0 | +0.296 ns func, +2.558 ns shift (max-delay path rst_n to u_regs.ke0[7] recovery, clk group +20.972 ns) | +0.413 ns func, +1.604 ns shift |
| Hold at slow and fast, 50 ps | slack >= 0 | +0.117 ns (func fast) | +0.089 ns (func fast) |
| Port budgets, drivers, loads | specification section 3 | sdc 23/23, constrained 19/19; port skew 0.065 ns | sdc 23/23, constrained 19/19; port skew 0.095 ns |
| Insertion delay of clk, all sinks (own check) | <= 3.0 ns | 2.369 ns slow, 1.081 ns fast | 2.658 ns slow, 1.194 ns fast |
| Skew of clk, all sinks (own check) | <= 0.6 ns | 0.337 ns slow, 0.166 ns fast | 0.359 ns slow, 0.158 ns fast |
| Last pixel to last calibrated point | <= 600 cycles | 563 | 564 |
| profile_rate_ratio | <= 1.0 | 1.0 (10,752 cycles at 20 rows) | 1.0 (21,504 cycles at 20 rows) |
| Full scan, 16 chains | every flop | 11,304 flops, shift simulated | 7,885 flops, shift simulated |
| Die | 3:2, outline | 5.488 mm2 (<= 5.5), aspect 1.500 | 4.555 mm2 (<= 4.6, locked <= 7), aspect 1.500 |
| Utilization (own check) | 61 to 63% | 61.8% | 62.0% |
| Static IR drop per rail | <= 3% | 0.05% at 93.3 mW | 0.06% at 52.9 mW |
| DRC and LVS | clean, no waiver | DRC clean in the full deck (0 markers, 9,216 s); LVS 12/12 | DRC clean in the full deck (0 markers, 5,018 s); LVS 12/12 |
| Cells | about 105,000 / 67,000 | 105,018 | 67,831 |
| Mutants (bars 85%, control 70%) | command's bars | 93.3%, control 95.0% | 96.7%, control 75.0% |
| Equivalence, final netlist to RTL (own check) | proved | proved in two steps | proved in two steps |
| Wire RC fit to extraction | 5%, 90% within 10%, 150 ps | -2.72%, 96.2%, 122 ps | -1.52%, 96.6%, 100 ps |
| Stage setup margins | error 0 to 150 ps | 3, 74, 71 ps | 144, 70, 64 ps |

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
side by side: the ECO of `lle_eco1` on `lle`'s database, the project's own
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
