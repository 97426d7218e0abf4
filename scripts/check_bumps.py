#!/usr/bin/env python3
# ===========================================================================
# check_bumps.py : committed feed points against the routed grid
# ===========================================================================

import argparse
import csv
import sys
import tomllib


def read_points(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {net: [(layer, x, y) for layer, x, y in points] for net, points in sources.items()}


def main():
    parser = argparse.ArgumentParser(
        description="Checks that every feed point that sign-off uses lies on an M9 strap of its net inside "
                    "one of that net's bump windows in the routed layout.")
    parser.add_argument("--map", required=True, help="bump map of the routed DEF (CSV)")
    parser.add_argument("--routed", required=True, help="feed points of the routed DEF (TOML)")
    parser.add_argument("--committed", required=True, help="feed points that sign-off reads (TOML)")
    args = parser.parse_args()

    with open(args.map) as handle:
        windows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    routed = read_points(args.routed)
    committed = read_points(args.committed)

    def window_of(net, x, y):
        for window in windows:
            if (window["net"] == net
                    and float(window["window_x1_um"]) <= x <= float(window["window_x2_um"])
                    and float(window["window_y1_um"]) <= y <= float(window["window_y2_um"])):
                return (window["i"], window["j"])
        return None

    # Strap positions of each window, from the routed feed points
    straps = {}
    for net, points in routed.items():
        for layer, x, y in points:
            straps.setdefault((net, window_of(net, x, y)), set()).add((layer, round(x, 3)))

    failed = False
    counts = {}
    for net, points in committed.items():
        for layer, x, y in points:
            window = window_of(net, x, y)
            if window is None or (layer, round(x, 3)) not in straps.get((net, window), set()):
                print(f"bumps: FAIL, {net} feed point ({x:.3f}, {y:.3f}) on {layer} is on no strap of a {net} window")
                failed = True
            counts[(net, window)] = counts.get((net, window), 0) + 1

    for window in windows:
        key = (window["net"], (window["i"], window["j"]))
        used = counts.get(key, 0)
        if used == 0:
            print(f"bumps: FAIL, window ({window['i']}, {window['j']}) of {window['net']} has no feed point")
            failed = True
        elif used != int(window["feed_points"]):
            print(f"bumps: FAIL, window ({window['i']}, {window['j']}) of {window['net']}: sign-off feeds "
                  f"{used} points, the routed straps hold {window['feed_points']}")
            failed = True

    total = sum(len(points) for points in committed.values())
    print(f"bumps: {len(windows)} windows, {total} feed points for sign-off, "
          f"{sum(len(points) for points in routed.values())} on the routed straps")
    if failed:
        sys.exit(1)
    print("bumps: PASS")


if __name__ == "__main__":
    main()
