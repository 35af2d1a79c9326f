#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import PHYSICAL, classify, read_def, read_lef

TOLERANCE = 0.005
BROKEN_DOWN = ("u_flow_lookup", "u_reasm", "u_egress")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
ROW_NAMES = {"clock": "clock tree", "hold": "hold buffers", "tie": "tie cells", "spare": "spare cells", "top": "no unit"}


class Failure(Exception):
    pass


def read_table(path, columns):
    rows = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:1] != ["instance"] or not set(columns) <= set(header):
                raise Failure("%s: header %s lacks %s" % (path, header, ", ".join(columns)))
            where = [header.index(column) for column in columns]
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise Failure("%s:%d: %d fields where the header has %d" % (path, number, len(fields), len(header)))
                try:
                    values = [float(fields[index]) for index in where]
                except ValueError:
                    raise Failure("%s:%d: not a number in %s" % (path, number, line.strip()))
                if fields[0] in rows:
                    raise Failure("%s:%d: %s listed twice" % (path, number, fields[0]))
                rows[fields[0]] = (fields[1], values)
    except OSError as error:
        raise Failure(str(error))
    if not rows:
        raise Failure("%s: no instances" % path)
    return rows


def declared_components(path):
    # the file's own counts and entries, read apart from the picture script's parser, which skips what it can't match
    declared = {}
    names = []
    section = None
    ended = False
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if match:
                section = match.group(1)
                declared[section] = int(match.group(2))
            elif line.startswith("END "):
                section = None
                ended = ended or line.split()[1] == "DESIGN"
            elif section == "COMPONENTS":
                words = line.split()
                if words and words[0] == "-":
                    names.append((words[1].replace("\\", ""), words[2]))
    if not ended or set(declared) != {"COMPONENTS", "NETS"}:
        raise Failure("%s: no COMPONENTS or NETS section, or no END DESIGN" % path)
    if len(names) != declared["COMPONENTS"]:
        raise Failure("%s: COMPONENTS declares %d and lists %d" % (path, declared["COMPONENTS"], len(names)))
    return names, declared["NETS"]


def refined_design(design):
    renamed = {}
    for name, master, x, y, orient in design["components"]:
        if name.split(".", 1)[0] in BROKEN_DOWN and name.count(".") >= 2:
            unit, rest = name.split(".", 1)
            scope, leaf = rest.split(".", 1)
            renamed[name] = unit + "/" + re.sub(r"\[\d+\]", "[*]", scope) + "." + leaf
    return {
        "components": [(renamed.get(name, name), master, x, y, orient)
                       for name, master, x, y, orient in design["components"]],
        "nets": [(net, [(renamed.get(instance, instance), pin) for instance, pin in pins], attributes)
                 for net, pins, attributes in design["nets"]],
    }, renamed


def sign_off_figures(path, period):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise Failure("%s: %s" % (path, error))
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power", {}).get("figures", {})
    wanted = {}
    for key in ("placed_cells", "cell_area_um2", "period_ns"):
        if key not in figures:
            raise Failure("%s: no figure %s" % (path, key))
        wanted[key] = figures[key]
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if key not in power:
            raise Failure("%s: the power check has no figure %s" % (path, key))
        wanted[key] = power[key]["value"]
    if abs(wanted["period_ns"] - period) > 1e-6:
        raise Failure("%s: the sign-off run is at %g ns, not %g ns" % (path, wanted["period_ns"], period))
    return wanted


def table(title, rows, corners):
    header = ["unit", "cells", "macros", "area um2", "SLVT %", "LVT %", "RVT %"] + \
             ["%s leak mW" % corner for corner in corners] + ["run leak mW", "power mW", "macros mW"]
    body = []
    for label, row in rows:
        cells = row["cells"]
        share = [100.0 * row["vt"][vt] / cells if cells else 0.0 for vt in ("SL", "L", "R")]
        body.append([label, "{:,}".format(cells), str(row["macros"]), "{:,.1f}".format(row["area"])] +
                    ["%.1f" % value for value in share] +
                    ["%.4f" % (1e3 * row["leakage"][corner]) for corner in corners] +
                    ["%.4f" % (1e3 * row["run_leakage"]), "%.2f" % row["power"], "%.2f" % row["macro_power"]])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(fields):
        return "  ".join(field.ljust(width) if column == 0 else field.rjust(width)
                         for column, (field, width) in enumerate(zip(fields, widths))).rstrip()

    print(title)
    print()
    print(rule)
    print(line(header))
    print(rule)
    for fields in body[:-1]:
        print(line(fields))
    print(rule)
    print(line(body[-1]))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="cells, area, leakage and power of a final DEF by unit")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off run, in watts")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--leakage", nargs="+", required=True, metavar="CORNER=FILE",
                        help="per-instance leakage in watts from scripts/area_by_unit.tcl")
    parser.add_argument("--limits", required=True, help="limits with the power counted for each macro")
    parser.add_argument("--period", type=float, required=True, help="core_clk period of the sign-off run in ns")
    args = parser.parse_args()

    for path in [args.def_file, args.power, args.report, args.limits] + args.lef:
        if not os.path.isfile(path):
            raise Failure("%s: no such file" % path)
    corners = []
    leakage = {}
    for item in args.leakage:
        corner, _, path = item.partition("=")
        if not path:
            raise Failure("--leakage %s: give CORNER=FILE" % item)
        corners.append(corner)
        leakage[corner] = read_table(path, ["leakage_w"])
    power = read_table(args.power, ["internal_w", "switching_w", "leakage_w", "total_w"])
    figures = sign_off_figures(args.report, args.period)
    with open(args.limits, "rb") as limits_file:
        macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})

    # design and its units
    sizes, classes, outputs = read_lef(args.lef)
    listed, net_count = declared_components(args.def_file)
    design = read_def(args.def_file)
    if len(design["components"]) != len(listed):
        raise Failure("%s: %d of %d components parsed" % (args.def_file, len(design["components"]), len(listed)))
    if len(design["nets"]) != net_count:
        raise Failure("%s: %d of %d nets parsed" % (args.def_file, len(design["nets"]), net_count))
    kind, unit = classify(design, classes, outputs)
    refined, renamed = refined_design(design)
    refined_kind, refined_unit = classify(refined, classes, outputs)

    # the picture leaves tie cells out with the fill, but they are placed logic and sign-off counts them
    for name, master in listed:
        if kind[name] == "physical" and not PHYSICAL.match(master):
            kind[name] = "tie"

    # spare cells, their ties and flops included, count as a row of their own, used or not
    for name, master in listed:
        if name.startswith("spare_"):
            kind[name] = "spare"

    # every instance in every table, with the same cell
    masters = {name: master for name, master in listed}
    logic = [name for name, master in listed if not PHYSICAL.match(master)]
    for source, rows in [(args.power, power)] + [(leakage_path.partition("=")[2], leakage[corner])
                                                  for corner, leakage_path in zip(corners, args.leakage)]:
        missing = [name for name in logic if name not in rows]
        if missing:
            raise Failure("%s: %d instances of the DEF are missing, such as %s" % (source, len(missing), missing[0]))
        foreign = [name for name, (cell, values) in rows.items()
                   if masters.get(name) != cell and not (name in masters and PHYSICAL.match(masters[name]))]
        if foreign:
            name = foreign[0]
            raise Failure("%s: %d instances are not in the DEF or have another cell, such as %s (%s, DEF %s)" % (
                source, len(foreign), name, rows[name][0], masters.get(name, "none")))
    unsized = sorted(set(masters.values()) - set(sizes))
    if unsized:
        raise Failure("%s: no LEF size for %s" % (args.def_file, ", ".join(unsized[:3])))

    # sums by unit and by sub-unit
    def empty():
        return {"cells": 0, "macros": 0, "area": 0.0, "vt": collections.Counter(),
                "leakage": collections.Counter(), "run_leakage": 0.0, "power": 0.0, "macro_power": 0.0}

    units = collections.defaultdict(empty)
    parts = collections.defaultdict(empty)
    physical_power = 0.0
    for name, master in listed:
        total_mw = 1e3 * power[name][1][3]
        if kind[name] == "physical":
            physical_power += total_mw
            continue
        if kind[name] in ("clock", "hold", "tie", "spare"):
            label = ROW_NAMES[kind[name]]
        else:
            label = ROW_NAMES.get(unit[name], unit[name])
        rows = [units[label]]
        if kind[name] in ("unit", "macro") and unit[name] in BROKEN_DOWN:
            refined_label = refined_unit[renamed.get(name, name)]
            if refined_label.split("/")[0] != unit[name] or refined_kind[renamed.get(name, name)] != kind[name]:
                refined_label = unit[name] + "/(shared with other units)"
            elif "/" not in refined_label:
                refined_label = unit[name] + "/(unit body)"
            rows.append(parts[refined_label])
        if kind[name] == "macro":
            extra_mw = macro_mw.get(master)
            if extra_mw is None:
                raise Failure("%s: no [power] macro_mw for %s" % (args.limits, master))
            for row in rows:
                row["macros"] += 1
                row["power"] += total_mw + extra_mw
                row["macro_power"] += total_mw + extra_mw
            continue
        width, height = sizes[master]
        match = VT.search(master)
        if not match:
            raise Failure("%s: %s has no threshold voltage in its name" % (args.def_file, master))
        for row in rows:
            row["cells"] += 1
            row["area"] += width * height
            row["vt"][match.group(1)] += 1
            for corner in corners:
                row["leakage"][corner] += leakage[corner][name][1][0]
            row["run_leakage"] += power[name][1][2]
            row["power"] += total_mw

    def total_of(rows):
        total = empty()
        for row in rows:
            for key in ("cells", "macros", "area", "run_leakage", "power", "macro_power"):
                total[key] += row[key]
            total["vt"].update(row["vt"])
            total["leakage"].update(row["leakage"])
        return total

    special = [label for label in ROW_NAMES.values() if label in units]
    ordered = sorted((label for label in units if label not in special), key=lambda label: -units[label]["area"])
    total = total_of(units.values())
    table("Units of %s" % args.def_file, [(label, units[label]) for label in ordered + special] + [("total", total)],
          corners)
    for name in BROKEN_DOWN:
        labels = sorted((label for label in parts if label.split("/")[0] == name), key=lambda label: -parts[label]["area"])
        rows = [(label.split("/", 1)[1], parts[label]) for label in labels]
        table("Parts of %s" % name, rows + [("total", total_of(row for label, row in rows))], corners)
        if total_of(row for label, row in rows)["cells"] != units[name]["cells"]:
            raise Failure("%s: parts hold %d cells and the unit %d" % (
                name, total_of(row for label, row in rows)["cells"], units[name]["cells"]))

    # totals against the sign-off run
    placed = sum(1 for name, master in listed if not PHYSICAL.match(master) and kind[name] != "macro")
    print("Macros leak %.4f mW by their one typical view at every corner. The run's leakage is the sign-off's at TT "
          "with the workload's pin states." % (1e3 * sum(power[name][1][2] for name in kind if kind[name] == "macro")))
    print()
    total_power = total["power"] + physical_power
    checks = [
        ("cells", total["cells"], "the DEF", placed, 0.0),
        ("cells", total["cells"], "sign-off", figures["placed_cells"], 0.0),
        ("cell area um2", total["area"], "sign-off", figures["cell_area_um2"], TOLERANCE),
        ("power mW", total_power, "sign-off", figures["power_mw"], TOLERANCE),
        ("macro power mW", total["macro_power"], "sign-off", figures["macro_power_mw"], TOLERANCE),
    ]
    failed = []
    for label, ours, source, theirs, tolerance in checks:
        off = abs(ours - theirs) / theirs if theirs else abs(ours)
        text = "%s %s here, %s in %s, %.3f%% apart" % (
            label, "{:,.2f}".format(ours).rstrip("0").rstrip("."), "{:,.2f}".format(theirs).rstrip("0").rstrip("."),
            source, 100.0 * off)
        if off > tolerance:
            failed.append(text)
        print("area_by_unit: %s: %s" % (text, "ok" if off <= tolerance else "FAILED"))
    leakage_run = 1e3 * sum(values[2] for cell, values in power.values())
    print("area_by_unit: leakage in the run %.4f mW, sign-off %.4f mW; here at %s" % (
        leakage_run, figures["leakage_power_mw"], ", ".join(
            "%s %.4f mW" % (corner, 1e3 * sum(values[0] for cell, values in leakage[corner].values()))
            for corner in corners)))
    if physical_power:
        print("area_by_unit: fill, tap and decap cells draw %.4f mW" % physical_power)
    if failed:
        raise Failure("totals disagree with the sign-off run: " + "; ".join(failed))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit("area_by_unit: %s" % failure)
