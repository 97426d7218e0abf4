#!/usr/bin/env python3
# ===========================================================================
# damage_chain.py : netlist copy with one scan chain broken
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["bypass", "cut"],
                        help="bypass: a flop's successor takes the flop's own scan input; "
                             "cut: a flop's scan input is tied low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match, pins))
    by_output = {pins.get("QN"): (match, pins) for match, pins in flops}

    # The middle link between two scan flops, so the damage sits deep in a
    # chain and not next to a port
    links = [(match, pins) for match, pins in flops if pins.get("SI") in by_output]
    if not links:
        sys.exit("damage_chain: no flop's scan input comes from another scan flop")
    match, pins = links[len(links) // 2]
    if args.damage == "bypass":
        source = by_output[pins["SI"]][1]["SI"]
        skipped = by_output[pins["SI"]][0].group(2)
    else:
        source = "1'b0"
        skipped = None

    body = match.group(0)
    damaged = re.sub(r"\.SI\s*\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({source})", body, count=1)
    Path(args.output).write_text(text[:match.start()] + damaged + text[match.end():])

    if skipped:
        print(f"damage_chain: {skipped} left out, {match.group(2)} takes its scan input {source}")
    else:
        print(f"damage_chain: scan input of {match.group(2)} tied low")


if __name__ == "__main__":
    main()
