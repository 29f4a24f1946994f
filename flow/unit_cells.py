#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells and area of each top-level unit
# ============================================================================
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
INSTANCE = re.compile(r"^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s*\($")


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def read_netlist(path):
    modules = {}
    current = None
    for line in open(path):
        match = MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1).lstrip("\\"), [])
            continue
        match = INSTANCE.match(line)
        if match and current is not None and match.group(1) not in ("module", "input", "output", "wire"):
            current.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def leaf_cells(modules, module):
    for master, _ in modules[module]:
        if master in modules:
            yield from leaf_cells(modules, master)
        else:
            yield master


def main():
    netlist = sys.argv[1]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/sg13g2_stdcell.lef"] + os.environ["ADDITIONAL_LEFS"].split()
    areas = lef_areas(lefs)
    modules = read_netlist(netlist)
    top = os.environ.get("DESIGN_NAME", "rim")

    units = {}
    for master, name in modules[top]:
        cells = list(leaf_cells(modules, master)) if master in modules else [master]
        unit = name if master in modules else "(top level)"
        units.setdefault(unit, []).extend(cells)

    missing = {cell for cells in units.values() for cell in cells if cell not in areas}
    if missing:
        sys.exit(f"unit_cells: no LEF size for {sorted(missing)}")

    print(f"{'unit':<16} {'cells':>8} {'buffers':>8} {'flops':>7} {'macros':>6} {'area_um2':>11} {'no_buf_um2':>11}")
    totals = [0, 0, 0, 0, 0.0, 0.0]
    for unit in sorted(units):
        cells = units[unit]
        macros = [c for c in cells if c.startswith("RM_")]
        logic = [c for c in cells if not c.startswith("RM_")]
        buffers = [c for c in logic if c.startswith("sg13g2_buf_")]
        flops = [c for c in logic if re.match(r"sg13g2_s?dfr", c)]
        area = sum(areas[c] for c in logic)
        area_no_buf = area - sum(areas[c] for c in buffers)
        row = [len(logic), len(buffers), len(flops), len(macros), area, area_no_buf]
        totals = [t + r for t, r in zip(totals, row)]
        print(f"{unit:<16} {row[0]:>8} {row[1]:>8} {row[2]:>7} {row[3]:>6} {row[4]:>11.0f} {row[5]:>11.0f}")
    print(f"{'total':<16} {totals[0]:>8} {totals[1]:>8} {totals[2]:>7} {totals[3]:>6} {totals[4]:>11.0f} {totals[5]:>11.0f}")


if __name__ == "__main__":
    main()
