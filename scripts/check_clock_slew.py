#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py : clock-network pin slews against the clock-path limit
# ============================================================================
# Run as: python3 scripts/check_clock_slew.py --build FOLDER --limit NS
import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
SOURCES = ["both", "timing", "walk", "constant"]
CLASSES = ["port", "buffer", "inverter", "delay", "mux", "gate", "register", "latch", "macro", "diode", "other"]
LISTED = 10


class Unreadable(Exception):
    pass


def match(pattern, line, path):
    found = re.fullmatch(pattern, line)
    if not found:
        raise Unreadable(f"{path}: unparsed line: {line}")
    return found.groups()


class Judge:
    def __init__(self):
        self.failures = []

    def figure(self, verdict, name, value, limit=""):
        print(f"{verdict:<5} {name:<58} {value:>14}  {limit}".rstrip())
        if verdict == "FAIL":
            self.failures.append(name)

    def target(self, name, value, passed, limit):
        self.figure("pass" if passed else "FAIL", name, value, limit)

    def info(self, name, value):
        self.figure("info", name, value)


# ============================================================================
# Reports
# ============================================================================

def read_report(path, mode, corner):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise Unreadable(f"{path}: no title line")

    report = {"pins": {}}
    for line in lines[1:]:
        key = line.split(None, 1)[0] if line.strip() else ""
        if key == "pin":
            slew, source, kind, name = match(r"pin\s+(\d+\.\d+|none)\s+(\S+)\s+(\S+)\s+(\S+)", line, path)
            if source not in SOURCES or kind not in CLASSES or name in report["pins"]:
                raise Unreadable(f"{path}: unparsed line: {line}")
            report["pins"][name] = (None if slew == "none" else float(slew), source, kind)
        elif key == "session":
            found = match(r"session\s+(\S+) (\S+)", line, path)
            if found != (mode, corner):
                raise Unreadable(f"{path}: session {found} where {mode} {corner} was expected")
            report["session"] = found
        elif key in ("late", "early"):
            (report[key],) = match(rf"{key}\s+(\S+)", line, path)
        elif key == "unannotated":
            late, early = match(r"unannotated\s+late (\d+)\s+early (\d+)", line, path)
            report["unannotated"] = (int(late), int(early))
        elif key == "pins":
            counts = match(r"pins\s+timing (\d+)\s+walk (\d+)\s+read (\d+)", line, path)
            report["counts"] = tuple(int(count) for count in counts)
        elif key == "classes":
            found = re.findall(r"(\S+) (\d+)", line.split(None, 1)[1])
            if [kind for kind, _ in found] != CLASSES:
                raise Unreadable(f"{path}: unparsed line: {line}")
            report["classes"] = {kind: int(count) for kind, count in found}
        elif key == "time":
            (minutes,) = match(r"time\s+session (\d+\.\d+) min", line, path)
            report["time"] = float(minutes)
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")

    needed = ["session", "late", "early", "unannotated", "counts", "classes", "time"]
    missing = [key for key in needed if key not in report]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)} line")

    # The header counts must match the pin lines, so that a cut report is
    # caught
    pins = report["pins"]
    timing = sum(source in ("both", "timing") for _, source, _ in pins.values())
    walk = sum(source != "timing" for _, source, _ in pins.values())
    if report["counts"] != (timing, walk, len(pins)):
        raise Unreadable(f"{path}: header counts timing, walk, read {report['counts']} "
                         f"where the pin lines give {(timing, walk, len(pins))}")
    return report


# ============================================================================
# Judgement
# ============================================================================

def judge_report(judge, report, mode, corner, limit):
    case = f"{mode} {corner}"
    pins = report["pins"]
    timing, walk, read = report["counts"]

    # Late slews with fill, early ones without
    extraction = "final.spef" if corner == "typ" else f"final_{corner}.spef"
    folders = [os.path.basename(os.path.dirname(report[bound])) for bound in ("late", "early")]
    read_right = report["late"].endswith(f"filled/{extraction}") and report["early"].endswith(f"none/{extraction}")
    judge.target(f"{case} extraction late / early", " / ".join(folders), read_right,
                 f"filled / none, {extraction}")

    judge.target(f"{case} pins read", str(read), read > 0, f"timing {timing}, walk {walk}")
    late, early = report["unannotated"]
    judge.target(f"{case} clock drivers without parasitics", f"{late} / {early}", late == early == 0,
                 "late / early, limit 0")

    # A pin on the walk without a clock in timing is excused only by case
    # analysis. A pin with a clock that the walk did not reach is not.
    by_source = {source: sorted(name for name, (_, found, _) in pins.items() if found == source)
                 for source in SOURCES}
    for source, meaning in [("timing", "with a clock, off the walk"), ("walk", "on the walk, with no clock")]:
        judge.target(f"{case} pins {meaning}", str(len(by_source[source])), not by_source[source], "limit 0")
        for name in by_source[source][:LISTED]:
            judge.figure("FAIL", f"{case} {meaning}", name)
    if by_source["constant"]:
        judge.info(f"{case} pins on the walk held constant", str(len(by_source["constant"])))

    unread = sorted(name for name, (slew, _, _) in pins.items() if slew is None)
    judge.target(f"{case} pins with no slew", str(len(unread)), not unread, "limit 0")
    for name in unread[:LISTED]:
        judge.figure("FAIL", f"{case} no slew", name)

    slews = sorted(((slew, name) for name, (slew, _, _) in pins.items() if slew is not None), reverse=True)
    over = [(slew, name) for slew, name in slews if slew > limit]
    judge.target(f"{case} pins over {limit:.2f} ns", str(len(over)), not over, "limit 0")
    for slew, name in over[:LISTED]:
        judge.figure("FAIL", f"{case} {name}", f"{slew:.4f} ns", f"{pins[name][2]}, limit {limit:.2f} ns")
    if len(over) > LISTED:
        judge.info(f"{case} further pins over the limit", str(len(over) - LISTED))
    for slew, name in slews[len(over):len(over) + 3]:
        judge.info(f"{case} {name}", f"{slew:.4f} ns")
    judge.info(f"{case} session", f"{report['time']:.2f} min")


def judge_pin_sets(judge, reports):
    # The walk follows connectivity alone, so it must find the same pins in
    # every report. Within one mode the corner changes nothing that timing
    # propagates, so the pins read and their sources must agree too.
    first = next(iter(reports))
    walked = {key: {name for name, (_, source, _) in report["pins"].items() if source != "timing"}
              for key, report in reports.items()}
    for key, names in walked.items():
        if key == first:
            continue
        extra = sorted(names - walked[first])
        lost = sorted(walked[first] - names)
        judge.target(f"{' '.join(key)} walk against {' '.join(first)}", f"+{len(extra)} -{len(lost)}",
                     not extra and not lost, "same pins")
        for name in (extra + lost)[:LISTED]:
            judge.figure("FAIL", f"{' '.join(key)} walk differs", name)

    for mode in MODES:
        cases = [key for key in reports if key[0] == mode]
        if len(cases) < 2:
            continue
        sources = {key: {name: source for name, (_, source, _) in reports[key]["pins"].items()} for key in cases}
        for key in cases[1:]:
            differing = sorted(name for name in set(sources[key]) | set(sources[cases[0]])
                               if sources[key].get(name) != sources[cases[0]].get(name))
            judge.target(f"{' '.join(key)} pins against {' '.join(cases[0])}", str(len(differing)), not differing,
                         "same pins and sources")
            for name in differing[:LISTED]:
                judge.figure("FAIL", f"{' '.join(key)} pin differs", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of the reports slew_MODE_CORNER.txt")
    parser.add_argument("--limit", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    judge = Judge()
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.build, f"slew_{mode}_{corner}.txt")
            try:
                reports[(mode, corner)] = read_report(path, mode, corner)
            except (Unreadable, OSError, ValueError) as error:
                judge.figure("FAIL", f"{mode} {corner} report", str(error))
                continue
            judge_report(judge, reports[(mode, corner)], mode, corner, arguments.limit)
            print()
    if reports:
        judge_pin_sets(judge, reports)

    print()
    if judge.failures:
        print(f"FAIL  clock-path slew of {arguments.build}: {len(judge.failures)} figures over the limit, "
              f"disagreeing or unread")
        return 1
    print(f"clock-path slew of {arguments.build}: every clock pin within {arguments.limit:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
