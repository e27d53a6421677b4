#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream the routed DEF out with the cell layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="alic")
    parser.add_argument("--allow-empty", default=r"^fake(ram|regfile)",
                        help="cells that have no layout of their own")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # the technology file names its LEF relative to the DEF, so every LEF is given here in full
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*L_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64")]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # cell abstracts from the LEF give way to the cells' own layouts; vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavor in ("R", "L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty)
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.search(cell.name):
                print(f"merge_gds: {cell.name} stays empty, since the memory has no layout")
            else:
                print(f"merge_gds: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge_gds: error: {cell.name} is placed nowhere")
            errors += 1

    # no time stamps, so that the same DEF always gives the same GDS
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.gds_file, save_options)
    print(f"merge_gds: wrote {args.gds_file}, {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
