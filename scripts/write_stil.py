#!/usr/bin/env python3
"""Write the scan chains and their test protocol in STIL (IEEE 1450) from the chain description."""

import argparse
import os
import re
import sys

from check_scan import CheckError, read_description

CHAIN_PORT = re.compile(r"scan_in\[(\d+)\]$")
# pins held in every test procedure, beside scan_en; the resets are active low
HELD = (("test_mode", "1"), ("trst_n", "0"), ("core_rst_n", "1"), ("fabric_rst_n", "1"), ("tck", "0"))
SCAN_CLOCKS = ("core_clk", "fabric_clk")


def read_periods(path):
    """Clock periods in ps that a mode file sets before it reads the clock definitions."""
    with open(path) as handle:
        found = dict(re.findall(r"^\s*set\s+(core|fabric|tck)_period\s+([0-9.]+)\s*$", handle.read(), re.M))
    if set(found) != {"core", "fabric", "tck"}:
        raise CheckError("%s sets the periods of %s, expected core, fabric and tck" % (path, sorted(found)))
    return {name: float(value) for name, value in found.items()}


def read_ports(path):
    """Ports of the netlist's top module in declaration order, one entry a bit."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+rtu\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError("%s has no module rtu" % path)
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        if direction == "inout":
            raise CheckError("%s: inout ports are not expected" % path)
        for name in names.split(","):
            name = name.strip()
            if high:
                step = 1 if int(high) >= int(low) else -1
                bits = ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + step, step)]
            else:
                bits = [name]
            ports.extend((bit, direction) for bit in bits)
    if not ports:
        raise CheckError("%s: module rtu has no ports" % path)
    return ports


def ns(picoseconds):
    return "'%gns'" % round(picoseconds / 1000.0, 6)


def group(names, indent):
    """A signal group expression, a few names a line."""
    quoted = ['"%s"' % name for name in names]
    lines = [" + ".join(quoted[start:start + 6]) for start in range(0, len(quoted), 6)]
    return "'" + (" +\n" + indent).join(lines) + "'"


def waveform_table(name, period, clocks):
    # inputs change at the start of the cycle, outputs are strobed before the clock rises, and the
    # clock is high for half the cycle, from a quarter to three quarters of it
    return [
        '   WaveformTable "%s" {' % name,
        "      Period %s;" % ns(period),
        "      Waveforms {",
        "         \"_pi\" { 01N { '0ns' D/U/N; } }",
        "         \"_po\" { LHTX { '0ns' X; %s L/H/T/X; } }" % ns(0.2 * period),
    ] + [
        "         \"%s\" { P { '0ns' D; %s U; %s D; } }" % (clock, ns(0.25 * period), ns(0.75 * period))
        for clock in clocks
    ] + ["      }", "   }"]


def held(scan_enable, clocks_off):
    values = list(HELD) + [("scan_en", scan_enable)] + [(clock, "0") for clock in clocks_off]
    return " ".join('"%s"=%s;' % pair for pair in values)


def domain_runs(elements):
    runs = []
    for kind, name, domain, _ in elements:
        if kind == "lockup":
            runs.append("lockup latch %s" % name)
        elif runs and runs[-1][0] == domain:
            runs[-1] = (domain, runs[-1][1] + 1)
        else:
            runs.append((domain, 1))
    return ", ".join(run if isinstance(run, str) else "%d cells of %s" % (run[1], run[0]) for run in runs)


def scan_chain(number, chain):
    flops = [element for element in chain["elements"] if element[0] == "flop"]
    clocks = sorted({domain.split(":")[0] for _, _, domain, _ in flops})
    lines = [
        "   // %s" % domain_runs(chain["elements"]),
        '   ScanChain "chain_%d" {' % number,
        "      ScanLength %d;" % len(flops),
        '      ScanIn "%s";' % chain["in"],
        '      ScanOut "%s";' % chain["out"],
        "      ScanInversion %d;" % chain["parity"],
        "      ScanMasterClock %s;" % " ".join('"%s"' % clock for clock in clocks),
        "      ScanCells",
    ]
    parity = 0
    previous = None
    for kind, name, domain, element_parity in chain["elements"]:
        if kind == "lockup":
            lines.append("         // lockup latch %s, clocked by %s, after %s" % (name, domain, previous))
            continue
        mark = "! " if element_parity != parity else "  "
        lines.append('         %s"%s"' % (mark, name))
        parity = element_parity
        previous = name
    lines[-1] += ";"
    lines.append("   }")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--netlist", required=True, help="final netlist, for the block's ports")
    parser.add_argument("--shift-sdc", required=True, help="mode file of scan shift")
    parser.add_argument("--capture-sdc", required=True, help="mode file of scan capture")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        chains = read_description(args.chains)
        ports = read_ports(args.netlist)
        shift = read_periods(args.shift_sdc)
        capture = read_periods(args.capture_sdc)
    except (CheckError, OSError, ValueError) as error:
        print("FAIL cannot write the STIL: %s" % error)
        return 1
    if shift["core"] != shift["fabric"]:
        print("FAIL %s shifts core_clk at %g ps and fabric_clk at %g ps; the chains need one shift clock"
              % (args.shift_sdc, shift["core"], shift["fabric"]))
        return 1

    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    scan_in = sorted((name for name in inputs if CHAIN_PORT.match(name)), key=lambda name: int(name[8:-1]))
    scan_out = ["scan_out[%s]" % name[8:-1] for name in scan_in]
    described = sorted(chains)
    if [chains[number]["in"] for number in described] != scan_in or \
            [chains[number]["out"] for number in described] != scan_out:
        print("FAIL the description's chains do not run from scan_in[i] to scan_out[i] for every scan input")
        return 1
    missing = [name for name in scan_out + [pin for pin, _ in HELD] + ["scan_en"] + list(SCAN_CLOCKS)
               if name not in inputs + outputs]
    if missing:
        print("FAIL the netlist lacks the ports %s" % ", ".join(missing))
        return 1

    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        '   Title "rtu scan chains and test protocol";',
        '   Source "%s, %s, %s";' % (os.path.basename(args.chains), args.shift_sdc, args.capture_sdc),
        "   Ann {* generated by scripts/write_stil.py from the scan chain description of the routed block and the",
        "          periods of the shift and capture modes; the file holds the protocol and no pattern *}",
        "   Ann {* scan cells are instances of the flat netlist, listed from scan input to scan output; '!' marks a",
        "          cell that holds the complement of the cell before it, and lockup latches are named in comments *}",
        "}",
        "",
        "Signals {",
    ]
    for name, direction in ports:
        kind = "In" if direction == "input" else "Out"
        if name in scan_in:
            lines.append('   "%s" %s { ScanIn; }' % (name, kind))
        elif name in scan_out:
            lines.append('   "%s" %s { ScanOut; }' % (name, kind))
        else:
            lines.append('   "%s" %s;' % (name, kind))
    lines += [
        "}",
        "",
        "SignalGroups {",
        '   "_pi" = %s;' % group(inputs, "      "),
        '   "_po" = %s;' % group(outputs, "      "),
        '   "_si" = %s { ScanIn; }' % group(scan_in, "      "),
        '   "_so" = %s { ScanOut; }' % group(scan_out, "      "),
        '   "_clocks" = %s;' % group(SCAN_CLOCKS, "      "),
        "}",
        "",
        "Timing {",
    ]
    lines += waveform_table("shift", shift["core"], SCAN_CLOCKS)
    lines += waveform_table("capture_core_clk", capture["core"], ["core_clk"])
    lines += waveform_table("capture_fabric_clk", capture["fabric"], ["fabric_clk"])
    lines += ["}", "", "ScanStructures {"]
    for number in described:
        lines += scan_chain(number, chains[number])
    lines += ["}", ""]

    # procedures: shift with both clocks in phase, capture one clock at its functional period
    pi_count, po_count, chain_count = len(inputs), len(outputs), len(scan_in)
    lines += [
        "Procedures {",
        '   "load_unload" {',
        '      W "shift";',
        "      F { %s }" % held("1", []),
        '      C { "_clocks"=00; "_po"=\\r%d X; }' % po_count,
        '      Shift { V { "_si"=\\r%d #; "_so"=\\r%d #; "_clocks"=PP; } }' % (chain_count, chain_count),
        "   }",
        '   "capture" {',
        '      W "capture_core_clk";',
        "      F { %s }" % held("0", SCAN_CLOCKS),
        '      "force_pi": V { "_pi"=\\r%d #; }' % pi_count,
        '      "measure_po": V { "_po"=\\r%d #; }' % po_count,
        "   }",
    ]
    for clock in SCAN_CLOCKS:
        others = [other for other in SCAN_CLOCKS if other != clock]
        lines += [
            '   "capture_%s" {' % clock,
            '      W "capture_%s";' % clock,
            "      F { %s }" % held("0", others),
            '      "force_pi": V { "_pi"=\\r%d #; }' % pi_count,
            '      "measure_po": V { "_po"=\\r%d #; }' % po_count,
            '      "pulse": V { "%s"=P; }' % clock,
            "   }",
        ]
    lines += [
        "}",
        "",
        "MacroDefs {",
        '   "test_setup" {',
        '      W "shift";',
        '      V { %s "_clocks"=00; }' % held("0", []),
        "   }",
        "}",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s: %d chains, %d cells, %d lockup latches, %d inputs, %d outputs" % (
        args.output, len(described), sum(chains[number]["flops"] for number in described),
        sum(chains[number]["lockups"] for number in described), len(inputs), len(outputs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
