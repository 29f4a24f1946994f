#!/usr/bin/env python3
# ============================================================================
# check_filled_timing.py : bounded timing with fill against its targets
# ============================================================================
# Run as: python3 scripts/check_filled_timing.py judge --build FOLDER
#    and: python3 scripts/check_filled_timing.py lead [options] LAYOUT.odb
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
FILL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
NUMBER = r"(-?\d+\.\d+)"


class Unreadable(Exception):
    pass


def read_lines(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as report:
        return report.read().splitlines()


def match(pattern, line, path):
    found = re.fullmatch(pattern, line)
    if not found:
        raise Unreadable(f"{path}: unparsed line: {line}")
    return found.groups()


class Judge:
    def __init__(self):
        self.failures = []

    def figure(self, verdict, name, value, limit=""):
        print(f"{verdict:<5} {name:<44} {value:>22}  {limit}".rstrip())
        if verdict == "FAIL":
            self.failures.append(name)

    def target(self, name, value, unit, passed, limit):
        self.figure("pass" if passed else "FAIL", name, f"{value} {unit}".strip(), limit)

    def info(self, name, value):
        self.figure("info", name, value)


# ============================================================================
# Fill and extraction
# ============================================================================

def judge_extraction(judge, build):
    path = os.path.join(build, "filled", "extraction.txt")
    lines = read_lines(path)
    if not lines or not lines[0].startswith("# "):
        raise Unreadable(f"{path}: no title line")
    drawn_md5 = compared = None
    layers = {}
    near = {}
    times = {}
    form = None
    for line in lines[1:]:
        if line.startswith("shapes "):
            _, drawn_md5 = match(r"shapes\s+(\S+)\s+md5 ([0-9a-f]{32})", line, path)
        elif line.startswith("layer "):
            layer, count, area, share = match(r"layer\s+(\S+)\s+(\d+) shapes\s+(\d+\.\d+) um2\s+(\d+\.\d+)% of the die",
                                              line, path)
            layers[layer] = (int(count), float(share))
        elif line.startswith("form "):
            (form,) = match(r"form\s+(wires|objects)", line, path)
        elif line.startswith("spacing "):
            layer, crowded, count, space = match(
                r"spacing\s+(\S+)\s+(\d+) of\s+(\d+) shapes nearer than (\d+\.\d+) um to drawn metal: "
                r"signal \d+ supply \d+ cell \d+ port \d+", line, path)
            near[layer] = (int(crowded), float(space))
        elif line.startswith("compared "):
            (compared,) = match(r"compared (\d+) drawn shapes on the fill layers", line, path)
        elif line.startswith("near "):
            match(r"near\s+\S+(\s+-?\d+\.\d+){4}\s+\d+\.\d+ um from (signal net|supply net|cell|port) .+", line, path)
        elif line.startswith("time "):
            step, minutes = match(r"time\s+(\S+)\s+(\d+\.\d+) min", line, path)
            times[step] = float(minutes)
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")

    missing = [layer for layer in FILL_LAYERS if layer not in layers or layer not in near]
    steps = sorted(times) == ["draw", "extract", "session", "spacing"]
    if drawn_md5 is None or form is None or compared is None or missing or not steps:
        raise Unreadable(f"{path}: a section is missing (shapes, form, layers {missing}, or a step time)")

    # The timing must read exactly the fill that the GDS stage merges, as it
    # stands now
    inputs = read_lines(os.path.join(build, "inputs.md5"))
    copied_md5, source = inputs[-1].split(None, 1)
    with open(source, "rb") as fill:
        source_md5 = hashlib.md5(fill.read()).hexdigest()
    judge.info("fill file", source)
    judge.target("fill file md5, drawn", drawn_md5, "", drawn_md5 == copied_md5 == source_md5,
                 f"copied {copied_md5[:8]}, now {source_md5[:8]}")
    judge.target("fill drawn as", form, "", form == "wires", "wires of the ground net metal_fill")
    judge.target("drawn shapes compared with the fill", compared, "", int(compared) > 0, "more than 0")
    for layer in FILL_LAYERS:
        count, share = layers[layer]
        crowded, space = near[layer]
        judge.info(f"fill {layer} shapes", f"{count} ({share:.2f}% of die)")
        judge.target(f"fill {layer} nearer than {space:.2f} um to metal", crowded, "shapes", crowded == 0, "limit 0")
    for step in ["draw", "spacing", "extract", "session"]:
        judge.info(f"time extraction step {step}", f"{times[step]:.2f} min")


def judge_seen(judge, build):
    path = os.path.join(build, "seen.txt")
    lines = read_lines(path)
    filled = None
    for line in lines:
        if not line.strip() or line.startswith("case ") or re.fullmatch(r"none\s+\d+\.\d+ fF\s+\d+\.\d+ pF", line):
            continue
        if re.fullmatch(r"\s+largest gain \S+ \d+\.\d+ to \d+\.\d+ fF", line):
            continue
        if line.startswith("FAIL"):
            judge.figure("FAIL", "extraction sees the fill", line)
            continue
        net, total, gaining = match(r"filled\s+\d+\.\d+ fF\s+([-+]\d+\.\d+)%\s+\d+\.\d+ pF\s+([-+]\d+\.\d+)%\s+(\d+)",
                                    line, path)
        filled = (float(net), float(total), int(gaining))
    if filled is None:
        raise Unreadable(f"{path}: no line for the filled extraction")
    net, total, gaining = filled
    judge.target("extraction sees the fill, chosen net", f"{net:+.1f}", "%", net > 0.1, "more than +0.1%")
    judge.target("extraction sees the fill, all nets", f"{total:+.2f}", "%", total > 0.1, "more than +0.1%")
    judge.info("nets gaining capacitance", str(gaining))


# ============================================================================
# Timing sessions
# ============================================================================

def read_session(path, mode, corner):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("# "):
        raise Unreadable(f"{path}: no title line")
    session = {"paths": [], "unannotated": {}, "latency": {}}
    for line in lines[1:]:
        key = line.split(None, 1)[0] if line.strip() else ""
        if key == "session":
            found = match(r"session\s+(\S+) (\S+)", line, path)
            if found != (mode, corner):
                raise Unreadable(f"{path}: session {found} where {mode} {corner} was expected")
            session["session"] = found
        elif key in ("late", "early"):
            (session[key],) = match(rf"{key}\s+(\S+)", line, path)
        elif key == "unannotated":
            bound, drivers, loaded = match(r"unannotated\s+(late|early)\s+drivers\s+(\d+)\s+with a load (\d+)", line, path)
            session["unannotated"][bound] = int(loaded)
        elif key in ("setup", "hold"):
            wns, tns, violating = match(rf"{key}\s+WNS\s+{NUMBER} ns\s+TNS\s+{NUMBER} ns\s+violating (\d+)", line, path)
            session[key] = (float(wns), float(tns), int(violating))
        elif key in ("slew", "capacitance"):
            (over,) = match(rf"{key}\s+pins over (\d+)", line, path)
            session[key] = int(over)
        elif key == "latency":
            clock, registers, low, mean, high = match(
                rf"latency\s+(\S+)\s+registers\s+(\d+)\s+min {NUMBER} mean {NUMBER} max {NUMBER} ns", line, path)
            session["latency"][clock] = (int(registers), float(low), float(mean), float(high))
        elif key == "path":
            rank, slack, start, end = match(rf"path\s+(\d+)\s+{NUMBER} ns\s+(\S+)\s+(\S+)", line, path)
            session["paths"].append((int(rank), float(slack), start, end))
        elif key == "time":
            (minutes,) = match(r"time\s+session (\d+\.\d+) min", line, path)
            session["time"] = float(minutes)
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    needed = ["session", "late", "early", "setup", "hold", "slew", "capacitance", "time"]
    missing = [key for key in needed if key not in session]
    if missing or sorted(session["unannotated"]) != ["early", "late"] or "clk_dsp" not in session["latency"] \
            or not session["paths"]:
        raise Unreadable(f"{path}: missing {missing or 'annotation, latency or path lines'}")
    return session


def judge_sessions(judge, build, unfilled_build):
    sessions = {}
    unfilled = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"summary_{mode}_{corner}.txt"
            sessions[(mode, corner)] = read_session(os.path.join(build, name), mode, corner)
            if unfilled_build:
                unfilled[(mode, corner)] = read_session(os.path.join(unfilled_build, name), mode, corner)

    for (mode, corner), session in sessions.items():
        late = os.path.join(build, "filled", f"final_{corner}.spef")
        early = os.path.join(build, "none", f"final_{corner}.spef")
        bounded = os.path.samefile(session["late"], late) and os.path.samefile(session["early"], early)
        judge.target(f"{mode} {corner} bounds", "filled late, unfilled early", "", bounded, "")
        for bound in ["late", "early"]:
            loaded = session["unannotated"][bound]
            judge.target(f"{mode} {corner} {bound} drivers unannotated", loaded, "", loaded == 0, "limit 0")
        if unfilled:
            reference = unfilled[(mode, corner)]
            plain = os.path.samefile(reference["late"], early) and os.path.samefile(reference["early"], early)
            judge.target(f"{mode} {corner} unfilled reference", "unfilled late and early", "", plain, "")

    for check, judged in [("setup", "slow"), ("hold", "fast")]:
        for mode in MODES:
            for corner in CORNERS:
                wns, tns, violating = sessions[(mode, corner)][check]
                name = f"{mode} {corner} {check} WNS"
                reference = ""
                if unfilled:
                    reference = f"unfilled {unfilled[(mode, corner)][check][0]:+.3f} ns"
                if corner == judged:
                    judge.target(name, f"{wns:+.3f}", "ns", wns >= 0, f"limit 0 ns  {reference}")
                else:
                    judge.figure("info", name, f"{wns:+.3f} ns", reference)
                reference = ""
                if unfilled:
                    reference = f"unfilled {unfilled[(mode, corner)][check][1]:.3f} ns"
                judge.figure("info", f"{mode} {corner} {check} TNS", f"{tns:.3f} ns, {violating} endpoints", reference)

    for (mode, corner), session in sessions.items():
        for limit in ["slew", "capacitance"]:
            judge.target(f"{mode} {corner} pins over {limit} limit", session[limit], "", session[limit] == 0, "limit 0")

    for (mode, corner), session in sessions.items():
        for clock, (registers, low, mean, high) in session["latency"].items():
            reference = ""
            if unfilled:
                reference = f"unfilled {unfilled[(mode, corner)]['latency'][clock][2]:.3f} ns"
            judge.figure("info", f"{mode} {corner} {clock} late latency mean", f"{mean:.3f} ns", reference)

    for rank, slack, start, end in sessions[("func", "slow")]["paths"]:
        judge.info(f"func slow setup path {rank}", f"{slack:+.3f} ns")
        print(f"      {'':<10} from {start}")
        print(f"      {'':<10} to   {end}")
    if unfilled:
        for rank, slack, start, end in unfilled[("func", "slow")]["paths"]:
            judge.info(f"func slow setup path {rank}, unfilled", f"{slack:+.3f} ns")
            print(f"      {'':<10} from {start}")
            print(f"      {'':<10} to   {end}")

    for (mode, corner), session in sessions.items():
        judge.info(f"time timing {mode} {corner}", f"{session['time']:.2f} min")


# ============================================================================
# SRAM clock lead and macro hold
# ============================================================================

def read_lead(path):
    lines = read_lines(path)
    lead = {"leads": [], "holds": {"slow": [], "fast": []}, "failures": []}
    window = verdict = minutes = status = None
    table = False
    for line in lines:
        if line.startswith("Parasitics:"):
            if "bounded" not in line:
                raise Unreadable(f"{path}: the lead was not measured in bounds: {line}")
        elif line.startswith("Lead window at slow:"):
            window = tuple(float(value) for value in match(rf"Lead window at slow: {NUMBER} to {NUMBER} ns", line, path))
        elif line.startswith("Macro clock pin"):
            table = True
        elif not line.strip() or line.startswith("note: "):
            continue
        elif line.startswith("FAIL  "):
            lead["failures"].append(line[6:])
        elif line == "clock lead and SRAM hold met" or re.fullmatch(r"\d+ failed", line):
            verdict = line
        elif line.startswith("time "):
            (minutes,) = match(r"time\s+session (\d+\.\d+) min", line, path)
        elif line.startswith("exit "):
            (status,) = match(r"exit\s+(\d+)", line, path)
        elif table:
            pin, registers, arrival, lead_slow, lead_fast, hold_slow, hold_fast = match(
                r"(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+|nan)\s+(-?\d+\.\d+|nan)",
                line, path)
            lead["leads"].append(float(lead_slow))
            lead["holds"]["slow"].append(float(hold_slow))
            lead["holds"]["fast"].append(float(hold_fast))
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if window is None or verdict is None or minutes is None or status is None or not lead["leads"]:
        raise Unreadable(f"{path}: the lead check did not run to its verdict")
    lead.update(window=window, verdict=verdict, minutes=float(minutes), status=status)
    return lead


def judge_lead(judge, build, mode, unfilled_build):
    lead = read_lead(os.path.join(build, f"lead_{mode}.txt"))
    before = read_lead(os.path.join(unfilled_build, f"lead_{mode}.txt")) if unfilled_build else None

    def reference(text, figure):
        return f"{text}  unfilled {figure(before):.3f} ns" if before else text

    low, high = lead["window"]
    window = f"window {low:.2f} to {high:.2f} ns"
    for name, figure in [("least", lambda found: min(found["leads"])), ("most", lambda found: max(found["leads"]))]:
        value = figure(lead)
        judge.target(f"{mode} SRAM clock lead at slow, {name}", f"{value:.3f}", "ns", low <= value <= high,
                     reference(window, figure))
    for corner in CORNERS:
        figure = lambda found, corner=corner: min(found["holds"][corner])
        value = figure(lead)
        judge.target(f"{mode} macro hold at {corner}", f"{value:+.3f}", "ns", value >= 0,
                     reference("limit 0 ns", figure))
    for failure in lead["failures"]:
        judge.figure("FAIL", f"{mode} lead check", failure)
    judge.target(f"{mode} lead check verdict", lead["verdict"], "",
                 lead["verdict"] == "clock lead and SRAM hold met" and lead["status"] == "0", "")
    judge.info(f"time lead check {mode}", f"{lead['minutes']:.2f} min")


# ============================================================================
# Which bound each path reads
# ============================================================================

def judge_bounds(judge, build):
    path = os.path.join(build, "bounds.txt")
    lines = read_lines(path)
    if not lines or not lines[0].startswith("# "):
        raise Unreadable(f"{path}: no title line")
    timed = {}
    minutes = None
    for line in lines[1:]:
        if line.startswith("path "):
            match(r"path\s+(max|min)\s+\S+\s+\S+", line, path)
        elif line.startswith("timed "):
            case, side, arrival, required, slack = match(
                rf"timed\s+(unfilled|late|early)\s+(max|min)\s+arrival\s+{NUMBER} required\s+{NUMBER} slack\s+{NUMBER}",
                line, path)
            timed[(case, side)] = (float(arrival), float(required), float(slack))
        elif line.startswith("time "):
            (minutes,) = match(r"time\s+session (\d+\.\d+) min", line, path)
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if len(timed) != 6 or minutes is None:
        raise Unreadable(f"{path}: {len(timed)} of 6 timed paths")

    # The late bound must move the setup path's data arrival and leave the
    # hold path's alone, and the early bound the reverse.
    for case, moved, kept in [("late", "max", "min"), ("early", "min", "max")]:
        shift_moved = timed[(case, moved)][0] - timed[("unfilled", moved)][0]
        shift_kept = timed[(case, kept)][0] - timed[("unfilled", kept)][0]
        setup_name = "setup" if moved == "max" else "hold"
        other_name = "hold" if moved == "max" else "setup"
        judge.target(f"{case} bound moves the {setup_name} data arrival", f"{shift_moved:+.4f}", "ns", shift_moved > 0.0005,
                     "more than 0")
        judge.target(f"{case} bound keeps the {other_name} data arrival", f"{shift_kept:+.4f}", "ns",
                     abs(shift_kept) < 0.00005, "0")
        for side in ["max", "min"]:
            required = timed[(case, side)][1] - timed[("unfilled", side)][1]
            judge.info(f"{case} bound moves the {'setup' if side == 'max' else 'hold'} required time", f"{required:+.4f} ns")
    judge.info("time bounds session", f"{float(minutes):.2f} min")


def run_judge(arguments):
    judge = Judge()
    build = arguments.build
    parts = {
        "extraction": lambda: judge_extraction(judge, build),
        "seen": lambda: judge_seen(judge, build),
        "sessions": lambda: judge_sessions(judge, build, arguments.unfilled),
        "bounds": lambda: judge_bounds(judge, build),
        "lead": lambda: judge_lead(judge, build, "func", arguments.unfilled),
    }
    for name, part in parts.items():
        try:
            part()
        except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
            judge.figure("FAIL", f"report {name}", str(error))
    print()
    if judge.failures:
        print(f"FAIL  filled timing of {build}: {len(judge.failures)} figures missed or unread")
        return 1
    print(f"filled timing of {build}: every target met")
    return 0


# ============================================================================
# SRAM clock lead in bounds
# ============================================================================

def run_lead(arguments):
    for folder in (arguments.late, arguments.early):
        for corner in CORNERS:
            spef = os.path.join(folder, f"final_{corner}.spef")
            if not os.path.exists(spef):
                sys.exit(f"check_filled_timing: {spef} is missing")

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_lead.py")
    command = ["openroad", "-no_init", "-exit", "-python", script, "--sdc", arguments.sdc,
               "--threads", str(arguments.threads), "--spef-max", arguments.late, "--spef-min", arguments.early,
               arguments.odb]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"check_filled_timing: the lead check did not end within {arguments.timeout} s")

    # OpenROAD's banner comes before the check's own lines
    lines = result.stdout.splitlines()
    first = next((index for index, line in enumerate(lines) if line.startswith("Parasitics:")), None)
    with open(arguments.report, "w") as report:
        if first is not None:
            report.write("\n".join(lines[first:]) + "\n")
        print(f"time     session {(time.time() - start) / 60:.2f} min", file=report)
        print(f"exit     {result.returncode}", file=report)
    with open(arguments.report) as report:
        text = report.read()
    print(text)
    if result.stderr.strip():
        print(result.stderr, file=sys.stderr)

    # A miss is for the judge to report. Only a check that did not reach its
    # verdict stops here.
    if not re.search(r"^(clock lead and SRAM hold met|\d+ failed)$", text, re.MULTILINE):
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--build", required=True)
    judge.add_argument("--unfilled", help="folder of the same sessions with the unfilled extraction on both sides")
    lead = commands.add_parser("lead")
    lead.add_argument("odb")
    lead.add_argument("--late", required=True, help="folder of the filled final_slow.spef and final_fast.spef")
    lead.add_argument("--early", required=True, help="folder of the unfilled ones")
    lead.add_argument("--report", required=True)
    lead.add_argument("--threads", type=int, default=2)
    lead.add_argument("--sdc", default="constraints/rim.sdc")
    lead.add_argument("--timeout", type=int, default=1800, help="s")
    arguments = parser.parse_args()
    return run_judge(arguments) if arguments.command == "judge" else run_lead(arguments)


if __name__ == "__main__":
    sys.exit(main())
