#!/usr/bin/env python3
"""Hold a routed rtu layout (DEF) and its scan chain description to the specification's targets."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import (ASPECT, ASPECT_TOLERANCE, CHAINS, CHAIN_SPREAD, ORIENTATIONS, SIGNAL_LAYERS,
                             SUPPLY_ONLY_LAYERS, UTILIZATION, Fault, core_box, physical_only, pin_faults,
                             read_def, read_lef, trace_chains, utilization)
from check_scan import CheckError, plain, read_description

SLVT_SHARE = 0.25
SCAN_WIRE_SHARE = 0.04
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# a wire end this close to a pin shape, in database units, is taken as connected to it
PIN_REACH = 20


class Targets:
    def __init__(self):
        self.failures = 0
        self.misses = []

    def result(self, passed, key, text):
        print(f"{'PASS' if passed else 'FAIL'} {key}: {text}")
        if not passed:
            self.failures += 1
            self.misses.append((key, text))


def read_tech(paths):
    """Routing layers from bottom to top, and each fixed via's lowest and highest routing layer."""
    order, via_layers = [], {}
    for path in paths:
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                elif words[0] == "TYPE" and words[1] == "ROUTING" and via is None and layer not in order:
                    order.append(layer)
                elif words[0] == "VIA" and len(words) >= 2 and words[1] != "RULE":
                    via = words[1]
                    via_layers[via] = []
                elif via and words[0] == "LAYER":
                    via_layers[via].append(words[1])
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    rank = {layer: index for index, layer in enumerate(order)}
    vias = {}
    for name, layers in via_layers.items():
        metals = sorted((l for l in layers if l in rank), key=rank.get)
        if metals:
            vias[name] = (metals[0], metals[-1])
    return order, vias


def def_sections(path, wanted):
    """Statements of the wanted DEF sections as word lists, with the section name."""
    section = None
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in wanted and len(words) >= 2:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise Fault(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, number, statement
                statement = []


def read_def_vias(statement, rank):
    """Lowest and highest routing layer of a via defined in the DEF."""
    layers = []
    for index, word in enumerate(statement):
        if word == "LAYERS":
            layers += statement[index + 1:index + 4]
        elif word == "RECT":
            layers.append(statement[index + 1])
    metals = sorted((l for l in layers if l in rank), key=rank.get)
    if not metals:
        raise ValueError("a via without routing layers")
    return metals[0], metals[-1]


def read_routes(words, vias):
    """Wires (layer, x0, y0, x1, y1), vias (lower, upper, x, y) and patch layers of one net's routing."""
    wires, cuts, patches = [], [], []
    index = 0
    layer = previous = None
    routing = False
    while index < len(words):
        word = words[index]
        if word == "+":
            option = words[index + 1]
            routing = option in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, previous = words[index + 2], None
                index += 3
            else:
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer, previous = words[index + 1], None
            index += 2
        elif word == "(":
            end = words.index(")", index)
            x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
            y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
            if previous is not None:
                if x != previous[0] and y != previous[1]:
                    raise ValueError(f"a diagonal wire on {layer}")
                wires.append((layer,) + previous + (x, y))
            previous = (x, y)
            index = end + 1
        elif word == "RECT":
            patches.append(layer)
            end = words.index(")", index)
            if end - index == 4:
                end = words.index(")", end + 1)
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            previous = (int(words[index + 2]), int(words[index + 3]))
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif word in ("TAPER", ";", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        elif word in vias:
            if previous is None:
                raise ValueError(f"via {word} without a point")
            lower, upper = vias[word]
            if layer == lower:
                layer = upper
            elif layer == upper:
                layer = lower
            else:
                raise ValueError(f"via {word} does not touch {layer}")
            cuts.append((lower, upper) + previous)
            index += 1
        else:
            raise ValueError(f"{word} is neither a via nor a routing keyword")
    return wires, cuts, patches


def transform(orient, width, height):
    """Map a cell's own coordinates to placed ones, as offsets from the placed lower left corner."""
    linear = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
              "E": (0, 1, -1, 0), "W": (0, -1, 1, 0), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}[orient]
    a, b, c, d = linear
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x, shift_y = min(x for x, _ in corners), min(y for _, y in corners)
    return lambda x, y: (a * x + b * y - shift_x, c * x + d * y - shift_y)


def box_of(points):
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


class Terminals:
    """Shapes and directions of the pins of instances and ports, in database units."""

    def __init__(self, design, macros):
        self.design, self.macros = design, macros
        self.dbu = design["dbu"]
        self.cache = {}

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.design["pins"]:
                raise Fault(f"net pin {pin} is not a port")
            return self.design["pins"][pin]["direction"]
        if instance not in self.design["components"]:
            raise Fault(f"net pin {plain(instance)}/{pin} is on no component")
        master = self.macros[self.design["components"][instance]["master"]]
        if pin not in master["pins"]:
            raise Fault(f"{plain(instance)} has no pin {pin}")
        return master["pins"][pin]["direction"]

    def shapes(self, instance, pin):
        key = (instance, pin)
        if key in self.cache:
            return self.cache[key]
        if instance == "PIN":
            port = self.design["pins"][pin]
            if port["placed"] is None or not port["shapes"]:
                raise ValueError(f"port {pin} has no placed shape")
            place = transform(port["orient"], 0, 0)
            shapes = []
            for layer, *box in port["shapes"]:
                corners = [place(box[0], box[1]), place(box[2], box[3])]
                x0, y0, x1, y1 = box_of(corners)
                px, py = port["placed"]
                shapes.append((layer, px + x0, py + y0, px + x1, py + y1))
        else:
            component = self.design["components"][instance]
            master = self.macros[component["master"]]
            if component["status"] is None:
                raise ValueError(f"{instance} is not placed")
            width, height = master["size"]
            place = transform(component["orient"], width, height)
            shapes = []
            for layer, *box in master["pins"][pin]["shapes"]:
                if layer.startswith("V"):
                    continue
                corners = [place(box[0], box[1]), place(box[2], box[3])]
                x0, y0, x1, y1 = box_of(corners)
                shapes.append((layer, component["x"] + x0 * self.dbu, component["y"] + y0 * self.dbu,
                               component["x"] + x1 * self.dbu, component["y"] + y1 * self.dbu))
            if not shapes:
                raise ValueError(f"{instance} pin {pin} has no shape")
        self.cache[key] = shapes
        return shapes

    def center(self, instance, pin):
        layer, x0, y0, x1, y1 = self.shapes(instance, pin)[0]
        return (x0 + x1) / 2, (y0 + y1) / 2


def scan_branch(wires, cuts, terminals, shapes, root, scan):
    """Routed length whose every terminal downstream of the driver is a scan terminal.

    Returns the length and the terminals that the routing does not join to the driver."""
    nodes = defaultdict(set)
    for layer, x0, y0, x1, y1 in wires:
        nodes[layer].update(((x0, y0), (x1, y1)))
    for lower, upper, x, y in cuts:
        nodes[lower].add((x, y))
        nodes[upper].add((x, y))

    # pins join the wire ends inside them and the wires that cross them
    attach = defaultdict(list)
    for terminal in terminals:
        for layer, x0, y0, x1, y1 in shapes[terminal]:
            x0, y0, x1, y1 = x0 - PIN_REACH, y0 - PIN_REACH, x1 + PIN_REACH, y1 + PIN_REACH
            for wire_layer, wx0, wy0, wx1, wy1 in wires:
                if wire_layer != layer:
                    continue
                low_x, high_x, low_y, high_y = min(wx0, wx1), max(wx0, wx1), min(wy0, wy1), max(wy0, wy1)
                if low_x <= x1 and x0 <= high_x and low_y <= y1 and y0 <= high_y:
                    point = (min(max((x0 + x1) / 2, low_x), high_x), min(max((y0 + y1) / 2, low_y), high_y))
                    nodes[layer].add(point)
            for point in nodes[layer]:
                if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                    attach[terminal].append((layer,) + point)

    edges = defaultdict(list)
    for layer, x0, y0, x1, y1 in wires:
        if x0 == x1:
            inner = sorted(p for p in nodes[layer] if p[0] == x0 and min(y0, y1) <= p[1] <= max(y0, y1))
        else:
            inner = sorted(p for p in nodes[layer] if p[1] == y0 and min(x0, x1) <= p[0] <= max(x0, x1))
        for first, second in zip(inner, inner[1:]):
            length = abs(second[0] - first[0]) + abs(second[1] - first[1])
            edges[(layer,) + first].append(((layer,) + second, length))
            edges[(layer,) + second].append(((layer,) + first, length))
    for lower, upper, x, y in cuts:
        edges[(lower, x, y)].append(((upper, x, y), 0))
        edges[(upper, x, y)].append(((lower, x, y), 0))
    for terminal, points in attach.items():
        for point in points:
            edges[terminal].append((point, 0))
            edges[point].append((terminal, 0))

    # depth first from the driver; a loop's closing edge is left out
    parent = {root: (None, 0)}
    order = [root]
    stack = [root]
    while stack:
        node = stack.pop()
        for neighbour, length in edges[node]:
            if neighbour not in parent:
                parent[neighbour] = (node, length)
                order.append(neighbour)
                stack.append(neighbour)
    has_scan, has_other = defaultdict(bool), defaultdict(bool)
    length = 0.0
    for node in reversed(order):
        if node in terminals and node != root:
            has_scan[node] |= node in scan
            has_other[node] |= node not in scan
        up, edge = parent[node]
        if up is None:
            continue
        if has_scan[node] and not has_other[node]:
            length += edge
        has_scan[up] |= has_scan[node]
        has_other[up] |= has_other[node]
    unjoined = [t for t in terminals if t != root and t not in parent]
    return length, unjoined


def buffer_like(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and memory LEF (repeat)")
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--misses", required=True, help="file for the missed targets, a key and a figure a line")
    args = parser.parse_args()

    targets = Targets()
    try:
        code = run(args, targets)
    except (OSError, Fault, CheckError, ValueError, IndexError, KeyError) as error:
        targets.result(False, "targets", f"cannot run: {error}")
        code = 1
    with open(args.misses, "w") as misses:
        for key, text in targets.misses:
            misses.write(f"{key:<18}{text}\n")
    return 1 if code or targets.failures else 0


def run(args, targets):
    macros = read_lef(args.lef)
    order, vias = read_tech(args.lef)
    if not order:
        raise Fault("no routing layers in the LEF files")
    rank = {layer: index for index, layer in enumerate(order)}
    design = read_def(args.def_file)
    described = read_description(args.chains)
    dbu = design["dbu"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    if unknown:
        raise Fault(f"{len(unknown)} masters without a LEF view, such as {unknown[0]}")

    # outline
    die = [v / dbu for v in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    corners = {(x / dbu, y / dbu) for x, y in design["die_points"]}
    rectangle = len(design["die_points"]) == 2 or corners == {(die[0], die[1]), (die[2], die[1]),
                                                                (die[2], die[3]), (die[0], die[3])}
    aspect = width / height
    targets.result(rectangle and abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
                   f"{'rectangle' if rectangle else f'polygon of {len(corners)} corners'} {width:.3f} x "
                   f"{height:.3f} um, width/height {aspect:.4f} against {ASPECT}")

    # utilization, which must round to the target's whole percent
    core = core_box(design, macros)
    if core is None:
        raise Fault("the layout has no rows, or no LEF size for their site")
    used, cell_area, free_area = utilization(design, macros, core)
    targets.result(abs(used - UTILIZATION) < 0.005, "utilization",
                   f"{used:.1%} ({cell_area:.0f} um2 of cells over {free_area:.0f} um2) against "
                   f"{UTILIZATION:.0%}, which the figure must round to")

    # threshold voltage mix
    counts = defaultdict(int)
    physical = defaultdict(int)
    for component in components.values():
        master = component["master"]
        if macros[master]["class"] == "BLOCK":
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            raise Fault(f"no threshold voltage in the cell name {master}")
        flavour = THRESHOLDS[match.group(1)]
        if physical_only(master) or master.startswith("TAPCELL"):
            physical[flavour] += 1
        else:
            counts[flavour] += 1
    logic = sum(counts.values())
    everything = logic + sum(physical.values())
    share = counts["SLVT"] / logic if logic else 1.0
    share_all = (counts["SLVT"] + physical["SLVT"]) / everything if everything else 1.0
    targets.result(logic > 0 and share <= SLVT_SHARE, "slvt_share",
                   f"{share:.1%} of {logic} cells without taps, filler and decap ({counts['SLVT']} SLVT, "
                   f"{counts['LVT']} LVT, {counts['RVT']} RVT); {share_all:.1%} of all {everything}")

    # scan chains from their description, each element found in the layout
    escaped = {plain(name): name for name in components}
    lengths = {chain: entry["flops"] for chain, entry in described.items()}
    missing = []
    for chain, entry in described.items():
        flops = sum(1 for kind, *_ in entry["elements"] if kind == "flop")
        if flops != entry["flops"] or len(entry["elements"]) != entry["flops"] + entry["lockups"]:
            missing.append(f"chain {chain} lists {flops} flops and {len(entry['elements'])} elements")
        for kind, name, _, _ in entry["elements"]:
            master = components.get(escaped.get(name), {}).get("master", "")
            if not master.startswith("SDF" if kind == "flop" else "DLL"):
                missing.append(f"{kind} {name} {'is ' + master if master else 'is not in the layout'}")
    traced = {int(port[8:-1]): length for port, length in trace_chains(design, macros).items()}
    differing = sorted(chain for chain in set(traced) | set(lengths) if traced.get(chain) != lengths.get(chain))
    spread = max(lengths.values()) - min(lengths.values())
    targets.result(len(described) == CHAINS and spread <= CHAIN_SPREAD and not missing and not differing,
                   "scan_chains",
                   f"{len(described)} chains of {min(lengths.values())} to {max(lengths.values())} flops described, "
                   f"{CHAINS} within {CHAIN_SPREAD} wanted; {len(missing)} described elements not found as such"
                   f"{' (' + '; '.join(missing[:3]) + ')' if missing else ''}; {len(traced)} chains traced in the "
                   f"layout, {len(differing)} not as described{' (chain ' + str(differing[0]) + ')' if differing else ''}")

    # memories
    blocks = {n: c for n, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    turned = sorted(f"{plain(n)} {c['orient']}" for n, c in blocks.items() if c["orient"] not in ORIENTATIONS)
    targets.result(bool(blocks) and not turned, "macro_orientation",
                   f"{len(blocks) - len(turned)} of {len(blocks)} memories in R0 or MY"
                   f"{', not ' + ', '.join(turned[:3]) if turned else ''}")

    # ports
    wrong_side, wrong_layer, unplaced = pin_faults(design)
    ports = sum(1 for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS"))
    faults = wrong_side + wrong_layer + [f"{name} (unplaced)" for name in unplaced]
    targets.result(not faults, "pin_sides",
                   f"{ports} ports, {len(wrong_side)} on the wrong side, {len(wrong_layer)} on the wrong layer, "
                   f"{len(unplaced)} unplaced{' (' + ', '.join(faults[:3]) + ')' if faults else ''}")

    # scan terminals: SI of the chain flops, D of the lockups, the scan outputs, and the input of every
    # buffer or inverter whose output reaches scan terminals alone
    scan = set()
    for entry in described.values():
        for kind, name, _, _ in entry["elements"]:
            scan.add((escaped.get(name, name), "SI" if kind == "flop" else "D"))
        scan.add(("PIN", entry["out"]))
    terminals = Terminals(design, macros)
    drivers, loads = {}, {}
    inputs = defaultdict(list)
    for net, connections in design["nets"].items():
        loads[net] = []
        for instance, pin in connections:
            direction = terminals.direction(instance, pin)
            if direction == ("INPUT" if instance == "PIN" else "OUTPUT"):
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
                inputs[instance].append((instance, pin))
    changed = True
    while changed:
        changed = False
        for net, (instance, _) in drivers.items():
            if instance == "PIN" or not buffer_like(components[instance]["master"]):
                continue
            if loads[net] and all(load in scan for load in loads[net]):
                for terminal in inputs[instance]:
                    if terminal not in scan:
                        scan.add(terminal)
                        changed = True
    scan_only = {net for net in loads if loads[net] and all(load in scan for load in loads[net])}

    # the scan_en tree is reported beside the share, not in it
    output_of = {instance: net for net, (instance, _) in drivers.items() if instance != "PIN"}
    enable_nets = set()
    stack = [net for net, connections in design["nets"].items() if ("PIN", "scan_en") in connections]
    while stack:
        net = stack.pop()
        if net in enable_nets:
            continue
        enable_nets.add(net)
        for instance, _ in loads[net]:
            if instance != "PIN" and buffer_like(components[instance]["master"]) and instance in output_of:
                stack.append(output_of[instance])
    shared = {net for net in loads if net not in scan_only and any(load in scan for load in loads[net])}

    # placed estimate: whole half perimeter of scan-only nets, and the way from each scan terminal of
    # a shared net to the nearest other pin of that net
    estimate = total_estimate = 0.0
    for net, connections in design["nets"].items():
        if len(connections) < 2:
            continue
        points = [terminals.center(*terminal) for terminal in connections]
        x0, y0, x1, y1 = box_of(points)
        total_estimate += (x1 - x0) + (y1 - y0)
        if net in scan_only:
            estimate += (x1 - x0) + (y1 - y0)
        elif net in shared:
            for terminal in connections:
                if terminal not in scan:
                    continue
                here = terminals.center(*terminal)
                estimate += min(abs(x - here[0]) + abs(y - here[1])
                                for other, (x, y) in zip(connections, points) if other != terminal)
    estimate_text = (f"placed estimate {estimate / dbu:.1f} um of {total_estimate / dbu:.1f} um half perimeter, "
                     f"{estimate / total_estimate:.2%}" if total_estimate else "no placed estimate")

    # routed wire by layer, and the scan share of it
    via_table = dict(vias)
    layer_length = defaultdict(float)
    layer_users = defaultdict(set)
    total = scan_length = enable_length = 0.0
    scan_branches = unjoined = 0
    examples = []
    for section, number, statement in def_sections(args.def_file, ("VIAS", "NETS")):
        if statement[0] != "-":
            raise Fault(f"{args.def_file}:{number}: unparsed {section} statement")
        if section == "VIAS":
            try:
                via_table[statement[1]] = read_def_vias(statement, rank)
            except ValueError as error:
                raise Fault(f"{args.def_file}:{number}: {error}")
            continue
        net = statement[1]
        index = 2
        while index < len(statement) and statement[index] == "(":
            index = statement.index(")", index) + 1
        try:
            wires, cuts, patches = read_routes(statement[index:], via_table)
        except (ValueError, IndexError) as error:
            raise Fault(f"{args.def_file}:{number}: unparsed routing of {plain(net)}: {error}")
        length = 0.0
        for layer, x0, y0, x1, y1 in wires:
            layer_length[layer] += abs(x1 - x0) + abs(y1 - y0)
            layer_users[layer].add(net)
            length += abs(x1 - x0) + abs(y1 - y0)
        for layer in patches:
            layer_users[layer].add(net)
        for lower, upper, _, _ in cuts:
            layer_users[lower].add(net)
            layer_users[upper].add(net)
        total += length
        if net in enable_nets:
            enable_length += length
        if (net in scan_only or net in shared) and not wires and not cuts:
            unjoined += len(design["nets"][net]) - 1
            examples.append(f"{plain(net)} unrouted")
        elif net in scan_only:
            scan_length += length
        elif net in shared:
            connections = design["nets"][net]
            shapes = {terminal: terminals.shapes(*terminal) for terminal in connections}
            branch, lost = scan_branch(wires, cuts, connections, shapes, drivers.get(net), scan)
            if net not in drivers:
                lost = list(connections)
            scan_length += branch
            scan_branches += 1
            if lost:
                unjoined += len(lost)
                examples.append(f"{plain(net)} {'/'.join(map(plain, lost[0]))}")

    # signal layers
    outside = sorted((layer for layer in layer_users if layer not in SIGNAL_LAYERS), key=rank.get)
    supply_users = {layer: sorted({n for n, use in design["special_layers"].get(layer, set())
                                   if use not in ("POWER", "GROUND")}) for layer in SUPPLY_ONLY_LAYERS}
    strangers = [f"{n} on {layer}" for layer, names in supply_users.items() for n in names]
    by_layer = ", ".join(f"{layer} {layer_length[layer] / dbu:.0f}" for layer in order if layer_length[layer])
    targets.result(total > 0 and not outside and not strangers, "signal_layers",
                   (f"signal wire in um: {by_layer}; " if total else "the layout has no routed signal wire; ")
                   + (f"{sum(len(layer_users[l]) for l in outside)} nets reach {', '.join(outside)}; " if outside
                      else "no signal wire or via beyond M7; ")
                   + (f"special nets other than supplies on {', '.join(strangers[:3])}" if strangers
                      else "M8 and M9 carry supplies alone"))

    # scan wirelength
    if total == 0:
        targets.result(False, "scan_wirelength", f"the layout has no routed signal wire; {estimate_text}")
    else:
        scan_share = scan_length / total
        targets.result(scan_share < SCAN_WIRE_SHARE and not unjoined, "scan_wirelength",
                       f"{scan_share:.2%} ({scan_length / dbu:.1f} um of {total / dbu:.1f} um routed; "
                       f"{len(scan_only)} scan-only nets, {scan_branches} branches of shared nets"
                       f"{f', {unjoined} pins not joined to their driver, such as {examples[0]}' if unjoined else ''})"
                       f" against {SCAN_WIRE_SHARE:.0%}; {estimate_text}; the scan_en tree, not counted, "
                       f"has {len(enable_nets)} nets and {enable_length / dbu:.1f} um, {enable_length / total:.2%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
