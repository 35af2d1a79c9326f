#!/usr/bin/env python3
"""Table of the worst setup paths of a full_clock_expanded report, with what limits each."""
import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+(\S+)\s+)?(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \(", re.M)
DEEP = 20
LONG_WIRES_PS = 40.0
EARLY_CAPTURE_PS = -25.0


def parse(path):
    text = open(path).read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = float(SLACK.search(block).group(1)) if SLACK.search(block) else None
        launch, capture = block.split("data arrival time", 1)
        paths.append({"start": start, "end": end, "group": group, "slack": slack,
                      **launch_side(launch, start), **capture_side(capture, end)})
    return paths


def points(lines):
    for line in lines:
        match = POINT.match(line)
        if match:
            fanout, _, _, delay, time, pin, cell = match.groups()
            yield {"output": fanout is not None, "delay": float(delay), "time": float(time), "pin": pin, "cell": cell}


def launch_side(text, start):
    lines = text.splitlines()
    edge = next((float(match.group(2)) for match in map(EDGE.match, lines) if match), 0.0)
    steps = list(points(lines))
    start_instance = start if "/" not in start else start.rsplit("/", 1)[0]
    # the clock path ends at the launching register's clock pin, the first of its pins in the path (a register
    # that feeds itself shows its data pin again at the end); a port starts at its own line
    first = 0
    launch_arrival = 0.0
    for index, step in enumerate(steps):
        if step["pin"].rsplit("/", 1)[0] == start_instance and not step["output"]:
            first = index + 1
            launch_arrival = step["time"] - edge
            break
    external = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]? ?input external delay", text, re.M)
    if external:
        launch_arrival = float(external.group(2)) - float(external.group(1)) - edge
    data = steps[first:]
    cells = [step for step in data if step["output"]]
    wires = [step for step in data if not step["output"]]
    logic = [step for step in cells if step["pin"].rsplit("/", 1)[0] != start_instance]
    worst_cell = max(cells, key=lambda step: step["delay"], default=None)
    worst_wire = max(wires, key=lambda step: step["delay"], default=None)
    start_cell = next((step["cell"] for step in cells if step["pin"].rsplit("/", 1)[0] == start_instance), "port")
    return {
        "launch": launch_arrival,
        "depth": len(logic),
        "slow_vt": sum(1 for step in logic if not step["cell"].endswith("_SL")),
        "cell_ps": sum(step["delay"] for step in cells),
        "wire_ps": sum(step["delay"] for step in wires),
        "worst_cell": worst_cell,
        "worst_wire": worst_wire,
        "start_cell": start_cell,
    }


def capture_side(text, end):
    lines = text.splitlines()
    match = next((match for match in map(EDGE.match, lines) if match), None)
    edge = float(match.group(2)) if match else 0.0
    # the pessimism that the common clock path takes back counts toward the capture arrival
    pessimism = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", text, re.M)
    credit = float(pessimism.group(1)) if pessimism else 0.0
    end_instance = end.rsplit("/", 1)[0] if "/" in end else end
    for step in points(lines):
        if step["pin"].rsplit("/", 1)[0] == end_instance and not step["output"]:
            return {"capture": step["time"] - edge + credit}
    return {"capture": None}


def unit(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") else "ports"


def limits(path):
    found = []
    if path["start_cell"].startswith("fakeram"):
        found.append("SRAM clock-to-output")
    if path["depth"] >= DEEP:
        found.append("long chain" if unit(path["end"]) == "u_hdr_extract" else "logic depth")
    if path["wire_ps"] >= LONG_WIRES_PS:
        found.append("long wires")
    if path["skew"] is not None and path["skew"] <= EARLY_CAPTURE_PS:
        found.append("early capture clock")
    return ", ".join(found) or "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report_checks -format full_clock_expanded -fields {input_pins ...}")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--after", help="the same report after a round, for the slack of each endpoint then")
    args = parser.parse_args()

    paths = [path for path in parse(args.report) if path["slack"] is not None]
    paths.sort(key=lambda path: path["slack"])
    paths = paths[:args.count]
    if not paths:
        sys.exit(f"worst_paths: no path in {args.report}")
    # an endpoint missing from the later report has at least the slack of the last path of its group there
    after = {}
    floors = {}
    if args.after:
        for path in parse(args.after):
            if path["slack"] is not None:
                after[path["end"]] = path["slack"]
                floors[path["group"]] = max(floors.get(path["group"], path["slack"]), path["slack"])

    print(f"# generated by eco/worst_paths.py from {args.report}" + (f", slack_after from {args.after}" if args.after else ""))
    print("# times in ps at SS. skew is the capture clock's arrival less the launch clock's, with the reconvergence")
    print("# pessimism taken back. depth counts the cells after the launching register, and slow_vt those in LVT or RVT.")
    columns = ["rank", "unit", "startpoint", "endpoint", "slack", "depth", "slow_vt", "skew", "cells", "wires",
               "largest_cell_step", "largest_wire_step", "limit"]
    if args.after:
        columns.append("slack_after")
    print("\t".join(columns))
    for rank, path in enumerate(paths, 1):
        path["skew"] = None if path["capture"] is None else path["capture"] - path["launch"]
        cell = path["worst_cell"]
        wire = path["worst_wire"]
        row = [str(rank), unit(path["end"]), path["start"], path["end"], f"{path['slack']:.1f}", str(path["depth"]),
               str(path["slow_vt"]), "-" if path["skew"] is None else f"{path['skew']:.1f}",
               f"{path['cell_ps']:.1f}", f"{path['wire_ps']:.1f}",
               f"{cell['delay']:.1f} {cell['pin']} ({cell['cell']})" if cell else "-",
               f"{wire['delay']:.1f} {wire['pin']}" if wire else "-", limits(path)]
        if args.after:
            row.append(f"{after[path['end']]:.1f}" if path["end"] in after else f">{floors[path['group']]:.1f}")
        print("\t".join(row))


if __name__ == "__main__":
    main()
