#!/usr/bin/env python3
# ===========================================================================
# ir_view.py : IR drop table and map from sign-off's run
# ===========================================================================

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
CELL_UM = 1.0


def read_die(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match:
                return [float(value) / units for value in match.groups()]
    sys.exit(f"ir_view: {def_file} has no DIEAREA")


def read_rail(run_dir, rail):
    log = (run_dir / "ir" / f"{rail}.log").read_text()
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+) V", log).group(1))
    points = []
    with open(run_dir / "ir" / f"{rail}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - supply)
            points.append((float(row["X location"]), float(row["Y location"]), drop,
                           row["Instance"], row["Layer"]))
    return supply, points


def signoff_drops(run_dir):
    report = json.loads((run_dir / "report.json").read_text())
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        if match:
            drops[match.group(1)] = float(item["text"].split()[0])
    return drops


def write_table(path, rows, factor):
    with open(path, "w") as table:
        table.write(f"# static IR drop per rail at peak and {factor} x peak, from the sign-off's ir run\n")
        table.write("# every figure rests on the abstract register-file model and is an estimate\n")
        table.write(f"rail,drop_peak_mv,drop_peak_pct,drop_{factor}x_mv,drop_{factor}x_pct,"
                    "worst_instance,worst_layer,worst_x_um,worst_y_um\n")
        for rail, reference, worst in rows:
            x, y, drop, instance, layer = worst
            table.write(f"{rail},{1000 * drop:.3f},{100 * drop / reference:.4f},"
                        f"{1000 * factor * drop:.3f},{100 * factor * drop / reference:.4f},"
                        f"{instance},{layer},{x:.3f},{y:.3f}\n")


def draw(path, die, rails, bumps, factor, limit):
    import klayout.db as kdb
    import klayout.lay as lay

    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / CELL_UM), math.ceil(height / CELL_UM)
    # The colour scale ends at the limit, or at the worst drop above it.
    top = max(factor * max(point[2] for point in points) for _, _, points in rails)
    scale = max(top, limit)

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_map")
    outline = layout.layer(1, 0)
    windows = layout.layer(2, 0)
    marks = layout.layer(3, 0)
    labels = layout.layer(4, 0)
    view = lay.LayoutView()
    gap = 30.0

    # Each pixel shows the worst drop of the rail pins inside it. Pixels
    # without a pin (macros, edges) are masked.
    for panel, (rail, reference, points) in enumerate(rails):
        left = panel * (width + gap)
        worst = [None] * (columns * rows)
        for x, y, drop, _, _ in points:
            index = min(int((y - die[1]) / CELL_UM), rows - 1) * columns + min(int((x - die[0]) / CELL_UM), columns - 1)
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
        image = lay.Image(columns, rows, [factor * (value or 0.0) / scale for value in worst])
        for index, value in enumerate(worst):
            if value is None:
                image.set_mask(index % columns, index // columns, False)
        image.trans = kdb.DCplxTrans(CELL_UM, 0, False, kdb.DVector(left + CELL_UM / 2, CELL_UM / 2))
        mapping = lay.ImageDataMapping()
        mapping.clear_colormap()
        for value, color in ((0.0, 0x2c3e9e), (0.35, 0x1fa187), (0.65, 0xf4d03f), (1.0, 0xc0392b)):
            mapping.add_colormap_entry(value, color)
        image.data_mapping = mapping
        image.min_value, image.max_value = 0.0, 1.0
        view.insert_image(image)

        cell.shapes(outline).insert(kdb.DBox(left, 0, left + width, height))
        for bump in bumps:
            if bump["net"] == rail:
                cell.shapes(windows).insert(kdb.DBox(left + float(bump["window_x1_um"]), float(bump["window_y1_um"]),
                                                     left + float(bump["window_x2_um"]), float(bump["window_y2_um"])))
        x, y, drop, instance, _ = max(points, key=lambda point: point[2])
        cell.shapes(marks).insert(kdb.DBox(left + x - 3, y - 3, left + x + 3, y + 3))
        cell.shapes(labels).insert(kdb.DText(
            f"{rail}: worst {1000 * factor * drop:.1f} mV ({100 * factor * drop / reference:.2f}%) at ({x:.1f}, {y:.1f})",
            kdb.DTrans(kdb.DVector(left, height + 6))))

    # Colour bar with its scale in mV
    bar_left = 2 * width + gap
    bar = lay.Image(1, 100, [value / 99 for value in range(100)])
    bar.trans = kdb.DCplxTrans(height / 100, 0, False, kdb.DVector(bar_left + 12, height / 200))
    bar.data_mapping = mapping
    bar.min_value, bar.max_value = 0.0, 1.0
    view.insert_image(bar)
    ticks = [(millivolts, f"{millivolts} mV") for millivolts in range(0, int(1000 * scale) - 1, 5)]
    ticks.append((1000 * scale, f"{1000 * scale:.1f} mV"))
    for millivolts, text in ticks:
        cell.shapes(labels).insert(kdb.DText(
            text, kdb.DTrans(kdb.DVector(bar_left + 16 + height / 100, height * millivolts / (1000 * scale)))))
    cell.shapes(labels).insert(kdb.DText(
        f"Static IR drop at {factor} x peak power: the sign-off's IR run scaled by {factor}, an estimate",
        kdb.DTrans(kdb.DVector(0, -12))))
    cell.shapes(labels).insert(kdb.DText(
        f"Bump windows of the rail outlined, worst point in red, macros blank; scale ends at {1000 * limit:.1f} mV (3%)",
        kdb.DTrans(kdb.DVector(0, -22))))

    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "4.5")
    view.set_config("text-font", "0")
    for style in view.each_layer():
        color = 0xe0103a if style.source_layer == 3 else 0x000000
        style.frame_color = style.fill_color = style.text_color = color
        style.dither_pattern = 1
        style.width = 3 if style.source_layer == 3 else 1
    view.max_hier()
    view.zoom_box(kdb.DBox(-6, -28, bar_left + 60, height + 18))
    view.save_image(str(path), 1000, 560)


def main():
    parser = argparse.ArgumentParser(description="Writes the IR table and drop map from a sign-off output folder.")
    parser.add_argument("run_dir", type=Path, help="sign-off output folder with ir/ and report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die outline")
    parser.add_argument("--bumps", required=True, help="bump map (CSV)")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop limit at the factor, for the colour scale")
    parser.add_argument("--table", required=True)
    parser.add_argument("--picture")
    args = parser.parse_args()

    die = read_die(args.def_file)
    with open(args.bumps) as handle:
        bumps = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    reported = signoff_drops(args.run_dir)

    # Both rails are given in percent of the VDD supply, as sign-off does.
    rails = []
    rows = []
    reference = read_rail(args.run_dir, "VDD")[0]
    for rail in RAILS:
        _, points = read_rail(args.run_dir, rail)
        worst = max(points, key=lambda point: point[2])
        percent = 100 * worst[2] / reference
        if rail not in reported or abs(percent - reported[rail]) > 0.01:
            sys.exit(f"ir_view: {rail} drop {percent:.4f}% differs from the sign-off's {reported.get(rail)}%")
        rails.append((rail, reference, points))
        rows.append((rail, reference, worst))
        print(f"ir_view: {rail} {1000 * worst[2]:.2f} mV ({percent:.3f}%) at peak, "
              f"{1000 * args.factor * worst[2]:.2f} mV ({args.factor * percent:.3f}%) at {args.factor} x, "
              f"worst at {worst[3]} ({worst[0]:.3f}, {worst[1]:.3f})")

    write_table(args.table, rows, args.factor)
    if args.picture:
        draw(args.picture, die, rails, bumps, args.factor, args.limit_pct / 100 * reference)


if __name__ == "__main__":
    main()
