#!/usr/bin/env python3
# Deliberate test fault: takes one spare gate input off its cluster's TIELO net, so the input floats. Run it only
# on a copy of a built DEF.
import argparse
import os
import re
import sys
from pathlib import Path

LOW_NET = re.compile(r"^\s*- (spare_c\d+_r\d+)_low\s")


def main():
    parser = argparse.ArgumentParser(description="leave one input of a spare gate unconnected in a DEF")
    parser.add_argument("def_file", help="a copy of a DEF that holds the spare pool")
    args = parser.parse_args()

    path = Path(args.def_file)
    lines = path.read_text().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        sys.exit(f"spare_input_floating: no NETS section in {path}")
    found = next(((index, match) for index in range(start, len(lines)) if (match := LOW_NET.match(lines[index]))),
                 None)
    if found is None:
        sys.exit(f"spare_input_floating: no spare TIELO net in {path}")
    first, match = found
    cluster = match.group(1)

    # the first gate pin among the net's members, which may run over several lines
    member = re.compile(rf"\( ({cluster}_(?!tie_|flop)\w+) (\w+) \) ?")
    for index in range(first, len(lines)):
        damaged, count = member.subn("", lines[index], count=1)
        if count:
            gate, pin = member.search(lines[index]).groups()
            lines[index] = damaged
            break
        if lines[index].rstrip().endswith(";"):
            sys.exit(f"spare_input_floating: {cluster}_low has no gate input")

    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text("".join(lines))
    os.replace(temporary, path)
    print(f"spare_input_floating: {gate} {pin} taken off {cluster}_low in {path}")


if __name__ == "__main__":
    main()
