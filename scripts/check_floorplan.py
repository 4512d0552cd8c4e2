#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 0.56
UTILIZATION_FLOOR = 0.80
ASPECT = 1.2
ASPECT_TOLERANCE = 0.005
CHAINS = 24
CHAIN_SPREAD = 2
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
SIDE_LAYERS = {"west": "M6", "east": "M6"}
ORIENTATIONS = {"N": "R0", "FN": "MY"}
# rows shorter than this beside a memory get no tap cells
OPEN_GAP_MIN = 14.0


class Fault(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        in_pin = None
        pin_name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "class": words[0], "pin_boxes": [], "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    in_pin = pin_name = words[1]
                    macros[name]["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "shapes": []}
                elif name and pin_name and words[0] in ("DIRECTION", "USE"):
                    macros[name]["pins"][pin_name][words[0].lower()] = words[1]
                    if words[0] == "USE" and words[1] != "SIGNAL":
                        in_pin = None
                elif name and pin_name and words[0] == "LAYER":
                    layer = words[1]
                elif name and pin_name and words[0] == "RECT":
                    box = tuple(float(w) for w in words[1:5])
                    macros[name]["pins"][pin_name]["shapes"].append((layer,) + box)
                    if in_pin:
                        macros[name]["pin_boxes"].append(box)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin_name:
                        in_pin = pin_name = None
                    elif words[1] == name:
                        name = None
    return macros


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "special_layers": defaultdict(set),
              "net_layers": set(), "nets": {}}
    section = None
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                    design["die_points"] = list(zip(numbers[0::2], numbers[1::2]))
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step, words[2]))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            try:
                parse_statement(design, section, statement)
            except (ValueError, IndexError) as error:
                raise Fault(f"{path}:{number}: unparsed {section} statement: {' '.join(statement)[:120]} ({error})")
            statement = []
    for key in ("dbu", "die"):
        if key not in design:
            raise Fault(f"{path}: no {key.upper()} statement")
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        entry = {"master": master, "status": None}
        if "PLACED" in words or "FIXED" in words:
            at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            entry.update(status=words[at], x=float(words[at + 2]), y=float(words[at + 3]), orient=words[at + 5])
        design["components"][name] = entry
    elif section == "PINS":
        name = words[1]
        entry = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layers": [], "placed": None,
                 "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
                 "shapes": [], "orient": "N"}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
                corners = [float(w) for w in words[index + 2:index + 10] if re.match(r"^-?\d+$", w)]
                entry["shapes"].append((words[index + 1],) + tuple(corners[:4]))
            elif word in ("PLACED", "FIXED"):
                entry["placed"] = (float(words[index + 2]), float(words[index + 3]))
                entry["orient"] = words[index + 5]
        design["pins"][name] = entry
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT":
            numbers = [float(w) / design["dbu"] for w in words[words.index("RECT"):] if re.match(r"^-?\d+$", w)]
            kind = "partial" if "PARTIAL" in words else "soft" if "SOFT" in words else "hard"
            design["blockages"].append((numbers[0], numbers[1], numbers[2], numbers[3], kind))
    elif section == "SPECIALNETS":
        use = words[words.index("USE") + 1] if "USE" in words else None
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design["special_layers"][words[index + 1]].add((words[1], use))
    elif section == "NETS":
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["net_layers"].add(words[index + 1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, blockages):
    """True when hard placement blockages together cover the box."""
    box = tuple(round(v, 3) for v in box)
    blockages = [tuple(round(v, 3) for v in b[:4]) + (b[4],) for b in blockages]
    xs = sorted({box[0], box[2]} | {b[0] for b in blockages if box[0] < b[0] < box[2]}
                | {b[2] for b in blockages if box[0] < b[2] < box[2]})
    ys = sorted({box[1], box[3]} | {b[1] for b in blockages if box[1] < b[1] < box[3]}
                | {b[3] for b in blockages if box[1] < b[3] < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[4] == "hard" and b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in blockages):
                return False
    return True


def expected_side(port):
    if port.startswith(("ray_", "result_")):
        return "west", True
    if port.startswith("node_"):
        return "north", False
    if port.startswith("leaf_"):
        return "east", True
    return "south", False


def physical_only(master):
    return re.match(r"^(FILLER|DECAP)", master) is not None


def core_box(design, macros):
    """Core rectangle in microns from the rows, or None when the rows or their site are missing."""
    if not design["rows"]:
        return None
    site = macros.get(design["rows"][0][3])
    if not site or not site["size"]:
        return None
    dbu = design["dbu"]
    row_height = site["size"][1]
    return (min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
            max(r[2] for r in design["rows"]) / dbu, max(r[1] for r in design["rows"]) / dbu + row_height)


def utilization(design, macros, core):
    """Standard cells with buffers, clock tree and taps, without filler and decap, over the core less the memories."""
    cell_area = block_area = 0.0
    for component in design["components"].values():
        view = macros.get(component["master"])
        if not view:
            continue
        area = view["size"][0] * view["size"][1]
        if view["class"] == "BLOCK":
            block_area += area
        elif not physical_only(component["master"]):
            cell_area += area
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - block_area
    return cell_area / free_area, cell_area, free_area


def pin_faults(design):
    """Ports off their side or layer, and ports without a place."""
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    wrong_side, wrong_layer, unplaced = [], [], []
    for name, pin in sorted(design["pins"].items()):
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["placed"] is None:
            unplaced.append(name)
            continue
        x, y = pin["placed"][0] / dbu, pin["placed"][1] / dbu
        sides = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        side = min(sides, key=sides.get)
        want, lower_half = expected_side(re.sub(r"\[\d+\]$", "", name))
        if side != want or (lower_half and y > (die[1] + die[3]) / 2):
            wrong_side.append(f"{name} ({side})")
        layer = SIDE_LAYERS.get(want)
        if (layer and layer not in pin["layers"]) or any(l not in SIGNAL_LAYERS for l in pin["layers"]):
            wrong_layer.append(f"{name} ({','.join(pin['layers'])})")
    return wrong_side, wrong_layer, unplaced


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed rtu layout (DEF) and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", choices=["expected", "absent"], required=True,
                        help="whether the flow stitches scan chains before this layout")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        settings = read_config(args.config)
        design = read_def(args.def_file)
    except (OSError, Fault) as error:
        print(f"FAIL input: {error}")
        return 1

    check = Check()
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    check.result(not unknown, "masters", f"{len(unknown)} masters without a LEF view {unknown[:5]}")

    # outline
    aspect = die_width / die_height
    check.result(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, "aspect",
                 f"die {die_width:.3f} x {die_height:.3f} um, width/height {aspect:.4f} against {ASPECT}")

    # utilization: standard cells with buffers, clock tree and taps, without filler and decap,
    # over the core less the memories
    core = core_box(design, macros)
    if core is None:
        check.result(False, "rows", "the layout has no rows, or no LEF size for their site")
        return 1
    row_height = macros[design["rows"][0][3]]["size"][1]
    blocks = {n: c for n, c in components.items() if macros.get(c["master"], {}).get("class") == "BLOCK"}
    used, cell_area, free_area = utilization(design, macros, core)
    check.result(UTILIZATION_FLOOR * UTILIZATION <= used <= UTILIZATION, "utilization",
                 f"{used:.1%} ({cell_area:.0f} um2 of cells over {free_area:.0f} um2); "
                 f"the target {UTILIZATION:.0%} must not be passed before clock tree and repair, "
                 f"and less than {UTILIZATION_FLOOR * UTILIZATION:.1%} means the die is oversized")

    # memories: placed and fixed, R0 or MY, inside the core, apart, pins facing a channel
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    boxes = {}
    for name, component in sorted(blocks.items()):
        view = macros[component["master"]]
        if component["status"] != "FIXED":
            check.result(False, "macro", f"{name} is {component['status'] or 'unplaced'}, not FIXED")
            continue
        width, height = view["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        box = (x, y, x + width, y + height)
        boxes[name] = box
        orientation = ORIENTATIONS.get(component["orient"])
        check.result(orientation is not None, "macro orientation",
                     f"{name} is {component['orient']}, where only R0 (N) and MY (FN) keep the pins on a side edge")
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        check.result(inside, "macro placement", f"{name} at {box} lies {'inside' if inside else 'outside'} the core {core}")
        pin_left = all(b[0] < 0.5 for b in view["pin_boxes"])
        pin_right = all(b[2] > width - 0.5 for b in view["pin_boxes"])
        if orientation is None or not (pin_left or pin_right):
            continue
        pins_west = pin_left == (orientation == "R0")
        edge = box[0] if pins_west else box[2]
        strip = (edge - halo, box[1], edge, box[3]) if pins_west else (edge, box[1], edge + halo, box[3])
        blocked = halo > 0 and covered(strip, design["blockages"])
        check.result(blocked, "keep-out", f"{name}: {'a' if blocked else 'no'} {halo} um placement blockage "
                     f"along its {'west' if pins_west else 'east'} pin edge")
        rows_in_halo = [r for r in design["rows"]
                        if overlap(strip, (r[0] / dbu, r[1] / dbu, r[2] / dbu, r[1] / dbu + row_height))]
        check.result(not rows_in_halo, "keep-out", f"{name}: {len(rows_in_halo)} rows reach into the pin-edge halo")
        facing = (strip[0] - 1.0, box[1], strip[0], box[3]) if pins_west else (strip[2], box[1], strip[2] + 1.0, box[3])
        faces_channel = core[0] <= facing[0] and facing[2] <= core[2] and not any(
            overlap(facing, other) for other_name, other in boxes.items() if other_name != name)
        check.result(faces_channel, "pin edge", f"{name}: the pin edge faces {'a channel' if faces_channel else 'no channel'}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                check.result(False, "macro overlap", f"{first} overlaps {second}")
    for first in names:
        above = [n for n in names if n != first and abs(boxes[n][0] - boxes[first][0]) < 1e-6
                 and boxes[n][1] >= boxes[first][3] - 1e-6]
        if not above:
            continue
        upper = min(above, key=lambda n: boxes[n][1])
        gap = (boxes[first][0], boxes[first][3], boxes[first][2], boxes[upper][1])
        if len(blocks) == 12:
            # four lanes: the columns are spread, and each gap is open and tall enough for rows with taps
            blocked = any(b[4] == "hard" and overlap(gap, b[:4]) for b in design["blockages"])
            tall = gap[3] - gap[1] >= OPEN_GAP_MIN
            check.result(not blocked and tall, "keep-out",
                         f"the gap between {first} and {upper} is {gap[3] - gap[1]:.2f} um tall and "
                         f"{'blocked' if blocked else 'open'}, where four lanes need it open and at least {OPEN_GAP_MIN} um")
        elif gap[3] - gap[1] > 1e-6:
            blocked = covered(gap, design["blockages"])
            check.result(blocked, "keep-out",
                         f"the gap between {first} and {upper} is {'' if blocked else 'not '}blocked for placement")
    check.result(len(blocks) in (9, 12), "macro count", f"{len(blocks)} memories")

    # pins by side; west and east pins on M6 above the memories
    wrong_side, wrong_layer, unplaced = pin_faults(design)
    check.result(not unplaced, "pins", f"{len(unplaced)} pins unplaced {unplaced[:5]}")
    check.result(not wrong_side, "pin sides", f"{len(wrong_side)} pins on the wrong side {wrong_side[:5]}")
    check.result(not wrong_layer, "pin layers", f"{len(wrong_layer)} pins on the wrong layer {wrong_layer[:5]}")

    # routing layers: signals M1 to M7, and M8 and M9 for the supplies alone
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check.result(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], "routing layers",
                 f"the flow routes signals on {low} to {high}, within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    signal_wires = sorted(design["net_layers"] - set(SIGNAL_LAYERS) - {"VIA"} - {l for l in design["net_layers"] if l.startswith("V")})
    check.result(not signal_wires, "routing layers", f"signal wires on {signal_wires or 'no layer'} beyond M7")
    for layer in SUPPLY_ONLY_LAYERS:
        users = design["special_layers"].get(layer, set())
        only_supply = users and all(use in ("POWER", "GROUND") for _, use in users)
        check.result(bool(only_supply), "routing layers",
                     f"{layer} carries {sorted(n for n, _ in users) or 'nothing'}, which must be supplies alone")

    # scan chains: count and balance
    chains = trace_chains(design, macros)
    if args.chains == "absent":
        print(f"NOTE chains: not checked, the flow stitches no chains ({len(chains)} found)")
    else:
        lengths = sorted(chains.values())
        check.result(len(chains) == CHAINS, "scan chains", f"{len(chains)} chains from scan_in to scan_out, {CHAINS} wanted")
        spread = lengths[-1] - lengths[0] if lengths else None
        check.result(bool(lengths) and spread <= CHAIN_SPREAD, "scan chains",
                     f"lengths {lengths[0] if lengths else '-'} to {lengths[-1] if lengths else '-'}, "
                     f"within {CHAIN_SPREAD} of each other")

    print(f"{'FAIL' if check.failures else 'PASS'} {check.failures} failed")
    return 1 if check.failures else 0


def trace_chains(design, macros):
    """Chain lengths by scan_in port, from each SI pin to the next through buffers, inverters and lockup latches."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    masters = {n: c["master"] for n, c in design["components"].items()}

    def next_stop(start):
        # breadth first through buffers, inverters and latches to the next SI pin or scan output
        frontier, seen = [start], {start}
        while frontier:
            reached = []
            for net in frontier:
                connections = design["nets"].get(net, [])
                if any(i == "PIN" and p.startswith("scan_out") for i, p in connections):
                    return "end", net
                for instance, pin in connections:
                    if masters.get(instance, "").startswith("SDF") and pin == "SI":
                        return "flop", instance
                for instance, pin in connections:
                    master = masters.get(instance, "")
                    out = ("Y" if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A"
                           else "Q" if master.startswith("DLL") and pin == "D" else None)
                    following = pin_net.get((instance, out)) if out else None
                    if following and following not in seen:
                        seen.add(following)
                        reached.append(following)
            frontier = reached
        return None, None

    chains = {}
    for port in design["pins"]:
        if not port.startswith("scan_in"):
            continue
        net, length, visited = pin_net.get(("PIN", port)), 0, set()
        while net:
            kind, where = next_stop(net)
            if kind == "end":
                chains[port] = length
                break
            if kind != "flop" or where in visited:
                break
            visited.add(where)
            length += 1
            net = pin_net.get((where, "QN"))
    return chains


if __name__ == "__main__":
    sys.exit(main())
