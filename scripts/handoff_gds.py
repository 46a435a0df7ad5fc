#!/usr/bin/env python3
# ==========================================================================
# handoff_gds.py : read-back of the csu GDS against its abstract
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db

TOLERANCE_UM = 0.001


def fail(message):
    print(f"FAIL  handoff_gds.py: {message}")
    sys.exit(1)


def read_lef(path, macro):
    """Size and pin rectangles {name: [(layer, x0, y0, x1, y1)]} of one macro."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    inside, pin, layer = False, None, None
    size, pins = None, {}
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].append((layer, *map(float, words[1:5])))
    if size is None:
        fail(f"{path} has no macro {macro} with a SIZE")
    return size, pins


def label_layers(tech_file):
    """GDS layer and datatype of the label layer of each metal."""
    text = open(tech_file).read()
    found = {}
    for name, layer, datatype in re.findall(r"'(M\d+)\.LABEL\s*:\s*(\d+)/(\d+)'", text):
        found[(int(layer), int(datatype))] = name
    if not found:
        fail(f"{tech_file} maps no label layers")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--top", default="csu")
    parser.add_argument("--tech", default="/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt")
    options = parser.parse_args()

    size, pins = read_lef(options.lef, options.top)
    labels_by_layer = label_layers(options.tech)

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"KLayout cannot read {options.gds}: {error}")
    errors = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        fail(f"top cells are {tops}, expected only {options.top}")
    top = layout.cell(options.top)
    box = top.dbbox()
    if abs(box.left) > TOLERANCE_UM or abs(box.bottom) > TOLERANCE_UM \
            or abs(box.right - size[0]) > TOLERANCE_UM or abs(box.top - size[1]) > TOLERANCE_UM:
        errors.append(f"outline ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}),"
                      f" the abstract is {size[0]:.3f} x {size[1]:.3f} um")

    # Pin labels: one on each pin of the abstract, on the pin's layer and
    # inside one of its rectangles
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = labels_by_layer.get((info.layer, info.datatype))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((metal, text.x, text.y))

    for name, rectangles in sorted(pins.items()):
        if name not in labels:
            errors.append(f"pin {name} of the abstract has no label")
            continue
        placed = any(metal == layer and x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM
                     and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM
                     for metal, x, y in labels[name]
                     for layer, x0, y0, x1, y1 in rectangles)
        if not placed:
            metal, x, y = labels[name][0]
            errors.append(f"label {name} at ({x:.3f}, {y:.3f}) on {metal} lies on no pin shape of the abstract")
    for name in sorted(set(labels) - set(pins)):
        errors.append(f"label {name} names no pin of the abstract")

    print(f"gds         {options.gds}, top cell {options.top}, {box.width():.3f} x {box.height():.3f} um")
    print(f"labels      {len(labels)} names, abstract pins {len(pins)}")
    if errors:
        for line in errors[:20]:
            print(f"  {line}")
        if len(errors) > 20:
            print(f"  ... {len(errors) - 20} more")
        fail(f"{len(errors)} faults in {options.gds}")
    print("PASS  handoff_gds.py: top cell, outline and pin labels match the abstract")


if __name__ == "__main__":
    main()
