#!/usr/bin/env python3
# ===========================================================================
# synth_units.py : synthesized netlist size by unit
# ===========================================================================

import argparse
import collections
import os
import re
import sys
from pathlib import Path

GENERATOR = "scripts/synth_units.py"
LEF_FILES = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)

# units, in table order
UNITS = [
    ("lanes", "Check lanes (g_lane[*])"),
    ("slot_select", "Slot select"),
    ("redirect_arb", "Redirect arbiter"),
    ("redirect_out", "Redirect out"),
    ("ftq", "FTQ control"),
    ("history", "History"),
    ("return_stack", "Return stack"),
    ("fetch_in", "Fetch in"),
    ("exec_in", "Execute in"),
    ("decode_out", "Decode out"),
    ("axi_regs", "AXI registers"),
    ("reset", "Reset synchronizers"),
    ("clock_gates", "Clock gates"),
    ("scan", "Scan ports"),
    ("unattributed", "Not attributed"),
]
UNIT_ORDER = {key: index for index, (key, _) in enumerate(UNITS)}
PREFIX_UNIT = {
    "g_lane": "lanes",
    "u_slot_select": "slot_select",
    "u_redirect_arb": "redirect_arb",
    "u_redirect_out": "redirect_out",
    "u_ftq": "ftq",
    "u_history": "history",
    "u_return_stack": "return_stack",
    "u_fetch_in": "fetch_in",
    "u_exec_in": "exec_in",
    "u_decode_out": "decode_out",
    "u_axi_regs": "axi_regs",
    "u_core_reset": "reset",
    "u_axi_reset": "reset",
}
PORT_UNIT = [
    (re.compile(r"fetch\d"), "fetch_in"),
    (re.compile(r"(enq|update)\d"), "ftq"),
    (re.compile(r"(redirect|repair)_"), "redirect_out"),
    (re.compile(r"(exec\d|commit)_"), "exec_in"),
    (re.compile(r"decode"), "decode_out"),
    (re.compile(r"s_axi_"), "axi_regs"),
    (re.compile(r"scan_(in|out)"), "scan"),
]
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")
BUFFER_OR_TIE = re.compile(r"(BUF|TIE)")
CLOCK_GATE = re.compile(r"ICG")
COUNT_TOLERANCE = 0.05


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lefs(lef_dir):
    cells = {}
    for name in LEF_FILES:
        path = Path(lef_dir) / name
        if not path.is_file():
            fail(f"no LEF {path}")
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": None, "area": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and cells[macro]["class"] is None:
                cells[macro]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]|\S")


def tokens_of(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    """Ports, instances and pin connections of one flat module."""
    tokens = tokens_of(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: netlist ends early")
        token = peek()
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, '{token}' found (token {position})")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            fail(f"{path}: netlist ends early")
        return tokens[position]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net_list():
        """Bits of one connection, as net names."""
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(net_list())
                if take() == "}":
                    return bits
        token = take()
        if re.fullmatch(r"\d+'.*", token):
            fail(f"{path}: constant {token} on a pin is not supported")
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            fail(f"{path}: net expected, '{token}' found (token {position})")
        net = name(token)
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            return [f"{net}[{index}]"]
        if net in buses:
            high, low = buses[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    take("module")
    module = name(take())
    take("(")
    while take() != ")":
        pass
    take(";")

    buses = {}
    ports = {}
    instances = {}
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [name(take())]
            while take() == ",":
                names.append(name(take()))
            for signal in names:
                if width:
                    buses[signal] = width
                if keyword == "wire":
                    continue
                bits = ([f"{signal}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if width else [signal])
                for bit in bits:
                    ports[bit] = keyword
            continue
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", keyword) or keyword in ("assign", "always", "reg"):
            fail(f"{path}: statement '{keyword}' is not supported (token {position})")
        master = keyword
        instance = name(take())
        if instance in instances:
            fail(f"{path}: instance {instance} appears twice")
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = net_list() if peek() != ")" else []
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances[instance] = (master, pins)
    if position != len(tokens):
        fail(f"{path}: text after endmodule")
    if not instances:
        fail(f"{path}: no instances in module {module}")
    return module, ports, instances


def read_counts(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            counts[words[0]] = float(words[1])
    for key in ("cells", "logic_cells", "flops", "slvt_cells", "area_um2", "macros"):
        if key not in counts:
            fail(f"{path}: no figure {key}")
    return counts


# ---------------------------------------------------------------------------
# Attribution
# ---------------------------------------------------------------------------

def own_unit(instance, master):
    if CLOCK_GATE.match(master):
        return "clock_gates"
    if re.fullmatch(r"_\d+_", instance) or instance.startswith("clockgate$"):
        return None
    prefix = re.match(r"[A-Za-z0-9_]+", instance).group(0)
    if prefix not in PREFIX_UNIT:
        fail(f"instance {instance} is in a unit ({prefix}) that the table does not know")
    return PREFIX_UNIT[prefix]


def port_unit(port):
    for pattern, unit in PORT_UNIT:
        if pattern.match(port):
            return unit
    return None


def pick(votes):
    if not votes:
        return None
    return min(votes.items(), key=lambda item: (-item[1], UNIT_ORDER[item[0]]))[0]


def attribute(ports, instances, lef):
    """Unit of every instance.

    A named cell keeps the unit of its name. A clock gate is its own row, but
    it votes for the unit of the registers that it clocks, so its enable logic
    goes with them. An anonymous cell takes the unit that most of its loads
    give: a named cell's, an output port's, or that of an anonymous load found
    the same way (ties go to the earlier row of the table). A cell whose loads
    give none takes the unit that most of its drivers give, in the same way.
    """
    def direction(master, pin, width):
        directions = lef[master]["pins"]
        if pin in directions:
            return directions[pin]
        bits = [directions.get(f"{pin}[{bit}]") for bit in range(width)]
        if None in bits or f"{pin}[{width}]" in directions or len(set(bits)) != 1:
            fail(f"{master} has no pin {pin} of {width} bits in its LEF")
        return bits[0]

    drivers = {}
    loads = collections.defaultdict(list)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = "PORT"
        else:
            loads[port].append("PORT")
    for instance, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if direction(master, pin, len(nets)) == "OUTPUT":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = instance
                else:
                    loads[net].append(instance)

    own = {instance: own_unit(instance, master) for instance, (master, _) in instances.items()}
    outputs = {instance: [net for pin, nets in pins.items() if direction(master, pin, len(nets)) == "OUTPUT"
                          for net in nets] for instance, (master, pins) in instances.items()}
    inputs = {instance: [net for pin, nets in pins.items() if direction(master, pin, len(nets)) != "OUTPUT"
                         for net in nets] for instance, (master, pins) in instances.items()}

    def load_units(instance):
        for net in outputs[instance]:
            for load in loads[net]:
                yield ("PORT", net) if load == "PORT" else (load, None)

    gate_vote = {}
    for instance, unit in own.items():
        if unit == "clock_gates":
            votes = collections.Counter(own[load] for load, _ in load_units(instance)
                                        if load != "PORT" and own[load])
            gate_vote[instance] = pick(votes)

    def vote_of(instance):
        if instance in gate_vote:
            return gate_vote[instance]
        return own[instance] if own[instance] else unit_of.get(instance)

    # anonymous cells in order, loads first
    anonymous = [instance for instance, unit in own.items() if unit is None]
    pending = {instance: sum(1 for load, _ in load_units(instance)
                             if load != "PORT" and own[load] is None) for instance in anonymous}
    ready = [instance for instance in anonymous if pending[instance] == 0]
    order = []
    while ready:
        instance = ready.pop()
        order.append(instance)
        for net in inputs[instance]:
            driver = drivers.get(net)
            if driver not in (None, "PORT") and own[driver] is None:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)
    if len(order) != len(anonymous):
        fail(f"{len(anonymous) - len(order)} anonymous cells sit on combinational loops")

    unit_of = {}
    how = collections.Counter()
    for instance in order:
        votes = collections.Counter()
        for load, port in load_units(instance):
            unit = port_unit(port) if load == "PORT" else vote_of(load)
            if unit:
                votes[unit] += 1
        if votes:
            unit_of[instance] = pick(votes)
            how["loads"] += 1

    for instance in reversed(order):
        if instance in unit_of:
            continue
        votes = collections.Counter()
        for net in inputs[instance]:
            driver = drivers.get(net)
            if driver is None:
                continue
            unit = port_unit(net) if driver == "PORT" else vote_of(driver)
            if unit:
                votes[unit] += 1
        unit_of[instance] = pick(votes) or "unattributed"
        how["drivers" if votes else "none"] += 1

    for instance, unit in own.items():
        if unit:
            unit_of[instance] = unit
            how["name"] += 1
    return unit_of, how


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def measure(netlist, counts_path, scan_area, lef):
    _, ports, instances = read_netlist(netlist)
    for instance, (master, _) in instances.items():
        if master not in lef or lef[master]["area"] is None:
            fail(f"{netlist}: {instance} ({master}) has no size in the LEFs")
    unit_of, how = attribute(ports, instances, lef)

    rows = collections.defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0})
    total = {"cells": 0, "logic_cells": 0, "flops": 0, "slvt_cells": 0, "macros": 0,
             "area": 0.0, "scan_area": 0.0, "clock_gates": 0}
    for instance, (master, _) in instances.items():
        if lef[master]["class"] == "BLOCK":
            total["macros"] += 1
            continue
        area = lef[master]["area"]
        twin = SCAN_TWIN.get(base_cell(master))
        scan = lef[master.replace(base_cell(master), twin)]["area"] if twin else area
        flop = bool(FLOP.match(master))
        row = rows[unit_of[instance]]
        row["cells"] += 1
        row["flops"] += flop
        row["area"] += area
        row["scan_area"] += scan
        total["cells"] += 1
        total["logic_cells"] += not BUFFER_OR_TIE.match(master)
        total["flops"] += flop
        total["slvt_cells"] += master.endswith("_SL")
        total["clock_gates"] += bool(CLOCK_GATE.match(master))
        total["area"] += area
        total["scan_area"] += scan

    # reconciliation
    for key in ("cells", "flops", "area", "scan_area"):
        summed = sum(row[key] for row in rows.values())
        if abs(summed - total[key]) > 1e-6:
            fail(f"{netlist}: units sum to {summed} {key}, the netlist holds {total[key]}")
    counts = read_counts(counts_path)
    for key, figure in (("cells", "cells"), ("logic_cells", "logic_cells"), ("flops", "flops"),
                        ("slvt_cells", "slvt_cells"), ("macros", "macros"), ("area", "area_um2")):
        tolerance = COUNT_TOLERANCE if key == "area" else 0
        if abs(total[key] - counts[figure]) > tolerance:
            fail(f"{netlist}: {total[key]:g} {key}, but {counts_path} gives {counts[figure]:g}")
    if scan_area is not None and abs(total["scan_area"] - scan_area) > COUNT_TOLERANCE:
        fail(f"{netlist}: {total['scan_area']:.1f} um2 with scan flops, {scan_area} expected")
    return {"rows": rows, "total": total, "how": how}


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def rst_table(header, body, footer):
    widths = [max(len(line[column]) for line in [header] + body + [footer])
              for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        text = [cells[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return " ".join(text).rstrip()

    return "\n".join([rule, line(header), rule] + [line(cells) for cells in body + [footer]] + [rule])


def signed(value, digits=0):
    text = f"{value:+,.{digits}f}"
    return text.replace("+0.0", "0.0") if digits else text.replace("+0", "0")


def unit_table(builds, labels):
    keys = [key for key, _ in UNITS if any(key in build["rows"] for build in builds)]
    empty = {"cells": 0, "flops": 0, "scan_area": 0.0}
    compare = len(builds) == 2
    header = ["Unit"]
    for label in labels:
        header += [f"Cells {label}", f"Flops {label}", f"Area {label}"]
    if compare:
        header += ["Cells diff", "Area diff"]

    def figures(rows):
        line = []
        for row in rows:
            line += [f"{row['cells']:,}", f"{row['flops']:,}", f"{row['scan_area']:,.1f}"]
        if compare:
            line += [signed(rows[1]["cells"] - rows[0]["cells"]),
                     signed(rows[1]["scan_area"] - rows[0]["scan_area"], 1)]
        return line

    body = [[dict(UNITS)[key]] + figures([build["rows"].get(key, empty) for build in builds])
            for key in keys]
    footer = ["Standard cells"] + figures([build["total"] for build in builds])
    return rst_table(header, body, footer)


def render(path, table):
    path = Path(path)
    text = path.read_text()
    begin = f".. generated by {GENERATOR}: begin units"
    end = f".. generated by {GENERATOR}: end units"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{path} must hold exactly one pair of markers for the unit table")
    path.write_text(pattern.sub(lambda _: f"{begin}\n\n{table}\n\n{end}", text))


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of a synthesized netlist by unit.")
    parser.add_argument("netlists", nargs="+", help="flat synthesized netlists; with two, the second is "
                        "compared with the first")
    parser.add_argument("--counts", nargs="+", help="counts file of each netlist "
                        "(default: the netlist's name with _counts.txt)")
    parser.add_argument("--scan-area", nargs="+", type=float,
                        help="expected area with scan flops of each netlist, in um2")
    parser.add_argument("--label", nargs="+", help="column label of each netlist")
    parser.add_argument("--lef-dir", help="ASAP7 LEF folder (default: $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--doc", help="document whose unit table is rewritten")
    args = parser.parse_args()
    try:
        count = len(args.netlists)
        counts = args.counts or [re.sub(r"\.v$", "", netlist) + "_counts.txt" for netlist in args.netlists]
        labels = args.label or [Path(netlist).stem for netlist in args.netlists]
        scan_areas = args.scan_area or [None] * count
        if len(counts) != count or len(labels) != count or len(scan_areas) != count:
            fail("give one counts file, label and area with scan flops for each netlist")
        if args.doc and count > 2:
            fail("the document table compares at most two netlists")
        lef_dir = args.lef_dir or (os.environ.get("FLOW_HOME") and
                                   os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
        if not lef_dir:
            fail("no LEF folder: give --lef-dir or set FLOW_HOME")
        lef = read_lefs(lef_dir)
        builds = [measure(netlist, counts_path, scan_area, lef)
                  for netlist, counts_path, scan_area in zip(args.netlists, counts, scan_areas)]
    except (Failure, OSError, ValueError) as error:
        print(f"synth_units: FAIL, {error}", file=sys.stderr)
        return 1

    for netlist, label, build in zip(args.netlists, labels, builds):
        total, how = build["total"], build["how"]
        print(f"synth_units: {label} ({netlist}): {total['cells']} cells, {total['flops']} flops, "
              f"{total['clock_gates']} clock gates, {total['macros']} macros, {total['area']:.1f} um2, "
              f"{total['scan_area']:.1f} um2 with scan flops; unit by name {how['name']}, "
              f"by loads {how['loads']}, by drivers {how['drivers']}, none {how['none']}; "
              f"totals match the counts file")
    table = unit_table(builds, labels)
    print(table)
    if args.doc:
        try:
            render(args.doc, table)
        except (Failure, OSError) as error:
            print(f"synth_units: FAIL, {error}", file=sys.stderr)
            return 1
        print(f"synth_units: unit table of {args.doc} rewritten")
    return 0


if __name__ == "__main__":
    sys.exit(main())
