#!/usr/bin/env python3
import argparse
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = "spare_"


def cells_from_verilog(path):
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                yield match.group(2), match.group(1)


def cells_from_def(path):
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
                    yield words[1], words[2]


def print_table(counts):
    total = sum(counts.values())
    print(f"{'flavor':<6} {'cells':>8} {'share':>8}")
    for flavor, count in counts.items():
        print(f"{flavor:<6} {count:>8} {100.0 * count / max(total, 1):>7.1f}%")
    print(f"{'total':<6} {total:>8}")


def main():
    parser = argparse.ArgumentParser(description="share of each threshold voltage among the standard cells")
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="most SLVT cells, percent")
    args = parser.parse_args()

    reader = cells_from_def if args.design.endswith(".def") else cells_from_verilog
    counts = {name: 0 for name in FLAVORS.values()}
    without_pool = dict(counts)
    for name, master in reader(args.design):
        if master.startswith(PHYSICAL):
            continue
        flavor = master.rsplit("_", 1)[1]
        flavor = FLAVORS.get(flavor, flavor)
        counts[flavor] = counts.get(flavor, 0) + 1
        if not name.startswith(SPARE):
            without_pool[flavor] = without_pool.get(flavor, 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no standard cells in {args.design}")

    print_table(counts)
    # the spare pool apart, so that the block compares with releases that have none
    pool = total - sum(without_pool.values())
    if pool:
        print(f"without the {pool} cells of the spare pool")
        print_table(without_pool)
        print(f"SLVT {100.0 * without_pool['SLVT'] / max(total - pool, 1):.1f}% of cells without the spare pool")
    share = 100.0 * counts["SLVT"] / total
    verdict = "met" if share <= args.limit else "MISSED"
    print(f"SLVT {share:.1f}% of cells, at most {args.limit:.0f}%: {verdict}")
    return 0 if verdict == "met" else 1


if __name__ == "__main__":
    sys.exit(main())
