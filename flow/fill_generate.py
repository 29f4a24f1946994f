# ============================================================================
# fill_generate.py : Activ and metal fill shapes of one revision
# ============================================================================
import argparse
import bisect
import multiprocessing
import os
import sys
import time

import klayout.db as db

# ============================================================================
# Fill rules and pattern
# ============================================================================

# Activ fill, in um (IHP SG13G2 design rules, section 5.6)
ACTIV = dict(gds=1, cell=5.0, slot=0.42, width=1.0, space=0.42)
ACTIV_SPACE_ACTIV   = 0.42    # AFil.c1
ACTIV_SPACE_CONT    = 1.10    # AFil.c, to Cont and GatPoly
ACTIV_SPACE_NWELL   = 1.00    # AFil.d, to NWell and nBuLay, and their enclosure
ACTIV_SPACE_TRANS   = 1.00    # AFil.e
ACTIV_SPACE_PWBLOCK = 1.50    # AFil.i, AFil.j

# Metal fill per layer, in um: the fill cell (at most MFil.a2 or TM1Fil.a1)
# and the slot between cells, the least fill width and space (MFil.a1 and
# MFil.b, TM1Fil.a and TM1Fil.b), and the keep-out from drawn metal. The
# least keep-out (MFil.c, TM1Fil.c) holds for every shape, the standard one
# for signal wires, and the largest for clock and critical nets and for
# every signal wire in a macro pin-access band. Cells and slots were chosen
# in the fill trial to meet each layer's density rules with a margin.
METAL = {
    "Metal1":    dict(gds=8,   cell=5.0, slot=0.42, width=1.0, space=0.42, least=0.42, standard=0.8, largest=3.0),
    "Metal2":    dict(gds=10,  cell=5.0, slot=0.42, width=1.0, space=0.42, least=0.42, standard=0.7, largest=3.0),
    "Metal3":    dict(gds=30,  cell=5.0, slot=0.42, width=1.0, space=0.42, least=0.42, standard=0.8, largest=3.0),
    "Metal4":    dict(gds=50,  cell=5.0, slot=1.2,  width=1.0, space=0.42, least=0.42, standard=1.5, largest=3.0),
    "Metal5":    dict(gds=67,  cell=5.0, slot=2.0,  width=1.0, space=0.42, least=0.42, standard=2.0, largest=3.0),
    "TopMetal1": dict(gds=126, cell=8.0, slot=4.0,  width=5.0, space=3.0,  least=3.0,  standard=3.0, largest=3.0),
}
METAL_SPACE_TRANS = 1.00    # MFil.d
TM1_SPACE_TRANS   = 4.90    # TM1Fil.d

# Macros block Metal1 to Metal4, so fill on those layers stays off them
OVER_MACROS = ("Metal5", "TopMetal1")

# Metal1 fill lies between the rails of filler stretches, in a strip of this
# height centred in the row, which keeps the end faces towards neighbouring
# cells' pins small.
METAL1_HEIGHT = 1.3

# TopMetal1 fill keeps this far off the Metal5 signal wires below it
TOPMETAL1_ABOVE_METAL5 = 1.0

# Layers whose shapes fill keeps clear of, besides its own layer
ACTIV_LAYERS  = [(1, 0), (1, 20)]
CONT_LAYERS   = [(6, 0), (5, 0)]
NWELL_LAYERS  = [(31, 0), (32, 0)]
TRANS_LAYER   = (26, 0)
PWBLOCK_LAYER = (46, 21)
NOFILL        = 23
BOUNDARY      = (189, 4)
FILL_DATATYPE = 22

# Local density windows of the kit's density deck: 800 um, in steps of
# 400 um, with a last row and column flush with the top and right edges
WINDOW = 800.0
STEP   = 400.0


def note(layer, step, start):
    print(f"fill_generate: {layer:<9} {step:<12} {(time.time() - start) / 60.0:5.1f} min", flush=True)


def dbu(value):
    return int(round(value * 1000))


def um(value):
    return value / 1000.0


# ============================================================================
# Inputs
# ============================================================================

def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("rim")
    if top is None:
        sys.exit(f"fill_generate: no cell rim in {path}")
    return layout, top


def flat(layout, top, layer, datatype, within=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if within is not None:
        shapes.region = within
    return db.Region(shapes)


def read_def(path):
    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + os.environ["ADDITIONAL_LEFS"].split()
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.produce_net_names = True
    lefdef.net_property_name = 1
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(path, options)
    return layout, layout.top_cell()


def read_classes(path):
    classes = {"clock": set(), "critical": set(), "supply": set(), "macro": [], "band": [], "stretch": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind in ("clock", "critical", "supply"):
                classes[kind].add(words[1])
            elif kind in ("macro", "band"):
                classes[kind].append((words[1], db.Box(*[int(word) for word in words[2:6]])))
            elif kind == "stretch":
                classes[kind].append(db.Box(*[int(word) for word in words[1:5]]))
            elif kind in ("threshold", "die"):
                classes[kind] = words[1:]
            else:
                sys.exit(f"fill_generate: {path}:{number}: unknown line: {line.strip()}")
    for kind in ("clock", "macro", "band", "stretch", "die"):
        if not classes.get(kind):
            sys.exit(f"fill_generate: {path} has no {kind} line")
    return classes


# ============================================================================
# Windows
# ============================================================================

def windows(die):
    columns = [die.left + dbu(STEP) * k for k in range(int((die.width() - dbu(WINDOW)) // dbu(STEP)) + 1)]
    rows = [die.bottom + dbu(STEP) * k for k in range(int((die.height() - dbu(WINDOW)) // dbu(STEP)) + 1)]
    if columns[-1] + dbu(WINDOW) < die.right:
        columns.append(die.right - dbu(WINDOW))
    if rows[-1] + dbu(WINDOW) < die.top:
        rows.append(die.top - dbu(WINDOW))
    return [db.Box(x, y, x + dbu(WINDOW), y + dbu(WINDOW)) for y in rows for x in columns]


# Fill never overlaps the base on its own layer, so their areas add
def window_densities(region, die):
    region = region.merged()
    return [region.area(window) / window.area() for window in windows(die)]


def with_fill(before, fill, die):
    return [density + fill.area(window) / window.area() for density, window in zip(before, windows(die))]


# ============================================================================
# Placement of shapes
# ============================================================================

# The allowed region cut by slots on a fixed grid from the die origin into
# cells of at most the largest fill size, with every part narrower than the
# least fill width removed. Each piece follows the keep-out, so the pattern
# is as dense as the rules allow for the given slot.
def conformal_fill(allowed, cell, slot, least):
    pitch = cell + slot
    bounds = allowed.bbox()
    slots = db.Region()
    for x in range((bounds.left // pitch) * pitch + cell, bounds.right, pitch):
        slots.insert(db.Box(x, bounds.bottom, x + slot, bounds.top))
    for y in range((bounds.bottom // pitch) * pitch + cell, bounds.top, pitch):
        slots.insert(db.Box(bounds.left, y, bounds.right, y + slot))
    half = least // 2
    return (allowed - slots).sized(-half).sized(half) & allowed


# Each Metal1 run cut into pieces of equal length, at most one fill cell
def run_fill(runs, cell, slot, least):
    boxes = []
    for polygon in runs.each_merged():
        box = polygon.bbox()
        if not polygon.is_box():
            sys.exit(f"fill_generate: Metal1 run {box} is not a rectangle")
        count = -(-(box.width() + slot) // (cell + slot))
        length = (box.width() - (count - 1) * slot) // count
        length -= length % 5
        if length < least or box.height() < least:
            continue
        x = box.left
        for _ in range(count):
            boxes.append(db.Box(x, box.bottom, x + length, box.top))
            x += length + slot
    return db.Region(boxes)


# Metal1 runs in the strip between the rails of each filler stretch. A
# keep-out that cuts into a run blocks its whole height, so that every run
# is a rectangle.
def metal1_runs(stretches, keepout, height):
    runs = []
    for box in stretches:
        bottom = box.bottom + (box.height() - height) // 2
        runs.append(db.Box(box.left, bottom, box.right, bottom + height))
    region = db.Region(runs)
    bottoms = sorted({box.bottom for box in runs})
    blockers = []
    for polygon in (region & keepout).each():
        box = polygon.bbox()
        bottom = bottoms[bisect.bisect_right(bottoms, box.bottom) - 1]
        blockers.append(db.Box(box.left, bottom, box.right, bottom + height))
    return region - db.Region(blockers)


# Pieces that leave the allowed region or break the fill's own width, space
# or largest size are dropped and counted. The opening in conformal_fill
# keeps the least width along x and y, but two parts of a piece can still
# meet diagonally closer than the least width or space.
def legal(fill, allowed, rule):
    bad = fill.interacting(fill - allowed)
    bad += fill.interacting(fill.width_check(dbu(rule["width"])).polygons())
    bad += fill.interacting(fill.space_check(dbu(rule["space"])).polygons())
    bad += fill.with_bbox_max(dbu(rule["cell"]) + 1, None)
    if bad.is_empty():
        return fill, 0
    return fill - bad, bad.merged().count()


# ============================================================================
# Activ
# ============================================================================

# Activ fill lies where no cell or macro lies: the band between core and
# die, the macro halos and free channels. The footprints are the cells'
# boundaries in the base GDS, filler cells included.
def activ_fill(gds):
    start = time.time()
    layout, top = read_gds(gds)
    die = top.bbox()
    boundary = layout.find_layer(*BOUNDARY)

    footprints = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA"):
            continue
        box = cell.bbox(boundary) if boundary is not None else db.Box()
        if box.empty():
            box = cell.bbox()
        footprints.insert(box.transformed(instance.trans))
    footprints.merge()

    free = db.Region(die).sized(-dbu(ACTIV["space"] / 2)) - footprints
    near = free.sized(dbu(2.0))

    def shapes(layers):
        region = db.Region()
        for layer in layers:
            region += flat(layout, top, *layer, within=near)
        return region

    keepout = shapes(ACTIV_LAYERS).sized(dbu(ACTIV_SPACE_ACTIV))
    keepout += shapes(CONT_LAYERS).sized(dbu(ACTIV_SPACE_CONT))
    keepout += shapes(NWELL_LAYERS).sized(dbu(ACTIV_SPACE_NWELL))
    keepout += shapes([TRANS_LAYER]).sized(dbu(ACTIV_SPACE_TRANS))
    keepout += shapes([PWBLOCK_LAYER]).sized(dbu(ACTIV_SPACE_PWBLOCK))
    keepout += shapes([(1, NOFILL)])
    allowed = free - keepout
    note("Activ", "keep-out", start)

    fill = conformal_fill(allowed, dbu(ACTIV["cell"]), dbu(ACTIV["slot"]), dbu(ACTIV["width"]))
    fill, dropped = legal(fill, allowed, ACTIV)
    note("Activ", "pattern", start)

    base = (flat(layout, top, 1, 0) + flat(layout, top, 1, 20)).merged()
    before = window_densities(base, die)
    return {
        "layer": "Activ", "gds": ACTIV["gds"], "fill": fill, "dropped": dropped, "die": die,
        "free": um(um(free.area())), "allowed": um(um(allowed.area())), "base": um(um(base.area())),
        "before": before, "after": with_fill(before, fill, die),
    }


# ============================================================================
# Metal
# ============================================================================

def plain(name):
    return name.replace("\\", "")


# Top-level signal wires of the DEF on one layer, by class of their net. The
# vias carry no net name and take the class of the wires that they touch.
# Supply wires keep the least keep-out, which the GDS gives.
def wires(def_layout, def_top, layer, classes):
    largest = db.Region()
    standard = db.Region()
    for datatype in (0, 2):
        index = def_layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in def_top.shapes(index).each():
            net = shape.property(1)
            if net is None:
                sys.exit(f"fill_generate: a shape on {layer}/{datatype} of the DEF has no net name")
            net = plain(str(net))
            if net in classes["clock"] or net in classes["critical"]:
                largest.insert(shape.polygon)
            elif net not in classes["supply"]:
                standard.insert(shape.polygon)
    vias = db.Region()
    index = def_layout.find_layer(layer, 0)
    if index is not None:
        shapes = def_top.begin_shapes_rec(index)
        shapes.min_depth = 1
        shapes.unselect_all_cells()
        shapes.select_cells("VIA*")
        vias = db.Region(shapes)
    largest += vias.interacting(largest)
    standard += vias.interacting(standard)
    return largest, standard


def metal_fill(name, gds, def_path, classes_path):
    start = time.time()
    rule = METAL[name]
    layer = rule["gds"]
    layout, top = read_gds(gds)
    die = top.bbox()
    classes = read_classes(classes_path)
    if classes["die"] != [str(value) for value in (die.left, die.bottom, die.right, die.top)]:
        sys.exit(f"fill_generate: the die in {classes_path} is not the outline of {gds}")
    macros = db.Region([box for _, box in classes["macro"]])
    bands = db.Region([box for _, box in classes["band"]])

    # Drawn metal of the base. Only shapes near the area that may be filled
    # are sized, which leaves out the inside of the macros on Metal1 to
    # Metal4 and saves most of the run time.
    near = None
    if name == "Metal1":
        near = db.Region(classes["stretch"]).sized(dbu(1.0))
    elif name not in OVER_MACROS:
        near = db.Region(die) - macros.sized(-dbu(1.0))
    keepout = (flat(layout, top, layer, 0, near) + flat(layout, top, layer, 2, near)).sized(dbu(rule["least"]))
    if name not in OVER_MACROS:
        keepout += macros.sized(dbu(rule["least"]))
    trans_space = TM1_SPACE_TRANS if name == "TopMetal1" else METAL_SPACE_TRANS
    keepout += flat(layout, top, *TRANS_LAYER).sized(dbu(trans_space))
    keepout += flat(layout, top, layer, NOFILL)

    def_layout, def_top = read_def(def_path)
    largest, standard = wires(def_layout, def_top, layer, classes)
    largest += standard & bands
    keepout += standard.sized(dbu(rule["standard"]))
    keepout += largest.sized(dbu(rule["largest"]))
    if name == "TopMetal1":
        below = wires(def_layout, def_top, METAL["Metal5"]["gds"], classes)
        keepout += (below[0] + below[1]).sized(dbu(TOPMETAL1_ABOVE_METAL5))
    note(name, "keep-out", start)

    if name == "Metal1":
        allowed = metal1_runs(classes["stretch"], keepout, dbu(METAL1_HEIGHT))
        fill = run_fill(allowed, dbu(rule["cell"]), dbu(rule["slot"]), dbu(rule["width"]))
    else:
        allowed = db.Region(die).sized(-dbu(rule["space"] / 2)) - keepout
        fill = conformal_fill(allowed, dbu(rule["cell"]), dbu(rule["slot"]), dbu(rule["width"]))
    fill, dropped = legal(fill, allowed, rule)
    note(name, "pattern", start)

    # The macros' own metal counts in the windows
    base = flat(layout, top, layer, 0).merged()
    before = window_densities(base, die)
    return {
        "layer": name, "gds": layer, "fill": fill, "dropped": dropped, "die": die,
        "allowed": um(um(allowed.area())), "base": um(um(base.area())),
        "before": before, "after": with_fill(before, fill, die),
    }


# ============================================================================
# Outputs
# ============================================================================

# Pieces that follow a keep-out are cut into rectangles, which the GDS and
# the shapes file both carry
def rectangles(fill):
    boxes = []
    for polygon in fill.decompose_convex_to_region().each():
        if not polygon.is_box():
            sys.exit(f"fill_generate: fill piece {polygon} does not cut into rectangles")
        box = polygon.bbox()
        boxes.append((box.left, box.bottom, box.right, box.top))
    return sorted(boxes)


def job(arguments):
    layer, options = arguments
    start = time.time()
    if layer == "Activ":
        result = activ_fill(options.gds)
    else:
        result = metal_fill(layer, options.gds, options.def_file, options.classes)
    result["boxes"] = rectangles(result.pop("fill"))
    result["die"] = (result["die"].left, result["die"].bottom, result["die"].right, result["die"].top)
    note(layer, f"{len(result['boxes'])} shapes", start)
    return result


def write_gds(path, results):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rim")
    for result in results:
        shapes = top.shapes(layout.layer(result["gds"], FILL_DATATYPE))
        for box in result["boxes"]:
            shapes.insert(db.Box(*box))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = "rim_fill"
    layout.write(path + ".new", options)
    os.replace(path + ".new", path)


def write_shapes(path, results, source):
    with open(path + ".new", "w") as target:
        target.write(f"# fill_generate.py: metal fill shapes of {source}, database units 1000 per um\n")
        for result in results:
            for box in result["boxes"]:
                target.write(f"{result['layer']} {box[0]} {box[1]} {box[2]} {box[3]}\n")
    os.replace(path + ".new", path)


def write_summary(path, results, source, threshold, activ=None):
    die = db.Box(*results[0]["die"])
    die_area = um(um(die.area()))
    lines = [f"# fill_generate.py: fill summary of {source}"]
    if threshold:
        lines.append(f"# critical nets: setup slack under {threshold} ns at slow in func, without fill")
    lines.append("")
    lines.append(f"{'layer':<10} {'shapes':>8} {'fill um2':>12} {'legal um2':>12} {'fill %':>7} {'base %':>7} "
                 f"{'total %':>8} {'dropped':>8}")
    for result in results:
        area = sum(um(box[2] - box[0]) * um(box[3] - box[1]) for box in result["boxes"])
        lines.append(f"{result['layer']:<10} {len(result['boxes']):>8} {area:>12.0f} {result['allowed']:>12.0f} "
                     f"{100 * area / die_area:>7.2f} {100 * result['base'] / die_area:>7.2f} "
                     f"{100 * (result['base'] + area) / die_area:>8.2f} {result['dropped']:>8}")
        if "free" in result:
            lines.append(f"{'':<10} {'':>8} {result['free']:>12.0f} um2 where no cell or macro lies")
    if activ:
        layout = db.Layout()
        layout.read(activ)
        boxes = [polygon.bbox() for polygon in
                 db.Region(layout.cell("rim").shapes(layout.layer(ACTIV["gds"], FILL_DATATYPE))).each()]
        area = sum(um(box.width()) * um(box.height()) for box in boxes)
        lines.append(f"{'Activ':<10} {len(boxes):>8} {area:>12.0f} {'':>12} {100 * area / die_area:>7.2f}   "
                     f"from {activ}")
    lines.append("")
    lines.append(f"{'layer':<10} {'cell':>6} {'slot':>6} {'least':>6} {'standard':>9} {'largest':>8}   keep-out and pattern (um)")
    for result in results:
        rule = METAL.get(result["layer"], ACTIV)
        lines.append(f"{result['layer']:<10} {rule['cell']:>6.2f} {rule['slot']:>6.2f} {rule.get('least', 0):>6.2f} "
                     f"{rule.get('standard', 0):>9.2f} {rule.get('largest', 0):>8.2f}")
    lines.append("")
    lines.append("Local density per 800 um window, before and after fill (%)")
    lines.append(f"{'layer':<10} {'window (um)':<22} {'before':>7} {'after':>7}")
    for result in results:
        for window, before, after in zip(windows(die), result["before"], result["after"]):
            origin = f"{um(window.left):.2f},{um(window.bottom):.2f}"
            lines.append(f"{result['layer']:<10} {origin:<22} {100 * before:>7.2f} {100 * after:>7.2f}")
    with open(path + ".new", "w") as target:
        target.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Fill shapes of one revision")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--classes")
    parser.add_argument("--activ", help="revision A's Activ fill, counted in the summary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", choices=("activ", "metal"), required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    if options.layers == "activ":
        layers = ["Activ"]
    else:
        if not options.classes or not options.def_file:
            parser.error("--def and --classes are needed for metal fill")
        layers = list(METAL)

    # Metal2 and Metal1 take longest, so they start first
    start = time.time()
    order = sorted(layers, key=lambda layer: layer not in ("Metal2", "Metal1"))
    with multiprocessing.get_context("fork").Pool(min(options.threads, len(layers))) as pool:
        results = pool.map(job, [(layer, options) for layer in order], chunksize=1)
    results.sort(key=lambda result: layers.index(result["layer"]))

    source = os.path.basename(options.gds)
    threshold = ""
    if options.classes:
        threshold = read_classes(options.classes)["threshold"][0]
    if options.layers == "activ":
        write_gds(os.path.join(options.out, "fill_activ.gds"), results)
        write_summary(os.path.join(options.out, "fill_activ_summary.txt"), results, options.gds, threshold)
    else:
        write_gds(os.path.join(options.out, "fill_metal.gds"), results)
        write_shapes(os.path.join(options.out, "fill_shapes.txt"), results, options.gds)
        write_summary(os.path.join(options.out, "fill_summary.txt"), results, options.gds, threshold, options.activ)
    print(f"fill_generate: {options.layers} fill of {source} in {(time.time() - start) / 60.0:.1f} min")


if __name__ == "__main__":
    main()
