#!/usr/bin/env python3
"""Writes a level's [frozen] table and count goals for the sign-off of its ECO.

The except list holds the logic cells that the ECO removed, which must be those of the prediction.
Sign-off's comparison leaves filler cells out and fails on a listed name that matches no change, so the
filler cells that the ECO removed are counted in a comment here and checked by eco_check.py.

usage: eco_frozen.py --level NAME --prediction prediction.txt --removed removed_cells.txt --repair-bound N
                     --output signoff/NAME_eco_frozen.toml
"""

import argparse
import sys

REASON = ("the ECO removes the logic cells of the changed cones, as the comparison of the two syntheses "
          "predicted; every other cell of the released layout keeps its place")


def read_prediction(path):
    counts = {}
    names = []
    section = None
    for line in open(path):
        for key in ("logic cells removed", "logic cells added"):
            if line.startswith(key):
                counts[key] = int(line.split()[-1])
                section = key
                break
        else:
            if not line.startswith("  "):
                section = None
            elif section == "logic cells removed":
                names.append(line.split()[0])
    if len(counts) != 2:
        sys.exit(f"eco_frozen: {path} gives no count of logic cells removed and added")
    return counts, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--prediction", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--repair-bound", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    counts, predicted = read_prediction(args.prediction)
    logic = []
    fillers = []
    for line in open(args.removed):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("logic", "filler"):
            sys.exit(f"eco_frozen: unreadable line in {args.removed}: {line.strip()}")
        (logic if fields[0] == "logic" else fillers).append(fields[1])
    if sorted(logic) != sorted(predicted):
        sys.exit("eco_frozen: the ECO removed other logic cells than the prediction names")

    added = counts["logic cells added"]
    removed = counts["logic cells removed"]
    with open(args.output, "w") as handle:
        handle.write(f"# written by scripts/eco_frozen.py from the prediction and the list of cells that the ECO of\n")
        handle.write(f"# {args.level} removed ({len(logic)} logic and {len(fillers)} filler cells); make LEVEL={args.level} eco-frozen compares it\n\n")
        handle.write("[frozen]\n")
        handle.write('start = "$build/layout/6_final.def"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
        handle.write("except = [\n")
        for name in sorted(logic):
            handle.write(f'  "{name}",\n')
        handle.write("]\n")
        handle.write(f'reason = "{REASON}"\n\n')
        handle.write(f"# the prediction's logic cells, and at most {args.repair_bound} cells that timing repair adds or resizes\n")
        handle.write(f'[[goal]]\nfigure = "cells_added"\nmin = {added}\nmax = {added + args.repair_bound}\n\n')
        handle.write(f'[[goal]]\nfigure = "cells_removed"\nmin = {removed}\nmax = {removed}\n\n')
        handle.write(f'[[goal]]\nfigure = "cells_resized"\nmax = {args.repair_bound}\n\n')
        handle.write('[[goal]]\nfigure = "cells_moved"\nmax = 0\n\n')
        handle.write("# recorded, with no bound\n")
        handle.write('[[goal]]\nfigure = "nets_rerouted"\n')


if __name__ == "__main__":
    main()
