#!/usr/bin/env python3
# Deliberate test fault: ties the enable of the capture memory clock gate high, so the gate stays open while
# its macro is idle. Run it only on a copy of the release 1.2 RTL.
import argparse
import os
import re
import sys
from pathlib import Path

GATE_ENABLE = re.compile(r"(alic_clock_gate\s+u_clock_gate\s*\([^;]*?\.enable\s*\()\s*enable\s*(\))", re.S)


def main():
    parser = argparse.ArgumentParser(description="tie the clock gate enable of alic_ram_capture high")
    parser.add_argument("wrapper", help="alic_ram_capture.sv of a copy of the release 1.2 RTL")
    args = parser.parse_args()

    path = Path(args.wrapper)
    text = path.read_text()
    damaged, count = GATE_ENABLE.subn(r"\g<1>1'b1\g<2>", text)
    if count != 1:
        sys.exit(f"gate_enable_high: {count} gate enables found in {path}, expected 1")

    # written beside the file and renamed over it, so that a linked file is never written through
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(damaged)
    os.replace(temporary, path)
    print(f"gate_enable_high: u_clock_gate enable tied high in {path}")


if __name__ == "__main__":
    main()
