#!/usr/bin/env python3
# ===========================================================================
# xprop_reset.py : four-state reset run and its check
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from bench_run import (build_lanes, netlist_lanes, report, rvt_copy, simulate, stop,  # noqa: E402
                       write_file_list)

BENCH = Path(__file__).resolve().parent / "xprop_reset_tb.sv"


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--netlist V] --sources V.. --models V.. [--define NAME].. --out DIR "
              "-- SIMULATOR ARGS",
        description="Writes DIR/files.f, which the simulator command must read.")
    parser.add_argument("--netlist", help="a gate-level netlist, simulated with the kit's cell models")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--define", action="append", default=[], metavar="NAME",
                        help="a define of the build, written into the file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    design = args.netlist or "RTL"
    lanes = build_lanes(args.define)
    print(f"four-state reset: {design}, {lanes} lanes")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = list(args.sources)
    for source in sources + ([args.netlist] if args.netlist else []):
        if not Path(source).is_file():
            stop(f"four-state reset: no file {source}")
    if args.netlist:
        found = netlist_lanes(Path(args.netlist).read_text())
        if found != lanes:
            stop(f"four-state reset: {args.netlist} has the ports of {found} lanes, not {lanes}")
        rvt_copy(args.netlist, out / "netlist.v")
        sources.append(out / "netlist.v")

    write_file_list(out / "files.f", [BENCH] + sources, args.models, args.define)
    status, lines = simulate(command, out / "sim.log")

    counts = {}
    bench_lanes = None
    for line in lines:
        match = re.match(r"XPROP (core|axi) outputs (\d+) samples (\d+) unknown (\d+)", line)
        if match:
            counts[match.group(1)] = tuple(int(group) for group in match.groups()[1:])
        match = re.match(r"XPROP lanes (\d+)", line)
        if match:
            bench_lanes = int(match.group(1))
    verdict = [line for line in lines if line.startswith("XPROP PASS") or line.startswith("XPROP FAIL")]
    if not verdict:
        print("\n".join(lines[-15:]))
        stop(f"four-state reset: the simulation ended without a result (exit {status})")
    for line in lines:
        if line.startswith("FAIL:"):
            print(f"  {line}")

    checks = [(f"simulation reached its verdict (exit {status})",
               status == 0 or verdict[-1].startswith("XPROP FAIL")),
              (f"bench built for {lanes} lanes, as the defines select", bench_lanes == lanes)]
    for domain, title in (("core", "core"), ("axi", "AXI")):
        outputs, samples, unknowns = counts.get(domain, (0, 0, 0))
        checks.append((f"{title} ready and valid outputs known out of reset, {outputs} outputs, "
                       f"{samples} samples, {unknowns} unknown", samples > 0 and unknowns == 0))
    sys.exit(report(f"four-state reset, {design}", checks))


if __name__ == "__main__":
    main()
