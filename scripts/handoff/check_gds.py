#!/usr/bin/env python3
"""Hand-off GDS against the abstract and the DEF."""

import argparse
import re
import sys

import klayout.db as kdb

# Layer numbers of the kit's GDS: drawing, pin and label datatypes
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN = 251
LABEL = 2
OUTLINE = (235, 0)
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
GRID_LAYERS = ["M8", "M9"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL: {message}")
    return condition


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise SystemExit(f"check_gds: no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body).group(1)
        rectangles = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                rectangles.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"use": use, "rectangles": rectangles}
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_gds: no OBS section in {path}")
    layer = None
    for line in section.group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if found:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
        elif line.strip():
            raise SystemExit(f"check_gds: unread line in OBS: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_def_pins(path):
    """Pin rectangles of the DEF in microns, placed and in the die's frame."""
    units = None
    pins = {}
    inside = False
    name = None
    pending = []
    with open(path) as source:
        for line in source:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                continue
            if line.startswith("PINS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END PINS"):
                break
            found = re.match(r"\s*- (\S+) ", line)
            if found:
                name = found.group(1)
                pins[name] = []
                pending = []
            for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                pending.append((layer, int(x0), int(y0), int(x1), int(y1)))
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                x, y, orientation = int(found.group(1)), int(found.group(2)), found.group(3)
                if orientation != "N":
                    raise SystemExit(f"check_gds: pin {name} has orientation {orientation}, only N is read")
                for layer, x0, y0, x1, y1 in pending:
                    pins[name].append((layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)))
                pending = []
    if units is None or not pins:
        raise SystemExit(f"check_gds: no units or no pins in {path}")
    return pins


def box(layout, rectangle):
    x0, y0, x1, y1 = (round(value / layout.dbu) for value in rectangle)
    return kdb.Box(x0, y0, x1, y1)


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index)).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="wadmal_pse")
    arguments = parser.parse_args()

    (width, height), lef_pins, obstructions = read_lef(arguments.lef)
    print(f"check_gds: abstract {width} x {height} um, {len(lef_pins)} pins, obstructions on {', '.join(obstructions)}")
    def_pins = read_def_pins(arguments.def_file)
    print(f"check_gds: DEF with {len(def_pins)} pins")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.top)
    if cell is None:
        raise SystemExit(f"check_gds: no cell {arguments.top} in {arguments.gds}")
    outline = box(layout, (0, 0, width, height))

    # Compare the outline layer and the extent of every shape with the abstract's size
    die = region(layout, cell, *OUTLINE)
    check((die ^ kdb.Region(outline)).is_empty(), f"the GDS outline {die.bbox()} differs from the abstract's {outline}")
    check(cell.bbox().inside(outline), f"shapes of the GDS reach beyond the outline: {cell.bbox()}")
    print(f"check_gds: outline {die.bbox()} in GDS units of {layout.dbu} um")

    # Find every abstract pin as a pin shape with its label, and as the same shape in the DEF
    labels = {}
    for name in set(rectangle[0] for pin in lef_pins.values() for rectangle in pin["rectangles"]):
        index = layout.find_layer(METALS[name], LABEL)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, kdb.Point(0, 0) + shape.text.trans.disp))
    pin_regions = {}
    for name, pin in sorted(lef_pins.items()):
        for layer, rectangle in pin["rectangles"]:
            if layer not in pin_regions:
                pin_regions[layer] = region(layout, cell, METALS[layer], PIN)
            shape = kdb.Region(box(layout, rectangle))
            check((shape - pin_regions[layer]).is_empty(), f"pin {name} on {layer} {rectangle} has no pin shape in the GDS")
        inside = [label for label in labels.get(name, []) if any(
            label[0] == layer and box(layout, rectangle).contains(label[1]) for layer, rectangle in pin["rectangles"])]
        check(inside, f"pin {name} has no label inside its shape in the GDS")
        placed = sorted(def_pins.get(name, []))
        check(placed == sorted(pin["rectangles"]), f"pin {name} differs from the DEF: {placed} against {pin['rectangles']}")
    extra = sorted(set(labels) - set(lef_pins))
    check(not extra, f"labels in the GDS without an abstract pin: {extra[:5]}")
    check(set(def_pins) == set(lef_pins), "the DEF and the abstract name different pins")
    print(f"check_gds: {len(lef_pins)} pins found with shape and label, {len(def_pins)} compared with the DEF")

    # Check that the signal layers are blocked over the outline and the grid layers exactly under their metal
    for layer in SIGNAL_LAYERS:
        blocked = kdb.Region([box(layout, rectangle) for rectangle in obstructions.get(layer, [])]).merged()
        check((blocked ^ kdb.Region(outline)).is_empty(), f"{layer} is not blocked over the whole outline")
    for layer in GRID_LAYERS:
        blocked = kdb.Region([box(layout, rectangle) for rectangle in obstructions.get(layer, [])]).merged()
        metal = region(layout, cell, METALS[layer], 0)
        uncovered = metal - blocked
        surplus = blocked - metal
        print(f"check_gds: {layer} metal {metal.area() * layout.dbu ** 2:.1f} um2, blocked {blocked.area() * layout.dbu ** 2:.1f} um2")
        check(uncovered.is_empty(), f"{layer} metal of the GDS outside the obstructions: {uncovered.area() * layout.dbu ** 2:.3f} um2")
        check(surplus.is_empty(), f"{layer} obstructions over no metal of the GDS: {surplus.area() * layout.dbu ** 2:.3f} um2")

    if failures:
        print(f"check_gds: {len(failures)} checks failed")
        return 1
    print("check_gds: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
