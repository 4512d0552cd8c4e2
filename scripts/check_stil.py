#!/usr/bin/env python3
"""Read a STIL scan description back and compare it with the chain description and the netlist."""

import argparse
import re
import sys

from check_scan import CheckError, Netlist, read_description, read_lef, read_verilog, trace_chain
from write_stil import read_periods

TOKEN = re.compile(r"""(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<annotation>\{\*.*?\*\})|(?P<string>"[^"]*")|"""
                   r"""(?P<expression>'[^']*')|(?P<mark>[{};=!:])|(?P<word>[^\s{};="'!:]+)|(?P<space>\s+)|(?P<other>.)""",
                   re.S)
LOCKUP = re.compile(r"//\s*lockup latch (\S+),")
# pin values that every procedure holds, with scan_en as the procedure needs it
HELD = {"test_mode": "1", "trst_n": "0", "core_rst_n": "1", "fabric_rst_n": "1", "tck": "0"}


class Statement:
    def __init__(self, words):
        self.words = words
        self.block = None

    @property
    def keyword(self):
        texts = [text for kind, text in self.words if kind not in ("comment", "annotation")]
        return texts[0] if texts else None

    def values(self):
        return [text for kind, text in self.words if kind not in ("comment", "annotation")][1:]

    def find(self, keyword, name=None):
        found = []
        for statement in self.block or []:
            if statement.keyword == keyword and (name is None or statement.values()[:1] == ['"%s"' % name]):
                found.append(statement)
        return found


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise CheckError("character %r at offset %d is not STIL" % (match.group(), match.start()))
        yield kind, match.group()


def parse(text):
    stream = list(tokens(text))
    position = 0

    def block():
        nonlocal position
        statements = []
        words = []
        while position < len(stream):
            kind, text = stream[position]
            position += 1
            if text == "}" and kind == "mark":
                if any(kind != "comment" for kind, _ in words):
                    raise CheckError("statement %s is not closed" % " ".join(text for _, text in words))
                return statements
            if kind == "mark" and text == ";":
                statements.append(Statement(words))
                words = []
            elif kind == "mark" and text == "{":
                statement = Statement(words)
                statement.block = block()
                statements.append(statement)
                words = []
            elif kind == "mark" and text == ":" and words and words[-1][0] == "string":
                words = words[:-1]
            elif kind == "annotation" and words and words[-1][1] == "Ann":
                words.append((kind, text))
                statements.append(Statement(words))
                words = []
            else:
                words.append((kind, text))
        if any(kind != "comment" for kind, _ in words):
            raise CheckError("the file ends inside a statement")
        return statements

    top = Statement([("word", "file")])
    top.block = block()
    if position < len(stream):
        raise CheckError("a '}' closes more blocks than were opened")
    return top


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def only(statement, keyword, name=None):
    found = statement.find(keyword, name)
    if len(found) != 1:
        label = keyword if name is None else '%s "%s"' % (keyword, name)
        raise CheckError("%d %s statements where one is expected" % (len(found), label))
    return found[0]


def chain_of(statement):
    """Cells with the parity that their '!' marks give, lockup latches with the cells before them."""
    fields = {}
    cells = []
    lockups = []
    for item in statement.block:
        keyword = item.keyword
        if keyword == "ScanCells":
            invert = False
            parity = 0
            for kind, text in item.words[1:]:
                if kind == "comment":
                    match = LOCKUP.match(text)
                    if match:
                        lockups.append((match.group(1), len(cells)))
                elif kind == "mark" and text == "!":
                    invert = not invert
                elif kind == "string":
                    parity ^= invert
                    cells.append((unquote(text), int(parity)))
                    invert = False
                else:
                    raise CheckError("ScanCells holds %r" % text)
        elif keyword is not None:
            fields[keyword] = [unquote(value) for value in item.values()]
    for keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
        if len(fields.get(keyword, [])) != 1:
            raise CheckError("%s has no single %s" % (statement.values()[0], keyword))
    return {"length": int(fields["ScanLength"][0]), "in": fields["ScanIn"][0], "out": fields["ScanOut"][0],
            "inversion": int(fields["ScanInversion"][0]), "clocks": fields.get("ScanMasterClock", []),
            "cells": cells, "lockups": lockups}


def period_of(timing, table):
    statement = only(only(timing, "WaveformTable", table), "Period")
    match = re.fullmatch(r"'([0-9.]+)ns'", statement.values()[0])
    if not match:
        raise CheckError("WaveformTable %s has the period %s" % (table, statement.values()[0]))
    return float(match.group(1)) * 1000.0


def assignments(words):
    texts = [text for kind, text in words if kind not in ("comment", "annotation")]
    found = {}
    for index in range(1, len(texts) - 1):
        if texts[index] == "=":
            found[unquote(texts[index - 1])] = texts[index + 1]
    return found


def protocol(stil, shift, capture, fail):
    """Periods and the pins that each procedure holds."""
    timing = only(stil, "Timing")
    for table, expected in (("shift", shift["core"]), ("capture_core_clk", capture["core"]),
                            ("capture_fabric_clk", capture["fabric"])):
        period = period_of(timing, table)
        if abs(period - expected) > 1e-6:
            fail("WaveformTable %s has a period of %g ps, the mode file %g ps" % (table, period, expected))
    procedures = only(stil, "Procedures")
    for name, scan_enable in (("load_unload", "1"), ("capture", "0"), ("capture_core_clk", "0"),
                              ("capture_fabric_clk", "0")):
        procedure = only(procedures, '"%s"' % name)
        fixed = {}
        for statement in procedure.find("F"):
            for item in statement.block or []:
                fixed.update(assignments(item.words))
        expected = dict(HELD, scan_en=scan_enable)
        wrong = sorted(pin for pin, value in expected.items() if fixed.get(pin) != value)
        if wrong:
            fail("procedure %s does not hold %s" % (name, ", ".join("%s=%s" % (pin, expected[pin]) for pin in wrong)))
    if not only(procedures, '"load_unload"').find("Shift"):
        fail("procedure load_unload has no Shift block")
    only(only(stil, "MacroDefs"), '"test_setup"')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--shift-sdc", required=True, help="mode file of scan shift")
    parser.add_argument("--capture-sdc", required=True, help="mode file of scan capture")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 40:
            print("FAIL " + message)

    try:
        with open(args.stil) as handle:
            text = handle.read()
        if not re.match(r"STIL\s+1\.0\s*;", text):
            raise CheckError("%s does not open with 'STIL 1.0;'" % args.stil)
        stil = parse(text)
        described = read_description(args.chains)
        netlist = Netlist(read_verilog(args.netlist), read_lef(args.lef))
        protocol(stil, read_periods(args.shift_sdc), read_periods(args.capture_sdc), fail)
        signals = only(stil, "Signals")
        chains = {}
        for statement in only(stil, "ScanStructures").find("ScanChain"):
            chain = chain_of(statement)
            match = re.fullmatch(r"scan_in\[(\d+)\]", chain["in"])
            if not match:
                raise CheckError("%s starts at %s" % (statement.values()[0], chain["in"]))
            chains[int(match.group(1))] = chain
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("FAIL cannot read back: %s" % error)
        return 1

    if sorted(chains) != sorted(described):
        fail("the STIL holds chains %s, the description %s" % (sorted(chains), sorted(described)))
    for number in sorted(chains):
        chain = chains[number]
        for port, attribute in ((chain["in"], "ScanIn"), (chain["out"], "ScanOut")):
            declared = signals.find('"%s"' % port)
            if len(declared) != 1 or not declared[0].block or declared[0].block[0].keyword != attribute:
                fail("chain %d: %s is not declared with %s" % (number, port, attribute))
        if chain["length"] != len(chain["cells"]):
            fail("chain %d: ScanLength %d for %d cells" % (number, chain["length"], len(chain["cells"])))
        sources = {}
        entry = described.get(number)
        if entry is not None:
            elements = [(kind, name, parity) for kind, name, _, parity in entry["elements"]]
            sources["description"] = (entry["in"], entry["out"], elements, entry["parity"])
        try:
            traced, parity = trace_chain(netlist, number)
            sources["netlist"] = ("scan_in[%d]" % number, "scan_out[%d]" % number, traced, parity)
        except CheckError as error:
            fail("chain %d: %s" % (number, error))
        for source, (scan_in, scan_out, elements, output_parity) in sources.items():
            cells = [(name, parity) for kind, name, parity in elements if kind == "flop"]
            lockups = []
            count = 0
            for kind, name, _ in elements:
                if kind == "flop":
                    count += 1
                else:
                    lockups.append((name, count))
            if (chain["in"], chain["out"]) != (scan_in, scan_out):
                fail("chain %d runs from %s to %s, in the %s from %s to %s" % (
                    number, chain["in"], chain["out"], source, scan_in, scan_out))
            if chain["inversion"] != output_parity:
                fail("chain %d: ScanInversion %d, the %s's output parity %d" % (
                    number, chain["inversion"], source, output_parity))
            if len(chain["cells"]) != len(cells):
                fail("chain %d: %d cells, %d in the %s" % (number, len(chain["cells"]), len(cells), source))
            for position, (written, expected) in enumerate(zip(chain["cells"], cells)):
                if written != expected:
                    fail("chain %d cell %d: %s with parity %d, in the %s %s with parity %d" % (
                        number, position, written[0], written[1], source, expected[0], expected[1]))
                    break
            if chain["lockups"] != lockups:
                fail("chain %d: lockup latches %s, in the %s %s" % (number, chain["lockups"], source, lockups))
        last = chain["cells"][-1][0] if chain["cells"] else None
        domain = netlist.domain(last) if last in netlist.design.masters else None
        if domain != "core_clk":
            fail("chain %d ends on %s, clocked by %s rather than core_clk" % (number, last, domain))
        print("chain %d: %s to %s, %d cells, %d lockup latches, inversion %d, clocks %s" % (
            number, chain["in"], chain["out"], len(chain["cells"]), len(chain["lockups"]), chain["inversion"],
            " ".join(chain["clocks"])))

    if failures:
        print("STIL read-back FAILED: %d failures" % len(failures))
        return 1
    print("STIL read-back passed: %d chains, %d cells and %d lockup latches as the description and the netlist give them"
          % (len(chains), sum(len(chain["cells"]) for chain in chains.values()),
             sum(len(chain["lockups"]) for chain in chains.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
