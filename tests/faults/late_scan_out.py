#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--pin", default="scan_out[3]")
parser.add_argument("--ps", type=float, default=100.0)
arguments = parser.parse_args()

path = Path(arguments.liberty)
text = path.read_text()
start = text.index(f'pin("{arguments.pin}")')
end = text.index("pin(", start + 1)


def later(match):
    values = re.sub(r"[0-9.]+", lambda number: f"{float(number.group()) + arguments.ps:g}", match.group(2))
    return match.group(1) + values


block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", later, text[start:end])
path.write_text(text[:start] + block + text[end:])
print(f"late scan out: {arguments.pin} {arguments.ps:g} ps later in {path}")
