#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pending.py    Final stage's violations against the open items
# ----------------------------------------------------------------------------
"""Reads the figures that the stage report wrote for a stage and fails on
negative setup or hold slack, or broken slew, capacitance or fanout limits,
unless a row of the pending file lists it. Rows are keyed NAME:CHECK or
NAME:CHECK:ITEM, with * as the only wildcard, as sign-off reads them; the
flow's slack stands for the func mode's items (slack:setup/func/slow)."""

import argparse
import fnmatch
import sys
from pathlib import Path

# Figure, sign-off check and item, and whether a value below zero or above
# zero is a violation
VIOLATIONS = [
    ("setup_wns", "slack", "setup/func/slow", "negative"),
    ("hold_wns_slow", "slack", "hold/func/slow", "negative"),
    ("hold_wns_fast", "slack", "hold/func/fast", "negative"),
    ("max_slew_violations", "electrical", "max_slew", "positive"),
    ("max_capacitance_violations", "electrical", "max_capacitance", "positive"),
    ("max_fanout_violations", "electrical", "max_fanout", "positive"),
    ("router_markers", "routing", "router_violations", "positive"),
    ("antennas", "antenna", "check_antennas", "positive"),
]


def pending_rows(path):
    if not path.exists():
        return []
    rows = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def listed(rows, name, check, item):
    for key in rows:
        parts = key.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, type=Path, help="figures.txt of the stage report")
    parser.add_argument("--pending", required=True, type=Path, help="the pending file; a missing file lists nothing")
    parser.add_argument("--name", required=True, help="the design's name in the pending keys")
    args = parser.parse_args()

    try:
        figures = dict(line.split(None, 1) for line in args.figures.read_text().splitlines() if line.strip())
    except OSError as error:
        sys.exit(f"check_pending: cannot read {args.figures}: {error.strerror}")
    rows = pending_rows(args.pending)

    failures = 0
    for figure, check, item, sign in VIOLATIONS:
        if figure not in figures:
            print(f"FAIL: {args.figures} has no figure {figure}")
            failures += 1
            continue
        value = float(figures[figure])
        if (value < 0) if sign == "negative" else (value > 0):
            key = listed(rows, args.name, check, item)
            if key:
                print(f"open  {figure} {value:g}, listed as {key}")
            else:
                print(f"FAIL: {figure} {value:g} ({check}:{item}) is not listed in {args.pending}")
                failures += 1
        else:
            print(f"met   {figure} {value:g}")
    if failures:
        sys.exit(1)
    print(f"check_pending: every violation of {args.figures} is listed")


if __name__ == "__main__":
    main()
