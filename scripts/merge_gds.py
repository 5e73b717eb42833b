"""Streams the final DEF to GDS with the kit's layer map, each standard cell an instance of the kit's layout."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", default="", help="masters without a layout, kept as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    # The technology names its LEF relative to the DEF's folder, which loses the vias of a DEF elsewhere, so the
    # LEF files are given with full paths.
    options = technology.load_layout_options
    lef = glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_*.lef"))
    lef += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    macros = args.macros.split()
    lef += [os.path.join(platform, "lef", master + ".lef") for master in macros]
    missing = [path for path in lef if not os.path.exists(path)]
    if missing:
        sys.exit("missing LEF: " + " ".join(missing))
    options.lefdef_config.lef_files = lef

    masters = set()
    for path in lef:
        with open(path) as text:
            masters |= {line.split()[1] for line in text if line.startswith("MACRO ")}

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()} & masters

    # Cell layouts
    libraries = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in libraries:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path, cell_options)

    # Macros have no layout in the kit. Their LEF pins are taken out, so that they stand as black boxes.
    for master in macros:
        cell = layout.cell(master)
        if cell is not None:
            cell.clear()
    lacking = sorted(name for name in used if name not in drawn and name not in macros)
    if lacking:
        sys.exit("cells without a layout: " + " ".join(lacking))

    # Cells of the kit's files that the design does not use
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {len(used)} masters, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
