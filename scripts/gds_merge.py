"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.via_cellname_prefix = "VIA_"
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell and macro layouts replace the LEF abstracts by name
    sources = {}
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)
    missing = []
    replaced = 0
    abstracts = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    for cell in abstracts:
        source = sources.get(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit("gds_merge: no layout for %s" % ", ".join(sorted(missing)[:20]))

    # The block's pins are drawn on datatype 16 only; a copy on the drawing
    # datatype 20 lets wires from above connect to them
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 16:
            continue
        drawing = layout.layer(info.layer, 20)
        shapes = top.shapes(index)
        pins += shapes.size()
        top.shapes(drawing).insert(shapes)

    # No time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print("gds_merge: %s, top %s, %d cells from their layouts, %d pin shapes copied to datatype 20"
          % (args.out, top.name, replaced, pins))


if __name__ == "__main__":
    main()
