#!/usr/bin/env python3
"""Four-state simulation of a netlist from reset that fails on an unknown control output."""

import argparse
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
from scan_shift_sim import cell_models, read_ports  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level netlist of rtu")
    parser.add_argument("--cells", action="append", required=True, help="cell model file of the kit (repeat)")
    parser.add_argument("--model", action="append", default=[], help="further model, such as a memory (repeat)")
    parser.add_argument("--bench", default=os.path.join(HERE, "x_check_tb.sv"))
    parser.add_argument("--work", required=True, help="folder for the run-time copies and the log")
    parser.add_argument("--simulator", required=True,
                        help="command that runs a simulation, with {filelist} and {top} in place of the file "
                             "list and the top module")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the bench (repeat)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds before the run counts as failed")
    args = parser.parse_args()

    try:
        _, _, suffixes, physical = read_ports(args.netlist)
        os.makedirs(args.work, exist_ok=True)
        models = [os.path.abspath(path) for path in cell_models(args.cells, suffixes, args.work)]
    except (OSError, ValueError) as error:
        print("FAIL cannot run: %s" % error)
        return 1

    # taps, fillers and decaps have no function
    empty = os.path.abspath(os.path.join(args.work, "physical_cells.v"))
    with open(empty, "w") as handle:
        for master in physical:
            handle.write("module %s ();\nendmodule\n" % master)
    models.append(empty)

    filelist = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(filelist, "w") as handle:
        for path in models + [os.path.abspath(path) for path in args.model + [args.netlist, args.bench]]:
            handle.write(path + "\n")

    command = [word.format(filelist=filelist, top="x_check_tb") for word in shlex.split(args.simulator)]
    command += ["+" + plusarg.lstrip("+") for plusarg in args.plusarg]
    print("running: %s" % " ".join(command))
    log = os.path.join(args.work, "simulation.log")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             cwd=args.work, timeout=args.timeout)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "timeout after %d s" % args.timeout
    with open(log, "w") as handle:
        handle.write(output)

    summary = [line for line in output.splitlines() if "x check" in line.lower()]
    print("\n".join(summary))
    if status != 0 or "X CHECK PASSED" not in output or "X CHECK FAILED" in output:
        print("FAIL x check (exit %s), log in %s" % (status, log))
        return 1
    print("x check passed, log in %s" % log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
