#!/usr/bin/env python3
# ===========================================================================
# scale_lib_arc.py : Liberty copy with one pin's arcs scaled
# ===========================================================================

import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"group at offset {start} is not closed")


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of a Liberty model with the delay tables of one pin's arcs from one "
                    "related pin multiplied by a factor.")
    parser.add_argument("lib")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--tables", nargs="+", default=["cell_rise", "cell_fall"])
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()

    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), text)
    if match is None:
        print(f"scale_lib_arc: no pin {args.pin} in {args.lib}")
        sys.exit(1)
    pin_start, pin_end = match.start(), group_end(text, match.start())
    pin = text[pin_start:pin_end]

    def scale(values):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                      lambda number: f"{float(number[0]) * args.factor:.6g}", values[0])

    tables = 0
    pieces = []
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
        end = group_end(pin, timing.start())
        group = pin[timing.start():end]
        if not re.search(r'related_pin\s*:\s*"%s"\s*;' % re.escape(args.related), group):
            continue
        for table in re.finditer(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(args.tables), group):
            table_end = group_end(group, table.start())
            pieces.append(pin[position:timing.start() + table.start()])
            pieces.append(re.sub(r'"[^"]*"', scale, group[table.start():table_end]))
            position = timing.start() + table_end
            tables += 1
    pieces.append(pin[position:])

    if tables == 0:
        print(f"scale_lib_arc: pin {args.pin} has no {' or '.join(args.tables)} table related to {args.related}")
        sys.exit(1)
    with open(args.copy, "w") as handle:
        handle.write(text[:pin_start] + "".join(pieces) + text[pin_end:])
    print(f"scale_lib_arc: {tables} tables of {args.pin} from {args.related} scaled by {args.factor}")


if __name__ == "__main__":
    main()
