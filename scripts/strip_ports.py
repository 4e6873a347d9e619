#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py    Output ports taken off a netlist's top module
# ----------------------------------------------------------------------------
"""Copies a flat Verilog netlist with the named output ports of its top
module turned into plain wires, so that an equivalence check can leave out
outputs that the RTL ties off (the scan outputs). Fails if a port is not an
output of the top module."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit(f"strip_ports: {name} is not a port of {args.top}")
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{name};", body)
        if count != 1:
            sys.exit(f"strip_ports: {name} is not declared as an output of {args.top}")
        ports.remove(name)

    head = text[:header.start()] + f"module {args.top} (" + ",\n    ".join(ports) + ");"
    args.out.write_text(head + body + text[body_end:])
    print(f"strip_ports: {', '.join(args.port)} taken off {args.top}")


if __name__ == "__main__":
    main()
