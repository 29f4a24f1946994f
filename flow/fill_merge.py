# ============================================================================
# fill_merge.py : fill shapes merged into the final GDS
# ============================================================================
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_generate import ACTIV, FILL_DATATYPE, METAL, dbu

TOP = "rim"

# The layers that the block fills, on the fill datatype: Activ, Metal1 to
# Metal5 and TopMetal1. GatPoly and TopMetal2 carry none.
RULES = {(rule["gds"], FILL_DATATYPE): (name, rule) for name, rule in METAL.items()}
RULES[(ACTIV["gds"], FILL_DATATYPE)] = ("Activ", ACTIV)

# Each filled layer also gets the kit's nofill marker (datatype 23) over the
# whole outline, so that the chip's fill flow leaves the block's layers
# alone. TopMetal2 stays open for the chip's fill. GatPoly gets none: the kit
# allows a GatPoly nofill area of at most 400 x 400 um (GFil.i).
NOFILL_DATATYPE = 23
NOFILL_LAYERS = sorted({layer for layer, _ in RULES})


def fail(message):
    sys.exit(f"fill_merge: {message}")


def main():
    parser = argparse.ArgumentParser(description="Merge fill GDS files into a final GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--fill", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(TOP)
    if top is None or len(layout.top_cells()) != 1:
        fail(f"{options.gds} must hold the one top cell {TOP}")
    outline = top.bbox()

    for path in options.fill:
        fill = db.Layout()
        fill.read(path)
        if fill.dbu != layout.dbu:
            fail(f"{path} has a database unit of {fill.dbu}, the GDS {layout.dbu}")
        fill_top = fill.cell(TOP)
        if fill_top is None or fill.cells() != 1:
            fail(f"{path} must hold the one cell {TOP} and nothing else")

        count = 0
        for index in fill.layer_indexes():
            shapes = fill_top.shapes(index)
            if shapes.is_empty():
                continue
            info = fill.get_info(index)
            if (info.layer, info.datatype) not in RULES:
                fail(f"{path} has shapes on {info.layer}/{info.datatype}, which is no fill layer of the block")
            if not fill_top.bbox(index).inside(outline):
                fail(f"{path} has shapes on {info.layer}/{info.datatype} outside the outline {outline}")

            # The fill's own width, space and largest size
            name, rule = RULES[(info.layer, info.datatype)]
            region = db.Region(shapes)
            narrow = region.width_check(dbu(rule["width"])).count()
            close = region.space_check(dbu(rule["space"])).count()
            large = region.with_bbox_max(dbu(rule["cell"]) + 1, None).count()
            if narrow or close or large:
                fail(f"{path}: {name} fill has {narrow} widths under {rule['width']} um, {close} spaces under "
                     f"{rule['space']} um and {large} shapes over {rule['cell']} um")
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
            count += shapes.size()
        if count == 0:
            fail(f"{path} holds no fill shape")
        print(f"fill_merge: {count} shapes from {path}")

    for layer in NOFILL_LAYERS:
        top.shapes(layout.layer(layer, NOFILL_DATATYPE)).insert(outline)
    print(f"fill_merge: nofill marker over {outline} on "
          + ", ".join(f"{layer}/{NOFILL_DATATYPE}" for layer in NOFILL_LAYERS))

    options_out = db.SaveLayoutOptions()
    options_out.format = "GDS2"
    options_out.gds2_write_timestamps = False
    layout.write(options.out + ".new", options_out)
    os.replace(options.out + ".new", options.out)
    print(f"fill_merge: {options.out} written")


if __name__ == "__main__":
    main()
