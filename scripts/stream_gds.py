import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' layouts as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder, and a DEF read from
    # elsewhere loses its vias without an error. The LEFs are given here with full paths.
    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and fences would come out on layers of no mask.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"design {top.name}: {top.child_instances()} instances, dbu {layout.dbu}")

    # The LEF views of the cells give way to their layouts. Vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # Only the design's own tree goes out, so cells of the libraries that it does not use stay behind.
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        print(f"cells without a layout: {' '.join(sorted(missing))}")
        return 1
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    print(f"cells without a layout, allowed: {' '.join(empty) or 'none'}")

    # No time stamp in the library header, so that the same layout gives the same file.
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    print(f"wrote {arguments.out}: {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
