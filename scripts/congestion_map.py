#!/usr/bin/env python3
"""Draw the global router's congestion report over the die and its macros: each gcell edge over its adjusted
capacity as a box, orange for one or two tracks over and red for more."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
MACRO = re.compile(r"^\s*- (\S+) (fake\w+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;")
SIZES = {"fakeregfile_64x64": (8.360, 28.000), "fakeram7_64x256": (33.250, 46.800), "fakeram_256x64": (16.720, 42.000)}
COMMENT = re.compile(r"congestion:(\d+)")
BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_def(path, expected):
    units = die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if units is None and UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            elif die is None and DIEAREA.match(line):
                die = [int(value) for value in DIEAREA.match(line).groups()]
            else:
                match = MACRO.match(line)
                if match:
                    width, height = SIZES[match.group(2)]
                    macros.append((int(match.group(3)), int(match.group(4)), width, height))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or len(macros) != expected:
        sys.exit(f"congestion_map: {path} wants units, a die area and {expected} placed macros, found {len(macros)}")
    return units, die, macros


def read_report(path):
    boxes = []
    over = None
    with open(path) as handle:
        for line in handle:
            match = COMMENT.search(line)
            if match:
                over = int(match.group(1))
                continue
            match = BBOX.search(line)
            if match:
                if over is None:
                    sys.exit(f"congestion_map: {path}: a box without its congestion figure")
                boxes.append((over, [float(value) for value in match.groups()]))
                over = None
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--macros", type=int, default=12, help="placed macros expected: 12, or 11 with one weight memory")
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file, args.macros)
    boxes = read_report(args.report)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    memories = layout.layer(2, 0)
    light = layout.layer(3, 0)
    heavy = layout.layer(4, 0)
    top.shapes(outline).insert(db.Box(*die))
    for x, y, width, height in macros:
        top.shapes(memories).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    for over, (x0, y0, x1, y1) in boxes:
        layer = light if over <= 2 else heavy
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, frame, fill in ((outline, 0x808080, None), (memories, 0x60a060, 0x305030),
                               (light, 0xffa000, 0xffa000), (heavy, 0xff2020, 0xff2020)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else 0
        properties.dither_pattern = 0 if fill is not None else 1
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.picture, args.width, height)
    print(f"congestion_map: {len(boxes)} edges over capacity "
          f"({sum(1 for over, _ in boxes if over > 2)} by more than two tracks), wrote {args.picture}")


if __name__ == "__main__":
    main()
