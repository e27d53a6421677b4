#!/usr/bin/env python3
"""Draw a map of the static drop on one supply net from a voltage file of the drop analysis."""

import argparse
import csv
import re
import struct
import zlib

import numpy as np

# viridis, sampled at eight points
COLOURS = np.array([
    (68, 1, 84), (70, 50, 126), (54, 92, 141), (39, 127, 142),
    (31, 161, 135), (74, 193, 109), (160, 218, 57), (253, 231, 37),
], dtype=float)
EMPTY = (40, 40, 40)
OUTLINE = (255, 255, 255)
TEXT = (230, 230, 230)

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def read_voltages(path):
    names, xs, ys, volts, nets = [], [], [], [], set()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = {"Instance", "Terminal", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"drop_map: {path} has no column {', '.join(sorted(missing))}")
        for row in reader:
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
            nets.add(row["Terminal"])
    if not volts:
        raise SystemExit(f"drop_map: {path} holds no voltages")
    return names, np.array(xs), np.array(ys), np.array(volts), nets


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_macros(def_path, sizes):
    die = None
    units = 1000.0
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = pattern.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    macros.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
    return die, macros


def colour(values, top):
    position = np.clip(values / top, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return COLOURS[low] * (1 - weight) + COLOURS[high] * weight


def draw_text(image, text, x, y, size):
    for character in text:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = TEXT
        x += 6 * size


def write_png(path, image, description):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = chunk(b"tEXt", b"Software\x00scripts/drop_map.py") + chunk(b"tEXt", b"Description\x00" + description.encode())
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("output", help="PNG file to write")
    parser.add_argument("--supply", type=float, default=0.63,
                        help="voltage of a power net at the analysis corner (a ground net is taken at 0 V)")
    parser.add_argument("--def", dest="def_file", help="layout whose die and macros are drawn")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macro sizes, repeatable")
    parser.add_argument("--bin", type=float, default=0.54, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    parser.add_argument("--top", type=float, help="drop at the top of the colour scale in mV")
    args = parser.parse_args()

    names, xs, ys, volts, nets = read_voltages(args.voltages)
    ground = nets == {"VSS"}
    drops = (volts if ground else args.supply - volts) * 1e3

    die = (xs.max(), ys.max())
    macros = []
    if args.def_file:
        die, macros = read_macros(args.def_file, read_sizes(args.lef))
    columns = int(np.ceil(die[0] / args.bin))
    rows = int(np.ceil(die[1] / args.bin))

    # worst drop in each bin
    grid = np.full((rows, columns), -1.0)
    column = np.clip((xs / args.bin).astype(int), 0, columns - 1)
    row = np.clip((ys / args.bin).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drops)

    # a wide cell has one terminal, so bins left empty take the worst of their neighbours
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, around, grid)

    # a macro is one terminal at its centre, so its drop fills its outline
    worst = dict(zip(names, drops))
    boxes = []
    for name, x0, y0, x1, y1 in macros:
        box = (int(x0 / args.bin), int(y0 / args.bin), int(np.ceil(x1 / args.bin)), int(np.ceil(y1 / args.bin)))
        if name in worst:
            grid[box[1]:box[3], box[0]:box[2]] = worst[name]
        boxes.append(box)

    top = args.top if args.top else float(drops.max())
    picture = colour(np.maximum(grid, 0.0), top)
    picture[grid < 0] = EMPTY
    for x0, y0, x1, y1 in boxes:
        picture[y0:y1, [x0, x1 - 1]] = OUTLINE
        picture[[y0, y1 - 1], x0:x1] = OUTLINE
    picture = np.repeat(np.repeat(picture[::-1], args.scale, axis=0), args.scale, axis=1)

    # colour bar with its two ends labelled
    size = 2
    margin = 12
    bar_width = 24
    label = f"{top:.1f} mV"
    height, width, _ = picture.shape
    canvas = np.zeros((height + 2 * margin, width + 3 * margin + bar_width + 6 * size * len(label), 3))
    canvas[margin:margin + height, margin:margin + width] = picture
    ramp = colour(np.linspace(top, 0.0, height), top)
    left = width + 2 * margin
    canvas[margin:margin + height, left:left + bar_width] = ramp[:, None, :]
    draw_text(canvas, label, left + bar_width + margin // 2, margin, size)
    draw_text(canvas, "0", left + bar_width + margin // 2, margin + height - 7 * size, size)
    net = "/".join(sorted(nets))
    write_png(args.output, canvas, f"static drop on {net}, worst {drops.max():.2f} mV, colour scale 0 to {top:.1f} mV")
    print(f"drop_map: {net} worst {drops.max():.2f} mV, scale to {top:.1f} mV, wrote {args.output}")


if __name__ == "__main__":
    main()
