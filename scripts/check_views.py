#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import expected_side  # noqa: E402

CORNERS = ("SS", "TT", "FF")
READ_BACK_CORNERS = ("SS", "FF")
MODES = ("func", "shift", "capture")
SLACK_TOLERANCE_NS = 0.001
REFERENCE_LINE = re.compile(r"-reference_pin \[get_pins \{[^}]+\}\]")
# The model shares no clock path with a port's reference register, so it lacks sign-off's common-path credit
# and reads pessimistic at the outputs, by up to a tenth of the shared trunk's delay. It leaves out the
# derates of the port drivers, which reads a few picoseconds optimistic.
MODEL_OPTIMISM_NS = 0.005
MODEL_PESSIMISM_NS = 0.025
SUPPLY_LAYER = "M9"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def missing(self, name, path):
        return self.check(False, name, f"{path} is missing" if path else "no file given")


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def need(report, name, *paths):
    absent = [path for path in paths if not path or not os.path.isfile(path)]
    for path in absent:
        report.missing(name, path)
    return not absent


def pairs(items):
    found = {}
    for item in items or []:
        key, path = item.split("=", 1)
        found[key] = path
    return found


def unescape(name):
    return name.replace("\\", "")


# limits and constraints

def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = {entry["name"]: entry for entry in limits["timing"]["clock"]}
    budgets = [entry for entry in limits["timing"]["port"] if entry["name"] != "*"]
    environment = next(entry for entry in limits["timing"]["port"] if entry["name"] == "*")
    return clocks, budgets, environment, limits["timing"]["max_delay_ns"]


def in_mode(entries, mode):
    return [entry for entry in entries if mode in entry.get("modes", MODES)]


def port_clocks(sdc_path):
    """Clock of every port that has an input or output delay in the SDC."""
    clocks = {}
    pattern = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]")
    with open(sdc_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                clocks[match.group(3)] = match.group(2)
    return clocks


def port_exceptions(sdc_path):
    """Ports that a set_max_delay bounds, and ports without a hold check, from or to the port alone."""
    with open(sdc_path) as handle:
        text = handle.read().replace("\\\n", " ")
    bounded = set()
    unheld = set()
    for line in text.split("\n"):
        if line.startswith("set_max_delay"):
            found = bounded
        elif line.startswith("set_false_path -hold"):
            found = unheld
        else:
            continue
        parts = re.split(r"\s(-from|-to|-through)\s", line)
        options = dict(zip(parts[1::2], parts[2::2]))
        if len(options) == 1 and "-through" not in options:
            found.update(re.findall(r"get_ports \{([^}]+)\}", next(iter(options.values()))))
    return bounded, unheld


def sdc_figures(path):
    """Clock periods and uncertainties, set_max_delay bounds and port delays of a written SDC, in ps."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    periods, uncertainties, bounds = {}, defaultdict(dict), []
    delays = defaultdict(dict)
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+) .*-period (\S+)", line)
            periods[match.group(1)] = float(match.group(2))
        elif words[0] == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty (?:(-setup|-hold) )?(\S+) (?:\[get_clocks \{)?([^\s{}\]]+)", line)
            for check in [match.group(1)[1:]] if match.group(1) else ["setup", "hold"]:
                uncertainties[match.group(3)][check] = float(match.group(2))
        elif words[0] == "set_max_delay":
            bounds.append(float(words[-1]))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            port = re.findall(r"get_ports \{([^}]+)\}", line)[-1]
            sides = [side for side in ("min", "max") if f" -{side} " in f"{line} "] or ["min", "max"]
            for side in sides:
                delays[port][side] = float(words[1])
    return periods, uncertainties, bounds, delays


def budget_of(port, budgets):
    for entry in budgets:
        if fnmatch.fnmatchcase(port, entry["name"]):
            return entry
    return None


def read_flat(path):
    """Report of one read-back session: worst slacks, reference arrivals and port slacks, in ns."""
    flat = {"worst": {}, "reference": {}, "port": defaultdict(dict), "complete": False}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "worst":
                flat["worst"][words[1]] = float(words[2])
            elif words[0] == "reference":
                flat["reference"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "port":
                flat["port"][words[2]][words[1]] = float(words[3])
            elif words[0] == "end":
                flat["complete"] = True
    return flat


# layout views

def read_def(path):
    """Die, pins with their shapes relative to the die's origin, and the metal layers in use."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    box = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    pins = {}
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
        layers = []
        at = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                x1, y1, x2, y2 = (int(words[index + k]) for k in (3, 4, 7, 8))
                layers.append((layer, x1, y1, x2, y2))
            elif word in ("PLACED", "FIXED", "COVER"):
                at = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if at is not None:
            for layer, x1, y1, x2, y2 in layers:
                left, bottom, right, top = place(x1, y1, x2, y2, at)
                pin["shapes"].append((layer, left - box[0], bottom - box[1], right - box[0], top - box[1]))
    used = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (M\d+)\b", text))
    used |= {shape[0] for pin in pins.values() for shape in pin["shapes"]}
    return units, box, pins, used


def place(x1, y1, x2, y2, at):
    x, y, orient = at
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
        "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
        "W": lambda px, py: (-py, px), "E": lambda px, py: (py, -px),
        "FW": lambda px, py: (py, px), "FE": lambda px, py: (-py, -px),
    }[orient]
    points = [turned(px, py) for px, py in corners]
    xs = [px + x for px, _ in points]
    ys = [py + y for _, py in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path, units):
    macro = {"size": None, "pins": {}, "obstructions": defaultdict(list)}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(unescape(words[1]), {"direction": None, "use": "SIGNAL", "shapes": []})
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and pin is not None and len(words) > 1 and unescape(words[1]) in macro["pins"]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * units) for value in words[1:5])
                if in_obs:
                    macro["obstructions"][layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer,) + box)
    return macro


def union_area(boxes, die):
    """Area of the union of rectangles, clipped to the die."""
    clipped = []
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = max(x1, die[0]), max(y1, die[1]), min(x2, die[2]), min(y2, die[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(shape, box):
    _, x1, y1, x2, y2 = shape
    touching = []
    if y2 == box[3]:
        touching.append("north")
    if y1 == box[1]:
        touching.append("south")
    if x1 == box[0]:
        touching.append("west")
    if x2 == box[2]:
        touching.append("east")
    return touching


def check_lef(report, args):
    if not need(report, "lef/inputs", args.lef, args.def_file):
        return
    units, box, def_pins, used = read_def(args.def_file)
    lef = read_lef(args.lef, units)
    width, height = box[2] - box[0], box[3] - box[1]
    die = (0, 0, width, height)
    report.check(lef["size"] == (width, height), "lef/size",
                 f"LEF {lef['size'][0] / units:g} x {lef['size'][1] / units:g} um, DEF die {width / units:g} x {height / units:g} um"
                 if lef["size"] else "LEF has no SIZE")

    signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(set(signal) == set(lef_signal), "lef/pins",
                 f"{len(lef_signal)} signal pins in the LEF, {len(signal)} in the DEF; "
                 f"missing {sorted(set(signal) - set(lef_signal))[:5]}, extra {sorted(set(lef_signal) - set(signal))[:5]}")

    sides = defaultdict(int)
    wrong_side, wrong_shape, wrong_direction = [], [], []
    for name, pin in sorted(signal.items()):
        wanted = expected_side(name)
        edges = {edge for shape in pin["shapes"] for edge in edge_of(shape, die)}
        if wanted is None or wanted not in edges:
            wrong_side.append(f"{name} on {sorted(edges) or 'no edge'}, wanted {wanted}")
        else:
            sides[wanted] += 1
        other = lef_signal.get(name)
        if other is None:
            continue
        if sorted(other["shapes"]) != sorted(pin["shapes"]):
            wrong_shape.append(f"{name} LEF {other['shapes'][:1]} DEF {pin['shapes'][:1]}")
        if other["direction"] != pin["direction"]:
            wrong_direction.append(f"{name} LEF {other['direction']} DEF {pin['direction']}")
    report.check(not wrong_side, "lef/edges",
                 f"{len(wrong_side)} pins off their floorplan edge; "
                 + ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
                 + (f"; first: {wrong_side[0]}" if wrong_side else ""))
    layers = defaultdict(int)
    for pin in signal.values():
        for shape in pin["shapes"]:
            layers[shape[0]] += 1
    report.check(not wrong_shape, "lef/places",
                 f"{len(wrong_shape)} pins whose LEF layer or shape differs from the DEF; pin shapes by layer: "
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                 + (f"; first: {wrong_shape[0]}" if wrong_shape else ""))
    report.check(not wrong_direction, "lef/directions",
                 f"{len(wrong_direction)} pins whose direction differs from the DEF"
                 + (f"; first: {wrong_direction[0]}" if wrong_direction else ""))

    uncovered = []
    for layer in sorted(used, key=lambda name: int(name[1:])):
        covered = union_area(lef["obstructions"].get(layer, []), die) / (width * height)
        if covered < 1.0:
            uncovered.append(f"{layer} {covered:.1%}")
    report.check(not uncovered, "lef/obstructions",
                 f"layers used in the DEF: {', '.join(sorted(used, key=lambda name: int(name[1:])))}; "
                 f"obstructed over the whole die: {len(used) - len(uncovered)} of {len(used)}"
                 + (f"; short: {', '.join(uncovered)}" if uncovered else ""))

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        ours = lef["pins"].get(net)
        theirs = def_pins.get(net)
        if ours is None or theirs is None:
            report.check(False, f"lef/supply/{net}", f"no {net} pin in the {'LEF' if ours is None else 'DEF'}")
            continue
        on_layer = all(shape[0] == SUPPLY_LAYER for shape in ours["shapes"])
        report.check(ours["use"] == use and on_layer and sorted(ours["shapes"]) == sorted(theirs["shapes"]) and ours["shapes"],
                     f"lef/supply/{net}",
                     f"{len(ours['shapes'])} straps on {', '.join(sorted({s[0] for s in ours['shapes']}))}, use {ours['use']}; "
                     f"DEF has {len(theirs['shapes'])} on {', '.join(sorted({s[0] for s in theirs['shapes']}))}")


# liberty

def liberty_groups(path):
    """Nested groups of a Liberty file with their attributes."""
    with opened(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "name": None, "attributes": {}, "children": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            values = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = {"kind": token, "name": values[0] if values else None, "attributes": {}, "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"].setdefault(token, values)
                index = close + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1]["attributes"][token] = tokens[index + 2].strip('"')
            index += 3
            continue
        index += 1
    return root


def liberty_cell(path, name):
    root = liberty_groups(path)
    library = next(group for group in root["children"] if group["kind"] == "library")
    cell = next((group for group in library["children"] if group["kind"] == "cell" and group["name"] == name), None)
    if cell is None:
        return None
    pins = {}

    def add(group, prefix=None):
        for child in group["children"]:
            if child["kind"] == "pin":
                pins[child["name"]] = {
                    "direction": child["attributes"].get("direction", group["attributes"].get("direction")),
                    "clock": child["attributes"].get("clock") == "true",
                    "timing": [timing for timing in child["children"] if timing["kind"] == "timing"]
                    + [timing for timing in group["children"] if timing["kind"] == "timing" and prefix],
                }
            elif child["kind"] == "bus":
                add(child, child["name"])

    add(cell)
    return pins


def table_first(timing, kind):
    for child in timing["children"]:
        if child["kind"] == kind:
            values = child["attributes"].get("values")
            if values:
                return float(values[0].split(",")[0])
    return None


def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line) and ports:
                break
    return ports


def check_liberty(report, args, clocks, budgets):
    libraries = pairs(args.liberty)
    models = pairs(args.model)
    views = pairs(args.sdc)
    flats = pairs(args.flat)
    corners = [corner for corner in CORNERS if corner in args.corners.split(",")]
    if not need(report, "liberty/inputs", args.netlist,
                *(views.get(f"{mode}_{corner}") for mode in MODES for corner in corners),
                *(libraries.get(f"{mode}_{corner}") for mode in MODES for corner in corners)):
        return
    ports = netlist_ports(args.netlist)
    latencies = []
    for mode in MODES:
        entries = in_mode(budgets, mode)
        for corner in corners:
            owners = port_clocks(views[f"{mode}_{corner}"])
            bounded, unheld = port_exceptions(views[f"{mode}_{corner}"])
            name = f"liberty/{mode}/{corner}"
            pins = liberty_cell(libraries[f"{mode}_{corner}"], "alic")
            if pins is None:
                report.check(False, f"{name}/cell", f"{libraries[f'{mode}_{corner}']} has no cell alic")
                continue
            wrong = [port for port in ports if port not in pins or pins[port]["direction"] != ports[port]]
            extra = [port for port in pins if port not in ports]
            report.check(not wrong and not extra, f"{name}/ports",
                         f"{len(pins)} pins, {len(ports)} netlist ports; {len(wrong)} missing or of another direction"
                         f"{' (' + ', '.join(wrong[:3]) + ')' if wrong else ''}, {len(extra)} extra")

            for clock in sorted(entry["name"] for entry in in_mode(clocks.values(), mode)):
                pin = pins.get(clock)
                tree = {}
                for timing in pin["timing"] if pin else []:
                    kind = timing["attributes"].get("timing_type")
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        tree[kind] = table_first(timing, "cell_rise")
                ok = pin is not None and pin["clock"] and len(tree) == 2 and None not in tree.values()
                if ok:
                    latencies.append(f"{clock} {mode} {corner} {tree['min_clock_tree_path']:.1f} to "
                                     f"{tree['max_clock_tree_path']:.1f} ps")
                report.check(ok, f"{name}/clock/{clock}",
                             f"clock pin with insertion delay {tree.get('min_clock_tree_path')} to "
                             f"{tree.get('max_clock_tree_path')} ps (rising edge, ideal input transition)"
                             if ok else "no clock pin with min and max clock tree paths")

            # An input wants a setup and a hold arc to its clock, or a setup arc alone where the mode's
            # constraints take the hold check off it, and an output a clock-to-output arc.
            missing = []
            counted = defaultdict(int)
            for port, clock in sorted(owners.items()):
                entry = budget_of(port, entries)
                if entry is None or port not in pins:
                    continue
                if ports.get(port) == "input":
                    wanted = {"setup_rising"} if port in unheld else {"setup_rising", "hold_rising"}
                else:
                    wanted = {"rising_edge"}
                found = {timing["attributes"].get("timing_type") for timing in pins[port]["timing"]
                         if timing["attributes"].get("related_pin") == clock}
                if wanted - found:
                    missing.append(f"{port} lacks {', '.join(sorted(wanted - found))} to {clock}")
                else:
                    counted[entry["name"]] += 1
            report.check(not missing and counted, f"{name}/arcs",
                         f"{len(missing)} budgeted ports without their arcs; with arcs: "
                         + ", ".join(f"{entry} {count}" for entry, count in sorted(counted.items()))
                         + (f"; first: {missing[0]}" if missing else ""))

            # budgets against sign-off at SS and FF, and against the flat read-back at TT
            model_path = models.get(f"{mode}_{corner}")
            if not model_path or not os.path.isfile(model_path):
                report.missing(f"{name}/budgets", model_path or f"model timing of {mode} at {corner}")
                continue
            model = read_flat(model_path)
            if corner in READ_BACK_CORNERS:
                source = "sign-off"
                reference = signoff_port_slacks(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
            else:
                source = "flat"
                flat_path = flats.get(f"{mode}_{corner}")
                flat = read_flat(flat_path) if flat_path and os.path.isfile(flat_path) else None
                reference = flat["port"] if flat and flat["complete"] else None
            if not model["complete"] or reference is None:
                report.check(False, f"{name}/budgets",
                             "the model timing report is incomplete" if not model["complete"]
                             else f"no {source} timing of {mode} at {corner}")
                continue
            for entry in entries:
                for check in ("setup", "hold"):
                    item = f"{name}/budgets/{entry['name']}/{check}"
                    timed = [port for port in owners if fnmatch.fnmatchcase(port, entry["name"])]
                    if check == "hold" and timed and all(port in unheld for port in timed):
                        continue
                    names = [port for port in model["port"]
                             if fnmatch.fnmatchcase(port, entry["name"]) and check in model["port"][port]]
                    if not names:
                        report.check(False, item, "no timed path in the model")
                        continue
                    worst = min(names, key=lambda port: model["port"][port][check])
                    ours = model["port"][worst][check]

                    # A port that the mode bounds by set_max_delay is timed there against the bound, not
                    # against its budget, so only the model's own slack is judged.
                    if all(port in bounded for port in names):
                        report.check(ours >= 0, item,
                                     f"worst {ours:.4f} ns at {worst}; {source} times these ports against a "
                                     f"set_max_delay bound, so no comparison")
                        continue
                    compared = [port for port in names if check in reference.get(port, {})]
                    gaps = [model["port"][port][check] - reference[port][check] for port in compared]
                    ok = (ours >= 0 and len(compared) == len(names)
                          and -MODEL_PESSIMISM_NS <= min(gaps) and max(gaps) <= MODEL_OPTIMISM_NS)
                    theirs = min(reference[port][check] for port in compared) if compared else float("nan")
                    report.check(ok, item,
                                 f"worst {ours:.4f} ns at {worst}, {source} {theirs:.4f} ns; "
                                 f"model less {source} over {len(compared)} of {len(names)} ports "
                                 f"{min(gaps, default=float('nan')) * 1000:.1f} to "
                                 f"{max(gaps, default=float('nan')) * 1000:.1f} ps "
                                 f"(from -{MODEL_PESSIMISM_NS * 1000:g} to +{MODEL_OPTIMISM_NS * 1000:g})")
    if latencies:
        print("note: Liberty insertion delay, " + "; ".join(latencies))


def signoff_port_slacks(path):
    """Worst setup and hold slack of every port in one sign-off timing run, in ns."""
    if not os.path.isfile(path):
        return None
    slacks = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or len(words) < 7:
                continue
            check = "setup" if words[1] == "max" else "hold"
            if words[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            for port in (words[5], words[6]):
                if "/" in port:
                    continue
                value = float(words[4])
                slacks[port][check] = min(value, slacks[port].get(check, value))
    return slacks


# netlist and parasitics

def spef_nets(path):
    names = {}
    nets = {}
    with opened(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                nets[unescape(names.get(name, name))] = float(total)
            elif line.startswith("*") and not nets:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    return nets


def netlist_nets(path):
    masters = defaultdict(int)
    nets = set()
    with open(path) as handle:
        text = handle.read()
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", text, re.M):
        masters[master] += 1
    for net in re.findall(r"\.\w+\(\s*(\\\S+ |[^\s()]+)\s*\)", text):
        nets.add(unescape(net.strip()))
    return masters, nets


def check_netlist(report, args):
    if not need(report, "netlist/inputs", args.netlist, args.spef, args.def_file):
        return
    masters, nets = netlist_nets(args.netlist)
    _, _, def_pins, _ = read_def(args.def_file)
    ports = netlist_ports(args.netlist)
    signal = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(set(ports) == signal, "netlist/ports",
                 f"{len(ports)} netlist ports, {len(signal)} DEF pins; differ: {sorted(set(ports) ^ signal)[:5]}")

    memories = {master: count for master, count in masters.items() if master in args.memories}
    problems = []
    for master in args.memories:
        lef = os.path.join(args.macro_dir, "lef", f"{master}.lef")
        lib = os.path.join(args.macro_dir, "lib", "NLDM", f"{master}.lib")
        if not os.path.isfile(lef) or not re.search(rf"^MACRO {master}\b", open(lef).read(), re.M):
            problems.append(f"{master} has no LEF macro")
        if not os.path.isfile(lib) or not re.search(rf'cell\s*\(\s*"?{master}"?\s*\)', open(lib).read()):
            problems.append(f"{master} has no Liberty cell")
    report.check(sum(memories.values()) == args.memory_count and not problems, "netlist/memories",
                 ", ".join(f"{count} {master}" for master, count in sorted(memories.items()))
                 + f" ({sum(memories.values())}, wanted {args.memory_count}), each the cell of its own LEF and Liberty"
                 + (f"; {'; '.join(problems)}" if problems else ""))

    parasitics = spef_nets(args.spef)
    unknown = set(parasitics) - nets - set(ports)
    report.check(not unknown and parasitics, "netlist/nets",
                 f"{len(parasitics)} SPEF nets, {len(unknown)} of them not in the netlist"
                 + (f" ({sorted(unknown)[:3]})" if unknown else "")
                 + f"; {len(nets | set(ports))} netlist nets")

    reference = os.path.join(args.signoff, "parasitics", "SS.spef")
    if not need(report, "netlist/extraction", reference):
        return
    theirs = spef_nets(reference)
    gaps = [abs(parasitics[net] - theirs[net]) for net in parasitics if net in theirs]
    total, their_total = sum(parasitics.values()), sum(theirs.values())
    report.check(set(parasitics) == set(theirs) and max(gaps, default=1.0) <= 1e-6, "netlist/extraction",
                 f"wire capacitance {total:.3f} pF against sign-off's {their_total:.3f} pF over {len(theirs)} nets; "
                 f"largest net gap {max(gaps, default=float('nan')) * 1000:.4f} fF")


# constraints and read-back

def check_sdc_limits(report, args, mode, paths, clocks, budgets, bound):
    """Periods, uncertainties, port delays and bounds of one mode's views against the limits."""
    wrong = []
    timed = defaultdict(set)
    bound_count = 0
    ports = netlist_ports(args.netlist) if args.netlist and os.path.isfile(args.netlist) else None
    if ports is None:
        report.check(False, f"sdc/{mode}/limits", "no netlist to find the budgeted ports")
        return
    entries = in_mode(budgets, mode)
    for corner, path in paths.items():
        periods, uncertainties, bounds, delays = sdc_figures(path)
        for name, entry in clocks.items():
            if mode not in entry.get("modes", MODES):
                continue
            hold, setup = (value * 1000 for value in entry["uncertainty_ns"])
            figures = {"period": (periods.get(name), entry["period_ns"] * 1000),
                       "setup uncertainty": (uncertainties[name].get("setup"), setup),
                       "hold uncertainty": (uncertainties[name].get("hold"), hold)}
            for figure, (ours, wanted) in figures.items():
                if ours is None or abs(ours - wanted) > 1e-3:
                    wrong.append(f"{corner} {name} {figure} {ours} ps, limits {wanted:g}")
        over = [value for value in bounds if value > bound * 1000 + 1e-3]
        if over:
            wrong.append(f"{corner} {len(over)} set_max_delay bounds over {bound * 1000:g} ps, up to {max(over):g}")
        bound_count = max(bound_count, len(bounds))
        bounded, _ = port_exceptions(path)
        for port, direction in sorted(ports.items()):
            entry = budget_of(port, entries)
            if entry is None or port in bounded:
                continue
            budget = entry.get("input_ns" if direction == "input" else "output_ns")
            if budget is None:
                continue
            for side, wanted in zip(("min", "max"), budget):
                ours = delays.get(port, {}).get(side)
                if ours is None or abs(ours - wanted * 1000) > 1e-3:
                    wrong.append(f"{corner} {port} {direction} delay -{side} {ours} ps, limits {wanted * 1000:g}")
                else:
                    timed[entry["name"]].add(port)
    in_use = sorted(name for name, entry in clocks.items() if mode in entry.get("modes", MODES))
    report.check(not wrong, f"sdc/{mode}/limits",
                 f"{len(wrong)} figures off the limits in {len(paths)} files; periods of "
                 + ", ".join(f"{name} {clocks[name]['period_ns'] * 1000:g}" for name in in_use)
                 + f" ps; {bound_count} set_max_delay bounds at most {bound * 1000:g} ps; ports at their budget: "
                 + ", ".join(f"{name} {len(found)}" for name, found in sorted(timed.items()))
                 + (f"; first: {wrong[0]}" if wrong else ""))


def check_sdc(report, args, clocks, budgets, bound):
    sdcs = pairs(args.sdc)
    flats = pairs(args.flat)
    figures = None
    if need(report, "sdc/inputs", args.signoff_report):
        with open(args.signoff_report) as handle:
            figures = json.load(handle).get("figures", {})
    for mode in MODES:
        paths = {corner: sdcs.get(f"{mode}_{corner}") for corner in CORNERS}
        if not need(report, f"sdc/{mode}/file", *paths.values()):
            continue
        texts = {}
        for corner, path in paths.items():
            with open(path) as handle:
                texts[corner] = handle.read()
        # Each file must stand alone and set up the mode's clocks, and the files of one mode may differ only in
        # the reference pins of their port delays and the comments that name them.
        outside = [line for text in texts.values() for line in re.findall(
            r"^\s*(source|read_sdc|include)\b.*$|/opt/signoff|at_mean_arrival|mean_clock_arrival", text, re.M)]
        created = {corner: set(re.findall(r"^create_clock -name (\S+)", text, re.M)) for corner, text in texts.items()}
        wanted = {name for name, entry in clocks.items() if mode in entry.get("modes", MODES)}
        bodies = {corner: REFERENCE_LINE.sub("-reference_pin REF", re.sub(r"(?m)^#.*\n", "", text))
                  for corner, text in texts.items()}
        differ = [corner for corner in CORNERS if bodies[corner] != bodies[CORNERS[0]]]
        wrong = [corner for corner in CORNERS if created[corner] != wanted]
        report.check(not outside and not wrong and not differ, f"sdc/{mode}/contained",
                     f"{len(outside)} lines that read or call anything outside the files; clocks "
                     f"{', '.join(sorted(created[CORNERS[0]]))}"
                     + (f", wanted {', '.join(sorted(wanted))} at {', '.join(wrong)}" if wrong else "")
                     + (f"; {', '.join(differ)} differ from {CORNERS[0]} beyond the reference pins" if differ
                        else f"; the {len(CORNERS)} corners differ only in their reference pins"))
        check_sdc_limits(report, args, mode, paths, clocks, budgets, bound)
        for corner in READ_BACK_CORNERS:
            flat_path = flats.get(f"{mode}_{corner}")
            if not need(report, f"sdc/{mode}/{corner}", flat_path):
                continue
            flat = read_flat(flat_path)
            for check in ("setup", "hold"):
                name = f"sdc/{mode}/{corner}/{check}"
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not flat["complete"] or check not in flat["worst"]:
                    report.check(False, name, f"{flat_path} has no worst {check} slack")
                elif figures is None or key not in figures:
                    report.check(False, name, f"the sign-off report has no figure {key}")
                else:
                    ours, theirs = flat["worst"][check], figures[key]
                    report.check(abs(ours - theirs) <= SLACK_TOLERANCE_NS + 1e-9, name,
                                 f"{ours:.6f} ns read back, sign-off {theirs:.6f} ns, "
                                 f"gap {abs(ours - theirs) * 1000:.3f} ps (at most {SLACK_TOLERANCE_NS * 1000:g})")


# model timing set-up

def write_wrapper(args):
    """A top that holds the block as one cell."""
    ports = netlist_ports(args.netlist)
    buses = {}
    for port, direction in ports.items():
        base, _, bit = port.partition("[")
        bits = buses.setdefault(base, (direction, []))[1]
        if bit:
            bits.append(int(bit.rstrip("]")))
    with open(args.out, "w") as handle:
        handle.write("// generated by scripts/check_views.py from the hand-off netlist\n")
        handle.write(f"module alic_wrapper ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = f" [{max(bits)}:{min(bits)}]" if bits else ""
            handle.write(f"  {direction}{width} {base};\n")
        connections = ", ".join(f".{base}({base})" for base in buses)
        handle.write(f"  alic u_alic ({connections});\nendmodule\n")


def write_budgets(args):
    """The sign-off environment and one mode's port budgets, for the wrapper at one corner."""
    clocks, budgets, environment, _ = read_limits(args.limits)
    entries = in_mode(budgets, args.mode)
    ports = netlist_ports(args.netlist)
    owners = {port: clock for port, clock in port_clocks(args.sdc_view).items() if budget_of(port, entries)}
    flat = read_flat(args.flat)
    lines = [f"# generated by scripts/check_views.py: the {args.mode} port budgets against the block's timing model"]
    for clock in sorted(set(owners.values())):
        entry = clocks[clock]
        hold, setup = entry["uncertainty_ns"]
        lines += [f"create_clock -name {clock} -period {entry['period_ns'] * 1000:g} [get_ports {clock}]",
                  f"set_clock_uncertainty -setup {setup * 1000:g} [get_clocks {clock}]",
                  f"set_clock_uncertainty -hold {hold * 1000:g} [get_clocks {clock}]"]
    lines += ["set_propagated_clock [all_clocks]",
              f"set_driving_cell -lib_cell {environment['driver']} -pin Y [all_inputs]",
              f"set_load {environment['load_ff']:g} [all_inputs]",
              f"set_load {environment['load_ff']:g} [all_outputs]"]
    # The budgets count from the mean clock arrival at the port registers, which the flat read-back gives
    # as the early and late arrival at the reference pin of each clock.
    for port, clock in sorted(owners.items()):
        entry = budget_of(port, entries)
        if clock not in flat["reference"]:
            continue
        _, early, late = flat["reference"][clock]
        if ports.get(port) == "input":
            low, high = entry["input_ns"]
            lines += [f"set_input_delay -clock {clock} -max {(late + high) * 1000:.4f} [get_ports {{{port}}}]",
                      f"set_input_delay -clock {clock} -min {(early + low) * 1000:.4f} [get_ports {{{port}}}]"]
        else:
            low, high = entry["output_ns"]
            lines += [f"set_output_delay -clock {clock} -max {(high - early) * 1000:.4f} [get_ports {{{port}}}]",
                      f"set_output_delay -clock {clock} -min {(low - late) * 1000:.4f} [get_ports {{{port}}}]"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("wrapper", "budgets", "check"))
    parser.add_argument("--sections", default="lef,liberty,netlist,sdc")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners of the Liberty items")
    parser.add_argument("--mode", choices=MODES)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--liberty", nargs="*", metavar="MODE_CORNER=FILE")
    parser.add_argument("--model", nargs="*", metavar="MODE_CORNER=FILE")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", nargs="*", metavar="MODE_CORNER=FILE")
    parser.add_argument("--sdc-view", help="the SDC view of the mode at the corner, for budgets")
    parser.add_argument("--flat", nargs="*", metavar="MODE_CORNER=FILE", help="one report alone for budgets")
    parser.add_argument("--limits", help="the locked limits of the release's speed grade")
    parser.add_argument("--signoff", help="folder of the sign-off run")
    parser.add_argument("--signoff-report")
    parser.add_argument("--macro-dir", help="platform folder with lef/ and lib/NLDM/")
    parser.add_argument("--memories", nargs="*", default=[])
    parser.add_argument("--memory-count", type=int, default=0)
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.action == "wrapper":
        write_wrapper(args)
        return 0
    if args.action == "budgets":
        if not args.limits or not os.path.isfile(args.limits):
            sys.exit(f"check_views: no limits file {args.limits or ''}")
        args.flat = args.flat[0]
        write_budgets(args)
        return 0

    report = Report()
    sections = args.sections.split(",")
    if not need(report, "limits", args.limits):
        clocks, budgets, bound = {}, [], 0.0
    else:
        clocks, budgets, _, bound = read_limits(args.limits)
    checks = {
        "lef": lambda: check_lef(report, args),
        "liberty": lambda: check_liberty(report, args, clocks, budgets),
        "netlist": lambda: check_netlist(report, args),
        "sdc": lambda: check_sdc(report, args, clocks, budgets, bound),
    }
    for section in sections:
        try:
            checks[section]()
        except Exception as error:  # an unreadable view fails its section, it does not end the check
            report.check(False, f"{section}/read", f"{type(error).__name__}: {error}")
    print(f"views-check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
