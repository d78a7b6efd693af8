#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path, what):
    if not path or not os.path.isfile(path):
        fail(f"no {what} ({path})")


# LIBERTY
# A light reader of groups and attributes, enough for pin directions, clock flags, capacitances,
# functions and the scalar power groups of the SRAM clock pins.
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(path):
    need(path, "library")
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\"]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    try:
        while index < count:
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                stack[-1].attrs[token] = unquote(tokens[index + 2])
                index += 3
                continue
            if following != "(":
                fail(f"{path}: unexpected '{following}' after '{token}'")
            end = tokens.index(")", index + 2)
            args = [unquote(arg) for arg in tokens[index + 2:end] if arg != ","]
            index = end + 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(token, args)
    except (IndexError, ValueError):
        fail(f"{path}: the library ends inside a group or an attribute")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: no library group")
    return libraries[0]


class Pin:
    __slots__ = ("direction", "clock", "capacitance", "function", "internal_power")

    def __init__(self, direction, clock, capacitance, function, internal_power):
        self.direction = direction
        self.clock = clock
        self.capacitance = capacitance
        self.function = function
        self.internal_power = internal_power


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}
        self.buses = {}
        self.energy_unit = 1e-12

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.clock]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]


def bus_bits(library, bus_type):
    for group in library.children("type"):
        if group.args and group.args[0] == bus_type:
            start = int(group.attrs["bit_from"])
            end = int(group.attrs["bit_to"])
            step = -1 if start > end else 1
            return list(range(start, end + step, step))
    fail(f"library {library.args[0]}: no type {bus_type}")


def pin_capacitance(group, default=0.0):
    if "capacitance" in group.attrs:
        return float(group.attrs["capacitance"])
    if "rise_capacitance" in group.attrs and "fall_capacitance" in group.attrs:
        return (float(group.attrs["rise_capacitance"]) + float(group.attrs["fall_capacitance"])) / 2
    return default


def load_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        unit = library.attrs.get("capacitive_load_unit", ["1", "pf"])
        scale = {"pf": 1e-12, "ff": 1e-15}.get(str(unit[1]).lower())
        if scale is None:
            fail(f"{path}: capacitive_load_unit {unit} not read")
        voltage = re.match(r"1(m?)V$", library.attrs.get("voltage_unit", "1V"))
        if not voltage:
            fail(f"{path}: voltage_unit {library.attrs.get('voltage_unit')} not read")
        energy_unit = float(unit[0]) * scale * (1e-3 if voltage.group(1) else 1.0) ** 2
        for group in library.children("cell"):
            cell = Cell(group.args[0])
            cell.energy_unit = energy_unit
            if "clock_gating_integrated_cell" in group.attrs:
                cell.kind = "gate"
            elif group.children("ff"):
                cell.kind = "flop"
            elif group.children("latch"):
                cell.kind = "latch"
            elif cell.name.startswith("RM_IHPSG13_"):
                cell.kind = "sram"
            elif group.attrs.get("is_macro_cell") == "true":
                cell.kind = "block"
            for pin_group in group.children("pin"):
                add_pins(cell, pin_group, pin_group.args, pin_capacitance(pin_group), pin_group.attrs.get("direction"))
            for bus in group.children("bus"):
                name = bus.args[0]
                bits = bus_bits(library, bus.attrs.get("bus_type", ""))
                cell.buses[name] = bits
                direction = bus.attrs.get("direction")
                capacitance = pin_capacitance(bus)
                for bit in bits:
                    cell.pins[f"{name}[{bit}]"] = Pin(direction, False, capacitance, None, [])
                for pin_group in bus.children("pin"):
                    names = []
                    for arg in pin_group.args:
                        ranged = re.match(r"(.+)\[(\d+):(\d+)\]$", arg)
                        if ranged:
                            low, high = sorted((int(ranged.group(2)), int(ranged.group(3))))
                            names += [f"{ranged.group(1)}[{bit}]" for bit in range(low, high + 1)]
                        else:
                            names.append(arg)
                    add_pins(cell, pin_group, names, pin_capacitance(pin_group, capacitance),
                             pin_group.attrs.get("direction", direction))
            inputs = [name for name, pin in cell.pins.items() if pin.direction == "input"]
            outputs = cell.outputs()
            if cell.kind == "logic" and len(inputs) == 1 and len(outputs) == 1:
                function = (cell.pins[outputs[0]].function or "").replace(" ", "")
                if function in (inputs[0], f"({inputs[0]})"):
                    cell.kind = "buffer"
                elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'", f"(!{inputs[0]})"):
                    cell.kind = "inverter"
            if cell.kind == "logic" and not inputs and not outputs:
                cell.kind = "physical"
            cells[cell.name] = cell
    return cells


def add_pins(cell, group, names, capacitance, direction):
    powers = []
    for power in group.children("internal_power"):
        energies = []
        for edge in ("rise_power", "fall_power"):
            tables = power.children(edge)
            if not tables:
                energies.append(None)
                continue
            values = tables[0].attrs.get("values")
            if tables[0].args[:1] == ["scalar"] and values and len(values) == 1:
                energies.append(float(values[0]))
            else:
                energies.append(None)
        powers.append((power.attrs.get("when"), power.attrs.get("related_pin"), energies))
    for name in names:
        previous = cell.pins.get(name)
        cell.pins[name] = Pin(direction or (previous.direction if previous else None),
                              group.attrs.get("clock") == "true" or (previous.clock if previous else False),
                              capacitance, group.attrs.get("function"), powers)


# WHEN CONDITIONS
# The share of time that a Liberty condition holds, with its pins independent, as the timer weighs it.
def condition_share(expression, duty):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", expression)
    if "".join(tokens) != re.sub(r"\s", "", expression):
        fail(f"condition '{expression}' not read")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        if position[0] >= len(tokens):
            fail(f"condition '{expression}' not read")
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                fail(f"condition '{expression}' not read")
        elif token in ("0", "1"):
            value = float(token)
        elif token and re.match(r"[A-Za-z_]", token):
            value = duty(token)
        else:
            fail(f"condition '{expression}' not read")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() in ("&", "*") or (peek() and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            value = value + other - 2 * value * other if operator == "^" else value + other - value * other
        return value

    value = either()
    if position[0] != len(tokens):
        fail(f"condition '{expression}' not read")
    return value


# NETLIST
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]", re.S)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)


def read_netlist(path, cells):
    need(path, "netlist")
    with open(path) as handle:
        tokens = [token for token in VERILOG_TOKEN.findall(handle.read()) if not token.startswith("/")]
    netlist = Netlist()
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            fail(f"{path}: '{token}' expected, '{tokens[index]}' found at token {index}")
        index += 1

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net():
        nonlocal index
        token = tokens[index]
        index += 1
        if "'" in token:
            return None
        value = name(token)
        if tokens[index] == "[":
            if tokens[index + 2] != "]":
                fail(f"{path}: a part select of {value} is not read")
            value += f"[{tokens[index + 1]}]"
            index += 3
        return value

    try:
        expect("module")
        netlist.top = name(tokens[index])
        index += 1
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                index += 1
                bits = [None]
                if tokens[index] == "[":
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                    index += 5
                while True:
                    base = name(tokens[index])
                    index += 1
                    if token != "wire":
                        for bit in bits:
                            netlist.ports[base if bit is None else f"{base}[{bit}]"] = token
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
                continue
            if token == "assign":
                fail(f"{path}: assign statements are not read")
            master = token
            instance = name(tokens[index + 1])
            index += 2
            expect("(")
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(".")
                pin = name(tokens[index])
                index += 1
                expect("(")
                if tokens[index] == ")":
                    index += 1
                    continue
                if tokens[index] == "{":
                    index += 1
                    members = []
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        members.append(net())
                    index += 1
                    cell = cells.get(master)
                    bits = cell.buses.get(pin) if cell else None
                    if not bits or len(bits) != len(members):
                        fail(f"{path}: {instance}/{pin} takes {len(members)} bits, its cell a bus of {len(bits or [])}")
                    for bit, member in zip(bits, members):
                        connections[f"{pin}[{bit}]"] = member
                else:
                    connections[pin] = net()
                expect(")")
            expect(")")
            expect(";")
            netlist.instances[instance] = (master, connections)
    except IndexError:
        fail(f"{path}: the netlist ends inside a statement")
    for port, direction in netlist.ports.items():
        (netlist.drivers if direction == "input" else netlist.loads)[port].append((None, port))
    for instance, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"{path}: no library has the cell {master} of {instance}")
        for pin, net_name in connections.items():
            if net_name is None:
                continue
            if pin not in cell.pins:
                fail(f"{path}: the cell {master} has no pin {pin} ({instance})")
            direction = cell.pins[pin].direction
            (netlist.drivers if direction == "output" else netlist.loads)[net_name].append((instance, pin))
    return netlist


# ACTIVITY
# Sign-off's activity file sets one array entry a pin or port, {density duty}, with the density in
# transitions per second, and ends with the loop that applies them.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    need(path, "activity")
    activity = {}
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("set "):
                match = ACTIVITY_LINE.match(line)
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except (AttributeError, ValueError):
                    fail(f"{path}:{number}: activity line not read: {line[:80]}")
                activity[match.group(1).replace("\\", "")] = (density, duty)
                lines.append((match.group(1), match.group(3), line))
            else:
                lines.append(line)
    if not activity:
        fail(f"{path}: no pin activity")
    return activity, lines


def pin_key(instance, pin):
    return pin if instance is None else f"{instance}.{pin}"


# INSTANCE TABLES
# The timer sums the parts in single precision, so the total may differ from their sum in the sixth place.
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    need(path, "instance power table")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}:1: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: line not read: {line.rstrip()[:80]}")
            if not all(math.isfinite(value) for value in values) or \
                    abs(sum(values[:3]) - values[3]) > 1e-5 * abs(values[3]) + 1e-15:
                fail(f"{path}:{number}: the parts do not add up to the total: {line.rstrip()[:80]}")
            if fields[0] in table:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            table[fields[0]] = (fields[1], values[:3])
    if not table:
        fail(f"{path}: no instances")
    return table


# SINK LIST
def read_sinks(path):
    need(path, "sink list")
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] != "sink" or "/" not in fields[3]:
                fail(f"{path}:{number}: line not read: {line.rstrip()[:80]}")
            instance, pin = fields[3].rsplit("/", 1)
            sinks[(instance, pin)] = (fields[1], fields[2])
    if not sinks:
        fail(f"{path}: no sinks")
    return sinks


# CLOCK NETWORK
# Buffers, inverters and clock gates (through their clock pin) carry a clock on; every other load is
# a sink, which a clock pin ought to be.
def trace_clock(netlist, cells, port):
    if netlist.ports.get(port) != "input":
        fail(f"no input port {port} for the clock")
    network = {}
    sinks = {}
    strays = []
    stack = [(port, ())]
    seen = set()
    while stack:
        net, path = stack.pop()
        if net in seen:
            fail(f"the clock {port} reaches the net {net} twice")
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                strays.append((None, pin, path))
                continue
            master, connections = netlist.instances[instance]
            cell = cells[master]
            if cell.kind in ("buffer", "inverter") or (cell.kind == "gate" and cell.pins[pin].clock):
                network[instance] = (cell.kind, path)
                for output in cell.outputs():
                    if connections.get(output):
                        stack.append((connections[output], path + (instance,)))
            elif cell.pins[pin].clock:
                sinks[(instance, pin)] = path
            else:
                strays.append((instance, pin, path))
    return network, sinks, strays


# HOLD CHAINS
# A chain is a run of hold cells, one driving the next. Its endpoints are found forward through
# gates, and its start backward through buffers and inverters alone.
def hold_chains(netlist, cells, hold_cells, level_port):
    owner = {}
    chains = []
    for instance in sorted(hold_cells):
        if instance in owner:
            continue
        members = set()
        stack = [instance]
        while stack:
            cell_name = stack.pop()
            if cell_name in members:
                continue
            members.add(cell_name)
            master, connections = netlist.instances[cell_name]
            for pin, net in connections.items():
                outward = cells[master].pins[pin].direction == "output"
                for neighbour, _ in netlist.loads.get(net, []) if outward else netlist.drivers.get(net, []):
                    if neighbour in hold_cells and neighbour not in members:
                        stack.append(neighbour)
        for member in members:
            owner[member] = len(chains)
        chains.append(sorted(members))

    results = []
    for members in chains:
        member_set = set(members)
        starts = set()
        endpoints = set()
        for member in members:
            master, connections = netlist.instances[member]
            cell = cells[master]
            for pin, net in connections.items():
                if cell.pins[pin].direction == "output":
                    continue
                for driver in netlist.drivers.get(net, []):
                    if driver[0] not in member_set:
                        starts.add(trace_start(netlist, cells, driver, level_port))
            for output in cell.outputs():
                net = connections.get(output)
                for load in netlist.loads.get(net, []):
                    if load[0] not in member_set:
                        endpoints |= trace_endpoints(netlist, cells, load, level_port)
        kinds = {kind for kind, _ in starts | endpoints}
        if "sram" in kinds:
            served = "SRAM pins"
        elif "port" in kinds:
            served = "partition ports"
        else:
            served = "others"
        scan = any(kind == "flop" and name.endswith("/SCD") for kind, name in endpoints)
        results.append({"cells": members, "served": served, "starts": sorted(starts), "endpoints": sorted(endpoints),
                        "scan": scan})
    return results


def pin_kind(netlist, cells, instance, pin, level_port):
    if instance is None:
        return "port" if level_port(None, pin) else "top port"
    cell = cells[netlist.instances[instance][0]]
    if cell.kind == "sram":
        return "sram"
    if level_port(instance, pin):
        return "port"
    if cell.kind == "block":
        return "block"
    if cell.kind in ("flop", "latch", "gate"):
        return "flop"
    return None


def trace_start(netlist, cells, driver, level_port):
    instance, pin = driver
    while True:
        kind = pin_kind(netlist, cells, instance, pin, level_port)
        if kind:
            return kind, f"{instance}/{pin}" if instance else pin
        master, connections = netlist.instances[instance]
        cell = cells[master]
        if cell.kind not in ("buffer", "inverter"):
            return "logic", f"{instance}/{pin}"
        inputs = [name for name, item in cell.pins.items() if item.direction == "input"]
        drivers = netlist.drivers.get(connections.get(inputs[0]), [])
        if len(drivers) != 1:
            return "logic", f"{instance}/{inputs[0]}"
        instance, pin = drivers[0]


def trace_endpoints(netlist, cells, load, level_port, limit=5000):
    endpoints = set()
    stack = [load]
    seen = set()
    while stack:
        instance, pin = stack.pop()
        kind = pin_kind(netlist, cells, instance, pin, level_port)
        if kind:
            endpoints.add((kind, f"{instance}/{pin}" if instance else pin))
            continue
        if instance in seen:
            continue
        seen.add(instance)
        if len(seen) > limit:
            fail(f"the endpoints of {load[0]}/{load[1]} lie beyond {limit} cells")
        master, connections = netlist.instances[instance]
        for output in cells[master].outputs():
            stack.extend(netlist.loads.get(connections.get(output), []))
    return endpoints


# PARASITICS
# The total capacitance of each named net, in farads, from the D_NET lines of the SPEF.
def net_capacitances(path, nets):
    need(path, "parasitics")
    wanted = set(nets)
    names = {}
    found = {}
    scale = None
    units = {"PF": 1e-12, "FF": 1e-15}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in units:
                    fail(f"{path}: {line.strip()} not read")
                scale = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in wanted:
                    if scale is None:
                        fail(f"{path}: no *C_UNIT ahead of the nets")
                    try:
                        found[name] = float(fields[2]) * scale
                    except (IndexError, ValueError):
                        fail(f"{path}: {line.strip()[:80]} not read")
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, value = line.rstrip("\n").partition(" ")
                names[key] = value
    missing = wanted - set(found)
    if missing:
        fail(f"{path}: no parasitics for {len(missing)} clock nets, such as {sorted(missing)[0]}")
    return found


# CLOCK-ONLY ACTIVITY
# Every pin of a flop, latch or SRAM but its clock pins gets a density of zero, with its duty kept,
# so that the timer weighs the state-dependent tables as before and only the clock pins burn power.
def write_clock_only_activity(args):
    cells = load_cells(args.liberty)
    netlist = read_netlist(args.netlist, cells)
    _, lines = read_activity(args.activity)
    quiet = set()
    for instance, (master, connections) in netlist.instances.items():
        cell = cells[master]
        if cell.kind in ("flop", "latch", "sram"):
            quiet.update(pin_key(instance, pin) for pin in cell.pins if not cell.pins[pin].clock)
    zeroed = 0
    with open(args.output, "w") as handle:
        for line in lines:
            if isinstance(line, str):
                handle.write(line + "\n")
                continue
            name, duty, text = line
            if name.replace("\\", "") in quiet:
                text = f'set "::so::activity({name})" {{0 {duty}}}'
                zeroed += 1
            handle.write(text + "\n")
    if not zeroed:
        fail(f"{args.activity}: no pin of a flop or SRAM to quiet")
    print(f"clock-only activity: {zeroed} pins of flops, latches and SRAMs at zero density, in {args.output}")


# LEVEL
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
ENABLE_TYPE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
TOLERANCE = 0.001


def register_name(instance):
    name = YOSYS_SUFFIX.sub("", instance)
    return re.sub(r"\[\d+\]$", "", name)


def gate_pattern(instance):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", instance))


def read_signoff_report(path, level):
    need(path, "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
        if report["top"] != level:
            fail(f"{path} is a run of {report['top']}, not {level}")
        figures = {name: float(report["figures"][name]) for name in
                   ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}
        figures["workload_ns"] = float(report["checks"]["power"]["figures"]["workload_ns"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: the power figures are not read ({error})")
    figures["verdict"] = report.get("verdict", "?")
    figures["run"] = next((item.get("text", "") for item in report["checks"]["power"].get("items", [])
                           if item.get("name") == "total"), "")
    return figures


def analyse_level(args):
    level = args.level
    cells = load_cells(args.liberty)
    netlist = read_netlist(args.netlist, cells)
    if netlist.top != level:
        fail(f"{args.netlist} holds {netlist.top}, not {level}")
    activity, _ = read_activity(args.activity)
    signoff = read_signoff_report(args.signoff_report, level)
    table = read_table(args.instances)
    session = read_table(args.session_table)
    quiet = read_table(args.clock_only_table)
    sinks = read_sinks(args.sinks)
    partition = read_signoff_report(args.partition_report, "raycast_partition") if args.partition_report else None

    def pin_activity(instance, pin):
        key = pin_key(instance, pin)
        if key not in activity:
            fail(f"{args.activity}: no activity for {key}")
        return activity[key]

    def density(instance, pin):
        return pin_activity(instance, pin)[0]

    def duty(instance, pin):
        return pin_activity(instance, pin)[1]

    # INSTANCES AGAINST THE TABLES
    # Every cell of the netlist needs a row in each table. Rows of cells that the netlist leaves out
    # (fillers) must carry no power.
    kinds = {instance: cells[master].kind for instance, (master, _) in netlist.instances.items()}
    if ("block" in kinds.values()) != bool(partition):
        fail("partition instances and a partition run go together" if partition else
             "the level holds partition instances, and no partition run was given for them")
    for name, rows in (("sign-off's instance table", table), ("the session's instance table", session),
                       ("the clock-only instance table", quiet)):
        missing = collections.Counter(kinds[instance] for instance in kinds if instance not in rows)
        if missing:
            described = ", ".join(f"{count} {kind}" for kind, count in sorted(missing.items()))
            fail(f"{name} has no row for {described} instances of the netlist: a group is missing")
        for instance, (cell, values) in rows.items():
            if instance not in kinds and any(values):
                fail(f"{name}: {instance} ({cell}) is not in the netlist but carries power")
            if instance in kinds and cell != netlist.instances[instance][0]:
                fail(f"{name}: {instance} is a {cell}, the netlist's a {netlist.instances[instance][0]}")

    # The session with sign-off's activity must reproduce sign-off's table, and the clock-only one must
    # leave the cells that it does not quiet as they are.
    own_total = sum(sum(values) for _, values in table.values())
    session_gap = sum(abs(sum(session[i][1]) - sum(table[i][1])) for i in kinds)
    changed = {instance for instance, kind in kinds.items() if kind in ("flop", "latch", "sram")}
    quiet_gap = sum(abs(sum(quiet[i][1]) - sum(table[i][1])) for i in kinds if i not in changed)

    # CLOCK NETWORKS
    clocks = sorted({clock for _, clock in sinks.values()}, key=lambda name: (name != "clk", name))
    network = {}
    traced = {}
    clock_of = {}
    for clock in clocks:
        found, reached, strays = trace_clock(netlist, cells, clock)
        if strays:
            instance, pin, _ = strays[0]
            fail(f"the clock {clock} reaches {len(strays)} pins that are no clock pins, such as {instance}/{pin}")
        for instance, entry in found.items():
            network[instance] = entry
            clock_of[instance] = clock
        for sink, path in reached.items():
            traced[sink] = path
            clock_of[sink[0]] = clock
    missed = [sink for sink in sinks if sink not in traced]
    if missed:
        fail(f"{len(missed)} sinks of the list are not on a traced clock network, such as {'/'.join(missed[0])}")
    unlisted = [sink for sink in traced if sink not in sinks]
    if unlisted:
        fail(f"{len(unlisted)} clock pins on the clock networks are in no sink group, such as {'/'.join(unlisted[0])}")
    for sink, (group, clock) in sinks.items():
        if clock_of[sink[0]] != clock:
            fail(f"the sink {'/'.join(sink)} is on the clock {clock_of[sink[0]]}, its group on {clock}")
    gate_of = {}
    for (instance, pin), path in traced.items():
        gates = [member for member in path if network[member][0] == "gate"]
        gate_of[instance] = gates[-1] if gates else None

    # CLOCK-PIN POWER
    # A flop's clock pin is what it burns with its other pins quiet. An SRAM's clock pin burns the
    # access energy while its memory enable is high, which stays with the SRAM, and its idle-clocking
    # energy otherwise, which is the clock pin's.
    flop_clock = {}
    sram_clock = {}
    sram_model = {}
    for instance in sorted(changed):
        master = netlist.instances[instance][0]
        cell = cells[master]
        if cell.kind in ("flop", "latch"):
            flop_clock[instance] = quiet[instance][1][0]
            continue
        modelled = 0.0
        idle = 0.0
        for pin in cell.clock_pins():
            rate = density(instance, pin)
            if rate == 0:
                continue
            enable = pin[:-3] + "MEN"
            if enable not in cell.pins:
                fail(f"{master}: no memory enable {enable} for the clock pin {pin}")
            enable_duty = duty(instance, enable)
            for when, related, energies in cell.pins[pin].internal_power:
                if related or None in energies:
                    fail(f"{master}: the internal power of {pin} is not a scalar table by condition")
                energy = sum(energies) / len(energies) * cell.energy_unit * rate
                if when is None:
                    modelled += energy
                    idle += energy * (1 - enable_duty)
                    continue
                modelled += energy * condition_share(when, lambda name: duty(instance, name))
                quiet_share = condition_share(when, lambda name: 0.0 if name == enable else duty(instance, name))
                idle += energy * quiet_share * (1 - enable_duty)
        session_clock = quiet[instance][1][0]
        if abs(modelled - session_clock) > TOLERANCE * max(abs(session_clock), 1e-9):
            fail(f"{instance}: the clock pins' conditions give {modelled * 1e3:.4f} mW, the clock-only session "
                 f"{session_clock * 1e3:.4f} mW")
        sram_model[instance] = modelled
        sram_clock[instance] = idle

    # GROUPS
    # Each group keeps internal, switching and leakage in W.
    def empty():
        return [0.0, 0.0, 0.0]

    def add(target, values):
        for index in range(3):
            target[index] += values[index]

    groups = collections.OrderedDict((name, empty()) for name in
                                     ("clock network", "hold cells", "spare cells", "SRAMs",
                                      "other sequential cells", "combinational cells"))
    members = collections.Counter()
    if partition:
        groups["partitions"] = empty()
    clock_parts = collections.OrderedDict((name, empty()) for name in
                                          ("clock buffers and inverters", "clock gates", "clock wires",
                                           "clock tree input pins", "flop clock pins", "SRAM clock pins"))
    if partition:
        clock_parts["partition clock pins"] = empty()
    hold_cells = set()
    blocks = []
    for instance, (cell_name, values) in table.items():
        kind = kinds.get(instance)
        if kind is None:
            continue
        # A spare flop's clock pin is counted with the spares, whose cost it is.
        if instance.startswith("spare_"):
            add(groups["spare cells"], values)
            members["spare cells"] += 1
        elif kind == "block":
            add(groups["partitions"], values)
            blocks.append(instance)
            members["partitions"] += 1
        elif instance in network:
            add(groups["clock network"], values)
            add(clock_parts["clock gates" if kind == "gate" else "clock buffers and inverters"],
                [values[0], 0.0, values[2]])
            members["clock network"] += 1
        elif kind in ("flop", "latch"):
            clock_pin = flop_clock[instance]
            add(groups["other sequential cells"], [values[0] - clock_pin, values[1], values[2]])
            add(groups["clock network"], [clock_pin, 0.0, 0.0])
            add(clock_parts["flop clock pins"], [clock_pin, 0.0, 0.0])
            members["other sequential cells"] += 1
        elif kind == "sram":
            clock_pin = sram_clock[instance]
            add(groups["SRAMs"], [values[0] - clock_pin, values[1], values[2]])
            add(groups["clock network"], [clock_pin, 0.0, 0.0])
            add(clock_parts["SRAM clock pins"], [clock_pin, 0.0, 0.0])
            members["SRAMs"] += 1
        elif instance.startswith("hold"):
            add(groups["hold cells"], values)
            hold_cells.add(instance)
            members["hold cells"] += 1
        else:
            add(groups["combinational cells"], values)
            members["combinational cells"] += 1
    for name in ("clock network", "SRAMs", "other sequential cells", "combinational cells") + \
            (("partitions",) if partition else ()):
        if not members[name]:
            fail(f"no cells in the group '{name}'")

    # Each partition instance carries the power of the partition's own sign-off.
    block_share = [0.0, 0.0, 0.0]
    if partition:
        block_share = [partition["internal_power_mw"] * 1e-3, partition["switching_power_mw"] * 1e-3,
                       partition["leakage_power_mw"] * 1e-3]
        for _ in blocks:
            add(groups["partitions"], block_share)

    # CLOCK NETS
    # A clock net's switching power, on its driver, is shared by the wire and each load pin in
    # proportion to their capacitance.
    driven = {}
    for instance in network:
        master, connections = netlist.instances[instance]
        outputs = [connections[pin] for pin in cells[master].outputs() if connections.get(pin)]
        driven[instance] = outputs[0] if outputs else None
    wires = net_capacitances(args.spef, [net for net in driven.values() if net])
    for instance, net in driven.items():
        switching = table[instance][1][1]
        if not net:
            continue
        parts = collections.Counter({"clock wires": wires[net]})
        for load, pin in netlist.loads.get(net, []):
            if load is None:
                fail(f"the clock net {net} leaves the level at the port {pin}")
            cell = cells[netlist.instances[load][0]]
            capacitance = cell.pins[pin].capacitance * 1e-12
            if load in network:
                parts["clock tree input pins"] += capacitance
            elif cell.kind == "sram":
                parts["SRAM clock pins"] += capacitance
            elif cell.kind == "block":
                parts["partition clock pins"] += capacitance
            else:
                parts["flop clock pins"] += capacitance
        total = sum(parts.values())
        for part, capacitance in parts.items():
            clock_parts[part][1] += switching * capacitance / total if total else 0.0

    # TOTALS
    grand = [sum(values[index] for values in groups.values()) for index in range(3)]
    grand_total = sum(grand)
    own = [grand[index] - len(blocks) * block_share[index] for index in range(3)]
    checks = []
    for label, value, reference in (("total", grand_total, signoff["power_mw"] * 1e-3),
                                    ("internal", own[0], signoff["internal_power_mw"] * 1e-3),
                                    ("switching", own[1], signoff["switching_power_mw"] * 1e-3),
                                    ("leakage", own[2], signoff["leakage_power_mw"] * 1e-3)):
        checks.append((label, value, reference, abs(value - reference) <= TOLERANCE * abs(reference)))
    for label, gap in (("session against sign-off's table", session_gap),
                       ("clock-only session on the other cells", quiet_gap)):
        checks.append((label, gap, own_total, gap <= TOLERANCE * own_total))
    clock_sum = [sum(part[index] for part in clock_parts.values()) for index in range(3)]
    if abs(sum(clock_sum) - sum(groups["clock network"])) > TOLERANCE * sum(groups["clock network"]):
        fail("the parts of the clock network do not add up to the group")

    return {
        "level": level, "cells": cells, "netlist": netlist, "activity": activity, "signoff": signoff,
        "partition": partition, "table": table, "kinds": kinds, "network": network, "traced": traced,
        "sinks": sinks, "clocks": clocks, "gate_of": gate_of, "flop_clock": flop_clock,
        "sram_clock": sram_clock, "sram_model": sram_model, "groups": groups, "members": members,
        "clock_parts": clock_parts, "hold_cells": hold_cells, "blocks": blocks, "checks": checks,
        "grand_total": grand_total, "density": density, "duty": duty, "clock_of": clock_of,
    }


# SECTIONS
# Each section is a table with a title, its columns and its rows. Rows of the sections that the
# record keeps are numbered P1, P2, ... at the partition and T1, T2, ... at the top.
def mw(value):
    return f"{value * 1e3:.4f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "0.00"


def build_sections(data):
    netlist = data["netlist"]
    cells = data["cells"]
    table = data["table"]
    network = data["network"]
    traced = data["traced"]
    density = data["density"]
    duty = data["duty"]
    grand = data["grand_total"]
    level_clock = {clock: density(None, clock) for clock in data["clocks"]}
    sections = []

    def section(title, columns, rows, numbered=True):
        sections.append({"title": title, "columns": columns, "rows": rows, "numbered": numbered})

    # POWER BY GROUP
    rows = []
    for name, values in data["groups"].items():
        rows.append([name, str(data["members"][name]), mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values)),
                     percent(sum(values), grand)])
    total = [sum(values[index] for values in data["groups"].values()) for index in range(3)]
    rows.append(["all groups", str(sum(data["members"].values())), mw(total[0]), mw(total[1]), mw(total[2]),
                 mw(sum(total)), "100.00"])
    rows.append(["leakage, all groups", "", "", "", mw(total[2]), mw(total[2]), percent(total[2], grand)])
    section("Power by group", ["group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                               "share (%)"], rows)

    # CLOCK NETWORK BY PART
    rows = []
    for name, values in data["clock_parts"].items():
        rows.append([name, mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values)), percent(sum(values), grand)])
    section("Clock network by part", ["part", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                                      "share of the level (%)"], rows)

    # CLOCK CELLS
    rows = []
    for clock in data["clocks"]:
        counted = collections.Counter(netlist.instances[instance][0] for instance in network
                                      if data["clock_of"][instance] == clock)
        for master, count in sorted(counted.items(), key=lambda item: (-item[1], item[0])):
            rows.append([clock, master, str(count)])
        rows.append([clock, "all", str(sum(counted.values()))])
    section("Clock cells by master", ["clock", "master", "cells"], rows)

    # PATHS TO THE SINK GROUPS
    by_group = collections.OrderedDict()
    for sink, (group, clock) in data["sinks"].items():
        by_group.setdefault((group, clock), []).append(traced[sink])
    rows = []
    for (group, clock), paths in by_group.items():
        lengths = [len(path) for path in paths]
        gates = [sum(network[member][0] == "gate" for member in path) for path in paths]
        rows.append([group, clock, str(len(paths)), str(min(lengths)), str(max(lengths)), str(min(gates)),
                     str(max(gates))])
    section("Cells from the clock port to each sink group", ["sink group", "clock", "sinks", "least cells",
                                                               "most cells", "least gates", "most gates"], rows)

    # HOLD CELLS
    if data["level"] == "raycast_partition":
        def level_port(instance, pin):
            return instance is None
    else:
        def level_port(instance, pin):
            return instance is not None and cells[netlist.instances[instance][0]].kind == "block"
    chains = hold_chains(netlist, cells, data["hold_cells"], level_port)
    rows = []
    for served in ("SRAM pins", "partition ports", "others"):
        chosen = [chain for chain in chains if chain["served"] == served]
        members = [member for chain in chosen for member in chain["cells"]]
        scan = [member for chain in chosen if chain["scan"] for member in chain["cells"]]
        endpoints = {endpoint for chain in chosen for endpoint in chain["endpoints"]}
        power = sum(sum(table[member][1]) for member in members)
        rows.append([served, str(len(members)), str(len(chosen)), str(len(endpoints)), str(len(scan)), mw(power)])
    members = [member for chain in chains for member in chain["cells"]]
    rows.append(["all", str(len(members)), str(len(chains)),
                 str(len({endpoint for chain in chains for endpoint in chain["endpoints"]})),
                 str(len([member for chain in chains if chain["scan"] for member in chain["cells"]])),
                 mw(sum(sum(table[member][1]) for member in members))])
    section("Hold cells by the pins that they serve", ["pins served", "cells", "chains", "endpoints",
                                                        "cells on scan inputs", "total (mW)"], rows)

    # FLOPS
    flops = {}
    for instance, clock_pin in data["flop_clock"].items():
        master, connections = netlist.instances[instance]
        cell = cells[master]
        clock_pins = [pin for pin in cell.clock_pins() if (instance, pin) in traced]
        if len(clock_pins) != 1:
            fail(f"{instance} has {len(clock_pins)} traced clock pins")
        outputs = cell.outputs()
        output = "Q" if "Q" in outputs else outputs[0]
        clock = data["clock_of"][instance]
        cycle_rate = level_clock[clock] / 2
        pulse_rate = density(instance, clock_pins[0]) / 2
        toggles = density(instance, output) if connections.get(output) else 0.0
        flops[instance] = {
            "power": sum(table[instance][1]), "clock_pin": clock_pin, "gate": data["gate_of"][instance],
            "clock_duty": pulse_rate / cycle_rate, "q_per_cycle": toggles / cycle_rate,
            "idle": max(0.0, 1 - toggles / pulse_rate) if pulse_rate else 0.0,
            "enable": bool(ENABLE_TYPE.search(instance)), "register": register_name(instance), "clock": clock}

    def flop_row(label, chosen, extra=()):
        count = len(chosen)
        power = sum(flops[name]["power"] for name in chosen)
        clock_pin = sum(flops[name]["clock_pin"] for name in chosen)
        idle = sum(flops[name]["clock_pin"] * flops[name]["idle"] for name in chosen)
        clock_duty = sum(flops[name]["clock_duty"] for name in chosen) / count if count else 0.0
        toggles = sum(flops[name]["q_per_cycle"] for name in chosen) / count if count else 0.0
        return [label, *extra, str(count), mw(power), mw(clock_pin), f"{clock_duty:.3f}", f"{toggles:.4f}", mw(idle)]

    flop_columns = ["flops", "power (mW)", "clock pins (mW)", "clock duty", "Q toggles per cycle",
                    "clock pins on idle pulses (mW)"]
    by_gate = collections.defaultdict(list)
    for name, flop in flops.items():
        by_gate[flop["gate"]].append(name)
    patterns = collections.OrderedDict()
    for gate in sorted((gate for gate in by_gate if gate), key=gate_pattern):
        patterns.setdefault(gate_pattern(gate), []).append(gate)
    rows = []
    for pattern, gates in sorted(patterns.items(), key=lambda item: -sum(
            flops[name]["power"] for gate in item[1] for name in by_gate[gate])):
        chosen = [name for gate in gates for name in by_gate[gate]]
        enables = []
        for gate in gates:
            master, connections = netlist.instances[gate]
            cell = cells[master]
            clock_pin = cell.clock_pins()[0]
            rate = density(gate, clock_pin)
            enables.append(density(gate, cell.outputs()[0]) / rate if rate else 0.0)
        rows.append(flop_row(pattern, chosen, (str(len(gates)), f"{sum(enables) / len(enables):.3f}")))
    rows.append(flop_row("behind any gate", [name for gate, names in by_gate.items() if gate for name in names],
                         (str(len([gate for gate in by_gate if gate])), "")))
    rows.append(flop_row("on no gate", by_gate.get(None, []), ("", "")))
    section("Flops by clock gate", ["clock gate", "gates", "enable duty"] + flop_columns, rows)

    detail = []
    for gate in sorted((gate for gate in by_gate if gate)):
        master, connections = netlist.instances[gate]
        cell = cells[master]
        rate = density(gate, cell.clock_pins()[0])
        detail.append(flop_row(gate, by_gate[gate], (f"{density(gate, cell.outputs()[0]) / rate if rate else 0.0:.3f}",)))
    section("Flops by clock gate, each gate", ["clock gate", "enable duty"] + flop_columns, detail, numbered=False)

    ungated = [name for name in by_gate.get(None, []) if flops[name]["enable"]]
    registers = collections.defaultdict(list)
    for name in ungated:
        registers[flops[name]["register"]].append(name)
    ranked = sorted(registers.items(), key=lambda item: -sum(flops[name]["power"] for name in item[1]))
    rows = [flop_row(register, names) for register, names in ranked[:10]]
    if len(ranked) > 10:
        rows.append(flop_row(f"the other {len(ranked) - 10} registers", [name for _, names in ranked[10:] for name in names]))
    rows.append(flop_row("all", ungated))
    section("Enable flops on no clock gate", ["register"] + flop_columns, rows)
    section("Enable flops on no clock gate, each register", ["register"] + flop_columns,
            [flop_row(register, names) for register, names in ranked], numbered=False)

    registers = collections.defaultdict(list)
    for name, flop in flops.items():
        registers[flop["register"]].append(name)
    ranked = sorted(registers.items(), key=lambda item: -sum(flops[name]["power"] for name in item[1]))
    rows = [flop_row(register, names, (flops[names[0]]["gate"] and gate_pattern(flops[names[0]]["gate"]) or "none",))
            for register, names in ranked[:20]]
    rows.append(flop_row(f"largest {min(20, len(ranked))} of {len(ranked)}",
                         [name for _, names in ranked[:20] for name in names], ("",)))
    section("Largest register groups", ["register", "clock gate"] + flop_columns, rows)

    # SRAM ACCESSES
    rows = []
    cycles = {clock: data["signoff"]["workload_ns"] * 1e-9 * rate / 2 for clock, rate in level_clock.items()}
    for instance in sorted(data["sram_clock"]):
        master, connections = netlist.instances[instance]
        cell = cells[master]
        ports = sorted(pin[:-4] for pin in cell.pins if re.match(r"^[A-Z]_MEN$", pin))
        for index, port in enumerate(ports):
            clock_pin = f"{port}_CLK"
            if (instance, clock_pin) not in traced:
                fail(f"{instance}/{clock_pin} is not on a clock network")
            clock = data["clock_of"][instance]
            per_pulse = density(instance, clock_pin) / level_clock[clock]
            accesses = duty(instance, f"{port}_MEN") * per_pulse
            writes = min(duty(instance, f"{port}_MEN"), duty(instance, f"{port}_WEN")) * per_pulse
            rows.append([instance, port, clock, f"{accesses:.4f}", f"{writes:.4f}", f"{accesses - writes:.4f}",
                         f"{cycles[clock]:.0f}", f"{accesses * cycles[clock]:.0f}",
                         mw(sum(table[instance][1])) if index == 0 else "",
                         mw(data["sram_clock"][instance]) if index == 0 else ""])
    section("SRAM accesses", ["SRAM", "port", "clock", "accesses per cycle", "writes per cycle", "reads per cycle",
                              "clock cycles", "accesses", "instance power (mW)", "idle clock pins (mW)"], rows)
    return sections


# REPORT
def number_rows(sections, prefix):
    count = 0
    for item in sections:
        item["ids"] = []
        for _ in item["rows"]:
            if item["numbered"]:
                count += 1
                item["ids"].append(f"{prefix}{count}")
            else:
                item["ids"].append("-")


def aligned(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def layout_digest(report_path, level):
    with open(report_path) as handle:
        inputs = json.load(handle).get("inputs", {})
    for path, digest in sorted(inputs.items()):
        if path.endswith("/final/final.def") and level in path:
            return path, digest[:12]
    return None, None


def write_level(args):
    prefix = {"raycast_partition": "P", "raycast_top": "T"}.get(args.level, args.level[:1].upper())
    try:
        data = analyse_level(args)
        sections = build_sections(data)
    except BreakdownError as error:
        if os.path.exists(args.json):
            os.remove(args.json)
        with open(args.output, "w") as handle:
            handle.write(f"power breakdown {args.level}\nerror {error}\npower breakdown {args.level}: failed\n")
        print(f"power breakdown {args.level}: {error}", file=sys.stderr)
        return 1
    number_rows(sections, prefix)
    signoff = data["signoff"]
    level_clock = {clock: data["density"](None, clock) / 2 for clock in data["clocks"]}
    layout, digest = layout_digest(args.signoff_report, args.level)
    header = {
        "level": args.level, "run": args.run, "verdict": signoff["verdict"], "power_text": signoff["run"],
        "layout": layout, "layout_digest": digest, "workload_ns": signoff["workload_ns"],
        "clocks": {clock: {"mhz": rate / 1e6, "cycles": signoff["workload_ns"] * 1e-9 * rate}
                   for clock, rate in level_clock.items()},
        "partitions": len(data["blocks"]), "signoff_mw": signoff["power_mw"],
    }
    checks = []
    for label, value, reference, passed in data["checks"]:
        if "session" in label:
            checks.append((label, passed, f"{value * 1e3:.6f} mW apart in all, against a limit of "
                                          f"{TOLERANCE * reference * 1e3:.4f} mW"))
        else:
            checks.append((f"{label} against sign-off", passed, f"{value * 1e3:.4f} mW against {reference * 1e3:.4f} mW, "
                                                               f"{100 * abs(value - reference) / reference:.4f} % apart"))
    failed = sum(not passed for _, passed, _ in checks)

    lines = [f"power breakdown {args.level}",
             f"run {args.run}, verdict {signoff['verdict']}: {signoff['run']}"]
    if layout:
        lines.append(f"layout {layout} (SHA-256 {digest}), as the run judged it")
    for clock, item in header["clocks"].items():
        lines.append(f"workload {signoff['workload_ns']:.0f} ns, {clock} {item['mhz']:.3f} MHz, {item['cycles']:.0f} cycles")
    if data["partition"]:
        lines.append(f"partitions {len(data['blocks'])} at {data['partition']['power_mw']:.4f} mW each, from "
                     f"{args.partition_report}")
    for item in sections:
        lines.append("")
        lines.append(f"== {item['title']}")
        lines.extend(aligned([["row"] + item["columns"]] +
                             [[row_id] + row for row_id, row in zip(item["ids"], item["rows"])]))
    lines.append("")
    for label, passed, detail in checks:
        lines.append(f"check {label}: {'pass' if passed else 'fail'}, {detail}")
    lines.append(f"power breakdown {args.level}: {len(checks) - failed} passed, {failed} failed")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.json, "w") as handle:
        json.dump({"header": header, "sections": sections, "checks": checks}, handle, indent=1)
    return 1 if failed else 0


# RECORD
REQUIRED_SECTIONS = ["Power by group", "Clock network by part", "Clock cells by master",
                     "Cells from the clock port to each sink group", "Hold cells by the pins that they serve",
                     "Flops by clock gate", "Enable flops on no clock gate", "Largest register groups", "SRAM accesses"]
REQUIRED_GROUPS = ["clock network", "hold cells", "SRAMs", "other sequential cells", "combinational cells"]


def read_level_data(path):
    need(path, "level breakdown")
    try:
        with open(path) as handle:
            data = json.load(handle)
        header = data["header"]
        sections = {item["title"]: item for item in data["sections"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: not read ({error})")
    for title in REQUIRED_SECTIONS:
        if title not in sections:
            fail(f"{path}: no section '{title}'")
    groups = {row[0]: row for row in sections["Power by group"]["rows"]}
    required = REQUIRED_GROUPS + (["partitions"] if header.get("partitions") else [])
    for name in required:
        if name not in groups:
            fail(f"{path}: no group '{name}'")
    try:
        total = sum(float(groups[name][5]) for name in required)
    except ValueError:
        fail(f"{path}: a group's total is not a number")
    if abs(total - header["signoff_mw"]) > TOLERANCE * header["signoff_mw"]:
        fail(f"{path}: the groups add up to {total:.4f} mW, sign-off's power to {header['signoff_mw']:.4f} mW")
    for label, passed, detail in data["checks"]:
        if not passed:
            fail(f"{path}: the check '{label}' failed ({detail})")
    data["by_title"] = sections
    return data


def find_row(data, title, label):
    item = data["by_title"][title]
    for row_id, row in zip(item["ids"], item["rows"]):
        if row[0] == label:
            return row_id, row
    fail(f"{data['header']['level']}: no row '{label}' in '{title}'")


NUMBER_WORDS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine", 10: "ten"}


def where_power_goes(data):
    header = data["header"]
    total = header["signoff_mw"]
    groups = data["by_title"]["Power by group"]
    ranked = sorted(((row_id, row) for row_id, row in zip(groups["ids"], groups["rows"])
                     if row[0] not in ("all groups", "leakage, all groups", "partitions")),
                    key=lambda item: -float(item[1][5]))
    pins_id, pins_row = find_row(data, "Clock network by part", "flop clock pins")

    def group(item):
        row_id, row = item
        text = f"{float(row[5]):.2f} mW (row {row_id})"
        if row[0] == "clock network":
            text += f", {float(pins_row[4]):.2f} mW of it in the flops' clock pins (row {pins_id})"
        return text

    if header.get("partitions"):
        partition_id, partition_row = find_row(data, "Power by group", "partitions")
        count = NUMBER_WORDS.get(header["partitions"], str(header["partitions"]))
        own_total = total - float(partition_row[5])
        first = (f"Of the top's {total:.1f} mW, the {count} partition instances carry {float(partition_row[5]):.1f} mW "
                 f"(row {partition_id}) at the figure of the partition's own sign-off, and of the top's own "
                 f"{own_total:.2f} mW the {ranked[0][1][0]} take {group(ranked[0])} and the {ranked[1][1][0]} "
                 f"{group(ranked[1])}.")
    else:
        own_total = total
        first = (f"Of the partition's {total:.1f} mW, the {ranked[0][1][0]} takes {group(ranked[0])}, and the "
                 f"{ranked[1][1][0]} {group(ranked[1])}.")
    sentences = [first]
    gates = data["by_title"]["Flops by clock gate"]
    gated = [(row_id, row) for row_id, row in zip(gates["ids"], gates["rows"])
             if row[0] not in ("behind any gate", "on no gate")]
    if gated:
        row_id, row = max(gated, key=lambda item: float(item[1][4]))
        sentences.append(
            f"The {row[3]} flops behind ``{row[0]}`` ({row[1]} gates, open in {100 * float(row[2]):.1f} % of "
            f"cycles) take {float(row[4]):.2f} mW, and {float(row[8]):.2f} mW of their clock-pin power goes to "
            f"pulses that change no Q (row {row_id}).")
    enables = data["by_title"]["Enable flops on no clock gate"]
    listed = [(row_id, row) for row_id, row in zip(enables["ids"], enables["rows"])
              if row[0] != "all" and not row[0].startswith("the other ")]
    all_id, all_row = find_row(data, "Enable flops on no clock gate", "all")
    # Enable flops on no gate get a sentence where they take 1 % of the level's own power or more.
    if listed and float(all_row[2]) >= 0.01 * own_total:
        row_id, row = listed[0]
        sentences.append(
            f"Enable flops on no clock gate take {float(all_row[2]):.2f} mW (row {all_id}), "
            f"{float(row[2]):.2f} mW of it in the {row[1]} flops of ``{row[0]}``, whose Q toggles "
            f"{float(row[5]):.4f} times per cycle (row {row_id}).")
    return " ".join(sentences)


def rst_table(item):
    rows = [["row"] + item["columns"]]
    for row_id, row in zip(item["ids"], item["rows"]):
        cells = [row_id]
        for cell in row:
            literal = re.search(r"[.\[\]/]", cell) and " " not in cell and not re.fullmatch(r"[-0-9.]+", cell)
            cells.append(f"``{cell}``" if literal else cell)
        rows.append(cells)
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def write_record(args):
    levels = [read_level_data(path) for path in args.input]
    out = [args.title, "=" * len(args.title), ""]
    out.append(f"This file is generated by ``make power-breakdown`` (``scripts/power_breakdown.py``). It was made "
               f"by ``{args.command}`` in a checkout of {args.source}, and breaks down the workload power of these "
               "sign-off runs, from the libraries, layout, typical parasitics, port loads and activity of their own "
               "power check:")
    out.append("")
    for data in levels:
        header = data["header"]
        judged = f", which judged ``{header['layout']}`` (SHA-256 {header['layout_digest']})" if header["layout"] else ""
        out.append(f"- ``{header['level']}``: the run ``{header['run']}`` (verdict {header['verdict']}), "
                   f"{header['power_text']}{judged}")
    out.append("")
    out.append("The rows are numbered P1, P2, ... at the partition and T1, T2, ... at the top, for later work to "
               "cite. Power is in mW.")
    out.append("")
    out.append("Where the power goes")
    out.append("--------------------")
    out.append("")
    for data in levels:
        out.append(where_power_goes(data))
        out.append("")
    out.append("Method")
    out.append("------")
    out.append("")
    out.extend([
        "Each group is a sum over sign-off's own instance table (``power/instances.tsv`` of the run), and every cell "
        "is in one group:",
        "",
        "- The clock network is traced from each clock port through buffers, inverters and clock gates. Its sinks "
        "must be exactly those that the sink groups of ``scripts/clock_latency.tcl`` hold, whose rules the router "
        "applies here to the level alone, a partition instance of the top being a sink of its own.",
        "- A flop's clock pin is what the flop burns with all its other pins quiet. A second session of the timer "
        "reads the same inputs with the toggle density of every flop, latch and SRAM pin other than the clock pins "
        "at zero and the duties kept, so the state-dependent tables weigh as before. A flop's internal power in "
        "that session moves from the flop to the clock network. A first session with sign-off's own activity "
        "must reproduce sign-off's table, and the second must leave every other cell as it is.",
        "- An SRAM's clock pin carries the access energy while the memory enable is high, which stays with the "
        "SRAM, and a small energy while it is low (idle clocking), which moves to the clock network. The split "
        "comes from the clock pins' Liberty conditions, weighed with the pins' duties as the timer weighs them, "
        "and their sum must match the SRAM's power in the second session.",
        "- A clock net's switching power sits on its driver in the table. It is shared between the wire (the "
        "net's capacitance in the typical SPEF) and each load pin (its Liberty capacitance) by capacitance.",
        "- Hold cells are the cells whose names begin with ``hold``. A chain is a run of them, traced forward "
        "through gates to its endpoints and back through buffers and inverters to its start. It serves SRAM pins "
        "when an end or start is an SRAM pin, else the partition ports when one is a partition port (at the top "
        "a pin of a partition instance).",
        "- An enable flop is one whose register synthesis named as a DFFE, SDFFE, SDFFCE, DFFSRE or ALDFFE. "
        "Clock duty is the share of cycles in which a flop's clock pulses, Q toggles are counted per cycle of "
        "its clock port, and the clock-pin power on idle pulses is the flop's clock-pin power times the share of "
        "its pulses that change no Q.",
        "- SRAM accesses per cycle are the duty of the memory enable, since the wrappers raise it in the cycles "
        "of an access alone. Writes per cycle take the write enable's duty, bounded by the memory enable's, "
        "since the wrappers raise the write enable only with the memory enable.",
        "- At the top, each partition instance carries the internal, switching and leakage power of the "
        "partition's own sign-off run, as the top's sign-off counts it.",
        "",
        "The sessions run in OpenROAD, the timer of sign-off's power check, since the router's own timer values "
        "the flops' clock-pin tables differently and does not reproduce sign-off's figure.",
        "",
        "Checks",
        "------",
        "",
        "The groups must add up to sign-off's ``power_mw`` within 0.1 %, and the parts of the level's own cells to "
        "its internal, switching and leakage figures:",
        "",
        "::",
        ""])
    for data in levels:
        for label, passed, detail in data["checks"]:
            out.append(f"   {data['header']['level']}: check {label}: {'pass' if passed else 'fail'}, {detail}")
    out.append("")
    for data in levels:
        header = data["header"]
        title = {"raycast_partition": "Partition", "raycast_top": "Top"}.get(header["level"], header["level"])
        place = {"raycast_partition": "at the partition", "raycast_top": "at the top"}.get(header["level"], header["level"])
        out.extend([title, "-" * len(title), ""])
        clocks = ", ".join(f"``{clock}`` at {item['mhz']:.3f} MHz, {item['cycles']:.0f} cycles"
                           for clock, item in header["clocks"].items())
        out.append(f"The workload ran {header['workload_ns']:.0f} ns: {clocks}.")
        out.append("")
        for item in data["sections"]:
            if not item["numbered"]:
                continue
            subtitle = f"{item['title']} {place}"
            out.extend([subtitle, "~" * len(subtitle), ""])
            out.extend(rst_table(item))
            out.append("")
    out.extend([
        "Not covered",
        "-----------",
        "",
        "- The activity comes from a simulation without cell delays, so glitch power is left out, as in sign-off.",
        "- The partition's power comes from its own testbench's workload, which the top counts for every "
        "instance. How the top's workload drives each partition is not simulated here.",
        "- Activity gives each pin's duty and density alone, so the conditions of the Liberty tables are weighed "
        "as independent pins, as the timer weighs them.",
        "- Hold chains are classed by the netlist's connections, not by the hold paths that the timer reports.",
        ""])
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"power breakdown record: {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)
    quiet = commands.add_parser("clock-activity")
    quiet.add_argument("--liberty", action="append", required=True)
    quiet.add_argument("--netlist", required=True)
    quiet.add_argument("--activity", required=True)
    quiet.add_argument("--output", required=True)
    level = commands.add_parser("level")
    level.add_argument("--level", required=True)
    level.add_argument("--run", required=True)
    level.add_argument("--liberty", action="append", required=True)
    level.add_argument("--netlist", required=True)
    level.add_argument("--activity", required=True)
    level.add_argument("--spef", required=True)
    level.add_argument("--signoff-report", required=True)
    level.add_argument("--instances", required=True)
    level.add_argument("--session-table", required=True)
    level.add_argument("--clock-only-table", required=True)
    level.add_argument("--sinks", required=True)
    level.add_argument("--partition-report")
    level.add_argument("--output", required=True)
    level.add_argument("--json", required=True)
    record = commands.add_parser("record")
    record.add_argument("--input", action="append", required=True)
    record.add_argument("--output", required=True)
    record.add_argument("--title", default="Power breakdown")
    record.add_argument("--command", required=True)
    record.add_argument("--source", required=True)
    args = parser.parse_args()
    try:
        if args.command_name == "clock-activity":
            write_clock_only_activity(args)
            return 0
        if args.command_name == "level":
            return write_level(args)
        return write_record(args)
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
