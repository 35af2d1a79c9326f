#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    text = open(path).read()
    if re.search(r"^DESIGN \S+ ;", text, re.M):
        components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not components:
            raise ValueError(f"{path} has no COMPONENTS section")
        found = re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M)
        if len(found) != int(components.group(1)):
            raise ValueError(f"{path} declares {components.group(1)} components and lists {len(found)}")
        return found
    if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError(f"{path} is neither a DEF nor a whole Verilog netlist")
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="placed DEF or gate-level netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        names = masters(args.design)
    except (OSError, ValueError) as error:
        sys.exit(f"check_vt: {error}")
    flavours = Counter(CELL.match(name).group(1) for name in names if CELL.match(name) and not PHYSICAL.match(name))
    total = sum(flavours.values())
    if not total:
        sys.exit(f"check_vt: no standard cells in {args.design}")

    share = 100.0 * flavours["SL"] / total
    print(f"FIGURE vt_standard_cells {total}")
    for flavour, name in (("L", "lvt"), ("R", "rvt"), ("SL", "slvt")):
        print(f"FIGURE vt_{name}_cells {flavours[flavour]}")
    print(f"FIGURE vt_slvt_pct {share:.2f}")
    if share > args.limit:
        print(f"check_vt: {share:.2f}% of the standard cells are SLVT, above {args.limit:g}%")
        sys.exit(1)
    print(f"check_vt: {share:.2f}% SLVT, within {args.limit:g}%")


if __name__ == "__main__":
    main()
