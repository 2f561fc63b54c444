"""Stream the routed top to GDS with KLayout, with the cells' and the slice's own layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and the slice's")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and the slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader settings from the platform, with the LEF and GDS files named in full
    # The reader takes relative names from the DEF's folder. A LEF missed so costs the vias, and a GDS the
    # cell's layout, each with no more than a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(name) for name in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells without a layout
    # A cell that no GDS holds stays an empty shell. The SRAM macro inside the slice has none in the kit,
    # and until the slice has its own GDS srf_slice has none either, so the top's GDS is then incomplete.
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    for name in empty:
        print(f"no layout for {name}", file=sys.stderr)

    layout.write(args.out)
    print(f"{args.out}: top cell {top.name}, {len(used)} cells, {len(empty)} without a layout")


if __name__ == "__main__":
    main()
