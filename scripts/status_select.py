#!/usr/bin/env python3
"""Finds the net of the STATUS read select (the ring node's request address equal to 2) in the read
multiplexer of a routed top's netlist, for the metal-only patch of release 1.5."""
import argparse
import random
import re
import sys

OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")

GATES = {
    "inv": lambda p: ~p["A"],
    "buf": lambda p: p["A"],
    "dlygate4sd3": lambda p: p["A"],
    "nand2": lambda p: ~(p["A"] & p["B"]),
    "nand3": lambda p: ~(p["A"] & p["B"] & p["C"]),
    "nand4": lambda p: ~(p["A"] & p["B"] & p["C"] & p["D"]),
    "nand2b": lambda p: ~(~p["A_N"] & p["B"]),
    "nand3b": lambda p: ~(~p["A_N"] & p["B"] & p["C"]),
    "nor2": lambda p: ~(p["A"] | p["B"]),
    "nor3": lambda p: ~(p["A"] | p["B"] | p["C"]),
    "nor4": lambda p: ~(p["A"] | p["B"] | p["C"] | p["D"]),
    "nor2b": lambda p: ~p["A"] & p["B_N"],
    "and2": lambda p: p["A"] & p["B"],
    "and3": lambda p: p["A"] & p["B"] & p["C"],
    "and4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "or2": lambda p: p["A"] | p["B"],
    "or3": lambda p: p["A"] | p["B"] | p["C"],
    "or4": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "xor2": lambda p: p["A"] ^ p["B"],
    "xnor2": lambda p: ~(p["A"] ^ p["B"]),
    "mux2": lambda p: (p["A0"] & ~p["S"]) | (p["A1"] & p["S"]),
    "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi": lambda p: ~((p["A1"] & p["A2"]) | p["B1"]),
    "a22oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "o21ai": lambda p: ~((p["A1"] | p["A2"]) & p["B1"]),
}
REGISTER = re.compile(r"^sg13g2_s?dfr")


class NetlistError(Exception):
    pass


def read(path):
    with open(path) as handle:
        text = handle.read()
    instances, drivers, loads = {}, {}, {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            elif net:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--address", default="u_ring_node.request_address")
    parser.add_argument("--value", type=int, default=2)
    parser.add_argument("--width", type=int, default=7)
    parser.add_argument("--register", default="u_ring_node.response_data[{bit}]$_DFF_P_")
    parser.add_argument("--bits", default="0-7")
    args = parser.parse_args()
    try:
        instances, drivers, loads = read(args.netlist)
        if not instances:
            raise NetlistError(f"{args.netlist}: no cells")
        size = 1 << 12
        mask = (1 << size) - 1
        generator = random.Random(1)
        values = {}

        def value(net):
            if net in values:
                return values[net]
            name = drivers.get(net)
            if name is None or REGISTER.match(instances[name][0]):
                values[net] = generator.getrandbits(size)
                return values[net]
            master, pins = instances[name]
            kind = re.sub(r"_\d+$", "", master[len("sg13g2_"):])
            if kind not in GATES:
                raise NetlistError(f"{name} ({master}) in the read cone has no function here")
            values[net] = GATES[kind]({pin: value(other) for pin, other in pins.items() if pin not in OUTPUTS}) & mask
            return values[net]

        address = [value(f"{args.address}[{bit}]") for bit in range(args.width)]
        select = mask
        for bit in range(args.width):
            select &= address[bit] if (args.value >> bit) & 1 else ~address[bit]
        first, last = (int(part) for part in args.bits.split("-"))
        for bit in range(first, last + 1):
            register = args.register.format(bit=bit)
            if register not in instances:
                raise NetlistError(f"no register {register}")
            value(instances[register][1]["D"])
        found = sorted((len(loads.get(net, [])), net) for net, bits in values.items()
                       if bits == select and net in drivers)
    except (OSError, NetlistError) as error:
        print(f"status select fail: {error}", file=sys.stderr)
        return 2
    if not found:
        print(f"status select fail: no net of the read cone equals {args.address} == {args.value}", file=sys.stderr)
        return 1
    for count, net in found:
        print(f"# {net}: {count} loads, driven by {drivers[net]}", file=sys.stderr)
    print(found[0][1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
