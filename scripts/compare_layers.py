#!/usr/bin/env python3
# Base layers and cell placement of two GDS files of the block (A0 and A1)
# Seen to fail on two copies of the A1 GDS made in a scratch folder: one with
# a spare flop's instance moved by 0.216 um, one with a 1 x 1 um rectangle
# added on the gate layer (7/0) at the top level.

import argparse
import collections
import sys
import time

import klayout.db as db

# ASAP7 layers below M1, by the layer numbers of the kit's layer map
# (KLayout/asap7.lyp and the V0 label of asap7.lyt). Every datatype counts.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
    12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 29: "V0 label",
    88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 110: "SRAMVT",
}

# M1 and up, text and the die outline, which a metal-only change may alter
UPPER_LAYERS = {
    19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8",
    90: "M9", 95: "V9", 101: "TEXT", 235: "Die Area",
}

EXAMPLES = 5


def fail(message):
    print(f"compare_layers: FAIL, {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


# Cells that hold only wiring (the router's vias) are not placed cells.
def placed_cells(layout):
    wiring = set()
    for cell in layout.each_cell():
        layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                  if not cell.bbox_per_layer(index).empty()}
        if layers and layers <= set(UPPER_LAYERS):
            wiring.add(cell.cell_index())
    return wiring


def instances(layout, top):
    wiring = placed_cells(layout)
    counts = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in wiring:
            continue
        array = instance.cell_inst
        for a in range(max(1, array.na)):
            for b in range(max(1, array.nb)):
                trans = db.Trans(array.a * a + array.b * b) * array.trans if array.is_regular_array() else array.trans
                counts[(instance.cell.name, str(trans))] += 1
    return counts


# Picture of the wiring that changed, over the reference's cell outlines.
# Wires and vias of A1 that A0 lacks are drawn red, those that A1 took up
# blue, zoomed to the changes with 8 um around them.
def draw_changes(reference, reference_top, changed, changed_top, path, width):
    import klayout.lay as lay

    reference_layers = layers_of(reference)
    changed_layers = layers_of(changed)
    added = db.Region()
    removed = db.Region()
    for pair in sorted(set(reference_layers) | set(changed_layers)):
        if pair[0] not in UPPER_LAYERS or UPPER_LAYERS[pair[0]] in ("M8", "M9", "V7", "V8", "V9", "TEXT", "Die Area") or pair[1] != 0:
            continue
        before = db.Region(reference_top.begin_shapes_rec(reference_layers[pair])) if pair in reference_layers else db.Region()
        after = db.Region(changed_top.begin_shapes_rec(changed_layers[pair])) if pair in changed_layers else db.Region()
        added += after - before
        removed += before - after
    if added.is_empty() and removed.is_empty():
        fail("no wiring changed, nothing to draw")

    # Cell outlines of the reference and the two change layers in one layout
    picture = db.Layout()
    picture.dbu = reference.dbu
    top = picture.create_cell(reference_top.name)
    outline_layer = picture.layer(100, 0)
    if (100, 0) in reference_layers:
        top.shapes(outline_layer).insert(db.Region(reference_top.begin_shapes_rec(reference_layers[(100, 0)])))
    added_layer = picture.layer(1000, 0)
    removed_layer = picture.layer(1001, 0)
    top.shapes(added_layer).insert(added.merged())
    top.shapes(removed_layer).insert(removed.merged())

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.add_missing_layers()
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    styles = {(100, 0): (0xd0d0d0, 1, 1), (1000, 0): (0xd01f1f, 0, 2), (1001, 0): (0x1f5fd0, 0, 2)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        colour, pattern, line = styles[(properties.source_layer, properties.source_datatype)]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = pattern
        properties.width = line
        view.set_layer_properties(iterator, properties)
        iterator.next()
    box = (added + removed).bbox().to_dtype(picture.dbu).enlarged(8.0, 8.0)
    view.zoom_box(box)
    view.save_image(path, width, max(200, int(width * box.height() / box.width())))
    print(f"picture: {path}, {box.width():.0f} x {box.height():.0f} um, "
          f"{added.count()} shapes added and {removed.count()} taken up on M1 to M7")


def main():
    parser = argparse.ArgumentParser(description="Base layers and cell placement of two GDS files.")
    parser.add_argument("reference", help="GDS before the change (A0)")
    parser.add_argument("changed", help="GDS after the change (A1)")
    parser.add_argument("--picture", help="also draw the wiring changes into this PNG")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    start = time.time()
    reference, reference_top = read(arguments.reference)
    changed, changed_top = read(arguments.changed)
    if reference_top.name != changed_top.name:
        fail(f"top cells differ: {reference_top.name} and {changed_top.name}")
    if reference.dbu != changed.dbu:
        fail(f"database units differ: {reference.dbu} and {changed.dbu}")

    differences = 0

    # Layers
    reference_layers = layers_of(reference)
    changed_layers = layers_of(changed)
    pairs = sorted(set(reference_layers) | set(changed_layers))
    unknown = [pair for pair in pairs if pair[0] not in BASE_LAYERS and pair[0] not in UPPER_LAYERS]
    if unknown:
        fail(f"layers outside the kit's layer map: {unknown}")
    base_pairs = [pair for pair in pairs if pair[0] in BASE_LAYERS]
    if not base_pairs:
        fail("no layer below M1 in either file")

    print(f"{'layer':<8} {'name':<10} {'A0 shapes':>10} {'A1 shapes':>10} {'XOR':>8}")
    for pair in base_pairs:
        regions = []
        for layout, top, found in ((reference, reference_top, reference_layers), (changed, changed_top, changed_layers)):
            region = db.Region(top.begin_shapes_rec(found[pair])) if pair in found else db.Region()
            regions.append(region)
        xor = regions[0] ^ regions[1]
        label = f"{pair[0]}/{pair[1]}"
        print(f"{label:<8} {BASE_LAYERS[pair[0]]:<10} {regions[0].count():>10} {regions[1].count():>10} {xor.count():>8}")
        if not xor.is_empty():
            differences += 1
            for polygon in list(xor.each())[:EXAMPLES]:
                box = polygon.bbox()
                print(f"    differs at ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f}) to "
                      f"({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")

    # Cells
    reference_cells = instances(reference, reference_top)
    changed_cells = instances(changed, changed_top)
    missing = reference_cells - changed_cells
    added = changed_cells - reference_cells
    print(f"placed cells: A0 {sum(reference_cells.values())}, A1 {sum(changed_cells.values())}, "
          f"only in A0 {sum(missing.values())}, only in A1 {sum(added.values())}")
    if not reference_cells:
        fail("no placed cells in the reference")
    for label, entries in (("only in A0", missing), ("only in A1", added)):
        for (name, trans), count in list(entries.items())[:EXAMPLES]:
            print(f"    {label}: {name} at {trans}" + (f" ({count} times)" if count > 1 else ""))
    if missing or added:
        differences += 1

    print(f"{len(base_pairs)} base layers and {sum(reference_cells.values())} cells compared in {time.time() - start:.0f} s")
    if arguments.picture:
        draw_changes(reference, reference_top, changed, changed_top, arguments.picture, arguments.width)
    if differences:
        print("compare_layers: FAIL")
        sys.exit(1)
    print("compare_layers: pass")


if __name__ == "__main__":
    main()
