#!/usr/bin/env python3
# ============================================================================
# check_clock_lead.py : SRAM clock lead on its registers, and SRAM hold
# ============================================================================
# Run as: openroad -no_init -exit -python scripts/check_clock_lead.py [options] LAYOUT.odb
import argparse
import os
import re
import sys
import tempfile

import odb
from openroad import Design, Tech

CORNERS = ["slow", "fast"]
MAX_DEPTH = 30

TCL_PROCS = r"""
proc lead_clock_arrival {name corner} {
    set pin [get_pins $name]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) .*\(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    $paths finish
    return $latest
}

proc lead_hold_slack {name corner} {
    set pin [get_pins $name]
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
                    set slack [$path slack]
                    if {$slack < 1e20 && ($worst eq "" || $slack < $worst)} {
                        set worst $slack
                    }
                }
            }
            $paths finish
        }
    }
    return [expr {$worst eq "" ? "" : $worst * 1e9}]
}
"""


def tcl(design, command):
    design.evalTclString(command)


def value(design, command):
    text = design.evalTclString(command)
    return float(text) if text not in ("", None) else None


def load(design, layout, sdc):
    for key in ("SLOW_LIB_FILES", "FAST_LIB_FILES", "PLATFORM_DIR"):
        if not os.environ.get(key):
            sys.exit(f"check_clock_lead: {key} is not set; run through make")
    tcl(design, "define_corners " + " ".join(CORNERS))
    for corner in CORNERS:
        for library in os.environ[f"{corner.upper()}_LIB_FILES"].split():
            tcl(design, f"read_liberty -corner {corner} {library}")
    tcl(design, f"read_db {layout}")
    tcl(design, f"source {os.environ['PLATFORM_DIR']}/setRC.tcl")
    os.environ.setdefault("RIM_MODE", "func")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {sdc}")


def routed(block):
    return any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())


def annotate(design, block, late=None, early=None):
    if late or early:
        for bound, folder in (("max", late), ("min", early)):
            for corner in CORNERS:
                spef = os.path.join(folder, f"final_{corner}.spef")
                if not os.path.exists(spef):
                    sys.exit(f"check_clock_lead: {spef} does not exist")
                tcl(design, f"read_spef -corner {corner} -{bound} {spef}")
        return f"bounded, late {late}, early {early}"
    if not routed(block):
        tcl(design, "estimate_parasitics -placement")
        return "placement estimate"
    spef = tempfile.NamedTemporaryFile(suffix=".spef", delete=False).name
    tcl(design, "define_process_corner -ext_model_index 0 X")
    tcl(design, f"extract_parasitics -ext_model_file {os.environ['PLATFORM_DIR']}/rcx_patterns.rules")
    tcl(design, f"write_spef {spef}")
    for corner in CORNERS:
        tcl(design, f"read_spef -corner {corner} {spef}")
    os.unlink(spef)
    return "extracted, nominal rules at both corners"


def registers_on(design, iterm, forward):
    # Flip-flops reached from a macro pin through combinational cells only
    found = set()
    visited = set()
    frontier = [iterm]
    for _ in range(MAX_DEPTH):
        following = []
        for current in frontier:
            net = current.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getId() in visited:
                continue
            visited.add(net.getId())
            for other in net.getITerms():
                inst = other.getInst()
                master = inst.getMaster()
                if other.isOutputSignal() == forward or master.isBlock():
                    continue
                if design.isSequential(master):
                    clock = inst.findITerm("CLK")
                    if clock is not None and not master.getName().startswith("sg13g2_slgcp"):
                        found.add(f"{inst.getName()}/CLK")
                    continue
                following += [pin for pin in inst.getITerms()
                              if pin.getSigType() not in ("POWER", "GROUND") and pin.isOutputSignal() == forward]
        frontier = following
        if not frontier:
            break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--sdc", default="constraints/rim.sdc")
    parser.add_argument("--expect-lead", type=float, default=1.0, help="ns, slow corner")
    parser.add_argument("--tolerance", type=float, default=0.3, help="ns either side of the expected lead")
    parser.add_argument("--spef-max", help="folder of final_slow.spef and final_fast.spef for late paths")
    parser.add_argument("--spef-min", help="folder of the same for early paths")
    parser.add_argument("--threads", type=int)
    arguments = parser.parse_args()
    if bool(arguments.spef_max) != bool(arguments.spef_min):
        sys.exit("check_clock_lead: --spef-max and --spef-min go together")

    for path in (arguments.odb, arguments.sdc):
        if not os.path.exists(path):
            sys.exit(f"check_clock_lead: {path} does not exist")
    sdc_text = open(arguments.sdc).read()

    tech = Tech()
    design = Design(tech)
    if arguments.threads:
        tcl(design, f"set_thread_count {arguments.threads}")
    load(design, arguments.odb, arguments.sdc)
    block = design.getBlock()
    parasitics = annotate(design, block, arguments.spef_max, arguments.spef_min)
    tcl(design, TCL_PROCS)
    tcl(design, "sta::worst_slack -max")

    failures = []
    low = arguments.expect_lead - arguments.tolerance
    high = arguments.expect_lead + arguments.tolerance
    print(f"Parasitics: {parasitics}; mode {os.environ['RIM_MODE']}")
    print(f"Lead window at slow: {low:.2f} to {high:.2f} ns")
    print()
    print(f"{'Macro clock pin':<24} {'Registers':>9} {'Arrival slow':>12} {'Lead slow':>9} {'Lead fast':>9} "
          f"{'Hold slow':>9} {'Hold fast':>9}")

    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if not macros:
        sys.exit("check_clock_lead: the layout holds no macro")
    register_arrival = {}
    for macro in macros:
        registers = set()
        hold = {corner: None for corner in CORNERS}
        for iterm in macro.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None or name.endswith("CLK"):
                continue
            registers |= registers_on(design, iterm, forward=iterm.isOutputSignal())
            if iterm.isInputSignal():
                for corner in CORNERS:
                    slack = value(design, f"lead_hold_slack {{{macro.getName()}/{name}}} {corner}")
                    if slack is not None and (hold[corner] is None or slack < hold[corner]):
                        hold[corner] = slack
        if not registers:
            failures.append(f"{macro.getName()} drives and captures no register")
            continue
        mean = {}
        for corner in CORNERS:
            arrivals = []
            for register in registers:
                key = (register, corner)
                if key not in register_arrival:
                    register_arrival[key] = value(design, f"lead_clock_arrival {{{register}}} {corner}")
                if register_arrival[key] is not None:
                    arrivals.append(register_arrival[key])
            if not arrivals:
                failures.append(f"{macro.getName()}: no propagated clock reaches its registers at {corner}")
                mean[corner] = None
            else:
                mean[corner] = sum(arrivals) / len(arrivals)
        for corner in CORNERS:
            if hold[corner] is None:
                failures.append(f"{macro.getName()}: no hold check at {corner}")
            elif hold[corner] < 0:
                failures.append(f"{macro.getName()}: hold misses by {-hold[corner]:.3f} ns at {corner}")
        for iterm in macro.getITerms():
            name = iterm.getMTerm().getName()
            if not name.endswith("CLK") or iterm.getNet() is None:
                continue
            pin = f"{macro.getName()}/{name}"
            arrival = {corner: value(design, f"lead_clock_arrival {{{pin}}} {corner}") for corner in CORNERS}
            if None in arrival.values() or None in mean.values():
                failures.append(f"{pin}: no propagated clock arrival")
                continue
            lead = {corner: mean[corner] - arrival[corner] for corner in CORNERS}
            print(f"{pin:<24} {len(registers):>9} {arrival['slow']:>12.3f} {lead['slow']:>9.3f} {lead['fast']:>9.3f} "
                  f"{hold['slow'] if hold['slow'] is not None else float('nan'):>9.3f} "
                  f"{hold['fast'] if hold['fast'] is not None else float('nan'):>9.3f}")
            if not low <= lead["slow"] <= high:
                failures.append(f"{pin}: lead {lead['slow']:.3f} ns at slow is outside {low:.2f} to {high:.2f}")

    print()
    if re.search(r"set_max_transition\b[^\n]*-clock_path", sdc_text):
        print("note: clock-path slew is judged against the SDC's limit by scripts/check_clock_slew.py, not here")
    else:
        print("note: the SDC sets no clock-path slew limit, so clock slew is not checked here")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(failures)} failed" if failures else "clock lead and SRAM hold met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
