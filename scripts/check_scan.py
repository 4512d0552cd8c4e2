#!/usr/bin/env python3
"""Check the scan chains of a placed or routed design against their description."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"pins": {}, "block": False, "size": (0.0, 0.0)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macro["block"] = True
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                macro["pins"][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not macros:
        raise CheckError("no cells in the LEF files")
    return macros


class Design:
    def __init__(self):
        self.masters = {}
        self.locations = {}
        self.ports = {}
        self.port_locations = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.routed_length = 0.0
        self.routed_nets = 0

    def connect(self, inst, pin, net):
        self.pins[(inst, pin)] = net
        self.nets[net].append((inst, pin))


def def_statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    design = Design()
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError("%s has no UNITS line" % path)
    scale = float(units.group(1))

    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name = plain(words[1])
        design.masters[name] = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                design.locations[name] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)

    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        name = plain(words[1])
        if "DIRECTION" in words:
            design.ports[name] = words[words.index("DIRECTION") + 1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                design.port_locations[name] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)

    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        net = plain(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            inst, pin = plain(words[index + 1]), plain(words[index + 2])
            if inst == "PIN":
                design.nets[net].append(("PIN", pin))
            else:
                design.connect(inst, pin, net)
            index += 4
        length = routed_length(words[index:]) / scale
        if length > 0:
            design.routed_nets += 1
            design.routed_length += length
    return design


def routed_length(words):
    length = 0.0
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            previous = None
            index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            point = words[index + 1:end]
            if previous is None:
                previous = (float(point[0]), float(point[1]))
            else:
                x = previous[0] if point[0] == "*" else float(point[0])
                y = previous[1] if point[1] == "*" else float(point[1])
                length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        index += 1
    return length


def verilog_names(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text


def expand_net(expression, widths):
    expression = expression.strip()
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", expression):
        return ["<const>"]
    if expression in widths:
        high, low = widths[expression]
        step = 1 if high >= low else -1
        return ["%s[%d]" % (expression, bit) for bit in range(high, low - step, -step)]
    return [expression]


def read_verilog(path):
    design = Design()
    text = verilog_names(read_text(path))
    widths = {}
    for kind, high, low, names in re.findall(
            r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in names.split(","):
            name = plain(name.strip())
            if high:
                widths[name] = (int(high), int(low))
            if kind != "wire":
                bits = expand_net(name, widths) if high else [name]
                for bit in bits:
                    design.ports[bit] = kind.upper()

    aliases = {}

    def find(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text):
        left_net = expand_net(left, widths)[0]
        right_net = expand_net(right, widths)[0]
        aliases[find(left_net)] = find(right_net)

    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        design.masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net == "":
                continue
            design.connect(name, pin, find(expand_net(net, widths)[0]))
    for port in design.ports:
        design.nets[find(port)].append(("PIN", port))
    return design


def kind_of(master, lef):
    cell = lef.get(master)
    if cell is not None and cell["block"]:
        return "macro"
    for kind, pattern in (("buffer", r"^(BUF|HB)"), ("inverter", r"^(INV|CKINV)"), ("gate", r"^ICG"),
                          ("flop", r"^(DFF|SDF)"), ("latch", r"^(DHL|DLL)"), ("tie", r"^TIE")):
        if re.match(pattern, master):
            return kind
    return "logic"


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.drivers = {}
        self.loads = defaultdict(list)
        missing = sorted({master for master in design.masters.values() if master not in lef})
        if missing:
            raise CheckError("cells missing from the LEF files: %s" % ", ".join(missing[:10]))
        for net, terminals in design.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    if design.ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = lef[design.masters[inst]]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
        self.clock_memo = {}
        self.source_memo = {}

    def kind(self, inst):
        return kind_of(self.design.masters[inst], self.lef)

    def inputs(self, inst):
        pins = self.lef[self.design.masters[inst]]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def net_of(self, inst, pin):
        return self.design.pins.get((inst, pin))

    def clock_pin(self, inst):
        for pin in self.inputs(inst):
            if "clk" in pin.lower():
                return pin
        return None

    def clock_root(self, net):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.clock_memo:
                port, memo_inverted = self.clock_memo[net]
                return port, memo_inverted != inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            inst, pin = driver
            if inst == "PIN":
                return pin, inverted
            kind = self.kind(inst)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.net_of(inst, self.inputs(inst)[0])
            elif kind == "gate":
                net = self.net_of(inst, "CLK")
            else:
                return "%s/%s" % (inst, pin), inverted
        return None, inverted

    def domain(self, inst):
        pin = self.clock_pin(inst)
        port, inverted = self.clock_root(self.net_of(inst, pin)) if pin else (None, False)
        if port is None:
            return None
        falling = re.match(r"^(DFFL|SDFL)", self.design.masters[inst]) is not None
        return port + (":fall" if falling != inverted else "")

    def sources(self, start):
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in self.source_memo:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                self.source_memo[net] = frozenset()
                stack.pop()
                continue
            inst = driver[0]
            if self.kind(inst) in ("flop", "latch", "macro", "gate"):
                pin = self.clock_pin(inst)
                port = self.clock_root(self.net_of(inst, pin))[0] if pin else None
                self.source_memo[net] = frozenset([port] if port else [])
                stack.pop()
                continue
            visiting.add(net)
            found = set()
            pending = False
            for pin in self.inputs(inst):
                source = self.net_of(inst, pin)
                if source is None:
                    continue
                if source in self.source_memo:
                    found |= self.source_memo[source]
                elif source not in visiting:
                    stack.append(source)
                    pending = True
            if not pending:
                self.source_memo[net] = frozenset(found)
                stack.pop()
        return self.source_memo[start]

    def scan_successor(self, net):
        """Scan element reached from a net through buffers and inverters."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                kind = self.kind(inst)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", inst, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("lockup", inst, inverted))
                elif kind in ("buffer", "inverter"):
                    output = [p for p, d in self.lef[self.design.masters[inst]]["pins"].items() if d == "OUTPUT"]
                    following = self.net_of(inst, output[0])
                    if following is not None:
                        stack.append((following, inverted ^ (kind == "inverter")))
        return found


def read_description(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7:
            current = int(words[1])
            if current in chains:
                raise CheckError("%s:%d: chain %d described twice" % (path, number, current))
            chains[current] = {"in": words[2], "out": words[3], "flops": int(words[4]),
                               "lockups": int(words[5]), "parity": int(words[6]), "elements": []}
        elif len(words) == 6 and current is not None and words[2] in ("flop", "lockup"):
            chain, position = int(words[0]), int(words[1])
            if chain != current or position != len(chains[current]["elements"]):
                raise CheckError("%s:%d: element out of order" % (path, number))
            chains[current]["elements"].append((words[2], words[3], words[4], int(words[5])))
        else:
            raise CheckError("%s:%d: line not understood: %s" % (path, number, line))
    if not chains:
        raise CheckError("%s describes no chain" % path)
    return chains


def trace_chain(netlist, chain):
    design = netlist.design
    port = "scan_in[%d]" % chain
    net = next((net for net, terminals in design.nets.items() if ("PIN", port) in terminals), None)
    if net is None:
        raise CheckError("%s is not connected" % port)
    elements = []
    parity = 0
    seen = set()
    while True:
        found = netlist.scan_successor(net)
        if len(found) != 1:
            where = elements[-1][1] if elements else port
            names = ", ".join(name for _, name, _ in found) or "nothing"
            raise CheckError("chain %d: after %s the scan path reaches %s" % (chain, where, names))
        kind, name, inverted = found[0]
        parity ^= inverted
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                raise CheckError("chain %d ends on %s" % (chain, name))
            return elements, parity
        if name in seen:
            raise CheckError("chain %d loops at %s" % (chain, name))
        seen.add(name)
        elements.append((kind, name, parity))
        if kind == "flop":
            net = netlist.net_of(name, "QN")
            parity ^= 1
        else:
            net = netlist.net_of(name, "Q")
        if net is None:
            raise CheckError("chain %d: %s drives nothing" % (chain, name))


def scan_enable_tree(netlist, port):
    """Loads reached from the enable port through buffers and inverters, with their polarity."""
    design = netlist.design
    start = next((net for net, terminals in design.nets.items() if ("PIN", port) in terminals), None)
    if start is None:
        return None, [], 0
    reached = {}
    fanouts = []
    depth = 0
    level = [(start, 0, False)]
    while level:
        net, distance, inverted = level.pop()
        loads = netlist.loads.get(net, [])
        fanouts.append((len(loads), net))
        depth = max(depth, distance)
        for inst, pin in loads:
            kind = netlist.kind(inst) if inst != "PIN" else "port"
            if kind in ("buffer", "inverter"):
                output = [p for p, d in netlist.lef[design.masters[inst]]["pins"].items() if d == "OUTPUT"]
                level.append((netlist.net_of(inst, output[0]), distance + 1, inverted ^ (kind == "inverter")))
            else:
                reached[(inst, pin)] = inverted
    return reached, fanouts, depth


def center(design, lef, inst):
    x, y = design.locations[inst]
    width, height = lef[design.masters[inst]]["size"]
    return x + width / 2.0, y + height / 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="scan chain description")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="placed or routed DEF")
    layout.add_argument("--verilog", help="flat gate-level netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--chain-count", type=int, default=24)
    parser.add_argument("--max-spread", type=int, default=2, help="longest less shortest chain, in flops")
    parser.add_argument("--exempt", action="append", default=None,
                        help="name pattern of unscanned flops (repeat); default: TAP, reset synchronizers and AHB data-phase registers")
    parser.add_argument("--scan-en-max-fanout", type=int, default=100,
                        help="most loads on one net of the scan_en tree; 0 leaves the tree unchecked")
    parser.add_argument("--max-wire-share", type=float, default=4.0,
                        help="scan connections, in percent of the routed wirelength")
    args = parser.parse_args()
    exempt = args.exempt or ["u_tap[./]*", "u_core_reset[./]*", "*reset_sync[./]*", "u_ahb_regs[./]phase_valid*",
                             "u_ahb_regs[./]ready_q*", "u_ahb_regs[./]error_q*"]

    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 40:
            print("FAIL " + message)
        elif len(failures) == 41:
            print("FAIL ... further failures are counted only")

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file) if args.def_file else read_verilog(args.verilog)
        netlist = Netlist(design, lef)
        described = read_description(args.chains)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("FAIL cannot run: %s" % error)
        return 1

    # chain count
    scan_inputs = sorted((port for port in design.ports if re.fullmatch(r"scan_in\[\d+\]", port)),
                         key=lambda port: int(port[8:-1]))
    if len(scan_inputs) != args.chain_count:
        fail("%d scan_in ports, expected %d" % (len(scan_inputs), args.chain_count))
    if sorted(described) != list(range(args.chain_count)):
        fail("description holds chains %s, expected 0 to %d" % (sorted(described), args.chain_count - 1))

    # trace and compare
    traced = {}
    for chain in range(len(scan_inputs)):
        try:
            elements, parity = trace_chain(netlist, chain)
        except CheckError as error:
            fail(str(error))
            continue
        traced[chain] = elements
        entry = described.get(chain)
        if entry is None:
            continue
        if entry["in"] != "scan_in[%d]" % chain or entry["out"] != "scan_out[%d]" % chain:
            fail("chain %d: described ports %s %s" % (chain, entry["in"], entry["out"]))
        flops = sum(1 for kind, _, _ in elements if kind == "flop")
        lockups = len(elements) - flops
        if (entry["flops"], entry["lockups"], entry["parity"]) != (flops, lockups, parity):
            fail("chain %d: described %d flops, %d lockups, parity %d; traced %d, %d, %d" % (
                chain, entry["flops"], entry["lockups"], entry["parity"], flops, lockups, parity))
        for position, (element, expected) in enumerate(zip(elements, entry["elements"])):
            kind, name, element_parity = element
            domain = netlist.domain(name)
            if (kind, name, element_parity) != (expected[0], expected[1], expected[3]) or domain != expected[2]:
                fail("chain %d position %d: traced %s %s %s %d, described %s" % (
                    chain, position, kind, name, domain, element_parity, " ".join(map(str, expected))))
                break
        if len(elements) != len(entry["elements"]):
            fail("chain %d: traced %d elements, described %d" % (chain, len(elements), len(entry["elements"])))

    # balance
    lengths = {chain: sum(1 for kind, _, _ in elements if kind == "flop") for chain, elements in traced.items()}
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        print("chains: %d traced, %d to %d flops" % (len(lengths), min(lengths.values()), max(lengths.values())))
        if spread > args.max_spread:
            fail("chain lengths spread by %d flops" % spread)

    # coverage
    placed_in = defaultdict(list)
    for chain, elements in traced.items():
        for kind, name, _ in elements:
            if kind == "flop":
                placed_in[name].append(chain)
    flops = [name for name in design.masters if netlist.kind(name) == "flop"]
    exempt_flops = [name for name in flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in exempt)]
    scanned = 0
    for name in flops:
        if name in exempt_flops:
            if name in placed_in:
                fail("exempt flop %s is in chain %d" % (name, placed_in[name][0]))
            continue
        if not design.masters[name].startswith("SDF"):
            fail("flop %s (%s) is not a scan flop" % (name, design.masters[name]))
        elif len(placed_in.get(name, [])) != 1:
            fail("flop %s is in %d chains" % (name, len(placed_in.get(name, []))))
        else:
            scanned += 1
    print("flops: %d scanned, %d exempt" % (scanned, len(exempt_flops)))

    # clock domains and lockup latches
    changes = 0
    for chain, elements in traced.items():
        previous = None
        latches = []
        for kind, name, _ in elements:
            if kind == "lockup":
                latches.append(name)
                continue
            domain = netlist.domain(name)
            if domain is None or "/" in domain:
                fail("chain %d: clock of %s reaches no clock port" % (chain, name))
            if previous is not None and netlist.domain(previous) != domain:
                launch = netlist.domain(previous)
                port = launch.split(":")[0]
                good = []
                for latch in latches:
                    latch_port, inverted = netlist.clock_root(netlist.net_of(latch, "CLK"))
                    open_low = design.masters[latch].startswith("DLL")
                    if latch_port == port and open_low ^ inverted ^ launch.endswith(":fall"):
                        good.append(latch)
                if not good:
                    fail("chain %d: %s (%s) to %s (%s) without a lockup latch closed at the launching edge" % (
                        chain, previous, launch, name, domain))
                changes += 1
            previous = name
            latches = []
    print("clock domain changes: %d" % changes)

    # chain ends
    for chain, elements in traced.items():
        last = [name for kind, name, _ in elements if kind == "flop"]
        if not last:
            fail("chain %d holds no flop" % chain)
            continue
        port = (netlist.domain(last[-1]) or "").split(":")[0]
        data = netlist.net_of(last[-1], "D")
        foreign = sorted(source for source in netlist.sources(data) if source != port) if data else []
        if foreign:
            fail("chain %d ends on %s, which receives data from %s" % (chain, last[-1], ", ".join(foreign)))

    # scan enable
    reached, fanouts, depth = scan_enable_tree(netlist, "scan_en")
    if reached is None:
        fail("scan_en is not connected")
    else:
        for name in design.masters:
            kind = netlist.kind(name)
            if (kind == "flop" and design.masters[name].startswith("SDF")) or kind == "gate":
                if reached.get((name, "SE"), True):
                    fail("%s SE does not follow scan_en through buffers and inverter pairs" % name)
        widest, widest_net = max(fanouts)
        print("scan_en: %d nets, depth %d, widest net %s with %d loads" % (len(fanouts), depth, widest_net, widest))
        if args.scan_en_max_fanout and widest > args.scan_en_max_fanout:
            fail("scan_en net %s drives %d loads, more than %d" % (widest_net, widest, args.scan_en_max_fanout))

    # scan wiring
    # A scan input adds at most the way to the nearest other pin of its net,
    # because the net's tree already reaches that pin.
    if not args.def_file or not all(name in design.locations for name in design.masters):
        print("scan wiring: not checked, the design has no placement")
    elif traced:
        def where(terminal):
            inst, pin = terminal
            return design.port_locations.get(pin) if inst == "PIN" else center(design, lef, inst)

        scan_length = 0.0
        scan_pins = [(name, "SI" if kind == "flop" else "D")
                     for elements in traced.values() for kind, name, _ in elements]
        scan_pins += [("PIN", "scan_out[%d]" % chain) for chain in traced]
        for terminal in scan_pins:
            net = design.pins.get(terminal) if terminal[0] != "PIN" else next(
                (net for net, terminals in design.nets.items() if terminal in terminals), None)
            here = where(terminal)
            others = [where(other) for other in design.nets.get(net, []) if other != terminal]
            others = [point for point in others if point is not None]
            if here is None or not others:
                fail("scan wiring: %s %s has no placed neighbour" % terminal)
                continue
            scan_length += min(abs(x - here[0]) + abs(y - here[1]) for x, y in others)
        if design.routed_length > 0:
            share = 100.0 * scan_length / design.routed_length
            print("scan wiring: %.0f um added for scan, %.2f%% of %.0f um routed" % (
                scan_length, share, design.routed_length))
            if share >= args.max_wire_share:
                fail("scan connections take %.2f%% of the routed wirelength" % share)
        else:
            print("scan wiring: %.0f um added for scan; the layout is not routed, so its share "
                  "is not checked" % scan_length)

    if failures:
        print("scan check FAILED: %d failures" % len(failures))
        return 1
    print("scan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
