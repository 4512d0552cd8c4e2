#!/usr/bin/env python3
"""BIST of the final netlist through the TAP, once with every memory good and once with each memory faulty."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
from scan_shift_sim import cell_models, read_ports  # noqa: E402

# fail bit 3n + m of BIST_STATUS for memory m of lane n
MEMORY_KINDS = {"node": 0, "stack": 1, "ray": 2}
MEMORY_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_(node|stack|ray)_bank\.u_ram$")
FAIL_FIELD = 12

# 1,280 operations of March C- (ten a word on each background) and three cycles that end the run, as
# the RTL testbench measured it for the figure bist_cycles
MARCH_CYCLES = 1283

GOOD = "none"
MEMORY = "fakeram7_64x256"
STATUS = re.compile(r"^bist macros: status (before start|after (\d+) reads) ([01xXzZ]{29})\s*$", re.M)
FAULT = re.compile(r"^%s: (.*) has bit \d+ of word \d+ stuck at 1\s*$" % MEMORY, re.M)
TAP_ERRORS = re.compile(r"^bist macros: tap driver errors (\d+)", re.M)


def read_bit_map(path):
    bits = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or not words[1].isdigit():
                raise ValueError("%s:%d: expected a memory name and a fail bit" % (path, number))
            bits[words[0]] = int(words[1])
    return bits


def rule_bits(memories, lanes):
    """Fail bit of each memory of the netlist by its lane and kind, for lanes 0 to lanes - 1 complete."""
    bits = {}
    for name in memories:
        match = MEMORY_NAME.match(name)
        if not match:
            raise ValueError("memory %s is not the node, stack or ray memory of a lane" % name)
        bits[name] = 3 * int(match.group(1)) + MEMORY_KINDS[match.group(2)]
    if lanes is None:
        lanes = max(bits.values()) // 3 + 1 if bits else 0
    expected = ["g_lane[%d].u_lane.u_%s_bank.u_ram" % (lane, kind)
                for lane in range(lanes) for kind in MEMORY_KINDS]
    if lanes < 1 or 3 * lanes > FAIL_FIELD or sorted(bits) != sorted(expected):
        raise ValueError("the netlist's memories %s are not the %d of lanes 0 to %d" % (sorted(bits), 3 * lanes,
                                                                                        lanes - 1))
    return bits


def memories_in(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return sorted(re.findall(r"^\s*%s\s+\\?(\S+)\s*\(" % MEMORY, text, re.M))


def decode(word):
    """done, fail bits and cycles of a BIST_STATUS word printed most significant bit first."""
    if any(character not in "01" for character in word):
        return None
    value = int(word, 2)
    return value & 1, (value >> 1) & 0xFFF, value >> 13


def judge(name, output, status, expected_bit, cycles_expected):
    """Result row of one run and the reasons it failed."""
    row = {"memory": name, "bit": "-" if expected_bit is None else str(expected_bit),
           "fail": "?", "done": "?", "cycles": "?"}
    misses = []
    if status != 0:
        misses.append("simulator exit %d" % status if isinstance(status, int) else "simulator %s" % status)

    planted = FAULT.findall(output)
    if name != GOOD and not (len(planted) == 1 and planted[0].strip().lstrip("\\").endswith(name)):
        misses.append("fault landed in %s" % (", ".join(planted) or "no memory"))

    errors = TAP_ERRORS.findall(output)
    if len(errors) != 1:
        misses.append("no tap driver summary")
    elif errors[0] != "0":
        misses.append("%s tap driver errors" % errors[0])

    words = STATUS.findall(output)
    before = [word for kind, _, word in words if kind == "before start"]
    after = [(reads, word) for kind, reads, word in words if kind != "before start"]
    if len(before) != 1 or len(after) != 1:
        misses.append("status lines not found")
        return row, misses

    fields = decode(before[0])
    if fields is None or fields[0] != 0:
        misses.append("done before the start reads %s" % ("unknown" if fields is None else fields[0]))

    fields = decode(after[0][1])
    if fields is None:
        misses.append("status word %s has unknown bits" % after[0][1])
        return row, misses
    done, fail, cycles = fields
    row.update(fail="%03x" % fail, done=str(done), cycles=str(cycles))
    expected_fail = 0 if expected_bit is None else 1 << expected_bit
    if done != 1:
        misses.append("done 0 after %s reads" % after[0][0])
    if fail != expected_fail:
        misses.append("fail bits %03x, expected %03x" % (fail, expected_fail))
    if cycles != cycles_expected:
        misses.append("%d cycles, expected %d" % (cycles, cycles_expected))
    return row, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level netlist of rtu with scan and BIST")
    parser.add_argument("--cells", action="append", required=True, help="cell model file of the kit (repeat)")
    parser.add_argument("--model", action="append", default=[], help="memory model and other models (repeat)")
    parser.add_argument("--bench", default=os.path.join(HERE, "bist_macros_tb.sv"))
    parser.add_argument("--tap-driver", default=os.path.join(HERE, "..", "..", "tb", "tap_driver.sv"))
    parser.add_argument("--work", required=True, help="folder for the run-time copies, logs and result")
    parser.add_argument("--simulator", required=True,
                        help="command that runs a simulation, with {filelist} and {top} in place of the file "
                             "list and the top module")
    parser.add_argument("--run", action="append", default=[],
                        help="run only this one, '%s' or a memory name (repeat; default the good run and each "
                             "memory)" % GOOD)
    parser.add_argument("--plusarg", action="append", default=[], help="further plusarg for every run (repeat)")
    parser.add_argument("--lanes", type=int,
                        help="lanes the netlist must hold, three memories each (default: up to its highest lane)")
    parser.add_argument("--bit-map-file",
                        help="memory names and fail bits to expect instead of those of the lane and memory rule")
    parser.add_argument("--cycles", type=int, default=MARCH_CYCLES, help="expected cycles of BIST_STATUS")
    parser.add_argument("--timeout", type=int, default=900, help="seconds before a run counts as failed")
    args = parser.parse_args()

    result = os.path.join(args.work, "result.txt")
    try:
        os.makedirs(args.work, exist_ok=True)
        if os.path.exists(result):
            os.remove(result)
        found = memories_in(args.netlist)
        bits = read_bit_map(args.bit_map_file) if args.bit_map_file else rule_bits(found, args.lanes)
        if found != sorted(bits):
            raise ValueError("the netlist's memories %s differ from the map's %s" % (found, sorted(bits)))
        runs = args.run or [GOOD] + sorted(bits, key=bits.get)
        unknown = [name for name in runs if name != GOOD and name not in bits]
        if unknown:
            raise ValueError("no memory %s" % ", ".join(unknown))
        _, _, suffixes, physical = read_ports(args.netlist)
        models = [os.path.abspath(path) for path in cell_models(args.cells, suffixes, args.work)]
    except (OSError, ValueError) as error:
        print("FAIL cannot run: %s" % error)
        if os.path.isdir(args.work):
            with open(result, "w") as handle:
                handle.write("FAIL cannot run: %s\n" % error)
        return 1

    # taps, fillers and decaps have no function
    empty = os.path.abspath(os.path.join(args.work, "physical_cells.v"))
    with open(empty, "w") as handle:
        for master in physical:
            handle.write("module %s ();\nendmodule\n" % master)
    models.append(empty)

    filelist = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(filelist, "w") as handle:
        for path in models + [os.path.abspath(path) for path in
                              args.model + [args.tap_driver, args.netlist, args.bench]]:
            handle.write(path + "\n")

    command = [word.format(filelist=filelist, top="bist_macros_tb") for word in shlex.split(args.simulator)]
    command += ["+" + plusarg.lstrip("+") for plusarg in args.plusarg]
    print("running: %s" % " ".join(command))

    header = "%-36s %4s %5s %5s %7s  %s" % ("fault in", "bit", "fail", "done", "cycles", "result")
    lines = [header]
    print(header)
    failed = 0
    for name in runs:
        log = os.path.join(args.work, "%s.log" % ("good" if name == GOOD else name))
        run_command = command + ([] if name == GOOD else ["+ram_fault=" + name])
        started = time.time()
        try:
            run = subprocess.run(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 cwd=args.work, timeout=args.timeout)
            output, status = run.stdout, run.returncode
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            status = "timeout after %d s" % args.timeout
        except OSError as error:
            output, status = "", "not started: %s" % error
        with open(log, "w") as handle:
            handle.write(output)

        row, misses = judge(name, output, status, bits.get(name), args.cycles)
        line = "%-36s %4s %5s %5s %7s  %s" % (row["memory"], row["bit"], row["fail"], row["done"], row["cycles"],
                                             "PASS" if not misses else "FAIL: " + "; ".join(misses))
        line += " (%.0f s)" % (time.time() - started)
        failed += bool(misses)
        lines.append(line)
        print(line, flush=True)

    summary = "bist macros: %d runs, %d passed, %d failed, logs in %s" % (len(runs), len(runs) - failed, failed,
                                                                         args.work)
    lines.append(summary)
    print(summary)
    with open(result, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
