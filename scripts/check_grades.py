#!/usr/bin/env python3
# ===========================================================================
# check_grades.py : each grade's periods agree across its files
# ===========================================================================
"""Usage: check_grades.py GRADE_SDC DESIGN_JSON LIMITS_TOML

A grade's core_clk and axi_clk periods are set once, in its grade SDC (ps).
Its design file (ns, the bench and power run at them) and its locked limits
(ns, sign-off judges at them) must give the same periods. Prints one line a
clock and exits 1 on any difference or on a file that cannot be read.
"""

import json
import re
import sys
import tomllib


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    sdc_path, design_path, limits_path = sys.argv[1:]
    failed = 0
    try:
        sdc = open(sdc_path).read()
        design = json.load(open(design_path))
        limits = tomllib.load(open(limits_path, "rb"))
    except (OSError, ValueError) as error:
        print(f"grades: FAIL, cannot read the grade's files: {error}")
        return 1
    for clock in ("core_clk", "axi_clk"):
        short = clock.split("_")[0]
        match = re.search(rf"^set grade_{short}_period\s+([0-9.]+)", sdc, re.MULTILINE)
        sdc_ns = float(match.group(1)) / 1000.0 if match else None
        design_ns = next((c.get("period_ns") for c in design.get("clocks", [])
                          if c.get("port") == clock), None)
        limit_ns = next((c.get("period_ns") for c in limits.get("timing", {}).get("clock", [])
                         if c.get("name") == clock and "func" in c.get("modes", [])), None)
        figures = (sdc_ns, design_ns, limit_ns)
        if None in figures or max(figures) - min(figures) > 1e-6:
            print(f"grades: FAIL, {clock} is {sdc_ns} ns in {sdc_path}, {design_ns} ns in "
                  f"{design_path} and {limit_ns} ns in {limits_path}")
            failed = 1
        else:
            print(f"grades: {clock} {sdc_ns:.3f} ns in {sdc_path}, {design_path} and {limits_path}  PASS")
    return failed


if __name__ == "__main__":
    sys.exit(main())
