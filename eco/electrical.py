#!/usr/bin/env python3
"""Counts the pins over a slew, capacitance or fanout limit in a report of violators from the timer
(report_check_types -violators), and stops on a line that it cannot read."""
import re
import sys

HEADING = re.compile(r"^(max|min) (slew|capacitance|fanout)( check)?\b.*$", re.IGNORECASE)
COLUMNS = re.compile(r"^(Pin|Net)\s+Limit\s+\S+\s+Slack\s*$")
RULE = re.compile(r"^-+\s*$")
VIOLATION = re.compile(r"^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: electrical.py REPORT")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"electrical: {error}")
    count = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or HEADING.match(text) or COLUMNS.match(text) or RULE.match(text):
            continue
        if VIOLATION.match(text):
            count += 1
            continue
        sys.exit(f"electrical: {path}:{number}: cannot read '{text}'")
    print(count)


if __name__ == "__main__":
    main()
