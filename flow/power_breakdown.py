#!/usr/bin/env python3
"""Split a sign-off power table by class, unit and clock domain."""

import argparse
import collections
import functools
import itertools
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ADD_UP_TOLERANCE = 1e-3
QUIET_OUTPUT = 0.01

DOMAIN_NAMES = {"core_clk": "core", "lane0_clk": "lane 0", "lane1_clk": "lane 1", "ctrl_clk": "control"}
SHARED_TREE = "shared tree"
TOP_LEVEL = "top level"
SEVERAL_CLOCKS = "several clocks"
NO_CLOCK = "no clock"
PHYSICAL = "physical cells"


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\n|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read Liberty {path}: {error}")
    root = Group("root", [])
    stack = [root]
    statement = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            continue
        # The SRAM libraries end some simple attributes at the line, without a semicolon
        if token == "\n":
            if len(statement) >= 3 and statement[1] == ":":
                store_attribute(stack[-1], statement)
                statement = []
            continue
        if token == "{":
            if len(statement) < 3 or statement[1] != "(" or statement[-1] != ")":
                raise Failure(f"{path}: cannot parse group header {' '.join(statement)}")
            args = [unquote(item) for item in statement[2:-1] if item != ","]
            group = Group(statement[0], args)
            stack[-1].children.append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if statement:
                store_attribute(stack[-1], statement)
                statement = []
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
        elif token == ";":
            if statement:
                store_attribute(stack[-1], statement)
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise Failure(f"{path}: file ends inside a group")
    return root


def store_attribute(group, statement):
    if len(statement) >= 2 and statement[1] == ":":
        group.attributes[statement[0]] = unquote(" ".join(statement[2:]))
    elif len(statement) >= 3 and statement[1] == "(":
        group.attributes[statement[0]] = [unquote(item) for item in statement[2:-1] if item != ","]


def numbers(values):
    return [float(item) for item in ",".join(values).replace("\\", "").split(",") if item.strip()]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.kind = "logic"
        self.clock_pin_groups = None


@functools.lru_cache(maxsize=None)
def when_truth_table(expression):
    names = tuple(sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))))
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if re.search(r"[^A-Za-z0-9_()\s]", python):
        raise Failure(f"cannot read when condition {expression}")
    code = compile(python, "when", "eval")
    rows = [values for values in itertools.product([False, True], repeat=len(names))
            if eval(code, {"__builtins__": {}}, dict(zip(names, values)))]
    return names, rows


def when_probability(expression, duties):
    """Probability that a Liberty when condition holds, with independent pins at their duties."""
    names, rows = when_truth_table(expression)
    missing = [name for name in names if name not in duties]
    if missing:
        raise Failure(f"when condition {expression}: no duty for pin {missing[0]}")
    probability = 0.0
    for values in rows:
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duties[name] if value else 1.0 - duties[name]
        probability += weight
    return probability


def table_value(group, slew):
    values = numbers(group.attributes.get("values", []))
    index = group.attributes.get("index_1")
    if "index_2" in group.attributes:
        raise Failure(f"clock-pin power table with two indices in {group.args}")
    if not index:
        if len(values) != 1:
            raise Failure("clock-pin power table without index")
        return values[0]
    points = numbers(index)
    if len(points) != len(values) or len(points) < 2:
        raise Failure("clock-pin power table and index differ in length")
    for low in range(len(points) - 1):
        if slew <= points[low + 1] or low == len(points) - 2:
            break
    fraction = (slew - points[low]) / (points[low + 1] - points[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def group_energy(cell_name, group, slew):
    energies = []
    for edge in ("rise_power", "fall_power"):
        tables = group.find(edge)
        if len(tables) != 1:
            raise Failure(f"{cell_name}: clock-pin internal power without {edge}")
        energies.append(table_value(tables[0], slew))
    return sum(energies) / 2


def clock_pin_groups(cell_name, pin, slew, energy_unit):
    groups = [(group.attributes.get("when"), group_energy(cell_name, group, slew) * energy_unit)
              for group in pin.find("internal_power")]
    if not groups:
        raise Failure(f"{cell_name}: no internal power on the clock pin")
    return groups


def read_cells(paths, slew):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            load_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
            scale = {"pf": 1e-12, "ff": 1e-15}.get(load_unit[1].lower())
            if scale is None:
                raise Failure(f"{path}: capacitive load unit {load_unit}")
            energy_unit = float(load_unit[0]) * scale
            for group in library.find("cell"):
                cells[group.args[0]] = read_cell(group, slew, energy_unit)
    return cells


def read_cell(group, slew, energy_unit):
    cell = Cell(group.args[0])
    pins = []
    for bus in group.find("bus"):
        direction = bus.attributes.get("direction")
        for pin in bus.find("pin"):
            pins.append((bus.args[0], pin, direction))
        if direction and not bus.find("pin"):
            pins.append((bus.args[0], bus, direction))
    pins += [(pin.args[0], pin, None) for pin in group.find("pin")]
    for name, pin, bus_direction in pins:
        base = re.sub(r"\[.*\]$", "", name)
        direction = pin.attributes.get("direction", bus_direction)
        if direction:
            cell.directions[base] = direction
        if pin.attributes.get("clock") == "true":
            cell.clock_pins.add(base)
        if "function" in pin.attributes:
            cell.functions[base] = pin.attributes["function"].replace(" ", "")

    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if group.find("memory") or group.attributes.get("is_macro_cell") == "true":
        cell.kind = "macro"
    elif "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock gate"
    elif group.find("ff") or group.find("ff_bank"):
        cell.kind = "register"
    elif group.find("latch"):
        cell.kind = "latch"
    elif not outputs:
        cell.kind = "physical"
    elif len(outputs) == 1 and cell.functions.get(outputs[0]) in ("0", "1"):
        cell.kind = "tie"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[()]", "", cell.functions.get(outputs[0], ""))
        if function == inputs[0]:
            cell.kind = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            cell.kind = "inverter"

    if cell.kind in ("register", "latch"):
        if len(cell.clock_pins) != 1:
            raise Failure(f"{cell.name}: register without exactly one clock pin")
        clock = next(iter(cell.clock_pins))
        clock_group = next(pin for name, pin, _ in pins if re.sub(r"\[.*\]$", "", name) == clock)
        cell.clock_pin_groups = clock_pin_groups(cell.name, clock_group, slew, energy_unit)
    return cell


# Power table

def read_table(path):
    rows = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        shown = " ".join(fields)[:120]
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise Failure(f"{path}:{number}: cannot parse line: {shown}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse figures: {shown}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path}:{number}: figure is not finite: {shown}")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# Netlist

def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: expected one flat module, found {len(modules)}")

    instances = {}
    input_ports = set()
    output_ports = set()
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "wire", "endmodule"):
            continue
        if keyword in ("input", "output"):
            match = re.match(r"(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if not match:
                raise Failure(f"{path}: cannot parse port {statement[:80]}")
            ports = input_ports if keyword == "input" else output_ports
            if match.group(1) is None:
                ports.add(net_name(match.group(3)))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{net_name(match.group(3))}[{bit}]")
            continue
        # An assign that joins two inner nets would hide loads, so only port aliases pass
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=", statement)
            if not match or net_name(match.group(1)) not in output_ports:
                raise Failure(f"{path}: cannot follow {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise Failure(f"{path}: cannot parse statement {statement[:80]}")
        cell_name, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell_name not in cells:
            raise Failure(f"{path}: instance {name} of cell {cell_name}, which no Liberty holds")
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [net_name(part) for part in net.strip("{}").split(",")]
                for offset, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - offset}]"] = part
            else:
                pins[pin] = net_name(net)
        if name in instances:
            raise Failure(f"{path}: instance {name} declared twice")
        instances[name] = (cell_name, pins)
    return instances, input_ports


class Design:
    def __init__(self, instances, input_ports, cells):
        self.instances = instances
        self.cells = cells
        self.input_ports = input_ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_name, pins) in instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = cell.directions.get(base)
                if direction == "output":
                    self.driver[net] = (name, base)
                elif direction == "input":
                    self.loads[net].append((name, base))
                else:
                    raise Failure(f"{name}: pin {pin} of {cell_name} has no direction in Liberty")

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def output_nets(self, name):
        cell = self.cells[self.instances[name][0]]
        return [net for pin, net in self.instances[name][1].items()
                if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"]

    def input_nets(self, name):
        cell = self.cells[self.instances[name][0]]
        return [net for pin, net in self.instances[name][1].items()
                if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input"]


def clock_input(design, name):
    cell = design.cells[design.instances[name][0]]
    if cell.kind in ("buffer", "inverter"):
        return design.input_nets(name)[0]
    if cell.kind == "clock gate":
        return design.pin_net(name, next(iter(cell.clock_pins)))
    return None


def unit_of(name):
    head = name.split("/", 1)[0]
    return head if "/" in name and head.startswith("u_") else None


# Clock network

class ClockTree:
    def __init__(self, design):
        self.level = {}
        self.root = {}
        self.parent = {}
        self.gate_above = {}
        self.sink_root = {}
        self.sink_gate = {}
        self.clock_data_loads = 0
        self.roots = self.find_roots(design)
        self.walk(design)

    def find_roots(self, design):
        roots = set()
        for name, (cell_name, pins) in design.instances.items():
            cell = design.cells[cell_name]
            if cell.kind not in ("register", "macro", "latch"):
                continue
            for pin in cell.clock_pins:
                net = pins.get(pin)
                seen = 0
                while net is not None and net not in design.input_ports:
                    source = design.driver.get(net)
                    if source is None:
                        raise Failure(f"clock pin {name}/{pin}: net {net} has no driver")
                    kind = design.kind(source[0])
                    if kind == "tie":
                        net = None
                        break
                    net = clock_input(design, source[0])
                    if net is None:
                        raise Failure(f"clock pin {name}/{pin} traces to {source[0]}, "
                                      f"a {design.instances[source[0]][0]}, not a buffer, inverter or clock gate")
                    seen += 1
                    if seen > 1000:
                        raise Failure(f"clock pin {name}/{pin}: loop in its clock path")
                if net is not None:
                    roots.add(net)
        return roots

    def walk(self, design):
        queue = collections.deque()
        for port in sorted(self.roots):
            queue.append((port, 0, port, None, None))
        while queue:
            net, level, root, parent, gate = queue.popleft()
            for load, pin in design.loads.get(net, []):
                cell = design.cells[design.instances[load][0]]
                if cell.kind in ("register", "macro", "latch") and pin in cell.clock_pins:
                    self.sink_root[load] = root
                    self.sink_gate[load] = gate
                    continue
                is_gate_clock = cell.kind == "clock gate" and pin in cell.clock_pins
                if cell.kind not in ("buffer", "inverter") and not is_gate_clock:
                    self.clock_data_loads += 1
                    continue
                if load in self.level:
                    raise Failure(f"clock cell {load} is reached twice")
                self.level[load] = level + 1
                self.root[load] = root
                self.parent[load] = parent
                self.gate_above[load] = gate
                below = load if is_gate_clock else gate
                for output in design.output_nets(load):
                    queue.append((output, level + 1, root, load, below))


# Breakdown

def book_units(design, tree, table):
    units = {}
    sinks_below = collections.defaultdict(set)
    for sink in tree.sink_root:
        unit = unit_of(sink) or TOP_LEVEL
        cell = tree_parent_of_sink(design, tree, sink)
        while cell is not None:
            sinks_below[cell].add(unit)
            cell = tree.parent[cell]
    for cell in tree.level:
        found = sinks_below.get(cell)
        above = tree.parent[cell]
        while not found and above is not None:
            found = sinks_below.get(above)
            above = tree.parent[above]
        units[cell] = next(iter(found)) if found and len(found) == 1 else SHARED_TREE

    memo = {}

    def through(name, step):
        key = (name, step.__name__)
        if key in memo:
            return memo[key]
        memo[key] = set()
        found = set()
        for neighbour in step(name):
            unit = unit_of(neighbour)
            if unit:
                found.add(unit)
            elif neighbour not in tree.level:
                found |= through(neighbour, step)
        memo[key] = found
        return found

    def forward(name):
        return [load for net in design.output_nets(name) for load, _ in design.loads.get(net, [])]

    def backward(name):
        return [design.driver[net][0] for net in design.input_nets(name) if net in design.driver]

    for name in table:
        if name in units:
            continue
        unit = unit_of(name)
        if unit is None and name in design.instances:
            for step in (forward, backward):
                found = through(name, step)
                if len(found) == 1:
                    unit = next(iter(found))
                    break
        units[name] = unit or TOP_LEVEL
    return units


def tree_parent_of_sink(design, tree, sink):
    cell = design.cells[design.instances[sink][0]]
    for pin in cell.clock_pins:
        net = design.pin_net(sink, pin)
        source = design.driver.get(net)
        if source and source[0] in tree.level:
            return source[0]
    return None


def book_domains(design, tree, table):
    domains = {}
    for name, root in tree.root.items():
        domains[name] = root
    for name, root in tree.sink_root.items():
        domains[name] = root
    memo = {}

    def net_domains(net, step):
        key = (net, step)
        if key in memo:
            return memo[key]
        memo[key] = frozenset()
        found = set()
        if step == "launch":
            if net in design.input_ports:
                if net in tree.roots:
                    found.add(net)
            elif net in design.driver:
                source = design.driver[net][0]
                if source in domains:
                    found.add(domains[source])
                elif design.kind(source) not in ("register", "macro", "latch", "clock gate"):
                    for upstream in design.input_nets(source):
                        found |= net_domains(upstream, step)
        else:
            for load, _ in design.loads.get(net, []):
                if load in domains:
                    found.add(domains[load])
                elif design.kind(load) not in ("register", "macro", "latch", "clock gate"):
                    for downstream in design.output_nets(load):
                        found |= net_domains(downstream, step)
        memo[key] = frozenset(found)
        return memo[key]

    for name in table:
        if name in domains or name not in design.instances:
            continue
        if design.kind(name) == "tie":
            domains[name] = NO_CLOCK
            continue
        domain = NO_CLOCK
        launch = set()
        for net in design.input_nets(name):
            launch |= net_domains(net, "launch")
        capture = set()
        if len(launch) != 1:
            for net in design.output_nets(name):
                capture |= net_domains(net, "capture")
        if len(launch) == 1:
            domain = next(iter(launch))
        elif len(capture) == 1:
            domain = next(iter(capture))
        elif launch or capture:
            domain = SEVERAL_CLOCKS
        domains[name] = domain
    return domains


def read_activity(path, registers, design):
    """Transitions per second and duty of every pin of every register."""
    wanted = {}
    for name in registers:
        for pin in design.instances[name][1]:
            wanted[f"{name.replace('/', '.')}.{pin}"] = (name, pin)
    activity = collections.defaultdict(dict)
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    try:
        lines = open(path)
    except OSError as error:
        raise Failure(f"cannot read activity {path}: {error}")
    with lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in wanted:
                name, pin = wanted[match.group(1).replace("\\", "")]
                activity[name][pin] = (float(match.group(2)), float(match.group(3)))
    for name in registers:
        missing = [pin for pin in design.instances[name][1] if pin not in activity[name]]
        if missing:
            raise Failure(f"{path}: no activity for {name}/{missing[0]}")
    return activity


def register_clock_power(design, name, activity):
    cell = design.cells[design.instances[name][0]]
    clock = next(iter(cell.clock_pins))
    duties = {pin: duty for pin, (_, duty) in activity[name].items()}
    energy = sum(group_energy * (when_probability(when, duties) if when else 1.0)
                 for when, group_energy in cell.clock_pin_groups)
    return activity[name][clock][0] * energy


def read_duty(path):
    """Gate path, clock, enable duty and registers per line. The lockstep check's table (gate, clock, edges,
    enable_duty, registers, register_bits) is read by its header."""
    gates = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read duty table {path}: {error}")
    columns = (0, 1, 2, 3)
    width = 4
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.split("\t")[0] in ("path", "gate"):
            header = line.split("\t")
            if "enable_duty" in header:
                columns = (0, header.index("clock"), header.index("enable_duty"),
                           header.index("register_bits" if "register_bits" in header else "registers"))
                width = len(header)
            continue
        fields = line.split("\t")
        try:
            if len(fields) != width or not fields[columns[0]] or not fields[columns[1]]:
                raise ValueError
            duty = float(fields[columns[2]])
            if not 0 <= duty <= 1:
                raise ValueError
            listed = fields[columns[3]].replace(",", " ").split()
            registers = int(listed[0]) if len(listed) == 1 and listed[0].isdigit() else len(listed)
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse line: {' '.join(fields)[:120]}")
        fields = [fields[columns[0]], fields[columns[1]]]
        gates.append((fields[0], fields[1], duty, registers))
    if not gates:
        raise Failure(f"{path}: no gates")
    return gates


def short_type(cell_name):
    return cell_name[len("sg13g2_"):] if cell_name.startswith("sg13g2_") else cell_name


def type_list(counter, limit=None):
    ranked = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{short_type(name)} x {count:,}" for name, count in ranked[:limit])
    if limit and len(ranked) > limit:
        text += f" and {len(ranked) - limit} more types"
    return text


def breakdown(arguments):
    cells = read_cells(arguments.liberty, arguments.clock_slew_ns)
    table = read_table(arguments.table)
    instances, input_ports = read_netlist(arguments.netlist, cells)
    design = Design(instances, input_ports, cells)

    # Table against netlist
    physical = collections.Counter()
    for name, (cell_name, *_) in table.items():
        if name in instances:
            if instances[name][0] != cell_name:
                raise Failure(f"{name} is a {cell_name} in the table and a {instances[name][0]} in the netlist")
            continue
        if cell_name in cells and cells[cell_name].kind == "physical":
            physical[cell_name] += 1
            continue
        raise Failure(f"instance {name} ({cell_name}) of the table is not in the netlist")
    absent = [name for name in instances if name not in table]
    if absent:
        raise Failure(f"{len(absent)} netlist instances are not in the table, first {absent[0]}")

    tree = ClockTree(design)
    registers = [name for name in instances if design.kind(name) in ("register", "latch")]
    activity = read_activity(arguments.activity, registers, design)
    clock_power = {name: register_clock_power(design, name, activity) for name in registers}
    units = book_units(design, tree, table)
    domains = book_domains(design, tree, table)

    # Book every instance
    classes = collections.OrderedDict()

    def book(class_name, cell_name, watts, count=True):
        entry = classes.setdefault(class_name, [0, collections.Counter(), 0.0])
        if count:
            entry[0] += 1
            entry[1][cell_name] += 1
        entry[2] += watts

    levels = max(tree.level.values(), default=0)
    for level in range(1, levels + 1):
        classes[f"Clock tree level {level}"] = [0, collections.Counter(), 0.0]
    for name in ("Clock gates", "Register clock pins", "Register data", "Combinational logic", "SRAMs",
                 "Physical cells", "Leakage"):
        classes[name] = [0, collections.Counter(), 0.0]

    columns = ["clock_tree", "register_clock_pins", "register_data", "logic", "sram", "leakage"]
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_domain = collections.defaultdict(lambda: collections.Counter())
    gate_levels = collections.Counter()
    negative_data = []
    table_total = 0.0
    for name, (cell_name, internal, switching, leakage, total) in table.items():
        table_total += total
        dynamic = internal + switching
        kind = cells[cell_name].kind if cell_name in cells else "physical"
        shares = {}
        if name in tree.level and kind == "clock gate":
            book("Clock gates", cell_name, dynamic)
            gate_levels[tree.level[name]] += 1
            shares["clock_tree"] = dynamic
        elif name in tree.level:
            book(f"Clock tree level {tree.level[name]}", cell_name, dynamic)
            shares["clock_tree"] = dynamic
        elif kind in ("register", "latch"):
            clock_pins = clock_power[name]
            if clock_pins > dynamic:
                negative_data.append(clock_pins - dynamic)
            book("Register clock pins", cell_name, clock_pins)
            book("Register data", cell_name, dynamic - clock_pins)
            shares["register_clock_pins"] = clock_pins
            shares["register_data"] = dynamic - clock_pins
        elif kind == "macro":
            book("SRAMs", cell_name, dynamic)
            shares["sram"] = dynamic
        elif kind == "physical":
            book("Physical cells", cell_name, dynamic)
            shares["logic"] = dynamic
        else:
            book("Combinational logic", cell_name, dynamic)
            shares["logic"] = dynamic
        book("Leakage", cell_name, leakage)
        shares["leakage"] = leakage

        unit = units.get(name, TOP_LEVEL)
        domain = domains.get(name, NO_CLOCK)
        if kind == "physical":
            unit = domain = PHYSICAL
        domain = DOMAIN_NAMES.get(domain, domain)
        for target in (by_unit[unit], by_domain[domain]):
            target["cells"] += 1
            if kind in ("register", "latch"):
                target["registers"] += 1
            if name in tree.level:
                target["tree_cells"] += 1
            for column, watts in shares.items():
                target[column] += watts
            target["total"] += dynamic + leakage

    clocking = collections.Counter()
    for name in registers:
        pins = clock_power[name]
        group = "gated" if tree.sink_gate.get(name) else "free"
        clocking[group] += 1
        clocking[group + " watts"] += pins
        cell = cells[instances[name][0]]
        clock_rate = activity[name][next(iter(cell.clock_pins))][0]
        output_rate = max(activity[name][pin][0] for pin in activity[name] if cell.directions.get(pin) == "output")
        if group == "free" and output_rate < QUIET_OUTPUT * clock_rate / 2:
            clocking["quiet"] += 1
            clocking["quiet watts"] += pins

    # Leaf cells, load cells and the tree above
    sinks_per_leaf = collections.Counter(tree_parent_of_sink(design, tree, sink) for sink in tree.sink_root)
    sinks_per_leaf.pop(None, None)
    leaves = set(sinks_per_leaf)
    loads_only = {cell for cell in tree.level if cell not in leaves
                  and not any(design.loads.get(net) for net in design.output_nets(cell))}
    above = set(tree.level) - leaves - loads_only

    def tree_watts(group):
        return sum(table[cell][1] + table[cell][2] for cell in group)

    leaf_summary = dict(leaves=len(leaves), types=collections.Counter(instances[cell][0] for cell in leaves),
                        watts=tree_watts(leaves), full=sum(1 for count in sinks_per_leaf.values() if count >= 8),
                        pins=sum(sinks_per_leaf.values()), loads_only=len(loads_only),
                        loads_only_watts=tree_watts(loads_only), above=len(above), above_watts=tree_watts(above))

    booked = sum(entry[2] for entry in classes.values())
    if abs(booked - table_total) > ADD_UP_TOLERANCE * abs(table_total):
        raise Failure(f"classes add up to {booked * 1e3:.4f} mW against the table's {table_total * 1e3:.4f} mW")

    # Gates with their duty
    gate_rows = []
    if arguments.duty:
        gates = [name for name in tree.level if design.kind(name) == "clock gate"]
        for path, clock, duty, registers_listed in read_duty(arguments.duty):
            # Hierarchy separators differ between the simulation and the netlist
            plain = path.replace("/", ".").replace("\\", "")
            matches = [gate for gate in gates
                       if gate.replace("/", ".").replace("\\", "") in (plain, plain + ".u_cell")
                       or gate.replace("/", ".").replace("\\", "").startswith(plain + ".")]
            if len(matches) != 1:
                raise Failure(f"duty table: gate {path} matches {len(matches)} clock gates of the netlist")
            gate = matches[0]
            behind = [sink for sink, above in tree.sink_gate.items() if above == gate]
            subtree = [cell for cell, above in tree.gate_above.items() if above == gate]
            gate_rows.append((path, clock, duty, registers_listed, len(behind),
                              table[gate][1] + table[gate][2],
                              sum(table[cell][1] + table[cell][2] for cell in subtree),
                              sum(clock_power[sink] for sink in behind if sink in clock_power)))

    return dict(classes=classes, by_unit=by_unit, by_domain=by_domain, table_total=table_total, booked=booked,
                gate_levels=gate_levels, physical=physical, negative_data=negative_data, gate_rows=gate_rows,
                registers=len(registers), clocking=clocking, leaves=leaf_summary, clock_data_loads=tree.clock_data_loads, columns=columns,
                roots=sorted(DOMAIN_NAMES.get(root, root) for root in tree.roots))


# Output

def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def milliwatts(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


def percent(part, whole):
    share = 100 * part / whole if whole else 0.0
    return f"{abs(share):.1f}" if abs(share) < 0.05 else f"{share:.1f}"


def write_outputs(arguments, result):
    total = result["table_total"]
    classes = result["classes"]
    generator = "flow/power_breakdown.py"
    rst = [f".. Generated by {generator} from {arguments.table}; do not edit.", ""]
    rst.append(f"Power of run {arguments.run} ({arguments.table}), {total * 1e3:.2f} mW in all.")
    rst.append("")
    rst.append("Register clock-pin power is the CLK pin's internal energy per transition in the typical "
               f"Liberty at {arguments.clock_slew_ns * 1e3:.0f} ps, weighted over its when conditions by the "
               "register's pin duties as the sign-off power engine weights them, times the transitions per second "
               "at its clock pin in the workload activity, and the rest of the register's internal and switching "
               "power is register data.")
    rst.append("")

    class_rows = []
    tsv = [f"# Generated by {generator} from {arguments.table}",
           "table\trow\tcells\tregisters\tdetail\tclock_tree_mw\tregister_clock_pins_mw\tregister_data_mw"
           "\tlogic_mw\tsram_mw\tleakage_mw\ttotal_mw"]
    for name, (count, types, watts) in classes.items():
        label = name
        if name == "Clock gates" and result["gate_levels"]:
            label += " (level " + ", ".join(str(level) for level in sorted(result["gate_levels"])) + ")"
        if name == "Leakage":
            shown_count, shown_types = "", "every cell"
        else:
            shown_count, shown_types = f"{count:,}", type_list(types, 4)
        class_rows.append([label, shown_count, shown_types, milliwatts(watts), percent(watts, total)])
        tsv.append("\t".join(["class", label, str(count), "", type_list(types) if name != "Leakage" else "",
                              "", "", "", "", "", "", f"{watts * 1e3:.6f}"]))
    class_rows.append(["Total", "", "", milliwatts(result["booked"]), "100.0"])
    rst += ["By class", "~~~~~~~~", ""]
    rst += rst_table(["Class", "Cells", "Cell types", "mW", "%"], class_rows)
    rst.append("")
    rst.append(f"The classes add up to {result['booked'] * 1e3:.3f} mW against the table's "
               f"{total * 1e3:.3f} mW. Leakage of every cell is booked on its own line.")
    leaves = result["leaves"]
    rst.append(f"The {leaves['leaves']:,} leaf cells, which drive register and SRAM clock pins, draw "
               f"{leaves['watts'] * 1e3:.3f} mW with their nets ({type_list(leaves['types'], 4)}). A leaf drives "
               f"{leaves['pins'] / max(leaves['leaves'], 1):.1f} clock pins on average, and {leaves['full']:,} of them "
               f"drive 8 or more. The {leaves['above']:,} cells and gates above the leaves draw "
               f"{leaves['above_watts'] * 1e3:.3f} mW, and {leaves['loads_only']:,} tree cells that drive nothing "
               f"(load cells added for balance) draw {leaves['loads_only_watts'] * 1e3:.3f} mW.")
    clocking = result["clocking"]
    rst.append(f"Of the {result['registers']:,} registers, {clocking['gated']:,} sit behind clock gates "
               f"({clocking['gated watts'] * 1e3:.3f} mW of clock pins) and {clocking['free']:,} take every edge "
               f"of their clock ({clocking['free watts'] * 1e3:.3f} mW). {clocking['quiet']:,} of the latter "
               f"change their output in fewer than {QUIET_OUTPUT:.0%} of their clock cycles, and their clock pins "
               f"draw {clocking['quiet watts'] * 1e3:.3f} mW.")
    rst.append("")

    def grouped(title, name, groups, leads):
        header = [name, "Cells"] + leads + ["Clock tree mW", "Reg. clock pins mW", "Reg. data mW", "Logic mW",
                  "SRAMs mW", "Leakage mW", "Total mW", "%"]
        rows = []
        for key, figures in sorted(groups.items(), key=lambda item: -item[1]["total"]):
            rows.append([key, f"{figures['cells']:,}"] + [f"{figures[lead_key(lead)]:,}" for lead in leads]
                        + [milliwatts(figures[column]) for column in result["columns"]]
                        + [milliwatts(figures["total"]), percent(figures["total"], total)])
            tsv.append("\t".join([title.lower().replace(" ", "_"), key, str(figures["cells"]),
                                  str(figures["registers"]), ""]
                                 + [f"{figures[column] * 1e3:.6f}" for column in result["columns"]]
                                 + [f"{figures['total'] * 1e3:.6f}"]))
        return [title, "~" * len(title), ""] + rst_table(header, rows) + [""]

    rst += grouped("By unit", "Unit", result["by_unit"], ["Registers"])
    rst.append("Clock tree cells are booked to the unit whose registers and SRAMs they drive, and a cell above "
               f"several units to \"{SHARED_TREE}\". Cells that the flow added outside the units go to the unit "
               f"that their loads (else their drivers) belong to, or to \"{TOP_LEVEL}\".")
    rst.append("")
    rst += grouped("By clock domain", "Domain", result["by_domain"], ["Registers", "Tree cells"])
    rst.append("Logic is booked to the clock of the registers that launch into it, else to the clock of those "
               "that capture it.")
    if SEVERAL_CLOCKS in result["by_domain"]:
        rst.append(f"\"{SEVERAL_CLOCKS.capitalize()}\" holds logic between clocks.")
    if NO_CLOCK in result["by_domain"]:
        rst.append(f"\"{NO_CLOCK.capitalize()}\" holds tie cells and port buffers with no register on either side.")
    if "scan" not in result["roots"]:
        rst.append("The workload runs in mode func, so no scan clock toggles.")
    rst.append("")

    if result["gate_rows"]:
        rows = []
        for path, clock, duty, listed, found, gate, subtree, pins in result["gate_rows"]:
            rows.append([path, clock, f"{duty:.4f}", f"{listed:,}", f"{found:,}", milliwatts(gate),
                         milliwatts(subtree), milliwatts(pins)])
            tsv.append("\t".join(["gate", path, str(found), str(listed), f"duty {duty:.4f} clock {clock}",
                                  f"{(gate + subtree) * 1e3:.6f}", f"{pins * 1e3:.6f}", "", "", "", "",
                                  f"{(gate + subtree + pins) * 1e3:.6f}"]))
        rst += ["Clock gates", "~~~~~~~~~~~", ""]
        rst += rst_table(["Gate", "Clock", "Duty", "Registers (duty table)", "Registers (netlist)", "Gate mW",
                          "Tree below mW", "Reg. clock pins mW"], rows)
        rst.append("")

    notes = []
    if result["physical"]:
        notes.append("The physical cells (" + type_list(result["physical"]) + ") are in the table but not in "
                     "the netlist, since they have no signal pins.")
    if result["negative_data"]:
        notes.append(f"{len(result['negative_data']):,} registers draw up to {max(result['negative_data']) * 1e6:.2f} uW "
                     "less than their derived clock-pin power, since their clock slew differs from the one taken, "
                     "so their register data is slightly negative.")
    if result["clock_data_loads"]:
        notes.append(f"{result['clock_data_loads']:,} clock net loads are data pins.")
    rst += notes
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(rst).rstrip() + "\n")
    with open(arguments.tsv, "w") as handle:
        handle.write("\n".join(tsv) + "\n")


def lead_key(lead):
    return {"Registers": "registers", "Tree cells": "tree_cells"}[lead]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="instances.tsv of a sign-off power folder")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--liberty", required=True, action="append", help="typical Liberty, cells and SRAMs")
    parser.add_argument("--activity", required=True, help="workload activity that sign-off annotated")
    parser.add_argument("--duty", help="TSV of gate path, clock, enable duty, registers")
    parser.add_argument("--clock-slew-ns", type=float, default=0.025)
    parser.add_argument("--run", required=True, help="run name for the heading line")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    try:
        result = breakdown(arguments)
        write_outputs(arguments, result)
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        return 1
    print(f"power_breakdown: PASS {result['booked'] * 1e3:.3f} mW booked of {result['table_total'] * 1e3:.3f} mW, "
          f"written {arguments.rst} and {arguments.tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
