#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_(R|L|SL)\b")


def slvt_masters():
    lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"
    return set(re.findall(r"^MACRO (\S+)_ASAP7_75t_SL$", lef.read_text(), re.M))


def main():
    parser = argparse.ArgumentParser(description="swap standard cells of a DEF to their SLVT twins")
    parser.add_argument("def_file")
    parser.add_argument("--share", type=float, default=30.0, help="SLVT share to reach, percent")
    args = parser.parse_args()

    path = Path(args.def_file)
    lines = path.read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))

    cells = []
    slvt = 0
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if match and not match.group(2).startswith(PHYSICAL):
            cells.append((index, match))
            slvt += match.group(3) == "SL"

    # one cell in every few, spread over the block, until the share is reached
    available = slvt_masters()
    wanted = int(len(cells) * args.share / 100.0) + 1
    candidates = [(index, match) for index, match in cells if match.group(3) != "SL" and match.group(2) in available]
    if slvt + len(candidates) < wanted:
        sys.exit(f"move_to_slvt: only {slvt + len(candidates)} of {len(cells)} cells can be SLVT")
    step = max(1, len(candidates) // (wanted - slvt))
    moved = 0
    for index, match in candidates[::step]:
        if slvt >= wanted:
            break
        lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL" + lines[index][match.end():]
        slvt += 1
        moved += 1
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text("".join(lines))
    os.replace(temporary, path)
    print(f"move_to_slvt: {moved} cells moved, {slvt} of {len(cells)} standard cells SLVT")


if __name__ == "__main__":
    main()
