#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK = re.compile(r"get_clocks \{([^}]+)\}")


def read_arrivals(path):
    arrivals = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            clock, pin, early, late = line.rstrip("\n").split("\t")
            arrivals[clock][pin] = (float(early), float(late))
    return arrivals


def nearest_mean(arrivals):
    mean = sum((early + late) / 2 for early, late in arrivals.values()) / len(arrivals)
    return min(sorted(arrivals), key=lambda pin: abs(sum(arrivals[pin]) / 2 - mean))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
    args = parser.parse_args()

    corners = {}
    for item in args.arrivals:
        corner, path = item.split("=", 1)
        corners[corner] = read_arrivals(path)
    with open(args.sdc) as handle:
        lines = handle.read().split("\n")
    clocks = sorted({CLOCK.search(line).group(1) for line in lines if REFERENCE.search(line) and CLOCK.search(line)})

    # A port delay counts from the early arrival at its reference pin in a hold check and from the late one
    # in a setup check. Sign-off takes the register nearest the mean arrival at each corner, so the pin
    # chosen here is the one whose early and late arrivals lie closest to that register's at every corner.
    chosen = {}
    notes = []
    for clock in clocks:
        if any(clock not in arrivals or not arrivals[clock] for arrivals in corners.values()):
            sys.exit(f"reference_pins: no register arrivals of {clock} at every corner")
        nearest = {corner: nearest_mean(arrivals[clock]) for corner, arrivals in corners.items()}
        targets = {corner: corners[corner][clock][pin] for corner, pin in nearest.items()}
        pins = sorted(set.intersection(*(set(arrivals[clock]) for arrivals in corners.values())))

        def gap(pin):
            return max(abs(time - target)
                       for corner, arrivals in corners.items()
                       for time, target in zip(arrivals[clock][pin], targets[corner]))

        chosen[clock] = min(pins, key=gap)
        notes.append(f"# {clock}: {chosen[clock]}, within {gap(chosen[clock]) * 1000:.3f} ps of the register "
                     f"nearest the mean at {' and '.join(corners)}")
        print(f"reference_pins: {notes[-1][2:]}; nearest the mean: "
              + ", ".join(f"{pin} at {corner}" for corner, pin in nearest.items()))

    written = []
    for line in lines:
        match = CLOCK.search(line)
        if match and REFERENCE.search(line):
            line = REFERENCE.sub(lambda _: "-reference_pin [get_pins {%s}]" % chosen[match.group(1)], line)
        written.append(line)
    header = ["# port delays count from these reference pins, chosen by scripts/reference_pins.py from OpenSTA "
              "arrivals"] + notes
    with open(args.output, "w") as handle:
        handle.write("\n".join(written[:1] + header + written[1:]))


if __name__ == "__main__":
    main()
