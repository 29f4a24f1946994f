#!/usr/bin/env python3
# ============================================================================
# check_gds_xor.py : front-end layers of two GDS files must match
# ============================================================================
# Run as: python3 scripts/check_gds_xor.py A.gds B.gds [--threads N]
#         python3 scripts/check_gds_xor.py --fill-copies IN.gds SAME.gds MOVED.gds
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "rim"
LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "sg13g2.lyp")

# Layers from Metal1 up, which a metal-only change may alter. Every other
# layer of the kit's map is compared, marker layers included.
BACK_END = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv", "dfpad",
            "NoMetFiller"}

ACTIV_FILL = (1, 22)
FILL_BOX = db.Box(20000, 20000, 23400, 23400)
FILL_SHIFT = 5


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_layer_map():
    try:
        root = ElementTree.parse(LAYER_MAP).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer map {LAYER_MAP}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source")
        name = entry.findtext("name")
        if not source or not name:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if ACTIV_FILL not in names or names[ACTIV_FILL] != "Activ.filler":
        fail(f"the kit's layer map does not give {ACTIV_FILL[0]}/{ACTIV_FILL[1]} as Activ.filler")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{path} has top cell(s) {', '.join(tops) or 'none'}, not {TOP}")
    return layout


# Flat counts of GDS shapes and texts, from each cell's own shapes times its
# placements in the top cell
def flat_counts(layout):
    placements = {layout.top_cell().cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        for instance in layout.cell(cell_index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()
    shapes = {}
    texts = {}
    for index in layout.layer_indexes():
        shapes[index] = 0
        texts[index] = 0
        for cell_index, count in placements.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if count and not cell_shapes.is_empty():
                cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
                shapes[index] += count * (cell_shapes.size() - cell_texts)
                texts[index] += count * cell_texts
    return shapes, texts


# A deep region's area adds up pieces from different cells that may overlap,
# so the difference is merged flat before it is measured.
def flat_area(region):
    if region.is_empty():
        return 0
    return db.Region(list(region.each())).area()


def layers_with_shapes(layout):
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


# ============================================================================
# Self-test copies
# ============================================================================

# SAME is the input with one Activ fill shape in the top cell (one is added
# when the input has none); MOVED is SAME with that shape shifted by 5 nm.
def fill_copies(source, same, moved):
    layout = read_layout(source)
    top = layout.top_cell()
    fill_layer = layout.layer(*ACTIV_FILL)
    shapes = top.shapes(fill_layer)
    if shapes.is_empty():
        shapes.insert(FILL_BOX)
        print(f"fill-copies: added Activ fill box {FILL_BOX.to_dtype(layout.dbu)} um to the top cell")
    else:
        print(f"fill-copies: {source} has {shapes.size()} Activ fill shapes in the top cell")
    layout.write(same)
    print(f"fill-copies: wrote {same}")

    shape = next(iter(shapes.each()))
    before = shape.dbbox()
    shape.transform(db.Trans(FILL_SHIFT, 0))
    print(f"fill-copies: moved Activ fill shape {before} by {FILL_SHIFT * layout.dbu * 1000:.0f} nm in x")
    layout.write(moved)
    print(f"fill-copies: wrote {moved}")


# ============================================================================
# Comparison
# ============================================================================

def compare(path_a, path_b, threads):
    start = time.time()
    names = read_layer_map()
    layout_a = read_layout(path_a)
    layout_b = read_layout(path_b)
    if layout_a.dbu != layout_b.dbu:
        fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    print(f"A  {path_a}")
    print(f"B  {path_b}")
    print(f"top cell {TOP} in both, database unit {layout_a.dbu} um, read in {time.time() - start:.0f} s")

    found_a = layers_with_shapes(layout_a)
    found_b = layers_with_shapes(layout_b)
    shapes_a, texts_a_count = flat_counts(layout_a)
    shapes_b, texts_b_count = flat_counts(layout_b)
    unknown = sorted(key for key in set(found_a) | set(found_b) if key not in names)
    for layer, datatype in unknown:
        print(f"FAIL  layer {layer}/{datatype} is not in the kit's layer map")

    front_end = sorted(key for key in names if names[key].split(".")[0] not in BACK_END)
    back_end = sorted(key for key in set(found_a) | set(found_b) if key in names and key not in front_end)

    # Deep regions keep each layout's hierarchy. The boolean result is exact,
    # and takes about a minute on this block where a flat XOR takes several.
    store = db.DeepShapeStore()
    store.threads = threads
    top_a = layout_a.top_cell()
    top_b = layout_b.top_cell()

    print()
    print(f"{'layer':<9}{'name':<22}{'shapes A':>12}{'shapes B':>12}{'texts A':>10}{'texts B':>10}"
          f"{'XOR um2':>14}  result")
    differences = 0
    compared = 0
    for key in front_end:
        index_a = found_a.get(key)
        index_b = found_b.get(key)
        if index_a is None and index_b is None:
            continue
        compared += 1
        empty = db.Region()
        region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else empty
        region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else empty
        xor_area = flat_area(region_a ^ region_b) * layout_a.dbu ** 2

        # Texts as 2 dbu boxes at their origins, so that a moved or missing
        # label shows as area
        texts_a = db.Texts(top_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Texts()
        texts_b = db.Texts(top_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Texts()
        text_xor = flat_area(texts_a.polygons(1) ^ texts_b.polygons(1)) * layout_a.dbu ** 2

        counts = [shapes_a.get(index_a, 0), shapes_b.get(index_b, 0),
                  texts_a_count.get(index_a, 0), texts_b_count.get(index_b, 0)]
        same = xor_area == 0 and text_xor == 0 and counts[0] == counts[1] and counts[2] == counts[3]
        if not same:
            differences += 1
        print(f"{key[0]:>3}/{key[1]:<5}{names[key]:<22}{counts[0]:>12}{counts[1]:>12}{counts[2]:>10}{counts[3]:>10}"
              f"{xor_area + text_xor:>14.6f}  {'same' if same else 'FAIL'}")

    print()
    print("front-end layers of the kit's map with no shape on either side: "
          f"{len([key for key in front_end if key not in found_a and key not in found_b])}")
    print("back-end layers not compared: "
          + " ".join(f"{layer}/{datatype}" for layer, datatype in back_end))
    print("text strings are not compared, only their count and positions")
    print(f"wall-clock {time.time() - start:.0f} s, {threads} threads")

    if compared == 0:
        fail("no front-end layer holds a shape")
    if unknown or differences:
        fail(f"{differences} front-end layer(s) differ, {len(unknown)} layer(s) unknown")
    print(f"PASS  {compared} front-end layers identical")


def main():
    parser = argparse.ArgumentParser(description="XOR of the front-end layers of two GDS files")
    parser.add_argument("gds", nargs="*")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--fill-copies", nargs=3, metavar=("IN", "SAME", "MOVED"))
    args = parser.parse_args()

    if args.fill_copies:
        fill_copies(*args.fill_copies)
        return
    if len(args.gds) != 2:
        parser.error("two GDS files are needed")
    compare(args.gds[0], args.gds[1], args.threads)


if __name__ == "__main__":
    main()
