#!/usr/bin/env python3
# ===========================================================================
# pin_plan.py : pin plan (layer and shape of every pin) from an abstract
# ===========================================================================
"""Usage: pin_plan.py LEF > PLAN

Writes one line per PIN section of the abstract, in file order: the pin's
name, layer and rectangle (um, from the block's origin). The layout's pin
stage places every pin from such a plan, so that a new netlist keeps the
pins of the release that the plan was taken from. Exits 1 on a pin without
exactly one layer and one rectangle.
"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.MULTILINE)
    if not size:
        print(f"pin_plan: {sys.argv[1]} has no SIZE line", file=sys.stderr)
        return 1
    print(f"# pin plan, written by scripts/pin_plan.py from {sys.argv[1].split('/')[-1]}")
    print(f"# die {size.group(1)} x {size.group(2)} um; name layer x1 y1 x2 y2 (um)")
    count = 0
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        layers = re.findall(r"^\s+LAYER (\S+) ;", body, re.MULTILINE)
        rects = re.findall(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body, re.MULTILINE)
        if len(layers) != 1 or len(rects) != 1:
            print(f"pin_plan: pin {name} has {len(layers)} layers and {len(rects)} rectangles", file=sys.stderr)
            return 1
        print(name, layers[0], *rects[0])
        count += 1
    print(f"pin_plan: {count} pins", file=sys.stderr)
    return 0 if count else 1


if __name__ == "__main__":
    sys.exit(main())
