"""GDS merge of the routed top with its cells and hardened blocks"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block-gds", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map, and every LEF named in full,
    # since paths in the technology file count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")
    print(f"gds merge: read {args.def_file}")

    # Empty the cells made from the LEF views, keeping the vias, and read
    # the cells' own layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"gds merge: read {path}")

    # Read each hardened block into its empty cell. The cells that it shares
    # with the top, its standard cells and vias, are taken from the top's
    # copy, after a check that the two agree in size, so that no shape is
    # drawn twice.
    for path in args.block_gds:
        block = db.Layout()
        block.read(path)
        shared = 0
        for cell in block.each_cell():
            existing = layout.cell(cell.name)
            if existing is None or existing.is_empty():
                continue
            if existing.bbox() != cell.bbox():
                sys.exit(f"gds merge: cell {cell.name} of {path} differs from the top's, {cell.bbox()} against {existing.bbox()}")
            cell.clear()
            shared += 1
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "block.gds")
            block.write(copy)
            layout.read(copy)
        print(f"gds merge: read {path}, {shared} cells shared with the top")

    # Keep the tree under the top cell alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Every cell but the allowed ones must have found its layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"gds merge: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds merge: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds merge: {errors} faults, nothing written")

    # Write no dates, so that a layout rebuilt from the same sources has the
    # same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds merge: wrote {args.out}, {merged.cells()} cells, left empty as allowed: {', '.join(sorted(empty))}")


if __name__ == "__main__":
    main()
