#!/usr/bin/env python3
# ============================================================================
# check_density.py : kit density deck over the block's outline
# ============================================================================
# Run as: python3 scripts/check_density.py --gds FINAL.gds --def FINAL.def --work DIR [--threads N]
import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "rim"
KIT_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                         "rule_decks")
DECK = os.path.join(KIT_DECKS, "density.drc")
RULES = os.path.join(KIT_DECKS, "sg13g2_tech_default.json")
BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)

# Layers as the deck forms them: drawn and filler shapes, less slits
LAYERS = {
    "Activ":     ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly":   ([(5, 0), (5, 22)], []),
    "Metal1":    ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2":    ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3":    ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4":    ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5":    ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE":       ([(157, 0)], []),
}
TABLE_LAYERS = [name for name in LAYERS if name != "LBE"]
SLIT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "TM1", "TM2"]

# The deck's hierarchical area counts the overlap of shapes from different
# cells twice (0.02 points on Activ and Metal1 of release 1.1), so its global
# figures need only agree within 0.05 points, and a rule fails on either figure.
LOG_TOLERANCE = 0.05

failures = []
misses = []
notes = []


def fail(message):
    failures.append(message)


def stop(message):
    failures.append(message)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"DENSITY FAIL  {len(failures)} failure(s)")
    sys.exit(1)


# ============================================================================
# Rules from the kit
# ============================================================================

def read_rules():
    try:
        values = json.load(open(RULES))["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the kit's rule values {RULES}: {error}")

    def value(key):
        if key not in values:
            stop(f"{RULES} has no value {key}")
        return float(values[key])

    # category, layer, bound, limit, judgement (judged, listed or printed)
    global_rules = [
        ("AFil.g", "Activ", "min", value("AFil_g"), "listed"),
        ("AFil.g1", "Activ", "max", value("AFil_g1"), "judged"),
        ("GFil.g", "GatPoly", "min", value("GFil_g"), "judged"),
        ("M1.j", "Metal1", "min", value("M1_j"), "judged"),
        ("M1.k", "Metal1", "max", value("M1_k"), "judged"),
    ]
    for number in range(2, 6):
        global_rules.append((f"M{number}.j", f"Metal{number}", "min", value("Mn_j"), "judged"))
        global_rules.append((f"M{number}.k", f"Metal{number}", "max", value("Mn_k"), "judged"))
    global_rules += [
        ("TM1.c", "TopMetal1", "min", value("TM1_c"), "judged"),
        ("TM1.d", "TopMetal1", "max", value("TM1_d"), "judged"),
        ("TM2.c", "TopMetal2", "min", value("TM2_c"), "printed"),
        ("TM2.d", "TopMetal2", "max", value("TM2_d"), "printed"),
        ("LBE.i", "LBE", "max", value("LBE_i"), "judged"),
    ]

    # category, layer, bound, limit, window size in um
    local_rules = [
        ("AFil.g2", "Activ", "min", value("AFil_g2"), value("AFil_g_w")),
        ("AFil.g3", "Activ", "max", value("AFil_g3"), value("AFil_g_w")),
    ]
    for number in range(1, 6):
        local_rules.append((f"M{number}Fil.h", f"Metal{number}", "min", value("MFil_h"), value("MFil_h_w")))
        local_rules.append((f"M{number}Fil.k", f"Metal{number}", "max", value("MFil_k"), value("MFil_h_w")))
    return global_rules, local_rules


def read_die(def_path):
    try:
        text = open(def_path).read(200000)
    except OSError as error:
        stop(f"cannot read {def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        stop(f"{def_path} has no UNITS or rectangular DIEAREA line")
    scale = int(units.group(1))
    return db.DBox(*(int(number) / scale for number in die.groups()))


# ============================================================================
# Windows of the deck
# ============================================================================

# The deck's with_density_backup: the regular grid of windows from the
# outline's lower-left corner, then a backup row whose windows end on the top
# edge, a backup column ending on the right edge and a corner pair, keeping
# the windows that lie inside the outline. Sizes are in database units.
def deck_windows(chip, size, step):
    width = chip.width()
    height = chip.height()
    border = (size - step) // 2
    origin_x = chip.left + (border if width >= size else 0)
    origin_y = chip.bottom + (border if height >= size else 0)
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)

    def grid(group, start_x, start_y, columns, rows):
        boxes = []
        for row in range(rows):
            for column in range(columns):
                left = start_x + column * step - border
                bottom = start_y + row * step - border
                boxes.append((group, db.Box(left, bottom, left + size, bottom + size)))
        return boxes

    windows = grid("grid", origin_x, origin_y, count_x, count_y)
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        windows += grid("top", origin_x, top_y, max(2, count_x), 1)
    if need_right:
        windows += grid("right", right_x, origin_y, 1, max(2, count_y))
    if (need_top and width > size) or (need_right and height > size):
        windows += grid("corner", right_x, top_y, 1, 2)

    kept = []
    seen = set()
    dropped = 0
    for group, box in windows:
        if not chip.contains(box.p1) or not chip.contains(box.p2):
            dropped += 1
            continue
        if (box.left, box.bottom) not in seen:
            seen.add((box.left, box.bottom))
            kept.append((group, box))
    return kept, dropped


# ============================================================================
# Own densities
# ============================================================================

def own_densities(layout, chip, windows):
    top = layout.top_cell()
    global_density = {}
    window_density = {}
    for name, (drawn, slits) in LAYERS.items():
        # Region.insert of a recursive iterator gave a wrong merged area on
        # TopMetal1 (KLayout 0.30.8), so each layer is built by the constructor.
        region = db.Region()
        for layer, datatype in drawn:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        for layer, datatype in slits:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region -= db.Region(top.begin_shapes_rec(index))
        region.merge()
        global_density[name] = region.area() / chip.area()
        for group, box in windows:
            window_area = (box & chip).area()
            window_density[(name, box.left, box.bottom)] = region.area(box) / window_area
    return global_density, window_density


# ============================================================================
# Deck run and its outputs
# ============================================================================

# Paths go to the deck whole: it takes a relative report path from the
# layout's folder.
def start_deck(gds, work, threads):
    gds = os.path.abspath(gds)
    report = os.path.abspath(os.path.join(work, "density.lyrdb"))
    log = os.path.abspath(os.path.join(work, "density.log"))
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", f"topcell={TOP}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}",
               "-rd", f"drc_json={RULES}", "-rd", f"drc_json_default={RULES}"]
    print("deck: " + " ".join(command))
    try:
        output = open(os.path.join(work, "density.stdout"), "w")
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        stop(f"cannot run klayout: {error}")
    return process, report, log


def finish_deck(process, report, log, work, timeout):
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        stop(f"the density deck ran past its time-out of {timeout} s")
    if status != 0:
        stop(f"the density deck ended with status {status} (see {work}/density.stdout)")
    for path in (report, log):
        if not os.path.isfile(path):
            stop(f"the density deck wrote no {path}")


def parse_log(log):
    text = open(log, encoding="utf-8", errors="replace").read()
    figures = {}
    for name, figure in re.findall(r": (\S+)\s+Density % =\s*([-\d.]+)%", text):
        figures[name] = float(figure) / 100
    total = re.search(r"Total Area\s+=\s*([\d.]+) um\^2", text)
    source = re.search(r"(No prBoundary found\. Using layout extent|Using prBoundary \(189/0\)"
                       r"|Using EdgeSeal\.boundary \(39/4\)) for chip area", text)
    bbox = re.search(r"Using bbox \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\) for density window origin", text)
    done = re.search(r"density table completed in ([\d.]+) seconds", text)
    outside = "Shapes exist outside boundary" in text

    missing = [name for name in LAYERS if name not in figures]
    if missing or not total or not source or not bbox or not done:
        stop(f"the deck's log {log} lacks lines: "
             + ", ".join(missing + [label for label, found in (("total area", total), ("chip area source", source),
                                                                 ("window origin", bbox), ("completion", done))
                                    if not found]))
    return {"figures": figures, "total": float(total.group(1)), "source": source.group(1),
            "bbox": db.DBox(*(float(number) for number in bbox.groups())), "outside": outside,
            "seconds": float(done.group(1))}


def parse_report(report, known):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot parse the deck's report {report}: {error}")
    # Categories may nest, and an item names its category by path
    categories = []
    pending = [("", entry) for entry in root.findall("./categories/category")]
    while pending:
        parent, entry = pending.pop()
        name = parent + (entry.findtext("name") or "")
        categories.append(name)
        pending += [(name + ".", child) for child in entry.findall("./categories/category")]
    for name in categories:
        if name not in known:
            fail(f"the deck's report has a category that this check does not know: {name}")
    items = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in known:
            fail(f"the deck's report has a marker of a category that this check does not know: {category}")
            continue
        values = [value.text or "" for value in item.iter("value")]
        items.setdefault(category, []).append(values)
    return items


def marker_window(values):
    for value in values:
        found = re.search(r"window_bbox_um\s*: \(([-\d.]+),([-\d.]+)\) - \(([-\d.]+),([-\d.]+)\)", value)
        if found:
            return tuple(round(float(number), 3) for number in found.groups())
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="The kit's density deck over the block's outline")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200, help="deck time-out in s")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    for path in (DECK, RULES, args.gds):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    global_rules, local_rules = read_rules()
    die = read_die(args.def_file)
    print(f"check_density.py on {args.gds}")
    print(f"die {die} um from {args.def_file}, {args.threads} threads")

    window_sizes = {rule[4] for rule in local_rules}
    if len(window_sizes) != 1:
        stop(f"the kit's local rules use windows of {sorted(window_sizes)} um, and this check expects one size")
    size_um = window_sizes.pop()

    # Layout and its outline
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        stop(f"{args.gds} has top cell(s) {', '.join(tops) or 'none'}, not {TOP}")
    top = layout.top_cell()
    chip = die.to_itype(layout.dbu)
    extent = top.bbox()

    def boxes_on(layer):
        index = layout.find_layer(*layer)
        return [] if index is None else list(db.Region(top.begin_shapes_rec(index)).merged().each())

    boundary = boxes_on(BOUNDARY)
    seal = boxes_on(SEAL_BOUNDARY)
    deck_input = args.gds
    if boundary or seal:
        marked = boundary or seal
        layer = BOUNDARY if boundary else SEAL_BOUNDARY
        if len(marked) != 1 or marked[0].bbox() != chip or not marked[0].is_box():
            stop(f"the GDS marks the chip area on {layer[0]}/{layer[1]} with shapes other than the die")
        print(f"outline: the GDS holds the die on {layer[0]}/{layer[1]}, which the deck takes as the chip area")
    elif extent == chip:
        print("outline: no 189/0 in the GDS, and its extent is the die, so the deck's chip area is the die")
    else:
        deck_input = os.path.join(args.work, "outlined.gds")
        copy = db.Layout()
        copy.read(args.gds)
        copy.top_cell().shapes(copy.layer(*BOUNDARY)).insert(chip)
        copy.write(deck_input)
        print(f"outline: the GDS extent {extent.to_dtype(layout.dbu)} um is not the die, so the deck runs on "
              f"{deck_input}, a copy with the die added on 189/0")

    # The deck runs beside this check's own figures, which take one thread
    deck_threads = max(args.threads - 1, 1)
    deck_start = time.time()
    process, report, log = start_deck(deck_input, args.work, deck_threads)

    # Own window table
    own_start = time.time()
    size = int(round(size_um / layout.dbu))
    windows, dropped = deck_windows(chip, size, size // 2)
    try:
        own_global, own_window = own_densities(layout, chip, windows)
    except BaseException:
        process.kill()
        raise
    own_elapsed = time.time() - own_start
    dbu = layout.dbu
    del layout

    finish_deck(process, report, log, args.work, max(args.timeout - (time.time() - deck_start), 1))
    deck_log = parse_log(log)

    known = {rule[0] for rule in global_rules} | {rule[0] for rule in local_rules}
    known |= {f"Slt.i_{name}" for name in SLIT_LAYERS} | {"DEN.BND.1", "DEN.BND.2", "DEN.BND.3"}
    markers = parse_report(report, known)

    # Deck's chip area
    print()
    print(f"deck chip area: {deck_log['source']}, bbox {deck_log['bbox']}, {deck_log['total']:.2f} um2")
    if abs(deck_log["total"] - die.area()) > 0.01 or deck_log["bbox"] != die:
        fail(f"the deck's chip area {deck_log['bbox']} ({deck_log['total']:.2f} um2) is not the die "
             f"{die} ({die.area():.2f} um2)")
    if deck_log["outside"]:
        fail("the deck reports shapes outside the chip boundary")

    # Window table
    print()
    print(f"Window density in %, {size_um:.0f} x {size_um:.0f} um windows in {size_um / 2:.0f} um steps and the "
          f"deck's backup windows ({len(windows)} windows, {dropped} reaching outside the die dropped "
          f"as by the deck)")
    print(f"{'window (um)':<36}{'group':<8}" + "".join(f"{name:>10}" for name in TABLE_LAYERS))
    for group, box in windows:
        corner = box.to_dtype(dbu)
        label = f"({corner.left:.2f},{corner.bottom:.2f})-({corner.right:.2f},{corner.top:.2f})"
        print(f"{label:<36}{group:<8}"
              + "".join(f"{own_window[(name, box.left, box.bottom)] * 100:>10.2f}" for name in TABLE_LAYERS))

    # Local rules
    print()
    print(f"{'rule':<10}{'layer':<11}{'bound':>7}{'limit %':>9}{'windows':>9}{'worst %':>9}{'own misses':>12}"
          f"{'deck markers':>14}  result")
    for category, layer, bound, limit, window_size in local_rules:
        figures = {box: own_window[(layer, box.left, box.bottom)] for group, box in windows}
        if bound == "min":
            own_miss = {box for box, figure in figures.items() if figure < limit}
            worst = min(figures.values())
        else:
            own_miss = {box for box, figure in figures.items() if figure > limit}
            worst = max(figures.values())
        own_boxes = {tuple(round(number * dbu, 3) for number in (box.left, box.bottom, box.right, box.top))
                     for box in own_miss}
        deck_items = markers.get(category, [])
        deck_boxes = set()
        for values in deck_items:
            window = marker_window(values)
            if window is None:
                fail(f"{category}: a marker in the deck's report gives no window")
            deck_boxes.add(window)
        result = "pass" if not own_miss and not deck_items else "FAIL"
        print(f"{category:<10}{layer:<11}{bound:>7}{limit * 100:>9.2f}{len(figures):>9}{worst * 100:>9.2f}"
              f"{len(own_miss):>12}{len(deck_items):>14}  {result}")
        if result == "FAIL":
            failures.append(f"{category}: {max(len(own_miss), len(deck_items))} window(s) of {layer} "
                            f"{'under' if bound == 'min' else 'over'} {limit * 100:.2f}%")
        if own_boxes != deck_boxes:
            notes.append(f"{category}: the deck marks {len(deck_boxes)} window(s), this check finds "
                         f"{len(own_boxes)}: deck only {sorted(deck_boxes - own_boxes)}, "
                         f"this check only {sorted(own_boxes - deck_boxes)}")

    # Global rules
    print()
    print(f"{'rule':<10}{'layer':<11}{'bound':>7}{'limit %':>9}{'deck %':>9}{'own %':>9}{'marker':>8}  result")
    for category, layer, bound, limit, judgement in global_rules:
        deck_figure = deck_log["figures"][layer]
        own_figure = own_global[layer]
        own_beyond = own_figure < limit if bound == "min" else own_figure > limit
        marked = category in markers
        if abs(deck_figure - own_figure) * 100 > LOG_TOLERANCE:
            fail(f"{layer}: global density {own_figure * 100:.3f}% here and {deck_figure * 100:.2f}% in the "
                 "deck's log")
        if marked != own_beyond:
            notes.append(f"{category}: the deck {'marks' if marked else 'does not mark'} {layer} at "
                         f"{deck_figure * 100:.2f}%, this check has {own_figure * 100:.3f}%")
        if judgement == "printed":
            result = "not judged"
        elif not marked and not own_beyond:
            result = "pass"
        elif judgement == "listed":
            result = "MISS"
        else:
            result = "FAIL"
        print(f"{category:<10}{layer:<11}{bound:>7}{limit * 100:>9.2f}{deck_figure * 100:>9.2f}"
              f"{own_figure * 100:>9.3f}{len(markers.get(category, [])):>8}  {result}")
        if result == "FAIL":
            failures.append(f"{category}: {layer} global density {own_figure * 100:.3f}% "
                            f"{'under' if bound == 'min' else 'over'} {limit * 100:.2f}%")
        if result == "MISS":
            misses.append(f"{category} {layer} global density {own_figure * 100:.3f}% (deck {deck_figure * 100:.2f}%) "
                          f"under {limit * 100:.2f}%, allowed by the specification where the legal area "
                          "does not reach it")

    # Other categories of the deck
    print()
    for category in sorted(known - {rule[0] for rule in global_rules} - {rule[0] for rule in local_rules}):
        count = len(markers.get(category, []))
        print(f"{category:<10}{count:>8} markers  {'pass' if count == 0 else 'FAIL'}")
        if count:
            fail(f"{category}: {count} marker(s)")

    print()
    for note in notes:
        print(f"NOTE  {note}")
    for miss in misses:
        print(f"MISS  {miss}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"time: deck {deck_log['seconds']:.0f} s by its log ({deck_threads} threads), own figures "
          f"{own_elapsed:.0f} s beside it (1 thread), whole check {time.time() - start:.0f} s wall-clock")
    print(f"deck outputs: {report}, {log}")
    if failures:
        print(f"DENSITY FAIL  {len(failures)} failure(s)")
        sys.exit(1)
    print(f"DENSITY PASS  {len(misses)} listed miss(es)")


if __name__ == "__main__":
    main()
