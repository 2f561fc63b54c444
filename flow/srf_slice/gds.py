"""Stream a routed slice to GDS: the DEF's wires and pins, with every cell's layout from the kit's GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map
    # Every cell becomes a reference to a cell of its own name, which the kit's GDS fills, so the LEF's
    # abstract shapes never reach the GDS.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    for gds in args.gds:
        layout.read(gds)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells without a layout
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            missing.append(cell.name)
    unexpected = [name for name in missing if name not in args.empty]
    for name in missing:
        print(f"gds: {name} has no layout{'' if name in args.empty else ' (not allowed)'}")
    if unexpected:
        sys.exit(f"gds: {len(unexpected)} cells without a layout")

    # Only the slice and the cells under it
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"gds: wrote {args.out}, {len(list(result.each_cell()))} cells")


if __name__ == "__main__":
    main()
