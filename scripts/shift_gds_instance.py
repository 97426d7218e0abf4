#!/usr/bin/env python3
# ===========================================================================
# shift_gds_instance.py : GDS copy with one cell instance moved
# ===========================================================================

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with the first named instance of a cell moved.")
    parser.add_argument("gds")
    parser.add_argument("copy")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--dx", type=float, required=True, help="shift in um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None and instance.cell.name == args.cell:
            break
    else:
        print(f"shift_gds_instance: no named instance of {args.cell}")
        sys.exit(1)

    before = instance.dcplx_trans.disp
    instance.transform(kdb.DTrans(args.dx, 0))
    layout.write(args.copy)
    print(f"shift_gds_instance: {name} ({args.cell}) moved from ({before.x:.3f}, {before.y:.3f}) "
          f"to ({instance.dcplx_trans.disp.x:.3f}, {instance.dcplx_trans.disp.y:.3f})")


if __name__ == "__main__":
    main()
