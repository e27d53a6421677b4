#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*- \S+ )(BUFx2)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description="give one buffer of a DEF the SRAM-row flavor, whose layout the merge does not read")
    parser.add_argument("def_file")
    args = parser.parse_args()

    path = Path(args.def_file)
    lines = path.read_text().splitlines(keepends=True)
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SRAM" + line[match.end():]
                temporary = path.with_name(path.name + ".tmp")
                temporary.write_text("".join(lines))
                os.replace(temporary, path)
                print(f"sram_flavor_cell: {line.split()[1]} is now {match.group(2)}_ASAP7_75t_SRAM")
                return
    sys.exit(f"sram_flavor_cell: no BUFx2_ASAP7_75t_R in {path}")


if __name__ == "__main__":
    main()
