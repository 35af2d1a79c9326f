#!/usr/bin/env python3
"""Plant one fault at a time in a good placed DEF and see the floorplan check catch each."""
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts", "check_floorplan.py")


def flip_macro(text):
    return re.sub(r"(- \S*u_reasm\S*g_bank\\\[0\\\]\S* fakeram_256x64 \+ \w+ \( \S+ \S+ \)) FN", r"\1 N", text, count=1)


def pin_to_east(text):
    right = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text, re.M).group(1)
    return re.sub(r"(- mac_tvalid .*?\+ (?:PLACED|FIXED) \( )\S+( \S+ \))", rf"\g<1>{right}\2", text, count=1, flags=re.S)


def split_fbus(text):
    return re.sub(r"(- fbus_out\[7\] .*?\+ (?:PLACED|FIXED) \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 480}",
                  text, count=1, flags=re.S)


def break_chain(text):
    section = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    body = re.sub(r" \( (\S+) SI \)", "", section.group(0), count=1)
    return text[:section.start()] + body + text[section.end():]


def spare_groups(text):
    """Grid groups of spare cells, each with its cells' component lines and lower left corners."""
    groups = {}
    for line, name, x, y in re.findall(r"^( *- (spare_(?:flop_)?g\d{3}\w*) \S+ .*?\( (-?\d+) (-?\d+) \).*\n)", text, re.M):
        group = re.match(r"spare_(?:flop_)?(g\d{3})", name).group(1)
        groups.setdefault(group, []).append((line, name, int(x), int(y)))
    return groups


def drop_spare_cell(text):
    groups = spare_groups(text)
    if not groups:
        return text
    line, name = next((line, name) for line, name, x, y in groups[min(groups)] if name.endswith("_xor2_0"))
    text = text.replace(line, "", 1)
    return re.sub(rf" \( {name} \w+ \)", "", text)


def untie_spare(text):
    groups = spare_groups(text)
    if not groups:
        return text
    return re.sub(rf" \( spare_{min(groups)}_nand2_0 A \)", "", text, count=1)


def spare_group_into_macro(text):
    groups = spare_groups(text)
    macro = re.search(r"^ *- \S+ fakeram_\w+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    if not groups or not macro:
        return text
    x, y = int(macro.group(1)) + 2000, int(macro.group(2)) + 2000
    for line, name, *_ in groups[min(groups)]:
        text = text.replace(line, re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", line, count=1), 1)
    return text


def clear_spares(text):
    """Every grid group within 60 um of the south-west group taken out, so that the logic there has none near."""
    groups = spare_groups(text)
    if not groups:
        return text
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    corner = min(groups.values(), key=lambda cells: cells[0][2] + cells[0][3])[0]
    for cells in groups.values():
        if abs(cells[0][2] - corner[2]) + abs(cells[0][3] - corner[3]) <= 60 * units:
            for line, *_ in cells:
                text = text.replace(line, "", 1)
    return text


FAULTS = [
    ("flipped macro", flip_macro, "faces the channel"),
    ("MAC pin on the east edge", pin_to_east, "mac_tvalid is on the east edge"),
    ("fbus_out off its column", split_fbus, "fbus_out[7] is not at the x"),
    ("broken scan chain", break_chain, "in no chain"),
    ("spare group missing a cell", drop_spare_cell, "lacks spare_g"),
    ("spare input off its tie", untie_spare, "input A is on no net"),
    ("spare group inside a macro", spare_group_into_macro, "lie in the keep-out of macro"),
    ("spares cleared from the south-west", clear_spares, "cells have fewer than"),
]


def main():
    good, folder = sys.argv[1:3]
    os.makedirs(folder, exist_ok=True)
    text = open(good).read()
    passed = failed = 0
    for name, plant, says in FAULTS:
        bad = plant(text)
        if bad == text:
            print(f"{name}: the fault could not be planted")
            failed += 1
            continue
        path = os.path.join(folder, re.sub(r"\W+", "_", name) + ".def")
        open(path, "w").write(bad)
        run = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
        if run.returncode == 1 and says in run.stdout:
            print(f"{name}: caught")
            passed += 1
        else:
            print(f"{name}: missed (exit {run.returncode})")
            print(run.stdout)
            failed += 1
    print(f"floorplan faults: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
