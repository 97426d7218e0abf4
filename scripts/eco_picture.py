#!/usr/bin/env python3
# ===========================================================================
# eco_picture.py : placement picture with a change's cells marked
# ===========================================================================

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as lay


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells of a DEF and marks those of a change.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark", required=True, help="regular expression of the marked instance names")
    parser.add_argument("--title", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    marked = re.compile(args.mark)
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    scale = 1000.0
    die = None
    placed = []
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = kdb.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed.append((name, master, float(x) / scale, float(y) / scale, orient))
    if die is None or not placed:
        sys.exit("eco_picture: no die or no placed component in " + args.def_file)

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("placement")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("outline", "cells", "macros", "marked", "labels"), 1)}
    cell.shapes(layers["outline"]).insert(die)
    count = 0
    for name, master, x, y, orient in placed:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x, y, x + width, y + height)
        if marked.search(name):
            count += 1
            centre = box.center()
            cell.shapes(layers["marked"]).insert(kdb.DBox(centre.x - 0.6, centre.y - 0.6, centre.x + 0.6, centre.y + 0.6))
        elif master.startswith("fakeregfile"):
            cell.shapes(layers["macros"]).insert(box)
        else:
            cell.shapes(layers["cells"]).insert(box)
    if count == 0:
        sys.exit("eco_picture: no instance matches " + args.mark)
    cell.shapes(layers["labels"]).insert(kdb.DText(f"{args.title}: {count} cells marked in red",
                                                   kdb.DTrans(kdb.DVector(die.left, die.top + 3))))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "3")
    colours = {1: 0x000000, 2: 0xc8c8c8, 3: 0x7f9fd0, 4: 0xe0103a, 5: 0x000000}
    for style in view.each_layer():
        style.frame_color = style.fill_color = style.text_color = colours[style.source_layer]
        style.dither_pattern = 0 if style.source_layer in (2, 3, 4) else 1
        style.width = 1
    view.max_hier()
    view.zoom_box(kdb.DBox(die.left - 3, die.bottom - 3, die.right + 3, die.top + 10))
    view.save_image(args.picture, 700, 840)
    print(f"eco_picture: {count} cells marked, {args.picture}")


if __name__ == "__main__":
    main()
