#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Power and area of the block by group, unit, kind and cell size.")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
parser.add_argument("--final", required=True, help="final netlist")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the tap and fill cells")
parser.add_argument("--placed-from", required=True, help="synthesized netlist that the layout was placed from")
parser.add_argument("--synth", nargs=2, action="append", metavar=("LABEL", "NETLIST"), required=True,
                    help="a synthesized netlist to compare, oldest first")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
parser.add_argument("--limits", help="limits file whose [power] macro_mw the sign-off adds to each macro")
parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
parser.add_argument("--volts", type=float, default=0.7, help="supply of the power corner")
parser.add_argument("--top", type=int, default=20)
parser.add_argument("--release", default="2.1", help="name of the release that the report and final netlist are of")
parser.add_argument("--out", help="folder for the tables and the unit of every instance")
arguments = parser.parse_args()

# CELL NAMES
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^FILLER")
DECAP = re.compile(r"^DECAP")
ECO_CELL = re.compile(r"^eco\d+_")
COPY = re.compile(r"_copy\d+$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Each scan twin is held against the plain flip-flop of the same drive. The kit has no DFFHQNx4, so x4 takes
# DFFHQx4.
PLAIN_TWIN = {"SDFHx1": "DFFHQNx1", "SDFHx2": "DFFHQNx2", "SDFHx3": "DFFHQNx3", "SDFHx4": "DFFHQx4"}


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def vt_of(cell):
    found = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return VT_NAMES.get(found.group(1), found.group(1)) if found else "macro"


def drive_of(cell):
    found = re.search(r"x(p?\d+(?:p\d+)?)", base_cell(cell))
    if MACRO.match(cell) or not found:
        return None
    text = found.group(1)
    return float("0." + text[1:]) if text.startswith("p") else float(text.replace("p", "."))


def drive_class(cell):
    drive = drive_of(cell)
    if drive is None:
        return "macro"
    if drive <= 1:
        return "x1 and below"
    if drive <= 2:
        return "x2"
    if drive <= 4:
        return "x3 to x4"
    return "above x4"


def family_of(cell):
    base = base_cell(cell)
    for family, pattern in FAMILIES:
        if re.match(pattern, base):
            return family
    return "other"


FAMILIES = [
    ("flip-flops", r"(SDF|DFF|ASYNC)"),
    ("latches", r"(DHL|DLL)"),
    ("clock gates", r"ICG"),
    ("FA/HA/MAJ", r"(FA|HA|MAJ)"),
    ("XOR/XNOR", r"X(N)?OR"),
    ("AOI/OAI", r"(AOI|OAI)"),
    ("AO/OA", r"(AO|OA)\d"),
    ("NAND/NOR", r"(NAND|NOR)"),
    ("AND/OR", r"(AND|OR)\d"),
    ("INV", r"INV"),
    ("BUF", r"(BUF|HB)"),
    ("tie", r"TIE"),
    ("SRAM macros", r"fakeram"),
]

# UNITS
# Registers, clock gates and macros carry the RTL hierarchy in their names.
UNIT_ROWS = [
    "delay line", "filter", "regressor queue north", "regressor queue south", "error unit x", "error unit y",
    "gradient", "tap bank", "lock detector", "adaptation control", "schedule", "pilot reader",
    "tap-reset controller", "register file", "APB front end", "reset and synchronizers", "SRAM macros",
]
UNIT_PREFIXES = [
    ("u_delay_line.", "delay line"),
    ("u_filter.", "filter"),
    ("u_adapt.u_queue_north.", "regressor queue north"),
    ("u_adapt.u_queue_south.", "regressor queue south"),
    ("u_adapt.u_error_x.", "error unit x"),
    ("u_adapt.u_error_y.", "error unit y"),
    ("u_adapt.u_gradient.", "gradient"),
    ("u_adapt.u_tap_bank.", "tap bank"),
    ("u_adapt.u_lock.", "lock detector"),
    ("u_adapt.", "adaptation control"),
    ("u_schedule.", "schedule"),
    ("u_pilot.", "pilot reader"),
    ("u_tap_ctrl.", "tap-reset controller"),
    ("u_regs.", "register file"),
    ("u_apb.", "APB front end"),
]
SYNCHRONIZER = re.compile(r"(^|\.)\w+_sync\.")
UNATTRIBUTED = "unattributed"


def unit_of_name(name, macro_owner=False):
    if name.endswith(".u_macro") and not macro_owner:
        return "SRAM macros"
    if SYNCHRONIZER.search(name) or name.startswith("reset_"):
        return "reset and synchronizers"
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def register_base(name):
    return name.split("$")[0]


# LEF
sizes = {}
directions = collections.defaultdict(dict)
for path in arguments.lef:
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = float(words[1]) * float(words[3])
        elif words[0] == "PIN" and macro:
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


def area_of(cell):
    if cell not in sizes:
        sys.exit(f"power_area_breakdown: no LEF SIZE for {cell}")
    return sizes[cell]


# NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|\d+"
                   r"|[(),.{};:=\[\]]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = []
        self.names = []
        self.pins = []
        self.inputs = []
        self.outputs = []
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        self.parse(TOKEN.findall(text))
        self.index = {name: number for number, name in enumerate(self.names)}
        self.connect()

    def parse(self, tokens):
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output"):
                end = tokens.index(";", position)
                self.declare(word, tokens[position + 1:end])
                position = end + 1
            elif word in ("module", "wire", "inout", "assign"):
                position = tokens.index(";", position) + 1
            elif word == "endmodule":
                position += 1
            else:
                position = self.instance(tokens, position)

    def declare(self, direction, words):
        low, high = None, None
        if words and words[0].startswith("[") and ":" in words[0]:
            high, low = sorted(int(bound) for bound in words[0][1:-1].split(":"))[::-1]
            words = words[1:]
        target = self.inputs if direction == "input" else self.outputs
        for word in words:
            if word == ",":
                continue
            name = word.lstrip("\\")
            if low is None:
                target.append(name)
            else:
                target.extend(f"{name}[{bit}]" for bit in range(low, high + 1))

    def instance(self, tokens, position):
        cell = tokens[position]
        name = tokens[position + 1].lstrip("\\")
        position += 2
        if tokens[position] != "(":
            sys.exit(f"power_area_breakdown: cannot read instance {name} in {self.path}")
        position += 1
        pins = []
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                word = tokens[position]
                position += 1
                if word in ("{", "}", ","):
                    continue
                net = word.lstrip("\\")
                if tokens[position].startswith("[") and len(tokens[position]) > 1:
                    net += tokens[position]
                    position += 1
                nets.append(net)
            position += 1
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins.extend((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
        self.cells.append(cell)
        self.names.append(name)
        self.pins.append(pins)
        return position + 2

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_nets = [[] for _ in self.cells]
        self.output_nets = [[] for _ in self.cells]
        for port in self.inputs:
            self.driver[port] = "port"
        for port in self.outputs:
            self.loads[port].append(("port", port))
        for number, (cell, pins) in enumerate(zip(self.cells, self.pins)):
            for pin, net in pins:
                if net.startswith(("1'", "0'")):
                    continue
                direction = directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    sys.exit(f"power_area_breakdown: no LEF direction for {cell} pin {pin}")
                if direction == "output":
                    self.driver[net] = number
                    self.output_nets[number].append(net)
                else:
                    self.loads[net].append((number, pin))
                    self.input_nets[number].append((pin, net))
        self.trace_clocks()
        self.attribute()

    # CLOCK NETWORK
    # Clocks pass through every combinational cell and through a clock gate from its CLK pin only.
    def trace_clocks(self):
        self.clock_of = {}
        self.gate_above = {}
        frontier = [(port, port, None) for port in arguments.clocks if port in self.inputs]
        self.clock_nets = {port for port, _, _ in frontier}
        while frontier:
            net, clock, gate = frontier.pop()
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    continue
                cell = self.cells[load]
                if REGISTER.match(cell) or MACRO.match(cell) or load in self.clock_of:
                    continue
                if CLOCK_GATE.match(cell):
                    if pin != "CLK":
                        continue
                    below = load
                else:
                    below = gate
                self.clock_of[load] = clock
                self.gate_above[load] = gate
                for output in self.output_nets[load]:
                    self.clock_nets.add(output)
                    frontier.append((output, clock, below))

    def is_register(self, number):
        return bool(REGISTER.match(self.cells[number]))

    def is_logic(self, number):
        cell = self.cells[number]
        if number in self.clock_of:
            return False
        return not (REGISTER.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell))

    # ATTRIBUTION
    # A logic cell takes the unit of the registers, clock gates and macros that its output reaches first going
    # forward, by majority, and a tie goes to the unit met first in netlist order. A cell that reaches none takes
    # the unit of those that reach it first going backward.
    def attribute(self):
        count = len(self.cells)
        self.unit = [None] * count
        self.method = [None] * count
        endpoint_unit = {}
        for number, name in enumerate(self.names):
            cell = self.cells[number]
            if number in self.clock_of and not CLOCK_GATE.match(cell):
                self.unit[number] = "clock tree " + self.clock_of[number]
                self.method[number] = "clock network"
                continue
            named = unit_of_name(name)
            if named:
                self.unit[number] = named
                self.method[number] = "name"
            if REGISTER.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell):
                endpoint_unit[number] = unit_of_name(name, macro_owner=True) or UNATTRIBUTED
        logic = [number for number in range(count) if self.is_logic(number)]
        forward = self.nearest(logic, endpoint_unit, forward=True)
        backward = self.nearest(logic, endpoint_unit, forward=False)
        for number in logic:
            if self.unit[number]:
                continue
            for method, reach in (("forward", forward), ("backward", backward)):
                if reach.get(number):
                    tally = collections.Counter(endpoint_unit[endpoint] for endpoint in sorted(reach[number]))
                    self.unit[number] = tally.most_common(1)[0][0]
                    self.method[number] = method
                    break
        for number in range(count):
            if self.unit[number] is None:
                self.unit[number] = UNATTRIBUTED
                self.method[number] = "none"

    def neighbours(self, number, forward):
        if forward:
            for net in self.output_nets[number]:
                if net not in self.clock_nets:
                    for load, _ in self.loads.get(net, []):
                        yield load
        else:
            for _, net in self.input_nets[number]:
                if net not in self.clock_nets:
                    yield self.driver.get(net)

    # Levels count from the nearest registers, and a cell's set is the union of the sets of its neighbours one
    # level nearer, which is the first register level that a search from the cell would meet.
    def nearest(self, logic, endpoint_unit, forward):
        logic = set(logic)
        level = {}
        reach = {}
        order = []
        for number in logic:
            direct = frozenset(other for other in self.neighbours(number, forward) if other in endpoint_unit)
            if direct:
                level[number] = 1
                reach[number] = direct
                order.append(number)
        for number in order:
            for other in self.neighbours(number, not forward):
                if other in logic and other not in level:
                    level[other] = level[number] + 1
                    order.append(other)
        for number in order:
            if level[number] > 1:
                found = set()
                for other in self.neighbours(number, forward):
                    if level.get(other) == level[number] - 1:
                        found |= reach[other]
                reach[number] = frozenset(found)
        return reach

    def kind_of(self, number, placed_from=None):
        cell = self.cells[number]
        name = self.names[number]
        if MACRO.match(cell):
            return "SRAM macros"
        if REGISTER.match(cell):
            return "flip-flops"
        if CLOCK_GATE.match(cell):
            return "clock gates"
        if number in self.clock_of:
            return "clock tree"
        if placed_from is not None and name not in placed_from.index:
            return "ECO cells" if ECO_CELL.match(name) else "inserted by the flow"
        return "logic"


def inserted_prefix(netlist, number):
    name, cell = netlist.names[number], netlist.cells[number]
    if REGISTER.match(cell):
        return "flip-flops (ECO)"
    if "." in name:
        return f"{base_cell(cell)} named after its load"
    if ECO_CELL.match(name):
        return ECO_CELL.match(name).group(0) + "*"
    return re.match(r"[A-Za-z_]*", name).group(0) + "*"


# TABLES
output_lines = []


def emit(text=""):
    output_lines.append(text)


def number_text(value, digits):
    if isinstance(value, str):
        return value
    if value is None:
        return "-"
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


def table(title, header, rows, digits=None, notes=()):
    digits = digits or [3] * len(header)
    cells = [[number_text(value, digits[column]) for column, value in enumerate(row)] for row in rows]
    widths = [max([len(header[column])] + [len(row[column]) for row in cells]) for column in range(len(header))]
    numeric = [all(isinstance(row[column], (int, float)) or row[column] in (None, "-") for row in rows)
               for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.rjust(width) if numeric[column] and column else value.ljust(width)
                         for column, (value, width) in enumerate(zip(values, widths))).rstrip()

    emit(title)
    emit("-" * len(title))
    emit()
    emit(rule)
    emit(line(header))
    emit(rule)
    for row in cells:
        emit(line(row))
    emit(rule)
    for note in notes:
        emit(note)
    emit()


def mw(watts):
    return watts * 1e3


def add_power(total, row):
    for position in range(4):
        total[position] += row[position]


# READ INPUTS
report = json.load(open(arguments.report))
figures = report["figures"]
final = Netlist(arguments.final)
synthesized = [(label, Netlist(path)) for label, path in arguments.synth]
placed_from = next((netlist for _, netlist in synthesized
                    if os.path.realpath(netlist.path) == os.path.realpath(arguments.placed_from)), None)
if placed_from is None:
    placed_from = Netlist(arguments.placed_from)
placed_label = next((label for label, netlist in synthesized if netlist is placed_from), "placed from")

power = {}
power_cells = {}
for line_number, line in enumerate(open(arguments.instances)):
    fields = line.rstrip("\n").split("\t")
    if line_number == 0:
        continue
    power[fields[0]] = [float(value) for value in fields[2:6]]
    power_cells[fields[0]] = fields[1]

activity = {}
for line in open(arguments.activity):
    found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if found:
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))

physical = collections.Counter()
physical_area = collections.Counter()
inside = False
for line in open(arguments.def_file):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and line.lstrip().startswith("- "):
        cell = line.split()[2]
        for kind, pattern in (("tap cells", TAP), ("fill", FILL), ("decap", DECAP)):
            if pattern.match(cell):
                physical[kind] += 1
                physical_area[kind] += area_of(cell)

macro_added = {}
if arguments.limits:
    limits = tomllib.load(open(arguments.limits, "rb"))
    for cell, added in limits.get("power", {}).get("macro_mw", {}).items():
        macro_added[cell] = added

zero = [0.0, 0.0, 0.0, 0.0]
final_power = [power.get(name, zero) for name in final.names]
missing = [name for name in final.names if name not in power]
unmatched = [name for name, cell in power_cells.items() if name not in final.index
             and not (TAP.match(cell) or FILL.match(cell) or DECAP.match(cell))]

# 1. POWER BY GROUP
# The sign-off adds power.macro_mw to each macro's Liberty power in its total and macro figures only.
groups = {group: [0.0, 0.0, 0.0, 0.0] for group in ("clock", "sequential", "combinational", "macro")}
for number, cell in enumerate(final.cells):
    if MACRO.match(cell):
        group = "macro"
    elif number in final.clock_of:
        group = "clock"
    elif REGISTER.match(cell):
        group = "sequential"
    else:
        group = "combinational"
    add_power(groups[group], final_power[number])
added_mw = sum(macro_added.get(cell, 0.0) for cell in final.cells if MACRO.match(cell))
rows = []
total = [0.0, 0.0, 0.0, 0.0]
for group, values in groups.items():
    add_power(total, values)
    reported = figures[f"{group}_power_mw"]
    recomputed = mw(values[3]) + (added_mw if group == "macro" else 0.0)
    rows.append([group, reported, mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]), recomputed - reported])
rows.append(["leakage (all groups)", figures["leakage_power_mw"], None, None, mw(total[2]), mw(total[2]),
             mw(total[2]) - figures["leakage_power_mw"]])
rows.append(["internal (all groups)", figures["internal_power_mw"], mw(total[0]), None, None, mw(total[0]),
             mw(total[0]) - figures["internal_power_mw"]])
rows.append(["switching (all groups)", figures["switching_power_mw"], None, mw(total[1]), None, mw(total[1]),
             mw(total[1]) - figures["switching_power_mw"]])
rows.append(["total", figures["power_mw"], mw(total[0]), mw(total[1]), mw(total[2]), mw(total[3]),
             mw(total[3]) + added_mw - figures["power_mw"]])
table("1. Power by group, sign-off report and instances (mW)",
      ["Group", "Report", "Internal", "Switching", "Leakage", "Instances total", "Difference"], rows,
      notes=[f"Instances: {len(power):,} rows, {len(final.names):,} of them netlist instances and the others tap "
             f"and fill cells without power. {len(missing)} netlist instances lack a row, and {len(unmatched)} "
             "other rows are not in the netlist.",
             "Clock: every cell whose outputs all lie on a net traced from "
             + " or ".join(arguments.clocks) + " (buffers, inverters, clock gates). Sequential: other flip-flops "
             "and latches. Macro: the SRAMs. Combinational: the rest.",
             f"Difference: instances, plus {added_mw:.2f} mW of power.macro_mw on the macros, minus the report."])

# 2. POWER BY UNIT
unit_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
unit_cells = collections.Counter()
unit_registers = collections.Counter()
unit_gates = collections.Counter()
gate_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
below_gate_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
below_gate_cells = collections.Counter()
method_cells = collections.Counter()
method_power = collections.defaultdict(float)
for number, cell in enumerate(final.cells):
    unit = final.unit[number]
    values = final_power[number]
    add_power(unit_power[unit], values)
    unit_cells[unit] += 1
    method_cells[final.method[number]] += 1
    method_power[final.method[number]] += values[3]
    if REGISTER.match(cell):
        unit_registers[unit] += 1
    if CLOCK_GATE.match(cell):
        unit_gates[unit] += 1
        add_power(gate_power[unit], values)
    gate = final.gate_above.get(number)
    if gate is not None and not CLOCK_GATE.match(cell):
        owner = final.unit[gate]
        add_power(below_gate_power[owner], values)
        below_gate_cells[owner] += 1
order = UNIT_ROWS + [f"clock tree {clock}" for clock in arguments.clocks] + [UNATTRIBUTED]
order += [unit for unit in unit_cells if unit not in order]
rows = []
total = [0.0, 0.0, 0.0, 0.0]
for unit in order:
    if unit not in unit_cells:
        continue
    values = unit_power[unit]
    add_power(total, values)
    rows.append([unit, unit_cells[unit], unit_registers[unit], unit_gates[unit], mw(values[0]), mw(values[1]),
                 mw(values[2]), mw(values[3]), mw(gate_power[unit][3]) if unit_gates[unit] else None,
                 100 * values[3] / sum(entry[3] for entry in final_power)])
if added_mw:
    rows.append(["SRAM estimate added by sign-off", None, None, None, None, None, None, added_mw, None, None])
rows.append(["total", sum(unit_cells.values()), sum(unit_registers.values()), sum(unit_gates.values()),
             mw(total[0]), mw(total[1]), mw(total[2]), mw(total[3]) + added_mw,
             mw(sum(entry[3] for entry in gate_power.values())), 100.0])
method_notes = ", ".join(f"{method} {method_cells[method]:,} cells ({mw(method_power[method]):.3f} mW)"
                         for method in ("name", "forward", "backward", "clock network", "none")
                         if method_cells[method])
table(f"2. Power by unit, release {arguments.release} in the sustained workload window (mW)",
      ["Unit", "Cells", "Flops", "ICGs", "Internal", "Switching", "Leakage", "Total", "ICG total", "Share %"], rows,
      digits=[0, 0, 0, 0, 3, 3, 3, 3, 3, 1],
      notes=["Units: registers, clock gates and macros by name, logic by the registers that its output reaches "
             "first (majority), or else by those that reach it first. Clock buffers and inverters go to their clock.",
             f"Attributed by {method_notes}.",
             "Share: of the instances' total, without the sign-off's macro estimate."])

rows = []
for unit in UNIT_ROWS:
    if unit_gates[unit] or below_gate_cells[unit]:
        gate = gate_power[unit]
        rows.append([unit, unit_gates[unit], mw(gate[0]), mw(gate[1]), mw(gate[3]), below_gate_cells[unit],
                     mw(below_gate_power[unit][3])])
rows.append(["total", sum(unit_gates.values()), mw(sum(entry[0] for entry in gate_power.values())),
             mw(sum(entry[1] for entry in gate_power.values())), mw(sum(entry[3] for entry in gate_power.values())),
             sum(below_gate_cells.values()), mw(sum(entry[3] for entry in below_gate_power.values()))])
table("2b. Clock gates by unit, and the clock buffers below them (mW)",
      ["Unit", "ICGs", "Internal", "Switching", "Total", "Buffers below", "Their total"], rows,
      digits=[0, 0, 3, 3, 3, 0, 3],
      notes=["The buffers below the gates are counted in the clock tree rows of table 2, the gates in their unit."])

# 3. AREA BY KIND
def area_by_kind(netlist, reference):
    counts = collections.Counter()
    areas = collections.Counter()
    for number, cell in enumerate(netlist.cells):
        kind = netlist.kind_of(number, reference)
        area = area_of(cell)
        counts[kind] += 1
        areas[kind] += area
        if kind == "flip-flops":
            base = base_cell(cell)
            if base in PLAIN_TWIN:
                counts["flip-flops, scan premium"] += 1
                areas["flip-flops, scan premium"] += area - area_of(PLAIN_TWIN[base] + "_ASAP7_75t_L")
            if COPY.search(register_base(netlist.names[number])):
                counts["flip-flops, register copies"] += 1
                areas["flip-flops, register copies"] += area
    return counts, areas


KINDS = ["flip-flops", "flip-flops, scan premium", "flip-flops, register copies", "clock gates", "clock tree",
         "inserted by the flow", "ECO cells", "logic", "SRAM macros"]
columns = [("placed", final, placed_from)] + [(label, netlist, None) for label, netlist in synthesized]
tallies = [area_by_kind(netlist, reference) for _, netlist, reference in columns]
placed_from_tally = area_by_kind(placed_from, None)
rows = []
for kind in KINDS:
    row = [kind]
    for counts, areas in tallies:
        row += [counts[kind], areas[kind]]
    row.append(tallies[0][1][kind] - placed_from_tally[1][kind])
    rows.append(row)
for kind in ("tap cells", "fill", "decap"):
    rows.append([kind, physical[kind], physical_area[kind]] + [0, 0.0] * len(synthesized) + [physical_area[kind]])


def cell_total(counts, areas, with_macros):
    skip = ("flip-flops, scan premium", "flip-flops, register copies") + (() if with_macros else ("SRAM macros",))
    return (sum(value for kind, value in counts.items() if kind not in skip),
            sum(value for kind, value in areas.items() if kind not in skip))


for label, with_macros in (("standard cells", False), ("cells and macros", True)):
    row = [label]
    for counts, areas in tallies:
        row += list(cell_total(counts, areas, with_macros))
    row.append(cell_total(*tallies[0], with_macros)[1] - cell_total(*placed_from_tally, with_macros)[1])
    rows.append(row)
header = ["Kind", "placed cells", "placed um2"]
for label, _ in synthesized:
    header += [f"{label} cells", f"{label} um2"]
header.append(f"placed minus {placed_label} um2")
table("3. Area by kind, final and synthesized netlists (LEF SIZE, um2)", header, rows,
      digits=[0] + [0, 1] * len(columns) + [1],
      notes=[f"Inserted by the flow: instances of the final netlist whose names are not in {placed_label}'s "
             "synthesized netlist, clock tree and ECO cells apart. Placed: the final netlist.",
             "Scan premium: scan twin SDFHxN minus DFFHQNxN of the same drive (x4: DFFHQx4), also shown in the "
             "flip-flop row.",
             f"Tap, fill and decap cells come from the final DEF, and the standard cell rows leave them out. "
             f"Sign-off cell_area_um2 is {figures.get('cell_area_um2', 0):,.1f}."])

# 3b. AREA BY UNIT
unit_area = collections.defaultdict(collections.Counter)
for number, cell in enumerate(final.cells):
    kind = final.kind_of(number, placed_from)
    area = area_of(cell)
    unit = final.unit[number]
    unit_area[unit]["cells"] += 1
    unit_area[unit][kind] += area
    unit_area[unit]["total"] += area
    if kind == "flip-flops":
        base = base_cell(cell)
        if base in PLAIN_TWIN:
            unit_area[unit]["premium"] += area - area_of(PLAIN_TWIN[base] + "_ASAP7_75t_L")
        if COPY.search(register_base(final.names[number])):
            unit_area[unit]["copies"] += area
            unit_area[unit]["copy count"] += 1
rows = []
for unit in order:
    if unit not in unit_area:
        continue
    values = unit_area[unit]
    rows.append([unit, int(values["cells"]), values["flip-flops"], values["premium"], int(values["copy count"]),
                 values["copies"], values["clock gates"], values["clock tree"], values["inserted by the flow"],
                 values["ECO cells"], values["logic"], values["SRAM macros"], values["total"]])
for kind in ("tap cells", "fill", "decap"):
    rows.append([kind, physical[kind]] + [0.0, 0.0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0] + [physical_area[kind]])
rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, 13)])
table(f"3b. Area by unit and kind, placed release {arguments.release} (um2)",
      ["Unit", "Cells", "Flops", "Scan premium", "Copies", "Copy area", "ICGs", "Clock tree", "Inserted",
       "ECO", "Logic", "Macros", "Total"], rows, digits=[0, 0, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1],
      notes=["Inserted buffers and ECO gates take the unit of the registers they serve, as logic does."])

# 3c. INSERTED AND RESIZED CELLS
# The router's repair and clock tree commands name their cells by these prefixes.
INSERTING_STEPS = {
    "hold*": "hold repair",
    "rebuffer*": "setup repair, rebuffering",
    "split*": "setup repair, load split",
    "fanout*": "electrical repair, fan-out",
    "load_slew*": "electrical repair, slew and load",
    "wire*": "electrical repair, long wire",
    "input*": "port buffers",
    "output*": "port buffers",
    "clkbuf_*": "clock tree",
    "clkbuf_leaf_*": "clock tree",
    "clkload*": "clock tree",
}
prefix_cells = collections.defaultdict(collections.Counter)
prefix_area = collections.Counter()
prefix_power = collections.Counter()
prefix_clock = collections.Counter()
for number, name in enumerate(final.names):
    if name in placed_from.index:
        continue
    prefix = inserted_prefix(final, number)
    prefix_cells[prefix][base_cell(final.cells[number])] += 1
    prefix_area[prefix] += area_of(final.cells[number])
    prefix_power[prefix] += final_power[number][3]
    prefix_clock[prefix] += number in final.clock_of
rows = []
for prefix in sorted(prefix_cells, key=lambda key: -prefix_area[key]):
    types = ", ".join(f"{cell} {count}" for cell, count in prefix_cells[prefix].most_common(3))
    step = INSERTING_STEPS.get(prefix, "ECO 2 script" if prefix.startswith(("eco", "flip-flops"))
                               else "tie cells" if prefix.startswith("TIE") else "")
    rows.append([prefix, step, sum(prefix_cells[prefix].values()), prefix_clock[prefix], prefix_area[prefix],
                 mw(prefix_power[prefix]), types])
resized = collections.Counter()
resized_area = collections.Counter()
for number, name in enumerate(final.names):
    source = placed_from.index.get(name)
    if source is None or placed_from.cells[source] == final.cells[number]:
        continue
    was, now = placed_from.cells[source], final.cells[number]
    if REGISTER.match(was):
        label = "scan twin" if base_cell(now) == "SDFHx1" else "scan twin, upsized"
    elif (drive_of(now) or 0) > (drive_of(was) or 0):
        label = "logic upsized"
    elif (drive_of(now) or 0) < (drive_of(was) or 0):
        label = "logic downsized"
    else:
        label = "logic, other master"
    resized[label] += 1
    resized_area[label] += area_of(now) - area_of(was)
for label in ("scan twin", "scan twin, upsized", "logic upsized", "logic downsized", "logic, other master"):
    if resized[label]:
        rows.append([f"{label} (area change)", "", resized[label], None, resized_area[label], None, ""])
removed = [number for number, name in enumerate(placed_from.names) if name not in final.index]
removed_types = collections.Counter(base_cell(placed_from.cells[number]) for number in removed)
removed_area = sum(area_of(placed_from.cells[number]) for number in removed)
rows.append(["removed by the flow", "", len(removed), None, -removed_area, None,
             ", ".join(f"{cell} {count}" for cell, count in removed_types.most_common(3))])
table(f"3c. Cells of the final netlist that are not in the synthesized {placed_label}, by name prefix",
      ["Prefix", "Step", "Cells", "On clock", "Area um2", "Power mW", "Main cell types"], rows,
      digits=[0, 0, 0, 0, 1, 3, 0],
      notes=["Resized rows give the area change of cells that kept their names but changed master. "
             "Scan twin: DFFHQNx1 replaced by SDFHx1 at scan insertion."])

# 4. SYNTHESIS COMPARED
def synth_tally(netlist, key):
    counts = collections.Counter()
    areas = collections.Counter()
    for cell in netlist.cells:
        counts[key(cell)] += 1
        areas[key(cell)] += area_of(cell)
    return counts, areas


def step_header():
    header = []
    for index in range(1, len(synthesized)):
        header += [f"{synthesized[index][0]} minus {synthesized[index - 1][0]} cells", "um2"]
    return header


def comparison(title, key, keys, notes=()):
    tallies = [synth_tally(netlist, key) for _, netlist in synthesized]
    keys = keys or sorted(set().union(*(counts for counts, _ in tallies)))
    rows = []
    for name in keys + ["total"]:
        row = [name]
        for counts, areas in tallies:
            if name == "total":
                row += [sum(counts.values()), sum(areas.values())]
            else:
                row += [counts[name], areas[name]]
        for index in range(1, len(synthesized)):
            row += [row[1 + 2 * index] - row[2 * index - 1], row[2 + 2 * index] - row[2 * index]]
        rows.append(row)
    header = ["Group"]
    for label, _ in synthesized:
        header += [f"{label} cells", f"{label} um2"]
    table(title, header + step_header(), rows, digits=[0] + [0, 1] * (2 * len(synthesized) - 1), notes=notes)


comparison("4. Synthesized netlists by cell family", family_of, [family for family, _ in FAMILIES] + ["other"],
           notes=["Cells include the four SRAM macros (area from their LEF)."])
comparison("4b. Synthesized netlists by drive strength", drive_class,
           ["x1 and below", "x2", "x3 to x4", "above x4", "macro"])
comparison("4c. Synthesized netlists by threshold voltage", vt_of, None)

rows = []
for label, netlist in synthesized:
    registers = [number for number in range(len(netlist.cells)) if netlist.is_register(number)]
    copies = [number for number in registers if COPY.search(register_base(netlist.names[number]))]
    sources = {COPY.sub("", register_base(netlist.names[number])) for number in copies}
    rows.append([label, len(netlist.cells) - sum(1 for cell in netlist.cells if MACRO.match(cell)), len(registers),
                 sum(area_of(netlist.cells[number]) for number in registers), len(copies), len(sources),
                 sum(area_of(netlist.cells[number]) for number in copies)])
table("4d. Registers and register copies of the synthesized netlists",
      ["Netlist", "Cells without macros", "Registers", "Register um2", "Copies", "Copied registers", "Copy um2"],
      rows, digits=[0, 0, 0, 1, 0, 0, 1])

rows = []
per_unit = []
for _, netlist in synthesized:
    counts = collections.Counter()
    registers = collections.Counter()
    areas = collections.Counter()
    for number, cell in enumerate(netlist.cells):
        unit = netlist.unit[number]
        counts[unit] += 1
        areas[unit] += area_of(cell)
        registers[unit] += netlist.is_register(number)
    per_unit.append((counts, registers, areas))
for unit in order + ["total"]:
    if unit != "total" and not any(unit in counts for counts, _, _ in per_unit):
        continue
    row = [unit]
    for counts, registers, areas in per_unit:
        if unit == "total":
            row += [sum(counts.values()), sum(registers.values()), sum(areas.values())]
        else:
            row += [counts[unit], registers[unit], areas[unit]]
    for index in range(1, len(synthesized)):
        row += [row[1 + 3 * index] - row[3 * index - 2], row[3 + 3 * index] - row[3 * index]]
    rows.append(row)
header = ["Unit"]
for label, _ in synthesized:
    header += [f"{label} cells", "flops", "um2"]
method_notes = "; ".join(
    f"{label} " + ", ".join(f"{method} {count:,}" for method, count in
                            collections.Counter(netlist.method).most_common())
    for label, netlist in synthesized)
table("4e. Synthesized netlists by unit", header + step_header(), rows,
      digits=[0] + [0, 0, 1] * len(synthesized) + [0, 1] * (len(synthesized) - 1),
      notes=[f"Attribution, cells by method: {method_notes}."])


# 4f. REGISTERS IN ONE NETLIST ONLY
def register_names(netlist, copies):
    names = set()
    for number in range(len(netlist.cells)):
        if netlist.is_register(number):
            base = register_base(netlist.names[number])
            if bool(COPY.search(base)) == copies:
                names.add(base)
    return names


def collapsed(names):
    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", name) for name in names)
    return ", ".join(f"{name} x{count}" if count > 1 else name for name, count in sorted(groups.items()))


def by_unit(names):
    groups = collections.Counter(unit_of_name(name) or UNATTRIBUTED for name in names)
    return ", ".join(f"{unit} {count}" for unit, count in groups.most_common())


rows = []
notes = []
pairs = [(synthesized[index - 1], synthesized[index]) for index in range(1, len(synthesized))]
if len(synthesized) > 2:
    pairs.append((synthesized[0], synthesized[-1]))
for (old_label, old), (new_label, new) in pairs:
    for copies in (False, True):
        old_names, new_names = register_names(old, copies), register_names(new, copies)
        only_new, only_old = new_names - old_names, old_names - new_names
        rows.append([f"{new_label} against {old_label}, {'copies' if copies else 'registers'}", len(old_names),
                     len(new_names), len(only_new), len(only_old)])
        describe = by_unit if copies else collapsed
        what = "copies" if copies else "registers"
        if only_new:
            notes.append(f"{what.capitalize()} only in {new_label}, not in {old_label}: {describe(only_new)}.")
        if only_old:
            notes.append(f"{what.capitalize()} only in {old_label}, not in {new_label}: {describe(only_old)}.")
table("4f. Registers by name that only one synthesized netlist has",
      ["Pair, kind", "Older", "Newer", "Only in newer", "Only in older"], rows, digits=[0, 0, 0, 0, 0],
      notes=["Registers: RTL registers, their synthesis suffix ($_DFF_P_ and so on) left out. "
             "Copies: the _copyN registers, counted by unit."] + notes)


# 5. DRIVE STRENGTH AND FLOP SIZE
def power_rows(title, groups, keys, notes=()):
    rows = []
    for key in keys:
        members = groups.get(key, [])
        values = [0.0, 0.0, 0.0, 0.0]
        for number in members:
            add_power(values, final_power[number])
        area = sum(area_of(final.cells[number]) for number in members)
        rows.append([key, len(members), area, mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                     1e6 * values[3] / len(members) if members else None])
    table(title, ["Group", "Cells", "Area um2", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                  "uW per cell"], rows, digits=[0, 0, 1, 3, 3, 3, 3, 2], notes=notes)


by_drive = collections.defaultdict(list)
by_origin = collections.defaultdict(list)
for number, cell in enumerate(final.cells):
    if MACRO.match(cell):
        continue
    by_drive[drive_class(cell)].append(number)
    drive = drive_of(cell)
    if drive is None or drive <= 1:
        by_origin["x1 and below"].append(number)
        continue
    source = placed_from.index.get(final.names[number])
    if number in final.clock_of:
        origin = "above x1, clock tree and gates"
    elif source is None:
        origin = "above x1, inserted by the flow"
    elif (drive_of(placed_from.cells[source]) or 0) < drive:
        origin = "above x1, upsized by the flow"
    else:
        origin = "above x1, synthesized so"
    by_origin[origin].append(number)
power_rows("5. Final netlist by drive strength, with power", by_drive,
           ["x1 and below", "x2", "x3 to x4", "above x4"], notes=["SRAM macros left out."])
power_rows("5b. Cells above x1 by origin", by_origin,
           ["x1 and below", "above x1, synthesized so", "above x1, upsized by the flow",
            "above x1, inserted by the flow", "above x1, clock tree and gates"],
           notes=[f"Upsized: a larger drive than the same name has in the synthesized {placed_label} "
                  "(for a flip-flop, than its DFFHQN)."])

by_flop = collections.defaultdict(list)
flop_units = collections.defaultdict(collections.Counter)
for number, cell in enumerate(final.cells):
    if REGISTER.match(cell):
        by_flop[f"{base_cell(cell)} {vt_of(cell)}"].append(number)
        flop_units[final.unit[number]][base_cell(cell)] += 1
power_rows("5c. Flip-flops by master", by_flop, sorted(by_flop))
masters = sorted({base_cell(cell) for cell in final.cells if REGISTER.match(cell)})
rows = [[unit] + [flop_units[unit][master] for master in masters] for unit in order if unit in flop_units]
rows.append(["total"] + [sum(flop_units[unit][master] for unit in flop_units) for master in masters])
table("5d. Flip-flop masters by unit", ["Unit"] + masters, rows, digits=[0] * (1 + len(masters)))

by_buffer = collections.defaultdict(list)
for number, cell in enumerate(final.cells):
    base = base_cell(cell)
    if re.match(r"BUFx(6|12|16|24)f?$", base):
        by_buffer[f"{base} {'clock' if number in final.clock_of else 'data'}"].append(number)
buffer_keys = sorted(set(by_buffer) | {f"{base} {net}" for base in ("BUFx6f", "BUFx12f") for net in ("clock", "data")})
power_rows("5e. Large buffers on clock and data nets", by_buffer, buffer_keys)


# 6. LARGEST SWITCHING CONTRIBUTORS
# Switching power belongs to the instance that drives the net, so each row is a driver and its net.
def describe_driver(number):
    kind = final.kind_of(number, placed_from)
    unit = final.unit[number]
    cell = final.cells[number]
    if number in final.clock_of:
        sinks = collections.Counter()
        for net in final.output_nets[number]:
            for load, _ in final.loads.get(net, []):
                load_cell = final.cells[load] if load != "port" else ""
                sinks["register" if REGISTER.match(load_cell) or MACRO.match(load_cell)
                      else "gate" if CLOCK_GATE.match(load_cell) else "buffer"] += 1
        level = "gate" if CLOCK_GATE.match(cell) else "branch" if sinks["buffer"] else "leaf"
        text = f"{final.clock_of[number]} {level}, " + ", ".join(
            f"{count} {what}{'s' if count > 1 else ''}" for what, count in sinks.items())
        gate = final.gate_above.get(number)
        if CLOCK_GATE.match(cell):
            text += f", {unit}"
        elif gate is not None:
            text += f", below a {final.unit[gate]} gate"
        return text
    if MACRO.match(cell):
        return "SRAM read data"
    return f"{kind}, {unit}"


def switching_table(title, candidates, notes=()):
    ranked = sorted(candidates, key=lambda number: -final_power[number][1])[:arguments.top]
    rows = []
    for rank, number in enumerate(ranked, 1):
        cell = final.cells[number]
        nets = final.output_nets[number]
        pins = [pin for pin, _ in final.pins[number] if directions[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "output"]
        rate = sum(activity.get(f"{final.names[number]}.{pin}", (0.0, 0.0))[0] for pin in pins)
        loads = sum(len(final.loads.get(net, [])) for net in nets)
        switching = final_power[number][1]
        load_ff = 2 * switching / (arguments.volts ** 2 * rate) * 1e15 if rate and len(pins) == 1 else None
        net_text = nets[0] if len(nets) == 1 else f"{nets[0]} and {len(nets) - 1} more"
        rows.append([rank, final.names[number], base_cell(cell), net_text, loads, rate / 1e6, load_ff,
                     mw(switching), describe_driver(number)])
    share = sum(final_power[number][1] for number in ranked)
    total = sum(entry[1] for entry in final_power)
    table(title, ["Rank", "Instance", "Cell", "Net", "Loads", "Toggles M/s", f"Load fF at {arguments.volts} V",
                  "Switching mW", "What"], rows, digits=[0, 0, 0, 0, 0, 1, 1, 4, 0],
          notes=list(notes) + [f"The {len(ranked)} rows hold {mw(share):.3f} mW of the {mw(total):.3f} mW of "
                               "switching power."])


switching_table("6. The largest switching power contributors (driving instance and its net)",
                range(len(final.cells)),
                notes=["Load: the capacitance, wire and pins, that the switching power implies at the toggle "
                       "rate, 2 P / (V^2 x rate). Toggles: transitions per second of the driven nets."])
switching_table("6b. The largest switching power contributors outside the clock network",
                [number for number in range(len(final.cells)) if number not in final.clock_of])

# REMAINDER
emit("Not attributed to a unit")
emit("------------------------")
emit()
remainders = [("final", final, final_power)] + [(name, netlist, None) for name, netlist in synthesized]
for label, netlist, powers in remainders:
    left = [number for number, unit in enumerate(netlist.unit) if unit == UNATTRIBUTED]
    text = f"{label}: {len(left)} cells, {sum(area_of(netlist.cells[number]) for number in left):.2f} um2"
    if powers:
        text += f", {mw(sum(powers[number][3] for number in left)):.4f} mW"
    if left:
        text += ": " + ", ".join(f"{netlist.names[number]} ({base_cell(netlist.cells[number])})"
                                 for number in left[:12])
    emit(text + (" and more." if len(left) > 12 else "."))
emit()

text = "\n".join(output_lines)
print(text)
if arguments.out:
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "power_area_breakdown.txt"), "w") as listing:
        listing.write(text + "\n")
    with open(os.path.join(arguments.out, "final_units.tsv"), "w") as listing:
        listing.write("instance\tcell\tunit\tattributed_by\tkind\ttotal_w\n")
        for number, name in enumerate(final.names):
            listing.write(f"{name}\t{final.cells[number]}\t{final.unit[number]}\t{final.method[number]}\t"
                          f"{final.kind_of(number, placed_from)}\t{final_power[number][3]}\n")
