#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# Nodes of the drop analysis are matched to shapes within half a manufacturing grid step.
TOLERANCE = 0.0025
BUCKET = 20.0
AMBIGUITY = 0.5
SHAPE_NAMES = {"stripe": "strap", "followpin": "rail", "drcfill": "fill patch", "rect": "rectangle"}
ACTIVITIES = ("workload", "worst_case")


class CheckError(Exception):
    pass


def tokens_of(path):
    if not os.path.exists(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


# TECHNOLOGY AND CELL VIEWS
class Views:
    def __init__(self):
        self.layers = {}  # name -> {"type", "limit", "index"}
        self.order = []  # routing and cut layers, bottom to top
        self.vias = {}  # name -> {"layers": {layer: [rects]}}
        self.macros = {}  # name -> {"size", "pins": {pin: {"use", "rects": [(layer, rect)]}}}

    def read_lef(self, path):
        stream = tokens_of(path)
        for token in stream:
            keyword = token.upper()
            if keyword == "LAYER":
                self._layer(stream)
            elif keyword == "VIA":
                self._via(stream)
            elif keyword == "MACRO":
                self._macro(stream)
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                skip_block(stream, token)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                skip_block(stream, next(stream))

    def _layer(self, stream):
        name = next(stream)
        layer = {"type": None, "limit": None}
        for token in stream:
            if token == "END" and next(stream) == name:
                break
            if token == "TYPE":
                layer["type"] = next(stream)
            elif token == "DCCURRENTDENSITY":
                kind = next(stream)
                value = next(stream)
                if kind != "AVERAGE":
                    continue
                try:
                    layer["limit"] = float(value)
                except ValueError:
                    raise CheckError(f"layer {name}: a DCCURRENTDENSITY table ({value}) is not read here")
        if name not in self.layers and layer["type"] in ("ROUTING", "CUT"):
            layer["index"] = len(self.order)
            self.order.append(name)
        if layer["type"] in ("ROUTING", "CUT"):
            self.layers[name] = layer

    def _via(self, stream):
        name = next(stream)
        via = {"layers": defaultdict(list)}
        layer = None
        for token in stream:
            if token == "END" and next(stream) == name:
                break
            if token == "LAYER":
                layer = next(stream)
            elif token == "RECT":
                via["layers"][layer].append(tuple(float(next(stream)) for _ in range(4)))
            elif token in ("POLYGON", "VIARULE"):
                raise CheckError(f"via {name}: {token} in a LEF via is not read here")
        self.vias[name] = via

    def _macro(self, stream):
        name = next(stream)
        macro = {"size": None, "pins": {}}
        for token in stream:
            if token == "END":
                if next(stream) == name:
                    break
            elif token == "SIZE":
                width = float(next(stream))
                next(stream)
                macro["size"] = (width, float(next(stream)))
            elif token == "PIN":
                self._pin(stream, macro)
            elif token == "OBS":
                for item in stream:
                    if item == "END":
                        break
        self.macros[name] = macro

    def _pin(self, stream, macro):
        name = next(stream)
        pin = {"use": None, "rects": []}
        layer = None
        in_port = False
        for token in stream:
            if token == "PORT":
                in_port = True
            elif token == "END":
                if in_port:
                    in_port = False
                    continue
                if next(stream) == name:
                    break
                raise CheckError(f"pin {name}: unparsed END")
            elif token == "USE":
                pin["use"] = next(stream)
            elif token == "LAYER":
                layer = next(stream)
            elif token == "RECT":
                values = [next(stream) for _ in range(4)]
                if values[0] == "MASK":
                    values = values[2:] + [next(stream) for _ in range(2)]
                pin["rects"].append((layer, tuple(float(value) for value in values)))
            elif token == "POLYGON" and pin["use"] in ("POWER", "GROUND"):
                raise CheckError(f"supply pin {name}: POLYGON shapes are not read here")
        macro["pins"][name] = pin

    def cut_between(self, lower, upper):
        for name in (lower, upper):
            if name not in self.layers or self.layers[name]["type"] != "ROUTING":
                raise CheckError(f"unknown routing layer {name}")
        low, high = self.layers[lower]["index"], self.layers[upper]["index"]
        if high - low != 2 or self.layers[self.order[low + 1]]["type"] != "CUT":
            raise CheckError(f"no single cut layer between {lower} and {upper}")
        return self.order[low + 1]

    def limit(self, layer):
        if layer not in self.layers:
            raise CheckError(f"unknown layer {layer}")
        limit = self.layers[layer]["limit"]
        if limit is None:
            raise CheckError(f"layer {layer} has no DCCURRENTDENSITY limit")
        return limit


def skip_block(stream, name):
    for token in stream:
        if token == "END" and next(stream) == name:
            return


# LAYOUT
def orient(orientation, x, y, width, height):
    table = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (height - y, width - x), "FE": (y, x),
    }
    if orientation not in table:
        raise CheckError(f"unknown orientation {orientation}")
    return table[orientation]


class Layout:
    def __init__(self, path, views):
        self.path = path
        self.views = views
        self.units = None
        self.die = None
        self.vias = {}  # DEF via definitions: name -> {"layers": {layer: [rects]}, "cuts": n}
        self.components = {}  # instance -> (master, x, y, orientation)
        self.net_pins = {}  # net -> set of pin names that join it
        self.wires = defaultdict(list)  # (net, layer) -> [(rect, across_x, across_y, kind)]
        self.placed_vias = defaultdict(list)  # net -> [{"name", "x", "y"}]
        self._read()

    def _read(self):
        text = open(self.path).read() if os.path.exists(self.path) else None
        if text is None:
            raise CheckError(f"no file {self.path}")
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise CheckError(f"{self.path}: no UNITS line")
        self.units = float(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not match:
            raise CheckError(f"{self.path}: no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in match.groups())
        self._vias(section(text, "VIAS"))
        self._components(section(text, "COMPONENTS"))
        self._special_nets(section(text, "SPECIALNETS"))

    def _vias(self, body):
        for statement in statements(body):
            words = statement.split()
            if not words or words[0] != "-":
                raise CheckError(f"{self.path}: unparsed via definition '{statement[:60]}'")
            name = words[1]
            if "+ VIARULE" in statement:
                self.vias[name] = self._generated_via(name, words)
            else:
                layers = defaultdict(list)
                for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    layers[layer].append(tuple(int(value) / self.units for value in values))
                if not layers or "POLYGON" in statement:
                    raise CheckError(f"{self.path}: via {name} has shapes that are not read here")
                self.vias[name] = {"layers": layers}

    def _generated_via(self, name, words):
        fields = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{self.path}: unparsed via {name} at '{words[index]}'")
            key = words[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4}.get(key)
            if count is None:
                raise CheckError(f"{self.path}: via {name} has + {key}, which is not read here")
            fields[key] = words[index + 2:index + 2 + count]
            index += 2 + count
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        cut_width, cut_height = (int(value) / self.units for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) / self.units for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) / self.units for value in fields["ENCLOSURE"])
        origin_x, origin_y = (int(value) / self.units for value in fields.get("ORIGIN", ["0", "0"]))
        offset = [int(value) / self.units for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        bottom, cut, top = fields["LAYERS"]
        array_width = columns * cut_width + (columns - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        half_width, half_height = array_width / 2, array_height / 2

        def box(extra_x, extra_y, shift_x, shift_y):
            return (origin_x + shift_x - half_width - extra_x, origin_y + shift_y - half_height - extra_y,
                    origin_x + shift_x + half_width + extra_x, origin_y + shift_y + half_height + extra_y)

        layers = {
            bottom: [box(bottom_x, bottom_y, offset[0], offset[1])],
            top: [box(top_x, top_y, offset[2], offset[3])],
            cut: [box(0, 0, 0, 0)] * (rows * columns),
        }
        return {"layers": layers}

    def _components(self, body):
        for statement in statements(body):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orientation)
            elif "+ UNPLACED" not in statement:
                raise CheckError(f"{self.path}: unparsed component '{statement[:60]}'")

    def _special_nets(self, body):
        for statement in statements(body):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] != "-":
                raise CheckError(f"{self.path}: unparsed special net '{statement[:60]}'")
            net = words[1]
            use = re.search(r"\+ USE (\S+)", statement)
            if not use or use.group(1) not in ("POWER", "GROUND"):
                continue
            pins = set(re.findall(r"\( \* (\S+) \)", " ".join(words)))
            self.net_pins[net] = pins
            self._routing(net, words)

    def _routing(self, net, words):
        index = 2
        while index < len(words) and words[index] != "+":
            index += 1
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index = self._path(net, words, index + 2)
            elif word == "NEW":
                index = self._path(net, words, index + 1)
            elif word == "+" and words[index + 1] == "USE":
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [words[index + 4], words[index + 5], words[index + 8], words[index + 9]]
                self._add_wire(net, layer, tuple(int(value) / self.units for value in values), "rect")
                index += 11
            else:
                raise CheckError(f"{self.path}: special net {net}: unparsed '{' '.join(words[index:index + 6])}'")

    def _path(self, net, words, index):
        layer = words[index]
        width = int(words[index + 1]) / self.units
        index += 2
        shape = "wire"
        while index < len(words) and words[index] == "+":
            key = words[index + 1]
            if key == "SHAPE":
                shape = words[index + 2].lower()
                index += 3
            elif key == "MASK":
                index += 3
            else:
                break
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / self.units
                y = last[1] if values[1] == "*" else int(values[1]) / self.units
                if last is not None and width > 0:
                    self._segment_wire(net, layer, last, (x, y), width, shape)
                last = (x, y)
                index = close + 1
            else:
                name = words[index]
                if last is None:
                    raise CheckError(f"{self.path}: special net {net}: via {name} with no point")
                if name not in self.vias and name not in self.views.vias:
                    raise CheckError(f"{self.path}: special net {net}: unknown via {name}")
                self.placed_vias[net].append({"name": name, "x": last[0], "y": last[1]})
                index += 1
        return index

    def _segment_wire(self, net, layer, start, end, width, shape):
        half = width / 2
        if start[1] == end[1]:
            rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        elif start[0] == end[0]:
            rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        else:
            raise CheckError(f"{self.path}: special net {net}: a diagonal {layer} wire")
        self._add_wire(net, layer, rect, shape)

    def _add_wire(self, net, layer, rect, kind):
        self.wires[(net, layer)].append((rect, kind))

    def via_shapes(self, name):
        via = self.vias.get(name) or self.views.vias.get(name)
        layers = via["layers"]
        routing = [layer for layer in layers if self.views.layers.get(layer, {}).get("type") == "ROUTING"]
        cuts = [layer for layer in layers if self.views.layers.get(layer, {}).get("type") == "CUT"]
        if len(routing) != 2 or len(cuts) != 1:
            raise CheckError(f"via {name}: layers {sorted(layers)} are not two metals and one cut")
        routing.sort(key=lambda layer: self.views.layers[layer]["index"])
        return routing[0], cuts[0], routing[1], layers

    def pin_shapes(self, net):
        """Supply pin shapes of every placed cell and block on the net, in the layout's coordinates."""
        shapes = defaultdict(list)
        pins = self.net_pins.get(net, set())
        for instance, (master, x, y, orientation) in self.components.items():
            macro = self.views.macros.get(master)
            if macro is None:
                continue
            width, height = macro["size"]
            for pin_name, pin in macro["pins"].items():
                if pin_name not in pins or pin["use"] not in ("POWER", "GROUND"):
                    continue
                for layer, (x1, y1, x2, y2) in pin["rects"]:
                    ax, ay = orient(orientation, x1, y1, width, height)
                    bx, by = orient(orientation, x2, y2, width, height)
                    shapes[layer].append(((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)),
                                          f"pin {instance}/{pin_name}"))
        return shapes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {name} section")
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


# SHAPE INDEX
class ShapeIndex:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.buckets[(bx, by)].append((rect, item))

    def containing(self, x, y):
        found = []
        for rect, item in self.buckets.get((int(x // BUCKET), int(y // BUCKET)), ()):
            if rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE:
                found.append((rect, item))
        return found


def across(rect, start, end):
    """Width of a rectangle across the direction from start to end."""
    width, height = rect[2] - rect[0], rect[3] - rect[1]
    if start[1] == end[1]:
        return height
    if start[0] == end[0]:
        return width
    return min(width, height)


# ONE LEVEL
class Level:
    def __init__(self, name, def_path, run, config, views):
        self.name = name
        self.def_path = def_path
        self.run = run
        self.views = views
        self.results = {}  # (net, check) -> list of elements, each {"current_ma", "measure", "unit", "place", ...}

        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            raise CheckError(f"no file {report_path}")
        with open(report_path) as handle:
            self.report = json.load(handle)
        if self.report.get("top") != name:
            raise CheckError(f"{report_path} is a run of {self.report.get('top')}, not {name}")
        self.def_digest = file_digest(def_path)
        judged = self.report.get("inputs", {}).get(def_path)
        if judged != self.def_digest:
            raise CheckError(f"{report_path} judged {def_path} at SHA-256 {str(judged)[:12]}, and the file is "
                             f"now {self.def_digest[:12]}")
        self.workload_mw = figure(self.report, "power_mw", report_path)

        if not os.path.exists(config):
            raise CheckError(f"no file {config}")
        with open(config, "rb") as handle:
            self.config = tomllib.load(handle)
        self.sources = self.config.get("power", {}).get("sources", {})

        self.nets = []
        self.layout = None
        self.partition_boxes = []

    def read(self, levels):
        ir = os.path.join(self.run, "ir")
        self.layout = Layout(self.def_path, self.views)
        self.nets = sorted(self.layout.net_pins)
        if not self.nets:
            raise CheckError(f"{self.def_path}: no supply net")
        for net in self.nets:
            if not os.path.exists(os.path.join(ir, f"{net}.current.csv")):
                raise CheckError(f"no file {os.path.join(ir, net + '.current.csv')}")
        for instance, (master, x, y, orientation) in self.layout.components.items():
            if master in levels:
                if master not in self.views.macros:
                    raise CheckError(f"no LEF view of the block {master}")
                width, height = self.views.macros[master]["size"]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.partition_boxes.append((instance, (x, y, x + width, y + height)))
        for net in self.nets:
            self._net(net, os.path.join(ir, f"{net}.current.csv"))

    def _net(self, net, path):
        layout = self.layout
        wires = defaultdict(ShapeIndex)
        for (wire_net, layer), items in layout.wires.items():
            if wire_net == net:
                for rect, kind in items:
                    wires[layer].add(rect, SHAPE_NAMES.get(kind, f"{kind} wire"))
        for layer, items in layout.pin_shapes(net).items():
            for rect, place in items:
                wires[layer].add(rect, place)
        vias = defaultdict(ShapeIndex)
        placed = []
        for number, via in enumerate(layout.placed_vias[net]):
            lower, cut, upper, shapes = layout.via_shapes(via["name"])
            record = {"name": via["name"], "x": via["x"], "y": via["y"], "cut": cut, "cuts": len(shapes[cut]),
                      "current": 0.0, "edges": 0}
            placed.append(record)
            vias[cut].add((via["x"], via["y"], via["x"], via["y"]), number)
            for layer in (lower, upper):
                for x1, y1, x2, y2 in shapes[layer]:
                    wires[layer].add((via["x"] + x1, via["y"] + y1, via["x"] + x2, via["y"] + y2),
                                     f"enclosure of {via['name']}")

        segments = []
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                        "Node1 Y location", "Current"]
            if header != expected:
                raise CheckError(f"{path}: unexpected header {header}")
            for line_number, row in enumerate(reader, start=2):
                try:
                    layer0, layer1 = row[0], row[3]
                    start = (float(row[1]), float(row[2]))
                    end = (float(row[4]), float(row[5]))
                    current = abs(float(row[6])) * 1000.0
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{line_number}: unparsed line {row}")
                for layer in (layer0, layer1):
                    if layer not in self.views.layers:
                        raise CheckError(f"{path}:{line_number}: unknown layer {layer}")
                if layer0 == layer1:
                    width, shape = self._width(wires[layer0], start, end)
                    if width is None:
                        raise CheckError(f"{path}:{line_number}: no width found for the {layer0} segment "
                                         f"({start[0]:.3f} {start[1]:.3f})-({end[0]:.3f} {end[1]:.3f})")
                    segments.append((layer0, start, end, current, width, shape))
                else:
                    if self.views.layers[layer0]["index"] > self.views.layers[layer1]["index"]:
                        layer0, layer1, start, end = layer1, layer0, end, start
                    cut = self.views.cut_between(layer0, layer1)
                    number = self._nearest_via(vias[cut], placed, start, end)
                    if number is None:
                        raise CheckError(f"{path}:{line_number}: no {cut} via of the layout near the edge "
                                         f"({start[0]:.3f} {start[1]:.3f})-({end[0]:.3f} {end[1]:.3f})")
                    placed[number]["current"] += current
                    placed[number]["edges"] += 1

        for layer, start, end, current, width, shape in segments:
            self._add(net, layer, current, width, "mA/um", self._segment_place(start, end, shape),
                      start=start, end=end)
        for via in placed:
            if via["edges"] == 0:
                raise CheckError(f"{path}: the {via['cut']} via {via['name']} at ({via['x']:.3f} {via['y']:.3f}) "
                                 f"has no edge in the analysis")
            self._add(net, via["cut"], via["current"], via["cuts"], "mA/cut", self._via_place(via), via=via)
        self._named_places(net, segments, placed)

    def _nearest_via(self, index, placed, start, end):
        """The analysis joins a via to the nearest node of each layer, which can lie a few um from the via
        along a strap. The via taken is the one nearest to both nodes."""
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        costs = []
        for bx in range(int(middle[0] // BUCKET) - 1, int(middle[0] // BUCKET) + 2):
            for by in range(int(middle[1] // BUCKET) - 1, int(middle[1] // BUCKET) + 2):
                for _, number in index.buckets.get((bx, by), ()):
                    via = placed[number]
                    cost = math.dist(start, (via["x"], via["y"])) + math.dist(end, (via["x"], via["y"]))
                    costs.append((cost, number))
        if not costs:
            return None
        costs.sort()
        if costs[0][0] > BUCKET:
            return None
        if len(costs) > 1 and costs[1][0] - costs[0][0] < AMBIGUITY:
            first, second = placed[costs[0][1]], placed[costs[1][1]]
            raise CheckError(f"the {first['cut']} edge ({start[0]:.3f} {start[1]:.3f})-({end[0]:.3f} {end[1]:.3f}) "
                             f"is as near to the via at ({first['x']:.3f} {first['y']:.3f}) as to the one at "
                             f"({second['x']:.3f} {second['y']:.3f})")
        return costs[0][1]

    def _width(self, index, start, end):
        """Width and name of the shape that holds a segment: the widest that holds both nodes, else the
        narrower of the widest at each node."""
        first = index.containing(*start)
        second = index.containing(*end)
        if not first or not second:
            return None, None
        common = [(across(rect, start, end), item) for rect, item in first if any(rect == other for other, _ in second)]
        if common:
            return max(common)
        return min(max((across(rect, start, end), item) for rect, item in first),
                   max((across(rect, start, end), item) for rect, item in second))

    def _add(self, net, check, current, measure, unit, place, **extra):
        element = {"current_ma": current, "measure": measure, "unit": unit, "place": place}
        element.update(extra)
        self.results.setdefault((net, check), []).append(element)

    def _inside(self, x, y):
        for instance, (x1, y1, x2, y2) in self.partition_boxes:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return instance
        return None

    def _segment_place(self, start, end, shape):
        place = f"({start[0]:.2f} {start[1]:.2f})-({end[0]:.2f} {end[1]:.2f}) in the {shape}"
        instance = self._inside((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        return place + (f" of {instance}" if instance and not shape.startswith("pin ") else "")

    def _via_place(self, via):
        place = f"({via['x']:.2f} {via['y']:.2f})"
        instance = self._inside(via["x"], via["y"])
        return place + (f" on the pins of {instance}" if instance else "")

    def _named_places(self, net, segments, placed):
        """The checks at the places that feed the grid: the sources of the top and the partitions' pins."""
        for layer, x, y in self.sources.get(net, []):
            nearest = None
            for segment in segments:
                if segment[0] != layer:
                    continue
                distance = min((segment[1][0] - x) ** 2 + (segment[1][1] - y) ** 2,
                               (segment[2][0] - x) ** 2 + (segment[2][1] - y) ** 2)
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, segment)
            if nearest is None:
                raise CheckError(f"{self.name}: no {layer} segment of {net} near the source ({x} {y})")
            _, (segment_layer, start, end, current, width, shape) = nearest
            self._add(net, f"{layer}@sources", current, width, "mA/um",
                      self._segment_place(start, end, shape) + f" at the source ({x:.2f} {y:.2f})",
                      start=start, end=end)
        if self.partition_boxes:
            pins = [via for via in placed if via["edges"] and self._inside(via["x"], via["y"])]
            if not pins:
                raise CheckError(f"{self.name}: no via of {net} on a partition's pins")
            for via in pins:
                self._add(net, f"{via['cut']}@partition_pins", via["current"], via["cuts"], "mA/cut",
                          self._via_place(via), via=via)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path}: no figure {name}")
    return float(value)


def file_digest(path):
    if not os.path.exists(path):
        raise CheckError(f"no file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# WORST-CASE ACTIVITY
def worst_case_power(path, level):
    if not os.path.exists(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^power {level} toggle_rate (\S+) total_mw (\S+)$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no power line for {level}")
    return float(match.group(1)), float(match.group(2))


def own_workload_mw(level):
    """Workload power of a level's own cells and memories, without its hardened blocks."""
    path = os.path.join(level.run, "power", "instances.tsv")
    if not os.path.exists(path):
        raise CheckError(f"no file {path}")
    total = 0.0
    blocks = defaultdict(int)
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unexpected header")
        for row in reader:
            try:
                total += float(row[5]) * 1000.0
            except (ValueError, IndexError):
                raise CheckError(f"{path}: unparsed line {row}")
            blocks[row[1]] += 1
    return total, blocks


def scale_factors(levels, powers):
    """Ratio of worst-case to workload current for each level. A level with blocks takes the larger of its
    own ratio and theirs, since the drop analysis gives one current per segment and not its sources."""
    scales = {}
    details = {}
    children_of = {}
    own_of = {}
    for level in levels.values():
        own_of[level.name], blocks = own_workload_mw(level)
        children_of[level.name] = {cell: count for cell, count in blocks.items() if cell in levels}
    order = sorted(levels, key=lambda name: len(children_of[name]))
    for name in order:
        level = levels[name]
        rate, worst_mw = powers[name]
        own_mw = own_of[name]
        children = children_of[name]
        blocks_mw = level.workload_mw - own_mw
        if children and blocks_mw <= 0:
            raise CheckError(f"{level.name}: its blocks draw no workload power")
        if not children and abs(blocks_mw) > 0.01 * level.workload_mw:
            raise CheckError(f"{level.name}: power_mw {level.workload_mw:.2f} and its instances "
                             f"{own_mw:.2f} mW differ")
        ratio = worst_mw / own_mw
        scale = ratio
        for cell in children:
            if cell not in scales:
                raise CheckError(f"{level.name}: no worst case for its block {cell}")
            scale = max(scale, scales[cell])
        worst_total = worst_mw + sum(scales[cell] * levels[cell].workload_mw * count
                                     for cell, count in children.items())
        scales[level.name] = scale
        details[level.name] = {"rate": rate, "own_workload_mw": own_mw, "own_worst_mw": worst_mw,
                               "own_ratio": ratio, "blocks": children, "worst_total_mw": worst_total,
                               "scale": scale}
    return scales, details


# REPORT
def evaluate(levels, scales, views):
    lines = []
    worst = []
    for level in levels.values():
        for (net, check), elements in sorted(level.results.items(), key=lambda item: sort_key(item[0], views)):
            layer = check.split("@")[0]
            limit = views.limit(layer)
            for activity in ACTIVITIES:
                factor = 1.0 if activity == "workload" else scales[level.name]
                element = max(elements, key=lambda e: e["current_ma"] / e["measure"])
                density = element["current_ma"] * factor / element["measure"]
                verdict = "pass" if density <= limit else "fail"
                measure = f"{element['measure']:.2f} um" if element["unit"] == "mA/um" else f"{element['measure']} cuts"
                lines.append(f"check {level.name} {net} {check} {activity} {verdict} worst {density:.4f} of "
                             f"{limit:g} {element['unit']} at {element['place']}, "
                             f"{element['current_ma'] * factor:.4f} mA over {measure}, {len(elements)} checked")
                worst.append({"level": level.name, "net": net, "check": check, "activity": activity,
                              "verdict": verdict, "density": density, "limit": limit, "unit": element["unit"],
                              "place": element["place"], "current_ma": element["current_ma"] * factor,
                              "measure": measure, "count": len(elements)})
    return lines, worst


def sort_key(key, views):
    net, check = key
    layer = check.split("@")[0]
    return (net, views.layers[layer]["index"] if layer in views.layers else -1, check)


def git_source():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", ".", ":(exclude)runs"]).returncode != 0
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with local changes" if changed else "")


def write_record(path, levels, details, worst, passed, failed, lef):
    out = []
    out.append("Current density of the power grid")
    out.append("=================================")
    out.append("")
    out.append("This file is generated by ``make current-density`` (``scripts/current_density.py``). It holds the "
               "currents that sign-off's drop analysis found in each segment and via of the supply grid to the DC "
               f"current density limits of the technology LEF (``{os.path.basename(lef)}``): per um of width for a metal layer, per "
               "cut for a via. A via's current is shared evenly by its cuts. Widths come from the special nets of "
               "the final DEF and from the supply pins of the cells and blocks, and cut counts from the DEF's via "
               f"definitions. It ran in a checkout of {git_source()} and read:")
    out.append("")
    for level in levels.values():
        out.append(f"- {level.name}: the run ``{level.run}`` (verdict {level.report.get('verdict')}), which judged "
                   f"``{level.def_path}`` (SHA-256 {level.def_digest[:12]})")
    out.append("")
    out.append("The cut layers' values are read per cut because the kit rates its vias that way: the SG13G2 Process "
               "Specification, section 2.15 (Maximum Current Densities), gives them in mA per via, and the SG13G2 "
               "Layout Rules allow one cut size on each cut layer. The LEF/DEF Language Reference (section Layer "
               "(Cut), DCCURRENTDENSITY) defines the value per square micron of cut area instead, and the kit's LEF "
               "carries the per-via ratings in that field.")
    out.append("")
    out.append("Activity")
    out.append("--------")
    out.append("")
    out.append("The workload currents are sign-off's own, at the power that its workload measured. The worst case "
               "scales them by the ratio of the power at a global toggle rate of "
               f"{next(iter(details.values()))['rate']:g} on every net but the clocks, with every clock running, "
               "to the workload power. That power comes from the final netlist with sign-off's typical parasitics "
               "in the functional mode. A level with partitions takes the larger of its own ratio and theirs.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    for row in [["level", "workload (mW)", "own cells, workload (mW)", "own cells, worst case (mW)",
                 "worst case (mW)", "scale"]] + \
            [[name, f"{levels[name].workload_mw:.1f}", f"{d['own_workload_mw']:.1f}", f"{d['own_worst_mw']:.1f}",
              f"{d['worst_total_mw']:.1f}", f"{d['scale']:.2f}"] for name, d in details.items()]:
        out.append("   * - " + row[0])
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    out.append("Worst figures")
    out.append("-------------")
    out.append("")
    out.append("Each row is the worst segment or via of its layer, or of the place named after the layer: "
               "``@sources`` are the segments at the top's feed points in its sign-off configuration, and "
               "``@partition_pins`` the vias that land on a partition's supply pins. Densities are in mA/um "
               "for a metal and in mA per cut for a via, and the place is that of the worst case.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    header = ["level", "net", "layer", "limit", "workload", "worst case", "share of the limit", "place", "verdict"]
    out.append("   * - " + header[0])
    out.extend(f"     - {cell}" for cell in header[1:])
    pairs = defaultdict(dict)
    for item in worst:
        pairs[(item["level"], item["net"], item["check"])][item["activity"]] = item
    for (level, net, check), items in pairs.items():
        high = items["worst_case"]
        verdict = "pass" if all(item["verdict"] == "pass" for item in items.values()) else "fail"
        row = [level, net, f"``{check}``", f"{high['limit']:g}", f"{items['workload']['density']:.4f}",
               f"{high['density']:.4f}", f"{100.0 * high['density'] / high['limit']:.1f} %",
               f"{high['place']}, {high['current_ma']:.3f} mA over {high['measure']}", verdict]
        out.append("   * - " + row[0])
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    out.append(f"The check gave {passed} passed and {failed} failed.")
    out.append("")
    out.append("What it leaves out:")
    out.append("")
    out.append("- The drop analysis models no grid inside a hardened block at the level above it. The partition's "
               "grid counts at its own level, where its TopMetal1 pins are the feed and so carry no current, and "
               "those pins count at the top.")
    out.append("- The worst case keeps the workload's distribution of current over the grid and scales it as a "
               "whole.")
    out.append("- Signal and clock nets are held to no current limit.")
    out.append("- The kit's ratings are for 11 years at 105 C. No rating at 125 C is given, and none is derived here.")
    out.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Hold the supply grid's currents to the LEF's DC current density limits.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and block views, for their supply pins")
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "DEF", "RUN", "CONFIG"))
    parser.add_argument("--worst-case", nargs=2, action="append", required=True, metavar=("NAME", "POWER"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--record")
    args = parser.parse_args()

    try:
        views = Views()
        views.read_lef(args.tech_lef)
        for path in args.lef:
            views.read_lef(path)
        levels = {name: Level(name, def_path, run, config, views) for name, def_path, run, config in args.level}
        powers = dict((name, worst_case_power(path, name)) for name, path in args.worst_case)
        for name in levels:
            if name not in powers:
                raise CheckError(f"no worst-case power for {name}")
        for level in levels.values():
            level.read(levels)
        scales, details = scale_factors(levels, powers)
        lines, worst = evaluate(levels, scales, views)
    except CheckError as error:
        print(f"current density: error: {error}", file=sys.stderr)
        with open(args.report, "w") as handle:
            handle.write(f"current density: error: {error}\n")
        return 1

    passed = sum(1 for item in worst if item["verdict"] == "pass")
    failed = len(worst) - passed
    lines.append(f"current density: {passed} passed, {failed} failed")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.record:
        write_record(args.record, levels, details, worst, passed, failed, args.tech_lef)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
