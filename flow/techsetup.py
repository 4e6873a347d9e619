#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# techsetup.py    Restricted IHP SG13G2 set-up for the flow
# ----------------------------------------------------------------------------
"""Writes tech.mk and tech.json from the installed kit. Nothing of the kit is
copied: the output names the kit's own files and lists the cells that the
flow must leave alone."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

# ============================================================================
# Kit locations
# ============================================================================
PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
SRAM = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"))
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
RC_TABLE = Path(__file__).resolve().with_name("rc_table.json")

# ============================================================================
# Choices
# ============================================================================
SCAN_FLOPS = ["sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
CLOCK_BUFFERS = ["sg13g2_buf_8", "sg13g2_buf_16"]
CLOCK_INVERTER = "sg13g2_inv_4"
CLOCK_GATE = "sg13g2_slgcp_1"
EXCLUDED_CLOCK_GATES = ["sg13g2_lgcp_1"]

# A cell whose output resistance is over this many times the unit
# inverter's is left out (the stacked NOR and AOI gates).
WEAK_DRIVE_RATIO = 3.0


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", action="append", default=[], help="macro master used by the design")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    return parser.parse_args()


def find_view(folder, name):
    """The kit's SRAM view, else the platform's.

    The platform's copy of the 512x64 Liberty gives its outputs a
    max_capacitance in the wrong unit (6.4e-14 pF), which the flow then
    repairs against, so the kit's own views come first."""
    for root in (SRAM, PLATFORM):
        path = root / folder / name
        if path.exists():
            return path
    sys.exit(f"techsetup: no {folder}/{name} in {PLATFORM} or {SRAM}")


def liberty_cells(path):
    """{cell: (area, output resistance in kohm or None)} from the first rise table of each cell."""
    text = path.read_text()
    templates = {}
    for name, body in re.findall(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        templates[name] = re.search(r"variable_1\s*:\s*(\w+)", body).group(1)
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?(\w+)', chunk).group(1)
        area = float(re.search(r"area\s*:\s*([\d.]+)", chunk).group(1))
        table = re.search(r'cell_rise\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', chunk, re.S)
        if not table:
            cells[name] = (area, None)
            continue
        body = table.group(2)
        first = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]+)"', body).group(1).split(",")]
        second = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', body).group(1).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
        if templates[table.group(1)].startswith("input"):
            resistance = (rows[1][3] - rows[1][1]) / (second[3] - second[1])
        else:
            resistance = (rows[3][1] - rows[1][1]) / (first[3] - first[1])
        cells[name] = (area, resistance)
    return cells


def rc_lines(table):
    """set_layer_rc and set_wire_rc lines of the fitted table.

    Layers that carried no routed wire in the fitted layout keep the
    platform's values."""
    lines = []
    for layer, values in table["layers"].items():
        lines.append(f"set_layer_rc -layer {layer:9s} -resistance {values['resistance']:.5e} -capacitance {values['capacitance']:.5e}")
    for cut, values in table["vias"].items():
        lines.append(f"set_layer_rc -via   {cut:9s} -resistance {values['resistance']:.5e}")
    for line in (PLATFORM / "setRC.tcl").read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"] and words[2] not in table["layers"] and words[2] not in table["vias"]:
            lines.append(" ".join(words))
    for use in ("signal", "clock"):
        values = table[use]
        lines.append(f"set_wire_rc -{use:6s} -resistance {values['resistance']:.5e} -capacitance {values['capacitance']:.5e}")
    return lines


def main():
    args = parse_args()
    if not args.macro:
        sys.exit("techsetup: name the design's macros with --macro")
    try:
        table = json.loads(RC_TABLE.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"techsetup: cannot read {RC_TABLE}: {error}")

    # Cells and their drive
    slow = PLATFORM / "lib" / f"sg13g2_stdcell_{CORNERS['slow']}.lib"
    fast = PLATFORM / "lib" / f"sg13g2_stdcell_{CORNERS['fast']}.lib"
    cells = liberty_cells(slow)
    unit = cells["sg13g2_inv_1"][1]
    for name in SCAN_FLOPS + CLOCK_BUFFERS + [CLOCK_INVERTER, CLOCK_GATE]:
        if name not in cells:
            sys.exit(f"techsetup: {name} is not in {slow}")

    # Kept out of optimization
    delay_cells = sorted(name for name in cells if name.startswith("sg13g2_dlygate"))
    weak_cells = sorted(name for name, (_, resistance) in cells.items()
                        if resistance and resistance > WEAK_DRIVE_RATIO * unit)
    plain_flops = sorted(name for name in cells
                         if re.match(r"sg13g2_s?df", name) and name not in SCAN_FLOPS)
    latches = sorted(name for name in cells if re.match(r"sg13g2_dl[hl]", name))
    platform_text = (PLATFORM / "config.mk").read_text()
    platform_dont_use = re.search(r"DONT_USE_CELLS\s*\+=\s*\\\n((?:\s*\S+\s*\\?\n)+)", platform_text).group(1).split()
    platform_dont_use = [name for name in platform_dont_use if name != "\\" and name != CLOCK_GATE]
    dont_use = sorted(set(platform_dont_use + delay_cells + weak_cells + plain_flops + latches + EXCLUDED_CLOCK_GATES))

    # Synthesis maps registers to plain flops, which the floorplan swaps for
    # their scan twins: it cannot map a register with a clear to a scan flop.
    scan_twins = {name: name.replace("sg13g2_df", "sg13g2_sdf") for name in plain_flops
                  if name.replace("sg13g2_df", "sg13g2_sdf") in SCAN_FLOPS}
    synth_dont_use = sorted((set(dont_use) - set(scan_twins)) | set(SCAN_FLOPS) | set(platform_dont_use))

    # Macro views
    lefs = [find_view("lef", f"{name}.lef") for name in args.macro]
    gds = [find_view("gds", f"{name}.gds") for name in args.macro]
    slow_libs = [find_view("lib", f"{name}_{SRAM_CORNERS['slow']}.lib") for name in args.macro]
    fast_libs = [find_view("lib", f"{name}_{SRAM_CORNERS['fast']}.lib") for name in args.macro]

    args.out.mkdir(parents=True, exist_ok=True)
    record = {
        "platform": str(PLATFORM),
        "slow_lib": [str(slow)] + [str(path) for path in slow_libs],
        "fast_lib": [str(fast)] + [str(path) for path in fast_libs],
        "macro_lef": [str(path) for path in lefs],
        "macro_gds": [str(path) for path in gds],
        "dont_use": dont_use,
        "delay_cells": delay_cells,
        "weak_cells": weak_cells,
        "plain_flops": plain_flops,
        "latches": latches,
        "scan_flops": SCAN_FLOPS,
        "scan_twins": scan_twins,
        "synth_dont_use": synth_dont_use,
        "clock_buffers": CLOCK_BUFFERS,
        "clock_inverter": CLOCK_INVERTER,
        "clock_gate": CLOCK_GATE,
        "unit_inverter_kohm": round(unit, 3),
        "weak_drive_ratio": WEAK_DRIVE_RATIO,
    }
    (args.out / "tech.json").write_text(json.dumps(record, indent=2) + "\n")

    lines = [
        f"TECH_SLOW_LIB_FILES = {' '.join(record['slow_lib'])}",
        f"TECH_FAST_LIB_FILES = {' '.join(record['fast_lib'])}",
        f"TECH_MACRO_LEFS     = {' '.join(record['macro_lef'])}",
        f"TECH_MACRO_GDS      = {' '.join(record['macro_gds'])}",
        f"TECH_DONT_USE       = {' '.join(dont_use)}",
        f"TECH_SYNTH_DONT_USE = {' '.join(synth_dont_use)}",
        f"TECH_CLOCK_BUFFERS  = {' '.join(CLOCK_BUFFERS)}",
        f"TECH_CLOCK_INVERTER = {CLOCK_INVERTER}",
        f"TECH_CLOCK_GATE     = {CLOCK_GATE}",
        f"TECH_RC_TCL         = {args.out / 'rc.tcl'}",
    ]
    (args.out / "tech.mk").write_text("\n".join(lines) + "\n")

    twins = " ".join(f"{plain} {scan}" for plain, scan in sorted(scan_twins.items()))
    lines = [
        f"set tech_scan_twins     {{{twins}}}",
        f"set tech_scan_flops     {{{' '.join(SCAN_FLOPS)}}}",
        f"set tech_clock_buffers  {{{' '.join(CLOCK_BUFFERS)}}}",
        f"set tech_clock_inverter {CLOCK_INVERTER}",
        f"set tech_clock_gate     {CLOCK_GATE}",
    ]
    (args.out / "tech.tcl").write_text("\n".join(lines) + "\n")

    (args.out / "rc.tcl").write_text("\n".join(rc_lines(table)) + "\n")
    print(f"techsetup: {len(dont_use)} cells kept out, weak drives {' '.join(weak_cells)}")


if __name__ == "__main__":
    main()
