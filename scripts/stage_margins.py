#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_margins.py    Setup margins of the stages against extraction
# ----------------------------------------------------------------------------
"""Derives the setup margin of placement, clock tree and global route from
the stage reports of two or more runs, or checks one run against the
committed margins. A stage's WNS under the stage model, less its margin,
must lie at or below the WNS of the final layout on extracted parasitics,
by no more than 0.15 ns.

Each margin is set in the middle of the range that every run allows, so
that the runs' errors lie as near the middle of the window as their spread
allows. The derivation also applies the margins of each run alone to the
others (leave one out), which meets the window where the spread of the
stage's WNS less the extracted WNS is at most half the window."""

import argparse
import datetime
import hashlib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MARGINS = ROOT / "flow" / "stage_margins.json"
STAGES = ("place", "cts", "grt")
WINDOW_NS = 0.150
VERSION = "1.3"
MODEL = ROOT / "flow" / "stage_model.tcl"


def stage_wns(run, stage):
    path = run / stage / "figures.txt"
    figures = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
    if figures.get("stage", "").strip() != stage or "setup_wns_model" not in figures:
        raise ValueError(f"{path} has no setup_wns_model of stage {stage}")
    return float(figures["setup_wns_model"])


def extracted_wns(path):
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "wns":
            return float(words[1])
    raise ValueError(f"{path} has no wns line")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def final_def(run):
    """The one DEF of a run's final stage, whichever level it holds."""
    found = sorted((run / "final").glob("*.def"))
    if len(found) != 1:
        sys.exit(f"stage_margins: FAIL: {len(found)} DEF files in {run / 'final'}")
    return found[0]


def read_run(run, extracted, name):
    """Stage WNS, extracted WNS, and the final layout and wire RC of one run."""
    extracted = extracted or run / "correlation" / "endpoints_extracted.txt"
    wire_rc = run / "tech" / "rc.tcl"
    return {
        "name": name or run.name,
        "final_def_sha256": sha256(final_def(run)),
        "wire_rc_sha256": sha256(wire_rc) if wire_rc.exists() else "platform",
        "extracted_file": str(extracted.relative_to(run)) if extracted.is_relative_to(run) else str(extracted),
        "extracted_wns": extracted_wns(extracted),
        "stage_wns": {stage: stage_wns(run, stage) for stage in STAGES},
    }


def gap(run, stage):
    return run["stage_wns"][stage] - run["extracted_wns"]


def derive(runs):
    """{stage: margin} in the middle of the window that every run allows, or the reason there is none."""
    margins, problems = {}, []
    for stage in STAGES:
        gaps = [gap(run, stage) for run in runs]
        low, high = max(gaps), min(gaps) + WINDOW_NS
        if low > high:
            problems.append(f"{stage}: stage less extracted WNS spans {min(gaps):.3f} to {max(gaps):.3f} ns, "
                            f"wider than {WINDOW_NS:.3f} ns")
            continue
        margins[stage] = round((low + high) / 2, 3)
    return margins, problems


def stage_error(run, stage, margin):
    """Extracted WNS less the stage's prediction; the window is 0 to WINDOW_NS."""
    return run["extracted_wns"] - (run["stage_wns"][stage] - margin)


def leave_one_out(runs):
    """Per run: the margins of that run alone and their errors on every other run."""
    table = []
    for index, alone in enumerate(runs):
        margins, _ = derive([alone])
        for other_index, other in enumerate(runs):
            if other_index == index:
                continue
            errors = {stage: round(stage_error(other, stage, margins[stage]), 4) for stage in STAGES}
            table.append({"margins_of": alone["name"], "applied_to": other["name"], "margins": margins,
                          "errors_ns": errors,
                          "missed": [stage for stage in STAGES if not 0 <= errors[stage] <= WINDOW_NS]})
    return table


def check(run, margins):
    """Lines of the check table and the stages that miss."""
    lines = ["  stage   stage WNS   margin   less margin   extracted   extracted - (stage - margin)   result"]
    missed = []
    for stage in STAGES:
        if stage not in margins:
            missed.append(stage)
            lines.append(f"  {stage:6s}  no margin                                                                 FAIL")
            continue
        lower = run["stage_wns"][stage] - margins[stage]
        gap = run["extracted_wns"] - lower
        passed = lower <= run["extracted_wns"] and gap <= WINDOW_NS
        if not passed:
            missed.append(stage)
        lines.append(f"  {stage:6s}  {run['stage_wns'][stage]:9.3f}  {margins[stage]:7.3f}  {lower:12.3f}  "
                     f"{run['extracted_wns']:10.3f}  {gap:29.3f}   {'pass' if passed else 'FAIL'}")
    return lines, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["derive", "check"])
    parser.add_argument("--run", action="append", type=Path, default=[], help="a flow build folder; repeat for each run")
    parser.add_argument("--extracted", action="append", type=Path, default=[],
                        help="extracted timing of the run in the same place (default RUN/correlation/endpoints_extracted.txt)")
    parser.add_argument("--name", action="append", default=[], help="the run's name in the record, in --run order")
    parser.add_argument("--margins", type=Path, default=MARGINS)
    args = parser.parse_args()

    if len(args.extracted) > len(args.run):
        sys.exit("stage_margins: FAIL: more --extracted files than runs")
    if args.action == "derive" and len(args.run) < 2:
        sys.exit(f"stage_margins: FAIL: margins need two or more runs, {len(args.run)} given")
    if args.action == "check" and len(args.run) != 1:
        sys.exit("stage_margins: FAIL: check takes one run")
    extracted = args.extracted + [None] * (len(args.run) - len(args.extracted))
    names = args.name + [None] * (len(args.run) - len(args.name))
    try:
        runs = [read_run(run, files, name) for run, files, name in zip(args.run, extracted, names)]
    except (OSError, ValueError) as error:
        sys.exit(f"stage_margins: FAIL: {error}")
    if args.action == "derive" and len({run["final_def_sha256"] for run in runs}) < len(runs):
        sys.exit("stage_margins: FAIL: two runs have the same final layout")

    # Derive
    if args.action == "derive":
        margins, problems = derive(runs)
        for problem in problems:
            print(f"FAIL: {problem}")
        if problems:
            sys.exit("stage_margins: FAIL: no margin fits every run")
        loo = leave_one_out(runs)
        spread = {stage: round(max(gap(run, stage) for run in runs) - min(gap(run, stage) for run in runs), 4)
                  for stage in STAGES}
        record = {
            "generator": "scripts/stage_margins.py",
            "version": VERSION,
            "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
            "applies_to": "setup WNS at the slow corner under the stage model",
            "stage_model": {"file": str(MODEL.relative_to(ROOT)), "sha256": sha256(MODEL)},
            "window_ns": WINDOW_NS,
            "margins_ns": margins,
            "spread_ns": spread,
            "errors_ns": {run["name"]: {stage: round(stage_error(run, stage, margins[stage]), 4) for stage in STAGES}
                          for run in runs},
            "leave_one_out": loo,
            "runs": runs,
        }
        args.margins.write_text(json.dumps(record, indent=2) + "\n")
        for run in runs:
            lines, missed = check(run, margins)
            print(f"run {run['name']}")
            print("\n".join(lines))
            if missed:
                sys.exit(f"stage_margins: FAIL: the derived margins miss on {', '.join(missed)}")
        print("spread of stage less extracted WNS: " + ", ".join(f"{stage} {spread[stage] * 1000:.0f} ps" for stage in STAGES))
        print("leave one out: the margins of one run alone, applied to another")
        print("  margins of        applied to        " + "".join(f"{stage:>10s}" for stage in STAGES) + "   result")
        for row in loo:
            print(f"  {row['margins_of']:16s}  {row['applied_to']:16s}  "
                  + "".join(f"{row['errors_ns'][stage]:10.3f}" for stage in STAGES)
                  + ("   miss on " + ", ".join(row["missed"]) if row["missed"] else "   pass"))
        print(f"stage_margins: margins {margins} written to {args.margins}")
        missed = sorted({stage for row in loo for stage in row["missed"]})
        if missed:
            sys.exit(f"stage_margins: FAIL: leave one out misses the window on {', '.join(missed)}")
        return

    # Check
    try:
        record = json.loads(args.margins.read_text())
        margins = record["margins_ns"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"stage_margins: FAIL: cannot read margins: {error}")
    lines, missed = check(runs[0], margins)
    print(f"run {args.run[0]}, margins {args.margins}")
    derived = {run.get("wire_rc_sha256") for run in record.get("runs", [])}
    if derived and runs[0]["wire_rc_sha256"] not in derived:
        print("  note: this run's wire RC differs from that of the runs the margins came from")
    model = record.get("stage_model", {})
    if model.get("sha256") != sha256(MODEL):
        sys.exit(f"stage_margins: FAIL: the margins belong to another stage model than {MODEL.relative_to(ROOT)}")
    print("\n".join(lines))
    if missed:
        sys.exit(f"stage_margins: FAIL: {', '.join(missed)}")
    print("stage_margins: pass")


if __name__ == "__main__":
    main()
