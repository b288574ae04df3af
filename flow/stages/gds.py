#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : stream a routed DEF to GDS with KLayout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

# Memory macros whose kit has no layout stay empty cells and are judged as
# black boxes.
EMPTY_ALLOWED = re.compile(r"fake.*")


def read_kit(path):
    kit = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set kit\(([^)]+)\)\s+(.*)$", line.strip())
            if not match:
                continue
            value = match.group(2)
            listed = re.match(r"\[list (.*)\]$", value)
            kit[match.group(1)] = listed.group(1).split() if listed else value
    return kit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block's abstract and layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = read_kit(args.kit)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    macros = kit["macros"]

    # Reader options
    # The LEF paths are given whole: a technology file's relative LEF paths
    # count from the DEF's folder, and a miss only drops the vias with a warning.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [kit["tech_lef"]] + kit["cell_lefs"] + [kit[f"lef,{macro}"] for macro in macros]
    lefs += [lef for lef, _ in args.block]
    options.lefdef_config.lef_files = [os.path.realpath(path) for path in lefs]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    print(f"read {args.def_file}: top {top.name}")

    # Cell layouts replace the LEF views
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    layouts = list(kit["gds"])
    for macro in macros:
        path = os.path.join(platform, "gds", f"{macro}.gds")
        if os.path.isfile(path):
            layouts.append(path)
    for path in layouts:
        print(f"merging {path}")
        layout.read(os.path.realpath(path))

    # A block's layout replaces its empty view. Its standard cells and vias
    # carry the same names and shapes as the top's, so they are replaced
    # rather than added to, which would double every shape.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for _, path in args.block:
        print(f"merging block {path}")
        layout.read(os.path.realpath(path), block_options)

    # Top cell and its tree only
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in streamed.each_cell():
        if cell.name != args.top and cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print(f"empty cell {cell.name}: no layout in the kit, kept as a black box")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    streamed.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in streamed.each_cell())} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
