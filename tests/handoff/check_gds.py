#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
ABOVE = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
LABEL = 2


def lef_pins(text):
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        pins[name] = set(re.findall(r"LAYER (\S+) ;", body))
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description="Check the block's GDS against its abstract LEF.")
    parser.add_argument("gds")
    parser.add_argument("lef")
    args = parser.parse_args()

    size, pins = lef_pins(open(args.lef).read())
    layout = db.Layout()
    layout.read(args.gds)
    failures = []
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "pdec":
        print(f"FAIL gds: top cells {[cell.name for cell in tops]}, expected pdec alone")
        sys.exit(1)
    top = tops[0]

    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - size[0]) > 1e-3 or abs(box.top - size[1]) > 1e-3:
        failures.append(f"extent {box}, the LEF's outline is 0,0 to {size[0]},{size[1]}")

    labels = {}
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.layer in ABOVE and not top.bbox_per_layer(index).empty():
            failures.append(f"shapes on {ABOVE[info.layer]} ({info.layer}/{info.datatype})")
        if info.layer in METALS and info.datatype == LABEL:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_text():
                    labels.setdefault(shape.text_string, set()).add(METALS[info.layer])
                shapes.next()

    for name in sorted(set(pins) - set(labels)):
        failures.append(f"no label for pin {name}")
    for name in sorted(set(labels) - set(pins)):
        failures.append(f"label {name} is not a pin of the LEF")
    for name in sorted(set(pins) & set(labels)):
        if labels[name] != pins[name]:
            failures.append(f"pin {name} labelled on {sorted(labels[name])}, on {sorted(pins[name])} in the LEF")

    for failure in failures:
        print(f"FAIL gds: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS gds: top cell pdec, {box.width():.3f} x {box.height():.3f} um as the LEF, {len(labels)} pin labels on "
          f"the LEF's layers, nothing above M7")


if __name__ == "__main__":
    main()
