#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_pins.py    Pin shapes of the merged GDS on drawn metal
# ----------------------------------------------------------------------------
"""Copies the merged GDS and puts every pin shape (datatype 2) of the signal
and supply metals also on drawn metal (datatype 0), since the decks count
only drawn metal as wire. Fails if a port of the top cell has no pin shape
with a label (datatype 25) on it."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# IHP SG13G2 metals: GDS layer of Metal1 to Metal5, TopMetal1 and TopMetal2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()

    added = 0
    labels = {}
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing = layout.layer(number, DRAWING)
        # The top cell's own pins; the cells' pins come drawn from the kit
        pins = db.Region(top.shapes(pin_layer)).merged()
        missing = pins - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(missing)
        added += missing.count()

        # Labels of the top cell's own pins
        text_layer = layout.find_layer(number, TEXT)
        if text_layer is None:
            continue
        own_pins = pins
        for shape in top.shapes(text_layer).each():
            if shape.is_text():
                point = shape.text.trans.disp
                box = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
                labels[shape.text.string] = labels.get(shape.text.string, False) or \
                    not own_pins.interacting(db.Region(box)).is_empty()

    unlabelled = sorted(name for name, on_pin in labels.items() if not on_pin)
    if not labels:
        sys.exit(f"gds_pins: {args.gds} has no pin labels in {top.name}")
    if unlabelled:
        sys.exit(f"gds_pins: {len(unlabelled)} labels stand on no pin shape, such as {unlabelled[:5]}")
    layout.write(str(args.out))
    print(f"gds_pins: {len(labels)} labelled pins, {added} pin shapes added to drawn metal, wrote {args.out}")


if __name__ == "__main__":
    main()
