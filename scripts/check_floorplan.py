#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

EXPECTED_SIDES = [
    ("rx_", "north"), ("out_", "north"), ("clk_dp", "north"),
    ("tx_", "west"), ("clk_tx", "west"),
    ("ring_", "south"), ("scan_", "south"), ("rst_", "south"), ("test_mode", "south"),
    ("occ_", "south"), ("clk_ring", "south"),
]
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
DOMAIN_ROOTS = {"u_occ_dp/": "dp", "u_occ_tx/": "tx", "u_ring_clk_mux/": "ring"}
TOP_SIGNAL_LAYER = 7
UTILIZATION_TOLERANCE = 0.02


def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_edges[macro] = []
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    pin_edges[macro].append((float(words[1]) + float(words[3])) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_edges


def plain_name(name):
    # levels may be joined by a dot or an escaped slash
    return name.replace("\\", "").replace(".", "/")


def statements(text):
    body = []
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            body.append(part[1:].split())
    return body


def section(text, name):
    match = re.search(r"^%s\b.*?$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y) + int(count_y) * max(int(step_y), 1)))
    design["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        location = None
        orient = None
        for key in ("PLACED", "FIXED", "FIRM"):
            if key in words:
                index = words.index(key)
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        components[plain_name(name)] = (master, location, orient)
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        name = words[0]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        location = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                index = words.index(key)
                location = (int(words[index + 2]), int(words[index + 3]))
        pins[name] = (layer, location)
    design["pins"] = pins

    nets = {}
    layers = {}
    for words in statements(section(text, "NETS")):
        name = words[0].replace("\\", "")
        members = []
        index = 1
        while index < len(words) and words[index] == "(":
            member = words[index + 1]
            members.append((member if member == "PIN" else plain_name(member), words[index + 2]))
            index += 4
        nets[name] = members
        used = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                used.add(words[position + 1])
        layers[name] = used
    design["nets"] = nets
    design["net_layers"] = layers

    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        if words and words[0] == "PLACEMENT":
            soft = "SOFT" in words
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            blockages.append((soft, numbers[-4:]))
    design["blockages"] = blockages
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def side_of(location, die):
    x, y = location
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def expected_side(port):
    for prefix, side in EXPECTED_SIDES:
        if port == prefix or port.startswith(prefix):
            return side
    return None


def pin_edge(master, orient, sizes, pin_edges):
    width = sizes[master][0]
    centres = pin_edges[master]
    west = all(centre < width / 2 for centre in centres)
    east = all(centre > width / 2 for centre in centres)
    if not (west or east):
        return None
    edge = "west" if west else "east"
    if orient in ("FN", "S"):
        edge = "east" if edge == "west" else "west"
    return edge


def build_index(design):
    loads = {}
    pins_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pins_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    return pins_of, loads


def driver(net, loads):
    for inst, pin in loads.get(net, []):
        if inst == "PIN":
            continue
        if pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"):
            return inst
    return None


def clock_domain(inst, design, pins_of, loads, memo):
    net = pins_of.get((inst, "CLK"))
    seen = []
    for _ in range(64):
        if net is None:
            return "none"
        if net in memo:
            domain = memo[net]
            break
        seen.append(net)
        source = driver(net, loads)
        if source is None:
            domain = "port"
            break
        found = [d for prefix, d in DOMAIN_ROOTS.items() if source.startswith(prefix)]
        if found:
            domain = found[0]
            break
        net = pins_of.get((source, "CLK")) or pins_of.get((source, "A"))
    else:
        domain = "unknown"
    for name in seen:
        memo[name] = domain
    return domain


def is_register(master):
    return re.match(r"^(DFF|SDF)", master) is not None


def first_stage(inst, domain, design, pins_of, loads, memo):
    net = pins_of.get((inst, "D"))
    for _ in range(8):
        if net is None:
            return False
        source = driver(net, loads)
        if source is None:
            return False
        master = design["components"][source][0]
        if is_register(master):
            return clock_domain(source, design, pins_of, loads, memo) != domain
        if not re.match(r"^(BUF|HB)", master):
            return False
        net = pins_of.get((source, "A"))
    return False


def next_on_chain(net, pins_of, loads, components):
    # repair may put buffers and inverters between a scan output and the next scan input
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return "port", pin
            if inst != "PIN" and pin == "SI":
                return "flop", inst
        for inst, pin in loads.get(current, []):
            if inst != "PIN" and pin == "A" and re.match(r"^(BUF|HB|INV)", components[inst][0]):
                frontier.append(pins_of.get((inst, "Y")))
    return None, None


def trace_chains(design, report, required):
    pins_of, loads = build_index(design)
    components = design["components"]
    scan_flops = [name for name, (master, _, _) in components.items() if master.startswith("SDF")]
    stitched = [name for name in scan_flops if (name, "SI") in pins_of]
    if not stitched:
        report.check(not required, f"scan chains: none stitched among {len(scan_flops)} scan flops")
        return
    memo = {}
    chains = []
    for net, members in loads.items():
        ports = [pin for inst, pin in members if inst == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin)]
        if not ports:
            continue
        order = []
        current = net
        end_port = None
        for _ in range(len(components) + 1):
            kind, name = next_on_chain(current, pins_of, loads, components)
            if kind == "flop":
                order.append(name)
                current = pins_of.get((name, "QN"))
                continue
            if kind == "port":
                end_port = name
            break
        chains.append((ports[0], end_port, order))

    report.check(len(chains) == 8, f"scan chains: {len(chains)} found, 8 expected")
    on_chains = set()
    for port, end_port, order in sorted(chains):
        on_chains.update(order)
        domains = sorted({clock_domain(inst, design, pins_of, loads, memo) for inst in order})
        index = port[port.index("[") + 1:-1]
        report.check(end_port == f"scan_out[{index}]",
                     f"chain {port}: ends at {end_port}, {len(order)} flops")
        report.check(len(domains) == 1 and domains[0] in ("dp", "tx", "ring"),
                     f"chain {port}: clock domains {', '.join(domains) or 'none'}")
        if order:
            last = order[-1]
            report.check(not first_stage(last, domains[0], design, pins_of, loads, memo),
                         f"chain {port}: last flop {last} is no synchronizer first stage")
    missing = [name for name in scan_flops if name not in on_chains]
    report.check(not missing, f"scan chains: {len(missing)} of {len(scan_flops)} scan flops off every chain"
                 + (f" (first {missing[0]})" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed block")
    parser.add_argument("placed", help="DEF after placement (or later)")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--unstitched", action="store_true", help="the DEF comes before the scan stitch")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    sizes, pin_edges = read_lef(lefs)
    report = Report()

    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan) if args.floorplan else placed
    dbu = placed["dbu"]

    # utilization at the floorplan
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    for master, _, _ in floorplan["components"].values():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell_area += width * height
    target = float(settings["utilization"])
    utilization = cell_area / core_area
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan {100 * utilization:.1f}% (target {100 * target:.0f}%)")
    core_size = [float(v) for v in settings["core_size"].split()]
    width_um = (core[2] - core[0]) / dbu
    height_um = (core[3] - core[1]) / dbu
    report.check(abs(width_um / height_um - float(settings["aspect_ratio"])) < 0.02,
                 f"core {width_um:.2f} x {height_um:.2f} um, aspect {width_um / height_um:.3f}")
    if "ALIC_CORE" not in os.environ:
        report.check(abs(width_um - core_size[0]) < 0.06 and abs(height_um - core_size[1]) < 0.28,
                     f"core matches the frozen outline {core_size[0]} x {core_size[1]} um")

    # macros: orientation, pin edges, keep-outs
    halo = float(settings["macro_row_halo"]) * dbu
    site_width = int(round(float(settings["site_width"]) * dbu))
    row_height = int(round(float(settings["row_height"]) * dbu))
    min_tap_row = float(settings["min_tap_row"]) * dbu
    macros = {name: value for name, value in placed["components"].items() if value[0].startswith("fake")}
    report.check(len(macros) == 12, f"macros: {len(macros)} placed, 12 expected")
    boxes = {}
    for name, (master, location, orient) in macros.items():
        width, height = (int(round(v * dbu)) for v in sizes[master])
        boxes[name] = (location[0], location[1], location[0] + width, location[1] + height)
        report.check(orient in ("N", "FN"), f"{name}: orientation {orient} is R0 or MY")
        on_sites = (location[0] - core[0]) % site_width == 0 and (location[1] - core[1]) % row_height == 0
        report.check(on_sites, f"{name}: origin {location[0] / dbu:.3f} {location[1] / dbu:.3f} on the placement grid")
    weights = sorted((boxes[n][0], n) for n in macros if macros[n][0] == "fakeram7_64x256")
    for name, (master, location, orient) in sorted(macros.items()):
        edge = pin_edge(master, orient, sizes, pin_edges)
        box = boxes[name]
        if master == "fakeregfile_64x64":
            wanted = "east"
        elif master == "fakeram7_64x256":
            wanted = "east" if name == weights[0][1] else "west"
        else:
            wanted = edge
            partners = []
            for other, other_box in boxes.items():
                if macros[other][0] != master or other == name:
                    continue
                if edge == "east" and other_box[0] >= box[2]:
                    partners.append((other_box[0] - box[2], other))
                if edge == "west" and other_box[2] <= box[0]:
                    partners.append((box[0] - other_box[2], other))
            if not partners:
                report.check(False, f"{name}: no memory faces its pin edge ({edge})")
                continue
            gap, partner = min(partners)
            partner_edge = pin_edge(macros[partner][0], macros[partner][2], sizes, pin_edges)
            facing = partner_edge == ("west" if edge == "east" else "east")
            channels = {re.search(r"u_ram_[ab](\d)", n).group(1) for n in (name, partner)}
            same_channel = len(channels) == 1
            report.check(facing and same_channel and gap >= min_tap_row + 2 * halo,
                         f"{name}: pins {edge} face {partner} across {gap / dbu:.2f} um, one receive channel")
            continue
        report.check(edge == wanted, f"{name}: pin edge {edge}, wanted {wanted}")

    intruders = 0
    for row in placed["rows"]:
        for box in boxes.values():
            if (row[0] < box[2] + halo - 1 and row[2] > box[0] - halo + 1 and
                    row[1] < box[3] + halo - 1 and row[3] > box[1] - halo + 1):
                intruders += 1
    report.check(intruders == 0, f"keep-outs: {intruders} rows within {halo / dbu:.2f} um of a macro")
    soft = [b for b in placed["blockages"] if b[0]]
    report.check(len(soft) >= 4, f"keep-outs: {len(soft)} soft placement blockages over the capture channels")

    # pins
    wrong = []
    for port, (layer, location) in sorted(placed["pins"].items()):
        if port in ("VDD", "VSS"):
            continue
        side = expected_side(port)
        if location is None or side is None:
            wrong.append(f"{port} unplaced or unexpected")
            continue
        actual = side_of(location, placed["die"])
        if actual != side or layer != PIN_LAYERS[side]:
            wrong.append(f"{port} on {actual} {layer}, wanted {side} {PIN_LAYERS[side]}")
    report.check(not wrong, f"pins: {len(placed['pins'])} ports, {len(wrong)} on a wrong side or layer"
                 + (f" ({'; '.join(wrong[:4])})" if wrong else ""))

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        top = int(settings[key].split("-")[-1].lstrip("M"))
        report.check(top <= TOP_SIGNAL_LAYER, f"settings: {key} {settings[key]} stays at or below M7")
    high = [net for net, used in placed["net_layers"].items()
            if any(int(layer.lstrip("M")) > TOP_SIGNAL_LAYER for layer in used if re.fullmatch(r"M\d+", layer))]
    report.check(not high, f"routing: {len(high)} signal nets above M7" + (f" (first {high[0]})" if high else ""))

    # scan chains
    trace_chains(placed, report, required=not args.unstitched)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
