#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : shift patterns through every chain and check
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bench_run import (CANNOT_RUN, build_lanes, netlist_lanes, report, rvt_copy, simulate,  # noqa: E402
                       stop, write_file_list)

BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 16


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s --netlist V --out DIR --models V.. --macro-model V [--define NAME].. "
              "-- SIMULATOR ARGS",
        description="Writes DIR/files.f, which the simulator command must read.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--define", action="append", default=[], metavar="NAME",
                        help="a define of the build, written into the file list")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    lanes = build_lanes(args.define)
    print(f"scan shift: {args.netlist}, {lanes} lanes")
    if not Path(args.netlist).is_file():
        stop(f"scan shift: no netlist {args.netlist}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Expected chains
    text = Path(args.netlist).read_text()
    found = netlist_lanes(text)
    if found != lanes:
        stop(f"scan shift: {args.netlist} has the ports of {found} lanes, not {lanes}")
    flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    if flops == 0:
        stop("scan shift: the netlist has no scan flops")
    shortest = flops // CHAINS
    longest = -(-flops // CHAINS)

    # Simulation
    rvt_copy(args.netlist, out / "netlist.v")
    write_file_list(out / "files.f", [BENCH, out / "netlist.v", args.macro_model], args.models,
                    args.define)
    cycles = 2 * longest + 64
    status, lines = simulate(command + [f"+cycles={cycles}"], out / "sim.log")

    # Results
    chains = {}
    for line in lines:
        match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)\s+inverting\s+(\w+)\s+bits\s+(\d+)\s+"
                         r"mismatches\s+(\d+)\s+(PASS|FAIL)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3),
                                           int(match.group(4)), int(match.group(5)))
    verdict = [line for line in lines if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")]
    if not verdict:
        print("\n".join(lines[-15:]))
        stop(f"scan shift: the simulation ended without a result (exit {status})")
    for line in lines:
        if line.startswith("chain"):
            print(f"  {line}")

    lengths = [chains[chain][0] for chain in sorted(chains)]
    bits = sum(chain[2] for chain in chains.values())
    checks = [
        (f"simulation reached its verdict (exit {status})",
         status == 0 or verdict[-1].startswith("SCAN FAIL")),
        (f"{CHAINS} chains give a known output", len(chains) == CHAINS),
        (f"every bit unloaded matches the bit loaded, {bits} bits",
         verdict[-1] == "SCAN PASS"),
        (f"every chain holds {shortest} or {longest} flops",
         len(lengths) == CHAINS and all(shortest <= length <= longest for length in lengths)),
        (f"chains hold all {flops} scan flops of the netlist", sum(lengths) == flops),
        ("every stage inverts, so exactly the chains of odd length invert",
         len(chains) == CHAINS and
         all(polarity == ("yes" if length % 2 else "no") for length, polarity, _, _ in chains.values())),
    ]
    sys.exit(report("scan shift", checks))


if __name__ == "__main__":
    main()
