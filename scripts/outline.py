#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="die and core of the block from its netlist")
    parser.add_argument("netlist")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
    parser.add_argument("--margin", type=float, default=2.16, help="core to die, um")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
    sizes = lef_sizes(lefs)

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    cells = 0
    flops = 0
    macros = 0
    unknown = set()
    for master in netlist_masters(args.netlist):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
            macros += 1
            continue
        cells += 1
        cell_area += width * height
        scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        if scan_master != master:
            flops += 1
            scan_width, scan_height = sizes[scan_master]
            scan_area += scan_width * scan_height - width * height
    if unknown:
        sys.exit("outline: no LEF size for " + ", ".join(sorted(unknown)))

    # flops are counted as their scan twins, since the swap follows the floorplan
    core_area = (cell_area + scan_area + macro_area) / args.utilization
    width = snap_up(math.sqrt(core_area * args.aspect), SITE_WIDTH)
    height = snap_up(width / args.aspect, ROW_HEIGHT)
    die_width = width + 2 * args.margin
    die_height = height + 2 * args.margin

    rows = [
        ("standard cells", f"{cells}", f"{cell_area:.1f}"),
        ("scan flop growth", f"{flops}", f"{scan_area:.1f}"),
        ("macros", f"{macros}", f"{macro_area:.1f}"),
        ("core", f"{width:.3f} x {height:.3f}", f"{width * height:.1f}"),
        ("die", f"{die_width:.3f} x {die_height:.3f}", f"{die_width * die_height:.1f}"),
    ]
    print(f"{'item':<18} {'count or size (um)':>22} {'area (um2)':>12}")
    for item, count, area in rows:
        print(f"{item:<18} {count:>22} {area:>12}")
    print(f"utilization {100 * (cell_area + scan_area + macro_area) / (width * height):.1f}%")
    print(f"ALIC_CORE=\"{width:.3f} {height:.3f}\"")


if __name__ == "__main__":
    main()
