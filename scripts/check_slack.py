#!/usr/bin/env python3
# ===========================================================================
# check_slack.py : negative stage slack must be listed as pending
# ===========================================================================
"""Usage: check_slack.py STAGE_LOG PENDING KEY [max|min]

Reads the last 'worst slack max' (setup) or 'worst slack min' (hold) figure
of a layout stage log. A negative slack passes only while the pending list
holds KEY.
"""

import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: check_slack.py STAGE_LOG PENDING KEY [max|min]")
        return 2
    log_path, pending_path, key = sys.argv[1:4]
    side = sys.argv[4] if len(sys.argv) == 5 else "max"
    if side not in ("max", "min"):
        print(f"FAIL  slack: unknown side {side}")
        return 2
    check = "setup" if side == "max" else "hold"

    try:
        text = open(log_path).read()
    except OSError as error:
        print(f"FAIL  slack: cannot read {log_path}: {error}")
        return 1
    figures = re.findall(rf"^worst slack {side} (-?[0-9.]+)\s*$", text, re.MULTILINE)
    if not figures:
        print(f"FAIL  slack: no 'worst slack {side}' line in {log_path}")
        return 1
    slack = float(figures[-1])

    if slack >= 0:
        print(f"PASS  slack: worst {check} slack {slack} ps in {log_path}")
        return 0

    try:
        rows = [line.split()[0] for line in open(pending_path)
                if line.strip() and not line.startswith("#")]
    except OSError:
        rows = []
    if key in rows:
        print(f"PASS  slack: worst {check} slack {slack} ps, listed as {key}")
        return 0
    print(f"FAIL  slack: worst {check} slack {slack} ps and no pending row {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
