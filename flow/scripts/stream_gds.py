import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since a technology file would look for them beside the DEF
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.dbu = 0.001

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # cells keep only their names from the LEF views; their drawn layout comes from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and cell.name != args.top and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    for name in empty:
        print(f"error: cell {name} has no layout")
    for name in orphans:
        print(f"error: cell {name} is placed nowhere")

    # no time stamps, so that a rebuild of the same layout gives the same file
    save = kdb.SaveLayoutOptions()
    save.set_format_from_filename(args.out)
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"{args.out}: {result.cells()} cells, {len(empty)} without layout")
    return 1 if empty or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
