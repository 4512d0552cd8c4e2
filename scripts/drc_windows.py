#!/usr/bin/env python3
"""Windows of the die that DRC draws have covered, from the clipped layouts that each draw leaves.

Each sign-off DRC run leaves one GDS for each window that it drew (drc/window*.gds), holding the shapes
that touch the window. This script places each window on the die's grid: the die's width and height
each divided by 10 um and rounded up give the columns and rows, into which the die is cut evenly. A
window's place is the median centre of its small shapes (under 3 um each way). It
counts the windows that each run drew, those that it adds to the runs before it, and the union. The
grid must hold as many windows as the sign-off report gives (--windows), and no run may place two of
its windows on one grid window; either failing stops the count.

usage: drc_windows.py --windows N [--list FILE] LABEL=FOLDER...   (run with a Python that has the klayout module)
"""

import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 3.0
BOUNDARY = (235, 0)


def fail(message):
    sys.stderr.write(f"drc_windows: {message}\n")
    sys.exit(1)


def place(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = None
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        if (info.layer, info.datatype) == BOUNDARY:
            region = db.Region(shapes)
            if not region.is_empty():
                die = region.bbox().to_dtype(layout.dbu)
            continue
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
            shapes.next()
    if die is None:
        fail(f"{path} has no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    if not xs:
        fail(f"{path} has no shape under {SMALL_UM} um")
    return die, statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--windows", type=int, required=True, help="the die's windows as the sign-off report gives them")
    parser.add_argument("--list", help="file that gets each drawn window as LABEL COLUMN ROW, a line each")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, the folder given to the run as --out")
    arguments = parser.parse_args()
    union = set()
    grid = None
    rows = []
    for run in arguments.runs:
        if "=" not in run:
            fail(f"'{run}' is not LABEL=FOLDER")
        label, folder = run.split("=", 1)
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            fail(f"{folder}/drc holds no window GDS")
        drawn = set()
        for path in paths:
            die, x, y = place(path)
            columns = math.ceil(round(die.width() / WINDOW_UM, 6))
            lines = math.ceil(round(die.height() / WINDOW_UM, 6))
            if grid is None:
                grid = (die.left, die.bottom, die.right, die.top, columns, lines)
                if columns * lines != arguments.windows:
                    fail(f"a grid of {columns} by {lines} windows holds {columns * lines}, "
                         f"not {arguments.windows}")
            elif grid != (die.left, die.bottom, die.right, die.top, columns, lines):
                fail(f"{path} lies on another die")
            width, height = die.width() / columns, die.height() / lines
            cell = (min(int((x - die.left) // width), columns - 1), min(int((y - die.bottom) // height), lines - 1))
            if cell in drawn:
                fail(f"{path} falls on window {cell} of {label} a second time")
            drawn.add(cell)
        added = drawn - union
        union |= drawn
        rows.append((label, len(paths), len(added), len(union)))
        if arguments.list:
            with open(arguments.list, "a") as handle:
                handle.write("".join(f"{label} {column} {row}\n" for column, row in sorted(drawn)))
    print(f"{'Run':<12} {'Drawn':>6} {'New':>6} {'Covered':>8}  of {arguments.windows} windows "
          f"({grid[4]} by {grid[5]}, each {(grid[2] - grid[0]) / grid[4]:.3f} by {(grid[3] - grid[1]) / grid[5]:.3f} um)")
    for label, drawn, added, covered in rows:
        print(f"{label:<12} {drawn:>6} {added:>6} {covered:>8}")
    print(f"covered by all runs together: {len(union)} of {arguments.windows} "
          f"({100.0 * len(union) / arguments.windows:.1f}%)")


if __name__ == "__main__":
    main()
