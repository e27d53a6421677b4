#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")


def main():
    parser = argparse.ArgumentParser(description="stretch a floorplan DEF's rows to another core, as a flow given "
                                     "another outline would lay them")
    parser.add_argument("def_file")
    parser.add_argument("width", type=float, help="core width in um")
    parser.add_argument("height", type=float, help="core height in um")
    args = parser.parse_args()

    path = Path(args.def_file)
    lines = path.read_text().splitlines(keepends=True)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:100])).group(1))
    rows = [(index, ROW.match(line)) for index, line in enumerate(lines) if ROW.match(line)]
    if not rows:
        sys.exit(f"outline_core: no rows in {path}")
    x0 = min(int(m.group(3)) for _, m in rows)
    y0 = min(int(m.group(4)) for _, m in rows)
    east = max(int(m.group(3)) + int(m.group(6)) * int(m.group(8)) for _, m in rows)
    top = max(int(m.group(4)) for _, m in rows)
    height = int(rows[0][1].group(9)) if int(rows[0][1].group(9)) else round(0.27 * units)
    new_east = x0 + round(args.width * units)
    new_top = y0 + round(args.height * units)

    added = []
    for index, match in rows:
        name, site, x, y, orient, count, by, step_x, step_y = match.groups()
        end = int(x) + int(count) * int(step_x)
        if end == east:
            count = str((new_east - int(x)) // int(step_x))
        lines[index] = f"ROW {name} {site} {x} {y} {orient} DO {count} BY {by} STEP {step_x} {step_y} ;\n"
        if int(y) == top:
            added.append((name, site, x, orient, count, by, step_x, step_y))
    extra = []
    row_height = 270 * units // 1000
    y = top + row_height
    flip = {"N": "FS", "FS": "N"}
    while y < new_top:
        for name, site, x, orient, count, by, step_x, step_y in added:
            orient = flip.get(orient, orient) if (y - top) // row_height % 2 else orient
            extra.append(f"ROW {name}_stretch_{y} {site} {x} {y} {orient} DO {count} BY {by} STEP {step_x} {step_y} ;\n")
        y += row_height
    last = rows[-1][0]
    lines[last + 1:last + 1] = extra
    path.write_text("".join(lines))
    print(f"outline_core: rows of {path} stretched to {(new_east - x0) / units:.3f} x {(y - y0) / units:.3f} um")


if __name__ == "__main__":
    main()
