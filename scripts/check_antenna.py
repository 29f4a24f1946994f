#!/usr/bin/env python3
# ============================================================================
# check_antenna.py : the kit's antenna deck, with protection counted from the
# metal that joins it, on the final GDS
# ============================================================================
# Run as: python3 scripts/check_antenna.py --gds FINAL.gds --work DIR [--threads N] [--timeout S]
#         python3 scripts/check_antenna.py --selftest --work DIR
#
# The kit's antenna.drc takes a gate's net with all its layers joined and
# counts it as protected when any diffusion over 0.16 um2 is on the net, so
# a driver that only a higher metal joins still protects the layers below.
# In the fab a layer is etched before the higher ones exist, so this check
# runs a copy of that deck, written to the work folder, in which a diffusion
# (a driver or a diode) removes a layer's metal from the cumulative ratio of
# rules Ant.b and Ant.e only when the metal up to that layer joins it, and
# the ratio of every gate is held to the Ant.b limit of 200. The GDS holds the
# SRAM macros' own layout, so their internal metal and gates are counted,
# which the router's check_antennas, working from the LEF, does not see.
#
# The check fails on any item that the deck reports, on a deck that the
# edits below do not match, and on a KLayout run that fails, times out or
# writes no report.
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                         "rule_decks")
DECK = os.path.join(KIT_DECKS, "antenna.drc")
TOP = "rim"

# Each edit: the kit's text, its replacement, and how many lines must match
EDITS = [
    # No net is marked as holding a diode, so Ant.b (limit 200) applies to all
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # Each layer's net evaluation also sees the diffusion joined so far ...
    ("{ var =>", '{ "d" => diode, var =>', 1),
    # ... and the layer's metal counts only where none is joined
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(path):
    """The kit's deck with the edits above; fails unless each matches as expected."""
    with open(DECK) as source:
        lines = source.read().split("\n")
    counts = [0] * len(EDITS)
    script_dir = 0
    out = []
    for line in lines:
        if line.lstrip().startswith("script_dir = "):
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}script_dir = '{KIT_DECKS}'"
            script_dir += 1
        for index, (old, new, _) in enumerate(EDITS):
            if old in line:
                line = line.replace(old, new, 1)
                counts[index] += 1
        out.append(line)
    problems = []
    for (old, _, expected), count in zip(EDITS, counts):
        if count != expected:
            problems.append(f"edit '{old}' matched {count} lines of {DECK}, not {expected}")
    if script_dir != 1:
        problems.append(f"script_dir set on {script_dir} lines of {DECK}, not 1")
    if problems:
        return problems
    with open(path, "w") as deck:
        deck.write("\n".join(out))
    return []


def run_deck(deck, gds, work, threads, timeout):
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={TOP}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"KLayout did not finish in {timeout} s (log {log})"
        except FileNotFoundError:
            return None, "klayout not found"
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        return None, f"KLayout exited with {result.returncode} after {minutes:.1f} min (log {log})"
    if not os.path.exists(report):
        return None, f"KLayout wrote no report {report}"
    print(f"KLayout ran the deck in {minutes:.1f} min")
    return report, None


def read_report(report):
    """Items of the report: (category, bbox in um or None, values)."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        return None, f"report {report} does not parse: {error}"
    if root.tag != "report-database":
        return None, f"report {report} is not a KLayout report database"
    categories = root.find("categories")
    if categories is None:
        return None, f"report {report} has no categories"
    names = [category.findtext("name") for category in categories.findall("category")]
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        box = None
        texts = []
        values = item.find("values")
        for value in (values.findall("value") if values is not None else []):
            text = (value.text or "").strip()
            kind, _, body = text.partition(": ")
            if kind in ("polygon", "box") and body:
                numbers = [float(n) for n in body.replace("(", " ").replace(")", " ").replace(";", " ")
                           .replace(",", " ").split()]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif text:
                texts.append(text)
        items.append((category, box, texts))
    return (names, items), None


def check(gds, work, threads, timeout):
    # KLayout takes a relative report path from the input's folder
    gds = os.path.abspath(gds)
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(gds):
        return [f"no GDS {gds}"], []
    deck = os.path.join(work, "antenna_joined.drc")
    problems = write_deck(deck)
    if problems:
        return problems, []
    report, problem = run_deck(deck, gds, work, threads, timeout)
    if problem:
        return [problem], []
    parsed, problem = read_report(report)
    if problem:
        return [problem], []
    names, items = parsed
    if not any(name.startswith("Ant.b_") for name in names):
        return [f"report {report} lists no Ant.b category"], []
    print(f"Report {report}: {len(names)} categories, {len(items)} items")
    return [], items


# The cumulative ratio that each category holds to its limit
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def layer_ratio(category, texts):
    key = RATIO_KEYS.get(category.partition("_")[2])
    for text in texts:
        if key and text.startswith(f"[#{key}]"):
            return text.rpartition(" ")[2]
    return " ".join(texts) or "not given"


def summarize(items):
    counts = {}
    for category, _, _ in items:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"  {category:<20} {counts[category]}")
    for category, box, texts in items[:200]:
        where = "" if box is None else f" gate at ({box[0]:.2f}, {box[1]:.2f})-({box[2]:.2f}, {box[3]:.2f}) um"
        print(f"ITEM  {category}{where} ratio {layer_ratio(category, texts)}")
    if len(items) > 200:
        print(f"... {len(items) - 200} more items")


# ============================================================================
# Self-test
# ============================================================================

def write_selftest_gds(path):
    """Two gates of 0.2 um2, each joined to 80 um2 of Metal4 through Metal1 to
    Metal3 stacks: the first with no diffusion on its net, the second with a
    1 um2 diffusion that Metal1 joins. The first breaks Ant.b on Metal4, the
    second must pass."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    activ, gatpoly, cont = (1, 0), (5, 0), (6, 0)
    metal = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0)}
    via = {1: (19, 0), 2: (29, 0), 3: (49, 0)}
    for dy, diode in ((0.0, False), (40.0, True)):
        box(activ, 0.0, dy, 2.0, dy + 1.0)
        box(gatpoly, 0.9, dy - 0.5, 1.1, dy + 2.5)
        box(gatpoly, 0.8, dy + 2.0, 1.2, dy + 2.4)
        box(cont, 0.92, dy + 2.12, 1.08, dy + 2.28)
        for level in (1, 2, 3):
            box(metal[level], 0.8, dy + 2.0, 1.2, dy + 2.4)
            box(via[level], 0.905, dy + 2.105, 1.095, dy + 2.295)
        box(metal[4], 0.8, dy + 2.0, 200.8, dy + 2.4)
        if diode:
            box(activ, 3.0, dy + 3.0, 4.0, dy + 4.0)
            box(cont, 3.42, dy + 3.42, 3.58, dy + 3.58)
            box(metal[1], 0.8, dy + 2.0, 4.0, dy + 4.0)
    layout.write(path)


def selftest(work):
    os.makedirs(work, exist_ok=True)
    gds = os.path.join(work, "selftest.gds")
    write_selftest_gds(gds)
    problems, items = check(gds, work, 1, 600)
    if problems:
        print("\n".join(f"FAIL  {problem}" for problem in problems))
        return 1
    summarize(items)
    bare = [item for item in items if item[0] == "Ant.b_Metal4" and item[1] and item[1][1] < 20.0]
    protected = [item for item in items if item[1] and item[1][1] > 20.0]
    failures = []
    if not bare:
        failures.append("the gate without a diode was not reported on Ant.b_Metal4")
    if protected:
        failures.append(f"the gate with a Metal1 diode was reported {len(protected)} times")
    if any(item[1] is None for item in items):
        failures.append("an item has no location")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("check_antenna selftest: the bare gate failed Ant.b on Metal4 and the protected one passed, as they must")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.work)
    if not args.gds:
        print("FAIL  no --gds given")
        return 1
    problems, items = check(args.gds, args.work, args.threads, args.timeout)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print("ANTENNA FAIL  the check did not run to its end")
        return 1
    summarize(items)
    if items:
        print(f"ANTENNA FAIL  {len(items)} items on {args.gds}")
        return 1
    print(f"ANTENNA PASS  0 items on {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
