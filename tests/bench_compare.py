#!/usr/bin/env python3
# ===========================================================================
# bench_compare.py : two benches on one RTL, transcripts compared
# ===========================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_run import FAILED, PASSED, stop  # noqa: E402

# Lines that the simulator adds itself carry the wall time and the line of
# $finish, so they are left out of the comparison.
SIMULATOR_PREFIX = "- "
VERDICTS = ("BENCH PASS", "BENCH FAIL")
TRACE_ARGS = ["+trace"]
TIME_OUT_S = 300


def run_list(design_file):
    try:
        design = json.loads(Path(design_file).read_text())
        plusargs = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"bench runs not read from {design_file}: {error}")
    if not plusargs:
        stop(f"{design_file} lists no bench run")
    return [args.split() for args in plusargs]


def run_name(args):
    return ",".join(arg.lstrip("+").replace("test=", "") for arg in args)


def transcript(binary, args, period, log_path):
    command = [str(binary)] + args + [f"+period_ns={period}"]
    log_path.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_OUT_S)
    except subprocess.TimeoutExpired:
        stop(f"{' '.join(command)} ran past {TIME_OUT_S} s")
    except OSError as error:
        stop(f"{binary} did not start: {error}")
    lines = [line for line in log_path.read_text(errors="replace").splitlines()
             if not line.startswith(SIMULATOR_PREFIX)]
    verdict = lines[-1] if lines else ""
    if verdict not in VERDICTS:
        stop(f"{log_path} ends without a verdict")
    return lines


def first_difference(reference, candidate):
    for number, (old, new) in enumerate(zip(reference, candidate), start=1):
        if old != new:
            return number, old, new
    number = min(len(reference), len(candidate)) + 1
    old = reference[number - 1] if number <= len(reference) else "(end)"
    new = candidate[number - 1] if number <= len(candidate) else "(end)"
    return number, old, new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="design file whose bench plusargs are run")
    parser.add_argument("--period", required=True, help="core_clk period in ns, as +period_ns")
    parser.add_argument("--reference", required=True, help="bench binary of the reference")
    parser.add_argument("--candidate", required=True, help="bench binary to compare with it")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    for binary in (options.reference, options.candidate):
        if not Path(binary).is_file():
            stop(f"no bench binary {binary}")

    rows = []
    figures = []
    for args in run_list(options.runs):
        name = run_name(args)
        for variant, extra in (("plain", []), ("trace", TRACE_ARGS)):
            file_name = f"{name}.log" if variant == "plain" else f"{name}.trace.log"
            reference = transcript(options.reference, args + extra, options.period, out / "reference" / file_name)
            if reference[-1] != "BENCH PASS":
                stop(f"reference run {name} ({variant}) did not pass")
            candidate = transcript(options.candidate, args + extra, options.period, out / "candidate" / file_name)
            equal = reference == candidate
            rows.append((name, variant, len(reference), len(candidate), equal))
            if variant == "plain":
                figures += [f"{name}: {line}" for line in reference if line.startswith("FIGURE ")]
            if not equal:
                number, old, new = first_difference(reference, candidate)
                print(f"{name} ({variant}) differs first at line {number}:")
                print(f"  reference: {old}")
                print(f"  candidate: {new}")

    width = max(len(row[0]) for row in rows)
    print(f"  {'run':<{width}}  {'variant':<7}  {'reference':>9}  {'candidate':>9}")
    for name, variant, old_count, new_count, equal in rows:
        print(f"  {name:<{width}}  {variant:<7}  {old_count:>9}  {new_count:>9}  {'equal' if equal else 'DIFFER'}")
    for line in figures:
        print(f"  {line}")

    differ = sum(1 for row in rows if not row[4])
    verdict = "PASS" if differ == 0 else "FAIL"
    print(f"bench comparison: {len(rows) - differ} of {len(rows)} transcripts equal  {verdict}")
    return PASSED if differ == 0 else FAILED


if __name__ == "__main__":
    sys.exit(main())
