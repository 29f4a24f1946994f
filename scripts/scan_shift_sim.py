#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan chain flush simulation of the netlist
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "PDK_ROOT-is-not-set")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

SCAN_BENCH = ROOT / "tb" / "netlist" / "scan_shift_tb.sv"
SCAN_STUBS = ROOT / "tb" / "netlist" / "scan_sram_stubs.sv"

CHAINS = 8
EXTRA_CYCLES = 16
Q_DELAY_NS = 0.1


class CheckError(Exception):
    """A check that could not run."""


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>\S)
""", re.S | re.X)


def constant_bits(text):
    width, value = text.replace(" ", "").split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += format(int(digit, 16), "0%db" % per_digit)
    width = int(width) if width else len(bits)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, net, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (net, index) for index in range(msb, lsb + step, step)]
        if net in self.ranges:
            return self.bits(net, self.ranges[net])
        return [net]


class Netlist:
    """Modules of a structural netlist, with every connection as a list of bits."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.modules = {}
        self._tokens = [(match.lastgroup, match.group(), match.start())
                        for match in TOKEN.finditer(self.text) if match.lastgroup != "comment"]
        self._index = 0
        while self._index < len(self._tokens):
            kind, value, _ = self._next()
            if value == "module":
                self._module()
            else:
                raise CheckError("%s: unexpected '%s' outside a module" % (self.path, value))
        del self._tokens

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def _next(self):
        if self._index >= len(self._tokens):
            raise CheckError("%s: unexpected end of file" % self.path)
        token = self._tokens[self._index]
        self._index += 1
        return token

    def _peek(self):
        return self._tokens[self._index][1] if self._index < len(self._tokens) else ""

    def _expect(self, symbol):
        kind, value, position = self._next()
        if value != symbol:
            line = self.text.count("\n", 0, position) + 1
            raise CheckError("%s:%d: expected '%s', found '%s'" % (self.path, line, symbol, value))

    def _range(self):
        self._expect("[")
        msb = int(self._next()[1])
        self._expect(":")
        lsb = int(self._next()[1])
        self._expect("]")
        return msb, lsb

    def _expression(self, module):
        kind, value, position = self._next()
        if value == "{":
            if self._tokens[self._index][0] == "number" and self._tokens[self._index + 1][1] == "{":
                count = int(self._next()[1])
                self._expect("{")
                bits = self._expression(module)
                self._expect("}")
                self._expect("}")
                return bits * count
            bits = self._expression(module)
            while self._peek() == ",":
                self._next()
                bits += self._expression(module)
            self._expect("}")
            return bits
        if kind == "constant":
            return constant_bits(value)
        if kind in ("name", "escaped"):
            net = self.identifier(value)
            if self._peek() == "[":
                self._next()
                msb = int(self._next()[1])
                lsb = msb
                if self._peek() == ":":
                    self._next()
                    lsb = int(self._next()[1])
                self._expect("]")
                return module.bits(net, (msb, lsb))
            return module.bits(net)
        line = self.text.count("\n", 0, position) + 1
        raise CheckError("%s:%d: cannot read expression at '%s'" % (self.path, line, value))

    def _declaration(self, module, keyword):
        select = self._range() if self._peek() == "[" else None
        while True:
            net = self.identifier(self._next()[1])
            if select is not None:
                module.ranges[net] = select
            if keyword in ("input", "output", "inout"):
                module.directions[net] = keyword
            if self._peek() != ",":
                break
            self._next()
        self._expect(";")

    def _module(self):
        module = Module(self.identifier(self._next()[1]))
        self.modules[module.name] = module
        if self._peek() == "(":
            self._next()
            while self._peek() != ")":
                if self._peek() == "[":
                    self._range()
                    continue
                token = self._next()[1]
                if token not in ("input", "output", "inout", "wire", ","):
                    module.ports.append(self.identifier(token))
            self._next()
        self._expect(";")

        while True:
            kind, value, position = self._next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self._declaration(module, value)
            elif value == "assign":
                left = self._expression(module)
                self._expect("=")
                right = self._expression(module)
                self._expect(";")
                if len(left) != len(right):
                    raise CheckError("%s: assign of %d bits from %d in %s" % (self.path, len(left), len(right), module.name))
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                instance = Instance(self.identifier(value), self.identifier(self._next()[1]), position)
                self._expect("(")
                while self._peek() != ")":
                    self._expect(".")
                    pin = self.identifier(self._next()[1])
                    self._expect("(")
                    instance.pins[pin] = [] if self._peek() == ")" else self._expression(module)
                    self._expect(")")
                    if self._peek() == ",":
                        self._next()
                self._next()
                self._expect(";")
                instance.end = self._tokens[self._index - 1][2] + 1
                module.instances.append(instance)
            else:
                line = self.text.count("\n", 0, position) + 1
                raise CheckError("%s:%d: cannot read statement at '%s'" % (self.path, line, value))


def cell_outputs(*paths):
    """Output pins of every module in the kit's Verilog models."""
    outputs = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError("kit model missing: %s" % path)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", Path(path).read_text(), re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


class Connectivity:
    """Drivers of every bit of one flat module."""

    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", port)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
        for instance in module.instances:
            if instance.cell not in outputs:
                raise CheckError("no model gives the pins of %s (%s)" % (instance.cell, instance.name))
            for pin in outputs[instance.cell]:
                for bit in instance.pins.get(pin, []):
                    self.driver[bit] = (instance, pin)


# ============================================================================
# Cell models
# ============================================================================

def cell_models(work):
    """The kit's cell models as zero-delay logic with a delay on register outputs.

    With zero delays, Icarus updates a register's output before a clock edge
    that has passed a few more buffers reaches the next register, which then
    takes the new bit. A small delay on Q orders the two events. The specify
    blocks hold only zero delays and timing checks, so they are dropped and
    their delayed inputs connected directly, which no Icarus version then
    leaves undriven.
    """
    for path in (CELL_MODELS, CELL_PRIMITIVES):
        if not path.is_file():
            raise CheckError("kit cell model missing: %s" % path)
    text = CELL_MODELS.read_text()
    registers = len(re.findall(r"^\s*ihp_(?:dff|latch)\w* \(int_fwire_IQ,", text, re.M))

    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^(\s*)wire ((?:delayed_\w+,\s*)*delayed_\w+);",
                  lambda match: match.group(0) + "".join("\n%sassign %s = %s;" % (match.group(1), name, name[len("delayed_"):])
                                                         for name in re.split(r",\s*", match.group(2))),
                  text, flags=re.M)
    text = re.sub(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #(%g) (\2, \3);" % Q_DELAY_NS, text, flags=re.M)

    delayed = len(re.findall(r"^\s*buf #\(\S+\) \(Q, int_fwire_IQ\);", text, re.M))
    declared = set(re.findall(r"\b(delayed_\w+)\b(?=[,;])", " ".join(re.findall(r"^\s*wire delayed_[^;]*;", text, re.M))))
    undriven = {name for name in set(re.findall(r"\bdelayed_\w+\b", text)) if "assign %s " % name not in text}
    if registers == 0 or delayed != registers or "specify" in text or undriven or not declared:
        raise CheckError("cannot make a functional copy of %s (%d of %d register outputs delayed, undriven %s)"
                         % (CELL_MODELS, delayed, registers, sorted(undriven)[:3]))
    path = Path(work) / "sg13g2_stdcell_functional.v"
    path.write_text("// Generated by scripts/scan_shift_sim.py from the kit's cell models: specify blocks removed,\n"
                    "// delayed inputs connected directly, %g ns on register outputs\n" % Q_DELAY_NS + text)
    return [CELL_PRIMITIVES, path]


# ============================================================================
# Tools
# ============================================================================

def run(command, log, timeout):
    """Run a tool, keep its log, and fail on a non-zero exit or a time-out."""
    tool = command[0]
    if shutil.which(tool) is None:
        raise CheckError("%s not found" % tool)
    started = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (tool, timeout, log))
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError("%s exited with %d (log %s):\n  %s" % (tool, status, log, "\n  ".join(tail)))
    return time.time() - started


def write_netlist(database, work):
    """Write the database's netlist with OpenROAD."""
    if not Path(database).is_file():
        raise CheckError("database missing: %s" % database)
    netlist = Path(work) / "netlist.v"
    netlist.unlink(missing_ok=True)
    script = Path(work) / "write_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (Path(database).resolve(), netlist.resolve()))
    log = Path(work) / "write_netlist.log"
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], log, 300)
    errors = [line for line in log.read_text().splitlines() if "[ERROR" in line]
    if errors or not netlist.is_file():
        raise CheckError("OpenROAD wrote no clean netlist from %s: %s" % (database, errors[0] if errors else "no file"))
    return netlist


def simulate(sources, top, plusargs, work, name, timeout, defines=()):
    """Compile with Icarus and run; return the simulation's output lines."""
    for source in sources:
        if not Path(source).is_file():
            raise CheckError("simulation source missing: %s" % source)
    binary = Path(work) / (name + ".vvp")
    binary.unlink(missing_ok=True)
    compile_seconds = run(["iverilog", "-g2012", "-gno-specify", "-o", str(binary), "-s", top]
                          + ["-D" + define for define in defines] + [str(source) for source in sources],
                          Path(work) / (name + "_compile.log"), timeout)
    log = Path(work) / (name + ".log")
    run_seconds = run(["vvp", "-n", str(binary)] + plusargs, log, timeout)
    return log.read_text().splitlines(), compile_seconds, run_seconds


# ============================================================================
# Chains in the netlist
# ============================================================================

def top_module(netlist):
    used = {instance.cell for module in netlist.modules.values() for instance in module.instances}
    tops = [name for name in netlist.modules if name not in used]
    if len(tops) != 1:
        raise CheckError("%s: expected one top module, found %s" % (netlist.path, tops or "none"))
    return netlist.modules[tops[0]]


def clock_port(connectivity, bit):
    """Clock port and inversion that reach a clock pin through buffers and gates."""
    inverted = False
    seen = set()
    while bit not in seen:
        seen.add(bit)
        driver = connectivity.driver.get(bit)
        if driver is None:
            return "undriven " + bit, inverted
        source, pin = driver
        if source == "port":
            return bit, inverted
        if source == "assign":
            bit = pin
        elif "GCLK" in source.pins and source.pins.get("CLK"):
            bit = source.pins["CLK"][0]
        elif source.cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) and source.pins.get("A"):
            inverted ^= source.cell.startswith("sg13g2_inv_")
            bit = source.pins["A"][0]
        else:
            return "%s %s" % (source.cell, source.name), inverted
    return "loop at " + bit, inverted


def trace_chains(netlist, outputs):
    """Follow each scan output back to its scan input; flip-flops in shift order."""
    top = top_module(netlist)
    connectivity = Connectivity(top, outputs)
    chains = {}
    problems = []
    owner = {}
    for chain in range(CHAINS):
        bit = "scan_out[%d]" % chain
        if bit not in top.bits("scan_out"):
            problems.append("chain %d: no port %s" % (chain, bit))
            continue
        flops = []
        flop_clocks = []
        lockups = 0
        inverted = False
        seen = set()
        problem = None
        while problem is None:
            if bit in seen:
                problem = "loop at net %s" % bit
                break
            seen.add(bit)
            driver = connectivity.driver.get(bit)
            if bit.startswith("1'b"):
                problem = "tied to %s" % bit
                break
            if driver is None:
                problem = "net %s has no driver" % bit
                break
            source, pin = driver
            if source == "port":
                if bit != "scan_in[%d]" % chain:
                    problem = "reaches input port %s" % bit
                break
            if source == "assign":
                bit = pin
                continue
            pins = source.pins
            if "SCD" in pins and "SCE" in pins:
                flops.append(source.name)
                inverted ^= pin == "Q_N"
                flop_clocks.append(clock_port(connectivity, pins["CLK"][0]) if pins.get("CLK") else ("no clock", False))
                next_pin = "SCD"
            elif source.cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                next_pin = "A"
            elif source.cell.startswith("sg13g2_inv_"):
                inverted = not inverted
                next_pin = "A"
            elif ("GATE_N" in pins or "GATE" in pins) and "D" in pins:
                lockups += 1
                flop_clocks.append("lockup")
                next_pin = "D"
            else:
                problem = "net %s is driven by %s %s, not a scan element" % (bit, source.cell, source.name)
                break
            if not pins.get(next_pin):
                problem = "%s %s has no %s connection" % (source.cell, source.name, next_pin)
                break
            bit = pins[next_pin][0]
        if problem:
            problems.append("chain %d: %s, after %d flip-flops from the output" % (chain, problem, len(flops)))
            continue

        flops.reverse()
        flop_clocks.reverse()
        for flop in flops:
            if flop in owner:
                problems.append("chain %d: %s is also on chain %d" % (chain, flop, owner[flop]))
            owner[flop] = chain
        chain_clocks = sorted({clock for clock in flop_clocks if clock != "lockup"})
        for previous, current in zip(flop_clocks, flop_clocks[1:]):
            if "lockup" not in (previous, current) and previous != current:
                problems.append("chain %d: clock changes from %s to %s without a lockup latch" % (chain, previous, current))
                break
        chains[chain] = {"flops": flops, "lockups": lockups, "inverted": inverted,
                         "clocks": [port + (" inverted" if negative else "") for port, negative in chain_clocks]}

    registers = [instance for instance in top.instances if "CLK" in instance.pins and "GCLK" not in instance.pins]
    plain = [instance.name for instance in registers if "SCD" not in instance.pins]
    off_chain = [instance.name for instance in registers if "SCD" in instance.pins and instance.name not in owner]
    if plain:
        problems.append("%d flip-flops without scan, e.g. %s" % (len(plain), plain[0]))
    if off_chain and len(chains) == CHAINS:
        problems.append("%d scan flip-flops on no chain, e.g. %s" % (len(off_chain), off_chain[0]))
    return chains, problems, len(registers)


def read_report(path):
    """Chains as the stitching stage reported them."""
    if not Path(path).is_file():
        raise CheckError("scan chain report missing: %s" % path)
    unescape = lambda name: re.sub(r"\\(.)", r"\1", name)
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.split()[0] == "chain":
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+) / (\S+)\s*$", line)
        if not match:
            raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
        chains[int(match.group(1))] = {"clock": match.group(2), "length": int(match.group(3)),
                                       "lockups": int(match.group(4)),
                                       "first": unescape(match.group(5)), "last": unescape(match.group(6))}
    return chains


def compare_report(traced, reported):
    problems = []
    for chain in range(CHAINS):
        if chain not in reported:
            problems.append("chain %d: not in the report" % chain)
            continue
        if chain not in traced:
            continue
        mine = traced[chain]
        theirs = reported[chain]
        if len(mine["flops"]) != theirs["length"]:
            problems.append("chain %d: %d flip-flops traced, %d reported" % (chain, len(mine["flops"]), theirs["length"]))
        if mine["lockups"] != theirs["lockups"]:
            problems.append("chain %d: %d lockup latches traced, %d reported" % (chain, mine["lockups"], theirs["lockups"]))
        if mine["flops"] and (mine["flops"][0], mine["flops"][-1]) != (theirs["first"], theirs["last"]):
            problems.append("chain %d: runs %s to %s, reported %s to %s"
                            % (chain, mine["flops"][0], mine["flops"][-1], theirs["first"], theirs["last"]))
        expected_clock = "hclk" if chain == CHAINS - 1 else "clk_dsp"
        if {clock.split()[0] for clock in mine["clocks"]} != {expected_clock} or theirs["clock"] != expected_clock:
            problems.append("chain %d: clocked by %s, reported %s, specified %s"
                            % (chain, ", ".join(mine["clocks"]) or "nothing", theirs["clock"], expected_clock))
    return problems


# ============================================================================
# Deliberate faults for the selftest
# ============================================================================

def break_chain(netlist, chains, fault, chain, work):
    """Copy the netlist with one scan connection broken in the middle of a chain."""
    flops = chains[chain]["flops"]
    flop = flops[-4] if fault == "scan-tie" else flops[len(flops) // 2]
    instance = next(instance for instance in top_module(netlist).instances if instance.name == flop)
    statement = netlist.text[instance.start:instance.end]
    if fault == "scan-in":
        data = re.search(r"\.D\(([^()]+)\)", statement)
        if not data:
            raise CheckError("%s has no data input to move its scan input to" % flop)
        edited, count = re.subn(r"\.SCD\([^()]*\)", lambda match: ".SCD(%s)" % data.group(1), statement)
        description = "scan input of %s moved to its data input net %s" % (flop, data.group(1).strip())
    elif fault == "scan-tie":
        edited, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", statement)
        description = "scan input of %s tied low" % flop
    else:
        edited, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", statement)
        description = "scan enable of %s tied low" % flop
    if count != 1:
        raise CheckError("cannot edit %s for the %s fault" % (flop, fault))
    path = Path(work) / ("netlist_%s.v" % fault.replace("-", "_"))
    path.write_text(netlist.text[:instance.start] + edited + netlist.text[instance.end:])
    return path, description


# ============================================================================
# Flush simulation
# ============================================================================

def flush(netlist_path, chains, lengths, work, seed):
    """Shift a pattern through every chain; return problems and run times."""
    if not lengths:
        raise CheckError("no chain to simulate")
    cycles = max(lengths.values()) + EXTRA_CYCLES
    generators = [random.Random("%d/%d" % (seed, chain)) for chain in range(CHAINS)]
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for generator in generators]
    if len({tuple(pattern) for pattern in patterns}) != CHAINS:
        raise CheckError("two chains drew the same pattern")
    stimulus = Path(work) / "scan_in.mem"
    stimulus.write_text("".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                                for cycle in range(cycles)))

    sources = [SCAN_BENCH, SCAN_STUBS] + cell_models(work) + [netlist_path]
    lines, compile_seconds, run_seconds = simulate(
        sources, "scan_shift_tb", ["+cycles=%d" % cycles, "+patterns=%s" % stimulus.resolve()],
        work, "scan_shift", 600)

    samples = {}
    problems = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["SCAN"] and len(fields) == 3 and fields[1].isdigit():
            samples[int(fields[1])] = fields[2]
        elif fields[:2] == ["SCAN", "ENABLE"]:
            problems.append("macro enable not held low in test mode: %s" % " ".join(fields[2:]))
    if "SCAN DONE" not in lines or len(samples) != cycles + 1 or any(len(value) != CHAINS for value in samples.values()):
        raise CheckError("simulation ended early or printed unreadable samples (log %s)" % (Path(work) / "scan_shift.log"))

    results = {}
    for chain, length in sorted(lengths.items()):
        inverted = chains.get(chain, {}).get("inverted", False)
        observed = [samples[cycle][CHAINS - 1 - chain] for cycle in range(cycles + 1)]
        expected = lambda cycle, delay: str(patterns[chain][cycle - delay] ^ inverted)
        unknown = [cycle for cycle in range(length, cycles + 1) if observed[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, cycles + 1) if observed[cycle] in "01" and observed[cycle] != expected(cycle, length)]
        results[chain] = {"length": length, "compared": cycles + 1 - length, "unknown": len(unknown), "wrong": len(wrong)}
        if unknown:
            problems.append("scan_out[%d]: X or Z in %d of %d cycles after the flush, first at cycle %d"
                            % (chain, len(unknown), cycles + 1 - length, unknown[0]))
        if wrong:
            follows = [delay for delay in range(cycles + 1 - EXTRA_CYCLES)
                       if all(observed[cycle] == expected(cycle, delay) for cycle in range(delay, cycles + 1))]
            problems.append("scan_out[%d]: %d of %d bits differ from scan_in[%d] delayed by %d cycles, first at cycle %d; %s"
                            % (chain, len(wrong), cycles + 1 - length, chain, length, wrong[0],
                               "it follows a delay of %d" % follows[0] if follows else "no delay fits"))
    return problems, results, cycles, compile_seconds, run_seconds


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the netlist in simulation.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="OpenROAD database to write the netlist from")
    source.add_argument("--netlist", help="netlist to simulate as it is")
    parser.add_argument("--report", help="stitching report (default: reports/scan_chains.txt beside the input)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="fault", choices=["scan-in", "scan-enable", "scan-tie"],
                        help="break one scan connection of chain 3 and require exactly that chain to fail")
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    given = Path(arguments.db or arguments.netlist)
    report = Path(arguments.report) if arguments.report else given.parent / "reports" / "scan_chains.txt"

    try:
        netlist_path = write_netlist(given, work) if arguments.db else given
        if not netlist_path.is_file():
            raise CheckError("netlist missing: %s" % netlist_path)
        outputs = cell_outputs(CELL_MODELS, *[SRAM_MODELS / (macro + ".v") for macro in MACROS])
        netlist = Netlist(netlist_path)
        description = None
        if arguments.fault:
            clean, problems, _ = trace_chains(netlist, outputs)
            if 3 not in clean:
                raise CheckError("chain 3 of the clean netlist cannot be traced: %s" % "; ".join(problems))
            netlist_path, description = break_chain(netlist, clean, arguments.fault, 3, work)
            print("Fault: %s" % description)
            netlist = Netlist(netlist_path)

        chains, problems, registers = trace_chains(netlist, outputs)
        reported = read_report(report)
        problems += compare_report(chains, reported)
        lengths = {chain: len(chains[chain]["flops"]) if chain in chains else reported[chain]["length"]
                   for chain in range(CHAINS) if chain in chains or chain in reported}
        flush_problems, results, cycles, compile_seconds, run_seconds = flush(netlist_path, chains, lengths, work, arguments.seed)
        problems += flush_problems
    except CheckError as error:
        print("scan shift simulation could not run: %s" % error)
        return 2

    print("Netlist       %s (%d flip-flops)" % (netlist_path, registers))
    print("Report        %s" % report)
    print("Shift         %d cycles at 40 ns, patterns from seed %d" % (cycles, arguments.seed))
    print("Run time      Icarus compile %.0f s, run %.0f s, total %.0f s"
          % (compile_seconds, run_seconds, time.time() - started))
    print()
    print("%-6s %-8s %7s %8s %8s %8s %8s  %s" % ("chain", "clock", "length", "reported", "lockups", "compared", "X", "differ"))
    for chain in range(CHAINS):
        traced = chains.get(chain)
        result = results.get(chain, {})
        print("%-6d %-8s %7s %8s %8s %8s %8s  %s" % (
            chain, ",".join(traced["clocks"]) if traced else "-", len(traced["flops"]) if traced else "-",
            reported.get(chain, {}).get("length", "-"), traced["lockups"] if traced else "-",
            result.get("compared", "-"), result.get("unknown", "-"), result.get("wrong", "-")))
    print()
    for problem in problems:
        print("FAIL %s" % problem)

    if arguments.fault:
        flagged = {chain for chain in range(CHAINS) if any(problem.startswith("scan_out[%d]" % chain) for problem in flush_problems)}
        if flagged == {3}:
            print("SELFTEST PASS: the simulation failed chain 3 alone after the fault (%s)" % description)
            return 0
        print("SELFTEST FAIL: the simulation flagged chains %s after a fault in chain 3" % (sorted(flagged) or "none"))
        return 1
    print("SCAN SHIFT %s: %d chains, %d flip-flops" % ("FAIL" if problems else "PASS", len(chains),
                                                       sum(len(chain["flops"]) for chain in chains.values())))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
