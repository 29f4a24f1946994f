#!/usr/bin/env python3
# ============================================================================
# collect.py : transition trial tables from the session outputs
# ============================================================================

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

work = Path(sys.argv[1] if len(sys.argv) > 1 else "/var/cache/rim-trial13-measure")
out = Path(__file__).resolve().parent

LAYOUTS = ["rim", "revb"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
FILLS = ["none", "filled"]
WORST = "rim-func-slow-filled"


def fail(message):
    sys.exit(f"collect.py: {message}")


def read_summary(name):
    path = work / name / "summary.txt"
    if not path.exists():
        fail(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines()[1:]:
        key, _, rest = line.partition(" ")
        rest = rest.strip()
        if key == "clock_over":
            threshold, count = rest.split()
            figures[f"clock_over_{threshold}"] = int(count)
        elif key.startswith("over_"):
            match = re.match(r"(\d+)\s+limits\s*(.*)$", rest)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            figures[key] = int(match.group(1))
            figures[key + "_limits"] = match.group(2)
        elif key.startswith("slowest_"):
            match = re.match(r"(-?[0-9.]+)  (\S+)$", rest)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            figures[key] = (float(match.group(1)), match.group(2))
        else:
            figures[key] = rest
    for key in ["over_data", "over_clock", "over_liberty", "slowest_data", "slowest_clock",
                "clock_over_0.15", "clock_over_0.20", "clock_over_0.25", "time"]:
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def read_tsv(path):
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def write(name, lines):
    if len(lines) > 62:
        fail(f"{name} would hold {len(lines)} lines")
    (out / name).write_text("\n".join(lines) + "\n")


def short(pin, width=46):
    return pin if len(pin) <= width else "..." + pin[-(width - 3):]


# ============================================================================
# Counts per case
# ============================================================================

summaries = {}
lines = ["Pins over the limits with the release 1.3 SDC (data 1.0 ns, clock 0.25 ns, Liberty's own).",
         "Fill: none = unfilled extraction on both bounds, filled = grounded fill on the late bound.",
         "data, lib: rows of report_check_types. clk>: clock pins by their own slew, which the check does not list.",
         "",
         f"{'layout':<5} {'mode':<5} {'corner':<7} {'fill':<6} {'data':>5} {'clock':>5} {'lib':>4} "
         f"{'clk>.25':>7} {'clk>.20':>7} {'clk>.15':>7}  {'slowest data':<56} {'slowest clock'}"]
for layout in LAYOUTS:
    for mode in MODES:
        for corner in CORNERS:
            for fill in FILLS:
                name = f"{layout}-{mode}-{corner}-{fill}"
                figures = read_summary(name)
                summaries[name] = figures
                data_slew, data_pin = figures["slowest_data"]
                clock_slew, clock_pin = figures["slowest_clock"]
                lines.append(f"{layout:<5} {mode:<5} {corner:<7} {fill:<6} {figures['over_data']:>5} "
                             f"{figures['over_clock']:>5} {figures['over_liberty']:>4} "
                             f"{figures['clock_over_0.25']:>7} {figures['clock_over_0.20']:>7} "
                             f"{figures['clock_over_0.15']:>7}  "
                             f"{data_slew:5.3f} {short(data_pin, 50):<50} {clock_slew:5.3f} {clock_pin}")
limits = sorted({summaries[name]["over_liberty_limits"] for name in summaries if summaries[name]["over_liberty"]})
lines += ["", "Liberty limits met in the lib column: " + (", ".join(limits) if limits else "none")]
write("counts.txt", lines)

# ============================================================================
# Data pins over 1.0 ns by class, worst case
# ============================================================================

rows = read_tsv(work / WORST / "classes.tsv")
if len(rows) != summaries[WORST]["over_data"]:
    fail(f"{len(rows)} class rows against {summaries[WORST]['over_data']} data pins over")


def fanout_bucket(value):
    value = int(value)
    for top, label in [(1, "1"), (4, "2-4"), (8, "5-8"), (16, "9-16")]:
        if value <= top:
            return label
    return ">16"


def wire_bucket(value):
    value = float(value)
    for top, label in [(100, "<100"), (300, "100-300"), (600, "300-600"), (1000, "600-1000")]:
        if value < top:
            return label
    return ">=1000"


def classify(key_of, title, order=None):
    pins = defaultdict(int)
    nets = defaultdict(set)
    slowest = defaultdict(float)
    for row in rows:
        key = key_of(row)
        pins[key] += 1
        nets[key].add(row["net"])
        slowest[key] = max(slowest[key], float(row["slew"]))
    keys = order if order else sorted(pins, key=lambda key: -pins[key])
    result = [f"{title:<22} {'pins':>5} {'nets':>5} {'slowest':>8}"]
    for key in keys:
        if key in pins:
            result.append(f"{key:<22} {pins[key]:>5} {len(nets[key]):>5} {slowest[key]:>8.3f}")
    return result


lines = [f"Data pins over 1.0 ns, revision A, slow, func, fill on the late bound: {len(rows)} pins on "
         f"{len({row['net'] for row in rows})} nets.", ""]
by_cell = classify(lambda row: row["cell"].replace("sg13g2_", ""), "driver cell")
lines += by_cell[:11]
if len(by_cell) > 11:
    rest = by_cell[11:]
    lines.append(f"{'(' + str(len(rest)) + ' other cells)':<22} {sum(int(line.split()[-3]) for line in rest):>5}")
lines.append("")
lines += classify(lambda row: fanout_bucket(row["fanout"]), "fanout", ["1", "2-4", "5-8", "9-16", ">16"])
lines.append("")
lines += classify(lambda row: wire_bucket(row["wire_um"]), "wire length (um)",
                  ["<100", "100-300", "300-600", "600-1000", ">=1000"])
lines.append("")
lines += classify(lambda row: row["unit"], "unit")
lines.append("")
lines += classify(lambda row: row["network"], "scan_en / test_mode", ["scan_en", "test_mode", "none"])
write("classes.txt", lines)

nets = {}
for row in rows:
    if row["net"] not in nets or float(row["slew"]) > float(nets[row["net"]]["slew"]):
        nets[row["net"]] = row
lines = ["Slowest 20 nets of the data pins over 1.0 ns (revision A, slow, func, filled).", "",
         f"{'slew':>5} {'net':<40} {'driver cell':<14} {'fo':>3} {'wire um':>8} {'pF':>6} {'unit':<13} network"]
for row in sorted(nets.values(), key=lambda row: -float(row["slew"]))[:20]:
    lines.append(f"{float(row['slew']):5.3f} {short(row['net'], 40):<40} {row['cell'].replace('sg13g2_', ''):<14} "
                 f"{row['fanout']:>3} {float(row['wire_um']):8.1f} {float(row['cap_pf']):6.3f} {row['unit']:<13} "
                 f"{row['network']}")
write("classes_nets.txt", lines)

# ============================================================================
# Clock pins over 0.20 ns at slow and 0.15 ns at typical
# ============================================================================


def tree_of(row):
    chain = row["chain"]
    if "macro_clock" in chain:
        return "macro tree"
    if chain.endswith("hclk:port"):
        return "hclk"
    match = re.search(r"(cg_\w+|u_\w+/\S*u_cg\w*|g_skid\S*)\.u_icg", chain)
    if "cg_covariance" in chain:
        return "cg_covariance"
    if match:
        return "gated " + match.group(1)
    if "clk_dsp_regs" in chain:
        return "clk_dsp_regs"
    return "clk_dsp trunk"


def clock_rows(name, threshold):
    return [row for row in read_tsv(work / name / "clock_pins.tsv") if float(row["slew"]) > threshold]


lines = ["Clock pins over 0.20 ns at slow and over 0.15 ns at typical (fill on the late bound).",
         "A pin named in several cases is listed once, with its largest slew and the cases that list it.", ""]
for corner, threshold in [("slow", 0.20), ("typical", 0.15)]:
    seen = {}
    for layout in LAYOUTS:
        for mode in MODES:
            name = f"{layout}-{mode}-{corner}-filled"
            for row in clock_rows(name, threshold):
                entry = seen.setdefault(row["pin"], {"row": row, "slew": 0.0, "cases": []})
                entry["slew"] = max(entry["slew"], float(row["slew"]))
                entry["cases"].append(f"{layout}/{mode}")
    lines.append(f"{corner}, over {threshold:.2f} ns: {len(seen)} pins" + (", the slowest 24 shown" if len(seen) > 24 else ""))
    lines.append(f"  {'slew':>5} {'pin':<44} {'tree':<14} {'driver cell':<10} {'fo':>3} {'wire um':>8}  cases")
    for pin, entry in sorted(seen.items(), key=lambda item: -item[1]["slew"])[:24]:
        row = entry["row"]
        lines.append(f"  {entry['slew']:5.3f} {short(pin, 44):<44} {tree_of(row):<14} "
                     f"{row['cell'].replace('sg13g2_', ''):<10} {row['fanout']:>3} {float(row['wire_um']):8.1f}  "
                     f"{' '.join(entry['cases'])}")
    lines.append("")
write("clock_pins.txt", lines[:-1])

# ============================================================================
# Scan enable under a test limit
# ============================================================================

lines = ["Revision A, slow, func (scan_en and test_mode held at 0), data limit set to 0.05 ns."]
for fill in FILLS:
    path = work / f"test-limit-{fill}" / "summary.txt"
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text().splitlines()
    picked = [line for line in text if line.split(" ")[0] in ("test_limit", "test_sce", "test_network")]
    if len(picked) != 3:
        fail(f"{path} lacks the test-limit lines")
    lines += ["", f"fill {fill}"] + picked
write("scan_enable.txt", lines)

# ============================================================================
# Revision B nets
# ============================================================================

lines = ["Revision B nets that its ECO made or rerouted, slow, fill on the late bound.",
         "Groups: gated = sample_gated_* (spare nor2b_1 drivers), flag = sample_flag_*, rerouted = the rest",
         "of the ECO's layer report.", ""]
for mode in MODES:
    rows = read_tsv(work / f"revb-{mode}-slow-filled" / "eco_nets.tsv")
    lines.append(f"{mode}: {'group':<9} {'nets':>4} {'>0.9':>4} {'>1.0':>4} {'slowest':>7} {'max pF':>7}  "
                 f"slowest net, driver")
    for group in ["gated", "flag", "rerouted"]:
        members = [row for row in rows if row["group"] == group]
        if not members:
            fail(f"no {group} nets in revb-{mode}")
        worst = max(members, key=lambda row: float(row["slew"]))
        lines.append(f"      {group:<9} {len(members):>4} "
                     f"{sum(float(row['slew']) > 0.9 for row in members):>4} "
                     f"{sum(float(row['slew']) > 1.0 for row in members):>4} {float(worst['slew']):7.3f} "
                     f"{max(float(row['cap_pf']) for row in members):7.4f}  {worst['net']}, "
                     f"{worst['driver']} ({worst['cell'].replace('sg13g2_', '')})")
    lines.append("")
rows = read_tsv(work / "revb-func-slow-filled" / "eco_nets.tsv")
lines.append("Slowest five of each group in func:")
for group in ["gated", "flag", "rerouted"]:
    members = sorted((row for row in rows if row["group"] == group), key=lambda row: -float(row["slew"]))
    for row in members[:5]:
        lines.append(f"  {group:<9} {float(row['slew']):5.3f} ns {float(row['cap_pf']):7.4f} pF  "
                     f"{short(row['net'], 44):<44} {row['cell'].replace('sg13g2_', '')}")
write("revb_nets.txt", lines)

print("collect.py: tables written to", out)
