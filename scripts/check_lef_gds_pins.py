#!/usr/bin/env python3
"""Pins of the abstract LEF against the pin shapes and labels of the block's GDS."""

# It was seen to fail on two copies of E17's abstract made with sed in a
# scratch folder, one with the RECT of ak_bytes[0] moved 0.2 um north and one
# with ak_bytes[2] on M6 instead of M4.

import argparse
import re
import sys

import klayout.db as kdb


def read_lef(path):
    tokens = []
    with open(path) as lef:
        for line in lef:
            tokens += line.split("#", 1)[0].replace(";", " ; ").split()

    macros = {}
    pins = None
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def skip_statement():
        while take() != ";":
            pass

    while position < len(tokens):
        word = take()
        if word == "MACRO":
            pins = macros.setdefault(take(), {})
        elif word == "OBS":
            while take() != "END":
                pass
        elif word == "PIN" and pins is not None:
            name = take()
            layer = None
            while True:
                word = take()
                if word == "END":
                    if tokens[position] == name:
                        take()
                        break
                elif word == "LAYER":
                    layer = take()
                    skip_statement()
                elif word == "RECT":
                    values = []
                    while (word := take()) != ";":
                        values.append(word)
                    if values[0] == "MASK":
                        values = values[2:]
                    if layer is None or len(values) != 4:
                        raise SystemExit(f"{path}: pin {name} has a RECT that can't be read")
                    pins.setdefault(name, {}).setdefault(layer, []).append([float(v) for v in values])
                elif word in ("POLYGON", "VIA"):
                    raise SystemExit(f"{path}: pin {name} has a {word}, which this check does not read")
                elif word not in ("PORT",):
                    skip_statement()
    return macros


def read_layer_map(tech_file):
    with open(tech_file) as tech:
        text = tech.read()
    entries = re.findall(r"'(\w+)(?:\.(PIN|LABEL))? : (\d+)/(\d+)'", text)
    if not entries:
        raise SystemExit(f"{tech_file}: no layer map")
    layers = {}
    for name, purpose, number, datatype in entries:
        layers.setdefault(name, {})[purpose or "drawing"] = (int(number), int(datatype))
    return {name: kinds for name, kinds in layers.items() if "PIN" in kinds and "LABEL" in kinds}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    if len(macros) != 1:
        raise SystemExit(f"{args.lef}: {len(macros)} macros, expected one")
    (macro, lef_pins), = macros.items()
    if not lef_pins:
        raise SystemExit(f"{args.lef}: no pins in {macro}")

    layers = read_layer_map(args.tech)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        raise SystemExit(f"{args.gds}: top cells {tops}, expected {macro}")
    top = layout.top_cell()
    dbu = layout.dbu

    def to_box(rect):
        return kdb.Box(*(int(round(value / dbu)) for value in rect))

    # Pin shapes and labels of the top cell
    gds_pins = {}
    labels = []
    unnamed = []
    for layer, kinds in layers.items():
        label_index = layout.find_layer(*kinds["LABEL"])
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.append((layer, shape.text_string, shape.text.position()))
        pin_index = layout.find_layer(*kinds["PIN"])
        if pin_index is None:
            continue
        for shape in top.shapes(pin_index).each():
            if shape.is_text():
                continue
            region = kdb.Region(shape.polygon)
            name = shape.property(1)
            if name is None:
                inside = [text for on, text, spot in labels if on == layer and region.bbox().contains(spot)]
                name = inside[0] if len(set(inside)) == 1 else None
            if name is None:
                unnamed.append(f"{layer} {shape.bbox}")
                continue
            gds_pins.setdefault((str(name), layer), kdb.Region()).insert(region)

    lef_regions = {}
    for name, on_layers in lef_pins.items():
        for layer, rects in on_layers.items():
            if layer not in layers:
                raise SystemExit(f"{args.lef}: pin {name} on {layer}, which has no pin layer in {args.tech}")
            lef_regions[(name, layer)] = kdb.Region([to_box(rect) for rect in rects])

    problems = [f"pin shape without a name on {where}" for where in unnamed]

    # Shapes, both ways
    for key in sorted(set(lef_regions) | set(gds_pins)):
        name, layer = key
        lef_region = lef_regions.get(key)
        gds_region = gds_pins.get(key)
        if gds_region is None:
            others = sorted(on for pin, on in gds_pins if pin == name)
            problems.append(f"{name}: LEF pin on {layer}, no GDS pin shape there (GDS layers {others})")
        elif lef_region is None:
            others = sorted(lef_pins.get(name, {}))
            problems.append(f"{name}: GDS pin shape on {layer}, no LEF pin there (LEF layers {others})")
        else:
            uncovered = lef_region - gds_region
            outside = gds_region - lef_region
            if not uncovered.is_empty():
                problems.append(f"{name} on {layer}: LEF rectangle {uncovered.bbox()} not covered by the GDS pin shape")
            if not outside.is_empty():
                problems.append(f"{name} on {layer}: GDS pin shape {outside.bbox()} outside the LEF rectangles")

    # Labels, both ways
    labelled = set()
    for layer, text, spot in labels:
        region = lef_regions.get((text, layer))
        if region is None:
            problems.append(f"label {text} on {layer} names no LEF pin on that layer")
        elif not any(polygon.inside(spot) for polygon in region.each_merged()):
            problems.append(f"label {text} on {layer} at {spot} lies outside its LEF pin")
        else:
            labelled.add((text, layer))
    for key in sorted(set(lef_regions) - labelled):
        problems.append(f"{key[0]}: no label on {key[1]} within the LEF pin")

    print(f"{macro}: {len(lef_pins)} LEF pins, {len(lef_regions)} LEF pin layers, "
          f"{len(gds_pins)} named GDS pin layers, {len(labels)} labels")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
        print("LEF GDS PINS FAIL")
        return 1
    print("LEF GDS PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
