#!/usr/bin/env python3
# ===========================================================================
# bump_loads.py : load of each supply bump by nearest feed
# ===========================================================================
"""Usage: bump_loads.py --def STAGE.def --power instances.tsv --bumps bump_map.csv
                      --limits LIMITS.toml [--volts 0.7] [--csv OUT.csv]

Gives every bump the cells and macros to which it is the nearest bump of
its net, and lists its area, power and current at peak and at 1.25 times
peak. Cell power is read from the flow's power report of the stage, and
each macro takes the figure that the limits configure for its master, at
its centre. Exits 1 on an instance of the report that the DEF does not
place, a placed cell that the report lacks, or a macro without a figure.
"""

import argparse
import csv
import re
import sys

AREA_STEP = 0.5


def fail(message):
    print(f"bump_loads: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if section is None:
        fail(f"{path} has no components")
    places = {}
    for block in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
    return die, places


def read_macro_sizes(lef_path):
    sizes = {}
    for match in re.finditer(r"MACRO (\S+)(.*?)END \1", open(lef_path).read(), re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_macro_mw(path):
    figures, section = {}, ""
    for line in open(path):
        header = re.match(r"\s*\[([^\]]+)\]", line)
        if header:
            section = header.group(1)
            continue
        entry = re.match(r"\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)", line)
        if section == "power" and entry:
            figures[entry.group(1)] = float(entry.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Load of each supply bump by nearest feed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the flow's power report")
    parser.add_argument("--bumps", required=True, help="bump_map.csv of the build")
    parser.add_argument("--limits", required=True, help="limits with macro_mw under [power]")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--csv")
    args = parser.parse_args()

    die, places = read_def(args.def_file)
    macro_mw = read_macro_mw(args.limits)
    macro_sizes = read_macro_sizes(args.macro_lef)
    bumps = [row for row in csv.DictReader(line for line in open(args.bumps) if not line.startswith("#"))]
    if not bumps:
        fail(f"{args.bumps} lists no bumps")

    loads = []
    reported = set()
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"]
            if name not in places:
                fail(f"instance {name} of the power report is not placed in {args.def_file}")
            master, x, y = places[name]
            reported.add(name)
            if master in macro_mw:
                continue
            loads.append((x, y, 1000.0 * float(row["total_w"])))
    for name, (master, x, y) in places.items():
        if master in macro_sizes and master.startswith("fakeregfile"):
            if master not in macro_mw:
                fail(f"no macro_mw.{master} in {args.limits}")
            width, height = macro_sizes[master]
            loads.append((x + width / 2, y + height / 2, macro_mw[master]))
        elif name not in reported and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fail(f"placed cell {name} ({master}) has no row in {args.power}")

    def nearest(net, x, y):
        best, best_distance = None, None
        for index, bump in enumerate(bumps):
            if bump["net"] != net:
                continue
            distance = (float(bump["centre_x_um"]) - x) ** 2 + (float(bump["centre_y_um"]) - y) ** 2
            if best is None or distance < best_distance:
                best, best_distance = index, distance
        return best

    power = [0.0] * len(bumps)
    area = [0.0] * len(bumps)
    for net in ("VDD", "VSS"):
        for x, y, milliwatts in loads:
            power[nearest(net, x, y)] += milliwatts
        y = die[1] + AREA_STEP / 2
        while y < die[3]:
            x = die[0] + AREA_STEP / 2
            while x < die[2]:
                area[nearest(net, x, y)] += AREA_STEP * AREA_STEP
                x += AREA_STEP
            y += AREA_STEP

    total = sum(milliwatts for _, _, milliwatts in loads)
    print(f"bump_loads: {len(loads)} loads, {total:.2f} mW at {args.volts} V")
    header = ["i", "j", "net", "centre_x_um", "centre_y_um", "area_um2", "power_mw", "current_ma", "current_125_ma"]
    rows = []
    for index, bump in enumerate(bumps):
        current = power[index] / args.volts
        rows.append([bump["i"], bump["j"], bump["net"], bump["centre_x_um"], bump["centre_y_um"],
                     f"{area[index]:.0f}", f"{power[index]:.2f}", f"{current:.2f}", f"{1.25 * current:.2f}"])
    print(f"{'bump':<8} {'net':<4} {'centre um':<14} {'area um2':>9} {'mW':>7} {'mA':>7} {'mA 1.25x':>9}")
    for row in rows:
        print(f"({row[0]}, {row[1]})   {row[2]:<4} ({float(row[3]):5.1f},{float(row[4]):6.1f}) "
              f"{row[5]:>9} {row[6]:>7} {row[7]:>7} {row[8]:>9}")
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            out.write("# bump loads, written by scripts/bump_loads.py\n")
            writer = csv.writer(out)
            writer.writerow(header)
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
