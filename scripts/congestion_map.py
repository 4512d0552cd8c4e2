#!/usr/bin/env python3
"""Congestion map and hotspot summary from a global-route congestion report and a routed DEF."""

import argparse
import collections
import glob
import math
import os
import re
import struct
import sys
import zlib

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

import numpy as np


class InputError(Exception):
    pass


def fail(message):
    sys.stderr.write("congestion_map: error: %s\n" % message)
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    return open(path, "r", errors="replace")


# congestion report

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\s+srcs:((?: net:\S+)*)\s*$")
COMMENT = re.compile(r"^\s+comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)$")
BOX = re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")


def read_report(path, allow_empty):
    entries = []
    state = 0
    current = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            expected = ("violation type", "srcs", "comment", "bbox")[state]
            if state == 0:
                match = VIOLATION.match(line)
                if match:
                    current = {"direction": match.group(1), "line": number}
            elif state == 1:
                match = SOURCES.match(line)
                if match:
                    current["nets"] = [plain(item[4:]) for item in match.group(1).split()]
            elif state == 2:
                match = COMMENT.match(line)
                if match:
                    current["capacity"], current["usage"], current["overflow"] = (int(value) for value in match.groups())
            else:
                match = BOX.match(line)
                if match:
                    current["box"] = tuple(float(value) for value in match.groups()[:4])
                    current["layer"] = match.group(5)
            if not match:
                raise InputError("%s line %d: expected a '%s' line, found: %s" % (path, number, expected, line.strip()[:120]))
            state = (state + 1) % 4
            if state == 0:
                # capacity and usage are summed over the gcell's layers, so they need not differ by the overflow
                if current["overflow"] <= 0 or current["capacity"] < 0 or current["usage"] < 0:
                    raise InputError("%s line %d: overflow %d is not positive" % (path, current["line"] + 2, current["overflow"]))
                x0, y0, x1, y1 = current["box"]
                if x1 <= x0 or y1 <= y0:
                    raise InputError("%s line %d: empty box" % (path, number))
                entries.append(current)
    if state != 0:
        raise InputError("%s ends inside an entry (line %d)" % (path, current["line"]))
    if not entries and not allow_empty:
        raise InputError("%s holds no overflowing gcell; pass --allow-empty if the run was clean" % path)
    return entries


# global-route log: the final per-layer table

LAYER_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def read_route_log(path):
    table = None
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if "Final congestion report" in line:
            table = collections.OrderedDict()
            for row in lines[index + 1:]:
                if row.startswith("Total"):
                    break
                match = LAYER_ROW.match(row.strip())
                if match:
                    table[match.group(1)] = {
                        "resource": int(match.group(2)), "demand": int(match.group(3)),
                        "usage": float(match.group(4)), "overflow": int(match.group(7))}
    if not table:
        raise InputError("%s has no final congestion table" % path)
    return table


# LEF

def read_lefs(paths):
    masters = {}
    directions = {}
    via_layers = {}
    for path in paths:
        block = None
        name = None
        master = None
        pin = None
        in_port = False
        port_layer = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if block is None:
                    if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(words) > 1:
                        block, name = key, words[1]
                        if key == "VIA":
                            via_layers[name] = set()
                        elif key == "MACRO":
                            master = {"name": name, "size": None, "pins": {}, "class": ""}
                    elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "NONDEFAULTRULE"):
                        block, name = key, words[1] if key == "NONDEFAULTRULE" else key
                    continue
                if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                    if block == "MACRO":
                        masters[name] = master
                    block = name = master = None
                    continue
                if block == "LAYER" and key == "DIRECTION":
                    directions[name] = words[1]
                elif block == "VIA" and key == "LAYER":
                    via_layers[name].add(words[1])
                elif block == "MACRO" and pin is None:
                    if key == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif key == "CLASS":
                        master["class"] = words[1]
                    elif key == "PIN":
                        pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                elif block == "MACRO":
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "PORT":
                        in_port = True
                    elif in_port and key == "LAYER":
                        port_layer = words[1]
                    elif in_port and key == "RECT":
                        pin["rects"].append((port_layer, [float(word) for word in words[1:5]]))
                    elif in_port and key == "END":
                        in_port = False
                    elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                        master["pins"][pin["name"]] = pin
                        pin = None
        if block is not None:
            raise InputError("%s ends inside %s %s" % (path, block, name))
    return masters, directions, via_layers


def transform(point, size, orient):
    px, py = point
    w, h = size
    table = {
        "N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
        "E": (py, w - px), "W": (h - py, px), "FE": (py, px), "FW": (h - py, w - px)}
    return table[orient]


def placed_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Design:
    pass


def read_def(path, horizontal_layers):
    design = Design()
    design.units = None
    design.die = None
    design.gcell = {}
    design.tracks = collections.defaultdict(list)
    design.components = {}
    design.pins = {}
    design.blockages = []
    design.nets = {}
    design.wires = collections.defaultdict(list)
    design.supply_wires = collections.defaultdict(list)
    design.supply_stripes = collections.defaultdict(list)
    design.supply_vias = []
    design.via_layers = {}
    sections = set()
    section = None
    statement = []
    net = None
    net_routing = False
    pin = None

    def finish_component(text):
        words = text.split()
        if len(words) < 3:
            return
        match = PLACEMENT.search(text)
        if not match:
            return
        design.components[plain(words[1])] = {
            "master": words[2], "x": int(match.group(2)), "y": int(match.group(3)), "orient": match.group(4),
            "status": match.group(1)}

    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                key = words[0]
                if key == "UNITS":
                    design.units = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design.die = tuple(numbers[:4])
                elif key == "GCELLGRID":
                    design.gcell.setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
                elif key == "TRACKS":
                    design.tracks[(words[-2], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                    section = key
                    sections.add(key)
                    statement = []
                continue
            if stripped.startswith("END " + section):
                if section == "COMPONENTS" and statement:
                    finish_component(" ".join(statement))
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    if statement:
                        finish_component(" ".join(statement))
                    statement = [stripped]
                else:
                    statement.append(stripped)
                if stripped.endswith(";"):
                    finish_component(" ".join(statement))
                    statement = []
            elif section == "PINS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    pin = {"name": plain(words[1]), "net": plain(words[words.index("NET") + 1]) if "NET" in words else None,
                           "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "",
                           "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                           "layer": None, "shape": None, "x": None, "y": None, "orient": "N"}
                    design.pins[pin["name"]] = pin
                elif pin is not None:
                    match = re.match(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                    if match and pin["layer"] is None:
                        pin["layer"] = match.group(1)
                        pin["shape"] = tuple(int(value) for value in match.groups()[1:])
                    match = re.match(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", stripped)
                    if match and pin["x"] is None:
                        pin["x"], pin["y"], pin["orient"] = int(match.group(2)), int(match.group(3)), match.group(4)
            elif section == "BLOCKAGES":
                if stripped.startswith("- PLACEMENT"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design.blockages.append({"soft": "SOFT" in stripped or "PARTIAL" in stripped, "box": tuple(numbers[-4:])})
            elif section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = {"name": plain(words[1]), "terms": []}
                    design.nets[net["name"]] = net
                    net_routing = False
                    rest = words[2] if len(words) > 2 else ""
                else:
                    rest = stripped
                if net is None:
                    continue
                if rest.startswith("+ ROUTED") or rest.startswith("+ FIXED") or rest.startswith("NEW") or rest.startswith("+ COVER"):
                    net_routing = True
                    read_wire(rest, design.wires, horizontal_layers)
                elif not net_routing:
                    head = rest.split("+", 1)[0]
                    for inst, term in CONNECTION.findall(head):
                        net["terms"].append((plain(inst), term))
                if stripped.endswith(";"):
                    net = None
            elif section == "SPECIALNETS":
                read_supply_wire(stripped, design, horizontal_layers)
            elif section == "VIAS":
                if stripped.startswith("- "):
                    via = stripped.split()[1]
                    design.via_layers[via] = set()
                else:
                    via = None if not design.via_layers else list(design.via_layers)[-1]
                match = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", stripped)
                if match:
                    design.via_layers[via].update(match.groups())
                design.via_layers[via].update(re.findall(r"\+\s*RECT\s+(\S+)", stripped))
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in sections:
            raise InputError("%s has no %s section" % (path, key))
    if design.units is None or design.die is None:
        raise InputError("%s has no UNITS or DIEAREA" % path)
    if not design.components or not design.nets:
        raise InputError("%s has no placed components or no nets" % path)
    return design


def read_wire(text, wires, horizontal_layers):
    words = text.split(None, 3)
    if words[0] == "+":
        words = words[1:]
        text = text[1:].strip()
    if len(words) < 2:
        return
    layer = words[1]
    if layer not in horizontal_layers:
        return
    body = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
    body = re.sub(r"RECT\s*\([^)]*\)", "", body)
    previous = None
    for x_text, y_text in POINT.findall(body):
        if previous is None:
            x, y = int(x_text), int(y_text)
        else:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if y == previous[1] and x != previous[0]:
                wires[layer].append((y, min(x, previous[0]), max(x, previous[0])))
        previous = (x, y)


def read_supply_wire(text, design, horizontal_layers):
    match = re.search(r"(?:\+\s*ROUTED|\+\s*FIXED|NEW)\s+(\S+)\s+(\d+)(.*)", text)
    if not match:
        return
    layer = match.group(1)
    width = int(match.group(2))
    body = match.group(3)
    points = POINT.findall(body)
    if len(points) == 1:
        via = re.search(r"\)\s*([A-Za-z]\w*)\s*;?\s*$", body)
        if via and "DRCFILL" not in body:
            design.supply_vias.append((int(points[0][0]), int(points[0][1]), via.group(1)))
        return
    if len(points) < 2 or "DRCFILL" in body:
        return
    x0, y0 = int(points[0][0]), int(points[0][1])
    x1 = x0 if points[1][0] == "*" else int(points[1][0])
    y1 = y0 if points[1][1] == "*" else int(points[1][1])
    if y0 == y1 and x0 != x1 and layer in horizontal_layers:
        design.supply_wires[layer].append((y0, min(x0, x1), max(x0, x1), width))
    elif x0 == x1 and y0 != y1 and layer not in horizontal_layers:
        design.supply_stripes[layer].append((x0, min(y0, y1), max(y0, y1), width))


# netlist view

NAMED_UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|u_[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*)(?:[./]|$)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CLOCK_PORTS = ("core_clk", "fabric_clk", "tck")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.scale = float(design.units)
        self.unknown_masters = set()
        self.inst_nets = collections.defaultdict(list)
        self.driver = {}
        for name, net in design.nets.items():
            for inst, term in net["terms"]:
                if inst == "PIN":
                    continue
                self.inst_nets[inst].append((term, name))
                if self.pin_direction(inst, term) == "OUTPUT":
                    self.driver[name] = (inst, term)
        for name, net in design.nets.items():
            if name in self.driver:
                continue
            for inst, term in net["terms"]:
                if inst == "PIN" and design.pins.get(term, {}).get("direction") == "INPUT":
                    self.driver[name] = ("PIN", term)
        self.units = self.infer_units()

    def master_of(self, inst):
        component = self.design.components.get(inst)
        if component is None:
            return None
        master = self.masters.get(component["master"])
        if master is None:
            self.unknown_masters.add(component["master"])
        return master

    def pin_direction(self, inst, term):
        master = self.master_of(inst)
        if master is None or term not in master["pins"]:
            return "INPUT"
        return master["pins"][term]["direction"]

    def is_buffer(self, inst):
        component = self.design.components.get(inst)
        return component is not None and BUFFER_MASTER.match(component["master"]) is not None

    def is_memory(self, inst):
        master = self.master_of(inst)
        return master is not None and master["class"] == "BLOCK"

    def infer_units(self):
        units = {}
        for inst in self.design.components:
            match = NAMED_UNIT.match(inst)
            if match:
                units[inst] = match.group(1)
        # anonymous cells take the unit that most of their neighbours carry
        for _ in range(6):
            added = {}
            for inst, nets in self.inst_nets.items():
                if inst in units:
                    continue
                votes = collections.Counter()
                for _, net_name in nets:
                    terms = self.design.nets[net_name]["terms"]
                    if len(terms) > 40:
                        continue
                    for other, _ in terms:
                        if other in units:
                            votes[units[other]] += 1
                if votes:
                    added[inst] = votes.most_common(1)[0][0]
            if not added:
                break
            units.update(added)
        return units

    def unit(self, inst):
        if inst == "PIN":
            return "port"
        return self.units.get(inst, "top")

    def effective_ends(self, net_name, limit=64):
        """driver and loads of a net, looking through buffers and hold buffers"""
        visited = set()
        driver = self.driver.get(net_name)
        name = net_name
        depth = 0
        while driver and driver[0] != "PIN" and self.is_buffer(driver[0]) and depth < limit:
            inputs = [net for term, net in self.inst_nets[driver[0]] if self.pin_direction(driver[0], term) == "INPUT"
                      and term not in ("VDD", "VSS")]
            if not inputs or inputs[0] in visited:
                break
            visited.add(name)
            name = inputs[0]
            driver = self.driver.get(name)
            depth += 1
        loads = []
        queue = [net_name]
        seen = {net_name}
        while queue and len(seen) < limit:
            current = queue.pop()
            for inst, term in self.design.nets[current]["terms"]:
                if (inst, term) == self.driver.get(current):
                    continue
                if inst != "PIN" and self.is_buffer(inst):
                    for out_term, out_net in self.inst_nets[inst]:
                        if self.pin_direction(inst, out_term) == "OUTPUT" and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
                else:
                    loads.append((inst, term))
        return driver, loads

    def location(self, inst, term):
        if inst == "PIN":
            pin = self.design.pins.get(term)
            if pin is None or pin["x"] is None:
                return None
            return pin["x"] / self.scale, pin["y"] / self.scale
        component = self.design.components.get(inst)
        master = self.master_of(inst)
        if component is None or master is None or master["size"] is None:
            return None
        size = master["size"]
        x0, y0 = component["x"] / self.scale, component["y"] / self.scale
        pin = master["pins"].get(term)
        if master["class"] == "BLOCK" and pin is not None and pin["rects"]:
            rect = pin["rects"][0][1]
            px, py = transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), size, component["orient"])
            return x0 + px, y0 + py
        width, height = placed_size(size, component["orient"])
        return x0 + width / 2, y0 + height / 2


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def classify(netlist, net_name):
    design = netlist.design
    net = design.nets.get(net_name)
    tags = set()
    if net is None:
        return None
    driver, loads = netlist.effective_ends(net_name)
    ends = ([driver] if driver else []) + loads
    direct = net["terms"]
    if net_name.startswith("clknet") or net_name in CLOCK_PORTS or any(
            inst == "PIN" and term in CLOCK_PORTS for inst, term in direct) or (
            driver and driver[0] != "PIN" and driver[0].startswith("clkbuf")):
        tags.add("clock")
    for inst, term in ends + direct:
        if inst == "PIN":
            if term.startswith("scan_"):
                tags.add("scan enable" if term == "scan_en" else "scan data")
            else:
                tags.add("port " + port_base(term))
        elif term == "SE":
            tags.add("scan enable")
        elif term == "SI":
            tags.add("scan data")
        elif inst.startswith("scan_en"):
            tags.add("scan enable")
        elif inst.startswith("scan_"):
            tags.add("scan data")
    if any(inst.startswith("hold") and inst[4:].isdigit() for inst, _ in direct):
        tags.add("hold buffer")
    if any(inst != "PIN" and netlist.is_memory(inst) for inst, _ in ends):
        tags.add("memory pin")
    source_unit = netlist.unit(driver[0]) if driver else "undriven"
    load_units = sorted({netlist.unit(inst) for inst, _ in loads})
    points = [point for point in (netlist.location(inst, term) for inst, term in ends) if point]
    return {"tags": tags, "source": source_unit, "loads": load_units, "points": points,
            "memories": sorted({inst for inst, _ in ends if inst != "PIN" and netlist.is_memory(inst)})}


# hotspots

def cluster(entries, pitch, gap):
    keys = {}
    for index, entry in enumerate(entries):
        x0, y0, _, _ = entry["box"]
        keys[index] = (int(round(x0 / pitch[0])), int(round(y0 / pitch[1])), entry["direction"])
    parent = list(range(len(entries)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_cell = collections.defaultdict(list)
    for index, (gx, gy, direction) in keys.items():
        by_cell[(gx, gy, direction)].append(index)
    for index, (gx, gy, direction) in keys.items():
        for dx in range(-gap - 1, gap + 2):
            for dy in range(-gap - 1, gap + 2):
                for other in by_cell.get((gx + dx, gy + dy, direction), []):
                    root_a, root_b = find(index), find(other)
                    if root_a != root_b:
                        parent[root_a] = root_b
    groups = collections.defaultdict(list)
    for index in range(len(entries)):
        groups[find(index)].append(entries[index])
    clusters = []
    for members in groups.values():
        box = (min(m["box"][0] for m in members), min(m["box"][1] for m in members),
               max(m["box"][2] for m in members), max(m["box"][3] for m in members))
        clusters.append({"entries": members, "box": box, "direction": members[0]["direction"],
                         "overflow": sum(m["overflow"] for m in members)})
    clusters.sort(key=lambda item: (-item["overflow"], item["box"][0], item["box"][1]))
    return clusters


def overlap(box_a, box_b):
    return max(0.0, min(box_a[2], box_b[2]) - max(box_a[0], box_b[0])) * max(0.0, min(box_a[3], box_b[3]) - max(box_a[1], box_b[1]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


class Floor:
    def __init__(self, design, netlist, masters, bin_size):
        self.scale = float(design.units)
        scale = self.scale
        self.die = tuple(value / scale for value in design.die)
        self.bin = bin_size
        columns = int(math.ceil((self.die[2] - self.die[0]) / bin_size))
        rows = int(math.ceil((self.die[3] - self.die[1]) / bin_size))
        self.cell_area = np.zeros((rows, columns))
        self.blocked = np.zeros((rows, columns))
        self.hold_count = np.zeros((rows, columns))
        self.clock_count = np.zeros((rows, columns))
        self.memories = []
        self.core = None
        for name, component in design.components.items():
            master = masters.get(component["master"])
            if master is None or master["size"] is None:
                continue
            width, height = placed_size(master["size"], component["orient"])
            x0, y0 = component["x"] / scale, component["y"] / scale
            if master["class"] == "BLOCK":
                pin_points = [transform(((r[0] + r[2]) / 2, (r[1] + r[3]) / 2), master["size"], component["orient"])
                              for pin in master["pins"].values() if pin["use"] == "SIGNAL" or pin["use"] == "CLOCK"
                              for _, r in pin["rects"][:1]]
                edges = collections.Counter()
                for px, py in pin_points:
                    edges[min((px, "west"), (width - px, "east"), (py, "south"), (height - py, "north"))[1]] += 1
                self.memories.append({"name": name, "box": (x0, y0, x0 + width, y0 + height),
                                      "pin_edge": edges.most_common(1)[0][0] if edges else "none",
                                      "pins": len(pin_points)})
                self.add_area(self.blocked, (x0, y0, x0 + width, y0 + height))
                continue
            if name.startswith("FILLER") or component["master"].startswith(("FILLER", "DECAP")):
                continue
            column = min(columns - 1, max(0, int((x0 + width / 2 - self.die[0]) / bin_size)))
            row = min(rows - 1, max(0, int((y0 + height / 2 - self.die[1]) / bin_size)))
            self.cell_area[row, column] += width * height
            if name.startswith("hold") and name[4:].isdigit():
                self.hold_count[row, column] += 1
            if name.startswith("clkbuf"):
                self.clock_count[row, column] += 1
        for blockage in design.blockages:
            if not blockage["soft"]:
                self.add_area(self.blocked, tuple(value / scale for value in blockage["box"]))
        self.soft_blockages = [tuple(value / scale for value in b["box"]) for b in design.blockages if b["soft"]]
        self.hard_blockages = [tuple(value / scale for value in b["box"]) for b in design.blockages if not b["soft"]]
        self.pins = []
        for pin in design.pins.values():
            if pin["x"] is None or pin["use"] in ("POWER", "GROUND"):
                continue
            x, y = pin["x"] / scale, pin["y"] / scale
            self.pins.append({"name": pin["name"], "x": x, "y": y, "side": side_of(x, y, self.die), "layer": pin["layer"]})

    def add_area(self, grid, box):
        rows, columns = grid.shape
        for row in range(max(0, int((box[1] - self.die[1]) / self.bin)), min(rows, int(math.ceil((box[3] - self.die[1]) / self.bin)))):
            for column in range(max(0, int((box[0] - self.die[0]) / self.bin)), min(columns, int(math.ceil((box[2] - self.die[0]) / self.bin)))):
                cell = (self.die[0] + column * self.bin, self.die[1] + row * self.bin,
                        self.die[0] + (column + 1) * self.bin, self.die[1] + (row + 1) * self.bin)
                grid[row, column] += overlap(cell, box)

    def window(self, box):
        rows, columns = self.cell_area.shape
        c0 = max(0, int((box[0] - self.die[0]) / self.bin))
        c1 = min(columns, int(math.ceil((box[2] - self.die[0]) / self.bin)))
        r0 = max(0, int((box[1] - self.die[1]) / self.bin))
        r1 = min(rows, int(math.ceil((box[3] - self.die[1]) / self.bin)))
        return slice(r0, r1), slice(c0, c1), (self.die[0] + c0 * self.bin, self.die[1] + r0 * self.bin,
                                              self.die[0] + c1 * self.bin, self.die[1] + r1 * self.bin)

    def density(self, box):
        rows, columns, snapped = self.window(box)
        area = (snapped[2] - snapped[0]) * (snapped[3] - snapped[1])
        free = area - self.blocked[rows, columns].sum()
        cells = self.cell_area[rows, columns].sum()
        return (cells / free if free > 0.05 * area else float("nan")), snapped, int(self.hold_count[rows, columns].sum()), \
            int(self.clock_count[rows, columns].sum())

    def mean_density(self):
        free = self.cell_area.size * self.bin * self.bin - self.blocked.sum()
        return self.cell_area.sum() / free


def track_positions(design, layer):
    positions = []
    for start, count, step in design.tracks.get((layer, "Y"), []):
        positions.extend(start + step * index for index in range(count))
    return np.array(sorted(set(positions)), dtype=np.int64)


def layer_usage(design, layer, box, wires_array, supply_array, tracks):
    """routed horizontal wire length in the box over the track length the box holds"""
    scale = float(design.units)
    x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
    inside = tracks[(tracks >= y0) & (tracks < y1)]
    capacity = len(inside) * (x1 - x0)
    if capacity <= 0:
        return None
    used = 0.0
    if len(wires_array):
        ys, xa, xb = wires_array[:, 0], wires_array[:, 1], wires_array[:, 2]
        mask = (ys >= y0) & (ys < y1) & (xb > x0) & (xa < x1)
        used = float((np.minimum(xb[mask], x1) - np.maximum(xa[mask], x0)).sum())
    blocked = 0.0
    if len(supply_array) and len(inside):
        for y, xa, xb, width in supply_array:
            if xb <= x0 or xa >= x1:
                continue
            covered = np.count_nonzero((inside >= y - width / 2) & (inside <= y + width / 2))
            blocked += covered * (min(xb, x1) - max(xa, x0))
    return {"signal": used / capacity, "supply": blocked / capacity, "tracks": len(inside)}


# picture

FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "H": ["101", "101", "111", "101", "101"],
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, floor, entries, clusters, pixels_per_um):
    die = floor.die
    border = 6.0
    width = int(math.ceil((die[2] - die[0] + 2 * border) * pixels_per_um)) + 1
    height = int(math.ceil((die[3] - die[1] + 2 * border) * pixels_per_um)) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixel(x, y):
        return (min(width - 1, max(0, int((x - die[0] + border) * pixels_per_um))),
                min(height - 1, max(0, height - 1 - int((y - die[1] + border) * pixels_per_um))))

    def fill(box, colour):
        ax, ay = pixel(box[0], box[3])
        bx, by = pixel(box[2], box[1])
        image[ay:by + 1, ax:bx + 1] = colour

    def outline(box, colour, thickness=1):
        ax, ay = pixel(box[0], box[3])
        bx, by = pixel(box[2], box[1])
        for step in range(thickness):
            image[ay + step, ax:bx + 1] = colour
            image[by - step, ax:bx + 1] = colour
            image[ay:by + 1, ax + step] = colour
            image[ay:by + 1, bx - step] = colour

    def text(label, x, y, colour, scale=2):
        px, py = pixel(x, y)
        for index, character in enumerate(label):
            glyph = FONT.get(character)
            if glyph is None:
                continue
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        top = py + row * scale
                        left = px + (index * 4 + column) * scale
                        image[max(0, top):min(height, top + scale), max(0, left):min(width, left + scale)] = colour

    density = floor.cell_area / max(1e-9, floor.bin * floor.bin)
    for row in range(density.shape[0]):
        for column in range(density.shape[1]):
            value = min(1.0, density[row, column])
            if value <= 0:
                continue
            shade = int(255 - 70 * value)
            fill((die[0] + column * floor.bin, die[1] + row * floor.bin,
                  die[0] + (column + 1) * floor.bin, die[1] + (row + 1) * floor.bin), (shade, shade, 255))
    for box in floor.soft_blockages:
        outline(box, (150, 200, 150))
    for box in floor.hard_blockages:
        fill(box, (215, 215, 215))
    for memory in floor.memories:
        fill(memory["box"], (235, 225, 200))
        outline(memory["box"], (90, 60, 20), 2)
        x0, y0, x1, y1 = memory["box"]
        edge = {"west": (x0, y0, x0 + 1.0, y1), "east": (x1 - 1.0, y0, x1, y1),
                "south": (x0, y0, x1, y0 + 1.0), "north": (x0, y1 - 1.0, x1, y1)}.get(memory["pin_edge"])
        if edge:
            fill(edge, (200, 120, 0))
    peak = max([entry["overflow"] for entry in entries] or [1])
    for entry in entries:
        strength = entry["overflow"] / peak
        colour = (255, int(140 * (1 - strength)), 0) if entry["direction"] == "Horizontal" else (150, 0, 220)
        fill(grow(entry["box"], 0.3), colour)
    side_colour = {"west": (0, 120, 0), "east": (0, 0, 200), "south": (200, 0, 120), "north": (0, 150, 150)}
    for pin in floor.pins:
        x, y = pin["x"], pin["y"]
        length = 4.0
        box = {"west": (die[0] - length, y - 0.1, die[0] - 0.5, y + 0.1), "east": (die[2] + 0.5, y - 0.1, die[2] + length, y + 0.1),
               "south": (x - 0.1, die[1] - length, x + 0.1, die[1] - 0.5), "north": (x - 0.1, die[3] + 0.5, x + 0.1, die[3] + length)}[pin["side"]]
        fill(box, side_colour[pin["side"]])
    outline(die, (0, 0, 0), 2)
    for index, item in enumerate(clusters, 1):
        if index > 12:
            break
        outline(grow(item["box"], 0.6), (200, 0, 0))
        text("H%d" % index, item["box"][2] + 1.0, item["box"][3] + 1.0, (120, 0, 0))
    write_png(path, image)


# summary

def fmt_box(box):
    return "(%.2f, %.2f) - (%.2f, %.2f)" % box


def summarize(args):
    entries = read_report(args.report, args.allow_empty)
    log = read_route_log(args.log) if args.log else None
    lef_paths = args.lef or default_lefs()
    if not lef_paths:
        raise InputError("no LEF given and none found under $FLOW_HOME/platforms/asap7/lef")
    masters, layer_directions, lef_via_layers = read_lefs(lef_paths)
    if not layer_directions:
        raise InputError("no routing layer directions in the LEFs (the technology LEF is missing)")
    horizontal = {layer for layer, direction in layer_directions.items() if direction == "HORIZONTAL"}
    design = read_def(args.def_file, horizontal)
    scale = float(design.units)
    die = tuple(value / scale for value in design.die)
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        if x0 < die[0] - 1e-3 or y0 < die[1] - 1e-3 or x1 > die[2] + 1e-3 or y1 > die[3] + 1e-3:
            raise InputError("report line %d: box %s lies outside the DEF die %s" % (entry["line"], fmt_box(entry["box"]), fmt_box(die)))
    pitch = (design.gcell["X"][0][2] / scale, design.gcell["Y"][0][2] / scale) if "X" in design.gcell and "Y" in design.gcell \
        else (entries[0]["box"][2] - entries[0]["box"][0], entries[0]["box"][3] - entries[0]["box"][1]) if entries else (1.0, 1.0)
    netlist = Netlist(design, masters)
    missing_masters = {c["master"] for c in design.components.values() if c["master"] not in masters}
    if missing_masters:
        raise InputError("the LEFs lack %d masters that the DEF places, such as %s" % (len(missing_masters), sorted(missing_masters)[0]))
    floor = Floor(design, netlist, masters, args.bin)
    clusters = cluster(entries, pitch, args.gap)

    report_nets = sorted({name for entry in entries for name in entry["nets"]})
    missing_nets = [name for name in report_nets if name not in design.nets]
    if report_nets and len(missing_nets) > args.max_missing * len(report_nets):
        raise InputError("%d of %d nets of the report are not in the DEF; the report and the DEF are from different runs?"
                         % (len(missing_nets), len(report_nets)))
    kinds = {name: classify(netlist, name) for name in report_nets if name in design.nets}

    wires = {layer: np.array(design.wires.get(layer, []), dtype=np.int64).reshape(-1, 3) for layer in sorted(horizontal)}
    supply = {layer: design.supply_wires.get(layer, []) for layer in sorted(horizontal)}
    tracks = {layer: track_positions(design, layer) for layer in sorted(horizontal)}
    route_layers = [layer for layer in sorted(horizontal, key=layer_order) if len(tracks[layer]) and len(wires[layer])]
    via_layers = dict(lef_via_layers)
    via_layers.update(design.via_layers)
    unknown_vias = {name for _, _, name in design.supply_vias if name not in via_layers}
    if unknown_vias:
        raise InputError("supply vias without a definition: %s" % " ".join(sorted(unknown_vias)[:5]))
    core_box = (die[0], die[1], die[2], die[3])
    core_pads = supply_pads(design, via_layers, core_box, horizontal, rows_only=floor)
    core_free_area = floor.cell_area.size * floor.bin * floor.bin - floor.blocked.sum()

    out = []
    write = out.append
    write("congestion report  %s" % os.path.abspath(args.report))
    write("layout             %s" % os.path.abspath(args.def_file))
    write("die                %.3f x %.3f um, gcell %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1], pitch[0], pitch[1]))
    write("")
    write("overflow by direction (report; the report names no layer)")
    by_direction = collections.defaultdict(lambda: [0, 0])
    for entry in entries:
        by_direction[entry["direction"]][0] += 1
        by_direction[entry["direction"]][1] += entry["overflow"]
    write("  %-11s %8s %9s" % ("direction", "gcells", "overflow"))
    for direction in ("Horizontal", "Vertical"):
        write("  %-11s %8d %9d" % (direction, by_direction[direction][0], by_direction[direction][1]))
    write("  %-11s %8d %9d" % ("total", len(entries), sum(e["overflow"] for e in entries)))
    if log:
        table = log
        write("")
        write("overflow by layer (route log, final table)")
        write("  %-6s %-10s %8s %9s" % ("layer", "direction", "usage", "overflow"))
        for layer, row in table.items():
            write("  %-6s %-10s %7.2f%% %9d" % (layer, layer_directions.get(layer, "?").lower(), row["usage"], row["overflow"]))
        log_total = sum(row["overflow"] for row in table.values())
        report_total = sum(entry["overflow"] for entry in entries)
        if log_total != report_total:
            write("  note: the log's total (%d) differs from the report's (%d); they may come from different passes" % (log_total, report_total))
    write("")
    write("overflow by place")
    places = collections.Counter()
    for entry in entries:
        x = (entry["box"][0] + entry["box"][2]) / 2
        y = (entry["box"][1] + entry["box"][3]) / 2
        memory = next((m for m in floor.memories if m["box"][0] <= x <= m["box"][2] and m["box"][1] <= y <= m["box"][3]), None)
        if memory:
            edge_x = {"west": memory["box"][0], "east": memory["box"][2]}.get(memory["pin_edge"])
            place = "over a memory, within 2 um of its pin edge" if edge_x is not None and abs(x - edge_x) <= 2.0 else "over a memory"
        elif any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in floor.hard_blockages):
            place = "in a hard placement blockage (halo or memory gap)"
        else:
            place = "over standard-cell rows"
        places[place] += entry["overflow"]
    for place, count in places.most_common():
        write("  %-52s %5d" % (place, count))
    if entries and design.supply_stripes:
        write("")
        write("overflow against vertical supply stripes (gcell columns from the first to the last overflowing one)")
        first = min(int(e["box"][0] / pitch[0] + 0.5) for e in entries)
        last = max(int(e["box"][0] / pitch[0] + 0.5) for e in entries)
        by_column = collections.Counter()
        for entry in entries:
            by_column[int(entry["box"][0] / pitch[0] + 0.5)] += entry["overflow"]
        total = sum(by_column.values())
        for layer in sorted(design.supply_stripes, key=layer_order):
            columns = set()
            for x, _, _, width in design.supply_stripes[layer]:
                for edge in (x - width / 2, x + width / 2):
                    columns.add(int(edge / scale / pitch[0]))
            inside = [column for column in range(first, last + 1) if column in columns]
            if not inside:
                continue
            share = sum(by_column[column] for column in inside) / total
            write("  %-4s stripes touch %3d of %3d columns (%4.1f%%), which hold %5.1f%% of the overflow" % (
                layer, len(inside), last - first + 1, 100 * len(inside) / (last - first + 1), 100 * share))
    write("")
    write("core cell density %.1f%% (placed cell area over the area left by memories and hard blockages, fill excluded)"
          % (100 * floor.mean_density()))
    if missing_nets:
        write("%d of %d report nets are absent from the DEF (removed or renamed by later repair): %s" % (
            len(missing_nets), len(report_nets), " ".join(missing_nets[:8]) + (" ..." if len(missing_nets) > 8 else "")))
    if netlist.unknown_masters:
        write("masters without LEF: %s" % " ".join(sorted(netlist.unknown_masters)[:8]))
    write("")
    write("map key: blue shade = cell density; beige boxes = memories with the pin edge in orange; grey = hard")
    write("placement blockages; green outlines = soft blockages; orange to red squares = horizontal overflow")
    write("(purple = vertical); ticks outside the die = pins, green west, blue east, magenta south, teal north;")
    write("red outlines with H<n> = the hotspots below")
    write("")
    write("hotspots (overflowing gcells within %d gcell(s) of each other, largest first)" % args.gap)
    write("  %-4s %-38s %-10s %6s %8s %8s" % ("id", "box (um)", "direction", "gcells", "overflow", "nets"))
    for index, item in enumerate(clusters, 1):
        nets = {name for entry in item["entries"] for name in entry["nets"]}
        write("  H%-3d %-38s %-10s %6d %8d %8d" % (index, fmt_box(item["box"]), item["direction"].lower(), len(item["entries"]),
                                                item["overflow"], len(nets)))

    for index, item in enumerate(clusters, 1):
        if index > args.detail:
            write("")
            write("(hotspots after H%d are listed above only)" % args.detail)
            break
        write("")
        write("H%d  %s  %s, %d gcells, overflow %d tracks" % (index, fmt_box(item["box"]), item["direction"].lower(),
                                                           len(item["entries"]), item["overflow"]))
        worst = max(item["entries"], key=lambda entry: entry["overflow"] / max(1, entry["capacity"]))
        write("  worst gcell %s capacity %d usage %d" % (fmt_box(worst["box"]), worst["capacity"], worst["usage"]))
        weights = collections.Counter(name for entry in item["entries"] for name in entry["nets"])
        known = [name for name in weights if name in kinds]
        tag_count = collections.Counter(tag for name in known for tag in kinds[name]["tags"])
        write("  nets: %d distinct (%d not in the DEF)" % (len(weights), len(weights) - len(known)))
        groups = [("clock", "clock nets"), ("scan enable", "scan enable nets"), ("scan data", "scan data nets"),
                  ("hold buffer", "nets with a hold buffer"), ("memory pin", "nets to a memory pin")]
        for tag, label in groups:
            names = sorted((n for n in known if tag in kinds[n]["tags"]), key=lambda n: -weights[n])
            write("    %-26s %4d  %s" % (label, len(names), " ".join(names[:5]) + (" ..." if len(names) > 5 else "")))
        ports = collections.Counter({tag[5:]: count for tag, count in tag_count.items() if tag.startswith("port ")})
        write("    %-26s %4d  %s" % ("port nets", sum(1 for n in known if any(t.startswith("port ") for t in kinds[n]["tags"])),
                                    " ".join("%s:%d" % pair for pair in ports.most_common(8))))
        units = collections.Counter()
        flows = collections.Counter()
        for name in known:
            for unit in {kinds[name]["source"], *kinds[name]["loads"]}:
                units[unit] += 1
            flows["%s -> %s" % (kinds[name]["source"], ",".join(kinds[name]["loads"]) or "none")] += 1
        write("    by unit (driver or load)  %s" % " ".join("%s:%d" % pair for pair in units.most_common(10)))
        write("    main flows                %s" % "; ".join("%s (%d)" % pair for pair in flows.most_common(6)))
        memories = collections.Counter(memory for name in known for memory in kinds[name]["memories"])
        if memories:
            write("    memories reached          %s" % " ".join("%s:%d" % pair for pair in memories.most_common(6)))

        box = item["box"]
        local = through = 0
        west = east = south = north = 0
        for name in known:
            points = kinds[name]["points"]
            if not points:
                continue
            near = grow(box, args.margin)
            if any(near[0] <= x <= near[2] and near[1] <= y <= near[3] for x, y in points):
                local += 1
            else:
                through += 1
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            west += min(xs) < box[0] - args.margin
            east += max(xs) > box[2] + args.margin
            south += min(ys) < box[1] - args.margin
            north += max(ys) > box[3] + args.margin
        write("  net ends: %d nets have a pin within %.0f um, %d only pass through; ends reach west %d, east %d, south %d, north %d"
              % (local, args.margin, through, west, east, south, north))

        near = grow(box, args.margin)
        under = [m for m in floor.memories if overlap(grow(m["box"], args.margin), box) > 0 or overlap(m["box"], near) > 0]
        for memory in under:
            mx0, my0, mx1, my1 = memory["box"]
            relation = []
            if overlap(memory["box"], box) > 0:
                relation.append("overlaps")
            for edge, distance in (("west", mx0 - box[2]), ("east", box[0] - mx1), ("south", my0 - box[3]), ("north", box[1] - my1)):
                if 0 <= distance <= args.margin:
                    relation.append("%.1f um beyond its %s edge" % (distance, edge))
            pin_edge_x = {"west": mx0, "east": mx1}.get(memory["pin_edge"])
            if pin_edge_x is not None and box[1] < my1 and box[3] > my0:
                relation.append("%.1f um from its pin edge (%s)" % (min(abs(box[0] - pin_edge_x), abs(box[2] - pin_edge_x)), memory["pin_edge"]))
            write("  memory %s %s (pins %s)" % (memory["name"], ", ".join(relation) or "near", memory["pin_edge"]))
        pins = [p for p in floor.pins if near[0] <= p["x"] <= near[2] and near[1] <= p["y"] <= near[3]]
        reach = 4 * args.margin
        for side, distance in (("west", box[0] - die[0]), ("east", die[2] - box[2]), ("south", box[1] - die[1]), ("north", die[3] - box[3])):
            if distance > reach:
                continue
            along = (lambda p: near[0] <= p["x"] <= near[2]) if side in ("south", "north") else (lambda p: near[1] <= p["y"] <= near[3])
            pins += [p for p in floor.pins if p["side"] == side and along(p) and p not in pins]
        by_side = collections.defaultdict(collections.Counter)
        for pin in pins:
            by_side[pin["side"]][port_base(pin["name"])] += 1
        if by_side:
            for side, counter in sorted(by_side.items()):
                write("  top-level pins on the %s edge beside it: %d (%s)" % (side, sum(counter.values()),
                                                                         " ".join("%s:%d" % pair for pair in counter.most_common(8))))
        else:
            write("  top-level pins within %.0f um or on a die edge within %.0f um: none" % (args.margin, reach))
        soft = [b for b in floor.soft_blockages if overlap(grow(b, 0.5), box) > 0]
        hard = [b for b in floor.hard_blockages if overlap(grow(b, 0.5), box) > 0]
        if soft or hard:
            write("  placement blockages touching it: %d soft, %d hard" % (len(soft), len(hard)))
        window = box if (box[2] - box[0] >= args.window and box[3] - box[1] >= args.window) else (
            (box[0] + box[2]) / 2 - max(args.window, box[2] - box[0]) / 2, (box[1] + box[3]) / 2 - max(args.window, box[3] - box[1]) / 2,
            (box[0] + box[2]) / 2 + max(args.window, box[2] - box[0]) / 2, (box[1] + box[3]) / 2 + max(args.window, box[3] - box[1]) / 2)
        density, snapped, holds, clocks = floor.density(window)
        shown = "n/a (memories and hard blockages cover it)" if not density == density else "%.1f%%" % (100 * density)
        write("  cell density %s in %s (core %.1f%%), %d hold buffers, %d clock buffers there" % (
            shown, fmt_box(snapped), 100 * floor.mean_density(), holds, clocks))
        column = (item["box"][0] - pitch[0], item["box"][1], item["box"][2] + pitch[0], item["box"][3])
        stripes = collections.defaultdict(list)
        for layer, items in design.supply_stripes.items():
            for x, ya, yb, width in items:
                if column[0] * scale <= x <= column[2] * scale and ya < column[3] * scale and yb > column[1] * scale:
                    stripes[layer].append(x / scale)
        if stripes:
            write("  vertical supply stripes within one gcell: %s" % "; ".join(
                "%s at x %s" % (layer, " ".join("%.2f" % x for x in sorted(set(xs))[:6])) for layer, xs in sorted(stripes.items())))
        pads = supply_pads(design, via_layers, item["box"], horizontal)
        area = (item["box"][2] - item["box"][0]) * (item["box"][3] - item["box"][1])
        if pads:
            write("  supply via pads in the box: %s (per 100 um2, here / die outside memories: %s)" % (
                " ".join("%s:%d" % pair for pair in sorted(pads.items())),
                " ".join("%s %.0f/%.0f" % (layer, 100 * count / area, 100 * core_pads.get(layer, 0) / max(1e-9, core_free_area))
                         for layer, count in sorted(pads.items()))))
        usage = []
        for layer in route_layers:
            result = layer_usage(design, layer, item["box"], wires[layer], supply[layer], tracks[layer])
            if result:
                usage.append("%s %.0f%% signal + %.0f%% supply of %d tracks" % (layer, 100 * result["signal"], 100 * result["supply"], result["tracks"]))
        write("  detailed-route use of horizontal tracks in the box: %s" % ("; ".join(usage) or "no routed wires in the DEF"))
    return "\n".join(out) + "\n", floor, entries, clusters


def supply_pads(design, via_layers, box, horizontal, rows_only=None):
    scale = float(design.units)
    counts = collections.Counter()
    x0, y0, x1, y1 = (value * scale for value in box)
    for x, y, name in design.supply_vias:
        if not (x0 <= x < x1 and y0 <= y < y1):
            continue
        if rows_only is not None:
            if any(m["box"][0] * scale <= x <= m["box"][2] * scale and m["box"][1] * scale <= y <= m["box"][3] * scale
                   for m in rows_only.memories):
                continue
        for layer in via_layers.get(name, ()):
            if layer in horizontal:
                counts[layer] += 1
    return counts


def layer_order(layer):
    match = re.search(r"(\d+)$", layer)
    return int(match.group(1)) if match else 0


def default_lefs():
    root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    directory = os.path.join(root, "platforms", "asap7", "lef")
    tech = sorted(glob.glob(os.path.join(directory, "*tech*.lef")))
    cells = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.lef")))
    memories = sorted(glob.glob(os.path.join(directory, "fakeram7_*.lef")))
    return tech + cells + memories


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="global-route congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same run")
    parser.add_argument("--log", help="global-route log, for the per-layer table")
    parser.add_argument("--lef", action="append", help="LEF file (repeat); default: the platform's technology, cell and memory LEFs")
    parser.add_argument("--out", required=True, help="summary text file")
    parser.add_argument("--png", required=True, help="map picture")
    parser.add_argument("--gap", type=int, default=2, help="gcells between overflowing gcells that still join one hotspot")
    parser.add_argument("--margin", type=float, default=3.0, help="um around a hotspot searched for pins, memories and net ends")
    parser.add_argument("--window", type=float, default=6.0, help="smallest side of the density window in um")
    parser.add_argument("--bin", type=float, default=1.08, help="density bin in um")
    parser.add_argument("--detail", type=int, default=12, help="hotspots described in full")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um in the map")
    parser.add_argument("--max-missing", type=float, default=0.05, help="largest share of report nets that may be absent from the DEF")
    parser.add_argument("--allow-empty", action="store_true", help="accept a report without overflow")
    args = parser.parse_args()
    try:
        text, floor, entries, clusters = summarize(args)
    except InputError as error:
        fail(str(error))
    except (ValueError, IndexError, KeyError) as error:
        fail("could not read the inputs: %r" % (error,))
    with open(args.out, "w") as handle:
        handle.write(text)
    draw_map(args.png, floor, entries, clusters, args.scale)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
