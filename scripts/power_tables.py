#!/usr/bin/env python3
# ===========================================================================
# power_tables.py : where the routed block's power goes
# ===========================================================================

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import textwrap
from pathlib import Path

GENERATOR = "scripts/power_tables.py"
SCHEMA = 1

LEF_FILES = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_PARTS = ("internal", "switching", "leakage", "total")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SCAN_ENABLE = "scan_en"
MACRO_CLOCK_PINS = ("rclk", "wclk")

# units, in table order
UNITS = [
    ("lanes", "Check lanes (g_lane[*])"),
    ("slot_select", "Slot select"),
    ("redirect_arb", "Redirect arbiter"),
    ("redirect_out", "Redirect out"),
    ("ftq", "FTQ control"),
    ("ftq_macros", "FTQ macros, pin nets only"),
    ("history", "History"),
    ("return_stack", "Return stack"),
    ("fetch_in", "Fetch in"),
    ("exec_in", "Execute in"),
    ("decode_out", "Decode out"),
    ("axi_regs", "AXI registers"),
    ("reset", "Reset synchronizers"),
    ("ports", "Port buffers"),
    ("clock_tree", "Clock tree"),
    ("clock_gates", "Clock gates"),
    ("scan", "Scan lockups and scan-enable tree"),
    ("repair", "Repair cells"),
    ("unattributed", "Not attributed"),
]
FUNCTIONAL = UNITS[:13]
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
ADDED_SHARES = [
    ("own", "Own"),
    ("ports", "Ports"),
    ("repair", "Repair"),
    ("clock", "Clock"),
    ("scan", "Scan"),
    ("total", "With added"),
]

CLASSES = [
    ("tree_root", "Clock tree, root and branches"),
    ("tree_gate_leaf", "Clock tree, leaves of clock gates"),
    ("tree_ungated", "Clock tree, leaves of ungated registers"),
    ("tree_gated", "Clock tree, behind clock gates"),
    ("tree_macro", "Clock tree, macro clock leaves"),
    ("gates", "Clock gates"),
    ("flops_gated", "Registers behind clock gates"),
    ("flops_ungated", "Registers not gated"),
    ("scan", "Scan lockups and scan-enable tree"),
    ("input_buffers", "Input port buffers"),
    ("output_buffers", "Output port buffers"),
    ("hold", "Hold repair"),
    ("setup_buffers", "Setup repair buffers"),
    ("setup_remap", "Remapped gates of setup repair"),
    ("slew", "Slew and fanout repair"),
    ("tie", "Tie cells"),
    ("logic_R", "Other logic, RVT"),
    ("logic_L", "Other logic, LVT"),
    ("logic_SL", "Other logic, SLVT"),
    ("macro_pins", "Macros' pin nets"),
]

ORIGINS = [
    ("clock_tree", "Clock tree"),
    ("scan_tree", "Scan-enable tree"),
    ("lockup", "Scan lockups"),
    ("ports", "Port buffers"),
    ("setup_buffer", "Setup repair buffers"),
    ("setup_remap", "Remapped gates of setup repair"),
    ("hold", "Hold repair"),
    ("slew", "Slew and fanout repair"),
    ("tie", "Tie cells"),
    ("synth", "Synthesized cells"),
]
NAME_ORIGINS = [
    (re.compile(r"clkbuf_"), "clock_tree"),
    (re.compile(r"(input|output)\d+$"), "ports"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"(rebuffer|split)\d+$"), "setup_buffer"),
    (re.compile(r"remap\d+$"), "setup_remap"),
    (re.compile(r"(load_slew|max_cap|max_length|fanout)\d+$"), "slew"),
    (re.compile(r"scan_lockup_\d+$"), "lockup"),
    (re.compile(r"_\d+_$"), "synth"),
]

HOLD_SOURCES = [
    ("input_port", "Input port"),
    ("input_buffer", "Input port buffer"),
    ("register", "Register QN"),
    ("macro", "Macro output"),
    ("lockup", "Scan lockup"),
    ("logic", "Logic"),
]
HOLD_SINKS = [
    ("register_d", "register D"),
    ("register_si", "register SI"),
    ("register_other", "register, other pin"),
    ("macro", "macro pin"),
    ("gate_enable", "clock gate enable"),
    ("output_buffer", "output port buffer"),
    ("output_port", "output port"),
    ("lockup", "scan lockup"),
    ("logic", "logic"),
    ("several", "several kinds"),
]

SIZE_BUCKETS = [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7), (8, 8), (9, 16),
                (17, 32), (33, 64), (65, 128), (129, 256), (257, 512), (513, None)]
GROUP_ROWS = 30
UNGATED_ROWS = 15


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def base_cell(master):
    return master.split("_ASAP7")[0]


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        fail(f"cell {master} has no threshold-voltage suffix")
    return match.group(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def mw(watts):
    return round(watts * 1000.0, 6)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lefs(lef_dir):
    cells = {}
    for name in LEF_FILES:
        macro = pin = None
        for line in open(need(Path(lef_dir) / name)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and cells[macro]["class"] is None:
                cells[macro]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not cells:
        fail(f"no cells in the LEFs of {lef_dir}")
    return cells


def read_components(path):
    components = {}
    declared = None
    with open(need(path)) as handle:
        for line in handle:
            if declared is None:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split()
                components[words[1].replace("\\", "")] = words[2]
            elif not text.startswith("+"):
                fail(f"{path}: line not understood in COMPONENTS: {text[:80]}")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_connectivity(path):
    """Ports with their directions, and the pins of every net."""
    ports = {}
    nets = {}
    declared = {}
    section = None
    state = None
    current = None
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    stop_pattern = re.compile(r"(?:^|\s)\+|;")
    with open(need(path)) as handle:
        for line in handle:
            if section is None:
                if line.startswith("PINS "):
                    section = "PINS"
                    declared["PINS"] = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "NETS"
                    declared["NETS"] = int(line.split()[1])
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "PINS":
                if text.startswith("- "):
                    words = text.split()
                    name = words[1].replace("\\", "")
                    if "DIRECTION" not in words:
                        fail(f"{path}: port {name} has no direction on its first line")
                    ports[name] = words[words.index("DIRECTION") + 1]
                continue

            # net statements, wiring skipped
            if text.startswith("- "):
                words = text.split(None, 2)
                current = words[1].replace("\\", "")
                nets[current] = []
                text = words[2] if len(words) > 2 else ""
                state = "pins"
            elif state is None:
                fail(f"{path}: line not understood in NETS: {text[:80]}")
            if state == "pins":
                stop = stop_pattern.search(text)
                for inst, pin in pin_pattern.findall(text[:stop.start()] if stop else text):
                    nets[current].append((inst.replace("\\", ""), pin.replace("\\", "")))
                if stop:
                    state = "wiring"
            if state == "wiring" and text.endswith(";"):
                state = None
    for section, count in declared.items():
        found = len(ports) if section == "PINS" else len(nets)
        if found != count:
            fail(f"{path}: {found} {section.lower()} read, {count} declared")
    if "NETS" not in declared:
        fail(f"{path}: no NETS section")
    return ports, nets


def read_power(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            unknown = [column for column in header if column not in TABLE_COLUMNS]
            fail(f"{path}: columns {header} are not {TABLE_COLUMNS}"
                 + (f" (unknown: {', '.join(unknown)})" if unknown else ""))
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the last line has no end, so the file was cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, {len(TABLE_COLUMNS)} expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            power[fields[0]] = (fields[1], dict(zip(POWER_PARTS, values)))
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    tail = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if tail or line.startswith("foreach "):
                tail.append(line)
                continue
            match = setting.match(line)
            if not match:
                fail(f"{path}:{number}: line not understood: {line[:80]}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity is not a pair of numbers")
            activity[match.group(1).replace("\\", "")] = (rate, duty)

    # the setter loop at the end must close
    depth = sum(line.count("{") - line.count("}") for line in tail)
    if not tail or depth != 0 or not tail[-1].strip() == "}":
        fail(f"{path}: the closing loop that applies the activity is missing or cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist_cells(path, lef):
    cells = {}
    instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(need(path)) as handle:
        for line in handle:
            match = instance.match(line)
            if not match:
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master not in lef:
                fail(f"{path}: instance {name} of {master}, which no LEF holds")
            cells[name] = master
    if not cells:
        fail(f"{path}: no instances")
    return cells


def read_counts(path):
    counts = {}
    for number, line in enumerate(open(need(path)), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
        counts[words[0]] = float(words[1])
    for key in ("cells", "flops", "macros"):
        if key not in counts:
            fail(f"{path}: no {key}")
    return counts


# ---------------------------------------------------------------------------
# Netlist model of the finished layout
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, components, ports, nets, lef):
        for name, master in components.items():
            if master not in lef:
                fail(f"instance {name} is a {master}, which no LEF holds")
        self.kinds = {name: cell_kind(master, lef) for name, master in components.items()}
        self.driver = {}
        self.sinks = {}
        self.output_nets = collections.defaultdict(list)
        self.input_nets = collections.defaultdict(list)
        for net, pins in nets.items():
            drivers = []
            sinks = []
            for inst, pin in pins:
                if inst == "PIN":
                    direction = ports.get(pin)
                    if direction is None:
                        fail(f"net {net} reaches port {pin}, which PINS does not hold")
                    (drivers if direction == "INPUT" else sinks).append(("PIN", pin))
                    continue
                if inst not in components:
                    fail(f"net {net} reaches instance {inst}, which COMPONENTS does not hold")
                direction = lef[components[inst]]["pins"].get(pin)
                if direction is None:
                    fail(f"net {net} reaches {inst}/{pin}, a pin that {components[inst]} lacks")
                if direction == "OUTPUT":
                    drivers.append((inst, pin))
                    self.output_nets[inst].append(net)
                else:
                    sinks.append((inst, pin))
                    self.input_nets[inst].append((pin, net))
            if len(drivers) > 1:
                fail(f"net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0] if drivers else None
            self.sinks[net] = sinks

    def kind(self, inst):
        return self.kinds[inst]

    def fanout(self, inst):
        for net in self.output_nets.get(inst, ()):
            yield from self.sinks[net]

    def drivers(self, inst):
        for pin, net in self.input_nets.get(inst, ()):
            yield pin, self.driver[net]


def cell_kind(master, lef):
    base = base_cell(master)
    if master.startswith(PHYSICAL):
        return "physical"
    if lef[master]["class"] == "BLOCK":
        return "macro"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("SDF", "DFF")):
        return "register"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


def origin_of(name, master, kind):
    if kind == "tie":
        return "tie"
    if kind == "gate":
        return "gate"
    if kind == "macro":
        return "macro"
    for pattern, origin in NAME_ORIGINS:
        if pattern.match(name):
            return origin
    if prefix_unit(name):
        return "synth"
    fail(f"instance {name} ({master}) follows no naming rule of synthesis or layout")


def prefix_unit(name):
    if "." not in name:
        return None
    prefix = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    unit = PREFIX_UNIT.get(prefix)
    if unit is None:
        fail(f"instance {name} is in a unit ({prefix}) that the tables do not know")
    return unit


def group_name(name):
    name = re.sub(r"\$_[A-Za-z0-9_]*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

def trace_clocks(design, clocks):
    """Clock buffers, gates and clock pins reached from each clock port."""
    buffers = {}
    gate_of = {}
    clock_of = {}
    gates = {}
    macro_pins = []
    other = []
    port_nets = {}
    for net, driver in design.driver.items():
        if driver and driver[0] == "PIN" and driver[1] in clocks:
            port_nets[driver[1]] = net
    for clock in clocks:
        if clock not in port_nets:
            fail(f"clock port {clock} drives no net")
        pending = [(port_nets[clock], None)]
        while pending:
            net, gate = pending.pop()
            for inst, pin in design.sinks[net]:
                if inst == "PIN":
                    other.append((inst, pin))
                    continue
                kind = design.kind(inst)
                if kind == "buffer":
                    if inst in buffers:
                        fail(f"clock buffer {inst} is reached twice")
                    buffers[inst] = {"clock": clock, "gate": gate}
                    pending.extend((out, gate) for out in design.output_nets[inst])
                elif kind == "gate" and pin == "CLK":
                    if gate is not None:
                        fail(f"clock gate {inst} sits behind clock gate {gate}")
                    gates[inst] = clock
                    pending.extend((out, inst) for out in design.output_nets[inst])
                elif kind in ("register", "latch") and pin == "CLK":
                    clock_of[inst] = clock
                    gate_of[inst] = gate
                elif kind == "macro" and pin in MACRO_CLOCK_PINS:
                    macro_pins.append((inst, pin, clock))
                else:
                    other.append((inst, pin))
    return buffers, gates, clock_of, gate_of, macro_pins, other


def buffer_classes(design, buffers):
    classes = {}
    for inst, place in buffers.items():
        kinds = set()
        for sink, pin in design.fanout(inst):
            kind = design.kind(sink) if sink != "PIN" else "port"
            if kind == "macro":
                kinds.add("macro")
            elif kind in ("register", "latch"):
                kinds.add("register")
            elif kind == "gate":
                kinds.add("gate")
        if "macro" in kinds:
            classes[inst] = "tree_macro"
        elif place["gate"] is not None:
            classes[inst] = "tree_gated"
        elif "register" in kinds:
            classes[inst] = "tree_ungated"
        elif "gate" in kinds:
            classes[inst] = "tree_gate_leaf"
        else:
            classes[inst] = "tree_root"
    return classes


def scan_enable_tree(design):
    tree = set()
    pending = [net for net, driver in design.driver.items() if driver == ("PIN", SCAN_ENABLE)]
    if not pending:
        fail(f"port {SCAN_ENABLE} drives no net")
    while pending:
        net = pending.pop()
        for inst, pin in design.sinks[net]:
            if inst != "PIN" and design.kind(inst) == "buffer" and inst not in tree:
                tree.add(inst)
                pending.extend(design.output_nets[inst])
    return tree


class Attribution:
    """Unit of every instance: its own prefix, else what it drives, else what drives it."""

    def __init__(self, design):
        self.design = design
        self.forward_memo = {}

    def own(self, inst):
        if inst == "PIN":
            return None
        if self.design.kind(inst) == "macro":
            return "ftq"
        return prefix_unit(inst)

    def forward(self, start):
        if start in self.forward_memo:
            return self.forward_memo[start]
        stack = [(start, iter(sorted(self.design.fanout(start))), collections.Counter())]
        self.forward_memo[start] = None
        while stack:
            inst, sinks, votes = stack[-1]
            descended = False
            for sink, pin in sinks:
                unit = self.own(sink) if sink != "PIN" else None
                if unit is None and sink != "PIN":
                    if sink not in self.forward_memo:
                        self.forward_memo[sink] = None
                        stack.append((sink, iter(sorted(self.design.fanout(sink))), collections.Counter()))
                        descended = True
                        break
                    unit = self.forward_memo[sink]
                if unit is not None:
                    votes[unit] += 1
            if descended:
                continue
            stack.pop()
            self.forward_memo[inst] = pick(votes)
            if stack:
                parent_votes = stack[-1][2]
                if self.forward_memo[inst] is not None:
                    parent_votes[self.forward_memo[inst]] += 1
        return self.forward_memo[start]

    def backward(self, start):
        seen = {start}
        pending = [start]
        while pending:
            votes = collections.Counter()
            following = []
            for inst in pending:
                for _, driver in self.design.drivers(inst):
                    if driver is None or driver[0] == "PIN" or driver[0] in seen:
                        continue
                    seen.add(driver[0])
                    unit = self.own(driver[0]) or self.forward(driver[0])
                    if unit is not None:
                        votes[unit] += 1
                    else:
                        following.append(driver[0])
            if votes:
                return pick(votes)
            pending = following
        return None

    def unit(self, inst):
        return self.own(inst) or self.forward(inst) or self.backward(inst) or "unattributed"


def pick(votes):
    if not votes:
        return None
    return sorted(votes.items(), key=lambda item: (-item[1], UNIT_ORDER[item[0]]))[0][0]


def add_power(total, parts):
    for part in POWER_PARTS:
        total[part] += parts[part]
    total["cells"] += 1


def new_row():
    return dict.fromkeys(POWER_PARTS + ("cells",), 0.0)


def finish_row(row):
    result = {part: mw(row[part]) for part in POWER_PARTS}
    result["cells"] = int(row["cells"])
    return result


def transparent(design, origin, inst):
    return (inst != "PIN" and design.kind(inst) == "buffer"
            and origin.get(inst) in ("hold", "setup_buffer", "slew"))


def hold_source(design, origin, inst):
    seen = set()
    while True:
        drivers = [driver for _, driver in design.drivers(inst)]
        if len(drivers) != 1:
            fail(f"buffer {inst} has {len(drivers)} inputs")
        driver = drivers[0]
        if driver is None:
            return "logic"
        source, pin = driver
        if source == "PIN":
            return "input_port"
        if transparent(design, origin, source) and source not in seen:
            seen.add(source)
            inst = source
            continue
        kind = design.kind(source)
        if origin.get(source) == "ports":
            return "input_buffer"
        if kind == "register":
            return "register"
        if kind == "macro":
            return "macro"
        if kind == "latch":
            return "lockup"
        return "logic"


def hold_sink(design, origin, inst):
    kinds = set()
    pending = [inst]
    seen = {inst}
    while pending:
        current = pending.pop()
        for sink, pin in design.fanout(current):
            if sink == "PIN":
                kinds.add("output_port")
                continue
            if transparent(design, origin, sink):
                if sink not in seen:
                    seen.add(sink)
                    pending.append(sink)
                continue
            kind = design.kind(sink)
            if origin.get(sink) == "ports":
                kinds.add("output_buffer")
            elif kind == "register":
                kinds.add({"D": "register_d", "SI": "register_si"}.get(pin, "register_other"))
            elif kind == "macro":
                kinds.add("macro")
            elif kind == "gate" and pin == "ENA":
                kinds.add("gate_enable")
            elif kind == "latch":
                kinds.add("lockup")
            else:
                kinds.add("logic")
    if not kinds:
        fail(f"hold cell {inst} drives nothing")
    return kinds.pop() if len(kinds) == 1 else "several"


def stage_defs(layout):
    stages = []
    for path in Path(layout).glob("*.def"):
        match = re.match(r"(\d+)_(\w+)\.def$", path.name)
        if match:
            stages.append((int(match.group(1)), path))
    if not stages:
        fail(f"no stage DEFs (N_name.def) in {layout}")
    return [path for _, path in sorted(stages)]


def summarize(args):
    layout = Path(args.layout)
    signoff = Path(args.signoff)
    synth = Path(args.synth) if args.synth else layout.parent / "synth"
    lef_dir = args.lef_dir or (os.environ.get("FLOW_HOME") and
                               os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    if not lef_dir:
        fail("no LEF folder: give --lef-dir or set FLOW_HOME")
    checks = []

    def check(name, passed, text):
        checks.append({"name": name, "status": "pass" if passed else "fail", "text": text})

    lef = read_lefs(lef_dir)
    report = json.load(open(need(signoff / "report.json")))
    figures = report.get("figures")
    if not isinstance(figures, dict) or "power_mw" not in figures:
        fail(f"{signoff / 'report.json'} holds no power_mw figure")
    periods = {match.group(1): value * 1e-9 for key, value in figures.items()
               if (match := re.fullmatch(r"period_(\w+)_ns", key))}
    if not periods:
        fail(f"{signoff / 'report.json'} names no clock periods (period_CLOCK_ns)")

    # layout of the finished stage, as sign-off judged it
    stages = stage_defs(layout)
    final = stages[-1]
    final_hash = sha256(final)
    judged = [value for key, value in report.get("inputs", {}).items()
              if key.endswith("/" + final.name)]
    if not judged:
        fail(f"{signoff / 'report.json'} does not record which {final.name} it judged")
    if judged[0] != final_hash:
        fail(f"{final} is not the layout that sign-off judged (sha256 differs)")
    check("final_def", True, f"{final.name} has the sha256 that the sign-off report records")

    components = read_components(final)
    ports, nets = read_connectivity(final)
    design = Design(components, ports, nets, lef)
    power = read_power(signoff / "power/instances.tsv")
    activity = read_activity(signoff / "activity/activity.tcl")

    missing = sorted(set(components) - set(power))
    extra = sorted(set(power) - set(components))
    if missing or extra:
        fail(f"power table and {final.name} disagree: {len(missing)} instances without power "
             f"(such as {missing[:3]}), {len(extra)} unknown (such as {extra[:3]})")
    for inst, (cell, _) in power.items():
        if cell != components[inst]:
            fail(f"{inst} is a {cell} in the power table and a {components[inst]} in {final.name}")
    check("instances", True, f"{len(power)} instances of the same cells in the power table and {final.name}")

    # origin of every instance
    kinds = design.kinds
    origin = {}
    for inst, master in components.items():
        if kinds[inst] != "physical":
            origin[inst] = origin_of(inst, master, kinds[inst])
    scan_tree = scan_enable_tree(design)
    for inst in scan_tree:
        origin[inst] = "scan_tree"

    physical_watts = sum(power[inst][1]["total"] for inst in components if kinds[inst] == "physical")
    check("physical", physical_watts == 0.0,
          f"fill, decap and tap cells carry {physical_watts * 1000:.6f} mW")

    # clock network
    clocks = sorted(periods)
    buffers, gates, clock_of, gate_of, macro_pins, other_clock = trace_clocks(design, clocks)
    tree_class = buffer_classes(design, buffers)
    named_tree = {inst for inst, value in origin.items() if value == "clock_tree"}
    check("clock_tree_names", named_tree == set(buffers),
          f"{len(buffers)} buffers on the clock nets, {len(named_tree)} named clkbuf_*, "
          f"{len(named_tree ^ set(buffers))} differ")
    check("clock_sinks", not other_clock,
          f"{len(other_clock)} clock-net pins are neither buffer, gate, register, latch "
          f"nor macro clock pins")
    registers = sorted(inst for inst, kind in kinds.items() if kind == "register")
    unclocked = [inst for inst in registers if inst not in clock_of]
    if unclocked:
        fail(f"{len(unclocked)} registers are reached by no clock, such as {unclocked[0]}")
    all_gates = sorted(inst for inst, kind in kinds.items() if kind == "gate")
    unclocked_gates = [inst for inst in all_gates if inst not in gates]
    check("gates_clocked", not unclocked_gates,
          f"{len(all_gates) - len(unclocked_gates)} of {len(all_gates)} clock gates are on a clock tree")

    # units
    attribution = Attribution(design)
    unit_rows = collections.defaultdict(new_row)
    share_rows = collections.defaultdict(lambda: collections.defaultdict(float))
    attributed = collections.Counter()
    for inst in sorted(components):
        if kinds[inst] == "physical":
            continue
        parts = power[inst][1]
        kind_origin = origin[inst]
        if kinds[inst] == "macro":
            row = "ftq_macros"
        elif kind_origin == "synth" or kind_origin == "tie":
            row = attribution.unit(inst)
        elif kind_origin == "gate":
            row = "clock_gates"
        else:
            row = {"clock_tree": "clock_tree", "ports": "ports", "lockup": "scan",
                   "scan_tree": "scan"}.get(kind_origin, "repair")
        add_power(unit_rows[row], parts)
        if kinds[inst] != "macro":
            attributed["own" if attribution.own(inst) else "forward" if attribution.forward(inst)
                       else "backward" if attribution.backward(inst) else "none"] += 1
        functional = row if row in dict(FUNCTIONAL) or row == "unattributed" else attribution.unit(inst)
        share = {"clock_tree": "clock", "clock_gates": "clock", "ports": "ports",
                 "scan": "scan", "repair": "repair"}.get(row, "own")
        share_rows[functional][share] += parts["total"]
        share_rows[functional]["total"] += parts["total"]
        share_rows[functional]["cells"] += 1

    table = new_row()
    for inst in components:
        add_power(table, power[inst][1])
    table["cells"] = sum(1 for inst in components if kinds[inst] != "physical")

    # classes
    class_rows = collections.defaultdict(new_row)
    for inst in sorted(components):
        kind = kinds[inst]
        if kind == "physical":
            continue
        value = origin[inst]
        if inst in tree_class:
            name = tree_class[inst]
        elif kind == "gate":
            name = "gates"
        elif kind == "register":
            name = "flops_gated" if gate_of[inst] else "flops_ungated"
        elif value in ("lockup", "scan_tree"):
            name = "scan"
        elif value == "ports":
            name = "input_buffers" if inst.startswith("input") else "output_buffers"
        elif value == "hold":
            name = "hold"
        elif value == "setup_buffer":
            name = "setup_buffers"
        elif value == "setup_remap":
            name = "setup_remap"
        elif value == "slew":
            name = "slew"
        elif kind == "tie":
            name = "tie"
        elif kind == "macro":
            name = "macro_pins"
        else:
            name = "logic_" + vt_of(components[inst])
        add_power(class_rows[name], power[inst][1])

    # gating
    gated_by = collections.defaultdict(list)
    for inst in registers:
        if gate_of[inst]:
            gated_by[gate_of[inst]].append(inst)
    enable = {}
    for gate in all_gates:
        key = f"{gate}.ENA"
        if key not in activity:
            fail(f"activity holds no enable rate for {gate} ({key})")
        enable[gate] = activity[key][1]
    sizes = collections.Counter(len(gated_by.get(gate, ())) for gate in all_gates)
    groups = collections.defaultdict(lambda: {"gates": set(), "registers": 0, "enable": 0.0})
    for gate, members in gated_by.items():
        for inst in members:
            group = groups[group_name(inst)]
            group["gates"].add(gate)
            group["registers"] += 1
            group["enable"] += enable[gate]
    gated_groups = sorted(
        ({"group": name, "gates": len(value["gates"]), "registers": value["registers"],
          "enable": round(value["enable"] / value["registers"], 6)} for name, value in groups.items()),
        key=lambda row: (-row["registers"], row["group"]))
    weighted = sum(enable[gate] * len(members) for gate, members in gated_by.items())
    gated_count = sum(len(members) for members in gated_by.values())

    ungated = collections.defaultdict(list)
    ungated_clocks = collections.defaultdict(set)
    for inst in registers:
        if gate_of[inst]:
            continue
        key = f"{inst}.D"
        if key not in activity:
            fail(f"activity holds no rate for {key}")
        ungated[group_name(inst)].append(activity[key][0] * periods[clock_of[inst]])
        ungated_clocks[group_name(inst)].add(clock_of[inst])
    ungated_groups = sorted(
        ({"group": name, "registers": len(rates), "toggle": round(sum(rates) / len(rates), 6),
          "clock": sorted(ungated_clocks[name])} for name, rates in ungated.items()),
        key=lambda row: (-row["registers"], row["group"]))
    ungated_all = [rate for rates in ungated.values() for rate in rates]

    for clock, period in periods.items():
        if clock in activity:
            per_cycle = activity[clock][0] * period
            check(f"clock_rate/{clock}", abs(per_cycle - 2.0) < 0.01,
                  f"{clock} makes {per_cycle:.3f} transitions a cycle of {period * 1e12:.0f} ps in the activity")
        else:
            check(f"clock_rate/{clock}", False, f"activity holds no rate for port {clock}")

    # hold repair cells
    hold_rows = collections.defaultdict(new_row)
    for inst in sorted(inst for inst, value in origin.items() if value == "hold"):
        if kinds[inst] != "buffer":
            fail(f"hold cell {inst} is a {components[inst]}, not a buffer")
        key = (hold_source(design, origin, inst), hold_sink(design, origin, inst))
        add_power(hold_rows[key], power[inst][1])

    # origins by stage
    netlist = read_netlist_cells(synth / "pistachio_dru.v", lef)
    counts = read_counts(synth / "counts.txt")
    synth_cells = {name: master for name, master in netlist.items()
                   if lef[master]["class"] != "BLOCK"}
    check("synth_cells", len(synth_cells) == counts["cells"],
          f"{len(synth_cells)} standard cells in the netlist, counts.txt gives {counts['cells']:.0f}")
    synth_flops = sum(1 for master in synth_cells.values() if base_cell(master).startswith(("DFF", "SDF")))
    check("synth_flops", synth_flops == counts["flops"],
          f"{synth_flops} registers in the netlist, counts.txt gives {counts['flops']:.0f}")

    def standard(cells):
        return {name: master for name, master in cells.items()
                if not master.startswith(PHYSICAL) and lef[master]["class"] != "BLOCK"}

    def addition_origin(name, master):
        if name in scan_tree:
            return "scan_tree"
        kind = "tie" if base_cell(master).startswith("TIE") else "other"
        value = origin_of(name, master, kind)
        if value == "synth":
            fail(f"{name} was added in layout but carries a synthesized name")
        return value

    stage_rows = []
    previous = synth_cells
    previous_name = "synthesis"
    added_total = collections.Counter()
    for path in stages:
        cells = standard(components if path == final else read_components(path))
        added = sorted(set(cells) - set(previous))
        removed = sorted(set(previous) - set(cells))
        resized = [name for name in cells if name in previous and cells[name] != previous[name]]
        by_origin = collections.Counter(addition_origin(name, cells[name]) for name in added)
        removed_origin = collections.Counter(
            "synth" if re.fullmatch(r"_\d+_", name) or prefix_unit(name)
            else addition_origin(name, previous[name]) for name in removed)
        resized_origin = collections.Counter(
            "synth" if re.fullmatch(r"_\d+_", name) or prefix_unit(name)
            else addition_origin(name, cells[name]) for name in resized)
        added_total.update(by_origin)
        stage_rows.append({
            "stage": path.stem, "after": previous_name, "cells": len(cells),
            "added": dict(sorted(by_origin.items())), "removed": len(removed),
            "removed_origin": dict(sorted(removed_origin.items())),
            "resized": len(resized), "resized_origin": dict(sorted(resized_origin.items())),
        })
        previous = cells
        previous_name = path.stem
    routed = standard(components)
    removed_total = sum(row["removed"] for row in stage_rows)
    check("stage_balance", len(synth_cells) + sum(added_total.values()) - removed_total == len(routed),
          f"{len(synth_cells)} synthesized, {sum(added_total.values())} added and {removed_total} "
          f"removed by the stages give {len(synth_cells) + sum(added_total.values()) - removed_total}, "
          f"the finished DEF holds {len(routed)}")
    routed_origin = collections.Counter(origin[name] if origin[name] != "gate" else "synth"
                                        for name in routed)
    check("routed_cells", len(routed) == figures.get("placed_cells"),
          f"{len(routed)} standard cells in {final.name} without fill, decap, tap and macros; "
          f"sign-off placed_cells is {figures.get('placed_cells')}")

    # sign-off figures
    table_mw = {part: mw(table[part]) for part in POWER_PARTS}
    macros = [inst for inst, kind in kinds.items() if kind == "macro"]
    configured = figures["power_mw"] - table["total"] * 1000.0
    for part in ("internal", "switching", "leakage"):
        key = f"{part}_power_mw"
        if key in figures:
            check(f"table_{part}", abs(figures[key] - table[part] * 1000.0) < 0.01,
                  f"table {table[part] * 1000:.3f} mW, sign-off {key} {figures[key]:.3f} mW")
        else:
            check(f"table_{part}", False, f"report.json holds no {key}")
    groups_mw = {
        "clock_power_mw": sum(power[inst][1]["total"] for inst in components
                              if inst in buffers or kinds[inst] == "gate"),
        "sequential_power_mw": sum(power[inst][1]["total"] for inst in components
                                   if kinds[inst] in ("register", "latch")),
        "macro_power_mw": sum(power[inst][1]["total"] for inst in macros) + configured / 1000.0,
    }
    groups_mw["combinational_power_mw"] = (table["total"] + configured / 1000.0 - sum(groups_mw.values()))
    for key, watts in groups_mw.items():
        if key in figures:
            check(f"group_{key.split('_')[0]}", abs(figures[key] - watts * 1000.0) < 0.001,
                  f"{watts * 1000:.3f} mW here, sign-off {key} {figures[key]:.3f} mW")
        else:
            check(f"group_{key.split('_')[0]}", False, f"report.json holds no {key}")
    check("routed_flops", len(registers) == counts["flops"],
          f"{len(registers)} registers in {final.name}, counts.txt gives {counts['flops']:.0f}")

    return {
        "generated_by": GENERATOR,
        "schema": SCHEMA,
        "label": args.label,
        "run": args.run,
        "inputs": {
            "layout": str(layout),
            "signoff": str(signoff),
            "synth": str(synth),
            "final_def": final.name,
            "final_def_sha256": final_hash,
            "signoff_name": report.get("name"),
            "signoff_verdict": report.get("verdict"),
        },
        "clocks": {clock: round(period * 1e12, 3) for clock, period in periods.items()},
        "power": {
            "signoff_mw": round(figures["power_mw"], 6),
            "table_mw": table_mw,
            "macros": len(macros),
            "macro_configured_mw": round(configured, 6),
            "macro_configured_each_mw": round(configured / len(macros), 6) if macros else 0.0,
        },
        "units": {key: finish_row(unit_rows[key]) for key, _ in UNITS if key in unit_rows},
        "attribution": dict(sorted(attributed.items())),
        "units_with_added": {
            key: {share: mw(share_rows[key][share]) for share, _ in ADDED_SHARES}
            | {"cells": int(share_rows[key]["cells"])}
            for key, _ in UNITS if key in share_rows},
        "classes": {key: finish_row(class_rows[key]) for key, _ in CLASSES if key in class_rows},
        "clock_tree": {
            "buffers": len(buffers),
            "by_class": dict(sorted(collections.Counter(tree_class.values()).items())),
            "by_clock": dict(sorted(collections.Counter(p["clock"] for p in buffers.values()).items())),
            "macro_clock_pins": len(macro_pins),
        },
        "origins": {
            "synthesized": len(synth_cells),
            "routed": len(routed),
            "macros": len(macros),
            "physical": sum(1 for kind in kinds.values() if kind == "physical"),
            "instances": len(components),
            "added": dict(sorted(added_total.items())),
            "routed_by_origin": dict(sorted(routed_origin.items())),
            "stages": stage_rows,
        },
        "gating": {
            "gates": len(all_gates),
            "gates_with_registers": len(gated_by),
            "registers": len(registers),
            "gated": gated_count,
            "ungated": len(registers) - gated_count,
            "enable_mean": round(weighted / gated_count, 6) if gated_count else None,
            "ungated_toggle_mean": round(sum(ungated_all) / len(ungated_all), 6) if ungated_all else None,
            "sizes": {str(size): gates for size, gates in sorted(sizes.items())},
            "groups": gated_groups,
            "ungated_groups": ungated_groups[:UNGATED_ROWS],
            "ungated_group_count": len(ungated_groups),
        },
        "hold": {
            "rows": [{"source": source, "sink": sink} | finish_row(row)
                     for (source, sink), row in sorted(hold_rows.items())],
        },
        "checks": checks,
    }


# ---------------------------------------------------------------------------
# Document
# ---------------------------------------------------------------------------

MISSING = "n/a"
NUMERIC = re.compile(r"^(n/a|-?[\d,]+(\.\d+)?( %)?)?$")


def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False, break_long_words=False)


def number(value, digits=3):
    if value is None:
        return MISSING
    return f"{value:,.{digits}f}"


def count(value):
    return MISSING if value is None else f"{int(value):,}"


def simple_table(stub, builds, columns, rows):
    """Simple table with one group of columns for each build."""
    groups = [f"{build['label']} ({build['run']})" for build in builds]
    header = [stub] + [title for _ in builds for title in columns]
    lines = [[label] + values for label, values in rows]
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    right = [False] + [all(NUMERIC.match(str(line[index])) for line in lines)
                       for index in range(1, len(header))]
    span = len(columns)
    for index, group in enumerate(groups):
        first = 1 + index * span
        width = sum(widths[first:first + span]) + span - 1
        if width < len(group):
            widths[first + span - 1] += len(group) - width

    def group_width(index):
        first = 1 + index * span
        return sum(widths[first:first + span]) + span - 1

    def cells(values):
        text = []
        for index, value in enumerate(values):
            value = str(value)
            text.append(value.rjust(widths[index]) if right[index] else value.ljust(widths[index]))
        return " ".join(text).rstrip()

    border = " ".join("=" * width for width in widths)
    spans = " ".join(["-" * widths[0]] + ["-" * group_width(index) for index in range(len(builds))])
    titles = " ".join(["Build".ljust(widths[0])]
                      + [group.ljust(group_width(index)) for index, group in enumerate(groups)])
    out = [border, titles.rstrip(), spans, cells(header), border]
    out += [cells(line) for line in lines]
    out.append(border)
    return "\n".join(out)


def lookup(builds, getter):
    return [getter(build) for build in builds]


def runs_named(builds):
    names = [f"{build['run']} ({build['label']})" for build in builds]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def known_keys(builds, section, keys, getter):
    for build in builds:
        for key in getter(build):
            if key not in keys:
                fail(f"summary of {build['label']} holds {section} {key}, which the tables do not know")


def power_columns(row):
    return [count(row["cells"])] + [number(row[part]) for part in POWER_PARTS]


def render_units(builds):
    known_keys(builds, "unit", dict(UNITS),
               lambda build: list(build["units"]) + list(build["units_with_added"]))
    rows = []
    for key, label in UNITS:
        if not any(key in build["units"] for build in builds):
            continue
        values = []
        for build in builds:
            row = build["units"].get(key)
            values += power_columns(row) if row else [MISSING] * 5
        rows.append((label, values))
    table, configured, signoff = [], [], []
    for build in builds:
        power = build["power"]
        cells = sum(row["cells"] for row in build["units"].values())
        table += [count(cells)] + [number(power["table_mw"][part]) for part in POWER_PARTS]
        configured += [""] * 4 + [number(power["macro_configured_mw"])]
        signoff += [""] * 4 + [number(power["signoff_mw"])]
    rows += [("Power table", table), ("Macros, configured", configured), ("Sign-off total", signoff)]
    text = [paragraph(f"Table 1 gives the power of each unit of run {runs_named(builds)} in mW. "
                      f"The cells column counts every instance but fill, decap and tap cells, the "
                      f"macros included."), "",
            simple_table("Unit", builds, ["Cells", "Internal", "Switching", "Leakage", "Total"], rows), ""]
    for build in builds:
        power = build["power"]
        ways = build["attribution"]
        text += [paragraph(
            f"In {build['label']} the {power['macros']} macros add {power['macro_configured_mw']:.2f} mW "
            f"({power['macro_configured_each_mw']:.2f} mW each) to the {power['table_mw']['total']:.2f} mW "
            f"of the power table, which gives the sign-off figure of {power['signoff_mw']:.2f} mW. "
            f"Of the other instances, {ways.get('own', 0):,} carry their unit in their name, "
            f"{ways.get('forward', 0):,} take it from their fanout, {ways.get('backward', 0):,} from "
            f"their drivers and {ways.get('none', 0):,} find none."), ""]
    rows = []
    for key, label in FUNCTIONAL + [("unattributed", "Not attributed")]:
        if not any(key in build["units_with_added"] for build in builds):
            continue
        values = []
        for build in builds:
            row = build["units_with_added"].get(key)
            values += [number(row[share]) if row else MISSING for share, _ in ADDED_SHARES]
        rows.append((label, values))
    text += [paragraph("Table 2 gives the total power of each unit in mW with the cells of layout "
                       "added to the units they drive."), "",
             simple_table("Unit", builds, [title for _, title in ADDED_SHARES], rows)]
    return "\n".join(text)


def render_classes(builds):
    known_keys(builds, "class", dict(CLASSES), lambda build: build["classes"])
    rows = []
    for key, label in CLASSES:
        if not any(key in build["classes"] for build in builds):
            continue
        values = []
        for build in builds:
            row = build["classes"].get(key)
            if row:
                share = 100.0 * row["total"] / build["power"]["table_mw"]["total"]
                values += power_columns(row) + [f"{share:.1f} %"]
            else:
                values += [MISSING] * 6
        rows.append((label, values))
    values = []
    for build in builds:
        table = build["power"]["table_mw"]
        cells = sum(row["cells"] for row in build["classes"].values())
        values += [count(cells)] + [number(table[part]) for part in POWER_PARTS] + ["100.0 %"]
    rows.append(("Power table", values))
    columns = ["Cells", "Internal", "Switching", "Leakage", "Total", "Share"]
    text = [paragraph(f"Table 3 divides the power table of run {runs_named(builds)} by cell class, "
                      f"in mW."), "", simple_table("Class", builds, columns, rows)]
    for build in builds:
        tree = build["clock_tree"]
        split = tree["by_class"]
        text += ["", paragraph(
            f"In {build['label']} the clock tree holds {tree['buffers']:,} buffers, of which "
            f"{split.get('tree_root', 0):,} are at the root and in branches, "
            f"{split.get('tree_gate_leaf', 0):,} drive clock gates, "
            f"{split.get('tree_ungated', 0):,} drive ungated registers, "
            f"{split.get('tree_gated', 0):,} are behind clock gates and "
            f"{split.get('tree_macro', 0):,} drive the {tree['macro_clock_pins']} macro clock pins.")]
    return "\n".join(text)


def render_origins(builds):
    known_keys(builds, "origin", dict(ORIGINS),
               lambda build: [key for stage in build["origins"]["stages"]
                              for key in list(stage["added"]) + list(stage["removed_origin"])
                              + list(stage["resized_origin"])])
    labels = dict(ORIGINS)
    rows = [("Synthesized", [count(v) for v in lookup(builds, lambda b: b["origins"]["synthesized"])])]
    for key, label in ORIGINS:
        values = lookup(builds, lambda b: b["origins"]["added"].get(key, 0))
        if any(values):
            rows.append((f"Added, {label.lower()}", [count(v) for v in values]))
    for key, label in ORIGINS:
        values = lookup(builds, lambda b: sum(stage["removed_origin"].get(key, 0)
                                              for stage in b["origins"]["stages"]))
        if any(values):
            rows.append((f"Removed, {label.lower()}", [count(v) for v in values]))
    rows.append(("Routed", [count(v) for v in lookup(builds, lambda b: b["origins"]["routed"])]))
    text = [paragraph(f"Table 4 counts the standard cells of run {runs_named(builds)} from the "
                      f"synthesized netlist to the finished layout, by origin."), "",
            simple_table("Cells", builds, ["Count"], rows), ""]
    for build in builds:
        origins = build["origins"]
        text += [paragraph(
            f"In {build['label']} the finished DEF holds {origins['instances']:,} instances. "
            f"Without its {origins['physical']:,} fill, decap and tap cells and its "
            f"{origins['macros']} macros, {origins['routed']:,} standard cells remain."), ""]
    short = {"clock_tree": "Tree", "scan_tree": "Scan en", "lockup": "Lockup", "ports": "Ports",
             "setup_buffer": "Setup", "setup_remap": "Remap", "hold": "Hold", "slew": "Slew",
             "tie": "Tie"}
    for build in builds:
        stages = build["origins"]["stages"]
        present = [key for key, _ in ORIGINS if any(key in stage["added"] for stage in stages)]
        columns = [short.get(key, labels[key]) for key in present] + ["Removed", "Resized", "Cells"]
        rows = []
        for stage in stages:
            values = [count(stage["added"].get(key, 0)) for key in present]
            values += [count(stage["removed"]), count(stage["resized"]), count(stage["cells"])]
            rows.append((stage["stage"], values))
        text += [paragraph(
            f"Table 5 ({build['label']}) gives the cells that each stage of run {build['run']} adds, "
            f"by origin, with the cells that it removes and resizes and the count after it. The "
            f"columns of added cells follow the rows of Table 4 (Setup holds the setup repair "
            f"buffers and Remap the remapped gates)."), "",
            simple_table("Stage", [build], columns, rows), ""]
    return "\n".join(text).rstrip()


def size_label(low, high):
    if low == high:
        return f"{low}"
    return f"{low} or more" if high is None else f"{low} to {high}"


def render_gating(builds):
    def share(build):
        gating = build["gating"]
        return f"{100.0 * gating['gated'] / gating['registers']:.1f} %"

    rows = [
        ("Clock gates", [count(v) for v in lookup(builds, lambda b: b["gating"]["gates"])]),
        ("Gates that clock registers",
         [count(v) for v in lookup(builds, lambda b: b["gating"]["gates_with_registers"])]),
        ("Registers", [count(v) for v in lookup(builds, lambda b: b["gating"]["registers"])]),
        ("Registers behind clock gates", [count(v) for v in lookup(builds, lambda b: b["gating"]["gated"])]),
        ("Registers not gated", [count(v) for v in lookup(builds, lambda b: b["gating"]["ungated"])]),
        ("Gated share", lookup(builds, share)),
        ("Mean enable of gated registers",
         [number(v) for v in lookup(builds, lambda b: b["gating"]["enable_mean"])]),
        ("Mean D toggles a cycle, not gated",
         [number(v) for v in lookup(builds, lambda b: b["gating"]["ungated_toggle_mean"])]),
    ]
    text = [paragraph(f"Table 6 sums up the clock gating of run {runs_named(builds)}. The mean enable "
                      f"is weighted by registers."), "",
            simple_table("Figure", builds, ["Value"], rows), ""]

    rows = []
    for low, high in SIZE_BUCKETS:
        values = lookup(builds, lambda b: sum(gates for size, gates in b["gating"]["sizes"].items()
                                              if int(size) >= low and (high is None or int(size) <= high)))
        if any(values):
            rows.append((size_label(low, high), [count(v) for v in values]))
    text += [paragraph("Table 7 gives the number of clock gates by the number of registers that each "
                       "gate clocks."), "",
             simple_table("Registers", builds, ["Gates"], rows), ""]

    order = []
    for build in builds:
        for row in build["gating"]["groups"]:
            if row["group"] not in order:
                order.append(row["group"])
    shown = order[:GROUP_ROWS]
    rows = []
    for group in shown:
        values = []
        for build in builds:
            row = next((item for item in build["gating"]["groups"] if item["group"] == group), None)
            values += [count(row["gates"]), count(row["registers"]), number(row["enable"])] if row else [MISSING] * 3
        rows.append((group, values))
    rest = []
    for build in builds:
        others = [row for row in build["gating"]["groups"] if row["group"] not in shown]
        registers = sum(row["registers"] for row in others)
        enable = sum(row["enable"] * row["registers"] for row in others) / registers if registers else None
        rest += [count(sum(row["gates"] for row in others)), count(registers), number(enable)]
    if len(order) > len(shown):
        rows.append(("Other groups", rest))
    text += [paragraph(
        f"Table 8 gives, for the {GROUP_ROWS} largest groups of gated registers, the gates that clock "
        f"the group, its registers and their mean enable. A gate that clocks two groups is counted "
        f"in both."), "",
        simple_table("Register group", builds, ["Gates", "Registers", "Enable"], rows), ""]

    order = []
    for build in builds:
        for row in build["gating"]["ungated_groups"]:
            if row["group"] not in order:
                order.append(row["group"])
    rows = []
    for group in order:
        values = []
        for build in builds:
            row = next((item for item in build["gating"]["ungated_groups"] if item["group"] == group), None)
            values += [", ".join(row["clock"]), count(row["registers"]), number(row["toggle"])] \
                if row else [MISSING] * 3
        rows.append((group, values))
    text += [paragraph(f"Table 9 lists the {UNGATED_ROWS} largest groups of registers that no gate "
                       f"clocks, with the mean number of transitions of their D pins in a cycle of "
                       f"their clock."), "",
             simple_table("Register group", builds, ["Clock", "Registers", "Toggles"], rows)]
    return "\n".join(text)


def render_hold(builds):
    sources = dict(HOLD_SOURCES)
    sinks = dict(HOLD_SINKS)
    known_keys(builds, "hold source", sources, lambda b: [row["source"] for row in b["hold"]["rows"]])
    known_keys(builds, "hold sink", sinks, lambda b: [row["sink"] for row in b["hold"]["rows"]])
    source_order = [key for key, _ in HOLD_SOURCES]
    sink_order = [key for key, _ in HOLD_SINKS]
    keys = sorted({(row["source"], row["sink"]) for build in builds for row in build["hold"]["rows"]},
                  key=lambda key: (source_order.index(key[0]), sink_order.index(key[1])))
    rows = []
    for source, sink in keys:
        values = []
        for build in builds:
            row = next((item for item in build["hold"]["rows"]
                        if item["source"] == source and item["sink"] == sink), None)
            values += [count(row["cells"]), number(row["total"])] if row else [MISSING] * 2
        rows.append((f"{sources[source]} to {sinks[sink]}", values))
    values = []
    for build in builds:
        values += [count(sum(row["cells"] for row in build["hold"]["rows"])),
                   number(sum(row["total"] for row in build["hold"]["rows"]))]
    rows.append(("All hold cells", values))
    text = [paragraph(f"Table 10 sorts the hold repair cells of run {runs_named(builds)} by the source "
                      f"and the final sink of their chains, with their total power in mW."), "",
            simple_table("Source to sink", builds, ["Cells", "Total"], rows)]
    return "\n".join(text)


def render_checks(builds):
    names = []
    for build in builds:
        for item in build["checks"]:
            if item["name"] not in names:
                names.append(item["name"])
    rows = []
    for name in names:
        values = []
        for build in builds:
            item = next((entry for entry in build["checks"] if entry["name"] == name), None)
            values += [item["status"], item["text"]] if item else ["not run", ""]
        rows.append((name, values))
    text = [paragraph(f"Table 11 lists the checks that the generator made on the inputs of run "
                      f"{runs_named(builds)}."), "",
            simple_table("Check", builds, ["Result", "Figures"], rows)]
    return "\n".join(text)


SECTIONS = {
    "units": render_units,
    "classes": render_classes,
    "origins": render_origins,
    "gating": render_gating,
    "hold": render_hold,
    "checks": render_checks,
}


def load_summary(path):
    try:
        summary = json.load(open(need(path)))
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    if summary.get("generated_by") != GENERATOR or summary.get("schema") != SCHEMA:
        fail(f"{path} is not a summary of {GENERATOR} schema {SCHEMA}")
    failed = [item["name"] for item in summary["checks"] if item["status"] != "pass"]
    if failed:
        print(f"power_tables: {path} holds failed checks: {', '.join(failed)}", file=sys.stderr)
    return summary


def render(args):
    builds = [load_summary(path) for path in args.summaries]
    path = need(args.doc)
    text = path.read_text()
    for name, function in SECTIONS.items():
        begin = f".. generated by {GENERATOR}: begin {name}"
        end = f".. generated by {GENERATOR}: end {name}"
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{path} must hold exactly one pair of markers for section {name}")
        body = function(builds)
        text = pattern.sub(lambda _: f"{begin}\n\n{body}\n\n{end}", text)
    path.write_text(text)
    print(f"power_tables: {path} rendered from {len(builds)} summaries")


def write_summary(args):
    summary = summarize(args)
    failed = [item for item in summary["checks"] if item["status"] != "pass"]
    for item in failed:
        print(f"power_tables: check {item['name']} failed: {item['text']}", file=sys.stderr)
    if failed and not args.keep_failed:
        print(f"power_tables: FAIL, {len(failed)} checks failed, {args.out} not written", file=sys.stderr)
        return 1
    Path(args.out).write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    print(f"power_tables: {args.out} written, {summary['power']['table_mw']['total']:.3f} mW in the "
          f"power table and {len(summary['checks'])} checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of a routed build by unit, class and origin.")
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("summary", help="write the JSON summary of one build")
    summary.add_argument("--label", required=True, help="release label, such as 2.0")
    summary.add_argument("--run", required=True, help="run that made the build, as in runs/runs.csv")
    summary.add_argument("--layout", required=True, help="folder of the stage DEFs")
    summary.add_argument("--signoff", required=True, help="sign-off folder of one grade")
    summary.add_argument("--synth", help="synthesis folder (default: synth beside the layout folder)")
    summary.add_argument("--lef-dir", help="ASAP7 LEF folder (default: $FLOW_HOME/platforms/asap7/lef)")
    summary.add_argument("--out", required=True, help="summary to write (JSON)")
    summary.add_argument("--keep-failed", action="store_true",
                         help="exit 0 though a reconciliation check failed")
    document = commands.add_parser("render", help="rewrite the generated sections of the document")
    document.add_argument("--doc", required=True, help="document with the section markers")
    document.add_argument("summaries", nargs="+", help="summaries, one a build, in column order")
    args = parser.parse_args()
    try:
        if args.command == "summary":
            return write_summary(args)
        render(args)
        return 0
    except Failure as error:
        print(f"power_tables: FAIL, {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"power_tables: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
