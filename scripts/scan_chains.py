#!/usr/bin/env python3
import argparse
import random
import re
import sys

REPEATER = re.compile(r"^sg13g2_(buf|dlygate|dlyb|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP_OUTPUTS = {"Q": False, "Q_N": True}

# Top chain j for j = 0 to 3 runs through this partition, its chain 0 and then its chain 1
TOP_CHAIN_PARTITIONS = ["u_partition_nw", "u_partition_sw", "u_partition_ne", "u_partition_se"]
CHAIN_COUNTS = {"raycast_partition": 2, "raycast_top": 6}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, msb, lsb)
        self.widths = {}     # wire or port name -> (msb, lsb)
        self.instances = {}  # name -> (master, {pin bit: net})
        self.loads = {}      # net -> [(instance, pin bit)]
        self.aliases = {}    # net -> [net] from assign statements


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def expand(module, expression):
    """Bits of a connection, most significant first; None for a constant or open bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(module, part))
        return bits
    constant = re.fullmatch(r"(\d+)'[bhd]([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        return [None] * int(constant.group(1))
    name = identifier(expression)
    if not expression.startswith("\\") and name in module.widths and "[" not in name:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_module(name, body):
    module = Module(name)
    statements = split_top(body, ";")
    for statement in statements:
        statement = statement.strip()
        match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind, msb, lsb = match.group(1), match.group(3), match.group(4)
            for net in split_top(match.group(5)):
                net = identifier(net)
                if msb is not None:
                    module.widths[net] = (int(msb), int(lsb))
                if kind != "wire":
                    module.ports[net] = (kind, None if msb is None else int(msb), None if lsb is None else int(lsb))
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{name}: unparsed assign '{statement[:80]}'")
            for target, source in zip(left_bits, right_bits):
                if source is not None:
                    module.aliases.setdefault(source, []).append(target)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"{name}: unparsed statement '{statement[:80]}'")
        master, instance, connections = match.group(1), identifier(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            pin_match = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin_match:
                raise NetlistError(f"{name}: {instance}: unparsed connection '{connection[:80]}'")
            pins[pin_match.group(1)] = pin_match.group(2)
        module.instances[instance] = (master, pins)
    return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        found = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise NetlistError(f"{path}: no module")
        for name, _, body in found:
            modules[name] = parse_module(name, body)
    return modules


def resolve(modules):
    """Maps each instance pin to its bits, once the masters' port widths are known."""
    for module in modules.values():
        for instance, (master, pins) in module.instances.items():
            bits = {}
            for pin, expression in pins.items():
                nets = expand(module, expression)
                if master in modules and pin in modules[master].ports:
                    _, msb, lsb = modules[master].ports[pin]
                    if msb is None:
                        names = [pin]
                    else:
                        step = -1 if msb >= lsb else 1
                        names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                    if len(names) != len(nets):
                        raise NetlistError(f"{module.name}: {instance}.{pin}: {len(nets)} bits for {len(names)}")
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                for name, net in zip(names, nets):
                    bits[name] = net
                    if net is not None:
                        module.loads.setdefault(net, []).append((instance, name))
            module.instances[instance] = (master, bits)


class Chain:
    def __init__(self):
        self.flops = []
        self.inverted = False
        self.blocks = []
        self.fault = None


def successors(modules, module, net, end_ports):
    """Scan elements that net reaches through repeaters: (kind, instance, pin, inverted)."""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in end_ports:
            found.append(("end", None, current, inverted))
        for target in module.aliases.get(current, []):
            stack.append((target, inverted))
        for instance, pin in module.loads.get(current, []):
            master, bits = module.instances[instance]
            if master in modules:
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", instance, pin, inverted))
            elif SCAN_FLOP.match(master):
                if pin == "SCD":
                    found.append(("flop", instance, pin, inverted))
            elif (REPEATER.match(master) or INVERTER.match(master)) and pin == "A":
                outputs = [net for name, net in bits.items() if name != "A" and net is not None]
                for output in outputs:
                    stack.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def trace(modules, name, start, end):
    """Follows a chain from port start to port end of module name, descending into known modules."""
    module = modules[name]
    chain = Chain()
    end_ports = {port for port in (f"scan_out[{i}]" for i in range(64)) if port.split("[")[0] in module.ports}
    net, inverted, visited = start, False, set()
    while True:
        found = successors(modules, module, net, end_ports)
        if len(found) != 1:
            where = chain.flops[-1] if chain.flops else start
            listed = ", ".join(f"{kind} {instance or ''} {pin}".strip() for kind, instance, pin, _ in found[:4])
            chain.fault = f"after {where}: {len(found)} scan loads" + (f" ({listed})" if listed else "")
            return chain
        kind, instance, pin, flip = found[0]
        inverted ^= flip
        if kind == "end":
            if pin != end:
                chain.fault = f"ends at {pin}, not {end}"
            chain.inverted = inverted
            return chain
        if (instance, pin) in visited:
            chain.fault = f"loop at {instance}/{pin}"
            return chain
        visited.add((instance, pin))
        master, bits = module.instances[instance]
        if kind == "block":
            index = pin[len("scan_in["):-1]
            inner = trace(modules, master, pin, f"scan_out[{index}]")
            if inner.fault:
                chain.fault = f"inside {instance}: {inner.fault}"
                return chain
            chain.flops.extend(f"{instance}/{flop}" for flop in inner.flops)
            chain.blocks.append(f"{instance}:{index}")
            inverted ^= inner.inverted
            net = bits.get(f"scan_out[{index}]")
        else:
            chain.flops.append(instance)
            outputs = [(bits[p], flip_out) for p, flip_out in FLOP_OUTPUTS.items() if bits.get(p) is not None]
            onward = [(n, f) for n, f in outputs if successors(modules, module, n, end_ports)]
            if len(onward) != 1:
                chain.fault = f"{instance} continues on {len(onward)} outputs"
                return chain
            net, flip_out = onward[0]
            inverted ^= flip_out
        if net is None:
            chain.fault = f"{instance} drives nothing"
            return chain


def scan_flops(modules, name, prefix=""):
    flops = set()
    for instance, (master, _) in modules[name].instances.items():
        if master in modules:
            flops |= scan_flops(modules, master, f"{prefix}{instance}/")
        elif SCAN_FLOP.match(master):
            flops.add(prefix + instance)
    return flops


def tied_low(module, net):
    """True where net is driven by a tie-low cell and nothing else."""
    drivers = [(instance, pin) for instance, pin in module.loads.get(net, [])
               if module.instances[instance][0] == "sg13g2_tielo" and pin == "L_LO"]
    return net is not None and len(drivers) == 1


def spare_flops(modules, name, prefix=""):
    """Spare flops stay off the chains until an ECO uses them: such a flop's name starts with spare_,
    its Q and Q_N drive nothing, and its D, SCD and SCE are tied low. Any other scan flop off a chain
    is loose."""
    spares = set()
    module = modules[name]
    for instance, (master, bits) in module.instances.items():
        if master in modules:
            spares |= spare_flops(modules, master, f"{prefix}{instance}/")
        elif SCAN_FLOP.match(master) and instance.startswith("spare_"):
            outputs_open = all(bits.get(pin) is None or not [load for load in module.loads.get(bits[pin], [])
                                                             if load != (instance, pin)]
                               for pin in FLOP_OUTPUTS)
            if outputs_open and all(tied_low(module, bits.get(pin)) for pin in ("D", "SCD", "SCE")):
                spares.add(prefix + instance)
    return spares


def check(modules, top, chain_count):
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    resolve(modules)
    lines, chains = [], []
    on_chain = {}
    for index in range(chain_count):
        chain = trace(modules, top, f"scan_in[{index}]", f"scan_out[{index}]")
        faults = [chain.fault] if chain.fault else []
        if top == "raycast_top" and index < 4:
            wanted = [f"{TOP_CHAIN_PARTITIONS[index]}:0", f"{TOP_CHAIN_PARTITIONS[index]}:1"]
            if chain.blocks != wanted:
                faults.append(f"passes {chain.blocks}, expected {wanted}")
        for flop in chain.flops:
            if flop in on_chain:
                faults.append(f"{flop} also on chain {on_chain[flop]}")
            on_chain.setdefault(flop, index)
        lines.append((index, chain, faults))
        chains.append(chain)
    spares = spare_flops(modules, top)
    loose = sorted(scan_flops(modules, top) - set(on_chain) - spares)
    return lines, loose, sorted(spares - set(on_chain))


def corrupt(path, output, how, seed):
    """Writes a copy of a netlist with one scan flop broken: its scan enable tied low, its scan data cut,
    or a spare flop's scan enable wired to scan_en."""
    with open(path) as handle:
        text = handle.read()
    flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M))
    if not flops:
        raise NetlistError(f"{path}: no scan flop to break")
    # A flop whose scan data is its functional data (a pipeline stage stitched to the stage before it)
    # shifts the same with its scan enable tied low, so the enable fault is planted only where they differ.
    if how == "enable":
        def net(body, pin):
            found = re.search(rf"\.{pin}\((.*?)\)", body, re.S)
            return found.group(1).strip() if found else None
        flops = [flop for flop in flops if net(flop.group(0), "SCD") != net(flop.group(0), "D")]
        if not flops:
            raise NetlistError(f"{path}: no scan flop whose scan data differs from its data")
    # A spare flop whose scan enable is wired to scan_en is no longer a spare, and is loose.
    if how == "spare":
        flops = [flop for flop in flops if flop.group(1).strip().startswith("spare_")]
        if not flops:
            raise NetlistError(f"{path}: no spare flop to break")
    victim = random.Random(seed).choice(flops)
    pin = "SCE" if how in ("enable", "spare") else "SCD"
    value = "scan_en" if how == "spare" else "1'b0"
    body, count = re.subn(rf"\.{pin}\((.*?)\)", f".{pin}({value})", victim.group(0), count=1)
    if not count:
        raise NetlistError(f"{victim.group(1).strip()} has no {pin}")
    with open(output, "w") as handle:
        handle.write(text[:victim.start()] + body + text[victim.end():])
    print(f"broke {victim.group(1).strip()}: {pin} to {value}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and give their lengths.")
    parser.add_argument("--top", required=True, choices=sorted(CHAIN_COUNTS))
    parser.add_argument("--netlist", action="append", default=[], help="the level's netlist, then its partitions'")
    parser.add_argument("--plusargs", help="write the chain lengths and polarities for the shift bench")
    parser.add_argument("--break", dest="break_how", choices=["enable", "data", "spare"],
                        help="write a copy of the first netlist with one scan flop broken to --output")
    parser.add_argument("--output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        if args.break_how:
            corrupt(args.netlist[0], args.output, args.break_how, args.seed)
            return 0
        if not args.netlist:
            raise NetlistError("no netlist given")
        lines, loose, spares = check(read_netlists(args.netlist), args.top, CHAIN_COUNTS[args.top])
    except (OSError, NetlistError) as error:
        print(f"scan chains fail: {error}")
        return 2
    failed = 0
    plusargs = []
    for index, chain, faults in lines:
        blocks = f" through {' '.join(chain.blocks)}" if chain.blocks else ""
        state = "fail" if faults else "pass"
        failed += bool(faults)
        print(f"chain {index} {state} {len(chain.flops)} flops{blocks}, "
              f"{'inverting' if chain.inverted else 'not inverting'}" + (": " + "; ".join(faults) if faults else ""))
        plusargs += [f"+length{index}={len(chain.flops)}", f"+inverted{index}={int(chain.inverted)}"]
    print(f"spare {len(spares)} scan flops held off the chains, tied and unloaded")
    if loose:
        failed += 1
        print(f"loose fail {len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    if args.plusargs and not failed:
        with open(args.plusargs, "w") as handle:
            handle.write(" ".join(plusargs) + "\n")
    print(f"scan chains of {args.top}: {len(lines) - sum(bool(f) for _, _, f in lines)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
