#!/usr/bin/env python3
"""Hold at FF into the SRAM inputs: the flow's figure beside sign-off's, worst first."""

import argparse
import sys
from pathlib import Path


def signoff_hold(table):
    slacks = {}
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min" and "u_macro/" in fields[5]:
                pin = fields[5]
                slacks[pin] = min(slacks.get(pin, 1e9), float(fields[4]) * 1e3)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="the flow's table of SRAM input hold slacks")
    parser.add_argument("signoff", help="sign-off's timing folder, holding MODE/FF/sta.tsv")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    flow = {}
    with open(args.flow) as lines:
        if next(lines).split("\t")[0] != "pin":
            sys.exit("sram hold: %s has no header" % args.flow)
        for line in lines:
            pin, flow_ps, spef_ps = line.rstrip("\n").split("\t")
            flow[pin] = (float(flow_ps), None if spef_ps == "none" else float(spef_ps))

    modes = {}
    for mode in ("func", "shift"):
        table = Path(args.signoff) / mode / "FF" / "sta.tsv"
        if not table.is_file():
            sys.exit("sram hold: %s is missing" % table)
        modes[mode] = signoff_hold(table)
        if not modes[mode]:
            sys.exit("sram hold: no SRAM input in %s" % table)

    rows = []
    for pin in sorted(set(modes["func"]) | set(modes["shift"])):
        if pin not in flow:
            sys.exit("sram hold: %s is in sign-off's table but not in the flow's" % pin)
        worst = min(modes[mode].get(pin, 1e9) for mode in modes)
        mode = min(modes, key=lambda name: modes[name].get(pin, 1e9))
        rows.append((worst, mode, pin) + flow[pin])
    missing = set(flow) - {row[2] for row in rows}
    if missing:
        sys.exit("sram hold: %d SRAM inputs have no hold figure in sign-off's tables, such as %s"
                 % (len(missing), sorted(missing)[0]))
    rows.sort()

    gaps = [row[3] - row[0] for row in rows]
    near = [row[3] - row[0] for row in rows if row[3] < 30.0]
    print("SRAM inputs %d; sign-off worst %.1f ps, flow worst %.1f ps; flow minus sign-off: largest %.1f ps, "
          "median %.1f ps" % (len(rows), rows[0][0], min(row[3] for row in rows), max(gaps),
                              sorted(gaps)[len(gaps) // 2]))
    if near:
        print("within 30 ps of met in the flow: %d inputs, flow minus sign-off largest %.1f ps, median %.1f ps"
              % (len(near), max(near), sorted(near)[len(near) // 2]))
    print("%-56s %-5s %8s %8s %8s %12s" % ("pin", "mode", "sign-off", "flow", "gap", "flow, s-o RC"))
    for worst, mode, pin, flow_ps, spef_ps in rows[:args.count]:
        spef = "none" if spef_ps is None else "%.1f" % spef_ps
        print("%-56s %-5s %8.1f %8.1f %8.1f %12s" % (pin, mode, worst, flow_ps, flow_ps - worst, spef))


if __name__ == "__main__":
    main()
