#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

STRAP = re.compile(r"^\s*NEW (\S+) \d+ \+ SHAPE STRIPE \( (-?\d+) ")


def main():
    parser = argparse.ArgumentParser(description="take the straps of one rail off the west half of a DEF's grid")
    parser.add_argument("def_file")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    path = Path(args.def_file)
    lines = path.read_text().splitlines(keepends=True)
    head = "".join(lines[:200])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    middle = (die[0] + die[2]) / 2

    kept = []
    dropped = 0
    inside = False
    net = None
    for line in lines:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        elif inside:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            strap = STRAP.match(line)
            if net == args.net and strap and strap.group(1) == args.layer and int(strap.group(2)) < middle:
                dropped += 1
                continue
        kept.append(line)
    if not dropped:
        sys.exit(f"drop_power_straps: no {args.layer} strap of {args.net} in the west half of {path}")

    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text("".join(kept))
    os.replace(temporary, path)
    print(f"drop_power_straps: {dropped} {args.layer} straps of {args.net} taken off west of x = {middle / units:.2f} um")


if __name__ == "__main__":
    main()
