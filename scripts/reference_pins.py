#!/usr/bin/env python3
"""Write the SDC view of one mode at one corner: each clock's port delays count from the register that sign-off
takes as its reference at that corner, the one whose mean of early and late arrival lies nearest the mean over
the clock's registers."""
import argparse
import re
import sys
from collections import defaultdict

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK = re.compile(r"get_clocks \{([^}]+)\}")


def read_arrivals(path):
    arrivals = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"reference_pins: {path} line {number}: want clock, pin, early and late arrival")
            clock, pin, early, late = fields
            arrivals[clock][pin] = (float(early), float(late))
    return arrivals


def nearest_mean(arrivals):
    mean = sum((early + late) / 2 for early, late in arrivals.values()) / len(arrivals)
    return min(sorted(arrivals), key=lambda pin: abs(sum(arrivals[pin]) / 2 - mean))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's constraints written flat, with the flow's reference pins")
    parser.add_argument("output")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--arrivals", required=True, help="early and late arrival at each register at the corner")
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    with open(args.sdc) as handle:
        lines = handle.read().split("\n")
    clocks = sorted({CLOCK.search(line).group(1) for line in lines if REFERENCE.search(line) and CLOCK.search(line)})

    # Sign-off takes the reference register at each corner on its own, and one register's arrivals do not
    # follow those of another from corner to corner, so each corner has a file of its own.
    chosen = {}
    notes = []
    for clock in clocks:
        if not arrivals.get(clock):
            sys.exit(f"reference_pins: no register arrivals of {clock} at {args.corner}")
        chosen[clock] = nearest_mean(arrivals[clock])
        early, late = arrivals[clock][chosen[clock]]
        notes.append(f"# {clock}: {chosen[clock]}, the register nearest the mean arrival at {args.corner} "
                     f"({early * 1000:.1f} ps early, {late * 1000:.1f} ps late)")
        print(f"reference_pins: {notes[-1][2:]}")

    written = []
    for line in lines:
        match = CLOCK.search(line)
        if match and REFERENCE.search(line):
            line = REFERENCE.sub(lambda _: "-reference_pin [get_pins {%s}]" % chosen[match.group(1)], line)
        written.append(line)
    header = [f"# constraints of the {args.corner} corner: port delays count from these reference pins, chosen by "
              "scripts/reference_pins.py from OpenSTA arrivals"] + notes
    with open(args.output, "w") as handle:
        handle.write("\n".join(written[:1] + header + written[1:]))


if __name__ == "__main__":
    main()
