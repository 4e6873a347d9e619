#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py    Hold buffers of a netlist by destination
# ----------------------------------------------------------------------------
"""Counts the hold buffers (instances named holdN) of a flat netlist by the
kind of pin that their chain finally drives: an SRAM input, an output port,
a flip-flop, or other logic."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        sys.exit(f"hold_buffers: cannot read {args.netlist}: {error.strerror}")
    module = text[text.index("module"):]
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", module, re.M):
        outputs.update(name.strip() for name in declaration.split(","))

    sinks = defaultdict(list)
    drives = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, nets in PIN.findall(body):
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUT_PINS or pin.endswith("DOUT"):
                    drives[name] = net
                else:
                    sinks[net].append((name, cell, pin))
    if not cells:
        sys.exit("hold_buffers: no instances found")

    def kind(net, seen):
        kinds = set()
        if net.split("[")[0] in outputs:
            kinds.add("port")
        for name, cell, pin in sinks.get(net, []):
            if name.startswith("hold") and name not in seen:
                seen.add(name)
                kinds |= kind(drives.get(name, ""), seen)
            elif cell.startswith("RM_IHPSG13"):
                kinds.add("sram")
            elif "dfrbp" in cell or "sdfbbp" in cell:
                kinds.add("flop")
            else:
                kinds.add("logic")
        return kinds

    holds = [name for name in cells if name.startswith("hold")]
    counts = Counter()
    for name in holds:
        found = kind(drives.get(name, ""), {name})
        for label in ("sram", "port", "flop", "logic"):
            if label in found:
                counts[label] += 1
                break
        else:
            counts["none"] += 1
    print(f"hold buffers {len(holds)}")
    for label in ("sram", "port", "flop", "logic", "none"):
        print(f"  {label:6s} {counts[label]}")


if __name__ == "__main__":
    main()
