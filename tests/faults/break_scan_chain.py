#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def scan_flops(text):
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append((match.group(2).strip(), pins, match.span(3)))
    return flops


def replace_pin(text, span, pin, net):
    start, end = span
    body, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"break_scan_chain: pin {pin} found {count} times")
    return text[:start] + body + text[end:]


def skip_flop(text, flops):
    # a flop fed by another flop's QN whose own QN feeds the next SI is taken off its chain
    by_output = {pins.get("QN"): name for name, pins, _ in flops}
    by_input = {pins.get("SI"): (name, span) for name, pins, span in flops}
    for name, pins, _ in flops:
        if pins.get("SI") in by_output and pins.get("QN") in by_input:
            following, span = by_input[pins["QN"]]
            print(f"break_scan_chain: {following} now shifts from {by_output[pins['SI']]}, which skips {name}")
            return replace_pin(text, span, "SI", pins["SI"])
    sys.exit("break_scan_chain: no flop between two others on a chain")


def tie_enable(text, flops):
    name, pins, span = flops[0]
    print(f"break_scan_chain: scan enable of {name} tied low, was {pins['SE']}")
    return replace_pin(text, span, "SE", "1'b0")


def main():
    parser = argparse.ArgumentParser(description="damage one link of a scan chain in a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--tie-enable", action="store_true", help="hold one flop's SE low instead")
    args = parser.parse_args()

    path = Path(args.netlist)
    text = path.read_text()
    flops = scan_flops(text)
    if not flops:
        sys.exit(f"break_scan_chain: no scan flop in {path}")
    text = tie_enable(text, flops) if args.tie_enable else skip_flop(text, flops)
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, path)


if __name__ == "__main__":
    main()
