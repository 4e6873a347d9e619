#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_split.py    Stage against extracted slack, clock and data
# ----------------------------------------------------------------------------
"""Compares the setup paths of one stage with those of the extracted final
layout, endpoint by endpoint, from reports of endpoint_split.tcl. The
difference of slack (extracted less stage) is split into launch clock,
capture clock, data path and the rest of the required time (setup,
uncertainty, CRPR). The sum of the parts equals the difference.

    endpoints --stage R --final R           the worst endpoints of both reports
    compare   --stage R [--stage R] --final R [--final R]   the split

A second report of each side holds the endpoints requested from the other."""

import argparse
import re
import statistics
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*)$")
TIME_ONLY = re.compile(r"^\s+(-?\d+\.\d+)\s+(.*)$")
CLOCK_PINS = ("/CLK", "/A_CLK", "/B_CLK", "/GATE")


def parse(path):
    """{endpoint pin: path} and the header figures of one report."""
    text = Path(path).read_text()
    header = {}
    for line in text.splitlines()[:2]:
        words = line.split()
        if len(words) == 2:
            header[words[0]] = words[1]
    if "wns" not in header:
        raise ValueError(f"{path}: no wns line")
    paths = {}
    missing = []
    blocks = re.split(r"\n(?=Startpoint: |Requested: )", text)
    requested = None
    for block in blocks:
        if block.startswith("Requested: "):
            lines = block.splitlines()
            requested = lines[0].split(None, 1)[1]
            if len(lines) < 2 or not any(line.startswith("Startpoint: ") for line in lines):
                missing.append(requested)
            continue
        if not block.startswith("Startpoint: "):
            continue
        found = read_path(block, path)
        if found is None:
            continue
        if requested and requested != found["endpoint"]:
            raise ValueError(f"{path}: asked for {requested}, got {found['endpoint']}")
        requested = None
        paths.setdefault(found["endpoint"], found)
    return header, paths, missing


def read_path(block, source):
    lines = block.splitlines()
    start = lines[0].split(None, 1)[1].split(" (")[0].strip()
    from_port = "input port" in " ".join(lines[:2])
    end_instance = next(line for line in lines if line.startswith("Endpoint: ")).split(None, 1)[1].split(" (")[0].strip()
    group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
    rows = []
    for line in lines:
        match = LINE.match(line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(3).strip()))
            continue
        match = TIME_ONLY.match(line)
        if match:
            rows.append((None, float(match.group(1)), match.group(2).strip()))
    try:
        arrival_at = next(i for i, row in enumerate(rows) if row[2] == "data arrival time")
        required_at = next(i for i, row in enumerate(rows) if row[2] == "data required time")
        slack = next(row[1] for row in rows if row[2].startswith("slack"))
    except StopIteration:
        raise ValueError(f"{source}: unreadable path from {start}")
    launch_rows = rows[:arrival_at]
    capture_rows = rows[arrival_at + 1:required_at + 1]
    endpoint = launch_rows[-1][2].split(" (")[0]
    edge = launch_rows[0][1]

    # Launch: clock pin of the start instance, or the port's external delay
    launch = None
    for index, row in enumerate(launch_rows):
        name = row[2].split(" (")[0]
        if row[2] == "input external delay" or (name.startswith(start + "/") and name.endswith(CLOCK_PINS)):
            launch = row[1] - edge
            break
        if name.startswith(start + "/") or name == start:
            launch = launch_rows[index - 1][1] - edge
            break
    if launch is None:
        raise ValueError(f"{source}: no launch clock in the path from {start}")

    # Capture: the end instance's clock pin, or the ideal network delay
    capture_edge = next((row[1] for row in capture_rows if row[2].startswith("clock ") and "edge" in row[2]), None)
    capture = None
    for row in capture_rows:
        name = row[2].split(" (")[0]
        if name.startswith(end_instance + "/") and name.endswith(CLOCK_PINS):
            capture = row[1]
            break
        if row[2].startswith("clock network delay"):
            capture = row[1]
        if row[2] in ("clock uncertainty", "output external delay") and capture is not None:
            break
    if capture_edge is None or capture is None:
        capture_edge, capture = 0.0, 0.0
    capture -= capture_edge
    arrival = rows[arrival_at][1]
    required = rows[required_at][1]
    kind = classify(start, from_port, endpoint, group)
    return {"endpoint": endpoint, "start": start, "group": group, "kind": kind, "slack": slack,
            "launch": launch, "data": arrival - edge - launch, "capture": capture,
            "rest": required - capture_edge - capture, "edge": capture_edge - edge}


def classify(start, from_port, endpoint, group):
    if start == "scan_en":
        return "scan_en"
    if start in ("rst_n", "reg_rst_n"):
        return "reset"
    if from_port:
        return "input"
    if "u_macro" in start:
        return "sram_read"
    if "u_macro/" in endpoint:
        return "sram_write"
    if "/" not in endpoint:
        return "output"
    if group not in ("clk", "reg_clk"):
        return group
    return "register"


def split(stage, final):
    parts = {}
    for part in ("launch", "capture", "data", "rest"):
        parts[part] = final[part] - stage[part]
    parts["slack"] = final["slack"] - stage["slack"]
    # slack = rest + capture - launch - data, so the parts add up
    parts["check"] = parts["rest"] + parts["capture"] - parts["launch"] - parts["data"] - parts["slack"]
    return parts


def row(name, stage, final):
    if stage is None or final is None:
        where = "stage" if stage is None else "final"
        known = final if stage is None else stage
        return f"  {name:60s} {known['kind']:10s} not timed in the {where} report"
    parts = split(stage, final)
    return (f"  {name:60s} {stage['kind']:10s} {stage['slack']:8.3f} {final['slack']:8.3f} {parts['slack']:8.3f} "
            f"{-parts['launch']:8.3f} {parts['capture']:8.3f} {-parts['data']:8.3f} {parts['rest']:8.3f}")


HEAD = (f"  {'endpoint':60s} {'kind':10s} {'stage':>8s} {'final':>8s} {'diff':>8s} "
        f"{'-launch':>8s} {'capture':>8s} {'-data':>8s} {'rest':>8s}")


def read_reports(reports):
    """Header of the first report, paths of all of them, and the first report's endpoints by slack."""
    header, merged, worst = {}, {}, []
    for index, report in enumerate(reports):
        found, paths, missing = parse(report)
        if index == 0:
            header = found
            worst = sorted(paths, key=lambda name: paths[name]["slack"])
        for name, path in paths.items():
            merged.setdefault(name, path)
    return header, merged, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["endpoints", "compare"])
    parser.add_argument("--stage", type=Path, action="append", required=True,
                        help="stage report; repeat to add the report of requested endpoints")
    parser.add_argument("--final", type=Path, action="append", required=True, help="extracted report; repeat likewise")
    parser.add_argument("--count", type=int, default=200)
    args = parser.parse_args()

    try:
        stage_header, stage_paths, stage_worst = read_reports(args.stage)
        final_header, final_paths, final_worst = read_reports(args.final)
    except (OSError, ValueError) as error:
        sys.exit(f"stage_split: FAIL: {error}")
    stage_worst = stage_worst[:args.count]
    final_worst = final_worst[:args.count]
    if len(stage_worst) < args.count or len(final_worst) < args.count:
        sys.exit(f"stage_split: FAIL: fewer than {args.count} endpoints in a report")

    # Endpoints: the worst of each report, to be requested from the other
    if args.action == "endpoints":
        print("\n".join(sorted(set(stage_worst) | set(final_worst))))
        return

    stage_wns, final_wns = float(stage_header["wns"]), float(final_header["wns"])
    print(f"stage {stage_header.get('stage')}: WNS {stage_wns:.3f} ns, extracted WNS {final_wns:.3f} ns, "
          f"stage less extracted {stage_wns - final_wns:+.3f} ns")
    print("Differences are extracted less stage, in ns, signed so that the parts add up to diff:")
    print("diff = -launch + capture - data + rest\n")
    print("Endpoints that set the worst slack")
    print(HEAD)
    for name in dict.fromkeys([stage_worst[0], final_worst[0]]):
        print(row(name, stage_paths.get(name), final_paths.get(name)))

    for title, names in (("stage", stage_worst), ("extracted", final_worst)):
        print(f"\nThe {len(names)} worst endpoints of the {title} report")
        print(HEAD)
        kinds = {}
        unmatched = 0
        for name in names:
            stage, final = stage_paths.get(name), final_paths.get(name)
            if stage is None or final is None:
                unmatched += 1
                kinds.setdefault((stage or final)["kind"] + " (untimed)", []).append(None)
                continue
            parts = split(stage, final)
            if abs(parts["check"]) > 0.002:
                sys.exit(f"stage_split: FAIL: parts of {name} do not add up ({parts['check']:.4f})")
            kinds.setdefault(stage["kind"], []).append(parts)
        for name in names[:10]:
            print(row(name, stage_paths.get(name), final_paths.get(name)))
        print(f"  by kind: count, mean diff, mean -launch, capture, -data, rest; {unmatched} not timed in the other")
        for kind, parts in sorted(kinds.items()):
            timed = [part for part in parts if part]
            if not timed:
                print(f"    {kind:20s} {len(parts):4d}")
                continue
            means = [statistics.mean(sign * part[key] for part in timed)
                     for key, sign in (("slack", 1), ("launch", -1), ("capture", 1), ("data", -1), ("rest", 1))]
            print(f"    {kind:20s} {len(parts):4d} " + " ".join(f"{value:8.3f}" for value in means))


if __name__ == "__main__":
    main()
