#!/usr/bin/env python3
"""Judges a trial of the credit bypass from its verdict file: setup and hold at SS and FF (lines NAME VALUE in ps)
and the count of pins over a slew, capacitance or fanout limit. Exits 0 when every slack is at least 0 and no pin
is over, 1 when the trial misses, and 2 when the file cannot be read or lacks a figure."""
import re
import sys

FIGURES = [f"{kind}_wns_{corner}" for corner in ("SS", "FF") for kind in ("setup", "hold")]
LINE = re.compile(r"^(\w+) (-?[0-9]+(?:\.[0-9]+)?)$")


def main():
    if len(sys.argv) != 2:
        print("usage: trial_verdict.py VERDICT", file=sys.stderr)
        return 2
    path = sys.argv[1]
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"trial_verdict: {error}", file=sys.stderr)
        return 2
    for number, line in enumerate(lines, 1):
        match = LINE.match(line.strip())
        if not match:
            print(f"trial_verdict: {path}:{number}: cannot read '{line}'", file=sys.stderr)
            return 2
        values[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES + ["electrical_violations"] if name not in values]
    if missing:
        print(f"trial_verdict: {path} lacks {', '.join(missing)}", file=sys.stderr)
        return 2
    misses = [f"{name} {values[name]}" for name in FIGURES if values[name] < 0]
    if values["electrical_violations"] > 0:
        misses.append(f"electrical_violations {values['electrical_violations']:.0f}")
    if misses:
        print(f"trial_verdict: the bypass misses: {'; '.join(misses)}")
        return 1
    print("trial_verdict: the bypass meets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
