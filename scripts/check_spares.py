#!/usr/bin/env python3
# ===========================================================================
# check_spares.py : spare groups of a routed database
# ===========================================================================

import argparse
import collections
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER")
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "DLL": ("D", "Q")}
CLOCK_CELLS = ("BUF", "INV")
FIELDS = {"design": 3, "master": 5, "mterm": 5, "inst": 9, "pin": 4, "net": 4, "port": 4, "end": 4}

failures = 0


class CheckError(Exception):
    pass


def report(item, figure, passed):
    global failures
    print(f"{item:<46} {figure:<44} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures += 1


def figure(item, value):
    print(f"{item:<46} {value}")


def first(offenders):
    return f", first {offenders[0]}" if offenders else ""


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def tcl_sets(path):
    """Top-level `set NAME VALUE` of a Tcl file, braced values as word lists."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    values = {}
    text = open(path).read()
    position = 0
    for match in re.finditer(r"^set (\w+)[ \t]+", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text.startswith("{", start):
            depth, index = 0, start
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
                index += 1
            if depth:
                raise CheckError(f"unbalanced braces after set {match.group(1)} in {path}")
            values[match.group(1)] = text[start + 1:index].split()
            position = index
        else:
            values[match.group(1)] = text[start:].split(None, 1)[0]
    return values


def read_settings(path):
    values = tcl_sets(path)
    missing = [name for name in ("spare_prefix", "spare_full_group", "spare_channel_group", "spare_reach")
               if name not in values]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    layouts = {}
    for kind in ("full", "channel"):
        words = values[f"spare_{kind}_group"]
        if not words or len(words) % 2:
            raise CheckError(f"spare_{kind}_group is not a role and master list")
        layouts[kind] = dict(zip(words[0::2], words[1::2]))
    return values["spare_prefix"], layouts, float(values["spare_reach"])


# ---------------------------------------------------------------------------
# Database dump
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        self.path = path
        self.masters = {}
        self.mterms = collections.defaultdict(dict)
        self.insts = {}
        self.pins = collections.defaultdict(dict)
        self.net_pins = collections.defaultdict(list)
        self.nets = {}
        self.ports = {}
        self.net_ports = collections.defaultdict(list)
        ended = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if ended is not None or not words or FIELDS.get(words[0]) != len(words):
                    raise CheckError(f"{os.path.basename(path)} line {number} unparsed")
                kind = words[0]
                if kind == "master":
                    self.masters[words[1]] = words[2]
                elif kind == "mterm":
                    self.mterms[words[1]][words[2]] = (words[3], words[4])
                elif kind == "inst":
                    box = [float(value) for value in words[5:9]]
                    self.insts[words[1]] = (words[2], words[3], words[4] == "1", box)
                elif kind == "pin":
                    self.pins[words[1]][words[2]] = words[3]
                    self.net_pins[words[3]].append((words[1], words[2]))
                elif kind == "net":
                    self.nets[words[1]] = (words[2], words[3] == "1")
                elif kind == "port":
                    self.ports[words[1]] = (words[2], words[3])
                    self.net_ports[words[3]].append(words[1])
                elif kind == "end":
                    ended = [int(value) for value in words[1:]]
        if ended is None:
            raise CheckError(f"{os.path.basename(path)} is cut short")
        if ended != [len(self.insts), len(self.nets), sum(len(p) for p in self.pins.values())]:
            raise CheckError(f"{os.path.basename(path)} counts differ from its end line")
        if not self.insts:
            raise CheckError(f"{os.path.basename(path)} has no instances")

    def master(self, inst):
        return self.insts[inst][0]

    def io(self, inst, pin):
        return self.mterms[self.master(inst)][pin][0]

    def drivers(self, net):
        found = [(inst, pin) for inst, pin in self.net_pins.get(net, []) if self.io(inst, pin) == "OUTPUT"]
        return found + [("PIN", port) for port in self.net_ports.get(net, []) if self.ports[port][0] == "INPUT"]

    def pin_net(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)


def spare_groups(design, prefix):
    """Cells of each group by role, and the spare instances that fit no group name."""
    pattern = re.compile(rf"^({re.escape(prefix)}([fc])\d+)_(\w+)$")
    groups, strays = {}, []
    for name in design.insts:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if match is None:
            strays.append(name)
            continue
        group = groups.setdefault(match.group(1), {"kind": "full" if match.group(2) == "f" else "channel",
                                                   "cells": {}})
        group["cells"][match.group(3)] = name
    return groups, strays


# ---------------------------------------------------------------------------
# Groups and roles
# ---------------------------------------------------------------------------

def check_kept(stage, routed, stage_groups, groups):
    if not stage_groups:
        raise CheckError(f"no spare groups in {os.path.basename(stage.path)}")
    missing = sorted(set(stage_groups) - set(groups))
    added = sorted(set(groups) - set(stage_groups))
    cells = [cell for group in stage_groups.values() for cell in group["cells"].values()]
    lost = sorted(cell for cell in cells if cell not in routed.insts)
    kinds = collections.Counter(group["kind"] for group in stage_groups.values())
    report("groups of the spare stage kept after routing",
           f"{len(stage_groups) - len(missing)} of {len(stage_groups)} ({kinds['full']} full, "
           f"{kinds['channel']} channel), {len(cells) - len(lost)} of {len(cells)} cells{first(missing or lost)}",
           not missing and not lost and not added)
    if added:
        figure("  groups not in the spare stage", ", ".join(added[:4]))


def check_roles(routed, groups, strays, layouts):
    wrong, bad_groups = [], 0
    for name, group in sorted(groups.items()):
        expected = layouts[group["kind"]]
        cells = group["cells"]
        found = [f"{name} without {role}" for role in expected if role not in cells]
        found += [f"{cells[role]} is {routed.master(cells[role])}" for role, master in expected.items()
                  if role in cells and routed.master(cells[role]) != master]
        found += [f"{cells[role]} has no role" for role in cells if role not in expected]
        bad_groups += bool(found)
        wrong += found
    wrong += [f"{name} has no group" for name in strays]
    report("roles and masters of every group", f"{len(groups) - bad_groups} of {len(groups)} groups as set"
           f"{first(wrong)}", not wrong and bool(groups))


# ---------------------------------------------------------------------------
# Ties, inputs and outputs
# ---------------------------------------------------------------------------

def clock_gate(routed, inst):
    return routed.master(inst).startswith("ICG")


def clocked(routed, inst):
    return any(sig == "CLOCK" for _io, sig in routed.mterms[routed.master(inst)].values())


def check_ties(routed, groups):
    inputs = outputs = 0
    off_low, loaded, bad_drivers, highs, high_loaded = [], [], [], 0, []
    for name, group in sorted(groups.items()):
        low = f"{name}_low"
        cells = group["cells"]
        if routed.drivers(low) != [(cells.get("tielo"), "L")]:
            bad_drivers.append(low)
        for role, inst in sorted(cells.items()):
            for pin, (io, sig) in sorted(routed.mterms[routed.master(inst)].items()):
                net = routed.pin_net(inst, pin)
                if io == "INPUT" and sig == "SIGNAL":
                    inputs += 1
                    if net != low:
                        off_low.append(f"{inst}/{pin} on {net or 'nothing'}")
                elif io == "OUTPUT" and role not in ("tielo", "tiehi") and not clock_gate(routed, inst):
                    outputs += 1
                    if net is not None:
                        loaded.append(f"{inst}/{pin} on {net}")
        tie = cells.get("tiehi")
        if tie is not None and routed.master(tie).startswith("TIEHI"):
            highs += 1
            high_loaded += [f"{tie}/{pin} on {net}" for pin, net in routed.pins.get(tie, {}).items()]
    report("tie-low alone drives each low net", f"{len(groups) - len(bad_drivers)} of {len(groups)}"
           f"{first(bad_drivers)}", not bad_drivers and bool(groups))
    report("spare signal inputs tied to the low net", f"{inputs - len(off_low)} of {inputs}{first(off_low)}",
           not off_low and inputs > 0)
    report("spare gate and flop outputs left open", f"{outputs - len(loaded)} of {outputs}{first(loaded)}",
           not loaded and outputs > 0)
    missing = sorted(name for name, group in groups.items()
                     if "tiehi" not in group["cells"] or not routed.master(group["cells"]["tiehi"]).startswith("TIEHI"))
    report("tie-high present and open", f"{highs} of {len(groups)} present, {len(high_loaded)} connected"
           f"{first(missing or high_loaded)}", highs == len(groups) and not high_loaded and highs > 0)


def check_dont_touch(routed, groups):
    fixed = free = 0
    unset, wrongly_set = [], []
    for name, group in sorted(groups.items()):
        for inst in sorted(group["cells"].values()):
            if clocked(routed, inst):
                free += 1
                if routed.insts[inst][2]:
                    wrongly_set.append(inst)
            else:
                fixed += 1
                if not routed.insts[inst][2]:
                    unset.append(inst)
        low = f"{name}_low"
        fixed += 1
        if not routed.nets.get(low, ("", False))[1]:
            unset.append(low)
    report("dont_touch on spare gates, ties and low nets", f"{fixed - len(unset)} of {fixed}{first(unset)}",
           not unset and fixed > 0)
    report("dont_touch off spare clock gates and flops", f"{free - len(wrongly_set)} of {free} clear"
           f"{first(wrongly_set)}", not wrongly_set)


# ---------------------------------------------------------------------------
# Flops and clock gates
# ---------------------------------------------------------------------------

def check_flops(routed, groups):
    flops, bad_flop, bad_clock = 0, [], []
    gates, bad_gates, bad_enable = 0, 0, []
    for name, group in sorted(groups.items()):
        low, gated = f"{name}_low", f"{name}_gclk"
        cells = group["cells"]
        gate = next((inst for inst in cells.values() if clock_gate(routed, inst)), None)
        members = {(gate, "GCLK")} if gate else set()
        for inst in sorted(cells.values()):
            if not clocked(routed, inst) or inst == gate:
                continue
            flops += 1
            members.add((inst, "CLK"))
            pins = routed.mterms[routed.master(inst)]
            if routed.master(inst).startswith("SDF") or "SI" in pins or "SE" in pins:
                bad_flop.append(f"{inst} is {routed.master(inst)}")
            elif routed.pin_net(inst, "D") != low:
                bad_flop.append(f"{inst}/D on {routed.pin_net(inst, 'D') or 'nothing'}")
            if routed.pin_net(inst, "CLK") != gated:
                bad_clock.append(f"{inst}/CLK on {routed.pin_net(inst, 'CLK') or 'nothing'}")
        if len(members) > 1 and set(routed.net_pins.get(gated, [])) != members:
            bad_clock.append(f"{gated} holds {len(routed.net_pins.get(gated, []))} pins")
        if gate is not None:
            gates += 1
            loose = [f"{gate}/{pin} on {routed.pin_net(gate, pin) or 'nothing'}" for pin in ("ENA", "SE")
                     if routed.pin_net(gate, pin) != low]
            bad_gates += bool(loose)
            bad_enable += loose
    report("spare flops plain, D on the low net", f"{flops - len(bad_flop)} of {flops}{first(bad_flop)}",
           not bad_flop and flops > 0)
    report("spare flop clocks on the group gclk net", f"{flops - len(bad_clock)} of {flops}{first(bad_clock)}",
           not bad_clock and flops > 0)
    report("spare clock gate ENA and SE on the low net", f"{gates - bad_gates} of {gates}{first(bad_enable)}",
           not bad_enable and gates > 0)


def check_gate_clocks(routed, groups):
    depths, off_tree = [], []
    for name, group in sorted(groups.items()):
        for inst in sorted(group["cells"].values()):
            if not clock_gate(routed, inst):
                continue
            net, depth, reached = routed.pin_net(inst, "CLK"), 0, False
            while net is not None and depth < 64:
                if "core_clk" in routed.net_ports.get(net, []):
                    reached = depth > 0
                    break
                drivers = routed.drivers(net)
                if len(drivers) != 1 or drivers[0][0] == "PIN":
                    break
                driver = drivers[0][0]
                if not routed.master(driver).startswith(CLOCK_CELLS):
                    break
                net = routed.pin_net(driver, "A")
                depth += 1
            if reached:
                depths.append(depth)
            else:
                off_tree.append(f"{inst}/CLK on {routed.pin_net(inst, 'CLK') or 'nothing'}")
    count = len(depths) + len(off_tree)
    spread = ""
    if depths:
        spread = f", {min(depths)} buffers deep" if min(depths) == max(depths) else \
            f", {min(depths)} to {max(depths)} buffers deep"
    report("spare clock gate CLK on the core_clk tree", f"{len(depths)} of {count}{spread}{first(off_tree)}",
           not off_tree and count > 0)


# ---------------------------------------------------------------------------
# Nets and scan
# ---------------------------------------------------------------------------

def check_nets(routed, groups, prefix):
    own_nets = {}
    for name, group in groups.items():
        for suffix in ("low", "gclk"):
            own_nets[f"{name}_{suffix}"] = name
    foreign = []
    spare_pins = 0
    for name, group in sorted(groups.items()):
        for inst in sorted(group["cells"].values()):
            for pin, net in sorted(routed.pins.get(inst, {}).items()):
                spare_pins += 1
                if clock_gate(routed, inst) and pin == "CLK":
                    continue
                if own_nets.get(net) != name:
                    foreign.append(f"{inst}/{pin} on {net}")
    intruders = []
    spare_nets = sorted(net for net in routed.nets if net.startswith(prefix))
    for net in spare_nets:
        group = own_nets.get(net)
        if group is None:
            intruders.append(f"net {net} of no group")
            continue
        intruders += [f"{inst}/{pin} on {net}" for inst, pin in routed.net_pins.get(net, [])
                      if not inst.startswith(group + "_")]
        intruders += [f"port {port} on {net}" for port in routed.net_ports.get(net, [])]
    report("spare pins on nets of their own group", f"{spare_pins - len(foreign)} of {spare_pins}{first(foreign)}",
           not foreign and spare_pins > 0)
    report("spare nets free of other pins", f"{len(intruders)} on {len(spare_nets)} nets{first(intruders)}",
           not intruders and bool(spare_nets))


def pass_through(master):
    return next((pins for cell, pins in PASS_THROUGH.items() if master.startswith(cell)), None)


def check_scan(routed, prefix):
    spare = lambda inst: inst.startswith(prefix)
    hits = set()
    flops, ends = set(), set()
    starts = sorted(port for port in routed.ports if re.match(r"scan_in\[\d+\]$", port))
    if not starts:
        raise CheckError("no scan_in ports")

    # Chains forward from scan_in. A spare cell on the way is counted and
    # traced through, so the rest of its chain is still walked.
    todo = [routed.ports[port][1] for port in starts]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen or net == "-":
            continue
        seen.add(net)
        ends.update(port for port in routed.net_ports.get(net, []) if port.startswith("scan_out"))
        for inst, pin in routed.net_pins.get(net, []):
            master = routed.master(inst)
            if spare(inst):
                hits.add(f"{inst}/{pin}")
                todo += [n for p, n in routed.pins[inst].items() if routed.io(inst, p) == "OUTPUT"]
            elif master.startswith("SDF") and pin == "SI":
                flops.add(inst)
                todo.append(routed.pin_net(inst, "QN"))
            elif pass_through(master) and pin == pass_through(master)[0]:
                todo.append(routed.pin_net(inst, pass_through(master)[1]))

    # Every SI pin back to the scan flop or port that feeds it
    for inst in routed.insts:
        if not routed.master(inst).startswith("SDF"):
            continue
        net = routed.pin_net(inst, "SI")
        for _step in range(64):
            if net is None:
                break
            drivers = routed.drivers(net)
            hits.update(f"{d}/{p}" for d, p in routed.net_pins.get(net, []) if spare(d))
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                break
            driver = drivers[0][0]
            if spare(driver) and routed.pin_net(driver, "D"):
                net = routed.pin_net(driver, "D")
            elif pass_through(routed.master(driver)):
                net = routed.pin_net(driver, pass_through(routed.master(driver))[0])
            else:
                break

    # The scan_en tree
    todo, seen, enables = [routed.ports.get("scan_en", ("", None))[1]], set(), 0
    while todo:
        net = todo.pop()
        if net in seen or net in (None, "-"):
            continue
        seen.add(net)
        for inst, pin in routed.net_pins.get(net, []):
            if spare(inst):
                hits.add(f"{inst}/{pin}")
            elif pin == "SE":
                enables += 1
            elif routed.master(inst).startswith(("BUF", "HB", "INV")) and pin == "A":
                todo.append(routed.pin_net(inst, "Y"))
    hits = sorted(hits)
    report("spare cells off the scan chains and scan_en",
           f"{len(hits)} spare pins on {len(ends)} chains ({len(flops)} flops) and {enables} SE{first(hits)}",
           not hits and len(ends) == len(starts) and enables > 0)


# ---------------------------------------------------------------------------
# Spread
# ---------------------------------------------------------------------------

def check_spread(routed, groups, reach):
    centres = []
    for name, group in sorted(groups.items()):
        boxes = [routed.insts[inst][3] for inst in group["cells"].values()]
        centres.append((name, sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                        sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    if not centres:
        raise CheckError("no spare groups for the spread")
    left_out = collections.Counter()
    worst, worst_cell, count, unplaced, beyond = 0.0, "", 0, [], 0
    for name, (master, status, _touch, box) in routed.insts.items():
        if routed.masters.get(master) != "cell":
            continue
        physical = PHYSICAL.match(master)
        if physical:
            left_out[physical.group(1).lower()] += 1
            continue
        if status not in PLACED:
            unplaced.append(name)
            continue
        count += 1
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min(abs(x - cx) + abs(y - cy) for _group, cx, cy in centres)
        if nearest > reach:
            beyond += 1
        if nearest > worst:
            worst, worst_cell = nearest, f"{name} at ({x:.1f}, {y:.1f})"
    report(f"placed cells within {reach:g} um of a group centre",
           f"{count - beyond} of {count}, farthest {worst:.1f} um, {worst_cell}",
           beyond == 0 and not unplaced and count > 0)
    figure("  left out of the spread", ", ".join(f"{n} {kind}" for kind, n in sorted(left_out.items()))
           + f"; {len(unplaced)} unplaced")


def main():
    parser = argparse.ArgumentParser(description="Holds the spare groups of a routed database to their rules.")
    parser.add_argument("--settings", required=True, help="the build's layout settings")
    parser.add_argument("--stage", required=True, help="dump of the spare stage database")
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    args = parser.parse_args()
    try:
        prefix, layouts, reach = read_settings(args.settings)
        stage = Design(args.stage)
        routed = Design(args.routed)
        stage_groups, _stage_strays = spare_groups(stage, prefix)
        groups, strays = spare_groups(routed, prefix)
        print(f"spares: {args.routed} against {args.stage}, prefix {prefix}")
        check_kept(stage, routed, stage_groups, groups)
        check_roles(routed, groups, strays, layouts)
        check_ties(routed, groups)
        check_dont_touch(routed, groups)
        check_flops(routed, groups)
        check_gate_clocks(routed, groups)
        check_nets(routed, groups, prefix)
        check_scan(routed, prefix)
        check_spread(routed, groups, reach)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report("inputs", str(error)[:80], False)
    print(f"check_spares: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
