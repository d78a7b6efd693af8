#!/usr/bin/env python3
import argparse
import copy
import glob
import os
import re
import sys
import traceback

KEEPOUT_UM = 10.0
REGION_LIMIT = 65.0
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 4.0
PLAIN_CHANNEL_UM = 40.0
BANK_MASTER = "RM_IHPSG13_1P_512x64"
PARTITION_MASTER = "raycast_partition"

# Orientation of each partition instance at the top, in DEF terms (N = R0, FN = MY, FS = MX, S = R180)
PARTITION_ORIENTATIONS = {
    "u_partition_ne": "N",
    "u_partition_nw": "FN",
    "u_partition_se": "FS",
    "u_partition_sw": "S",
}
# Top chain j for j = 0 to 3 runs through this partition, its chain 0 and then its chain 1
TOP_CHAIN_PARTITIONS = ["u_partition_nw", "u_partition_sw", "u_partition_ne", "u_partition_se"]

LEVELS = {
    "raycast_partition": {"top_layer": "Metal5", "chains": {0: "clk", 1: "clk"}},
    "raycast_top": {"top_layer": "TopMetal1", "chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "ring_clk"}},
}

REPEATER = re.compile(r"(^|_)(buf|inv|clkbuf|clkinv|dlygate|dlyb)")
CLOCK_GATE = re.compile(r"lgcp")


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.subclass = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # name -> (direction, use)


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []
        self.vias = {}


def read_lef(path, library):
    macro = None
    pin = None
    block = None  # (kind, name) of the top-level block being read
    skip_until = None
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            tokens = line.replace(";", " ; ").split()
            # Keywords are read in any case, as some kits write "Via".
            tokens[0] = tokens[0].upper()
            if skip_until is not None:
                if tokens == skip_until:
                    skip_until = None
                continue
            if macro is not None:
                if pin is not None:
                    if tokens[:2] == ["END", pin]:
                        pin = None
                    elif tokens[0] == "DIRECTION":
                        macro.pins[pin][0] = tokens[1]
                    elif tokens[0] == "USE":
                        macro.pins[pin][1] = tokens[1]
                    continue
                if tokens[:2] == ["END", macro.name]:
                    library.macros[macro.name] = macro
                    macro = None
                elif tokens[0] == "CLASS":
                    macro.cls = tokens[1]
                    macro.subclass = tokens[2] if len(tokens) > 2 and tokens[2] != ";" else ""
                elif tokens[0] == "SIZE":
                    macro.width, macro.height = float(tokens[1]), float(tokens[3])
                elif tokens[0] == "PIN":
                    pin = tokens[1]
                    macro.pins[pin] = ["", "SIGNAL"]
                elif tokens[0] == "OBS":
                    skip_until = ["END"]
                continue
            if block is not None:
                kind, name = block
                if tokens[:2] == ["END", name]:
                    block = None
                elif kind == "LAYER" and tokens[:2] == ["TYPE", "ROUTING"]:
                    library.routing_layers.append(name)
                elif kind == "VIA" and tokens[0] == "LAYER":
                    library.vias[name].add(tokens[1])
                elif kind == "SITE" and tokens[0] == "SIZE":
                    library.sites[name] = (float(tokens[1]), float(tokens[3]))
                continue
            if tokens[0] == "MACRO":
                macro = Macro(tokens[1])
            elif tokens[0] in ("LAYER", "VIA", "SITE", "VIARULE", "NONDEFAULTRULE") and len(tokens) >= 2:
                block = (tokens[0], tokens[1])
                if tokens[0] == "VIA":
                    library.vias[tokens[1]] = set()
            elif tokens[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                skip_until = ["END", tokens[0]] if tokens[0] != "BEGINEXT" else ["ENDEXT"]


# DEF

def tokenize(text):
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    tokens = []
    for token in text.split():
        if token.endswith(";") and token != ";":
            tokens.append(token[:-1])
            tokens.append(";")
        else:
            tokens.append(token)
    return tokens


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.rows = []        # (name, site, x, y, orient, count_x, count_y, step_x, step_y)
        self.components = {}  # name -> dict(master, status, x, y, orient)
        self.pins = {}        # name -> dict(net, direction, use, ports: [dict(shapes: [(layer, box)], status, x, y, orient)])
        self.nets = {}        # name -> dict(pins: [(component or None, pin)], use, layers: set)
        self.vias = {}        # name -> set of layers
        self.blockages = []   # placement blockages: (kind, box), kind hard, soft or partial
        self.sections = set()


def split_parts(statement):
    parts = [[]]
    depth = 0
    for token in statement:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == "+" and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ParseError("expected a point at " + " ".join(tokens[index:index + 4]))
    return int(float(tokens[index + 1])), int(float(tokens[index + 2]))


def read_component(statement):
    name, master = unescape(statement[1]), statement[2]
    entry = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
    for part in split_parts(statement[3:])[1:]:
        keyword = part[0] if part else ""
        if keyword in ("PLACED", "FIXED", "COVER"):
            entry["status"] = keyword
            entry["x"], entry["y"] = point(part, 1)
            entry["orient"] = part[5]
        elif keyword == "UNPLACED":
            entry["status"] = keyword
        elif keyword in ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT"):
            pass
        else:
            raise ParseError(f"component {name}: unknown '+ {keyword}'")
    return name, entry


PIN_KEYWORDS = ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                "MUSTJOIN", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
                "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "PROPERTY")


def read_pin(statement):
    name = unescape(statement[1])
    entry = {"net": "", "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    for part in split_parts(statement[2:])[1:]:
        keyword = part[0] if part else ""
        if keyword == "NET":
            entry["net"] = unescape(part[1])
        elif keyword == "DIRECTION":
            entry["direction"] = part[1]
        elif keyword == "USE":
            entry["use"] = part[1]
        elif keyword == "PORT":
            port = {"shapes": [], "status": "", "x": 0, "y": 0, "orient": "N"}
            entry["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "status": "", "x": 0, "y": 0, "orient": "N"}
                entry["ports"].append(port)
            if keyword == "LAYER":
                index = 2
                while part[index] != "(":
                    index += 2
                (x0, y0), (x1, y1) = point(part, index), point(part, index + 4)
                port["shapes"].append((part[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON":
                index = 2
                while part[index] != "(":
                    index += 2
                points = [point(part, i) for i in range(index, len(part), 4)]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                port["shapes"].append((part[1], (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                x, y = point(part, len(part) - 4)
                port["shapes"].append(("via:" + part[1], (x, y, x, y)))
            else:
                port["status"] = keyword
                port["x"], port["y"] = point(part, 1)
                port["orient"] = part[5]
        elif keyword in PIN_KEYWORDS:
            pass
        else:
            raise ParseError(f"pin {name}: unknown '+ {keyword}'")
    return name, entry


ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYWORDS = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "SHIELDNET",
                "VPIN", "SUBNET", "FIXEDBUMP", "FREQUENCY", "XTALK", "PROPERTY", "SHAPE", "VOLTAGE")


def read_net(statement, vias):
    name = unescape(statement[1])
    entry = {"pins": [], "use": "SIGNAL", "layers": set()}
    index = 2
    while index < len(statement) and statement[index] == "(":
        close = statement.index(")", index)
        inside = statement[index + 1:close]
        if len(inside) < 2:
            raise ParseError(f"net {name}: connection {' '.join(inside)}")
        component = None if inside[0] == "PIN" else unescape(inside[0])
        entry["pins"].append((component, unescape(inside[1])))
        index = close + 1
    parts = split_parts(statement[index:])
    if parts[0]:
        raise ParseError(f"net {name}: unread '{' '.join(parts[0][:4])}'")
    for part in parts[1:]:
        keyword = part[0] if part else ""
        if keyword in ROUTE_STARTS:
            layer_next = True
            i = 1
            while i < len(part):
                token = part[i]
                if layer_next:
                    entry["layers"].add(token)
                    layer_next = False
                    i += 1
                elif token == "NEW":
                    layer_next = True
                    i += 1
                elif token == "(":
                    i = part.index(")", i) + 1
                elif token in ("RECT", "VIRTUAL"):
                    i = part.index(")", i) + 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    i += 2
                elif token == "TAPER":
                    i += 1
                elif re.fullmatch(r"-?\d+", token):
                    i += 1
                else:
                    if token not in vias:
                        raise ParseError(f"net {name}: unknown via {token}")
                    entry["layers"] |= vias[token]
                    i += 1
        elif keyword == "USE":
            entry["use"] = part[1]
        elif keyword in NET_KEYWORDS:
            pass
        else:
            raise ParseError(f"net {name}: unknown '+ {keyword}'")
    return name, entry


def read_via(statement, library):
    layers = set()
    for part in split_parts(statement[2:])[1:]:
        if part and part[0] == "LAYERS":
            layers.update(part[1:4])
        elif part and part[0] in ("RECT", "POLYGON"):
            layers.add(part[1])
        elif part and part[0] == "VIARULE":
            pass
    if not layers and statement[1] in library.vias:
        layers = set(library.vias[statement[1]])
    return statement[1], layers


SIMPLE = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE")
SECTIONS = ("VIAS", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS", "BLOCKAGES",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "COMPONENTMASKSHIFT", "FILLS", "STYLES", "SCANCHAINS",
            "PINPROPERTIES", "SLOTS", "BEGINEXT")


def read_def(path, library):
    with open(path) as source:
        tokens = tokenize(source.read())
    design = Design()
    design.vias = {name: set(layers) for name, layers in library.vias.items()}
    position = 0

    def statement():
        nonlocal position
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise ParseError("statement without ';' at " + " ".join(tokens[position:position + 6]))
        result = tokens[position:end]
        position = end + 1
        return result

    ended = False
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "END" and position + 1 < len(tokens) and tokens[position + 1] == "DESIGN":
            ended = True
            position += 2
            break
        if keyword in SIMPLE:
            words = statement()
            if keyword == "DESIGN":
                design.name = words[1]
            elif keyword == "UNITS":
                design.dbu = int(words[3])
            elif keyword == "DIEAREA":
                points = [point(words, i) for i in range(1, len(words), 4)]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                count_x = count_y = 1
                step_x = step_y = 0
                if "DO" in words:
                    at = words.index("DO")
                    count_x, count_y = int(words[at + 1]), int(words[at + 3])
                    if "STEP" in words:
                        at = words.index("STEP")
                        step_x, step_y = int(words[at + 1]), int(words[at + 2])
                design.rows.append((words[1], words[2], int(words[3]), int(words[4]), words[5],
                                    count_x, count_y, step_x, step_y))
            continue
        if keyword in SECTIONS:
            design.sections.add(keyword)
            header = statement()
            declared = int(header[1]) if len(header) > 1 and re.fullmatch(r"\d+", header[1]) else None
            entries = 0
            while True:
                if position >= len(tokens):
                    raise ParseError(f"{keyword} has no END")
                if tokens[position] == "END" and tokens[position + 1] == keyword:
                    position += 2
                    break
                if keyword == "BEGINEXT" and tokens[position] == "ENDEXT":
                    position += 1
                    break
                words = statement()
                if not words:
                    continue
                entries += 1
                if keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "REGIONS", "GROUPS",
                               "BLOCKAGES", "NONDEFAULTRULES", "FILLS", "STYLES", "SCANCHAINS") and words[0] != "-":
                    raise ParseError(f"{keyword}: unparsed statement '{' '.join(words[:6])}'")
                if keyword == "COMPONENTS":
                    name, entry = read_component(words)
                    design.components[name] = entry
                elif keyword == "PINS":
                    name, entry = read_pin(words)
                    design.pins[name] = entry
                elif keyword == "NETS":
                    name, entry = read_net(words, design.vias)
                    design.nets[name] = entry
                elif keyword == "VIAS":
                    name, layers = read_via(words, library)
                    design.vias[name] = layers
                elif keyword == "BLOCKAGES" and words[1] == "PLACEMENT":
                    kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
                    for index in [i for i, word in enumerate(words) if word == "RECT"]:
                        (x0, y0), (x1, y1) = point(words, index + 1), point(words, index + 5)
                        design.blockages.append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            if declared is not None and keyword not in ("PROPERTYDEFINITIONS", "BEGINEXT") and entries != declared:
                raise ParseError(f"{keyword} declares {declared} entries and holds {entries}")
            continue
        raise ParseError(f"unparsed statement '{' '.join(tokens[position:position + 6])}'")
    if not ended:
        raise ParseError("no END DESIGN")
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in design.sections:
            raise ParseError(f"no {required} section")
    if design.die is None:
        raise ParseError("no DIEAREA")
    if not design.rows:
        raise ParseError("no ROW")
    return design


# GEOMETRY

def transform(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    mapping = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    moved = [mapping[orient](x, y) for x, y in corners]
    return (min(p[0] for p in moved), min(p[1] for p in moved), max(p[0] for p in moved), max(p[1] for p in moved))


class View:
    """The design with the library's sizes and directions resolved."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.dbu = design.dbu
        missing = sorted({c["master"] for c in design.components.values() if c["master"] not in library.macros})
        if missing:
            raise ParseError(f"no LEF view of {', '.join(missing[:5])}")
        self.net_of = {}
        for net_name, net in design.nets.items():
            for component, pin in net["pins"]:
                if component is not None:
                    self.net_of[(component, pin)] = net_name

    def master(self, component):
        return self.library.macros[self.design.components[component]["master"]]

    def box(self, component):
        entry = self.design.components[component]
        macro = self.master(component)
        width, height = round(macro.width * self.dbu), round(macro.height * self.dbu)
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def is_block(self, component):
        return self.master(component).cls in ("BLOCK", "PAD", "RING")

    def direction(self, component, pin):
        if component is None:
            return self.design.pins.get(pin, {}).get("direction", "")
        return self.master(component).pins.get(pin, ["", ""])[0]

    def pin_boxes(self, name):
        boxes = []
        for port in self.design.pins[name]["ports"]:
            if not port["status"]:
                continue
            for layer, box in port["shapes"]:
                x0, y0, x1, y1 = transform(box, port["orient"])
                boxes.append((layer, (x0 + port["x"], y0 + port["y"], x1 + port["x"], y1 + port["y"])))
        return boxes

    def row_boxes(self):
        boxes = []
        for name, site, x, y, orient, count_x, count_y, step_x, step_y in self.design.rows:
            if site not in self.library.sites:
                raise ParseError(f"no LEF view of site {site}")
            width, height = (round(v * self.dbu) for v in self.library.sites[site])
            span_x = (count_x - 1) * step_x + width if count_x > 1 else width
            span_y = (count_y - 1) * step_y + height if count_y > 1 else height
            boxes.append((name, (x, y, x + span_x, y + span_y)))
        return boxes

    def um(self, value):
        return value / self.dbu

    def um2(self, value):
        return value / (self.dbu * self.dbu)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def inside(point_xy, box):
    return box[0] <= point_xy[0] < box[2] and box[1] <= point_xy[1] < box[3]


def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


# CHECKS

class Result:
    def __init__(self):
        self.lines = []

    def add(self, name, passed, detail):
        self.lines.append((name, passed, detail))


def utilization_of(view, region, rows, cells):
    row_area = sum(overlap(region, box) for _, box in rows)
    cell_area = 0
    count = 0
    for name, box in cells:
        if inside(centre(box), region):
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
            count += 1
    percent = 100.0 * cell_area / row_area if row_area else float("nan")
    return view.um2(row_area), view.um2(cell_area), percent, count


def standard_cells(view, spacers=True):
    """Placed standard cells; fill and decap cells (LEF class CORE SPACER) only if spacers is set."""
    return [(name, view.box(name)) for name in view.design.components
            if not view.is_block(name) and (spacers or view.master(name).subclass != "SPACER")]


def banks_of(view):
    banks = [name for name, c in view.design.components.items() if c["master"].startswith(BANK_MASTER)]
    return sorted(banks, key=lambda name: view.box(name)[1])


def check_partition_utilization(view, result):
    banks = banks_of(view)
    if len(banks) != 4:
        result.add("utilization", False, f"needs four map banks to find the regions, found {len(banks)}")
        return
    rows = view.row_boxes()
    core = (min(b[0] for _, b in rows), min(b[1] for _, b in rows), max(b[2] for _, b in rows), max(b[3] for _, b in rows))
    boxes = [view.box(bank) for bank in banks]
    keepout = round(KEEPOUT_UM * view.dbu)
    west = min(b[0] for b in boxes) - keepout
    regions = [
        ("strip", (core[0], core[1], west, core[3])),
        ("band_south", (west, boxes[0][3], core[2], boxes[1][1])),
        ("lane_rows", (west, boxes[1][3], core[2], boxes[2][1])),
        ("band_north", (west, boxes[2][3], core[2], boxes[3][1])),
    ]
    cells = standard_cells(view, spacers=False)
    hard = [box for kind, box in view.design.blockages if kind == "hard"]
    passed = True
    parts = []
    placed = 0
    for name, region in regions:
        if region[2] <= region[0] or region[3] <= region[1]:
            result.add("utilization", False, f"region {name} is empty; the banks are not stacked as two pairs on the east edge")
            return
        rows_um2, cells_um2, percent, count = utilization_of(view, region, rows, cells)
        placed += count
        ok = percent <= REGION_LIMIT
        passed &= ok
        blocked = view.um2(sum(overlap(intersect(box, region), blockage) for _, box in rows for blockage in hard
                               if overlap(region, box)))
        parts.append(f"{name} {percent:.1f}% ({cells_um2:.0f}/{rows_um2:.0f} um2"
                     f"{f', {blocked:.0f} um2 of it under placement blockages' if blocked else ''})"
                     f"{'' if ok else ' over ' + str(REGION_LIMIT) + '%'}")
    rows_um2, cells_um2, percent, count = utilization_of(view, core, rows, cells)
    ok = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    passed &= ok
    parts.append(f"all {percent:.1f}% ({cells_um2:.0f}/{rows_um2:.0f} um2){'' if ok else f' outside {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%'}")
    stray = count - placed
    if stray:
        passed = False
        parts.append(f"{stray} cells in no region")
    result.add("utilization", passed, "; ".join(parts))


def check_keepouts(view, result, macros, label):
    keepout = round(KEEPOUT_UM * view.dbu)
    near = []
    rows_in = []
    halos = [(macro, grow(view.box(macro), keepout)) for macro in macros]
    for name, box in standard_cells(view):
        for macro, halo in halos:
            if overlap(box, halo) > 0:
                near.append(f"{name} at {view.um(box[0]):.2f},{view.um(box[1]):.2f} near {macro}")
                break
    for row, box in view.row_boxes():
        for macro, halo in halos:
            if overlap(box, halo) > 0:
                rows_in.append(f"{row} in the keep-out of {macro}")
                break
    passed = not near and not rows_in and bool(macros)
    detail = f"{len(macros)} {label}, {len(near)} cells and {len(rows_in)} rows within {KEEPOUT_UM:.0f} um"
    if not macros:
        detail = f"no {label} found"
    if near or rows_in:
        detail += ": " + "; ".join((near + rows_in)[:5])
    result.add("keepout", passed, detail)


def check_pins(view, result, supply_layers, supply_sides):
    die = view.design.die
    signals = [name for name, pin in view.design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supplies = [name for name, pin in view.design.pins.items() if pin["use"] in ("POWER", "GROUND")]
    faults = []
    for name in signals:
        boxes = view.pin_boxes(name)
        if not boxes:
            faults.append(f"{name} not placed")
        elif not any(box[0] <= die[0] for _, box in boxes):
            faults.append(f"{name} at x {view.um(min(b[0] for _, b in boxes)):.2f} um, off the west edge")
    if "clk" not in view.design.pins:
        faults.append("no clk pin")
    if not supplies:
        faults.append("no supply pins")
    for name in supplies:
        boxes = view.pin_boxes(name)
        if not boxes:
            faults.append(f"{name} not placed")
        layers = sorted({layer for layer, _ in boxes} - set(supply_layers))
        if layers:
            faults.append(f"{name} has shapes on {', '.join(layers)}")
        if supply_sides:
            for side in supply_sides:
                edge = {"west": lambda b: b[0] <= die[0], "east": lambda b: b[2] >= die[2]}[side]
                if not any(edge(box) for _, box in boxes):
                    faults.append(f"{name} has no shape on the {side} edge")
    detail = (f"{len(signals)} signal pins on the west edge, {len(supplies)} supply pins on "
              f"{'/'.join(supply_layers)}{' at the ' + ' and '.join(supply_sides) + ' edges' if supply_sides else ''}")
    if faults:
        detail = f"{len(faults)} faults: " + "; ".join(faults[:6])
    result.add("pins", not faults, detail)


def check_banks(view, result):
    banks = banks_of(view)
    faults = []
    if len(banks) != 4:
        result.add("macros", False, f"{len(banks)} {BANK_MASTER}* banks, four expected")
        return
    orients = [view.design.components[b]["orient"] for b in banks]
    if orients != ["FS", "N", "FS", "N"]:
        faults.append(f"orientations from south {' '.join(orients)}, expected FS N FS N (R0 over MX)")
    boxes = [view.box(b) for b in banks]
    if len({b[0] for b in boxes}) != 1:
        faults.append("banks not in one column")
    # The banks hold the east edge: no row lies east of their keep-out, and what is left to the die's
    # edge is at most a plain channel.
    east = view.um(view.design.die[2] - max(b[2] for b in boxes))
    if east > PLAIN_CHANNEL_UM + KEEPOUT_UM:
        faults.append(f"{east:.1f} um from the east edge")
    beyond = [row for row, box in view.row_boxes() if box[2] > max(b[2] for b in boxes) + round(KEEPOUT_UM * view.dbu)]
    if beyond:
        faults.append(f"{len(beyond)} rows east of the banks, such as {beyond[0]}")
    for lower, upper, label in ((0, 1, "south"), (2, 3, "north")):
        band = view.um(boxes[upper][1] - boxes[lower][3])
        if not 100.0 <= band <= 140.0:
            faults.append(f"{label} band {band:.1f} um, about 120 expected")
    for bank in banks:
        if view.design.components[bank]["status"] not in ("FIXED", "COVER"):
            faults.append(f"{bank} is {view.design.components[bank]['status']}")
    bands = [view.um(boxes[1][1] - boxes[0][3]), view.um(boxes[3][1] - boxes[2][3])]
    detail = (f"4 banks {' '.join(orients)} from south, {east:.1f} um from the east edge, "
              f"bands {bands[0]:.1f} and {bands[1]:.1f} um")
    if faults:
        detail += ": " + "; ".join(faults)
    result.add("macros", not faults, detail)


# SCAN CHAINS

def scan_pins(macro):
    data = next((p for p in ("SCD", "SI", "SDI", "TI") if p in macro.pins), None)
    enable = next((p for p in ("SCE", "SE", "TE") if p in macro.pins), None)
    outputs = [p for p in ("Q", "Q_N", "QN", "SO") if p in macro.pins]
    return data, enable, outputs


def is_scan_flop(view, component):
    macro = view.master(component)
    data, enable, outputs = scan_pins(macro)
    return data is not None and enable is not None and outputs and "CLK" in macro.pins or \
        (data is not None and enable is not None and outputs and "CK" in macro.pins)


def is_free_spare(view, component):
    """A spare cell that no change uses yet: its name starts with spare_, its outputs reach only other
    spares, and each input but a clock pin is driven by a tie cell."""
    if not component.startswith("spare_"):
        return False
    for pin, (direction, use) in view.master(component).pins.items():
        if use in ("POWER", "GROUND"):
            continue
        net = view.net_of.get((component, pin))
        if direction == "OUTPUT":
            if net and any(other is None or not other.startswith("spare_")
                           for other, _ in view.design.nets[net]["pins"]):
                return False
        elif direction == "INPUT" and pin != "CLK":
            driver, _ = driver_of(view, net) if net else (None, None)
            if driver is None or "tie" not in view.master(driver).name:
                return False
    return True


def repeater_pins(macro):
    if not REPEATER.search(macro.name):
        return None
    inputs = [p for p, (d, u) in macro.pins.items() if d == "INPUT" and u not in ("POWER", "GROUND")]
    outputs = [p for p, (d, u) in macro.pins.items() if d == "OUTPUT" and u not in ("POWER", "GROUND")]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def loads_through_repeaters(view, net, limit=64):
    """Input pins and output ports reached from a net through buffers and inverters."""
    found = []
    seen = set()
    stack = [net]
    while stack and len(seen) < limit * 16:
        current = stack.pop()
        if current in seen or current not in view.design.nets:
            continue
        seen.add(current)
        for component, pin in view.design.nets[current]["pins"]:
            if component is None:
                if view.direction(None, pin) == "OUTPUT":
                    found.append((None, pin))
                continue
            macro = view.master(component)
            if macro.pins.get(pin, [""])[0] != "INPUT":
                continue
            through = repeater_pins(macro)
            if through and pin == through[0]:
                out = view.net_of.get((component, through[1]))
                if out:
                    stack.append(out)
                continue
            found.append((component, pin))
    return found


def driver_of(view, net):
    for component, pin in view.design.nets.get(net, {"pins": []})["pins"]:
        if component is None:
            if view.direction(None, pin) == "INPUT":
                return None, pin
        elif view.direction(component, pin) == "OUTPUT":
            return component, pin
    return None, None


def clock_of(view, component, pin="CLK"):
    net = view.net_of.get((component, pin))
    for _ in range(256):
        if net is None:
            return "(open)"
        source, source_pin = driver_of(view, net)
        if source is None:
            return source_pin or "(undriven)"
        macro = view.master(source)
        through = repeater_pins(macro)
        if through:
            net = view.net_of.get((source, through[0]))
        elif CLOCK_GATE.search(macro.name):
            net = view.net_of.get((source, "CLK"))
        else:
            return f"(logic {source})"
    return "(loop)"


def trace_chain(view, chain, passes):
    """Follows scan_in[chain] to scan_out[chain]; returns (elements, fault)."""
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in view.design.pins or end not in view.design.pins:
        return [], f"no port {start} or {end}"
    net = view.design.pins[start]["net"]
    elements = []
    visited = set()
    while True:
        loads = loads_through_repeaters(view, net)
        scan_loads = []
        for component, pin in loads:
            if component is None:
                if pin == end:
                    scan_loads.append((None, pin))
                continue
            if view.is_block(component):
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    scan_loads.append((component, pin))
                continue
            if is_scan_flop(view, component) and pin == scan_pins(view.master(component))[0]:
                scan_loads.append((component, pin))
        if len(scan_loads) != 1:
            names = ", ".join(f"{c or 'port'}/{p}" for c, p in scan_loads[:4])
            last = elements[-1] if elements else start
            return elements, f"after {last}: {len(scan_loads)} scan loads{' (' + names + ')' if names else ''}"
        component, pin = scan_loads[0]
        if component is None:
            return elements, None
        key = (component, pin)
        if key in visited:
            return elements, f"loop at {component}/{pin}"
        visited.add(key)
        if view.is_block(component):
            index = re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1)
            elements.append(f"{component}:{index}")
            net = view.net_of.get((component, f"scan_out[{index}]"))
        else:
            elements.append(component)
            outputs = scan_pins(view.master(component))[2]
            nets = [view.net_of.get((component, p)) for p in outputs if view.net_of.get((component, p))]
            reach = [n for n in nets if any(c is None or view.is_block(c) or
                                            (is_scan_flop(view, c) and p == scan_pins(view.master(c))[0])
                                            for c, p in loads_through_repeaters(view, n))]
            net = reach[0] if reach else (nets[0] if nets else None)
        if net is None:
            return elements, f"{elements[-1]} drives nothing"


def check_scan(view, result, level):
    expected = LEVELS[level]["chains"]
    flops = {name for name in view.design.components if not view.is_block(name) and is_scan_flop(view, name)}
    spares = {name for name in flops if is_free_spare(view, name)}
    flops -= spares
    ports = sorted(int(m.group(1)) for name in view.design.pins for m in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if m)
    faults = []
    if ports != sorted(expected):
        faults.append(f"scan_in ports {ports}, expected {sorted(expected)}")
    on_chain = {}
    lengths = []
    for chain in sorted(expected):
        elements, fault = trace_chain(view, chain, None)
        if fault:
            faults.append(f"chain {chain}: {fault}")
        own = [e for e in elements if e in flops]
        for flop in own:
            if flop in on_chain:
                faults.append(f"{flop} on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
        clocks = {}
        for flop in own:
            clocks.setdefault(clock_of(view, flop), []).append(flop)
        if set(clocks) - {expected[chain]}:
            other = {k: len(v) for k, v in clocks.items() if k != expected[chain]}
            faults.append(f"chain {chain} leaves {expected[chain]}: {other}")
        blocks = [e for e in elements if e not in flops]
        if level == "raycast_top" and chain < 4:
            wanted = [f"{TOP_CHAIN_PARTITIONS[chain]}:0", f"{TOP_CHAIN_PARTITIONS[chain]}:1"]
            if blocks != wanted:
                faults.append(f"chain {chain} passes {blocks}, expected {wanted}")
        elif blocks:
            faults.append(f"chain {chain} passes {blocks}")
        lengths.append(f"{chain}={len(own)}{'+' + '+'.join(blocks) if blocks else ''}")
    enable = view.design.pins.get("scan_en", {}).get("net")
    enable_loads = {c for c, p in loads_through_repeaters(view, enable, limit=100000)} if enable else set()
    loose = sorted(flops - set(on_chain))
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    unenabled = sorted(f for f in flops if f not in enable_loads)
    if unenabled:
        faults.append(f"{len(unenabled)} scan flops without scan_en, such as {', '.join(unenabled[:3])}")
    if not flops:
        faults.append("no scan flops")
    detail = f"{len(flops)} scan flops and {len(spares)} spare flops off the chains; lengths {', '.join(lengths)}"
    if faults:
        detail += ": " + "; ".join(faults[:6])
    result.add("scan_chains", not faults, detail)


# ROUTING LAYERS

SETTING_PATTERNS = [
    re.compile(r"set_routing_layers\b[^\n]*?-(signal|clock)\s+(\S+?)-(\S+)"),
    re.compile(r"\b(MAX_ROUTING_LAYER)\s*[:?+]?=\s*(\S+)()"),
    re.compile(r"-(top_routing_layer|max_routing_layer)\s+(\S+)()"),
]


def flow_settings(flow_dirs):
    settings = []
    files = []
    for folder in flow_dirs:
        files += sorted(glob.glob(os.path.join(folder, "*.tcl")) + glob.glob(os.path.join(folder, "*.mk")))
    for path in files:
        with open(path) as script:
            for number, line in enumerate(script, 1):
                if line.lstrip().startswith("#"):
                    continue
                for pattern in SETTING_PATTERNS:
                    for match in pattern.finditer(line):
                        top = match.group(3) or match.group(2)
                        settings.append((f"{path}:{number}", match.group(1), top))
    return settings, files


def check_routing(view, result, level, flow_dirs, extra_settings=()):
    layers = view.library.routing_layers
    limit = LEVELS[level]["top_layer"]
    if limit not in layers:
        result.add("routing_layers", False, f"the LEF has no routing layer {limit}")
        return
    ceiling = layers.index(limit)
    settings, files = flow_settings(flow_dirs)
    settings += list(extra_settings)
    faults = []
    if not settings:
        faults.append(f"no routing layer setting in {len(files)} flow files")
    for where, kind, top in settings:
        if top not in layers:
            faults.append(f"{where} {kind} names no routing layer '{top}'")
        elif layers.index(top) > ceiling:
            faults.append(f"{where} {kind} up to {top}")
    routed = 0
    above = []
    for name, net in view.design.nets.items():
        if net["use"] in ("POWER", "GROUND") or not net["layers"]:
            continue
        routed += 1
        high = sorted(l for l in net["layers"] if l in layers and layers.index(l) > ceiling)
        if high:
            above.append(f"{name} on {','.join(high)}")
    if above:
        faults.append(f"{len(above)} signal nets above {limit}, such as {'; '.join(above[:3])}")
    detail = (f"{len(settings)} flow settings up to {limit} at most; "
              f"{routed} routed signal nets{' (placed only)' if not routed else ''}")
    if faults:
        detail += ": " + "; ".join(faults[:6])
    result.add("routing_layers", not faults, detail)


# TOP

def partitions_of(view):
    return {name: c for name, c in view.design.components.items() if c["master"] == PARTITION_MASTER}


def check_partitions(view, result):
    found = partitions_of(view)
    faults = []
    for name, orient in PARTITION_ORIENTATIONS.items():
        if name not in found:
            faults.append(f"no {name}")
        elif found[name]["orient"] != orient:
            faults.append(f"{name} in {found[name]['orient']}, expected {orient}")
    extra = sorted(set(found) - set(PARTITION_ORIENTATIONS))
    if extra:
        faults.append(f"other partitions {extra}")
    if not faults:
        box = {name: view.box(name) for name in PARTITION_ORIENTATIONS}
        if not (box["u_partition_nw"][2] <= box["u_partition_ne"][0] and box["u_partition_sw"][2] <= box["u_partition_se"][0]):
            faults.append("the west column is not west of the east column")
        if not (box["u_partition_nw"][1] >= box["u_partition_sw"][3] and box["u_partition_ne"][1] >= box["u_partition_se"][3]):
            faults.append("a north partition is not north of its south one")
    detail = ", ".join(f"{n} {found[n]['orient']}" for n in PARTITION_ORIENTATIONS if n in found)
    if faults:
        detail += ": " + "; ".join(faults)
    result.add("partitions", not faults, detail)


def spine_memories(view):
    return sorted(name for name, c in view.design.components.items()
                  if view.is_block(name) and c["master"] != PARTITION_MASTER)


def check_memories(view, result):
    memories = spine_memories(view)
    faults = [f"{m} in {view.design.components[m]['orient']}" for m in memories
              if view.design.components[m]["orient"] not in ("E", "W", "FE", "FW")]
    if len(memories) != 4:
        faults.append(f"{len(memories)} spine memories, four expected")
    parts = partitions_of(view)
    if len(parts) == 4:
        west = max(view.box(p)[2] for p in ("u_partition_nw", "u_partition_sw") if p in parts)
        east = min(view.box(p)[0] for p in ("u_partition_ne", "u_partition_se") if p in parts)
        for memory in memories:
            box = view.box(memory)
            if box[0] < west or box[2] > east:
                faults.append(f"{memory} outside the spine")
    detail = ", ".join(f"{m.split('.')[-2] if '.' in m else m} {view.design.components[m]['orient']}" for m in memories)
    if faults:
        detail += ": " + "; ".join(faults)
    result.add("memories", not faults, detail)


def top_regions(view):
    parts = partitions_of(view)
    if not all(p in parts for p in PARTITION_ORIENTATIONS):
        return None
    nw, sw = view.box("u_partition_nw"), view.box("u_partition_sw")
    channel = (view.design.die[0], sw[3], max(nw[2], sw[2]), nw[1])
    rows = view.row_boxes()
    channel_rows = [(n, b) for n, b in rows if inside(centre(b), channel)]
    spine_rows = [(n, b) for n, b in rows if not inside(centre(b), channel)]
    return channel, channel_rows, spine_rows


def check_top_utilization(view, result):
    regions = top_regions(view)
    if regions is None:
        result.add("utilization", False, "needs the four partitions to find the spine")
        return
    channel, channel_rows, spine_rows = regions
    if not spine_rows:
        result.add("utilization", False, "no rows in the spine")
        return
    cells = standard_cells(view, spacers=False)
    spine_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in spine_rows)
    channel_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in channel_rows)
    spine_cells = channel_cells = stray = 0
    spine_count = channel_count = 0
    for name, box in cells:
        point_xy = centre(box)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if any(inside(point_xy, b) for _, b in channel_rows):
            channel_cells += area
            channel_count += 1
        elif any(inside(point_xy, b) for _, b in spine_rows):
            spine_cells += area
            spine_count += 1
        else:
            stray += 1
    percent = 100.0 * spine_cells / spine_area
    ok = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE and not stray
    detail = (f"spine {percent:.1f}% ({view.um2(spine_cells):.0f}/{view.um2(spine_area):.0f} um2, {spine_count} cells); "
              f"west channel reported apart, {channel_count} cells, "
              f"{100.0 * channel_cells / channel_area if channel_area else 0:.1f}% of its rows")
    if abs(percent - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        detail += f": spine outside {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%"
    if stray:
        detail += f": {stray} cells on no row"
    result.add("utilization", ok, detail)


def check_channels(view, result):
    regions = top_regions(view)
    if regions is None:
        result.add("channels", False, "needs the four partitions to find the channels")
        return
    channel, channel_rows, spine_rows = regions
    die = view.design.die
    box = {name: view.box(name) for name in PARTITION_ORIENTATIONS}
    spine = (min(b[0] for _, b in spine_rows), die[1], max(b[2] for _, b in spine_rows), die[3])
    gaps = [
        ("ne-se", box["u_partition_ne"][1] - box["u_partition_se"][3]),
        ("nw-spine", spine[0] - box["u_partition_nw"][2]),
        ("sw-spine", spine[0] - box["u_partition_sw"][2]),
        ("spine-ne", box["u_partition_ne"][0] - spine[2]),
        ("spine-se", box["u_partition_se"][0] - spine[2]),
        ("west-nw", box["u_partition_nw"][0] - die[0]),
        ("west-sw", box["u_partition_sw"][0] - die[0]),
        ("ne-east", die[2] - box["u_partition_ne"][2]),
        ("se-east", die[2] - box["u_partition_se"][2]),
        ("nw-north", die[3] - box["u_partition_nw"][3]),
        ("ne-north", die[3] - box["u_partition_ne"][3]),
        ("sw-south", box["u_partition_sw"][1] - die[1]),
        ("se-south", box["u_partition_se"][1] - die[1]),
    ]
    faults = [f"{name} {view.um(width):.1f} um" for name, width in gaps if view.um(width) > PLAIN_CHANNEL_UM]
    faults += [f"{name} overlaps by {view.um(-width):.1f} um" for name, width in gaps if width < 0]
    west_channel = view.um(box["u_partition_nw"][1] - box["u_partition_sw"][3])
    widest = max(gaps, key=lambda item: item[1])
    detail = (f"widest plain channel {widest[0]} {view.um(widest[1]):.1f} um; "
              f"west channel {west_channel:.1f} um with {len(channel_rows)} rows, not plain")
    if faults:
        detail += f": over {PLAIN_CHANNEL_UM:.0f} um or overlapping: " + "; ".join(faults)
    result.add("channels", not faults, detail)


def check_west_channel(view, result):
    regions = top_regions(view)
    if regions is None:
        result.add("west_channel", False, "needs the four partitions to find the channel")
        return
    channel, channel_rows, spine_rows = regions
    masters = {}
    others = []
    spares = 0
    for name, box in standard_cells(view):
        if any(inside(centre(box), b) for _, b in channel_rows):
            master = view.master(name)
            masters[master.name] = masters.get(master.name, 0) + 1
            if is_free_spare(view, name):
                spares += 1
            elif not repeater_pins(master) and not re.search(r"(tap|fill|decap|antenna)", master.name):
                others.append(f"{name} ({master.name})")
    detail = f"{sum(masters.values())} cells ({spares} unused spares), " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items()))
    if others:
        detail += f": {len(others)} cells other than repeaters, such as {'; '.join(others[:3])}"
    result.add("west_channel", not others, detail)


def check_top_keepouts(view, result):
    check_keepouts(view, result, spine_memories(view), "spine memories")
    inside_partition = []
    for partition in partitions_of(view):
        region = view.box(partition)
        for name, box in standard_cells(view):
            if overlap(box, region) > 0:
                inside_partition.append(f"{name} over {partition}")
    if inside_partition:
        name, passed, detail = result.lines.pop()
        result.add(name, False, detail + f"; {len(inside_partition)} cells over partitions, such as {inside_partition[0]}")


def run_checks(view, level, flow_dirs, extra_settings=()):
    result = Result()
    if level == "raycast_partition":
        check_partition_utilization(view, result)
        check_keepouts(view, result, banks_of(view), "banks")
        check_pins(view, result, ["TopMetal1"], [])
        check_banks(view, result)
        check_scan(view, result, level)
        check_routing(view, result, level, flow_dirs, extra_settings)
    else:
        check_partitions(view, result)
        check_memories(view, result)
        check_pins(view, result, ["TopMetal2"], ["west", "east"])
        check_top_utilization(view, result)
        check_channels(view, result)
        check_west_channel(view, result)
        check_top_keepouts(view, result)
        check_scan(view, result, level)
        check_routing(view, result, level, flow_dirs, extra_settings)
    return result


# SELF-TEST
# Each mutation copies only what it changes, and must make its own check fail.

def mutated(design, **changes):
    clone = copy.copy(design)
    for key, value in changes.items():
        setattr(clone, key, value)
    return clone


def first_signal_pin(design):
    return next(name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["ports"])


def move_pin_east(design):
    name = first_signal_pin(design)
    pins = dict(design.pins)
    pin = copy.deepcopy(pins[name])
    for port in pin["ports"]:
        port["x"] = design.die[2] - 360
    pins[name] = pin
    return mutated(design, pins=pins)


def supply_on_metal5(design):
    name = next(name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND"))
    pins = dict(design.pins)
    pin = copy.deepcopy(pins[name])
    pin["ports"][0]["shapes"] = [("Metal5", box) for _, box in pin["ports"][0]["shapes"]]
    pins[name] = pin
    return mutated(design, pins=pins)


def set_orient(design, name, orient):
    components = dict(design.components)
    components[name] = dict(components[name], orient=orient)
    return mutated(design, components=components)


def move_component(design, name, dx, dy):
    components = dict(design.components)
    components[name] = dict(components[name], x=components[name]["x"] + dx, y=components[name]["y"] + dy)
    return mutated(design, components=components)


def cell_near(design, view, macro):
    cell = next(name for name in design.components if not view.is_block(name))
    box = view.box(macro)
    components = dict(design.components)
    components[cell] = dict(components[cell], x=box[0] + 2 * design.dbu, y=box[3] + 2 * design.dbu)
    return mutated(design, components=components)


def crowd(design, view, region_cell, count):
    components = dict(design.components)
    template = design.components[region_cell]
    for index in range(count):
        components[f"self_test_{index}"] = dict(template)
    return mutated(design, components=components)


def break_chain(design, view):
    flop = next(name for name in sorted(design.components)
                if not view.is_block(name) and is_scan_flop(view, name) and not name.startswith("spare_"))
    data = scan_pins(view.master(flop))[0]
    net_name = view.net_of[(flop, data)]
    nets = dict(design.nets)
    nets[net_name] = dict(nets[net_name], pins=[p for p in nets[net_name]["pins"] if p != (flop, data)])
    nets["self_test_open"] = {"pins": [(flop, data)], "use": "SIGNAL", "layers": set()}
    return mutated(design, nets=nets)


def wire_spare(design, view):
    flop = next(name for name in sorted(design.components)
                if name.startswith("spare_") and is_scan_flop(view, name))
    enable = scan_pins(view.master(flop))[1]
    tie_net = view.net_of[(flop, enable)]
    scan_enable = design.pins["scan_en"]["net"]
    nets = dict(design.nets)
    nets[tie_net] = dict(nets[tie_net], pins=[p for p in nets[tie_net]["pins"] if p != (flop, enable)])
    nets[scan_enable] = dict(nets[scan_enable], pins=list(nets[scan_enable]["pins"]) + [(flop, enable)])
    return mutated(design, nets=nets)


def route_high(design, view, layer):
    name = next(n for n, net in design.nets.items() if net["use"] not in ("POWER", "GROUND"))
    nets = dict(design.nets)
    nets[name] = dict(nets[name], layers=set(nets[name]["layers"]) | {layer})
    return mutated(design, nets=nets)


def channel_logic(design, view):
    channel, channel_rows, spine_rows = top_regions(view)
    row = channel_rows[0][1]
    components = dict(design.components)
    master = next(m for m in view.library.macros.values() if m.name.startswith("sg13g2_nand2_1"))
    components["self_test_nand"] = {"master": master.name, "status": "PLACED", "x": row[0], "y": row[1], "orient": "N"}
    return mutated(design, components=components)


def self_test(design, library, level, flow_dirs):
    view = View(design, library)
    base = {name: passed for name, passed, _ in run_checks(view, level, flow_dirs).lines}
    cases = []
    if level == "raycast_partition":
        banks = banks_of(view)
        strip_cell = min((n for n in design.components if not view.is_block(n)), key=lambda n: view.box(n)[0])
        cases = [
            ("utilization", "strip crowded", lambda: crowd(design, view, strip_cell, 40000), ()),
            ("keepout", "a cell 2 um from a bank", lambda: cell_near(design, view, banks[0]), ()),
            ("pins", "a signal pin on the east edge", lambda: move_pin_east(design), ()),
            ("pins", "a supply pin on Metal5", lambda: supply_on_metal5(design), ()),
            ("macros", "bank 0 in N", lambda: set_orient(design, banks[0], "N"), ()),
            ("macros", "bank 3 moved west", lambda: move_component(design, banks[3], -50 * design.dbu, 0), ()),
            ("scan_chains", "a scan input cut", lambda: break_chain(design, view), ()),
            ("scan_chains", "a spare flop on scan_en", lambda: wire_spare(design, view), ()),
            ("routing_layers", "a wire on TopMetal1", lambda: route_high(design, view, "TopMetal1"), ()),
            ("routing_layers", "a setting up to TopMetal1", lambda: design,
             (("self-test", "signal", "TopMetal1"),)),
        ]
    else:
        memory = spine_memories(view)[0]
        cases = [
            ("partitions", "u_partition_nw in N", lambda: set_orient(design, "u_partition_nw", "N"), ()),
            ("memories", "a spine memory in N", lambda: set_orient(design, memory, "N"), ()),
            ("pins", "a signal pin on the east edge", lambda: move_pin_east(design), ()),
            ("pins", "a supply pin on Metal5", lambda: supply_on_metal5(design), ()),
            ("utilization", "spine crowded", lambda: crowd(design, view, next(
                n for n in design.components if not view.is_block(n)), 20000), ()),
            ("channels", "u_partition_se 50 um south", lambda: move_component(
                design, "u_partition_se", 0, -50 * design.dbu), ()),
            ("west_channel", "logic in the west channel", lambda: channel_logic(design, view), ()),
            ("keepout", "a cell 2 um from a spine memory", lambda: cell_near(design, view, memory), ()),
            ("scan_chains", "a scan input cut", lambda: break_chain(design, view), ()),
            ("scan_chains", "a spare flop on scan_en", lambda: wire_spare(design, view), ()),
            ("routing_layers", "a wire on TopMetal2", lambda: route_high(design, view, "TopMetal2"), ()),
            ("routing_layers", "a setting up to TopMetal2", lambda: design, (("self-test", "signal", "TopMetal2"),)),
        ]
    lines = []
    for check, label, make, extra in cases:
        bad = make()
        try:
            outcome = {name: (passed, detail) for name, passed, detail in
                       run_checks(View(bad, library), level, flow_dirs, extra).lines}
        except Exception as error:
            lines.append((check, False, f"{label}: the checks crashed ({error})"))
            continue
        passed, detail = outcome[check]
        if not base.get(check):
            lines.append((check, False, f"{label}: not shown, the unmutated input fails this check too"))
        elif passed:
            lines.append((check, False, f"{label}: still passes"))
        else:
            lines.append((check, True, f"{label}: fails as it should ({detail.split(': ', 1)[-1][:160]})"))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flow", action="append", default=[], help="folder of the level's flow scripts")
    parser.add_argument("--self-test", action="store_true", help="mutate the DEF in memory and expect each check to fail")
    args = parser.parse_args()

    try:
        for path in [args.def_file] + args.lef + args.flow:
            if not os.path.exists(path):
                raise ParseError(f"no file {path}")
        if not args.lef:
            raise ParseError("no LEF given")
        if not args.flow:
            raise ParseError("no flow folder given")
        library = Library()
        for path in args.lef:
            read_lef(path, library)
        if not library.routing_layers or not library.sites:
            raise ParseError("the LEFs give no routing layers or no site")
        design = read_def(args.def_file, library)
        if design.name != args.level:
            raise ParseError(f"the DEF holds {design.name}, not {args.level}")
        if args.self_test:
            lines = self_test(design, library, args.level, args.flow)
            prefix = "self-test"
        else:
            lines = run_checks(View(design, library), args.level, args.flow).lines
            prefix = "check"
    except ParseError as error:
        print(f"check parse fail {args.def_file}: {error}")
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"check crash fail {type(error).__name__}: {error}")
        return 2
    for name, passed, detail in lines:
        print(f"{prefix} {name} {'pass' if passed else 'fail'} {detail}")
    failed = sum(1 for _, passed, _ in lines if not passed)
    print(f"{args.level}: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
