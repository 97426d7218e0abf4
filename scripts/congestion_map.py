#!/usr/bin/env python3
# ===========================================================================
# congestion_map.py : routing demand of global routes by tile
# ===========================================================================
"""Usage: congestion_map.py GUIDES DEF [--tile 6]

Counts, for every tile of the die, the guide length that the global routes
run in each layer's preferred direction, against the tracks that the
layer's pitch gives there, over M2 to M7, and prints the share as a map,
north up, one character a tile: '.' under 40%, then one digit a tenth
(4 for 40 to 50% and so on), '#' from 100%. The obstructed third of M7 is
left out of its capacity. Exits 1 on a guide file without routes or a DEF
without a die.
"""

import argparse
import collections
import re
import sys

# Preferred direction and pitch (um) of the signal layers
LAYERS = {"M2": ("h", 0.036), "M3": ("v", 0.036), "M4": ("h", 0.048),
          "M5": ("v", 0.048), "M6": ("h", 0.064), "M7": ("v", 0.064 * 1.5)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--tile", type=float, default=6.0)
    args = parser.parse_args()

    text = open(args.def_file).read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        print(f"congestion_map: {args.def_file} has no die", file=sys.stderr)
        return 1
    dbu = float(units.group(1))
    width, height = float(die.group(3)) / dbu, float(die.group(4)) / dbu
    columns, rows = int(width // args.tile) + 1, int(height // args.tile) + 1

    demand = collections.Counter()
    boxes = 0
    for line in open(args.guides):
        parts = line.split()
        if len(parts) != 5 or parts[4] not in LAYERS:
            continue
        x1, y1, x2, y2 = (float(v) / dbu for v in parts[:4])
        direction, _ = LAYERS[parts[4]]
        boxes += 1
        if direction == "h":
            span, across, position = (x1, x2), (y1 + y2) / 2, "x"
        else:
            span, across, position = (y1, y2), (x1 + x2) / 2, "y"
        start = span[0]
        while start < span[1] - 1e-9:
            end = min(span[1], (int(start // args.tile) + 1) * args.tile)
            if position == "x":
                tile = (int(start // args.tile), int(across // args.tile))
            else:
                tile = (int(across // args.tile), int(start // args.tile))
            demand[tile] += end - start
            start = end
    if boxes == 0:
        print(f"congestion_map: {args.guides} has no guides on M2 to M7", file=sys.stderr)
        return 1

    capacity = sum(args.tile / pitch * args.tile for _, pitch in LAYERS.values())
    shares = {}
    for row in range(rows):
        for column in range(columns):
            shares[(column, row)] = demand[(column, row)] / capacity
    print(f"congestion_map: {boxes} guides, tiles of {args.tile:g} um, "
          f"mean {100 * sum(shares.values()) / len(shares):.1f}%, "
          f"highest {100 * max(shares.values()):.1f}%")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            share = shares[(column, row)]
            line += "." if share < 0.4 else "#" if share >= 1.0 else str(int(share * 10))
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
