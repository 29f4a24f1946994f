#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cells of the base and their use
# ============================================================================
# Run as: openroad -no_init -exit -python scripts/check_spares.py [options] DATABASE.odb
import argparse
import re
import sys
from pathlib import Path

import odb

SETTINGS = ["RIM_HALO_PIN", "RIM_HALO_OTHER", "RIM_SPARE_PITCH", "RIM_SPARE_PIN_BAND"]
FLAG = "u_projection/sample_uncorrectable$_DFF_P_"
REVISION_B_SET = {
    "gate":   ("sg13g2_nor2b_1", 64),
    "buffer": ("sg13g2_buf_4", 9),
    "delay":  (None, 4),
    "diode":  ("sg13g2_antennanp", 4),
}
CLUSTER = ["nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "mux2", "xor2", "a21oi", "o21ai", "buf", "flop"]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        sys.exit(f"check_spares: {path} lacks {missing}")
    return settings


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def is_tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    source = driver(net)
    return source is not None and source.getInst().getMaster().getName().startswith("sg13g2_tie")


def is_spare(inst):
    # Unused: every input on a tie cell, every output open
    outputs_open = all(iterm.getNet() is None or not any(load.isInputSignal() for load in iterm.getNet().getITerms())
                       for iterm in signal_pins(inst, True))
    return outputs_open and all(is_tied(iterm) for iterm in signal_pins(inst, False))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent.parent / "flow" / "settings.mk"))
    parser.add_argument("--reach", type=float, default=40.0, help="most um from a sample register to a revision B gate")
    parser.add_argument("--used", type=int, default=0, help="revision B gates in use (56 in revision B)")
    parser.add_argument("--general-used", type=int, default=0,
                        help="general spare gates in use (1 in revision B, the flag register's buffer)")
    parser.add_argument("--list", help="file to list every spare in, with its place and use")
    parser.add_argument("--boxes", help="file of spare marks, 12 um squares, for flow/layout_image.py")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.database) is None or db.getChip() is None:
        sys.exit(f"check_spares: cannot read {arguments.database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = {inst.getName(): inst for inst in block.getInsts()}

    # Revision B set
    for kind, (master, count) in REVISION_B_SET.items():
        found = [inst for name, inst in insts.items() if re.match(rf"^spare_b_{kind}_\d+$", name)]
        masters = {inst.getMaster().getName() for inst in found}
        check(len(found) == count and (master is None or masters == {master}),
              f"revision B set: {len(found)} {kind} cells of {count} ({', '.join(sorted(masters)) or 'none'})")
    flag = insts.get(FLAG)
    check(flag is not None, f"flag register {FLAG} is in the base")
    if flag is not None:
        clock = flag.findITerm("CLK").getNet()
        check(clock is not None and driver(clock) is not None,
              f"flag register is clocked ({clock.getName() if clock else 'no net'})")
        check(flag.findITerm("SCD").getNet() is not None and flag.findITerm("SCE").getNet() is not None,
              "flag register is on a scan chain")

    registers = []
    for bit in range(56):
        net = block.findNet(f"u_projection/sample_q\\[{bit}\\]")
        source = driver(net) if net is not None else None
        if source is None:
            sys.exit(f"check_spares: no register drives u_projection/sample_q[{bit}]")
        registers.append(source.getInst())
    gates = [inst for name, inst in insts.items() if name.startswith("spare_b_gate_")]
    reach = 0.0
    for gate in gates:
        gx, gy = center(gate)
        nearest = min(abs(gx - center(register)[0]) + abs(gy - center(register)[1]) for register in registers)
        reach = max(reach, nearest / dbu)
    check(gates and reach <= arguments.reach,
          f"every revision B gate within {arguments.reach:.0f} um of a sample register (farthest {reach:.1f} um)")
    used_gates = [gate for gate in gates if not is_spare(gate)]
    check(len(used_gates) == arguments.used, f"revision B gates in use: {len(used_gates)}, expected {arguments.used}")

    # General set
    clusters = {}
    for name, inst in insts.items():
        match = re.match(r"^spare_(\d\d_\d\d)_(.+)$", name)
        if match and not match.group(2).startswith("tie_"):
            clusters.setdefault(match.group(1), {})[match.group(2)] = inst
    complete = [key for key, cells in clusters.items() if sorted(cells) == sorted(CLUSTER)]
    check(clusters and len(complete) == len(clusters), f"general set: {len(complete)} of {len(clusters)} clusters complete")

    band = round((float(settings["RIM_HALO_PIN"]) + float(settings["RIM_SPARE_PIN_BAND"])) * dbu)
    bands = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            if inst.getOrient() == "R0":
                bands.append((box.xMin(), box.yMin() - band, box.xMax(), box.yMin()))
            else:
                bands.append((box.xMin(), box.yMax(), box.xMax(), box.yMax() + band))
    intruders = []
    for cells in clusters.values():
        for inst in cells.values():
            box = inst.getBBox()
            for x0, y0, x1, y1 in bands:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    intruders.append(inst.getName())
    check(not intruders, f"no general spare in a macro's pin-access band ({len(intruders)} found"
          f"{': ' + intruders[0] if intruders else ''})")

    # Spares stay spares
    logic = [inst for cells in clusters.values() for kind, inst in cells.items() if kind != "flop"]
    logic += [inst for name, inst in insts.items() if re.match(r"^spare_b_(gate|buffer|delay|diode)_\d+$", name)]
    free = [inst for inst in logic if is_spare(inst)]
    untouched = [inst.getName() for inst in free if not inst.isDoNotTouch()]
    check(not untouched, f"unused spare gates are dont_touch ({len(untouched)} not"
          f"{': ' + untouched[0] if untouched else ''})")
    general_used = [inst.getName() for cells in clusters.values() for kind, inst in cells.items()
                    if kind != "flop" and not is_spare(inst)]
    check(len(general_used) == arguments.general_used,
          f"general spare gates in use: {len(general_used)}, expected {arguments.general_used}"
          f"{' (' + ', '.join(general_used) + ')' if general_used else ''}")
    flops = [cells["flop"] for cells in clusters.values() if "flop" in cells] + ([flag] if flag else [])
    unclocked = [inst.getName() for inst in flops
                 if inst.findITerm("CLK").getNet() is None or inst.findITerm("SCD").getNet() is None]
    check(flops and not unclocked, f"{len(flops)} spare flip-flops clocked and stitched ({len(unclocked)} not)")

    ties = [inst for name, inst in insts.items() if re.match(r"^spare_.*_tie_\d+$", name)]
    print(f"note  {len(logic)} spare gates ({len(free)} unused), {len(flops)} spare flip-flops, {len(ties)} tie cells")
    print(f"note  {len(clusters)} general clusters on a {settings['RIM_SPARE_PITCH']} um grid")

    if arguments.list:
        with open(arguments.list, "w") as target:
            target.write("instance\tmaster\tx_um\ty_um\tstate\n")
            for inst in sorted(logic + flops + ties, key=lambda item: item.getName()):
                x, y = center(inst)
                state = "spare" if inst in free else ("tie" if inst in ties else ("flop" if inst in flops else "used"))
                target.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{x / dbu:.2f}\t{y / dbu:.2f}\t{state}\n")

    if arguments.boxes:
        with open(arguments.boxes, "w") as target:
            for inst in logic + flops:
                x, y = center(inst)
                target.write(f"spare {x / dbu - 6:.2f} {y / dbu - 6:.2f} {x / dbu + 6:.2f} {y / dbu + 6:.2f}\n")

    print(f"{len(failures)} failed" if failures else "spare cells as planned")
    sys.exit(1 if failures else 0)


main()
