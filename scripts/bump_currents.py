#!/usr/bin/env python3
# ===========================================================================
# bump_currents.py : current of each bump from sign-off's IR run
# ===========================================================================

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


def read_total(log_file, volts):
    match = re.search(r"^Total power\s*:\s*(\S+) W", log_file.read_text(), re.M)
    if not match:
        sys.exit(f"bump currents: FAIL, no total power in {log_file}")
    return float(match.group(1)) / volts


# The IR run feeds each point over a square of the M9 strap width, so every
# M9 node in that square is a source. The sum over all sources must equal
# the rail's current, which confirms the square.
def point_currents(current_file, points, half):
    totals = defaultdict(float)
    with open(current_file) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            amps = abs(float(row[6]))
            for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                if layer != "M9":
                    continue
                x, y = float(x), float(y)
                for point in points:
                    if abs(x - point[1]) <= half and abs(y - point[2]) <= half:
                        totals[tuple(point)] += amps
                        break
    return totals


def main():
    parser = argparse.ArgumentParser(description="Writes the current that each bump feeds into the block's grid.")
    parser.add_argument("run_dir", type=Path, help="sign-off output folder with ir/")
    parser.add_argument("--bumps", required=True, help="bump map (CSV)")
    parser.add_argument("--sources", required=True, help="feed points that the IR run used (TOML)")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--box-um", type=float, default=1.6, help="side of the square fed at each point")
    parser.add_argument("--tolerance-pct", type=float, default=1.0,
                        help="largest gap between the sum of the bumps and the rail's total current")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    with open(args.bumps) as handle:
        bumps = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    failed = False
    rows = []
    for net, points in sorted(sources.items()):
        currents = point_currents(args.run_dir / "ir" / f"{net}.current.csv", points, args.box_um / 2 + 0.001)
        missing = len(points) - len(currents)
        if missing:
            print(f"bump currents: FAIL, {missing} {net} feed points reach no node of the IR run")
            failed = True

        # Each feed point belongs to the window of its net that holds it
        by_bump = defaultdict(lambda: [0, 0.0])
        for key, amps in currents.items():
            _, x, y = key
            for bump in bumps:
                if (bump["net"] == net
                        and float(bump["window_x1_um"]) <= x <= float(bump["window_x2_um"])
                        and float(bump["window_y1_um"]) <= y <= float(bump["window_y2_um"])):
                    by_bump[(bump["i"], bump["j"])][0] += 1
                    by_bump[(bump["i"], bump["j"])][1] += amps
                    break
            else:
                print(f"bump currents: FAIL, {net} feed point {key} lies in no {net} window")
                failed = True

        total = read_total(args.run_dir / "ir" / f"{net}.log", args.volts)
        summed = sum(amps for _, amps in by_bump.values())
        gap = 100.0 * abs(summed - total) / total
        print(f"bump currents: {net} bumps feed {summed * 1e3:.2f} mA of the rail's {total * 1e3:.2f} mA "
              f"({gap:.2f}%, at most {args.tolerance_pct}%)")
        if gap > args.tolerance_pct:
            print(f"bump currents: FAIL, the {net} bumps do not add up to the rail's current")
            failed = True

        for bump in bumps:
            if bump["net"] != net:
                continue
            count, amps = by_bump.get((bump["i"], bump["j"]), (0, 0.0))
            rows.append([bump["i"], bump["j"], net, bump["centre_x_um"], bump["centre_y_um"], count,
                         f"{amps * 1e3:.3f}", f"{amps * args.factor * 1e3:.3f}"])

    if failed:
        sys.exit(1)
    rows.sort(key=lambda row: (int(row[0]), int(row[1])))
    with open(args.table, "w", newline="") as handle:
        handle.write(f"# current per bump at peak and {args.factor} x peak from sign-off's IR run, "
                     "written by scripts/bump_currents.py\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["i", "j", "net", "centre_x_um", "centre_y_um", "feed_points", "peak_ma",
                         f"peak_x{args.factor}_ma"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
