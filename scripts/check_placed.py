#!/usr/bin/env python3
"""Standard cells, macros and utilization of a placed DEF, as figures."""
import argparse
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?) ;", body, re.M)
            if size and kind:
                masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
        for name, width, height in re.findall(r"^SITE (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sites[name] = (float(width), float(height))
    return masters, sites


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        raise ValueError(f"{path} has no {'UNITS' if not units else 'COMPONENTS section'}")
    placed = re.findall(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM|COVER) ", components.group(2), re.M)
    if len(placed) != int(components.group(1)):
        raise ValueError(f"{path} declares {components.group(1)} components and places {len(placed)}")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    return float(units.group(1)), [master for _, master in placed], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))))
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        units, placed, rows = read_def(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"check_placed: {error}")
    unknown = sorted({master for master in placed if master not in masters})
    if unknown:
        sys.exit(f"check_placed: no LEF for {', '.join(unknown[:4])}")
    if not rows:
        sys.exit(f"check_placed: {args.def_file} has no rows")

    # core: the extent of the rows
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"check_placed: no LEF for site {site}")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        columns, lines = int(count_x), int(count_y)
        right = x + (columns - 1) * int(step_x) / units + width
        top = y + (lines - 1) * int(step_y) / units + height
        boxes.append((x, y, right, top))
    core_area = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
                (max(box[3] for box in boxes) - min(box[1] for box in boxes))

    groups = {"cells": [], "macros": [], "taps": [], "fill": []}
    for master in placed:
        area, kind = masters[master]
        if kind == "BLOCK":
            groups["macros"].append(area)
        elif kind == "CORE WELLTAP":
            groups["taps"].append(area)
        elif kind == "CORE SPACER" or master.startswith(("DECAP", "FILLER")):
            groups["fill"].append(area)
        else:
            groups["cells"].append(area)

    cell_area = sum(groups["cells"])
    macro_area = sum(groups["macros"])
    print(f"FIGURE placed_cells {len(groups['cells'])}")
    print(f"FIGURE placed_macros {len(groups['macros'])}")
    print(f"FIGURE placed_tap_cells {len(groups['taps'])}")
    print(f"FIGURE placed_cell_area_um2 {cell_area:.1f}")
    print(f"FIGURE placed_macro_area_um2 {macro_area:.1f}")
    print(f"FIGURE placed_core_area_um2 {core_area:.1f}")
    print(f"FIGURE placed_utilization_pct {100 * (cell_area + macro_area) / core_area:.2f}")
    if not groups["cells"] or not groups["macros"] or core_area <= 0:
        sys.exit("check_placed: no cells, no macros or no core")


if __name__ == "__main__":
    main()
