#!/usr/bin/env python3
"""Report how far the sites of a placed DEF's rows stand from the nearest tap cell, for the rows shorter than a
length (the short rows of narrow channels between macros) and for the others. A site counts the taps of its own
row and of the rows just above and below, since the taps stand in alternate rows."""
import argparse
import re
import sys
from collections import Counter

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", re.M)
TAP = re.compile(r"^\s*- \S+ (TAPCELL\S*) .*?\( (-?\d+) (-?\d+) \)", re.M)


def reach(taps, left, right):
    """the farthest distance from a point of [left, right) to the nearest tap, or None without a tap"""
    if not taps:
        return None
    gaps = [taps[0] - left, right - taps[-1]] + [(b - a) / 2 for a, b in zip(taps, taps[1:])]
    return max(gaps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--short", type=float, default=14.0, help="rows under this length in um are short")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text:
        sys.exit(f"tap_reach: {args.def_file} has no units or no components")
    units = int(units.group(1))
    rows = [(int(y), int(x), int(x) + int(count) * int(step)) for x, y, count, step in ROW.findall(text)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    taps = {}
    for _, x, y in TAP.findall(components):
        taps.setdefault(int(y), []).append(int(x))
    if not rows or not taps:
        sys.exit(f"tap_reach: {len(rows)} rows and {len(taps)} rows with taps in {args.def_file}")
    pitch = min(b - a for a, b in zip(sorted(taps), sorted(taps)[1:]))

    groups = {"short": [], "other": []}
    lengths = Counter()
    untapped = 0
    for y, left, right in rows:
        near = sorted(x for row in (y - pitch, y, y + pitch) for x in taps.get(row, []) if left <= x < right)
        length = (right - left) / units
        distance = reach(near, left, right)
        if distance is None:
            untapped += 1
            continue
        group = "short" if length < args.short else "other"
        groups[group].append(distance / units)
        if group == "short":
            lengths[round(length, 3)] += 1
    for group, distances in groups.items():
        worst = f"{max(distances):.2f} um" if distances else "none"
        print(f"{group} rows: {len(distances)}, farthest site from a tap {worst}")
    for length, count in sorted(lengths.items()):
        print(f"short rows of {length:.3f} um: {count}")
    print(f"rows without a tap within one row: {untapped}")
    if untapped:
        sys.exit(1)


if __name__ == "__main__":
    main()
