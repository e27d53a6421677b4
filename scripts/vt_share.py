#!/usr/bin/env python3
import argparse
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_from_verilog(path):
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                yield match.group(1)


def masters_from_def(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) > 2 and "_ASAP7_75t_" in words[2]:
                    yield words[2]


def main():
    parser = argparse.ArgumentParser(description="share of each threshold voltage among the standard cells")
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="most SLVT cells, percent")
    args = parser.parse_args()

    reader = masters_from_def if args.design.endswith(".def") else masters_from_verilog
    counts = {name: 0 for name in FLAVORS.values()}
    for master in reader(args.design):
        if master.startswith(PHYSICAL):
            continue
        flavor = master.rsplit("_", 1)[1]
        counts[FLAVORS.get(flavor, flavor)] = counts.get(FLAVORS.get(flavor, flavor), 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no standard cells in {args.design}")

    print(f"{'flavor':<6} {'cells':>8} {'share':>8}")
    for flavor, count in counts.items():
        print(f"{flavor:<6} {count:>8} {100.0 * count / total:>7.1f}%")
    print(f"{'total':<6} {total:>8}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "met" if share <= args.limit else "MISSED"
    print(f"SLVT {share:.1f}% of cells, at most {args.limit:.0f}%: {verdict}")
    return 0 if verdict == "met" else 1


if __name__ == "__main__":
    sys.exit(main())
