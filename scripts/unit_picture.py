#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_picture.py    Placement picture with registers coloured by unit
# ----------------------------------------------------------------------------
"""Draws a placed DEF as a PNG: SRAMs as outlines, registers as dots in the
colour of their unit, other cells grey, and a legend of the units below. Flat synthesis keeps the unit's name
on registers only, so they stand for their unit. A wrapped level such as
lle_1lane names its units under an instance prefix (u_lle.). The legend
lists only the units that have registers in the layout. With --mark, the
cells named in a file are drawn on top as larger black squares, such as the
cells that an ECO added."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# ============================================================================
# Colours
# ============================================================================
UNITS = [
    ("u_pixin",    (230, 25, 75),   "pixin"),
    ("u_linebuf",  (245, 130, 48),  "linebuf"),
    ("u_conv",     (255, 200, 25),  "conv"),
    ("g_lane[0]",  (60, 180, 75),   "ridge 0"),
    ("g_lane[1]",  (70, 240, 240),  "ridge 1"),
    ("u_cand",     (0, 130, 200),   "cand"),
    ("u_rank",     (145, 30, 180),  "rank"),
    ("u_calib",    (240, 50, 230),  "calib"),
    ("u_axis_out", (128, 0, 0),     "axis out"),
    ("u_regs",     (170, 110, 40),  "regs"),
    ("u_regport",  (0, 0, 128),     "regport"),
]

# Legend glyphs, 3 x 5 pixels, rows top down
GLYPHS = {
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011", "d": "110101101101110",
    "e": "111100110100111", "f": "111100110100100", "g": "011100101101011", "h": "101101111101101",
    "i": "111010010010111", "k": "101101110101101", "l": "100100100100111", "n": "110101101101101",
    "o": "010101101101010", "p": "110101110100100", "r": "110101110101101", "s": "011100010001110",
    "t": "111010010010010", "u": "101101101101111", "v": "101101101101010", "x": "101101010101101",
    "0": "111101101101111", "1": "010110010010111", " ": "000000000000000",
}
LEGEND_SCALE = 3
OTHER = (200, 200, 200)
MACRO = (0, 0, 0)
MARK = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="macro LEFs for their sizes")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--prefix", default="", help="instance prefix of the units, such as u_lle.")
    parser.add_argument("--mark", type=Path, help="file of instance names to mark, one a line")
    return parser.parse_args()


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    args = parse_args()
    text = args.def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S):
            sizes[name] = (float(width) * units, float(height) * units)

    scale = args.width / (x1 - x0)
    width, height = args.width, int((y1 - y0) * scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def dot(x, y, colour, size=1):
        column, row = int((x - x0) * scale), height - 1 - int((y - y0) * scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= row - dy < height and 0 <= column + dx < width:
                    pixels[row - dy][column + dx] = colour

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    counts = {name: 0 for name, _, _ in UNITS}
    marked = set(args.mark.read_text().split()) if args.mark else set()
    marks = []
    macros = []
    cells = 0
    for name, master, x, y, orient in pattern.findall(section):
        x, y = int(x), int(y)
        if master in sizes:
            macros.append((master, x, y, orient))
            continue
        if "fill" in master or "tap" in master:
            continue
        cells += 1
        name = name.replace("\\", "")
        if name in marked:
            marks.append((x, y))
        if args.prefix and name.startswith(args.prefix):
            name = name[len(args.prefix):]
        colour = OTHER
        for unit, unit_colour, _ in UNITS:
            if name.startswith(unit) or f".{unit}" in name[:40]:
                colour = unit_colour
                counts[unit] += 1
                break
        dot(x, y, colour, 2 if colour != OTHER else 1)
    if not cells or not macros:
        sys.exit(f"unit_picture: {args.def_path} has {cells} cells and {len(macros)} macros")
    if args.mark and len(marks) != len(marked):
        sys.exit(f"unit_picture: {len(marked)} names to mark, {len(marks)} found in {args.def_path}")
    for x, y in marks:
        dot(x, y, MARK, 5)

    for master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        steps = int(max(w, h) * scale) * 2 + 2
        for step in range(steps + 1):
            for px, py in ((x + w * step / steps, y), (x + w * step / steps, y + h),
                           (x, y + h * step / steps), (x + w, y + h * step / steps)):
                dot(px, py, MACRO, 2)

    # Legend below the die: a swatch and the unit's label for each colour
    present = [(unit, colour, label) for unit, colour, label in UNITS if counts[unit]]
    if marks:
        present.append(("marked", MARK, "eco"))
    row_height = 8 * LEGEND_SCALE
    columns = 4
    column_width = width // columns
    legend_rows = (len(present) + columns - 1) // columns
    pixels.extend([BACKGROUND] * width for _ in range(legend_rows * row_height + row_height // 2))
    for index, (_, colour, label) in enumerate(present):
        left = (index % columns) * column_width + row_height // 2
        top = height + row_height // 2 + (index // columns) * row_height
        for dy in range(5 * LEGEND_SCALE):
            for dx in range(5 * LEGEND_SCALE):
                pixels[top + dy][left + dx] = colour
        for position, character in enumerate(label):
            glyph = GLYPHS[character]
            for bit, value in enumerate(glyph):
                if value == "1":
                    for dy in range(LEGEND_SCALE):
                        for dx in range(LEGEND_SCALE):
                            x = left + 7 * LEGEND_SCALE + (position * 4 + bit % 3) * LEGEND_SCALE + dx
                            pixels[top + (bit // 3) * LEGEND_SCALE + dy][x] = (0, 0, 0)
    height = len(pixels)

    write_png(args.out, pixels, width, height)
    legend = ", ".join(f"{unit} {counts.get(unit, len(marks))}" for unit, _, _ in present)
    print(f"unit_picture: {args.out} ({width} x {height}), {cells} cells, {len(macros)} macros; registers by unit: {legend}")


if __name__ == "__main__":
    main()
