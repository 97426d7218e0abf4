#!/usr/bin/env python3
# ===========================================================================
# check_gds.py : read back the hand-off GDS
# ===========================================================================

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Checks the top cell, outline and empty macro cells of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract LEF, for the outline")
    parser.add_argument("--macros", nargs="+", required=True, help="cells that must be empty boxes")
    parser.add_argument("--count", type=int, required=True, help="expected macro instances")
    args = parser.parse_args()

    with open(args.lef) as handle:
        size = next(line.split() for line in handle if line.strip().startswith("SIZE "))
    width, height = float(size[1]), float(size[3])

    layout = kdb.Layout()
    layout.read(args.gds)
    failed = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failed.append(f"top cells {tops}")
    top = layout.cell(args.top)
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
        failed.append(f"outline {box} differs from the abstract's {width} x {height} um")

    instances = 0
    for name in args.macros:
        cell = layout.cell(name)
        if cell is None or not cell.is_empty():
            failed.append(f"{name} is missing or not empty")
            continue
        instances += sum(1 for instance in top.each_inst() if instance.cell.name == name)
    if instances != args.count:
        failed.append(f"{instances} macro instances, expected {args.count}")
    others = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.macros)
    if others:
        failed.append(f"other empty cells {others}")

    print(f"GDS: top {args.top}, {width:.3f} x {height:.3f} um, {layout.cells()} cells, "
          f"{instances} instances of {' '.join(args.macros)} as empty boxes")
    for message in failed:
        print(f"GDS: FAIL, {message}")
    if failed:
        sys.exit(1)
    print("GDS: PASS")


if __name__ == "__main__":
    main()
