#!/usr/bin/env python3
# ===========================================================================
# check_gds.py : read back the hand-off GDS
# ===========================================================================

import argparse
import re
import sys

import klayout.db as kdb

# DEF orientation as KLayout rotation and mirror
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_components(path):
    units = None
    count = None
    components = {}
    unparsed = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                count = int(line.split()[1])
                break
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {line.strip()}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if match and match[5] in ORIENTATIONS:
                name = re.sub(r"\\(.)", r"\1", match[1])
                components[name] = (match[2], int(match[3]), int(match[4]), match[5])
            else:
                unparsed.append(statement)
            statement = ""
    return units, count, components, unparsed


def main():
    parser = argparse.ArgumentParser(
        description="Checks the top cell, outline and empty macro cells of a GDS, and that every component "
                    "of the DEF is placed in it as in the DEF.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract LEF, for the outline")
    parser.add_argument("--macros", nargs="+", required=True, help="cells that must be empty boxes")
    parser.add_argument("--count", type=int, required=True, help="expected macro instances")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the placement")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs with the sizes of the cells and macros")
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

    # Placement against the DEF
    units, count, components, unparsed = read_components(args.def_file)
    sizes = read_sizes(args.cell_lef)
    if units is None or count != len(components) + len(unparsed):
        failed.append(f"DEF units {units}, {len(components) + len(unparsed)} components against a header of {count}")
    for statement in unparsed[:5]:
        failed.append(f"DEF component not parsed: {statement}")

    placed = {}
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None:
            placed[name] = instance
    to_um = 1.0 / (units or 1000)
    orientation_names = {kdb.Trans(*code, 0, 0).rot: name for name, code in ORIENTATIONS.items()}
    moved = []
    for name, (master, x, y, orientation) in components.items():
        instance = placed.pop(name, None)
        if instance is None:
            moved.append(f"{name} ({master}) is missing")
            continue
        if instance.cell.name != master:
            moved.append(f"{name} ({master}) is a {instance.cell.name}")
            continue
        if master not in sizes:
            moved.append(f"{name} ({master}) has no LEF size")
            continue
        rotation, mirror = ORIENTATIONS[orientation]
        outline = kdb.DBox(0, 0, *sizes[master]).to_itype(layout.dbu)
        turned = kdb.Trans(rotation, mirror, 0, 0) * outline
        corner = kdb.DPoint(x * to_um, y * to_um).to_itype(layout.dbu)
        expected = kdb.Trans(rotation, mirror, corner.x - turned.left, corner.y - turned.bottom)
        if instance.is_complex() or instance.trans != expected:
            found = (instance.trans * outline).to_dtype(layout.dbu)
            found_orientation = orientation_names.get(instance.trans.rot, "?")
            moved.append(f"{name} ({master}) at ({found.left:.3f}, {found.bottom:.3f}) {found_orientation}, "
                         f"the DEF has ({x * to_um:.3f}, {y * to_um:.3f}) {orientation}")
    for message in moved[:10]:
        failed.append(f"instance {message}")
    if moved:
        failed.append(f"placement differs from the DEF for {len(moved)} of {len(components)} components")
    for name in list(placed)[:10]:
        failed.append(f"instance {name} ({placed[name].cell.name}) is not in the DEF")
    if placed:
        failed.append(f"{len(placed)} named instances are not in the DEF")

    print(f"GDS: top {args.top}, {width:.3f} x {height:.3f} um, {layout.cells()} cells, "
          f"{instances} instances of {' '.join(args.macros)} as empty boxes")
    print(f"GDS: {len(components) - len(moved)} of {len(components)} DEF components at their DEF location and orientation")
    for message in failed:
        print(f"GDS: FAIL, {message}")
    if failed:
        sys.exit(1)
    print("GDS: PASS")


if __name__ == "__main__":
    main()
