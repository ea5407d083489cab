import os
import re
import sys

import klayout.db as db


def reader_options(tech_file, lefs):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # LEF paths are given in full, so the result does not depend on where the DEF lies.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    return options


# Arguments: top cell, DEF, GDS to write. The environment names the LEFs, the cells' GDS
# files, the KLayout technology whose layer map is used, and the cells that may stay empty.
def main():
    top, def_file, out_file = sys.argv[1:4]
    lefs = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["LEFS"].split()]
    cell_gds = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]
    allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))

    layout = db.Layout()
    layout.read(def_file, reader_options(os.environ["LAYER_TECH"], lefs))
    if layout.cell(top) is None:
        print(f"merge: no cell {top} in {def_file}")
        return 1
    via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    print(f"merge: read {def_file}, {layout.cells()} cells, {via_count} via cells")

    # LEF views of the cells give way to the kit's layouts. Via cells stay.
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in merged.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty():
            if allow_empty.match(cell.name):
                print(f"merge: {cell.name} stays a black box")
            else:
                print(f"merge: error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge: error: {cell.name} is not placed in {top}")
            errors += 1

    merged.write(out_file)
    print(f"merge: wrote {out_file} with {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
