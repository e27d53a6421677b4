#!/usr/bin/env python3
import argparse
import math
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
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE_CELL = re.compile(r"^(spare_c(\d+)_r(\d+))_(\w+)$")
REVISION_TIE = re.compile(r"g_revision\[(\d+)\]/u_cell/u_(high|low)$")
REVISION_BITS = 8
POOL_SETTINGS = ("spare_columns", "spare_rows", "spare_reach", "spare_min_free", "spare_flop", "spare_tie_low",
                 "spare_tie_high")


def read_settings(path):
    """The settings of a Tcl file, the first of each name; a trial's file that sources another takes that file's
    settings first and sets its own over them."""
    settings = {}
    sourced = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"^source (\S+)$", line.rstrip())
            if match:
                if "$" in match.group(1):
                    sys.exit(f"check_floorplan: {path} sources {match.group(1)}, which the check can't follow")
                sourced.update(read_settings(os.path.join(ROOT, match.group(1))))
                continue
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    sourced.update(settings)
    return sourced


def read_lef(paths):
    sizes = {}
    pin_edges = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        direction = None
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
                    direction = None
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    pin_edges[macro].append((float(words[1]) + float(words[3])) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if direction == "INPUT" and use == "SIGNAL":
                        inputs.setdefault(macro, []).append(pin)
                    pin = None
    return sizes, pin_edges, inputs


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


def in_front(name, box, edge, boxes, wanted):
    """Macros that stand in front of a pin edge and overlap it in height, with their distance."""
    found = []
    for other, other_box in boxes.items():
        if other == name or not wanted(other) or other_box[1] >= box[3] or other_box[3] <= box[1]:
            continue
        if edge == "east" and other_box[0] >= box[2]:
            found.append((other_box[0] - box[2], other))
        if edge == "west" and other_box[2] <= box[0]:
            found.append((box[0] - other_box[2], other))
    return found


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
        # the kit's flops have only an inverted output, so an inverter often follows the sending register
        if not re.match(r"^(BUF|HB|INV)", master):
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
        return None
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
    return on_chains


def first(items, count=3):
    return f" ({'; '.join(items[:count])}{'; ...' if len(items) > count else ''})" if items else ""


def read_pool_settings(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: the DEF holds a spare pool, and {path} is missing")
    pool = read_settings(path)
    with open(path) as tcl:
        mix = re.search(r"^set spare_mix \{(.*?)\}", tcl.read(), re.S | re.M)
    words = mix.group(1).split() if mix else []
    pool["spare_mix"] = dict(zip(words[0::2], (int(count) for count in words[1::2])))
    missing = [key for key in POOL_SETTINGS + ("spare_mix",) if not pool.get(key)]
    if missing:
        sys.exit(f"check_floorplan: {path} sets no {', '.join(missing)}")
    return pool


def cluster_mix(pool):
    # cell names as the pool insertion gives them, each kind counted from 0
    mix = {"tie_low": pool["spare_tie_low"], "tie_high": pool["spare_tie_high"]}
    for master, count in pool["spare_mix"].items():
        kind = re.match(r"[A-Z]+\d*", master).group(0).lower()
        for index in range(count):
            mix[f"{kind}_{index}"] = master
    return mix


def tcl_round(value):
    return math.floor(value + 0.5)


def inside_any(x, y, boxes):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


# The grid and the drop rule are those of the pool insertion, worked in database units as it does: macros with
# their halo and hard blockages are closed, soft blockages open, and the free share is sampled on a 1 um grid.
def kept_grid_points(design, settings, pool, sizes):
    dbu = design["dbu"]
    rows = design["rows"]
    row_height = round(float(settings["row_height"]) * dbu)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    halo = tcl_round(float(settings["macro_row_halo"]) * dbu)
    closed = [box for soft, box in design["blockages"] if not soft]
    for master, location, _ in design["components"].values():
        if master.startswith("fake"):
            width, height = (round(v * dbu) for v in sizes[master])
            closed.append((location[0] - halo, location[1] - halo, location[0] + width + halo,
                           location[1] + height + halo))

    columns = int(pool["spare_columns"])
    rows_count = int(pool["spare_rows"])
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows_count
    kept = set()
    for row in range(rows_count):
        for column in range(columns):
            x0 = tcl_round(core[0] + column * pitch_x)
            y0 = tcl_round(core[1] + row * pitch_y)
            x1 = tcl_round(x0 + pitch_x)
            y1 = tcl_round(y0 + pitch_y)
            samples = [(x, y) for x in range(x0 + dbu // 2, x1, dbu) for y in range(y0 + dbu // 2, y1, dbu)]
            free = sum(not inside_any(x, y, closed) for x, y in samples)
            if samples and free / len(samples) >= float(pool["spare_min_free"]):
                kept.add(f"spare_c{column}_r{row}")
    return kept


def check_pool(design, report, settings, pool, sizes, inputs, on_chains, required):
    pins_of, loads = build_index(design)
    clusters = {}
    for name, (master, location, _) in design["components"].items():
        match = SPARE_CELL.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(4)] = (name, master, location)

    # clusters against the grid
    expected = kept_grid_points(design, settings, pool, sizes)
    missing = sorted(expected - clusters.keys())
    extra = sorted(clusters.keys() - expected)
    report.check(not missing and not extra,
                 f"spare pool: {len(clusters)} clusters, {len(expected)} expected from the "
                 f"{pool['spare_columns']} x {pool['spare_rows']} grid"
                 + first([f"{name} missing" for name in missing] + [f"{name} off the grid" for name in extra]))

    # mix, the flop of any drive and flavor
    mix = cluster_mix(pool)
    family = re.match(r"[A-Z]+", pool["spare_flop"]).group(0)
    flop_master = re.compile(rf"^{family}x\d+_ASAP7_75t_[A-Z]+$")
    wrong = []
    for cluster, cells in sorted(clusters.items()):
        for kind, master in mix.items():
            if kind not in cells:
                wrong.append(f"{cluster} has no {kind}")
            elif cells[kind][1] != master:
                wrong.append(f"{cluster}_{kind} is {cells[kind][1]}, not {master}")
        if "flop" not in cells:
            wrong.append(f"{cluster} has no flop")
        elif not flop_master.match(cells["flop"][1]):
            wrong.append(f"{cluster}_flop is {cells['flop'][1]}, not {family}")
        wrong.extend(f"{cluster}_{kind} is no part of the mix" for kind in sorted(cells.keys() - mix.keys() - {"flop"}))
    report.check(not wrong, f"spare mix: {len(mix) + 1} cells in each cluster, {len(wrong)} differences"
                 + first(wrong))

    standard, farthest = check_reach(design, report, clusters, float(pool["spare_reach"]), sizes)
    check_ties(report, clusters, pins_of, inputs, sizes)
    check_spare_flops(design, report, clusters, pins_of, loads, on_chains, required)

    count = sum(len(cells) for cells in clusters.values())
    return (f"spare pool: {len(clusters)} clusters, {count} cells, {100.0 * count / max(standard, 1):.2f}% of "
            f"{standard} standard cells, farthest cell {farthest:.1f} um from a cluster")


# A cluster stands at the centre of the bounding box of its cells.
def check_reach(design, report, clusters, reach, sizes):
    dbu = design["dbu"]
    centres = {}
    for cluster, cells in clusters.items():
        boxes = []
        for name, master, location in cells.values():
            if location is not None:
                width, height = (v * dbu for v in sizes[master])
                boxes.append((location[0], location[1], location[0] + width, location[1] + height))
        if boxes:
            centres[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    standard = 0
    unplaced = []
    worst = (0.0, None, None)
    for name, (master, location, _) in design["components"].items():
        if master.startswith(("fake",) + PHYSICAL):
            continue
        standard += 1
        if location is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        x = location[0] + width * dbu / 2
        y = location[1] + height * dbu / 2
        distance, cluster = min(((math.hypot(x - cx, y - cy) / dbu, cluster)
                                 for cluster, (cx, cy) in centres.items()), default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, name, cluster)
    report.check(worst[0] <= reach and not unplaced,
                 f"spare reach: farthest cell {worst[1]} {worst[0]:.1f} um from {worst[2]}, at most {reach:.0f} um"
                 + first([f"{name} unplaced" for name in unplaced]))
    return standard, worst[0]


def check_ties(report, clusters, pins_of, inputs, sizes):
    pins = 0
    floating = []
    off_net = []
    others = []
    for cluster, cells in sorted(clusters.items()):
        low_net = pins_of.get((cells["tie_low"][0], "L")) if "tie_low" in cells else None
        if "tie_high" not in cells:
            others.append(f"{cluster} has no TIEHI")
        for kind, (name, master, _) in sorted(cells.items()):
            if kind.startswith("tie_"):
                continue
            if master not in sizes:
                others.append(f"{name}: {master} is in no LEF")
            for pin in ["D"] if kind == "flop" else inputs.get(master, []):
                pins += 1
                net = pins_of.get((name, pin))
                if net is None:
                    floating.append(f"spare input floating: {name} {pin}")
                elif net != low_net:
                    off_net.append(f"{name} {pin} on {net}, not on the TIELO net {low_net}")
    with_high = sum("tie_high" in cells for cells in clusters.values())
    report.check(not floating and not off_net and not others,
                 f"spare ties: {pins - len(floating) - len(off_net)} of {pins} gate inputs and flop D pins on their "
                 f"cluster's TIELO, {with_high} of {len(clusters)} clusters with a TIEHI"
                 + first(floating + off_net + others))


def check_spare_flops(design, report, clusters, pins_of, loads, on_chains, required):
    memo = {}
    flops = sorted(cells["flop"][0] for cells in clusters.values() if "flop" in cells)
    domains = {flop: clock_domain(flop, design, pins_of, loads, memo) for flop in flops}
    unclocked = [f"{flop} clock {domain}" for flop, domain in domains.items() if domain not in DOMAIN_ROOTS.values()]
    counts = ", ".join(f"{domain} {list(domains.values()).count(domain)}" for domain in sorted(set(domains.values())))
    report.check(not unclocked, f"spare flops: {len(flops) - len(unclocked)} of {len(flops)} clocked from a domain "
                 f"root ({counts})" + first(unclocked))
    if on_chains is None:
        report.check(not required, f"spare flops: no chain stitched for {len(flops)} flops")
    else:
        off = [flop for flop in flops if flop not in on_chains]
        report.check(not off, f"spare flops: {len(flops) - len(off)} of {len(flops)} on a scan chain" + first(off))


def check_revision(design, report):
    pins_of, loads = build_index(design)
    ties = {}
    for name in design["components"]:
        match = REVISION_TIE.search(name)
        if match:
            ties.setdefault(int(match.group(1)), {})[match.group(2)] = name
    problems = [f"bit {bit} is no revision bit" for bit in sorted(set(ties) - set(range(REVISION_BITS)))]
    byte = 0
    for bit in range(REVISION_BITS):
        pair = ties.get(bit, {})
        lost = [f"u_{side}" for side in ("high", "low") if side not in pair]
        if lost:
            problems.append(f"bit {bit} has no {' or '.join(lost)}")
            continue
        driving = [side for side, pin in (("high", "H"), ("low", "L"))
                   if len(loads.get(pins_of.get((pair[side], pin)), [])) > 1]
        if len(driving) != 1:
            problems.append(f"bit {bit} driven by {' and '.join(driving) or 'neither tie'}")
        elif driving == ["high"]:
            byte |= 1 << bit
    report.check(not problems, f"revision cells: {REVISION_BITS} bits, each with both ties and driven by exactly one, "
                 f"version byte 0x{byte:02X}" + first(problems))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed block")
    parser.add_argument("placed", help="DEF after placement (or later)")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--outline", help="an outline variant's settings, read over the others as the flow reads them")
    parser.add_argument("--spares", default=os.path.join(ROOT, "flow", "spares.tcl"), help="settings of the spare pool")
    parser.add_argument("--unstitched", action="store_true", help="the DEF comes before the scan stitch")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.outline:
        settings.update(read_settings(args.outline))
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    sizes, pin_edges, inputs = read_lef(lefs)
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
    report.check(abs(width_um - core_size[0]) < 0.06 and abs(height_um - core_size[1]) < 0.28,
                 f"core {width_um:.3f} x {height_um:.3f} um matches the frozen outline {core_size[0]} x {core_size[1]} um")

    # macros: orientation, pin edges, keep-outs
    halo = float(settings["macro_row_halo"]) * dbu
    site_width = int(round(float(settings["site_width"]) * dbu))
    row_height = int(round(float(settings["row_height"]) * dbu))
    min_tap_row = float(settings["min_tap_row"]) * dbu
    macros = {name: value for name, value in placed["components"].items() if value[0].startswith("fake")}
    # a pair of weight memories either side of the receive column, or one on the whole word at one of their places
    arrangement = settings.get("weight_arrangement", "pair")
    expected = {"pair": 12, "merged_west": 11, "merged_east": 11}.get(arrangement)
    report.check(expected is not None, f"settings: weight arrangement {arrangement}")
    report.check(len(macros) == expected, f"macros: {len(macros)} placed, {expected} expected ({arrangement})")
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
        elif master == "fakeram7_64x256" and arrangement == "pair":
            wanted = "east" if name == weights[0][1] else "west"
        elif master == "fakeram7_64x256":
            # the merged macro faces the column: pins east at the west place, west at the east place
            wanted = "east" if arrangement == "merged_west" else "west"
            north = [location[0] for port, (layer, location) in placed["pins"].items()
                     if location is not None and expected_side(port) == "north"]
            beside = bool(north) and (box[2] <= min(north) if wanted == "east" else box[0] >= max(north))
            report.check(beside, f"{name}: {'west' if wanted == 'east' else 'east'} of the receive and output pins")
        else:
            partners = in_front(name, box, edge, boxes, lambda other: macros[other][0] == master)
            if partners:
                gap, partner = min(partners)
                partner_edge = pin_edge(macros[partner][0], macros[partner][2], sizes, pin_edges)
                facing = partner_edge == ("west" if edge == "east" else "east")
                channels = {re.search(r"u_ram_[ab](\d)", n).group(1) for n in (name, partner)}
                if facing and len(channels) == 1:
                    report.check(gap >= min_tap_row + 2 * halo,
                                 f"{name}: pins {edge} face {partner} across {gap / dbu:.2f} um, one receive channel")
                    continue
            # a pair stacked with both pin edges the same way faces one channel of the core
            twin = re.sub(r"u_ram_([ab])", lambda m: "u_ram_" + ("b" if m.group(1) == "a" else "a"), name)
            if twin in boxes and boxes[twin][0] == box[0] and \
                    pin_edge(macros[twin][0], macros[twin][2], sizes, pin_edges) == edge:
                span = (box[0], min(box[1], boxes[twin][1]), box[2], max(box[3], boxes[twin][3]))
                blocking = in_front(name, span, edge, boxes, lambda other: other not in (name, twin))
                clear = min(blocking)[0] if blocking else (box[0] - core[0] if edge == "west" else core[2] - box[2])
                report.check(clear >= min_tap_row + 2 * halo,
                             f"{name}: pins {edge} face one channel with {twin} stacked, {clear / dbu:.2f} um clear")
                continue
            report.check(False, f"{name}: no memory of its receive channel faces its pin edge ({edge})")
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
    on_chains = trace_chains(placed, report, required=not args.unstitched)

    # spare pool and revision cells, from the release 1.3 base on
    has_pool = any(SPARE_CELL.match(name) for name in placed["components"])
    has_revision = any(REVISION_TIE.search(name) for name in placed["components"])
    if has_pool or has_revision:
        report.check(has_pool and has_revision, f"spare pool {'present' if has_pool else 'missing'}, "
                     f"revision cells {'present' if has_revision else 'missing'}")
    if has_pool:
        pool = read_pool_settings(args.spares)
        summary = check_pool(placed, report, settings, pool, sizes, inputs, on_chains, not args.unstitched)
    if has_revision:
        check_revision(placed, report)
    if has_pool:
        print(summary)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
