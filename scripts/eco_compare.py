#!/usr/bin/env python3
"""Changed logic of a functional ECO, from two syntheses and the routed netlist.

The released RTL and the patched copy are synthesized by the same script, both before scan insertion.
Every register input, memory input and output port of the patched netlist is an endpoint. An endpoint
whose function differs between the two netlists is changed; the function of a net is its value under
a few hundred thousand random states of the registers and inputs, taken from names that the two
netlists and the routed one share (ports, registers, memories, clock gates). scan_en is held low, so
scan connections, scan ports and lockup latches never take part.

Each changed endpoint's new cone is copied from the patched netlist. A net of the cone that the
released netlist builds the same way (the same cells over the same nets, down to registers and ports)
is taken from the routed netlist, where the released instance that drives it still stands with the
same function; only the rest is added. The new cone drives the endpoint where the routed netlist
first fans out behind it, so buffers that serve the endpoint alone stay. Cells of the routed netlist
left without a load are removed, and so on until none is left.

The result is the prediction (--report) and the list of changes for the layout (--changes).

usage: eco_compare.py --released S0.v --patched S1.v --routed R.v --def R.def --liberty LIB... --out DIR
"""

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 512
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
BUFFER = re.compile(r"^(BUFx|HB[1-4]x)")
NEW_PREFIX = "eco_"


def fail(message):
    sys.stderr.write(f"eco_compare: {message}\n")
    sys.exit(1)


# liberty: pin directions and output functions

def read_liberty(paths):
    cells = {}
    token = re.compile(r'\{|\}|\b(cell|pin|bus|ff|latch|clock_gating_integrated_cell|statetable|memory)\s*\(\s*"?([^")]*)"?\s*\)\s*(?=\{)'
                       r'|\b(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        pin = None
        cell_depth = pin_depth = 0
        for match in token.finditer(text):
            found = match.group(0)
            if found == "{":
                depth += 1
                continue
            if found == "}":
                depth -= 1
                if pin is not None and depth <= pin_depth:
                    cell["pins"][pin[0]] = (pin[1], pin[2], pin[3])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
                continue
            kind, name, key, value = match.groups()
            if kind == "cell":
                cell = {"pins": {}, "sequential": False}
                cells[name] = cell
                cell_depth = depth
            elif kind in ("pin", "bus") and cell is not None and pin is None:
                pin = [name, "input", None, False]
                pin_depth = depth
            elif kind and cell is not None and depth == cell_depth + 1:
                cell["sequential"] = True
            elif key and pin is not None and depth == pin_depth + 1:
                if key == "direction":
                    pin[1] = value.strip()
                elif key == "function":
                    pin[2] = value.strip()
                elif value.strip() == "true":
                    pin[3] = True
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if "^" in expression:
        fail(f"function with xor: {function}")
    if expression.strip() == "0":
        return lambda values: np.zeros(WORDS, dtype=np.uint64)
    if expression.strip() == "1":
        return lambda values: np.full(WORDS, ~np.uint64(0), dtype=np.uint64)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)), key=len, reverse=True)
    code = expression
    for name in names:
        code = re.sub(rf"\b{name}\b", f"values['{name}']", code)
    return eval(f"lambda values: {code}")


# gate-level netlist: instances, their pins and nets

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
        for match in instance.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in connection.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif re.search(r"\[\d+:\d+\]$", net):
                    fail(f"{path}: part select {net} on {name}")
                else:
                    connections[pin] = net.lstrip("\\")
            self.instances[name] = {"master": master, "pins": connections}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.physical = set()
        for name, instance in self.instances.items():
            library = cells.get(instance["master"])
            if library is None:
                if any(instance["pins"].values()):
                    fail(f"{path}: no liberty cell {instance['master']}")
                self.physical.add(name)
                continue
            for pin, net in instance["pins"].items():
                if not net or net.startswith("1'"):
                    continue
                direction = pin_info(cells, instance["master"], pin)[0]
                if direction == "output":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
        for name in self.physical:
            del self.instances[name]


def pin_info(cells, master, pin):
    pins = cells[master]["pins"]
    return pins.get(pin) or pins.get(pin.split("[")[0]) or ("input", None, False)


def leaf_key(netlist, cells, net):
    """The shared name of a net that no combinational cell drives, or None."""
    name, pin = netlist.drivers.get(net, (None, None))
    if name is None:
        return f"port {pin}" if pin else f"undriven {net}"
    master = netlist.instances[name]["master"]
    if cells[master]["sequential"] or SEQUENTIAL.match(master):
        return f"cell {base_name(name)}/{pin}"
    return None


def base_name(name):
    return name


def random_leaf(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    return generator.integers(0, np.iinfo(np.uint64).max, size=WORDS, dtype=np.uint64, endpoint=True)


class Simulation:
    """Values of every net under the shared random states; scan_en low, constants by tie cells."""

    def __init__(self, netlist, cells, functions):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.values = {}
        self.keys = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = leaf_key(self.netlist, self.cells, current)
            if key is not None:
                self.keys[current] = key
                if key == "port scan_en":
                    self.values[current] = np.zeros(WORDS, dtype=np.uint64)
                else:
                    self.values[current] = random_leaf(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            instance = self.netlist.instances[name]
            inputs = {p: n for p, n in instance["pins"].items() if p != pin and
                      pin_info(self.cells, instance["master"], p)[0] != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[(instance["master"], pin)]
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def strash(netlist, cells, net, memo):
    """A hash of how a net is built: cell function and input hashes, down to the shared leaves."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(netlist, cells, current)
        if key is not None:
            memo[current] = key
            stack.pop()
            continue
        name, pin = netlist.drivers[current]
        instance = netlist.instances[name]
        inputs = sorted((p, n) for p, n in instance["pins"].items() if p != pin and
                        pin_info(cells, instance["master"], p)[0] != "output")
        missing = [n for _, n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        function = cells[instance["master"]]["pins"][pin][1]
        text = function + "|" + pin + "|" + ";".join(f"{p}={memo[n]}" for p, n in inputs)
        memo[current] = hashlib.sha256(text.encode()).hexdigest()[:24]
        stack.pop()
    return memo[net]


def endpoints(netlist, cells):
    """Register, clock gate and memory input pins and output ports, with the nets at them."""
    found = {}
    for name, instance in netlist.instances.items():
        master = instance["master"]
        library = cells[master]
        if not (library["sequential"] or SEQUENTIAL.match(master)):
            continue
        for pin, net in instance["pins"].items():
            direction, _, clock = pin_info(cells, master, pin)
            if direction == "output" or clock or pin in ("CLK", "clk", "SE", "SI"):
                continue
            found[f"cell {name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        found[f"port {port}"] = port
    return found


def read_def(path):
    places = {}
    pins = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    current = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pins[current] = (int(match.group(1)), int(match.group(2)))
    return places, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--points", help="endpoints that a proof found changed, one a line")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells = read_liberty(args.liberty)
    functions = {}
    for name, cell in cells.items():
        for pin, (direction, function, _) in cell["pins"].items():
            if direction == "output" and function:
                functions[(name, pin)] = compile_function(function)

    released = Netlist(args.released, cells)
    patched = Netlist(args.patched, cells)
    routed = Netlist(args.routed, cells)
    released_sim = Simulation(released, cells, functions)
    patched_sim = Simulation(patched, cells, functions)
    routed_sim = Simulation(routed, cells, functions)

    # endpoints whose function changed
    released_ends = endpoints(released, cells)
    patched_ends = endpoints(patched, cells)
    if set(released_ends) != set(patched_ends):
        fail("the two syntheses differ in registers, memories or ports: "
             + ", ".join(sorted(set(released_ends) ^ set(patched_ends))[:10]))
    changed = []
    for end, net in sorted(patched_ends.items()):
        if not np.array_equal(released_sim.value(released_ends[end]), patched_sim.value(net)):
            changed.append(end)
    if args.points:
        for line in open(args.points):
            point = line.strip()
            if point and point not in changed:
                if point not in patched_ends:
                    fail(f"{point} from {args.points} is no endpoint")
                changed.append(point)
    changed.sort()
    if not changed:
        fail("no endpoint changed")

    # the routed netlist against the released synthesis at every endpoint
    routed_ends = endpoints(routed, cells)
    mismatched = []
    for end, net in released_ends.items():
        if end not in routed_ends:
            fail(f"{end} is not in the routed netlist")
        if not np.array_equal(routed_sim.value(routed_ends[end]), released_sim.value(net)):
            mismatched.append(end)
    if mismatched:
        fail("the routed netlist differs from the released synthesis at " + ", ".join(mismatched[:10]))

    # released nets by construction
    released_memo = {}
    released_by_hash = {}
    for net in released.drivers:
        released_by_hash.setdefault(strash(released, cells, net, released_memo), net)
    patched_memo = {}

    def same_in_released(released_net):
        return released_net

    def same_in_routed(released_net):
        name, pin = released.drivers[released_net]
        if name is None:
            return released_net if released_net in routed.drivers else None
        instance = routed.instances.get(name)
        if instance is None:
            return None
        net = instance["pins"].get(pin)
        if net is None or net not in routed.drivers:
            return None
        if not np.array_equal(routed_sim.value(net), released_sim.value(released_net)):
            return None
        return net

    def change(target, same_net):
        """The patched cones on a target netlist: cells added and removed, and the endpoint pins moved."""
        target_leaf = {}
        for net in target.drivers:
            key = leaf_key(target, cells, net)
            if key is not None:
                target_leaf[key] = net
        # an input port is read behind the buffers that carry it alone, as the released cones read it
        for key, net in target_leaf.items():
            if not key.startswith("port "):
                continue
            while len(target.loads[net]) == 1:
                name, pin = target.loads[net][0]
                if not BUFFER.match(target.instances[name]["master"]):
                    break
                net = target.instances[name]["pins"]["Y"]
            target_leaf[key] = net
        added = {}
        new_nets = set()
        realized = {}

        def realize(net):
            if net in realized:
                return realized[net]
            key = leaf_key(patched, cells, net)
            if key is not None:
                if key not in target_leaf:
                    fail(f"{key} is not in {target.path}")
                realized[net] = target_leaf[key]
                return realized[net]
            built = strash(patched, cells, net, patched_memo)
            if built in released_by_hash:
                found = same_net(released_by_hash[built])
                if found is not None:
                    realized[net] = found
                    return found
            name, pin = patched.drivers[net]
            instance = patched.instances[name]
            new_name = NEW_PREFIX + name.strip("_")
            new_net = NEW_PREFIX + "net_" + net.strip("_")
            realized[net] = new_net
            new_nets.add(new_net)
            if new_name in added:
                added[new_name]["pins"][pin] = new_net
                return new_net
            connections = {}
            added[new_name] = {"master": instance["master"], "pins": connections}
            for other_pin, other_net in instance["pins"].items():
                if other_pin == pin:
                    connections[other_pin] = new_net
                elif pin_info(cells, instance["master"], other_pin)[0] == "output":
                    connections.setdefault(other_pin, None)
                else:
                    connections[other_pin] = realize(other_net)
            return new_net

        # each changed endpoint is driven behind the buffers that serve it alone
        attachments = []
        for end in changed:
            new_net = realize(patched_ends[end])
            kind, rest = end.split(" ", 1)
            if kind == "port":
                target_pin = (None, rest)
                net = rest
            else:
                name, pin = rest.rsplit("/", 1)
                target_pin = (name, pin)
                net = target.instances[name]["pins"][pin]
            while True:
                name, pin = target.drivers.get(net, (None, None))
                if name is None or not BUFFER.match(target.instances[name]["master"]):
                    break
                if len(target.loads[net]) + (net in target.ports) != 1:
                    break
                target_pin = (name, "A")
                net = target.instances[name]["pins"]["A"]
            if target_pin[0] is None:
                # a port driven straight by logic: the new cone takes the port net, the old driver a net of its own
                driver = target.drivers.get(net, (None, None))[0]
                if driver is None or new_net not in new_nets:
                    fail(f"{end} has no driver to replace")
                port_net = net
                for instance in added.values():
                    for pin, other in instance["pins"].items():
                        if other == new_net:
                            instance["pins"][pin] = port_net
                new_nets.discard(new_net)
                realized.update({key: port_net for key, value in realized.items() if value == new_net})
                output = [p for p, n in target.instances[driver]["pins"].items() if n == port_net][0]
                unloaded = NEW_PREFIX + "unloaded_" + re.sub(r"\W", "_", port_net)
                new_nets.add(unloaded)
                attachments.append((end, driver, output, port_net, unloaded))
                continue
            attachments.append((end, target_pin[0], target_pin[1],
                                target.instances[target_pin[0]]["pins"][target_pin[1]], new_net))

        # cells left without a load
        loads = {net: set(f"{n}/{p}" for n, p in pins) for net, pins in target.loads.items()}
        for _, instance, pin, old_net, _ in attachments:
            loads.setdefault(old_net, set()).discard(f"{instance}/{pin}")
        for new_name, instance in added.items():
            for pin, net in instance["pins"].items():
                if net is not None and net in target.drivers:
                    loads.setdefault(net, set()).add(f"{new_name}/{pin}")
        moved = {(instance, pin): new_net for _, instance, pin, _, new_net in attachments}
        removed = []
        queue = sorted({target.drivers.get(old, (None,))[0] for _, _, _, old, _ in attachments} - {None})
        queue += [instance for _, instance, pin, _, _ in attachments
                  if pin_info(cells, target.instances[instance]["master"], pin)[0] == "output"]
        while queue:
            name = queue.pop()
            if name in removed:
                continue
            instance = target.instances[name]
            master = instance["master"]
            if cells[master]["sequential"] or SEQUENTIAL.match(master):
                continue
            outputs = [moved.get((name, p), n) for p, n in instance["pins"].items()
                       if pin_info(cells, master, p)[0] == "output"]
            if any(loads.get(n) or n in target.ports for n in outputs):
                continue
            removed.append(name)
            for p, n in instance["pins"].items():
                if pin_info(cells, master, p)[0] != "output" and n:
                    loads.get(n, set()).discard(f"{name}/{p}")
                    if not loads.get(n) and target.drivers.get(n, (None,))[0] is not None:
                        queue.append(target.drivers[n][0])
        return added, new_nets, attachments, set(removed), loads

    def write_netlist(target, changes, path):
        added, new_nets, attachments, removed, _ = changes
        moved = {(instance, pin): new_net for _, instance, pin, _, new_net in attachments}
        text = open(target.path).read()
        header = text[:text.index(";") + 1]
        declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text, re.M)
        with open(path, "w") as handle:
            handle.write(header + "\n")
            handle.write("\n".join(declarations) + "\n")
            nets = set()
            instances = []
            for name, instance in target.instances.items():
                if name in removed:
                    continue
                pins = {pin: moved.get((name, pin), net) for pin, net in instance["pins"].items()}
                instances.append((name, instance["master"], pins))
            for name, instance in sorted(added.items()):
                instances.append((name, instance["master"], {p: n for p, n in instance["pins"].items() if n}))
            for _, _, pins in instances:
                nets.update(n for n in pins.values() if n and n not in target.ports)
            def spelled(net):
                if net in target.ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
                    return net
                return f"\\{net} "

            for net in sorted(nets):
                handle.write(f"  wire {spelled(net)};\n")
            for name, master, pins in instances:
                grouped = {}
                for pin, net in pins.items():
                    match = re.match(r"(\w+)\[(\d+)\]$", pin)
                    if match and pin_info(cells, master, match.group(1)) is cells[master]["pins"].get(match.group(1)):
                        grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
                    else:
                        grouped[pin] = net
                parts = []
                for pin, net in grouped.items():
                    if isinstance(net, dict):
                        bits = ", ".join(spelled(net[index]) for index in sorted(net, reverse=True))
                        parts.append(f".{pin}({{{bits}}})")
                    else:
                        parts.append(f".{pin}({spelled(net)})")
                handle.write(f"  {master} {spelled(name)} ({', '.join(parts)});\n")
            handle.write("endmodule\n")

    released_changes = change(released, same_in_released)
    write_netlist(released, released_changes, os.path.join(args.out, "released_patched.v"))
    added, new_nets, attachments, removed_set, loads = change(routed, same_in_routed)
    write_netlist(routed, (added, new_nets, attachments, removed_set, loads), os.path.join(args.out, "routed_patched.v"))
    removed = sorted(removed_set)

    # nets whose pins change
    changed_nets = set(new_nets)
    for _, _, _, old_net, _ in attachments:
        changed_nets.add(old_net)
    for name in removed:
        changed_nets.update(n for n in routed.instances[name]["pins"].values() if n)
    for instance in added.values():
        changed_nets.update(n for n in instance["pins"].values() if n)
    removed_nets = {n for n in changed_nets if n in routed.drivers and routed.drivers[n][0] in removed_set
                    and not loads.get(n)}

    # places: removed cells where they stood, added ones at the centre of the pins they join
    places, pin_places = read_def(args.def_path)

    def place_of(net):
        points = []
        driver = routed.drivers.get(net)
        if driver and driver[0] is not None and driver[0] not in removed_set and driver[0] in places:
            points.append(places[driver[0]][1:])
        if driver and driver[0] is None and driver[1] in pin_places:
            points.append(pin_places[driver[1]])
        for name, _ in routed.loads.get(net, []):
            if name not in removed_set and name in places:
                points.append(places[name][1:])
        if net in pin_places:
            points.append(pin_places[net])
        return points

    targets = {}
    for new_name, instance in added.items():
        points = []
        for net in instance["pins"].values():
            if net is not None and (net in routed.drivers or net in routed.loads):
                points.extend(place_of(net))
        for _, target_instance, _, _, new_net in attachments:
            if new_net in instance["pins"].values() and target_instance in places:
                points.append(places[target_instance][1:])
        targets[new_name] = points
    for _ in range(4):
        for new_name, instance in added.items():
            points = list(targets[new_name])
            for other_name, other in added.items():
                if other_name != new_name and set(n for n in other["pins"].values() if n) & set(n for n in instance["pins"].values() if n):
                    if targets[other_name]:
                        xs, ys = zip(*targets[other_name])
                        points.append((sum(xs) // len(xs), sum(ys) // len(ys)))
            targets[new_name] = points
    centre = {}
    for new_name, points in targets.items():
        if not points:
            fail(f"{new_name} joins no placed pin")
        xs, ys = zip(*points)
        centre[new_name] = (sum(xs) // len(xs), sum(ys) // len(ys))

    with open(os.path.join(args.out, "changes.tsv"), "w") as handle:
        for name in removed:
            handle.write(f"remove\t{name}\n")
        for net in sorted(new_nets):
            handle.write(f"net\t{net}\n")
        for new_name in sorted(added):
            x, y = centre[new_name]
            handle.write(f"add\t{new_name}\t{added[new_name]['master']}\t{x}\t{y}\n")
        for new_name in sorted(added):
            for pin, net in sorted(added[new_name]["pins"].items()):
                if net is not None:
                    handle.write(f"connect\t{new_name}\t{pin}\t{net}\n")
        for end, instance, pin, old_net, new_net in attachments:
            handle.write(f"connect\t{instance}\t{pin}\t{new_net}\n")

    def where(x, y):
        return f"({x / 1000:.2f}, {y / 1000:.2f}) um"

    with open(os.path.join(args.out, "prediction.txt"), "w") as handle:
        handle.write(f"released synthesis  {args.released}\npatched synthesis   {args.patched}\nrouted netlist      {args.routed}\n\n")
        handle.write(f"changed endpoints   {len(changed)}\n")
        for end, instance, pin, old_net, new_net in attachments:
            handle.write(f"  {end:50s} new cone drives {instance}/{pin}, which left {old_net}\n")
        handle.write(f"\nlogic cells removed {len(removed)}\n")
        for name in sorted(removed):
            master, x, y = places[name]
            handle.write(f"  {name:50s} {master:28s} {where(x, y)}\n")
        handle.write(f"\nlogic cells added   {len(added)}\n")
        for new_name in sorted(added):
            handle.write(f"  {new_name:50s} {added[new_name]['master']:28s} near {where(*centre[new_name])}\n")
        handle.write(f"\nnets changed        {len(changed_nets)} ({len(new_nets)} new, {len(removed_nets)} removed, "
                     f"{len(changed_nets) - len(new_nets) - len(removed_nets)} with pins added or taken away)\n")
        for net in sorted(changed_nets):
            state = "new" if net in new_nets else "removed" if net in removed_nets else "pins changed"
            handle.write(f"  {net:50s} {state}\n")
    with open(os.path.join(args.out, "removed_logic.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(removed)))
    print(f"changed endpoints {len(changed)}, logic cells removed {len(removed)}, added {len(added)}, "
          f"nets changed {len(changed_nets)}")


if __name__ == "__main__":
    main()
