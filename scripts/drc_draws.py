#!/usr/bin/env python3
# ===========================================================================
# drc_draws.py : further DRC window draws and their coverage
# ===========================================================================

import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

# The sign-off cuts the die into windows of at most 10 um, as many as
# ceil(size / 10 um) on each side, so the 16-lane die has 15 x 17 of them.
WINDOW_UM = 10.0


def grid(width, height):
    return math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)


def die_and_wires(def_path):
    """Die size in um and the windows that hold signal wire of the DEF."""
    windows = set()
    scale = 1000.0
    width = height = None
    in_nets = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                width, height = numbers[2] / scale, numbers[3] / scale
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and ("ROUTED" in line or line.lstrip().startswith("NEW")):
                last = None
                for x_text, y_text in point.findall(line):
                    x = last[0] if x_text == "*" else float(x_text) / scale
                    y = last[1] if y_text == "*" else float(y_text) / scale
                    if last is None:
                        windows.add(window_of(x, y, width, height))
                    else:
                        mark_segment(windows, last, (x, y), width, height)
                    last = (x, y)
    if width is None:
        sys.exit("drc_draws: no DIEAREA in " + def_path)
    return width, height, windows


def macro_windows(def_path, lef_path, width, height):
    """Windows that any macro outline overlaps, from the DEF's placed macros."""
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef_path).read_text())
    if size is None:
        sys.exit("drc_draws: no SIZE in " + lef_path)
    macro_width, macro_height = float(size.group(1)), float(size.group(2))
    name = Path(lef_path).stem
    placed = re.compile(r"^\s*-\s+\S+\s+" + re.escape(name) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    scale = 1000.0
    windows = set()
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = placed.match(line)
            if not match:
                continue
            x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
            turned = match.group(3) in ("E", "W", "FE", "FW")
            right = x + (macro_height if turned else macro_width)
            top = y + (macro_width if turned else macro_height)
            first = window_of(x, y, width, height)
            last = window_of(right - 1e-6, top - 1e-6, width, height)
            for column in range(first[0], last[0] + 1):
                for row in range(first[1], last[1] + 1):
                    windows.add((column, row))
    return windows


def window_of(x, y, width, height):
    columns, rows = grid(width, height)
    column = min(int(x / (width / columns)), columns - 1)
    row = min(int(y / (height / rows)), rows - 1)
    return column, row


def mark_segment(windows, start, end, width, height):
    columns, rows = grid(width, height)
    steps = 1 + int(max(abs(end[0] - start[0]) / (width / columns), abs(end[1] - start[1]) / (height / rows)) * 4)
    for step in range(steps + 1):
        fraction = step / steps
        windows.add(window_of(start[0] + (end[0] - start[0]) * fraction,
                              start[1] + (end[1] - start[1]) * fraction, width, height))


def drawn_window(gds, width, height):
    """The window of one clipped GDS.

    The clip keeps whole every shape that meets the window, so the window
    reaches right of every shape's left edge and left of every shape's
    right edge. The middle of those bounds lies in the window drawn. A
    cell that meets the window is kept whole, so the bounds can pass the
    window by a cell's width on either side, but a GDS whose bounds span
    more than two and a half windows is no window."""
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    lefts, rights, bottoms, tops = [], [], [], []
    for index in layout.layer_indexes():
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() > width / 2 or box.height() > height / 2:
                continue
            lefts.append(box.left)
            rights.append(box.right)
            bottoms.append(box.bottom)
            tops.append(box.top)
    columns, rows = grid(width, height)
    if not lefts or max(lefts) - min(rights) > 2.5 * width / columns \
            or max(bottoms) - min(tops) > 2.5 * height / rows:
        return None
    return window_of((max(lefts) + min(rights)) / 2, (max(bottoms) + min(tops)) / 2, width, height)


def main():
    parser = argparse.ArgumentParser(description="Runs the sign-off DRC with further seeds until every window "
                                                 "with signal wire has been checked, or the draws run out.")
    parser.add_argument("config")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the draws, one sub-folder each")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--cores", type=int, default=8)
    parser.add_argument("--table", required=True, help="CSV of the draws")
    parser.add_argument("--reuse", action="store_true", help="read a draw whose report exists instead of running it")
    parser.add_argument("--macro-lef", required=True, help="LEF of the macro, whose placed outlines the DEF gives")
    args = parser.parse_args()

    width, height, wired = die_and_wires(args.def_file)
    columns, lines = grid(width, height)
    print(f"drc draws: {len(wired)} of {columns * lines} windows ({columns} x {lines}) hold signal wire")
    covered = macro_windows(args.def_file, args.macro_lef, width, height)
    if not covered:
        sys.exit("drc_draws: no placed macro found in " + args.def_file)
    outside = wired - covered
    print(f"drc draws: {len(outside)} of them lie outside every macro outline")

    checked = set()
    rows = []
    failed = False
    for seed in args.seeds:
        out = Path(args.out) / f"seed_{seed}"
        report = out / "report.json"
        if not (args.reuse and report.exists()):
            command = ["signoff", "run", args.config, "--only", "drc", "--seed", str(seed),
                       "-j", str(args.cores), "--out", str(out)]
            status = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if not report.exists():
                print(status.stdout)
                sys.exit(f"drc draws: seed {seed} wrote no report")
        check = json.loads(report.read_text())["checks"]["drc"]
        total = re.search(r"of the die's (\d+) windows", " ".join(check.get("notes", [])))
        if total and int(total.group(1)) != columns * lines:
            sys.exit(f"drc draws: seed {seed} cut the die into {total.group(1)} windows, "
                     f"not the {columns} x {lines} of {args.def_file}")
        figures = check.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        windows = set()
        unread = 0
        for gds in sorted((out / "drc").glob("window*.gds")):
            window = drawn_window(gds, width, height)
            if window is None:
                unread += 1
            else:
                windows.add(window)
        if unread or violations is None:
            failed = True
        new = windows - checked
        checked |= windows
        rows.append((seed, check["status"], violations, stock, len(windows), len(new),
                     len(checked & wired), unread))
        print(f"drc draws: seed {seed} {check['status']}, {violations} markers beyond the stock rules, "
              f"{stock} stock markers, {len(windows)} windows ({len(new)} new), "
              f"{len(checked & wired)} of {len(wired)} wired windows checked so far")
        if check["status"] != "pass":
            failed = True
        if wired <= checked:
            break

    with open(args.table, "w") as table:
        table.write("seed,status,markers_beyond_stock,stock_markers,windows,new_windows,wired_checked,unread\n")
        for row in rows:
            table.write(",".join(str(value) for value in row) + "\n")
    missing = sorted(wired - checked)
    print(f"drc draws: {len(rows)} draws reached {len(checked)} distinct windows, "
          f"{len(checked & wired)} of the {len(wired)} with signal wire, "
          f"{len(checked & outside)} of the {len(outside)} outside the macros")
    if outside - checked:
        print("drc draws: windows outside the macros never drawn (column, row): "
              + " ".join(f"{c},{r}" for c, r in sorted(outside - checked)))
    if missing:
        print("drc draws: wired windows never drawn (column, row): " + " ".join(f"{c},{r}" for c, r in missing))
    if failed:
        print("drc draws: FAIL, a draw failed or a window could not be placed")
        sys.exit(1)


if __name__ == "__main__":
    main()
