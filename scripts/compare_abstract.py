#!/usr/bin/env python3
# ===========================================================================
# compare_abstract.py : an abstract and bump map equal to a reference
# ===========================================================================
"""Usage:
  compare_abstract.py digest LEF BUMPS [NOTE] > DIGEST
  compare_abstract.py compare LEF BUMPS DIGEST

'digest' writes the reference: the abstract's SIZE line, one SHA-256 for each
PIN section (its text whole, in file order), and one SHA-256 of the bump map
with its comment lines left out, under comment lines that name the two
inputs with their SHA-256 and give the NOTE. 'compare' holds an abstract and
bump map to such a digest and prints what differs: the size, any pin added,
removed, moved or reordered, and the bump map. It exits 1 on any difference
and on an input that cannot be read or parsed.
"""

import hashlib
import re
import sys


def read_abstract(lef_path):
    text = open(lef_path).read()
    size = re.findall(r"^  SIZE .*;$", text, re.MULTILINE)
    if len(size) != 1:
        raise ValueError(f"{lef_path}: {len(size)} SIZE lines, not 1")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        pins.append((match.group(1), hashlib.sha256(match.group(0).encode()).hexdigest()))
    if not pins:
        raise ValueError(f"{lef_path}: no PIN section")
    return size[0].strip(), pins


def bump_digest(bumps_path):
    rows = [line for line in open(bumps_path) if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        raise ValueError(f"{bumps_path}: no bump rows")
    return hashlib.sha256("".join(rows).encode()).hexdigest(), len(rows) - 1


def file_sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def write_digest(lef_path, bumps_path, note=None):
    size, pins = read_abstract(lef_path)
    bumps, count = bump_digest(bumps_path)
    print("# abstract and bump map digest, written by scripts/compare_abstract.py")
    print(f"# from {lef_path} (sha256 {file_sha256(lef_path)})")
    print(f"# and {bumps_path} (sha256 {file_sha256(bumps_path)})")
    if note:
        print(f"# {note}")
    print(f"size {size}")
    print(f"bumps {bumps} {count}")
    for name, digest in pins:
        print(f"pin {name} {digest}")
    return 0


def compare(lef_path, bumps_path, digest_path):
    size, pins = read_abstract(lef_path)
    bumps, count = bump_digest(bumps_path)
    ref_size, ref_bumps, ref_pins = None, None, []
    for line in open(digest_path):
        if line.startswith("#") or not line.strip():
            continue
        word, rest = line.rstrip("\n").split(" ", 1)
        if word == "size":
            ref_size = rest
        elif word == "bumps":
            ref_bumps = rest.split()[0]
        elif word == "pin":
            name, digest = rest.split()
            ref_pins.append((name, digest))
        else:
            raise ValueError(f"{digest_path}: unparsed line {line.strip()}")
    if ref_size is None or ref_bumps is None or not ref_pins:
        raise ValueError(f"{digest_path}: no size, bumps or pin lines")
    failed = 0
    status = "PASS" if size == ref_size else "FAIL"
    failed |= status == "FAIL"
    print(f"abstract: size '{size}' against '{ref_size}'  {status}")
    ref = dict(ref_pins)
    own = dict(pins)
    added = [name for name in own if name not in ref]
    removed = [name for name in ref if name not in own]
    changed = [name for name in own if name in ref and own[name] != ref[name]]
    order = [name for name, _ in pins if name in ref] == [name for name, _ in ref_pins if name in own]
    for label, names in (("added", added), ("removed", removed), ("changed", changed)):
        status = "PASS" if not names else "FAIL"
        failed |= status == "FAIL"
        shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
        print(f"abstract: {len(names)} of {len(ref_pins)} pins {label} {shown} {status}".replace("  ", " "))
    status = "PASS" if order else "FAIL"
    failed |= status == "FAIL"
    print(f"abstract: pin order {'equal' if order else 'differs'}  {status}")
    status = "PASS" if bumps == ref_bumps else "FAIL"
    failed |= status == "FAIL"
    print(f"abstract: bump map of {count} bumps {'equal' if bumps == ref_bumps else 'differs'}  {status}")
    print(f"abstract: {'FAIL' if failed else 'PASS'} against {digest_path}")
    return 1 if failed else 0


def main():
    try:
        if len(sys.argv) in (4, 5) and sys.argv[1] == "digest":
            return write_digest(*sys.argv[2:])
        if len(sys.argv) == 5 and sys.argv[1] == "compare":
            return compare(sys.argv[2], sys.argv[3], sys.argv[4])
    except (OSError, ValueError) as error:
        print(f"abstract: FAIL, {error}")
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
