#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stream_gds.py: final DEF and kit cell layouts into one GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.cells:
        if not os.path.isfile(path):
            sys.exit("no file %s" % path)

    # LEF paths are given whole, because the technology file's own are
    # relative and would be taken from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.cells]
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        sys.exit("%s has no cell %s" % (arguments.def_file, arguments.top))
    top = layout.cell(arguments.top)

    # Every cell below the top must come from a cell layout, the vias from
    # the LEF aside.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    used = set(top.called_cells())
    empty, missing = [], []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or not cell.bbox().empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(arguments.out, writer)
    print("wrote %s: %d cells under %s, left empty: %s" % (arguments.out, len(used), arguments.top, " ".join(empty) or "none"))


if __name__ == "__main__":
    main()
