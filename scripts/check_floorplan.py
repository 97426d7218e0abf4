#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ===========================================================================

import argparse
import collections
import glob
import os
import re
import sys

# The outline is that of release 1.1, sized at 62% utilization at the
# floorplan, so the utilization is what the netlist gives. Taps, the clock
# tree and repair add about 7 points on the way to routing (62.03% to
# 69.01% in release 1.1), and the layout has been seen to route clean up to
# 69.2%. The routability ceiling is the sizing point plus its one-point
# tolerance: a netlist past 63% at the floorplan would take the routed
# design past 70%, where this layout has not been shown to route.
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
UTILIZATION_CEILING = UTILIZATION + UTILIZATION_TOLERANCE
CHANNEL_UM = 6.0
CHAINS = 16
M7_SHARE = 1.0 / 3.0
M7_TOLERANCE = 0.01
SLVT_SHARE = 0.35
TOP_SIGNAL_LAYER = 7

EDGES = [
    ("west", ("enq0_", "enq1_", "redirect_", "repair_", "update0_", "update1_"), ("M4", "M6")),
    ("east", ("decode0_", "decode1_", "decode_flush_"), ("M4", "M6")),
    ("north", ("fetch0_", "fetch1_"), ("M3", "M5")),
    ("south", ("exec0_", "exec1_", "exec2_", "exec3_", "commit_", "s_axi_", "scan_",
               "core_clk", "axi_clk", "core_rst_n", "axi_rst_n"), ("M3", "M5")),
]
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "DLL": ("D", "Q")}

failures = 0


class CheckError(Exception):
    pass


def report(item, figure, passed):
    global failures
    print(f"{item:<44} {figure:<40} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures += 1


def figure(item, value):
    print(f"{item:<44} {value}")


def read_lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "*.lef")):
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", open(path).read(), re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise CheckError(f"no cell sizes found under {platform}")
    return sizes


def section(text, name):
    match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if match is None:
        raise CheckError(f"no {name} section")
    return match.group(1)


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or die is None:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    design["components"] = {}
    for block in section(text, "COMPONENTS").split("\n    - ")[1:]:
        name, master = block.split()[:2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if place:
            design["components"][name] = (master, int(place.group(1)) / scale,
                                          int(place.group(2)) / scale, place.group(3))
        else:
            design["components"][name] = (master, None, None, None)
    if not design["components"]:
        raise CheckError(f"{path} has no components")

    design["pins"] = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        net = re.search(r"\+ NET (\S+)", block)
        design["pins"][name] = (layer.group(1) if layer else None,
                                int(place.group(1)) / scale if place else None,
                                int(place.group(2)) / scale if place else None,
                                net.group(1) if net else None)

    design["rows"] = [(int(x) / scale, int(y) / scale) for x, y in
                      re.findall(r"\nROW \S+ \S+ (\d+) (\d+)", text)]
    design["tracks"] = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(
            r"\nTRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        design["tracks"][(layer, axis)] = [(int(start) + k * int(step)) / scale for k in range(int(count))]
    design["obstructions"] = [
        (layer, *(int(v) / scale for v in box)) for layer, *box in re.findall(
            r"- LAYER (\S+)[^\n(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]

    design["supplied"] = {}
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if special:
        for block in special.group(1).split("\n    - ")[1:]:
            name = block.split()[0]
            design["supplied"][name] = {inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", block.split("+ USE")[0])}

    design["nets"] = {}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if nets:
        for block in nets.group(1).split("\n    - ")[1:]:
            name = block.split()[0]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
    return design


def core_box(design):
    xs = [x for x, _ in design["rows"]]
    ys = [y for _, y in design["rows"]]
    if not xs:
        raise CheckError("no rows")
    return min(xs), min(ys)


# ---------------------------------------------------------------------------
# Floorplan database
# ---------------------------------------------------------------------------

def spare_prefix(settings_path):
    if not os.path.isfile(settings_path):
        raise CheckError(f"{settings_path} is missing")
    prefix = re.search(r"^set spare_prefix\s+(\S+)", open(settings_path).read(), re.M)
    if prefix is None:
        raise CheckError(f"no spare_prefix in {settings_path}")
    return prefix.group(1)


# The spare groups are inserted after the floorplan stage, so their area
# is taken from the placed design and added to the netlist's.
def check_utilization(floorplan, placed, sizes, prefix):
    die = floorplan["die"]
    macro_area = cell_area = 0.0
    for master, *_ in floorplan["components"].values():
        if master not in sizes:
            raise CheckError(f"no size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeregfile"):
            macro_area += width * height
        elif not master.startswith("TAPCELL"):
            cell_area += width * height
    spare_area = 0.0
    for name, (master, *_rest) in placed["components"].items():
        if name.startswith(prefix):
            if master not in sizes:
                raise CheckError(f"no size for {master}")
            spare_area += sizes[master][0] * sizes[master][1]
    llx, lly = core_box(floorplan)
    core_area = (die[2] - 2 * llx) * (die[3] - 2 * lly)
    netlist = round(100.0 * (cell_area + macro_area) / core_area, 2)
    spares = round(100.0 * spare_area / core_area, 2)
    share = netlist + spares
    report("utilization at the floorplan",
           f"{netlist:.2f}% + {spares:.2f}% spares = {share:.2f}% (ceiling {UTILIZATION_CEILING:.1f}%)",
           share <= UTILIZATION_CEILING)
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    report("outline aspect (height / width)", f"{aspect:.3f}", abs(aspect - 1.2) < 0.01)


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("fakeregfile"):
            if x is None:
                raise CheckError(f"macro {name} is not placed")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient)
    if len(boxes) != 18:
        raise CheckError(f"{len(boxes)} macros found, 18 expected")
    return boxes


def check_macros(design, sizes):
    die = design["die"]
    boxes = macro_boxes(design, sizes)
    worst_channel = worst_edge = float("inf")
    wrong = []
    for name, (x1, y1, x2, y2, orient) in boxes.items():
        copy = re.search(r"u_b[01]_([a-z])", name)
        if copy is None:
            raise CheckError(f"macro {name} has no copy name")
        facing = "west" if orient in ("N", "FS") else "east"
        wanted = "west" if copy.group(1) == "u" else "east"
        if facing != wanted:
            wrong.append(name)
        worst_edge = min(worst_edge, x1 - die[0], y1 - die[1], die[2] - x2, die[3] - y2)
        if facing == "west":
            gap = x1 - die[0]
            for other, (ox1, oy1, ox2, oy2, _) in boxes.items():
                if other != name and oy1 < y2 and oy2 > y1 and ox2 <= x1 + 1e-6:
                    gap = min(gap, x1 - ox2)
        else:
            gap = die[2] - x2
            for other, (ox1, oy1, ox2, oy2, _) in boxes.items():
                if other != name and oy1 < y2 and oy2 > y1 and ox1 >= x2 - 1e-6:
                    gap = min(gap, ox1 - x2)
        worst_channel = min(worst_channel, gap)
    report("macro orientation (u_* west, x_*/d_* east)", f"{len(wrong)} wrong", not wrong)
    report("channel at macro pin edges", f"{worst_channel:.2f} um (at least {CHANNEL_UM:.0f})",
           worst_channel >= CHANNEL_UM - 1e-6)
    report("macro clearance to the die edge", f"{worst_edge:.2f} um", worst_edge > 0.0)


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

def pin_edge(design, x, y):
    die = design["die"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design):
    for edge, prefixes, layers in EDGES:
        misplaced, bad_layer, count = [], [], 0
        order = []
        for name, (layer, x, y, _) in design["pins"].items():
            prefix = next((p for p in prefixes if name.startswith(p)), None)
            if prefix is None or name in ("VDD", "VSS"):
                continue
            count += 1
            if x is None or pin_edge(design, x, y) != edge:
                misplaced.append(name)
                continue
            if layer not in layers:
                bad_layer.append(name)
            order.append((y if edge in ("west", "east") else x, prefix.rstrip("0123_") or prefix))
        runs = sum(1 for a, b in zip(sorted(order), sorted(order)[1:]) if a[1] != b[1])
        groups = len({p for _, p in order})
        report(f"{edge} pins on their edge", f"{count - len(misplaced)} of {count}",
               count > 0 and not misplaced)
        report(f"{edge} pins on {' and '.join(layers)}", f"{len(bad_layer)} elsewhere", not bad_layer)
        report(f"{edge} pins grouped by interface", f"{groups} groups, {runs} changes",
               runs <= groups - 1)
    for net in ("VDD", "VSS"):
        members = design["supplied"].get(net, set())
        loose = [n for n in design["components"] if n not in members and "*" not in members]
        report(f"instances on {net}", f"{len(loose)} not connected", not loose)
    supply = [name for name, (_, _, _, net) in design["pins"].items() if net in ("VDD", "VSS")]
    report("supply nets without block pins", f"{len(supply)} pins", not supply)


# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

def check_layers(design, setup_path):
    if not os.path.isfile(setup_path):
        raise CheckError(f"{setup_path} is missing")
    setup = open(setup_path).read()
    signal = re.search(r"^set signal_layers\s+M(\d+)-M(\d+)", setup, re.M)
    clock = re.search(r"^set clock_layers\s+M(\d+)-M(\d+)", setup, re.M)
    if signal is None or clock is None:
        raise CheckError(f"no routing layer settings in {setup_path}")
    top = max(int(signal.group(2)), int(clock.group(2)))
    bottom = min(int(signal.group(1)), int(clock.group(1)))
    report("signal routing layers", f"M{bottom} to M{top}", bottom >= 1 and top == TOP_SIGNAL_LAYER)

    pins_above = [n for n, (layer, *_rest) in design["pins"].items()
                  if layer and re.match(r"M(\d+)$", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER - 1
                  and design["pins"][n][3] not in ("VDD", "VSS")]
    report("no signal pin on M7 or above", f"{len(pins_above)} pins", not pins_above)

    tracks = design["tracks"].get(("M7", "X"), [])
    if not tracks:
        raise CheckError("no M7 tracks")
    die = design["die"]
    stripes = sorted((x1, x2) for layer, x1, y1, x2, y2 in design["obstructions"]
                     if layer == "M7" and y1 <= die[1] and y2 >= die[3])
    covered = sum(1 for t in tracks if any(x1 < t < x2 for x1, x2 in stripes))
    share = covered / len(tracks)
    report("M7 tracks obstructed for the top level",
           f"{covered} of {len(tracks)} ({100 * share:.1f}%)", abs(share - M7_SHARE) <= M7_TOLERANCE)
    if len(stripes) > 2:
        pitches = {round(b[0] - a[0], 3) for a, b in zip(stripes[1:], stripes[2:])}
        report("M7 obstructions in regular full-height stripes", f"{len(stripes)} stripes, pitch {sorted(pitches)}",
               len(pitches) == 1)
    else:
        report("M7 obstructions in regular full-height stripes", f"{len(stripes)} stripes", False)


# ---------------------------------------------------------------------------
# Scan chains and cells
# ---------------------------------------------------------------------------

def net_maps(design):
    """Loads of each net, and the net on each instance pin."""
    loads = collections.defaultdict(list)
    driver_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            else:
                loads[net].append((inst, pin))
                driver_net[(inst, pin)] = net
    if not design["nets"]:
        raise CheckError("no nets in the design")
    return loads, driver_net


def scan_chains(design):
    """Flops of each chain in order from scan_in, and the chains that never reach scan_out."""
    components = design["components"]
    loads, driver_net = net_maps(design)

    def next_stops(net):
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components.get(inst, ("",))[0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, pin))
                    continue
                for prefix, (pin_in, pin_out) in PASS_THROUGH.items():
                    if master.startswith(prefix) and pin == pin_in and (inst, pin_out) in driver_net:
                        todo.append(driver_net[(inst, pin_out)])
        return found

    scan_flops = sum(1 for m, *_rest in components.values() if m.startswith("SDFH"))
    chains, broken = [], []
    for chain in range(CHAINS):
        net = design["pins"].get(f"scan_in[{chain}]", (None, None, None, None))[3]
        flops, ended = [], False
        while net is not None and len(flops) <= scan_flops:
            stops = next_stops(net)
            found = [stop for stop in stops if stop[0] != "PIN"]
            if ("PIN", f"scan_out[{chain}]") in stops and not found:
                ended = True
                break
            if len(found) != 1:
                break
            flops.append(found[0][0])
            net = driver_net.get((found[0][0], "QN"))
        chains.append(flops)
        if not ended:
            broken.append(chain)
    return chains, broken


def check_chains(design, label=""):
    chains, broken = scan_chains(design)
    report(f"{label}scan chains from scan_in to scan_out", f"{CHAINS - len(broken)} of {CHAINS} complete", not broken)
    lengths = [len(flops) for flops in chains]
    spread = max(lengths) - min(lengths)
    report(f"{label}scan chain balance", f"{min(lengths)} to {max(lengths)} flops", spread <= 1 and min(lengths) > 0)
    scan_flops = {n for n, (m, *_rest) in design["components"].items() if m.startswith("SDFH")}
    on_chain = collections.Counter(inst for flops in chains for inst in flops)
    missing = len(scan_flops - set(on_chain))
    twice = sum(1 for c in on_chain.values() if c > 1)
    report(f"{label}scan flops on exactly one chain", f"{missing} off, {twice} repeated", missing == 0 and twice == 0)
    return chains


# Spare flops and the spare clock gates' test enables stay off the chains
# and off scan_en, so both scan items leave out the spare prefix.
def check_scan(design, prefix):
    components = design["components"]
    loads, driver_net = net_maps(design)
    unplaced = [n for n, (_m, x, *_rest) in components.items() if x is None]
    report("every instance placed", f"{len(unplaced)} unplaced", not unplaced)
    plain = [n for n, (m, *_rest) in components.items()
             if re.match(r"(DFF|DHL|DLL)", m) and not m.startswith("DLL")
             and not (m.startswith("DFFASRHQN") and "reset" in n)]
    spare_flops = [n for n in plain if n.startswith(prefix)]
    plain = [n for n in plain if not n.startswith(prefix)]
    check_chains(design)
    report("flops left without scan", f"{len(plain)} (reset synchronizers, {len(spare_flops)} spares aside)",
           not plain)

    enable_net = design["pins"].get("scan_en", (None, None, None, None))[3]
    reached, todo, seen = set(), [(enable_net, 0)], set()
    while todo:
        net, inverted = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            master = components.get(inst, ("",))[0]
            if pin == "SE" and not inverted:
                reached.add(inst)
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                todo.append((driver_net.get((inst, "Y")), inverted ^ master.startswith("INV")))
    enables = [n for n, (m, *_rest) in components.items() if m.startswith(("SDFH", "ICG"))]
    spare_gates = [n for n in enables if n.startswith(prefix)]
    enables = [n for n in enables if not n.startswith(prefix)]
    off = [n for n in enables if n not in reached]
    report("scan_en buffer tree to every SE pin",
           f"{len(enables) - len(off)} of {len(enables)} ({len(spare_gates)} spares aside)", not off)

    check_slvt(design, "placed")


def check_slvt(design, stage):
    cells = [m for m, *_rest in design["components"].values()
             if not m.startswith(("fakeregfile", "TAPCELL", "FILLER", "DECAP"))]
    if not cells:
        raise CheckError(f"no cells in the {stage} design")
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells)
    report(f"SLVT share of {stage} cells", f"{100 * share:.1f}% of {len(cells)}", share <= SLVT_SHARE)


# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------

# Hold buffers and post-route repair change the mix and the area after
# placement. Fill, decap and tap cells are left out of both figures.
def check_routed(routed, sizes):
    macro_area = cell_area = 0.0
    for master, *_ in routed["components"].values():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise CheckError(f"no size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeregfile"):
            macro_area += width * height
        else:
            cell_area += width * height
    die = routed["die"]
    llx, lly = core_box(routed)
    core_area = (die[2] - 2 * llx) * (die[3] - 2 * lly)
    figure("utilization of the routed design",
           f"{100.0 * (cell_area + macro_area) / core_area:.2f}% "
           f"({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros)")
    check_slvt(routed, "routed")


# The chains may be relinked after placement (flow/scan_order.tcl), so the
# routed chains are traced again and held to the listing of the last stage
# that linked them.
def check_routed_chains(routed, listing_path):
    chains = check_chains(routed, "routed ")
    listed = collections.defaultdict(list)
    for line in open(listing_path):
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if len(fields) != 4:
            raise CheckError(f"unreadable line in {os.path.basename(listing_path)}")
        if fields[3] != "lockup":
            listed[int(fields[0])].append(fields[2])
    differ = [chain for chain in range(CHAINS) if chains[chain] != listed.get(chain, [])]
    report("routed scan chains in the listed order", f"{CHAINS - len(differ)} of {CHAINS} as listed", not differ)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--setup", required=True, help="flow settings (setup.tcl)")
    parser.add_argument("--settings", required=True, help="the build's layout settings, for the spare prefix")
    parser.add_argument("--routed", help="DEF of the finished stage")
    parser.add_argument("--chains", help="listing of the scan chains, held against the routed DEF")
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes()
        prefix = spare_prefix(args.settings)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(floorplan, placed, sizes, prefix)
        check_macros(placed, sizes)
        check_pins(placed)
        check_layers(placed, args.setup)
        check_scan(placed, prefix)
        if args.routed:
            routed = read_def(args.routed)
            check_routed(routed, sizes)
            if args.chains:
                check_routed_chains(routed, args.chains)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report("inputs", str(error)[:40], False)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
