#!/usr/bin/env python3
"""Power of a sign-off run by part: each memory kind, the memory clock gates, flops, tree, other logic, leakage."""
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

MEMORY_KINDS = (
    ("capture", "fakeram_256x64"),
    ("weight", "fakeram7_64x256"),
    ("FIFO", "fakeregfile_64x64"),
)


def part_of(instance, cell):
    if instance.startswith("spare_"):
        return "spare pool"
    for kind, master in MEMORY_KINDS:
        if cell == master:
            return f"{kind} memories"
    if cell.startswith(("FILLER", "TAPCELL")):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flops"
    if instance.startswith(("clkbuf", "clkload")):
        return "clock tree"
    return "other logic"


def macro_estimates(limits):
    with open(limits, "rb") as file:
        return tomllib.load(file)["power"]["macro_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", type=Path, default=Path("signoff/alic.limits.toml"),
                        help="limits file with the per-macro power estimates")
    args = parser.parse_args()

    estimates = macro_estimates(args.limits)
    parts = {}
    leaks = {}
    counts = {}
    leakage = 0.0
    estimate = 0.0
    with open(args.instances, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            sys.exit(f"power_breakdown: {args.instances} has columns {reader.fieldnames}, expected {list(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                total = float(row["total_w"]) * 1e3
                leak = float(row["leakage_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit(f"power_breakdown: {args.instances}:{line}: unreadable power figures")
            part = part_of(row["instance"], row["cell"])
            parts[part] = parts.get(part, 0.0) + total
            leaks[part] = leaks.get(part, 0.0) + leak
            counts[part] = counts.get(part, 0) + 1
            leakage += leak
            if part.endswith("memories"):
                estimate += estimates.get(row["cell"], 0.0)
    if not parts:
        sys.exit(f"power_breakdown: {args.instances} lists no instance")

    print(f"{'part':<20} {'cells':>6} {'mW':>8} {'leakage':>8}")
    for part in ("capture memories", "weight memories", "FIFO memories", "clock gates", "flops", "clock tree",
                 "other logic", "fill and taps"):
        print(f"{part:<20} {counts.get(part, 0):>6} {parts.get(part, 0.0):>8.2f} {leaks.get(part, 0.0):>8.2f}")
    # the spare pool apart, so that the block compares with releases that have none
    if "spare pool" in parts:
        print(f"{'spare pool':<20} {counts['spare pool']:>6} {parts['spare pool']:>8.2f} {leaks['spare pool']:>8.2f}")
    print(f"{'macro estimates':<20} {'':>6} {estimate:>8.2f}")
    print(f"{'total':<20} {sum(counts.values()):>6} {sum(parts.values()) + estimate:>8.2f} {leakage:>8.2f}")
    if "spare pool" in parts:
        print(f"{'total without pool':<20} {sum(counts.values()) - counts['spare pool']:>6} "
              f"{sum(parts.values()) + estimate - parts['spare pool']:>8.2f} {leakage - leaks['spare pool']:>8.2f}")


if __name__ == "__main__":
    main()
