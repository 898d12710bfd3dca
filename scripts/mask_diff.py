#!/usr/bin/env python3
"""Layers of two GDS files whose shapes differ, and whether only metal and via masks do."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="layer/datatype pairs that may differ, e.g. 68/20")
    parser.add_argument("--move-cell", help="write a copy of --new with one standard cell moved by a site, and stop")
    args = parser.parse_args()

    new = db.Layout()
    new.read(args.new)
    if args.move_cell:
        top = new.cell(args.top)
        for instance in top.each_inst():
            if instance.cell.name.startswith("sky130_fd_sc_hd__") and "fill" not in instance.cell.name \
                    and "tap" not in instance.cell.name:
                print(f"mask_diff: {instance.cell.name} moved from {instance.trans} by 0.46 um")
                instance.transform(db.Trans(db.Vector(int(round(0.46 / new.dbu)), 0)))
                break
        new.write(args.move_cell)
        return 0

    base = db.Layout()
    base.read(args.base)
    allowed = set(args.allowed.split())
    tops = [layout.cell(args.top) for layout in (base, new)]
    if None in tops:
        sys.exit(f"mask_diff: no cell {args.top} in both files")

    store = db.DeepShapeStore()
    layers = sorted({(info.layer, info.datatype) for layout in (base, new)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    differ = []
    for layer, datatype in layers:
        regions = []
        for layout, top in zip((base, new), tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        shapes = (regions[0] ^ regions[1]).merged().count()
        if shapes:
            name = f"{layer}/{datatype}"
            kind = "metal or via" if name in allowed else "BASE LAYER"
            print(f"mask_diff: {name:8} differs in {shapes} merged shapes ({kind})")
            differ.append(name)
    base_layers = [name for name in differ if name not in allowed]
    print(f"mask_diff: {len(layers)} layers compared, {len(differ)} differ: {' '.join(differ) or 'none'}")
    if base_layers:
        print(f"mask_diff: FAIL, base layers differ: {' '.join(base_layers)}")
        return 1
    print("mask_diff: PASS, only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
