# ===========================================================================
# bench_run.py : file lists, netlist copies and simulator runs
# ===========================================================================

import re
import subprocess
import sys
from pathlib import Path

TESTS_DIR = Path(__file__).resolve().parent

# Exit codes shared by the checks
PASSED = 0
FAILED = 1
CANNOT_RUN = 2

# Define of the 8-lane derivative
LANES_8 = "DRU_LANES_8"


def stop(message):
    print(f"{message}  FAIL")
    sys.exit(CANNOT_RUN)


def rvt_copy(netlist, target):
    """Copy a netlist with every cell on its RVT model.

    The kit ships Verilog models for RVT cells only. LVT and SLVT cells
    have the same functions and pins, so their names are mapped to RVT.
    """
    text = Path(netlist).read_text()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    Path(target).write_text(text)


def build_lanes(defines):
    return 8 if LANES_8 in defines else 16


def netlist_lanes(text):
    """Lanes of a netlist of the block, 16 where it has the second fetch port."""
    return 16 if re.search(r"^\s*input\s+fetch1_valid\s*;", text, re.M) else 8


def write_file_list(path, sources, libraries, defines=()):
    lines = [f"+define+{name}" for name in defines]
    lines += [f"+incdir+{TESTS_DIR}"]
    lines += [str(Path(source).resolve()) for source in sources]
    lines += [f"-v {Path(library).resolve()}" for library in libraries]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(command, log_path):
    """Run the simulator and return its exit code and printed lines."""
    if not command:
        stop("no simulator command after --")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        stop(f"simulator did not start: {error}")
    return status, Path(log_path).read_text().splitlines()


def report(title, checks):
    """Print one line a check and a verdict, and return the exit code."""
    width = max(len(name) for name, _ in checks)
    for name, passed in checks:
        print(f"  {name:<{width}}  {'PASS' if passed else 'FAIL'}")
    failed = sum(1 for _, passed in checks if not passed)
    print(f"{title}: {len(checks)} checks, {failed} failing  {'PASS' if failed == 0 else 'FAIL'}")
    return PASSED if failed == 0 else FAILED
