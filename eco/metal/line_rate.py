#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = 4


def section_frames(events, note):
    """Numbers of the frames that the generator wrote with the note, and its frame count."""
    numbers = []
    total = 0
    with open(events) as handle:
        for line in handle:
            found = re.match(r"// frame (\d+): \d+ bytes(, (.*))?$", line.rstrip("\n"))
            if not found:
                continue
            total += 1
            if found.group(3) == note:
                numbers.append(int(found.group(1)))
    return numbers, total


def last_beats(trace):
    cycles = {}
    started = None
    lines = []
    with open(trace) as handle:
        for line in handle:
            lines.append(line.rstrip("\n"))
            found = re.match(r"cycle (\d+): frame (\d+) last beat taken", line)
            if found:
                cycles[int(found.group(2))] = int(found.group(1))
            found = re.match(r"frames started at the mac: (\d+)", line)
            if found:
                started = int(found.group(1))
    verdict = [line for line in lines if not line.startswith("- ")]
    return cycles, started, verdict[-1] if verdict else ""


def main():
    parser = argparse.ArgumentParser(description="spacing of the last beats of a back-to-back section")
    parser.add_argument("trace", help="log of a bench run with +trace")
    parser.add_argument("--events", required=True, help="events.hex of the run")
    parser.add_argument("--note", required=True, help="note of the section's frames")
    arguments = parser.parse_args()

    numbers, total = section_frames(arguments.events, arguments.note)
    if len(numbers) < 2:
        sys.exit("line_rate: %d frames noted '%s' in %s" % (len(numbers), arguments.note,
                                                          arguments.events))
    if numbers != list(range(numbers[0], numbers[0] + len(numbers))):
        sys.exit("line_rate: the frames noted '%s' are not back to back" % arguments.note)

    cycles, started, verdict = last_beats(arguments.trace)
    if verdict != "BENCH PASS":
        sys.exit("line_rate: the run did not pass (last line: %s)" % verdict[:200])
    # the bench numbers frames as they start, which matches the generator only without cut frames
    if started != total:
        sys.exit("line_rate: %s frames started, %d in the events" % (started, total))
    missing = [number for number in numbers if number not in cycles]
    if missing:
        sys.exit("line_rate: no last beat of frame %d in the trace" % missing[0])

    ends = [cycles[number] for number in numbers]
    gaps = [later - earlier for earlier, later in zip(ends, ends[1:])]
    spacing = (ends[-1] - ends[0]) / (len(ends) - 1)
    largest = max(gaps)
    print("line_rate: frames %d to %d, last beats in cycles %d to %d"
          % (numbers[0], numbers[-1], ends[0], ends[-1]))
    print("FIGURE no_credit_cycles_per_packet %.2f" % spacing)
    print("FIGURE no_credit_largest_gap %d" % largest)
    if ends[-1] - ends[0] > LIMIT * (len(ends) - 1) or largest > LIMIT:
        where = numbers[gaps.index(largest) + 1]
        sys.exit("line_rate: over %d cycles a packet, frame %d ended %d cycles after the one before"
                 % (LIMIT, where, largest))


if __name__ == "__main__":
    main()
