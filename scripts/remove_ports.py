#!/usr/bin/env python3
# ===========================================================================
# remove_ports.py : turn netlist ports into internal wires
# ===========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Port list of the first module
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not in the port list")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations become wires, so every connection stays
    for port in args.port:
        pattern = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
                             + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(3) + port + ";", text)
        if count != 1:
            sys.exit(f"remove_ports: {count} declarations of {port}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
