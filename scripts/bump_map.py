#!/usr/bin/env python3
# ===========================================================================
# bump_map.py : supply bump windows and their M9 feed points
# ===========================================================================

import argparse
import re
import sys

PITCH = 45.0
FIRST = 22.5
WINDOW = 20.0
POINT_STEP = 4.0


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section is None:
        sys.exit(f"bump_map: {path} has no supply wiring")
    straps = []
    for block in section.group(1).split("\n    - ")[1:]:
        net = block.split()[0]
        for match in re.finditer(
                r"(?:ROUTED|NEW) M9 (\d+)(?: \+ SHAPE \w+)? \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)",
                block):
            width = float(match.group(1)) / units
            x1, y1 = float(match.group(2)), float(match.group(3))
            x2 = x1 if match.group(4) == "*" else float(match.group(4))
            y2 = y1 if match.group(5) == "*" else float(match.group(5))
            if x1 != x2:
                continue
            straps.append((net, x1 / units, min(y1, y2) / units, max(y1, y2) / units, width))
    return die, straps


def windows(die):
    x_min, y_min, x_max, y_max = die
    i = 0
    while FIRST + PITCH * i < x_max:
        j = 0
        while FIRST + PITCH * j < y_max:
            cx, cy = FIRST + PITCH * i, FIRST + PITCH * j
            box = (max(cx - WINDOW / 2, x_min), max(cy - WINDOW / 2, y_min),
                   min(cx + WINDOW / 2, x_max), min(cy + WINDOW / 2, y_max))
            yield i, j, ("VDD" if (i + j) % 2 == 0 else "VSS"), (cx, cy), box
            j += 1
        i += 1


def feed_points(net, box, straps):
    points = []
    for strap_net, x, y_low, y_high, width in straps:
        if strap_net != net or x - width / 2 < box[0] or x + width / 2 > box[2]:
            continue
        low, high = max(y_low, box[1]), min(y_high, box[3])
        if high <= low:
            continue
        count = max(1, int((high - low) // POINT_STEP) + 1)
        step = (high - low) / count
        points += [(x, low + step * (k + 0.5)) for k in range(count)]
    return points


def main():
    parser = argparse.ArgumentParser(description="Writes the bump map and the M9 feed points of a power grid DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--map", required=True, help="bump map table (CSV)")
    parser.add_argument("--sources", required=True, help="feed points for sign-off (TOML)")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    rows = []
    sources = {"VDD": [], "VSS": []}
    for i, j, net, centre, box in windows(die):
        points = feed_points(net, box, straps)
        if not points:
            sys.exit(f"bump_map: window ({i}, {j}) of {net} covers no M9 strap of its net")
        rows.append((i, j, net, centre, box, len(points)))
        sources[net] += points

    with open(args.map, "w") as table:
        table.write("# bump map, written by scripts/bump_map.py\n")
        table.write("i,j,net,centre_x_um,centre_y_um,window_x1_um,window_y1_um,"
                    "window_x2_um,window_y2_um,feed_points\n")
        for i, j, net, centre, box, count in rows:
            table.write(f"{i},{j},{net},{centre[0]:.3f},{centre[1]:.3f},"
                        + ",".join(f"{v:.3f}" for v in box) + f",{count}\n")

    with open(args.sources, "w") as toml:
        toml.write("# bump feed points, written by scripts/bump_map.py\n")
        toml.write("[power]\n")
        for net, points in sources.items():
            entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
            toml.write(f"sources.{net} = [{entries}]\n")

    for net in sources:
        windows_of_net = sum(1 for row in rows if row[2] == net)
        print(f"bump_map: {net} {windows_of_net} windows, {len(sources[net])} feed points")


if __name__ == "__main__":
    main()
