#!/usr/bin/env python3
"""Write the signal pins of a DEF as placement commands, one place_pin per port with its layer, centre and size,
so that a later flow places every pin exactly where the DEF has it. Supply pins are left to the power grid.
With --fit, the pins keep the DEF's edges and order but are placed in another outline's pin regions."""
import argparse
import os
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
PLACE = re.compile(r"^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
PORT = re.compile(r"^\s*\+ PORT\s*$")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ")
MACRO = re.compile(r"^\s*- (\S+) (fake\w+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;")
MACRO_SIZES = {"fakeregfile_64x64": (8.360, 28.000), "fakeram7_64x256": (33.250, 46.800),
               "fakeram_256x64": (16.720, 42.000)}
# M5 pins on the north and south edges and M4 pins on the west edge sit on their layer's tracks
TRACKS = {"M5": (0.012, 0.048), "M4": (0.012, 0.048)}


def fail(path, number, text):
    sys.exit(f"pin_places: {path} line {number}: {text}")


def read_pins(path):
    units = None
    pins = []
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    section = False
    current = None
    for number, line in lines:
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))
            continue
        if line.startswith("PINS "):
            section = True
            continue
        if line.startswith("END PINS"):
            section = False
            break
        if not section:
            continue
        match = PIN.match(line)
        if match:
            name, net, rest = match.groups()
            current = {"name": name, "net": net, "special": "+ SPECIAL" in rest, "layers": [], "place": None,
                       "line": number}
            pins.append(current)
            continue
        if current is None:
            fail(path, number, "a line before the first pin")
        if PORT.match(line):
            continue
        match = LAYER.match(line)
        if match:
            current["layers"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            continue
        match = PLACE.match(line)
        if match:
            current["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
            continue
        fail(path, number, f"a line that is not read: {line.strip()}")
    if units is None:
        sys.exit(f"pin_places: {path}: no UNITS line")
    if not pins:
        sys.exit(f"pin_places: {path}: no PINS section")
    return units, pins


def signal_pins(units, pins, path):
    """Each signal pin as its name, layer, centre and size in um."""
    found = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["layers"]) != 1 or pin["place"] is None:
            sys.exit(f"pin_places: {path} line {pin['line']}: signal pin {pin['name']} wants one shape and a place")
        layer, x0, y0, x1, y1 = pin["layers"][0]
        x, y, orient = pin["place"]
        if orient != "N":
            sys.exit(f"pin_places: {path} line {pin['line']}: pin {pin['name']} has orientation {orient}, not N")
        found.append((pin["name"], layer, ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units),
                      ((x1 - x0) / units, (y1 - y0) / units)))
    if not found:
        sys.exit(f"pin_places: {path}: no signal pin")
    return found


def command(name, layer, centre, size):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre[0]:.3f} {centre[1]:.3f}}} "
            f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -placed_status")


def commands(units, pins, path):
    return [command(*pin) for pin in signal_pins(units, pins, path)]


def read_outline(path, units):
    die = None
    rows = []
    macros = {}
    with open(path) as handle:
        for line in handle:
            match = DIEAREA.match(line)
            if match:
                die = [int(value) / units for value in match.groups()]
                continue
            match = ROW.match(line)
            if match:
                rows.append((int(match.group(1)) / units, int(match.group(2)) / units))
                continue
            match = MACRO.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = MACRO_SIZES[master]
                macros[name.replace("\\", "").replace(".", "/")] = (master, int(x) / units, int(y) / units, width, height)
    if die is None or not rows or len(macros) != 12:
        sys.exit(f"pin_places: {path}: wants a die, rows and 12 placed macros, found {len(macros)} macros")
    return die, min(x for x, _ in rows), macros


def find(macros, part):
    found = [value for name, value in macros.items() if part in name]
    if len(found) != 1:
        sys.exit(f"pin_places: {len(found)} macros named like {part}")
    return found[0]


def regions(path, units):
    """The pin regions of the floorplan: north between the weight memories, west along the FIFO stack, south from
    the core's west edge to the second B memory of the capture row."""
    die, core_x0, macros = read_outline(path, units)
    real = find(macros, "u_wmem/u_ram_re")
    imaginary = find(macros, "u_wmem/u_ram_im")
    low = find(macros, "u_fifo/u_ram_lo")
    high = find(macros, "u_fifo/u_ram_hi")
    bottom = min(value[2] for value in macros.values() if value[0] == "fakeram_256x64")
    row = sorted(value[1] for value in macros.values() if value[0] == "fakeram_256x64" and value[2] == bottom)
    return die, {"north": (real[1] + real[3], imaginary[1]), "west": (low[2], high[2] + high[4]),
                 "south": (core_x0, row[3])}


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def fit(units, pins, path, source_outline, target_outline):
    """Each edge keeps its order and the tight spacing of its groups; the rest of the region is shared out
    in the proportions of the source, and every pin is put on its layer's track."""
    old_die, old_regions = regions(source_outline, units)
    new_die, new_regions = regions(target_outline, units)
    placed = [pin + (edge_of(*pin[2], old_die),) for pin in signal_pins(units, pins, path)]
    lines = []
    for edge in ("north", "west", "south"):
        members = sorted((p for p in placed if p[4] == edge), key=lambda p: p[2][0] if edge != "west" else p[2][1])
        if not members:
            continue
        along = [p[2][0] if edge != "west" else p[2][1] for p in members]
        old_start, old_end = old_regions[edge]
        new_start, new_end = new_regions[edge]
        gaps = [along[0] - old_start] + [b - a for a, b in zip(along, along[1:])] + [old_end - along[-1]]
        tight = min(gaps[1:-1]) if len(gaps) > 2 else 0.0
        fixed = sum(g for g in gaps[1:-1] if g <= tight + 1e-6)
        elastic = sum(gaps) - fixed
        scale = ((new_end - new_start) - fixed) / elastic
        if scale <= 0:
            sys.exit(f"pin_places: the {edge} region of {target_outline} is {new_end - new_start:.3f} um, "
                     f"too short for {len(members)} pins")
        position = new_start
        for index, pin in enumerate(members):
            gap = gaps[index]
            position += gap if index > 0 and gap <= tight + 1e-6 else gap * scale
            offset, pitch = TRACKS[pin[1]]
            snapped = offset + round((position - offset) / pitch) * pitch
            if index > 0 and snapped - previous < tight - 1e-6:
                snapped = previous + tight
            position = previous = snapped
            if not new_start <= snapped <= new_end:
                sys.exit(f"pin_places: pin {pin[0]} at {snapped:.3f} um leaves the {edge} region")
            name, layer, centre, size, _ = pin
            if edge == "north":
                location = (snapped, new_die[3] - (old_die[3] - centre[1]))
            elif edge == "south":
                location = (snapped, new_die[1] + (centre[1] - old_die[1]))
            else:
                location = (new_die[0] + (centre[0] - old_die[0]), snapped)
            lines.append(command(name, layer, location, size))
    if len(lines) != len(placed):
        sys.exit(f"pin_places: {len(placed) - len(lines)} pins on an edge without a region")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    parser.add_argument("--fit", metavar="FLOORPLAN_DEF", help="a floorplan of another outline to fit the pins into")
    args = parser.parse_args()
    units, pins = read_pins(args.def_file)
    if args.fit:
        lines = fit(units, pins, args.def_file, args.def_file, args.fit)
    else:
        lines = commands(units, pins, args.def_file)
    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/pin_places.py from {args.source}; do not edit.\n")
        if args.fit:
            handle.write(f"# Each edge keeps that order, fitted into the pin regions of {os.path.basename(args.fit)}.\n")
        handle.write(f"# {len(lines)} signal pins, each at its layer, centre and size in um.\n")
        handle.write("\n".join(lines) + "\n")
    print(f"pin_places: {len(lines)} signal pins written to {args.output}")


if __name__ == "__main__":
    main()
