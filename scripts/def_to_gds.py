import argparse
import re
import sys

import klayout.db as db


def library_cells(paths):
    names = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the kit's cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cell libraries")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The LEF files are named here, because the technology file gives them relative to the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # Cells read from the LEF carry only their abstract. They are emptied and filled again from the
    # kit's GDS, and the macros without a layout stay empty. Vias made from the DEF are kept.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    drawn = library_cells(args.cells)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in drawn or (allowed and allowed.fullmatch(cell.name)):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_instances() == 0:
            if not (allowed and allowed.fullmatch(name)):
                missing.append(name)
    if missing:
        print("cells without a layout: " + " ".join(missing), file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    print(f"{args.output}: top cell {top.name}, {len(placed)} cell masters, "
          f"{top.child_instances()} instances, left empty: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
