#!/usr/bin/env python3
"""Failing setup endpoints by unit and stage, from a timer's end report or a sign-off run's timing table."""
import argparse
import collections
import re
import sys

# first match wins
CLASSES = [
    ("filter multipliers, first stage", r"^u_filter\..*\.partial_(low|high)"),
    ("filter, other stages", r"^u_filter\."),
    ("correlation recursion", r"^u_eng\.u_corr\."),
    ("engine solver, gradient and multipliers", r"^u_eng\."),
    ("basis generators", r"^u_tx\.u_basis\."),
    ("pairing counters", r"^u_pair\."),
    ("other", r""),
]


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def from_table(path, margin):
    """endpoint and slack in ns of every setup check in a sign-off timing table"""
    found = {}
    with open(path) as table:
        for line in table:
            field = line.rstrip("\n").split("\t")
            if field[0] == "slack" and field[1] == "max" and field[2] == "setup":
                slack = float(field[4])
                endpoint = plain(field[5])
                if slack < margin and slack < found.get(endpoint, float("inf")):
                    found[endpoint] = slack
    return found


def from_report(path, margin):
    """endpoint and slack of every line of report_checks -format end"""
    found = {}
    parsed = 0
    line_form = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)(?: \(\w+\))?$")
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line == "No paths found.":
                parsed += 1
                continue
            if not line or line.startswith(("max_delay", "Endpoint", "Required", "---")) or "group" in line:
                continue
            match = line_form.match(line)
            if not match:
                sys.exit(f"unparsed line in {path}: {line}")
            parsed += 1
            endpoint, slack = plain(match.group(1)), float(match.group(4))
            if slack < margin:
                found[endpoint] = min(slack, found.get(endpoint, float("inf")))
    if parsed == 0:
        sys.exit(f"no endpoint line in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="report_checks -format end output, or a sign-off run's timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--margin", type=float, default=0.0, help="count endpoints under this slack, in ps")
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of an end report")
    args = parser.parse_args()
    margin = args.margin / 1000.0
    if args.source.endswith(".tsv"):
        slacks = from_table(args.source, margin)
    else:
        scale = 0.001 if args.unit == "ps" else 1.0
        slacks = {name: value * scale for name, value in from_report(args.source, margin / scale).items()}
    counts = collections.Counter()
    worst = {}
    for endpoint, slack in slacks.items():
        name = next(label for label, pattern in CLASSES if re.search(pattern, endpoint))
        counts[name] += 1
        worst[name] = min(slack, worst.get(name, float("inf")))
    print(f"{'class':44} {'endpoints':>9} {'worst ps':>9}")
    for label, _ in CLASSES:
        if counts[label]:
            print(f"{label:44} {counts[label]:9d} {worst[label] * 1000:9.1f}")
    overall = f"{min(worst.values()) * 1000:9.1f}" if worst else f"{'none':>9}"
    print(f"{'all':44} {sum(counts.values()):9d} {overall}")


if __name__ == "__main__":
    main()
