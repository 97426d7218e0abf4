#!/usr/bin/env python3
# ===========================================================================
# compare_grid.py : a built grid against the routed database's
# ===========================================================================

import argparse
import collections
import sys


def read_shapes(path):
    with open(path) as handle:
        return collections.Counter(line.strip() for line in handle if line.strip())


def group_of(line):
    words = line.split()
    if words[0] == "define":
        return ("via definitions", words[1].split("_")[0])
    if words[1] == "via":
        return (words[0], words[2].split("_")[0])
    return (words[0], words[1])


def by_group(shapes):
    groups = collections.defaultdict(collections.Counter)
    for line, count in shapes.items():
        groups[group_of(line)][line] += count
    return groups


def main():
    parser = argparse.ArgumentParser(
        description="Compares the VDD and VSS wires, vias and via definitions of two shape lists of "
                    "scripts/grid_shapes.tcl and lists the groups that differ.")
    parser.add_argument("built", help="shapes of the grid that the script built")
    parser.add_argument("reference", help="shapes of the routed database")
    args = parser.parse_args()

    built = by_group(read_shapes(args.built))
    reference = by_group(read_shapes(args.reference))
    if not reference:
        print(f"grid: FAIL, {args.reference} holds no VDD or VSS shape")
        return 1

    failed = False
    for group in sorted(set(built) | set(reference)):
        only_built = built[group] - reference[group]
        only_reference = reference[group] - built[group]
        if only_built or only_reference:
            failed = True
            example = next(iter(only_built or only_reference))
            print(f"grid: FAIL, {' '.join(group)}: {sum(only_built.values())} shapes only in the built grid, "
                  f"{sum(only_reference.values())} only in the routed database, such as '{example}'")

    for net in ("VDD", "VSS"):
        wires = sum(sum(counter.values()) for (name, kind), counter in built.items()
                    if name == net and not kind.lower().startswith("via"))
        vias = sum(sum(counter.values()) for (name, kind), counter in built.items()
                   if name == net and kind.lower().startswith("via"))
        print(f"grid: {net} {wires:,} wires and {vias:,} vias built")
    total = sum(sum(counter.values()) for counter in reference.values())
    print(f"grid: {'FAIL' if failed else 'PASS'}, built grid against {total:,} lines of the routed database")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
