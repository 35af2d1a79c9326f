#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = [("setup", "SS"), ("hold", "FF")]
STEPS_SHOWN = 4
NUMBER = r"-?\d+(?:\.\d+)?"

# the reports come from report_checks -format full_clock_expanded, in ns
RULE = re.compile(r"\s*-{20,}\s*")
LINE = re.compile(r"\s*((?:%s\s+)*)(?:([\^v])\s+)?(.*?)\s*" % NUMBER)
EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)|max_delay|min_delay")
SHORT = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "CRPR", "library setup time": "setup",
         "library hold time": "hold", "output external delay": "output delay"}


class Unreadable(Exception):
    pass


def split_line(line):
    match = LINE.fullmatch(line + " ")
    return [float(value) for value in match.group(1).split()], match.group(2), match.group(3)


def header_field(path, name):
    match = re.search(r"^%s: *(.*)\n( +\(.*\)\n)?" % name, path, re.M)
    if not match:
        raise Unreadable("a path has no %s line" % name)
    return " ".join((match.group(1) + " " + (match.group(2) or "")).split())


def section(lines, last):
    for index, line in enumerate(lines):
        values, edge, text = split_line(line)
        if text == last:
            if len(values) != 1:
                raise Unreadable("no time on the line '%s'" % last)
            return lines[:index], values[0], lines[index + 1:]
    raise Unreadable("no line '%s'" % last)


def read_path(path):
    found = {"start": header_field(path, "Startpoint"), "end": header_field(path, "Endpoint"),
             "group": header_field(path, "Path Group")}
    slack = re.search(r"^\s*(%s)\s+slack \((MET|VIOLATED)\)" % NUMBER, path, re.M)
    if not slack:
        raise Unreadable("no slack after the path from %s" % found["start"])
    found["slack"], found["state"] = float(slack.group(1)), slack.group(2)
    lines = path.split("\n")
    rule = next((index for index, line in enumerate(lines) if RULE.fullmatch(line)), None)
    if rule is None:
        raise Unreadable("no table in the path from %s" % found["start"])
    arrival_lines, found["arrival"], rest = section(lines[rule + 1:], "data arrival time")
    required_lines, found["required"], rest = section(rest, "data required time")

    # launch: clock edge, clock tree to the start register or the port's reference pin, input delay, then data
    start_name = found["start"].split(" (")[0]
    edge = 0.0
    latest = 0.0
    launch = None
    input_delay = None
    steps = []
    stages = 0
    for line in arrival_lines:
        values, mark, text = split_line(line)
        if len(values) < 2:
            continue
        if EDGE.fullmatch(text):
            edge = values[-1]
        elif launch is None and text == "input external delay":
            launch, input_delay = latest, values[-2]
        elif launch is None and mark and text.split(" (")[0].split("/")[0] == start_name:
            launch = values[-1]
        elif launch is not None and mark:
            steps.append((values[-2], text))
            stages += len(values) == 5
        latest = values[-1]
    if launch is None:
        raise Unreadable("the start %s is not in its own path" % start_name)
    found.update(edge=edge, launch=launch - edge, input_delay=input_delay, steps=steps, stages=stages,
                 data=found["arrival"] - launch - (input_delay or 0.0))

    # capture: clock edge or path delay bound, clock tree to the end register, then the adjustments
    capture_edge = None
    capture = None
    adjustments = []
    for line in required_lines:
        values, mark, text = split_line(line)
        if len(values) < 2:
            continue
        if EDGE.fullmatch(text):
            capture_edge = (text.split(" (")[0], values[-1])
        elif mark:
            capture = values[-1]
        elif text != "clock source latency" and not text.startswith("clock network delay"):
            adjustments.append((text, values[-2]))
    if capture_edge is None:
        raise Unreadable("no capture edge in the path from %s" % found["start"])
    found.update(capture_edge=capture_edge, adjustments=adjustments,
                 capture=None if capture is None else capture - capture_edge[1])
    return found


def read_report(report_path):
    if not report_path.parent.is_dir():
        raise Unreadable("the folder %s is missing" % report_path.parent)
    if not report_path.is_file():
        raise Unreadable("%s is missing" % report_path)
    chunks = [chunk for chunk in re.split(r"^(?=Startpoint:)", report_path.read_text(), flags=re.M)
              if chunk.startswith("Startpoint:")]
    if not chunks:
        raise Unreadable("%s holds no path" % report_path)
    return [read_path(chunk) for chunk in chunks]


def ps(value):
    return "%.1f" % (1000.0 * value)


def describe(mode, check, corner, paths, figure):
    worst = min(paths, key=lambda path: path["slack"])
    lines = ["%s, %s at %s: slack %s ps (%s), group %s" % (mode, check, corner, ps(worst["slack"]), worst["state"],
                                                             worst["group"])]
    lines.append("  from %s" % worst["start"])
    lines.append("  to   %s" % worst["end"])

    arrival = ["launch clock %s" % ps(worst["launch"])]
    if worst["edge"]:
        arrival.insert(0, "edge %s" % ps(worst["edge"]))
    if worst["input_delay"] is not None:
        arrival.append("input delay %s" % ps(worst["input_delay"]))
    arrival.append("data %s in %d stage%s" % (ps(worst["data"]), worst["stages"], "" if worst["stages"] == 1 else "s"))
    lines.append("  arrival %s = %s" % (ps(worst["arrival"]), " + ".join(arrival)))

    name, time = worst["capture_edge"]
    required = ["%s %s" % (name.replace("clock ", "edge "), ps(time))]
    if worst["capture"] is not None:
        required.append("capture clock %s" % ps(worst["capture"]))
    required += ["%s %s" % (SHORT.get(text, text), ps(value)) for text, value in worst["adjustments"] if value]
    lines.append("  required %s = %s" % (ps(worst["required"]), " + ".join(required)))

    lines.append("  largest steps (ps):")
    for delay, text in sorted(worst["steps"], key=lambda step: -step[0])[:STEPS_SHOWN]:
        lines.append("  %7s  %s" % (ps(delay), text))

    groups = {}
    for path in paths:
        groups[path["group"]] = min(path["slack"], groups.get(path["group"], path["slack"]))
    lines.append("  worst by group (ps): " + ", ".join("%s %s" % (group, ps(value))
                                                       for group, value in sorted(groups.items(), key=lambda item: item[1])))
    if figure is not None:
        lines.append("  report.json: %s ps" % ps(figure))
    return lines


def main():
    parser = argparse.ArgumentParser(description="worst setup path at SS and hold path at FF of each mode, "
                                                 "from a sign-off run's timing reports")
    parser.add_argument("folder", type=Path, help="the run's --out folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    failures = []
    lines = []
    figures = {}
    try:
        report = json.loads((args.folder / "report.json").read_text())
        figures = report["figures"]
        lines.append("%s, %s: SIGNOFF %s" % (report["name"], args.folder.name, report["verdict"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append("report.json can't be read: %s" % error)

    for mode in args.modes:
        for check, corner in CHECKS:
            report_path = args.folder / "timing" / mode / corner / ("%s.rpt" % check)
            try:
                paths = read_report(report_path)
            except (Unreadable, OSError, ValueError) as error:
                failures.append("%s %s at %s: %s" % (mode, check, corner, error))
                continue
            figure = figures.get("%s_slack_%s_%s_ns" % (check, mode, corner))
            lines.append("")
            lines.extend(describe(mode, check, corner, paths, figure))

            # the sign-off figure takes every endpoint, and a worse one means that a path was misread or left out
            worst = min(path["slack"] for path in paths)
            if figure is not None and abs(figure - worst) > 0.00015:
                failures.append("%s %s at %s: worst slack %s ps in the report, %s ps in report.json" % (
                    mode, check, corner, ps(worst), ps(figure)))

    print("::")
    print()
    for line in lines:
        print(("   " + line) if line else "")
    for failure in failures:
        print("worst_paths: %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
