#!/usr/bin/env python3
"""Shift-mode simulation of a gate-level netlist through every scan chain."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_description(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 7:
                chains[int(words[1])] = {"flops": int(words[4]), "parity": int(words[6]), "elements": []}
            elif len(words) == 6 and words[2] in ("flop", "lockup") and int(words[0]) in chains:
                chains[int(words[0])]["elements"].append((words[2], words[3], words[4], int(words[5])))
            else:
                raise ValueError("%s:%d: line not understood" % (path, number))
    if not chains:
        raise ValueError("%s describes no chain" % path)
    return chains


def read_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = []
        for direction, high, low, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            for port in names.split(","):
                width = abs(int(high) - int(low)) + 1 if high else 0
                ports.append((direction, port.strip(), width))
        if any(port == "scan_in" for _, port, _ in ports):
            suffixes = sorted(set(re.findall(r"\b\w+_ASAP7_75t_(\w+)\s", body)))
            physical = sorted(set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;", body, re.M)))
            return name, ports, suffixes, physical
    raise ValueError("%s has no module with a scan_in port" % netlist)


def cell_models(paths, suffixes, folder):
    """Run-time copies of the kit's models, one set of modules for each threshold flavour."""
    written = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = set(re.findall(r"\bmodule\s+\w+_ASAP7_75t_(\w+)\b", text))
        if len(found) != 1:
            raise ValueError("%s: expected cells of one flavour, found %s" % (path, sorted(found)))
        source = found.pop()
        for suffix in suffixes:
            copy = os.path.join(folder, "%s.%s.v" % (os.path.basename(path).rsplit(".", 1)[0], suffix))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_%s\b" % source, "_ASAP7_75t_" + suffix, text))
            written.append(copy)
    return written


def escaped(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def testbench(top, ports, chains, period, seed):
    count = len(chains)
    longest = max(chain["flops"] for chain in chains.values())
    flush = 2 * longest + 4
    load = longest
    unload = longest + 2
    cycles = flush + load + unload
    generator = random.Random(seed)
    streams = []
    for index in range(count):
        bits = [(cycle // 2) % 2 for cycle in range(flush)]
        bits += [generator.randint(0, 1) for _ in range(load + unload)]
        streams.append(bits)
    clocks = sorted({element[2].split(":")[0] for chain in chains.values() for element in chain["elements"]})

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, port, width in ports:
        bus = "[%d:0] " % (width - 1) if width else ""
        if direction == "input":
            lines.append("  logic %s%s;" % (bus, escaped(port)))
        else:
            lines.append("  wire %s%s;" % (bus, escaped(port)))
        connections.append(".%s(%s)" % (escaped(port), escaped(port)))
    lines.append("  %s dut (%s);" % (escaped(top), ", ".join(connections)))
    lines.append("  localparam int CHAINS = %d;" % count)
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  int length [CHAINS] = '{%s};" % ", ".join(str(chains[i]["flops"]) for i in range(count)))
    lines.append("  bit parity [CHAINS] = '{%s};" % ", ".join(str(chains[i]["parity"]) for i in range(count)))
    lines.append("  bit [CYCLES-1:0] stream [CHAINS];")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append("")
    lines.append("  task automatic expect_state(input int chain, input int position, input logic qn, input bit state);")
    lines.append("    checked++;")
    lines.append("    if (qn !== !state) begin")
    lines.append("      errors++;")
    lines.append("      if (errors < 20) $display(\"chain %0d position %0d holds QN %b, expected %b\", chain, position, qn, !state);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    for index in range(count):
        value = "".join(str(bit) for bit in reversed(streams[index]))
        lines.append("    stream[%d] = %d'b%s;" % (index, cycles, value))
    for direction, port, width in ports:
        if direction != "input":
            continue
        if port in clocks:
            value = "1'b0"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append("    %s = %s;" % (escaped(port), value))
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];")
    lines.append("      #%g;" % (period * 0.4))
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          checked++;")
    lines.append("          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ parity[chain])) begin")
    lines.append("            errors++;")
    lines.append("            if (errors < 20) $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,")
    lines.append("                                     scan_out[chain], stream[chain][cycle - length[chain]] ^ parity[chain]);")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      if (cycle == %d) states();" % (flush + load))
    lines.append("      #%g;" % (period * 0.1))
    for clock in clocks:
        lines.append("      %s = 1'b1;" % escaped(clock))
    lines.append("      #%g;" % (period * 0.5))
    for clock in clocks:
        lines.append("      %s = 1'b0;" % escaped(clock))
    lines.append("    end")
    lines.append("    $display(\"scan shift: %0d chains, %0d cycles of " + "%g" % period
                 + " ns, %0d checks, %0d errors\", CHAINS, CYCLES, checked, errors);")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASSED\");")
    lines.append("    else $error(\"SCAN SHIFT FAILED\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # the state of each flop, read just before the first edge of the unload
    lines.append("  task automatic states;")
    sample = flush + load
    for index in range(count):
        position = 0
        for kind, name, _, parity in chains[index]["elements"]:
            if kind != "flop":
                continue
            state = streams[index][sample - 1 - position] ^ parity
            lines.append("    expect_state(%d, %d, dut.%s.QN, %d);" % (index, position, escaped(name), state))
            position += 1
    lines.append("  endtask")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="gate-level netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="scan chain description")
    parser.add_argument("--cells", action="append", required=True, help="cell model file of the kit (repeat)")
    parser.add_argument("--model", action="append", default=[], help="further model, such as a memory (repeat)")
    parser.add_argument("--work", required=True, help="folder for the testbench and run-time copies")
    parser.add_argument("--simulator", required=True,
                        help="command that runs a simulation, with {filelist} and {top} in place of the file "
                             "list and the top module")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        chains = read_description(args.chains)
        if sorted(chains) != list(range(len(chains))):
            raise ValueError("chains are not numbered from 0")
        for index, chain in chains.items():
            flops = sum(1 for element in chain["elements"] if element[0] == "flop")
            if flops != chain["flops"]:
                raise ValueError("chain %d lists %d flops and counts %d" % (index, flops, chain["flops"]))
        top, ports, suffixes, physical = read_ports(args.netlist)
        os.makedirs(args.work, exist_ok=True)
        models = cell_models(args.cells, suffixes, args.work)
    except (OSError, ValueError) as error:
        print("FAIL cannot run: %s" % error)
        return 1

    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, ports, chains, args.period_ns, args.seed))
    # taps, fillers and decaps have no function
    empty = os.path.join(args.work, "physical_cells.v")
    with open(empty, "w") as handle:
        for master in physical:
            handle.write("module %s ();\nendmodule\n" % master)
    models.append(empty)

    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as handle:
        for path in models + [os.path.abspath(path) for path in args.model] + [os.path.abspath(args.netlist), bench]:
            handle.write(path + "\n")

    command = [word.format(filelist=filelist, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    print("running: %s" % " ".join(command))
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.work)
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        handle.write(run.stdout)
    summary = [line for line in run.stdout.splitlines() if line.startswith(("scan shift:", "chain "))]
    print("\n".join(summary[-25:]))
    if run.returncode != 0 or "SCAN SHIFT PASSED" not in run.stdout:
        print("FAIL scan shift simulation (exit %d), log in %s" % (run.returncode, log))
        return 1
    print("scan shift simulation passed, log in %s" % log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
