#!/usr/bin/env python3
"""Instances added, removed, resized and moved between two DEFs of one design."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
# fill, tap and end cells are left out of every count
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {}
    for name, master, rest in COMPONENT.findall(section.group(2)):
        if PHYSICAL.match(master):
            continue
        place = PLACE.search(rest)
        found[name] = (master, place.groups() if place else None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("design", help="DEF after the changes")
    parser.add_argument("--limit", type=float, default=3.0, help="most changed instances, in percent of the base's")
    args = parser.parse_args()

    try:
        base = components(args.base)
        design = components(args.design)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_changes: {error}")

    added = [name for name in design if name not in base]
    removed = [name for name in base if name not in design]
    kept = [name for name in design if name in base]
    resized = [name for name in kept if design[name][0] != base[name][0]]
    moved = [name for name in kept if design[name][1] != base[name][1]]
    changed = set(added) | set(resized) | set(moved)
    share = 100.0 * len(changed) / len(base)

    print(f"FIGURE eco_base_instances {len(base)}")
    print(f"FIGURE eco_added {len(added)}")
    print(f"FIGURE eco_removed {len(removed)}")
    print(f"FIGURE eco_resized {len(resized)}")
    print(f"FIGURE eco_moved {len(moved)}")
    print(f"FIGURE eco_changed {len(changed)}")
    print(f"FIGURE eco_changed_pct {share:.3f}")
    if share > args.limit:
        print(f"eco_changes: {len(changed)} of {len(base)} instances changed ({share:.2f}%), above {args.limit:g}%")
        sys.exit(1)
    print(f"eco_changes: {len(changed)} of {len(base)} instances changed ({share:.3f}%), within {args.limit:g}%")


if __name__ == "__main__":
    main()
