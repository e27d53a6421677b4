#!/usr/bin/env python3
import argparse
import re
import sys


def section(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            return start, index
    raise SystemExit(f"splice: no {name} section")


def entries(lines, start, end):
    found = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if current is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                raise SystemExit(f"splice: unparsed line {index + 1}: {line.rstrip()}")
            current = [match.group(1).replace("\\", ""), index]
        if line.rstrip().endswith(";"):
            found.append((current[0], current[1], index + 1))
            current = None
    if current is not None:
        raise SystemExit(f"splice: entry {current[0]} has no end")
    return found


def main():
    parser = argparse.ArgumentParser(description="put the routed nets of a scratch DEF into a base DEF")
    parser.add_argument("base")
    parser.add_argument("scratch")
    parser.add_argument("nets", help="the nets to take, one a line: its name, and 'routed' or 'open'")
    parser.add_argument("out")
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    scratch = open(args.scratch).read().splitlines(keepends=True)
    kinds = {}
    for line in open(args.nets):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[1] not in ("routed", "open"):
            raise SystemExit(f"splice: unparsed line in {args.nets}: {line.rstrip()}")
        kinds[words[0].replace("\\", "")] = words[1]
    wanted = list(kinds)
    if "routed" not in kinds.values():
        raise SystemExit("splice: no routed net to take")

    start, end = section(base, "NETS")
    base_nets = entries(base, start, end)
    scratch_start, scratch_end = section(scratch, "NETS")
    routed = {name: scratch[first:last] for name, first, last in entries(scratch, scratch_start, scratch_end)}
    special_start, special_end = section(scratch, "SPECIALNETS")
    present = set(routed) | {name for name, _, _ in entries(scratch, special_start, special_end)}

    missing = [name for name in wanted if name not in routed]
    if missing:
        raise SystemExit(f"splice: the scratch DEF has no routed net {', '.join(missing)}")
    for name in wanted:
        if kinds[name] == "routed" and not any("ROUTED" in line for line in routed[name]):
            raise SystemExit(f"splice: {name} has no wiring in the scratch DEF")

    body = []
    taken = []
    dropped = []
    for name, first, last in base_nets:
        if name in wanted:
            body.extend(routed[name])
            taken.append(name)
        elif name not in present:
            dropped.append(name)
        else:
            body.extend(base[first:last])
    if sorted(taken) != sorted(wanted):
        raise SystemExit("splice: the base DEF lacks " + ", ".join(sorted(set(wanted) - set(taken))))

    count = len(base_nets) - len(dropped)
    out = base[:start] + [re.sub(r"\d+", str(count), base[start], count=1)] + body + base[end:]
    with open(args.out, "w") as file:
        file.writelines(out)
    for name in taken:
        print(f"splice: {name} {'rerouted' if kinds[name] == 'routed' else 'moved to the open tie'}")
    for name in dropped:
        print(f"splice: {name} removed, the scratch session has no such net")
    rerouted = sum(1 for name in taken if kinds[name] == "routed")
    print(f"splice: {rerouted} nets rerouted, {len(taken) - rerouted} open nets moved, {len(dropped)} removed, "
          f"{count} nets")


if __name__ == "__main__":
    sys.exit(main())
