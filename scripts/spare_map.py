#!/usr/bin/env python3
import argparse
import math
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


class MapError(Exception):
    pass


def cell_sizes(paths):
    sizes, outputs = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = {pin for pin, block in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
                             if re.search(r"DIRECTION\s+OUTPUT", block)}
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section or not nets:
        raise MapError(f"{path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    cells = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
        elif entry.strip():
            raise MapError(f"{path}: unparsed component '{entry.strip()[:60]}'")
    if len(cells) != int(section.group(1)):
        raise MapError(f"{path}: {section.group(1)} components declared, {len(cells)} read")
    pins, members = {}, {}
    for entry in nets.group(2).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            pins.setdefault(instance.replace("\\", ""), {})[pin] = name.group(1)
            members.setdefault(name.group(1), []).append(instance.replace("\\", ""))
    return cells, pins, members


def main():
    parser = argparse.ArgumentParser(description="Write the spare-cell map of a level and measure how far its cells lie from the spares.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True, help="the map, as CSV")
    parser.add_argument("--gate-limit", type=float, required=True, help="largest distance to a group with gates, um")
    parser.add_argument("--flop-limit", type=float, required=True, help="largest distance to a spare flop, um")
    args = parser.parse_args()
    try:
        sizes, outputs = cell_sizes(args.lef)
        cells, pins, members = read_def(args.def_path)
    except (OSError, MapError) as error:
        print(f"spare map fail: {error}")
        return 2

    def centre(cell):
        name, master, x, y, orient = cell
        if master not in sizes:
            raise MapError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # A spare is used once an output reaches a port, a cell that is not a spare, or a used spare.
    def reached(name, master):
        return {other for pin in outputs.get(master, ()) if pins.get(name, {}).get(pin)
                for other in members[pins[name][pin]] if other != name}

    spare_cells = {cell[0]: cell[1] for cell in cells if SPARE.match(cell[0])}
    used_spares = set()
    while True:
        grown = {name for name, master in spare_cells.items() if name not in used_spares
                 and any(other == "PIN" or other in used_spares or not SPARE.match(other)
                         for other in reached(name, master))}
        if not grown:
            break
        used_spares |= grown

    groups, rows, logic = {}, [], []
    try:
        for cell in cells:
            name, master = cell[0], cell[1]
            match = SPARE.match(name)
            if match:
                group = int(match.group(1))
                x, y = centre(cell)
                used = name in used_spares
                groups.setdefault(group, []).append((name, master, x, y, used))
                rows.append((name, master, group, cell[2], cell[3], "used" if used else "free"))
            elif master.startswith("sg13g2_") and not NOT_LOGIC.match(master):
                logic.append((name,) + centre(cell))
    except MapError as error:
        print(f"spare map fail: {error}")
        return 2
    if not groups or not logic:
        print(f"spare map fail: {args.def_path} holds {len(groups)} spare groups and {len(logic)} standard cells")
        return 2

    # A group's place is the centre of its gates, its flop's the flop's own.
    gate_points, flop_points, faults = [], [], []
    for group, group_cells in sorted(groups.items()):
        gates = [m for m in group_cells if m[1] not in TIES and "sdf" not in m[1]]
        flops = [m for m in group_cells if "sdf" in m[1]]
        if not gates or not flops:
            faults.append(f"group {group} has {len(gates)} gates and {len(flops)} flops")
            continue
        gate_points.append((sum(m[2] for m in gates) / len(gates), sum(m[3] for m in gates) / len(gates)))
        # A used flop no longer serves the next change.
        flop_points.extend((m[2], m[3]) for m in flops if not m[4])

    def farthest(points):
        worst, total = (0.0, None), 0.0
        for name, x, y in logic:
            distance = min(math.hypot(x - px, y - py) for px, py in points)
            total += distance
            if distance > worst[0]:
                worst = (distance, name)
        return worst, total / len(logic)

    (gate_worst, gate_cell), gate_mean = farthest(gate_points)
    (flop_worst, flop_cell), flop_mean = farthest(flop_points)
    spare_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells if SPARE.match(c[0]))
    logic_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells
                     if c[1].startswith("sg13g2_") and not NOT_LOGIC.match(c[1]) and not SPARE.match(c[0]))
    used = sum(1 for row in rows if row[5] == "used")
    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/spare_map.py (make spare-maps) from the final layout of {args.level}, {args.run}.\n")
        handle.write("instance,cell,group,x_um,y_um,state\n")
        for name, master, group, x, y, state in sorted(rows, key=lambda row: (row[2], row[0])):
            handle.write(f"{name},{master},{group},{x:.2f},{y:.2f},{state}\n")
    print(f"{args.level}: {len(groups)} groups, {len(rows)} spare cells ({used} used), "
          f"{sum(1 for r in rows if 'sdf' in r[1])} flops, {spare_area:.0f} um2 against {logic_area:.0f} um2 of other standard cells "
          f"({100.0 * spare_area / (spare_area + logic_area):.2f} % of cell area)")
    print(f"{args.level}: over {len(logic)} standard cells, nearest group with gates at most {gate_worst:.1f} um "
          f"(mean {gate_mean:.1f}, farthest {gate_cell}), nearest free spare flop at most {flop_worst:.1f} um "
          f"(mean {flop_mean:.1f}, farthest {flop_cell})")
    if gate_worst > args.gate_limit:
        faults.append(f"a cell lies {gate_worst:.1f} um from the nearest group, over {args.gate_limit:.0f} um")
    if flop_worst > args.flop_limit:
        faults.append(f"a cell lies {flop_worst:.1f} um from the nearest free spare flop, over {args.flop_limit:.0f} um")
    for fault in faults:
        print(f"spare map fail: {args.level}: {fault}")
    # Each used spare and the farthest cell that it drives or is driven by, centre to centre, Manhattan.
    places = {cell[0]: (centre(cell), cell[1]) for cell in cells if cell[1] in sizes}
    for name in sorted(used_spares):
        (x, y), master = places[name]
        farthest = (0.0, "nothing")
        for pin, net in pins.get(name, {}).items():
            for other in set(members.get(net, [])) - {name, "PIN"}:
                if other not in places:
                    continue
                other_outputs = {p for p, n in pins.get(other, {}).items() if n == net} & outputs.get(places[other][1], set())
                if pin in outputs.get(master, ()) or other_outputs:
                    (ox, oy), _ = places[other]
                    distance = abs(ox - x) + abs(oy - y)
                    if distance > farthest[0]:
                        farthest = (distance, f"{other} on {pin}")
        print(f"used {name} {master}: farthest cell wired {farthest[0]:.1f} um ({farthest[1]})")
    print(f"spare map {'fail' if faults else 'pass'} {args.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
