#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys


class InputError(Exception):
    pass


# KIT CELLS
# ASAP7 cells end in their threshold voltage and name their outputs by these
# pins. Any other cell is a macro or a hardened block, whose pin directions
# are taken from the nets that they share with kit cells and ports.
KIT_CELL = re.compile(r"_ASAP7_75t_(?:R|L|SL|SRAM)$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER_OUTPUTS = ("Q", "QN")

REPORT_FIGURES = (
    "power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "leakage_power_mw",
    "macro_power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "workload_ns",
)
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The main clock's port must toggle at twice the given rate within this share.
CLOCK_TOLERANCE = 0.01


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# SIGN-OFF REPORT

def read_report(path):
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no table of figures")
    missing = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float)) or isinstance(figures.get(key), bool)]
    if missing:
        raise InputError(f"{path}: figures missing or not numbers: {', '.join(missing)}")
    return report.get("top"), {key: float(figures[key]) for key in REPORT_FIGURES}


# INSTANCE POWER TABLE

def read_instances(path):
    table = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise InputError(f"{path}:1: the header is not {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(POWER_COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a power field is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: a power field is negative or not finite")
            # The timer rounds each part to single precision.
            if abs(internal + switching + leakage - total) > 1e-5 * total + 1e-18:
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in table:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            table[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not table:
        raise InputError(f"{path}: no instances")
    return table


# ACTIVITY

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\\[\]$]|\\.)+)\)" \{(\S+) (\S+)\}')
# The closing loop applies the table. Its name mapping (backslashes dropped,
# slashes made dots) is the one that the lookups below assume, so a loop of
# another form is an error.
APPLY_LINES = (
    re.compile(r"foreach \{objects setter\} \[list \[get_pins -hierarchical \*\] \S+ \[get_ports \*\] \S+\] \{"),
    re.compile(r"foreach object \$objects \{"),
    re.compile(r"set name \[string map \{\\\\ \{\} / \.\} \[get_full_name \$object\]\]"),
    re.compile(r"if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}"),
    re.compile(r"\}"),
    re.compile(r"\}"),
)


def read_activity(path):
    activity = {}
    apply_line = 0
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if apply_line == 0:
                match = ACTIVITY_LINE.fullmatch(text)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    try:
                        toggles = float(match.group(2))
                        duty = float(match.group(3))
                    except ValueError:
                        raise InputError(f"{path}:{number}: the activity of {name} is not two numbers")
                    if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
                        raise InputError(f"{path}:{number}: the activity of {name} is out of range")
                    if name in activity:
                        raise InputError(f"{path}:{number}: {name} is set twice")
                    activity[name] = (toggles, duty)
                    continue
            if apply_line < len(APPLY_LINES) and APPLY_LINES[apply_line].fullmatch(text):
                apply_line += 1
                continue
            raise InputError(f"{path}:{number}: cannot parse: {text[:120]}")
    if apply_line != len(APPLY_LINES):
        raise InputError(f"{path}: the loop that applies the activity is missing or cut short")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# NETLIST READING

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:]))",
    re.S,
)


class Instance:
    __slots__ = ("name", "cell", "pins", "kind", "unit", "power", "outputs", "inputs")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.kind = None
        self.unit = None
        self.power = None
        self.outputs = []
        self.inputs = []


class Port:
    __slots__ = ("name", "direction", "kind")

    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.kind = "port"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ambiguous_nets = []


def tokens(path):
    with open_input(path) as handle:
        text = handle.read()
    position = 0
    end = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise InputError(f"{path}:{line}: cannot parse: {text[position:position + 40].strip()}")
            return
        position = match.end()
        if match.group(1):
            continue
        if match.group(2) is not None:
            yield "name", match.group(2), match.start(2)
        elif match.group(3) is not None:
            yield "name", match.group(3), match.start(3)
        elif match.group(4) is not None:
            yield "number", match.group(4), match.start(4)
        else:
            yield "mark", match.group(5), match.start(5)
        if position >= end:
            return


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.ahead = None
        self.ranges = {}

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", None, -1))
        return self.ahead

    def take(self, kind=None, value=None):
        token = self.peek()
        self.ahead = None
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise InputError(f"{self.path}: expected {value or kind}, found {token[1]!r} at byte {token[2]}")
        return token[1]

    def range(self):
        self.take("mark", "[")
        high = int(self.take("number"))
        self.take("mark", ":")
        low = int(self.take("number"))
        self.take("mark", "]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value, _ = self.peek()
        if kind == "mark" and value == "{":
            self.take()
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take()
                nets += self.expression()
            self.take("mark", "}")
            return nets
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value else 32
            return [None] * width
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
                self.take("mark", "]")
                return self.bits(name, high, low)
            self.take("mark", "]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]


def read_netlist(path):
    netlist = Netlist(path)
    parser = Parser(path)
    parser.take("name", "module")
    netlist.module = parser.take("name")
    parser.take("mark", "(")
    while parser.peek()[1] != ")":
        parser.take("name")
        if parser.peek()[1] == ",":
            parser.take()
    parser.take("mark", ")")
    parser.take("mark", ";")

    while True:
        kind, word, where = parser.peek()
        if kind == "end":
            raise InputError(f"{path}: no endmodule")
        if word == "endmodule":
            parser.take()
            break
        if word in ("input", "output", "inout", "wire"):
            parser.take()
            span = parser.range() if parser.peek()[1] == "[" else None
            while True:
                name = parser.take("name")
                if span:
                    parser.ranges[name] = span
                if word != "wire":
                    for bit in parser.bits(name, *span) if span else [name]:
                        netlist.ports[bit] = Port(bit, word)
                if parser.peek()[1] != ",":
                    break
                parser.take()
            parser.take("mark", ";")
            continue
        if word in ("assign", "module", "reg", "supply0", "supply1", "tri"):
            raise InputError(f"{path}: '{word}' at byte {where} is not read by this script, which takes one flat cell netlist")
        cell = parser.take("name")
        name = parser.take("name")
        if name in netlist.instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instance = Instance(name, cell)
        parser.take("mark", "(")
        while parser.peek()[1] != ")":
            parser.take("mark", ".")
            pin = parser.take("name")
            parser.take("mark", "(")
            nets = [] if parser.peek()[1] == ")" else parser.expression()
            parser.take("mark", ")")
            concatenated = len(nets) != 1
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if concatenated else pin
                if net is not None:
                    instance.pins[bit] = net
            if parser.peek()[1] == ",":
                parser.take()
        parser.take("mark", ")")
        parser.take("mark", ";")
        netlist.instances[name] = instance
    if parser.peek()[0] != "end":
        raise InputError(f"{path}: more than one module; this script takes one flat cell netlist")
    connect(netlist)
    return netlist


def connect(netlist):
    def drive(net, driver):
        if net in netlist.drivers:
            raise InputError(f"{netlist.path}: net {net} has two drivers")
        netlist.drivers[net] = driver

    for port in netlist.ports.values():
        if port.direction == "inout":
            raise InputError(f"{netlist.path}: inout port {port.name} is not read by this script")
        if port.direction == "input":
            drive(port.name, (port, None))
        else:
            netlist.loads[port.name].append((port, None))

    undecided = collections.defaultdict(list)
    for instance in netlist.instances.values():
        kit = KIT_CELL.search(instance.cell) is not None
        for pin, net in instance.pins.items():
            if not kit:
                undecided[net].append((instance, pin))
            elif pin in KIT_OUTPUTS:
                drive(net, (instance, pin))
                instance.outputs.append(pin)
            else:
                netlist.loads[net].append((instance, pin))
                instance.inputs.append(pin)

    # Macro pins
    # A net that no kit cell or input port drives is driven by its one macro
    # pin. With several macro pins and no other driver the direction is not
    # known, and the net is listed.
    for net, pins in undecided.items():
        if net not in netlist.drivers and len(pins) == 1:
            instance, pin = pins[0]
            drive(net, (instance, pin))
            instance.outputs.append(pin)
            continue
        if net not in netlist.drivers:
            netlist.ambiguous_nets.append(net)
        for instance, pin in pins:
            netlist.loads[net].append((instance, pin))
            instance.inputs.append(pin)


# CLASSIFICATION

def classify(netlist):
    for instance in netlist.instances.values():
        if not KIT_CELL.search(instance.cell):
            instance.kind = "macro"
        elif not instance.pins:
            instance.kind = "physical"
        elif instance.cell.startswith("ICG"):
            instance.kind = "gate"
        elif "CLK" in instance.pins and any(pin in instance.pins for pin in REGISTER_OUTPUTS):
            instance.kind = "register"
        else:
            instance.kind = "logic"


def clock_root(netlist, instance):
    net = instance.pins["CLK"]
    seen = set()
    while True:
        if net in seen:
            raise InputError(f"the clock of {instance.name} runs in a loop")
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise InputError(f"the clock pin of {instance.name} is on net {net}, which nothing drives")
        source, pin = driver
        if source.kind == "port":
            return source.name
        if source.kind == "gate":
            net = source.pins.get("CLK")
        elif source.kind == "logic" and len(source.inputs) == 1 and len(source.outputs) == 1:
            net = source.pins[source.inputs[0]]
        else:
            raise InputError(
                f"the clock of {instance.name} comes from {source.cell} {source.name}, "
                "which is not a buffer, an inverter or a clock gate; this script does not trace it"
            )
        if net is None:
            raise InputError(f"the clock gate {source.name} has no clock input")


class ClockTree:
    def __init__(self):
        self.cells = {}          # clock buffer or gate name: root port
        self.parent = {}         # sink or clock cell name: the clock cell that drives it, None at a root
        self.sinks = []          # (instance, pin) of register and macro clock pins
        self.as_data = []        # (instance, pin) that take a clock on a data pin
        self.outputs = []        # output ports on a clock net
        self.multiple_inputs = []
        self.root_of = {}        # sink key: root port


def trace_clocks(netlist, roots):
    tree = ClockTree()
    for root in sorted(roots):
        stack = [(root, None)]
        while stack:
            net, driver = stack.pop()
            for load, pin in netlist.loads.get(net, ()):
                if load.kind == "port":
                    tree.outputs.append(load.name)
                elif load.kind == "register":
                    if pin == "CLK":
                        tree.parent[load.name] = driver
                        tree.sinks.append((load, pin))
                        tree.root_of[load.name] = root
                    else:
                        tree.as_data.append((load, pin))
                elif load.kind == "macro":
                    key = f"{load.name}.{pin}"
                    tree.parent[key] = driver
                    tree.sinks.append((load, pin))
                    tree.root_of[key] = root
                elif load.kind == "gate" and pin != "CLK":
                    tree.as_data.append((load, pin))
                elif load.kind in ("gate", "logic"):
                    if load.name in tree.cells:
                        if tree.cells[load.name] != root:
                            raise InputError(f"clock cell {load.name} is reached from both {tree.cells[load.name]} and {root}")
                        continue
                    tree.cells[load.name] = root
                    tree.parent[load.name] = driver
                    if load.kind == "logic" and len(load.inputs) > 1:
                        tree.multiple_inputs.append(load)
                    for output in load.outputs:
                        stack.append((load.pins[output], load.name))
    return tree


def sink_key(instance, pin):
    return instance.name if instance.kind == "register" else f"{instance.name}.{pin}"


def apportion_clock(netlist, tree):
    counts = collections.Counter()
    for instance, pin in tree.sinks:
        cell = tree.parent[sink_key(instance, pin)]
        while cell is not None:
            counts[cell] += 1
            cell = tree.parent[cell]
    share = {}
    for instance, pin in tree.sinks:
        key = sink_key(instance, pin)
        buffers = gates = 0.0
        nearest_gate = None
        cell = tree.parent[key]
        while cell is not None:
            owner = netlist.instances[cell]
            part = owner.power[4] / counts[cell]
            if owner.kind == "gate":
                gates += part
                nearest_gate = nearest_gate or owner
            else:
                buffers += part
            cell = tree.parent[cell]
        share[key] = (instance, buffers, gates, nearest_gate)
    idle = [netlist.instances[cell] for cell in tree.cells if counts[cell] == 0]
    return share, idle


# UNITS
# Registers, clock gates and macros take their unit from the first level of
# their name, and those at the level's top take the module's name. A
# combinational cell goes to the unit that holds most of the register, gate
# and macro inputs that its output cone reaches. Where the cone reaches none,
# or two units equally, it goes by the same vote to the unit of the
# registers and macros that drive its input cone, and else stays unassigned.
UNASSIGNED = "(unassigned)"


def name_unit(netlist, instance):
    if "." in instance.name:
        return instance.name.split(".", 1)[0]
    if instance.kind == "macro":
        return instance.name
    return netlist.module


def cones(netlist, forward):
    cells = [instance for instance in netlist.instances.values() if instance.kind == "logic" and instance.unit is None]
    memo = {}

    def neighbours(instance):
        if forward:
            for output in instance.outputs:
                yield from netlist.loads.get(instance.pins[output], ())
        else:
            for pin in instance.inputs:
                driver = netlist.drivers.get(instance.pins[pin])
                if driver:
                    yield driver

    for start in cells:
        if start.name in memo:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance.name in memo and not expanded:
                continue
            if not expanded:
                memo[instance.name] = None
                stack.append((instance, True))
                for other, _ in neighbours(instance):
                    if other.kind == "logic" and other.unit is None and other.name not in memo:
                        stack.append((other, False))
                continue
            points = set()
            for other, pin in neighbours(instance):
                if other.kind in ("register", "gate", "macro"):
                    if other.kind == "gate" and not forward:
                        continue
                    points.add((other.name, pin))
                elif other.kind == "logic" and other.unit is None:
                    # A cell still open here closes a loop, and adds nothing.
                    if memo.get(other.name):
                        points |= memo[other.name]
            memo[instance.name] = points
    return memo


def vote(netlist, points):
    tally = collections.Counter(netlist.instances[name].unit for name, _ in points)
    if not tally:
        return None
    ranked = tally.most_common(2)
    if len(ranked) == 2 and ranked[0][1] == ranked[1][1]:
        return None
    return ranked[0][0]


def assign_units(netlist, tree):
    for instance in netlist.instances.values():
        if instance.kind in ("register", "gate", "macro"):
            instance.unit = name_unit(netlist, instance)
        elif instance.kind == "logic" and instance.name in tree.cells:
            instance.kind = "buffer"
        elif instance.kind == "physical":
            instance.unit = "(physical)"
    decided = {}
    for forward in (True, False):
        memo = cones(netlist, forward)
        for name, points in memo.items():
            if name in decided:
                continue
            unit = vote(netlist, points or set())
            if unit:
                decided[name] = (unit, "output cone" if forward else "input cone")
    by_rule = collections.Counter()
    for instance in netlist.instances.values():
        if instance.kind == "logic":
            unit, rule = decided.get(instance.name, (UNASSIGNED, "none"))
            instance.unit = unit
            by_rule[rule] += 1
    return by_rule


# HOLDING REGISTERS

def register_group(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


def pin_activity(activity, instance, pin):
    key = f"{instance.name}.{pin}".replace("/", ".")
    if key not in activity:
        raise InputError(f"no activity for pin {key}")
    return activity[key][0]


def holding(netlist, activity, tree, share, rates):
    registers = []
    for instance in netlist.instances.values():
        if instance.kind != "register":
            continue
        frequency = rates[tree.root_of[instance.name]]
        clock_toggles = pin_activity(activity, instance, "CLK")
        output = next(pin for pin in REGISTER_OUTPUTS if pin in instance.pins)
        output_toggles = pin_activity(activity, instance, output)
        _, buffers, gates, gate = share[instance.name]
        clocked = clock_toggles / 2 / frequency
        changes = output_toggles / frequency
        hold = max(0.0, 1 - changes / clocked) if clocked > 0 else 0.0
        enable = pin_activity(activity, gate, "GCLK") / 2 / frequency if gate else None
        clock_pin = instance.power[1]
        registers.append({
            "register": instance.name,
            "group": register_group(instance.name),
            "unit": instance.unit,
            "cell": instance.cell,
            "clock": tree.root_of[instance.name],
            "gate": gate.name if gate else "",
            "enable": enable,
            "clocked": clocked,
            "changes": changes,
            "hold": hold,
            "excess": clocked > 0 and changes > clocked * 1.001,
            "clock_pin_mw": clock_pin * 1e3,
            "network_mw": (buffers + gates) * 1e3,
            "register_mw": instance.power[4] * 1e3,
            "holding_mw": (clock_pin + buffers + gates) * hold * 1e3,
        })
    return registers


def summarize_holding(registers, key, main_clock):
    groups = collections.OrderedDict()
    for register in registers:
        groups.setdefault(register[key], []).append(register)
    rows = []
    for name, members in groups.items():
        bits = len(members)
        gates = sorted({member["gate"] for member in members if member["gate"]})
        ungated = sum(1 for member in members if not member["gate"])
        roots = sorted({member["clock"] for member in members} - {main_clock})
        if not gates:
            clock = "ungated"
        elif ungated:
            clock = f"mixed, {ungated} ungated"
        elif len(gates) == 1:
            clock = f"gated by {gates[0]}"
        else:
            clock = f"gated by {len(gates)} gates"
        if roots:
            clock += f", on {' and '.join(roots)}"
        enables = [member["enable"] for member in members if member["enable"] is not None]
        clocked = sum(member["clocked"] for member in members)
        rows.append({
            "name": name,
            "unit": members[0]["unit"],
            "bits": bits,
            "clock": clock,
            "clocked": clocked / bits,
            "enable": sum(enables) / len(enables) if enables else None,
            "changes": sum(member["changes"] for member in members) / bits,
            "hold": sum(member["hold"] * member["clocked"] for member in members) / clocked if clocked else 0.0,
            "clock_pin_mw": sum(member["clock_pin_mw"] for member in members),
            "network_mw": sum(member["network_mw"] for member in members),
            "holding_mw": sum(member["holding_mw"] for member in members),
        })
    rows.sort(key=lambda row: row["holding_mw"], reverse=True)
    return rows


# REPORT WRITING

def formatted(value, spec):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return format(value, spec)


def write_table(folder, name, columns, rows, notes=()):
    text_rows = [[formatted(row[index], spec) for index, (_, spec) in enumerate(columns)] for row in rows]
    headers = [header for header, _ in columns]
    widths = [max([len(header)] + [len(row[index]) for row in text_rows]) for index, header in enumerate(headers)]
    left = [spec == "s" for _, spec in columns]

    def line(cells):
        return "  ".join(cell.ljust(width) if flush else cell.rjust(width) for cell, width, flush in zip(cells, widths, left)).rstrip()

    with open(os.path.join(folder, f"{name}.txt"), "w") as handle:
        handle.write(line(headers) + "\n")
        handle.write("  ".join("-" * width for width in widths) + "\n")
        for row in text_rows:
            handle.write(line(row) + "\n")
        if notes:
            handle.write("\n")
            for note in notes:
                handle.write(note + "\n")
    with open(os.path.join(folder, f"{name}.tsv"), "w") as handle:
        handle.write("\t".join(headers) + "\n")
        for row in rows:
            handle.write("\t".join("" if value is None else value if isinstance(value, str) else f"{value:.6g}" for value in row) + "\n")


def mw(watts):
    return watts * 1e3


def group_rows(netlist, figures, power_table, table_only):
    sums = collections.defaultdict(float)
    parts = collections.defaultdict(float)
    for instance in netlist.instances.values():
        cell, internal, switching, leakage, total = instance.power
        group = {"buffer": "clock", "gate": "clock", "register": "sequential", "macro": "macro"}.get(instance.kind, "combinational")
        sums[group] += total
        parts["leakage"] += leakage
        parts["internal"] += internal
        parts["switching"] += switching
    for name in table_only:
        cell, internal, switching, leakage, total = power_table[name]
        sums["combinational"] += total
        parts["leakage"] += leakage
        parts["internal"] += internal
        parts["switching"] += switching
    logic = sums["clock"] + sums["sequential"] + sums["combinational"]
    total = logic + sums["macro"]
    signoff_logic = figures["power_mw"] - figures["macro_power_mw"]
    table = [
        ("clock network", figures["clock_power_mw"], mw(sums["clock"])),
        ("registers", figures["sequential_power_mw"], mw(sums["sequential"])),
        ("combinational", figures["combinational_power_mw"], mw(sums["combinational"])),
        ("logic (total less macros)", signoff_logic, mw(logic)),
        ("macros", figures["macro_power_mw"], mw(sums["macro"])),
        ("total", figures["power_mw"], mw(total)),
        ("leakage, inside the groups", figures["leakage_power_mw"], mw(parts["leakage"])),
        ("internal", figures["internal_power_mw"], mw(parts["internal"])),
        ("switching", figures["switching_power_mw"], mw(parts["switching"])),
    ]
    return [[name, signoff, mine, signoff - mine] for name, signoff, mine in table]


def unit_rows(netlist, share, idle, table_only, power_table):
    rows = collections.OrderedDict()

    def row(unit):
        if unit not in rows:
            rows[unit] = {"cells": 0, "bits": 0, "registers": 0.0, "gates": 0.0, "buffers": 0.0, "combinational": 0.0, "macros": 0.0}
        return rows[unit]

    for instance in netlist.instances.values():
        total = instance.power[4]
        if instance.kind == "buffer":
            continue
        entry = row(instance.unit)
        entry["cells"] += 1
        if instance.kind == "register":
            entry["bits"] += 1
            entry["registers"] += total
        elif instance.kind == "gate":
            entry["gates"] += total
        elif instance.kind == "macro":
            entry["macros"] += total
        else:
            entry["combinational"] += total
    for owner, buffers, _, _ in share.values():
        row(owner.unit)["buffers"] += buffers
    buffer_count = sum(1 for instance in netlist.instances.values() if instance.kind == "buffer")
    spare = row("(clock cells without sinks)") if idle else None
    for instance in idle:
        spare["cells"] += 1
        key = "gates" if instance.kind == "gate" else "buffers"
        spare[key] += instance.power[4]
    if table_only:
        entry = row("(power table only)")
        for name in table_only:
            entry["cells"] += 1
            entry["combinational"] += power_table[name][4]
    total_logic = sum(entry["registers"] + entry["gates"] + entry["buffers"] + entry["combinational"] for entry in rows.values())
    table = []
    for unit, entry in rows.items():
        logic = entry["registers"] + entry["gates"] + entry["buffers"] + entry["combinational"]
        table.append([unit, entry["cells"], entry["bits"], mw(entry["registers"]), mw(entry["gates"]), mw(entry["buffers"]),
                      mw(entry["combinational"]), mw(logic), 100 * logic / total_logic if total_logic else 0.0, mw(entry["macros"])])
    table.sort(key=lambda values: (values[0].startswith("("), -values[7]))
    totals = ["total", sum(values[1] for values in table) + buffer_count, sum(values[2] for values in table)]
    totals += [sum(values[index] for values in table) for index in range(3, 10)]
    table.append(totals)
    return table, buffer_count


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--clock-mhz", type=float, default=1100.0)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top, figures = read_report(os.path.join(args.run, "report.json"))
    power_table = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    netlist = read_netlist(args.netlist)
    if top is not None and top != netlist.module:
        raise InputError(f"the run is of {top} and the netlist of {netlist.module}")

    # Power table against netlist
    # Cells without connections (fill, taps) may be missing from a netlist
    # written without them, and must then have no power.
    for name, instance in netlist.instances.items():
        if name not in power_table:
            raise InputError(f"instance {name} of the netlist has no row in the power table")
        if power_table[name][0] != instance.cell:
            raise InputError(f"instance {name} is {instance.cell} in the netlist and {power_table[name][0]} in the power table")
        instance.power = power_table[name]
    table_only = [name for name in power_table if name not in netlist.instances]
    powered = [name for name in table_only if power_table[name][4] > 0]
    if powered:
        raise InputError(f"{len(powered)} instances of the power table with power are not in the netlist, such as {powered[0]}")

    classify(netlist)
    roots = {clock_root(netlist, instance) for instance in netlist.instances.values() if instance.kind == "register"}
    if args.clock_port not in roots:
        raise InputError(f"no register is clocked from port {args.clock_port}")
    rates = {}
    for root in roots:
        if root not in activity:
            raise InputError(f"no activity for clock port {root}")
        rates[root] = activity[root][0] / 2
    measured = rates[args.clock_port]
    main_rate = args.clock_mhz * 1e6
    if abs(measured - main_rate) > CLOCK_TOLERANCE * main_rate:
        raise InputError(f"port {args.clock_port} toggles at {measured / 1e6:.1f} MHz, not the {args.clock_mhz:g} MHz given")
    rates[args.clock_port] = main_rate

    tree = trace_clocks(netlist, roots)
    by_rule = assign_units(netlist, tree)
    share, idle = apportion_clock(netlist, tree)
    registers = holding(netlist, activity, tree, share, rates)
    os.makedirs(args.out, exist_ok=True)
    level = netlist.module

    # GROUPS
    rows = group_rows(netlist, figures, power_table, table_only)
    macro_cells = [instance for instance in netlist.instances.values() if instance.kind == "macro"]
    write_table(args.out, "groups", [("group", "s"), ("sign-off mW", ".3f"), ("recomputed mW", ".3f"), ("difference mW", ".3f")], rows, [
        f"Level {level}, workload of {figures['workload_ns']:.0f} ns. The sign-off's figures come from report.json and the",
        "recomputed ones from the power table, with clock buffers and gates classed from the netlist.",
        f"The macros' difference is the power that the sign-off adds to the table for its {len(macro_cells)} macros",
        "(each SRAM's stated power, each hardened block's own run). Leakage lies inside the other groups.",
    ])

    # UNITS
    table, buffer_count = unit_rows(netlist, share, idle, table_only, power_table)
    columns = [("unit", "s"), ("cells", "d"), ("register bits", "d"), ("registers mW", ".3f"), ("clock gates mW", ".3f"),
               ("clock buffers mW", ".3f"), ("combinational mW", ".3f"), ("logic mW", ".3f"), ("logic %", ".1f"),
               ("macros in table mW", ".3f")]
    unassigned = sum(1 for instance in netlist.instances.values() if instance.kind == "logic" and instance.unit == UNASSIGNED)
    notes = [
        f"The power of each of the {buffer_count} clock buffers is split equally over the register and macro clock pins below it,",
        "and goes to their units. The buffers count in the total's cells only.",
        f"Combinational cells were assigned by their output cone ({by_rule['output cone']}), by their input cone ({by_rule['input cone']}),",
        f"or not at all ({unassigned}).",
        "Macros in table is the macros' own row of the power table, without the power that the sign-off adds.",
    ]
    if tree.multiple_inputs:
        notes.append(f"{len(tree.multiple_inputs)} clock cells with several inputs, such as {tree.multiple_inputs[0].name}.")
    if tree.as_data:
        notes.append(f"{len(tree.as_data)} data pins on clock nets, such as {tree.as_data[0][0].name}.{tree.as_data[0][1]}.")
    if netlist.ambiguous_nets:
        notes.append(f"{len(netlist.ambiguous_nets)} nets join macro pins alone, and their direction is unknown, such as {netlist.ambiguous_nets[0]}.")
    write_table(args.out, "units", columns, table, notes)

    # HOLDING
    clock_note = ", ".join(f"{root} {rates[root] / 1e6:.1f} MHz" + (" (given)" if root == args.clock_port else " (from its port's activity)") for root in sorted(rates))
    excess = sum(1 for register in registers if register["excess"])
    holding_notes = [
        f"Clocks: {clock_note}.",
        "Clocked is the share of cycles with a clock edge at the register, and enable the same share at its nearest clock gate.",
        "Change is the share of cycles in which the output toggles, and hold the share of clocked cycles in which it does not.",
        "Clock pin is the flop's internal power from the power table. It also holds the power of data and output",
        "transitions, so it overstates the clock's part for registers that change often.",
        "Network is the clock buffers and gates above the flop, each cell's power split equally over the clock pins below it.",
        "Holding is (clock pin + network) x hold.",
    ]
    if excess:
        holding_notes.append(f"{excess} registers toggle their output more often than they are clocked; their hold share is 0.")
    holding_columns = [("register group", "s"), ("unit", "s"), ("bits", "d"), ("clock", "s"), ("clocked %", ".1f"), ("enable %", ".1f"),
                       ("change %", ".1f"), ("hold %", ".1f"), ("clock pin mW", ".4f"), ("network mW", ".4f"), ("holding mW", ".4f")]
    groups = summarize_holding(registers, "group", args.clock_port)
    write_table(args.out, "holding", holding_columns, [
        [row["name"], row["unit"], row["bits"], row["clock"], 100 * row["clocked"], None if row["enable"] is None else 100 * row["enable"],
         100 * row["changes"], 100 * row["hold"], row["clock_pin_mw"], row["network_mw"], row["holding_mw"]] for row in groups
    ], holding_notes)
    units = summarize_holding(registers, "unit", args.clock_port)
    write_table(args.out, "holding_units", [("unit", "s")] + holding_columns[2:], [
        [row["name"], row["bits"], row["clock"], 100 * row["clocked"], None if row["enable"] is None else 100 * row["enable"],
         100 * row["changes"], 100 * row["hold"], row["clock_pin_mw"], row["network_mw"], row["holding_mw"]] for row in units
    ], holding_notes)
    registers.sort(key=lambda register: register["holding_mw"], reverse=True)
    write_table(args.out, "registers", [("register", "s"), ("group", "s"), ("unit", "s"), ("cell", "s"), ("clock", "s"), ("gate", "s"),
                                        ("clocked %", ".1f"), ("change %", ".2f"), ("hold %", ".1f"), ("clock pin mW", ".5f"),
                                        ("network mW", ".5f"), ("register mW", ".5f"), ("holding mW", ".5f")], [
        [register["register"], register["group"], register["unit"], register["cell"], register["clock"], register["gate"] or "-",
         100 * register["clocked"], 100 * register["changes"], 100 * register["hold"], register["clock_pin_mw"],
         register["network_mw"], register["register_mw"], register["holding_mw"]] for register in registers
    ])

    # SUMMARY
    top_groups = ", ".join(f"{row['name']} {row['holding_mw']:.3f}" for row in groups[:10])
    summary = (
        f"{level}: logic {figures['power_mw'] - figures['macro_power_mw']:.2f} mW, clock network {figures['clock_power_mw']:.2f}, "
        f"registers {figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
        f"leakage {figures['leakage_power_mw']:.3f}; holding {sum(row['holding_mw'] for row in groups):.2f} mW, "
        f"top groups (mW): {top_groups}"
    )
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)
