#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_record.py    One line of runs.csv from a stage's figures
# ----------------------------------------------------------------------------
"""Appends the figures of a run's last stage to a CSV file: setup WNS and
TNS at the slow corner, hold WNS at slow and fast, the global router's
final overflow, router markers, cell area and utilization."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["run", "stage", "setup_wns_ns", "setup_tns_ns", "hold_wns_slow_ns", "hold_wns_fast_ns",
           "overflow", "router_markers", "cell_area_um2", "utilization"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--build", required=True, type=Path, help="the flow's build folder")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--csv", required=True, type=Path)
    args = parser.parse_args()

    path = args.build / args.stage / "figures.txt"
    try:
        figures = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
    except OSError as error:
        sys.exit(f"run_record: cannot read {path}: {error.strerror}")

    # Overflow of the last congestion report of global routing
    overflow = ""
    log = args.build / "grt" / "global_route.log"
    if log.exists():
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log.read_text(), re.M)
        if totals:
            overflow = totals[-1][2]

    row = [args.run, args.stage, figures["setup_wns"].strip(), figures["setup_tns"].strip(),
           figures["hold_wns_slow"].strip(), figures["hold_wns_fast"].strip(), overflow,
           figures["router_markers"].strip(), figures["cell_area"].strip(), figures["utilization"].strip()]
    new = not args.csv.exists()
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("a", newline="") as file:
        writer = csv.writer(file)
        if new:
            writer.writerow(COLUMNS)
        writer.writerow(row)
    print(",".join(row))


if __name__ == "__main__":
    main()
