#!/usr/bin/env python3
import argparse
import math
import re
import sys

ROW_UM = 0.27
SITE_UM = 0.054
MARGIN_UM = 2.16


def main():
    parser = argparse.ArgumentParser(
        description="outline from the floorplan's cell area: core at the given utilization, die 1.2 wide to 1 high")
    parser.add_argument("log", help="floorplan log with its 'floorplan: cell area' line")
    parser.add_argument("--utilization", type=float, default=0.5)
    parser.add_argument("--aspect", type=float, default=1.2, help="die width over die height")
    args = parser.parse_args()

    areas = set()
    with open(args.log) as log:
        for line in log:
            match = re.match(r"floorplan: cell area ([\d.]+) um2", line)
            if match:
                areas.add(float(match.group(1)))
    if len(areas) != 1:
        sys.exit(f"outline: {args.log} gives {len(areas)} cell areas, one expected")
    cell_area = areas.pop()

    # core width w and height h with w * h = area and (w + 2m) = aspect * (h + 2m); rows even, so the rails pair
    core_area = cell_area / args.utilization
    offset = 2 * MARGIN_UM * (args.aspect - 1.0)
    height = (-offset + math.sqrt(offset * offset + 4.0 * args.aspect * core_area)) / (2.0 * args.aspect)
    rows = 2 * math.ceil(height / ROW_UM / 2.0)
    core_height = rows * ROW_UM
    sites = math.ceil((args.aspect * core_height + offset) / SITE_UM)
    core_width = sites * SITE_UM
    die_width = core_width + 2 * MARGIN_UM
    die_height = core_height + 2 * MARGIN_UM

    print(f"cell area {cell_area:.1f} um2, core wanted {core_area:.1f} um2")
    print(f"sites {sites}, rows {rows}")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2), "
          f"utilization {cell_area / (core_width * core_height):.4f}")
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2), "
          f"aspect {die_width / die_height:.4f}")


if __name__ == "__main__":
    main()
