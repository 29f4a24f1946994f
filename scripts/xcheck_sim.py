#!/usr/bin/env python3
# ============================================================================
# xcheck_sim.py : four-state reset simulation of the netlist
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift_sim import (CELL_MODELS, MACROS, ROOT, SRAM_MODELS, CheckError, Connectivity, Netlist,
                            cell_models, cell_outputs, simulate, top_module, write_netlist)

BENCH = ROOT / "tb" / "netlist" / "xcheck_reset_tb.sv"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "hreadyout", "hresp", "irq",
                   "bist_done", "bist_fail"]
BEAT_OUTPUTS = ["m_axis_tdata", "m_axis_tuser"]
SELFTEST_OUTPUT = "bist_done"


# ============================================================================
# Deliberate fault for the selftest
# ============================================================================

def driving_register(netlist, outputs, port):
    """The flip-flop whose output reaches a top-level port through buffers and hierarchy."""
    module_outputs = dict(outputs)
    for module in netlist.modules.values():
        module_outputs[module.name] = {name for name, direction in module.directions.items() if direction == "output"}
    connectivity = {}
    module = top_module(netlist)
    bit = port
    parents = []
    seen = set()
    while (module.name, bit) not in seen:
        seen.add((module.name, bit))
        if module.name not in connectivity:
            connectivity[module.name] = Connectivity(module, module_outputs)
        driver = connectivity[module.name].driver.get(bit)
        if driver is None:
            raise CheckError("net %s in %s has no driver" % (bit, module.name))
        source, pin = driver
        if source == "port":
            if not parents:
                raise CheckError("%s is driven from input %s" % (port, bit))
            index = module.bits(pin).index(bit)
            module, instance = parents.pop()
            bit = instance.pins[pin][index]
        elif source == "assign":
            bit = pin
        elif source.cell in netlist.modules:
            index = source.pins[pin].index(bit)
            parents.append((module, source))
            module = netlist.modules[source.cell]
            bit = module.bits(pin)[index]
        elif "CLK" in source.pins and "RESET_B" in source.pins:
            return module, source
        elif source.cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            bit = source.pins["A"][0]
        else:
            raise CheckError("%s is driven by %s %s, not a flip-flop or buffer" % (port, source.cell, source.name))
    raise CheckError("%s is driven through a loop at %s" % (port, bit))


def tie_off_reset(netlist, outputs, port, work):
    """Copy the netlist with the reset of the flip-flop behind a port tied inactive."""
    module, instance = driving_register(netlist, outputs, port)
    statement = netlist.text[instance.start:instance.end]
    edited, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
    if count != 1:
        raise CheckError("cannot edit the reset of %s" % instance.name)
    path = Path(work) / "netlist_no_reset.v"
    path.write_text(netlist.text[:instance.start] + edited + netlist.text[instance.end:])
    return path, "reset of %s (%s, in %s) tied high" % (instance.name, instance.cell, module.name)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reset the netlist from unknown state and look for X on control outputs.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", default="build/rim/synth.v", help="netlist to simulate as it is")
    source.add_argument("--db", help="OpenROAD database to write the netlist from")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--break", dest="fault", action="store_true",
                        help="tie off the reset of the flip-flop behind %s and require that output to fail" % SELFTEST_OUTPUT)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        netlist_path = write_netlist(arguments.db, work) if arguments.db else Path(arguments.netlist)
        if not netlist_path.is_file():
            raise CheckError("netlist missing: %s" % netlist_path)
        description = None
        if arguments.fault:
            outputs = cell_outputs(CELL_MODELS, *[SRAM_MODELS / (macro + ".v") for macro in MACROS])
            netlist_path, description = tie_off_reset(Netlist(netlist_path), outputs, SELFTEST_OUTPUT, work)
            print("Fault: %s" % description)

        memories = [SRAM_MODELS / (macro + ".v") for macro in MACROS] + [SRAM_MODELS / core for core in SRAM_CORES]
        sources = [BENCH] + cell_models(work) + memories + [netlist_path]
        lines, compile_seconds, run_seconds = simulate(sources, "xcheck_reset_tb", [], work, "xcheck", 600,
                                                       defines=["FUNCTIONAL"])
    except CheckError as error:
        print("four-state reset simulation could not run: %s" % error)
        return 2

    signals = {}
    reads = []
    resets = {}
    cycles = None
    for line in lines:
        fields = line.split()
        if fields[:2] == ["XCHECK", "SIGNAL"] and len(fields) == 6:
            signals[fields[2]] = (int(fields[3]), int(fields[4]), float(fields[5]))
        elif fields[:2] == ["XCHECK", "READ"] and len(fields) == 7:
            reads.append(fields[2:])
        elif fields[:2] == ["XCHECK", "RESET"] and len(fields) == 5:
            resets[fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[:2] == ["XCHECK", "CYCLES"] and len(fields) == 4:
            cycles = (int(fields[2]), int(fields[3]))
    if ("XCHECK DONE" not in lines or sorted(signals) != sorted(CONTROL_OUTPUTS + BEAT_OUTPUTS) or len(reads) != 4
            or sorted(resets) != ["hresetn", "rst_dsp_n"] or cycles is None):
        print("four-state reset simulation could not run: it ended early or printed unreadable lines (log %s)"
              % (work / "xcheck.log"))
        return 2

    problems = []
    print("Netlist       %s" % netlist_path)
    print("Simulation    Icarus compile %.0f s, run %.0f s, total %.0f s"
          % (compile_seconds, run_seconds, time.time() - started))
    for name in ("rst_dsp_n", "hresetn"):
        print("%-13s low from %.3f ns to %.3f ns" % (name, *resets[name]))
    print("After reset   %d clk_dsp and %d hclk cycles; outputs sampled from each reset's assertion" % cycles)
    print()
    print("%-14s %8s %8s  %s" % ("output", "samples", "X or Z", "first at"))
    for name in CONTROL_OUTPUTS + BEAT_OUTPUTS:
        count, unknown, first = signals[name]
        print("%-14s %8d %8d  %s" % (name, count, unknown, "%.3f ns" % first if unknown else "-"))
        if name in CONTROL_OUTPUTS and count == 0:
            problems.append("%s was never sampled" % name)
        if unknown:
            problems.append("%s is X or Z in %d of %d samples from %.3f ns" % (name, unknown, count, first))
    print("m_axis_tdata and m_axis_tuser are judged only while m_axis_tvalid is high.")
    print()
    print("%-8s %8s %10s %10s %6s" % ("read", "address", "data", "expected", "waits"))
    for name, address, data, expected, waits in reads:
        print("%-8s %8s %10s %10s %6s" % (name, address, data, expected, waits))
        if data != expected:
            problems.append("read of %s at 0x%s returned %s, expected %s" % (name, address, data, expected))
        if waits != "0":
            problems.append("read of %s at 0x%s waited %s cycles" % (name, address, waits))
    print()
    for problem in problems:
        print("FAIL %s" % problem)

    if arguments.fault:
        if any(problem.startswith(SELFTEST_OUTPUT + " ") for problem in problems):
            print("SELFTEST PASS: %s is unknown after the fault (%s)" % (SELFTEST_OUTPUT, description))
            return 0
        print("SELFTEST FAIL: %s stayed known after the fault (%s)" % (SELFTEST_OUTPUT, description))
        return 1
    print("XCHECK %s: %d control outputs, 4 register reads" % ("FAIL" if problems else "PASS", len(CONTROL_OUTPUTS)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
