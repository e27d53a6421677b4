#!/usr/bin/env python3
"""Routed wire length of a DEF by net class, from the regular wiring of its NETS section, with the nets and vias
that go with it; several DEFs give a reStructuredText table with one column each."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_CELL = re.compile(r"^spare_c\d+_r\d+_")
HOLD_CELL = re.compile(r"^hold\d+$")
TECH_VIA = re.compile(r"^VIA(\d)(\d)$")
UNITS = ("u_filter", "u_eng.u_corr", "u_eng", "u_tx", "u_cap", "u_pair", "u_fifo", "u_wmem", "u_rx", "u_ring")
MEMORIES = {"fakeram_256x64": "capture", "fakeram7_64x256": "weight", "fakeregfile_64x64": "FIFO"}
CLOCK_ROOTS = {"u_occ_dp.": "clk_dp", "u_occ_tx.": "clk_tx", "u_ring_clk_mux": "clk_ring"}
CLOCK_PORTS = ("clk_dp", "clk_tx", "clk_ring", "scan_clk")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ONE_VALUE = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
             "FIXEDBUMP", "FREQUENCY")
CLASS_ORDER = (
    [f"clock {port}" for port in CLOCK_PORTS] + ["clock, no root found"]
    + ["spare pool", "scan enable", "scan chain links"]
    + [f"hold buffers to {kind} memory" for kind in MEMORIES.values()]
    + ["hold buffers, scan links", "hold buffers, other"]
    + [f"{kind} memory, {side}" for kind in MEMORIES.values() for side in ("outputs", "inputs")]
    + ["ports"]
    + [f"{unit} logic" for unit in UNITS] + ["other logic", "undriven"]
)


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_pins(lef_dir):
    """output pins of every macro in the LEFs of a folder"""
    outputs = {}
    for file_name in sorted(os.listdir(lef_dir)):
        if not file_name.endswith(".lef"):
            continue
        macro = None
        pin = None
        with open(os.path.join(lef_dir, file_name)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def statements(lines):
    """(first line number, words) of each statement of a section, split at ';'"""
    words = []
    start = None
    for line_number, line in lines:
        for word in line.split():
            if start is None:
                start = line_number
            if word.endswith(";"):
                if len(word) > 1:
                    words.append((word[:-1], line_number))
                yield start, words
                words = []
                start = None
            else:
                words.append((word, line_number))
    if words:
        raise DefError(f"line {start}: statement without ';' before the end of its section")


class Net:
    __slots__ = ("name", "members", "use", "length", "vias", "patches")

    def __init__(self, name):
        self.name = name
        self.members = []
        self.use = "SIGNAL"
        self.length = Counter()
        self.vias = Counter()
        self.patches = 0


class Cursor:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self, expected=None):
        if self.index >= len(self.words):
            raise DefError(f"line {self.words[-1][1]}: statement ends early in net {self.words[0][0]}")
        word, line_number = self.words[self.index]
        if expected is not None and word != expected:
            raise DefError(f"line {line_number}: '{expected}' expected, found '{word}' in net {self.words[0][0]}")
        self.index += 1
        return word

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1]

    def fail(self, text):
        raise DefError(f"line {self.line()}: {text} in net {self.words[0][0]}")


def number(cursor, previous):
    word = cursor.take()
    if word == "*":
        if previous is None:
            cursor.fail("'*' with no point before it")
        return previous
    if not re.fullmatch(r"-?\d+", word):
        cursor.fail(f"coordinate '{word}'")
    return int(word)


def read_wire(cursor, net, via_cuts):
    """one path of a wiring statement: a layer, points, and a via or a patch at its end"""
    layer = cursor.take()
    if cursor.peek() == "TAPER":
        cursor.take()
    elif cursor.peek() in ("TAPERRULE", "STYLE"):
        cursor.take()
        cursor.take()
    point = None
    via_placed = False
    while cursor.peek() not in (None, "NEW", "+"):
        word = cursor.peek()
        if word == "(":
            if via_placed:
                cursor.fail("points after a via (a via inside a path is not read)")
            cursor.take()
            x = number(cursor, point[0] if point else None)
            y = number(cursor, point[1] if point else None)
            if cursor.peek() != ")":
                number(cursor, 0)
            cursor.take(")")
            if point is not None:
                if x != point[0] and y != point[1]:
                    cursor.fail(f"diagonal segment on {layer}")
                net.length[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
        elif word == "MASK":
            cursor.take()
            cursor.take()
        elif word == "RECT":
            cursor.take()
            cursor.take("(")
            for _ in range(4):
                number(cursor, 0)
            cursor.take(")")
            net.patches += 1
        elif word == "VIRTUAL":
            cursor.take()
            cursor.take("(")
            x = number(cursor, point[0] if point else None)
            y = number(cursor, point[1] if point else None)
            cursor.take(")")
            point = (x, y)
        elif point is not None and not via_placed:
            cut = via_cuts[word]
            if cut is None:
                cursor.fail(f"'{word}' is no via of the DEF or the technology")
            net.vias[cut] += 1
            via_placed = True
            cursor.take()
        else:
            cursor.fail(f"wiring word '{word}'")
    if point is None:
        cursor.fail(f"path on {layer} without a point")


def read_net(words, via_cuts):
    cursor = Cursor(words)
    net = Net(cursor.take())
    while cursor.peek() == "(":
        cursor.take()
        instance = cursor.take()
        pin = cursor.take()
        if cursor.peek() == "+":
            cursor.take()
            cursor.take("SYNTHESIZED")
        cursor.take(")")
        net.members.append((instance, pin))
    while cursor.peek() is not None:
        cursor.take("+")
        key = cursor.take()
        if key in WIRING:
            if key != "NOSHIELD" and cursor.peek() in ("+", None):
                cursor.fail(f"{key} without wiring")
            read_wire(cursor, net, via_cuts)
            while cursor.peek() == "NEW":
                cursor.take()
                read_wire(cursor, net, via_cuts)
        elif key in ONE_VALUE:
            value = cursor.take()
            if key == "USE":
                net.use = value
        elif key == "PROPERTY":
            while cursor.peek() not in (None, "+"):
                cursor.take()
        else:
            cursor.fail(f"net property '+ {key}'")
    return net


def read_def(path):
    """units, components, port directions, vias and nets of a DEF"""
    design = {"units": None, "components": {}, "ports": {}, "nets": [], "vias": {}}
    section = None
    lines = []
    seen_nets = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "VIAS", "NETS"):
                    section = words[0]
                    lines = []
                continue
            if words[:2] == ["END", section]:
                read_section(design, section, lines)
                seen_nets = seen_nets or section == "NETS"
                section = None
                continue
            lines.append((line_number, line))
    if section is not None:
        raise DefError(f"section {section} has no END")
    if design["units"] is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if not seen_nets:
        raise DefError("no NETS section")
    return design


def read_section(design, section, lines):
    if section == "COMPONENTS":
        for _, words in statements(lines):
            design["components"][words[1][0]] = words[2][0]
    elif section == "PINS":
        for _, words in statements(lines):
            plain_words = [word for word, _ in words]
            if "DIRECTION" in plain_words:
                design["ports"][plain_words[1]] = plain_words[plain_words.index("DIRECTION") + 1]
    elif section == "VIAS":
        for _, words in statements(lines):
            plain_words = [word for word, _ in words]
            cuts = [word for word in plain_words if re.fullmatch(r"V\d", word)]
            if cuts:
                design["vias"][plain_words[1]] = cuts[0]
    else:
        via_cuts = ViaCuts(design["vias"])
        for start, words in statements(lines):
            if words[0][0] != "-" or len(words) < 2:
                raise DefError(f"line {start}: net statement without '- name'")
            design["nets"].append(read_net(words[1:], via_cuts))


class ViaCuts(dict):
    def __missing__(self, name):
        match = TECH_VIA.match(name)
        if not match:
            return None
        self[name] = f"V{match.group(1)}"
        return self[name]


def unit_of(instance):
    name = plain(instance)
    for unit in UNITS:
        if name == unit or name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    if name.startswith("u_"):
        return "other"
    return None


class Netlist:
    def __init__(self, design, outputs):
        self.design = design
        self.masters = design["components"]
        missing = sorted({master for master in self.masters.values() if master not in outputs})
        if missing:
            raise DefError(f"no LEF for {', '.join(missing[:5])}")
        self.nets = {net.name: net for net in design["nets"]}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        for net in design["nets"]:
            for instance, pin in net.members:
                if instance == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    else:
                        self.loads[net.name].append(("PIN", pin))
                elif instance not in self.masters:
                    raise DefError(f"net {net.name} names {instance}, which is no component")
                elif pin in outputs[self.masters[instance]]:
                    self.driver[net.name] = (instance, pin)
                else:
                    self.loads[net.name].append((instance, pin))
                    self.inputs[instance].append(net.name)
        self.output_nets = defaultdict(list)
        for name, (instance, _) in self.driver.items():
            self.output_nets[instance].append(name)
        self.domains = {}
        self.units = self.trace_units()

    def driver_cell(self, name):
        entry = self.driver.get(name)
        return entry[0] if entry else None

    def clock_domain(self, name):
        path = []
        domain = "clock, no root found"
        while name is not None and name not in path:
            if name in self.domains:
                domain = self.domains[name]
                break
            path.append(name)
            ports = [pin for instance, pin in self.nets[name].members if instance == "PIN" and pin in CLOCK_PORTS]
            if ports:
                domain = f"clock {ports[0]}"
                break
            cell = self.driver_cell(name)
            if cell is None:
                break
            roots = [clock for prefix, clock in CLOCK_ROOTS.items() if plain(cell).startswith(prefix)]
            if roots:
                domain = f"clock {roots[0]}"
                break
            clock_inputs = [net for net in self.inputs[cell] if self.nets[net].use == "CLOCK"]
            name = clock_inputs[0] if clock_inputs else None
        for step in path:
            self.domains[step] = domain
        return domain

    def trace_units(self):
        # a synthesized gate takes the unit of the registers and macros that it feeds, by a vote of its nearest
        # named loads, since synthesis flattened the hierarchy and kept names on registers only
        units = {cell: unit_of(cell) for cell in self.masters if unit_of(cell)}
        frontier = list(units)
        while frontier:
            votes = defaultdict(Counter)
            for cell in frontier:
                for net in self.inputs[cell]:
                    if self.nets[net].use == "CLOCK":
                        continue
                    source = self.driver_cell(net)
                    if source and source != "PIN" and source not in units:
                        votes[source][units[cell]] += 1
            frontier = []
            for cell, count in votes.items():
                units[cell] = min(count, key=lambda unit: (-count[unit], unit))
                frontier.append(cell)

        # gates that feed no named cell take the unit of their drivers
        changed = True
        while changed:
            changed = False
            for cell in self.masters:
                if cell in units:
                    continue
                found = Counter(units[self.driver_cell(net)] for net in self.inputs[cell]
                                if self.driver_cell(net) in units)
                if found:
                    units[cell] = min(found, key=lambda unit: (-found[unit], unit))
                    changed = True
        return units

    def hold_target(self, name, depth=0):
        """the memory kind at the end of a chain of hold buffers, 'scan' for an SI pin, or None"""
        kinds = set()
        for instance, pin in self.loads[name]:
            if instance == "PIN":
                continue
            master = self.masters[instance]
            if master in MEMORIES:
                kinds.add(MEMORIES[master])
            elif pin == "SI":
                kinds.add("scan")
            elif HOLD_CELL.match(instance) and depth < 64:
                for output in self.output_nets[instance]:
                    kind = self.hold_target(output, depth + 1)
                    if kind:
                        kinds.add(kind)
        memories = sorted(kind for kind in kinds if kind != "scan")
        if memories:
            return memories[0]
        return "scan" if kinds else None

    def scan_enable_nets(self):
        found = set()
        todo = [net.name for net in self.design["nets"] if ("PIN", "scan_en") in net.members]
        while todo:
            name = todo.pop()
            if name in found:
                continue
            found.add(name)
            for instance, _ in self.loads[name]:
                if instance != "PIN" and re.match(r"^(BUF|HB|INV)", self.masters[instance]):
                    todo.extend(self.output_nets[instance])
        return found

    def classify(self, net, scan_enable):
        if net.use == "CLOCK":
            return self.clock_domain(net.name)
        cells = [instance for instance, _ in net.members if instance != "PIN"]
        source = self.driver_cell(net.name)
        loads = self.loads[net.name]
        if (source and SPARE_CELL.match(source)) or (cells and all(SPARE_CELL.match(cell) for cell in cells)):
            return "spare pool"
        if net.name in scan_enable:
            return "scan enable"
        if loads and all(pin == "SI" or (instance == "PIN" and pin.startswith("scan_")) for instance, pin in loads):
            return "scan chain links"
        if source and HOLD_CELL.match(source):
            target = self.hold_target(net.name)
            if target == "scan":
                return "hold buffers, scan links"
            return f"hold buffers to {target} memory" if target else "hold buffers, other"
        if source in self.masters and self.masters[source] in MEMORIES:
            return f"{MEMORIES[self.masters[source]]} memory, outputs"
        for instance, _ in loads:
            if instance != "PIN" and self.masters[instance] in MEMORIES:
                return f"{MEMORIES[self.masters[instance]]} memory, inputs"
        target = self.hold_target(net.name)
        if target and target != "scan":
            return f"{target} memory, inputs"
        if any(instance == "PIN" for instance, _ in net.members):
            return "ports"
        if source is None:
            return "undriven"
        return f"{self.units.get(source) or 'other'} logic"


def measure(path, lef_dir):
    design = read_def(path)
    netlist = Netlist(design, read_lef_pins(lef_dir))
    scan_enable = netlist.scan_enable_nets()
    units = design["units"]
    classes = defaultdict(lambda: [0, 0])
    layers = Counter()
    vias = Counter()
    patches = 0
    for net in design["nets"]:
        name = netlist.classify(net, scan_enable)
        if name not in CLASS_ORDER:
            raise DefError(f"net {net.name} falls in no known class ({name})")
        length = sum(net.length.values())
        classes[name][0] += 1
        classes[name][1] += length
        layers.update(net.length)
        vias.update(net.vias)
        patches += net.patches

    total = sum(layers.values())
    if sum(length for _, length in classes.values()) != total:
        raise DefError("the classes do not add up to the total")
    return {
        "classes": {name: (count, length / units) for name, (count, length) in classes.items()},
        "layers": {layer: length / units for layer, length in layers.items()},
        "vias": dict(vias),
        "nets": len(design["nets"]),
        "routed": sum(1 for net in design["nets"] if net.length or net.vias),
        "patches": patches,
        "total": total / units,
    }


def text_table(path, result):
    lines = [f"{path}", f"{'class':34} {'nets':>7} {'wire (um)':>12} {'share':>7}"]
    for name in CLASS_ORDER:
        if name in result["classes"]:
            count, length = result["classes"][name]
            lines.append(f"{name:34} {count:7d} {length:12.3f} {100 * length / result['total']:6.2f}%")
    lines.append(f"{'total':34} {result['nets']:7d} {result['total']:12.3f}")
    lines.append("wire by layer (um): " + ", ".join(f"{layer} {length:.3f}"
                                                   for layer, length in sorted(result["layers"].items())))
    lines.append("vias by cut layer: " + ", ".join(f"{cut} {count}" for cut, count in sorted(result["vias"].items())))
    lines.append(f"nets with wiring: {result['routed']} of {result['nets']}, patches (RECT, not counted): "
                 f"{result['patches']}")
    return "\n".join(lines)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {item}" for item in row[1:])
    return lines + [""]


def rst_table(names, paths, results, command):
    present = [name for name in CLASS_ORDER if any(name in result["classes"] for result in results)]
    wire_rows = []
    net_rows = []
    for name in present:
        entries = [result["classes"].get(name, (0, 0.0)) for result in results]
        wire_rows.append([name] + [f"{length:,.0f}" for _, length in entries])
        net_rows.append([name] + [f"{count:,}" for count, _ in entries])
    wire_rows.append(["total"] + [f"{result['total']:,.0f}" for result in results])
    net_rows.append(["total"] + [f"{result['nets']:,}" for result in results])
    layer_names = sorted({layer for result in results for layer in result["layers"]})
    via_names = sorted({cut for result in results for cut in result["vias"]})
    layer_rows = [[f"wire on {layer} (um)"] + [f"{result['layers'].get(layer, 0.0):,.0f}" for result in results]
                  for layer in layer_names]
    layer_rows += [[f"vias on {cut}"] + [f"{result['vias'].get(cut, 0):,}" for result in results]
                   for cut in via_names]
    header = ["class"] + [f"release {name}" for name in names]

    lines = [f".. generated by {command}; do not edit", "", "Wire length by net class", "========================", "",
             "Routed wire of the regular nets, from the final DEF of each release: "
             + ", ".join(f"release {name} ``{path}``" for name, path in zip(names, paths)) + ". "
             "A length is the sum of the path segments between their end points, without vias, patches or the "
             "power grid. A net is counted once, in the first class that it fits in the order of the table. "
             "Clock nets go by the clock port or clock controller at the root of their tree. Scan chain links "
             "are the nets that load scan inputs only, so a link that also feeds logic counts with the logic. "
             "The hold buffer rows count the nets that hold buffers drive, by where their chain ends, and memory "
             "inputs include the net that feeds such a chain. Logic goes by the unit of its driver, and a "
             "synthesized gate without a hierarchical name takes the unit of the nearest registers it feeds.",
             "", "Wire (um)", "---------", ""]
    lines += list_table(header, wire_rows)
    lines += ["Nets", "----", ""] + list_table(header, net_rows)
    lines += ["Layers and vias", "---------------", ""] + list_table(["layer"] + header[1:], layer_rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="routed wire length of DEFs by net class")
    parser.add_argument("defs", nargs="+", help="routed DEF files")
    parser.add_argument("--names", nargs="+", help="a column name for each DEF, such as its release")
    parser.add_argument("--rst", help="reStructuredText file to write, one column a DEF")
    parser.add_argument("--lef-dir", help="folder of the cell and macro LEFs (default: the platform's)")
    args = parser.parse_args()

    names = args.names or [os.path.basename(path) for path in args.defs]
    if len(names) != len(args.defs):
        sys.exit("wire_classes: give one name for each DEF")
    lef_dir = args.lef_dir
    if lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("wire_classes: set FLOW_HOME or give --lef-dir")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    results = []
    for path in args.defs:
        try:
            result = measure(path, lef_dir)
        except (DefError, OSError) as error:
            sys.exit(f"wire_classes: {path}: {error}")
        print(text_table(path, result))
        print()
        results.append(result)

    if args.rst:
        command = "scripts/wire_classes.py " + " ".join(args.defs)
        with open(args.rst, "w") as table:
            table.write(rst_table(names, args.defs, results, command) + "\n")
        print(f"wire_classes: {len(results)} DEFs written to {args.rst}")


if __name__ == "__main__":
    main()
