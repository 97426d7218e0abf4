#!/usr/bin/env python3
# ===========================================================================
# cell_origins.py : routed cells by origin
# ===========================================================================
"""Counts the standard cells of a routed DEF by origin.

A cell whose name is in the synthesized netlist is a synthesized cell, even
where a repair resized it. Every other cell was added by the layout flow and
is classed by the name that its stage gave it, spare groups by the prefix
of the build's settings and tie cells by their master. Taps, edge cells,
fillers and decaps are counted apart and left out of the total. With
--stages, the first stage DEF that holds each added cell is given too. An
added cell that no rule names is counted as unclassed, and the script exits
1 if there is one, so that the table never hides a class.
"""

import argparse
import re
import sys
from collections import Counter, OrderedDict
from pathlib import Path

# Rules in order: class, pattern on the instance name
NAME_RULES = [
    ("hold repair", re.compile(r"^hold(\d|_eco)")),
    ("timing repair (rebuffer, split, remap)", re.compile(r"^(rebuffer|split|remap|sizeup|clone)\d")),
    ("slew, capacitance and wire repair", re.compile(r"^(load_slew|max_cap|max_length|wire|repair_design)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|PHY_EDGE|TAP_)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")


def components(def_path):
    """Instance name and master of every component of a DEF."""
    found = OrderedDict()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = match.group(2)
    if not found:
        sys.exit(f"cell_origins: no components in {def_path}")
    return found


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def net_loads(def_path):
    """Loads (instance, pin) of each net, keyed by the driving instance."""
    loads = {}
    inside = False
    text = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                text.append(line)
                if line.rstrip().endswith(";"):
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(text).split("+")[0])
                    text = []
                    driver = [inst for inst, pin in pins if pin in OUTPUT_PINS or pin.startswith("rdata")]
                    if driver:
                        loads[driver[0].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins
                                                               if inst != driver[0] and inst != "PIN"]
    return loads


def served_ends(name, loads, routed, synthesized, depth=0):
    """Pins of synthesized cells or macros that an added cell's output reaches through other added cells."""
    ends = []
    for inst, pin in loads.get(name, []):
        if inst in synthesized or depth > 12:
            ends.append((inst, pin, routed.get(inst, "")))
        else:
            ends.extend(served_ends(inst, loads, routed, synthesized, depth + 1))
    return ends


def end_kind(inst, pin, master):
    if master.startswith("fakeregfile"):
        return "macro " + re.sub(r"\[.*", "", pin).replace("_in", "")
    if master.startswith(("SDF", "DFF")):
        return "flop " + pin
    if master.startswith("ICG"):
        return "clock gate " + pin
    return "logic"


def netlist_instances(path):
    """Instance names of a flat Verilog netlist."""
    names = set()
    cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"cell_origins: no instances in {path}")
    return names


def spare_prefix(settings_path):
    match = re.search(r"^set spare_prefix\s+(\S+)", Path(settings_path).read_text(), re.M)
    if match is None:
        sys.exit(f"cell_origins: no spare_prefix in {settings_path}")
    return match.group(1)


def classify(name, master, synthesized, prefix):
    if PHYSICAL_MASTER.match(master) or PHYSICAL.match(name):
        return "physical"
    if name in synthesized:
        return "synthesized"
    if name.startswith(prefix):
        return "spare groups"
    if TIE_MASTER.match(master):
        return "tie cells"
    for label, pattern in NAME_RULES:
        if pattern.match(name):
            return label
    return "unclassed"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed", help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="the build's layout settings, for the spare prefix")
    parser.add_argument("--stages", nargs="*", default=[], help="stage DEFs in flow order")
    parser.add_argument("--label", default="")
    parser.add_argument("--ends", nargs="*", default=[], help="classes whose cells are traced to the pins they serve")
    args = parser.parse_args()

    synthesized = netlist_instances(args.netlist)
    prefix = spare_prefix(args.settings)
    routed = components(args.routed)
    classes = Counter()
    members = {}
    for name, master in routed.items():
        label = classify(name, master, synthesized, prefix)
        classes[label] += 1
        members.setdefault(label, []).append(name)

    first_stage = {}
    for stage in args.stages:
        for name in components(stage):
            first_stage.setdefault(name, Path(stage).stem)

    total = sum(count for label, count in classes.items() if label != "physical")
    added = total - classes["synthesized"]
    in_netlist = len(synthesized)
    print(f"cell origins {args.label}: {args.routed}")
    print(f"  {'class':42s} {'cells':>7s} {'of added':>9s}  first stage")
    order = ["synthesized"] + [label for label, _ in NAME_RULES] + ["spare groups", "tie cells", "unclassed"]
    for label in order:
        count = classes.get(label, 0)
        share = "" if label == "synthesized" else f"{100.0 * count / added:8.1f}%" if added else ""
        stages = Counter(first_stage.get(name, "?") for name in members.get(label, [])) if args.stages else {}
        where = ", ".join(f"{stage} {n}" for stage, n in sorted(stages.items(), key=lambda item: -item[1])[:3])
        if label == "synthesized":
            where = ""
        print(f"  {label:42s} {count:7d} {share:>9s}  {where}")
    print(f"  {'total (taps, fillers, decaps left out)':42s} {total:7d}")
    print(f"  added {added} ({100.0 * added / in_netlist:.1f}% of the {in_netlist} synthesized instances); "
          f"physical {classes['physical']}; synthesized instances removed {in_netlist - classes['synthesized']}")
    if args.ends:
        loads = net_loads(args.routed)
        for label in args.ends:
            kinds = Counter()
            units = Counter()
            for name in members.get(label, []):
                ends = served_ends(name, loads, routed, synthesized)
                if not ends:
                    kinds["no load"] += 1
                    continue
                # Each cell is counted once, under the kind and unit of most of the pins it serves
                kinds[Counter(end_kind(*end) for end in ends).most_common(1)[0][0]] += 1
                units[Counter(end[0].split(".")[0].split("[")[0] for end in ends).most_common(1)[0][0]] += 1
            print(f"  {label}: cells by the pins they serve: " + ", ".join(f"{k} {n}" for k, n in kinds.most_common(7)))
            print(f"  {label}: cells by unit served: " + ", ".join(f"{k} {n}" for k, n in units.most_common(7)))
    if classes.get("unclassed"):
        print(f"FAIL  cell_origins: {classes['unclassed']} added cells match no rule, e.g. "
              + ", ".join(members["unclassed"][:5]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
