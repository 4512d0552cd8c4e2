#!/usr/bin/env python3
"""The ECO's layout against its start and its prediction, filler cells included.

Every cell of the start layout must stand in the ECO's layout with the same master, place and orientation,
or be on the ECO's list of removed cells. The logic cells removed and added must be those of the
prediction. A removed filler cell must have stood on a site that an added cell now takes, and a new filler
cell must stand where removed cells stood. Cells that timing repair added, and the fillers, are counted
against bounds given on the command line.

usage: eco_check.py --start START.def --final ECO.def --prediction prediction.txt --removed removed_cells.txt
                    --lef LEF... --repair-bound N --filler-bound N
"""

import argparse
import re
import sys

ADDED_PREFIX = "eco_"
FILLER_PREFIX = "FILLER_"
NEW_FILLER_PREFIX = "ECO_FILLER_"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
    return sizes


def read_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
            elif line.strip().startswith("-"):
                sys.exit(f"eco_check: unplaced or unread component in {path}: {line.strip()}")
    if not components:
        sys.exit(f"eco_check: no components in {path}")
    return components


def read_prediction(path):
    removed, added = {}, {}
    section = None
    for line in open(path):
        if line.startswith("logic cells removed"):
            section = removed
            continue
        if line.startswith("logic cells added"):
            section = added
            continue
        if not line.startswith("  "):
            section = None
            continue
        if section is not None:
            fields = line.split()
            section[fields[0]] = fields[1]
    if not removed or not added:
        sys.exit(f"eco_check: {path} gives no logic cells removed or added")
    return removed, added


def box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        sys.exit(f"eco_check: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--prediction", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--repair-bound", type=int, required=True)
    parser.add_argument("--filler-bound", type=int, required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    start = read_components(args.start)
    final = read_components(args.final)
    predicted_removed, predicted_added = read_prediction(args.prediction)
    listed = {"logic": set(), "filler": set()}
    for line in open(args.removed):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in listed:
            sys.exit(f"eco_check: unreadable line in {args.removed}: {line.strip()}")
        listed[fields[0]].add(fields[1])

    failures = []
    gone = set(start) - set(final)
    if gone != listed["logic"] | listed["filler"]:
        failures.append(f"cells gone from the start but not listed as removed: {sorted(gone - listed['logic'] - listed['filler'])[:5]}; "
                        f"listed but still there: {sorted((listed['logic'] | listed['filler']) - gone)[:5]}")
    moved = [name for name in set(start) & set(final) if start[name][1:] != final[name][1:]]
    resized = [name for name in set(start) & set(final) if start[name][0] != final[name][0]]
    if moved:
        failures.append(f"{len(moved)} start cells moved: {sorted(moved)[:5]}")
    if listed["logic"] != set(predicted_removed):
        failures.append(f"logic cells removed other than predicted: {sorted(listed['logic'] ^ set(predicted_removed))[:5]}")
    if any(name.startswith(FILLER_PREFIX) is False for name in listed["filler"]):
        failures.append("a removed filler cell is no filler")

    new = set(final) - set(start)
    added = {name for name in new if name.startswith(ADDED_PREFIX)}
    new_fillers = {name for name in new if name.startswith(NEW_FILLER_PREFIX)}
    repairs = new - added - new_fillers
    if added != set(predicted_added):
        failures.append(f"logic cells added other than predicted: {sorted(added ^ set(predicted_added))[:5]}")
    wrong_master = [name for name in added & set(predicted_added) if final[name][0] != predicted_added[name]]
    if wrong_master:
        failures.append(f"added cells with another master than predicted: {sorted(wrong_master)[:5]}")

    added_boxes = [box(final[name], sizes) for name in added | repairs]
    stray = [name for name in listed["filler"] if not any(overlaps(box(start[name], sizes), other) for other in added_boxes)]
    if stray:
        failures.append(f"{len(stray)} removed fillers under no added cell: {sorted(stray)[:5]}")
    # sites that the removed cells freed, merged along each row
    freed = {}
    for name in listed["filler"] | listed["logic"]:
        x0, y0, x1, y1 = box(start[name], sizes)
        freed.setdefault((y0, y1), []).append((x0, x1))
    for row, spans in freed.items():
        merged = []
        for x0, x1 in sorted(spans):
            if merged and x0 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        freed[row] = merged
    outside = []
    for name in new_fillers:
        x0, y0, x1, y1 = box(final[name], sizes)
        if not any(f0 <= x0 and x1 <= f1 for f0, f1 in freed.get((y0, y1), [])):
            outside.append(name)
    if outside:
        failures.append(f"{len(outside)} new fillers outside the removed cells' sites: {sorted(outside)[:5]}")
    if len(repairs) + len(resized) > args.repair_bound:
        failures.append(f"{len(repairs)} repair cells and {len(resized)} resized cells, over the bound of {args.repair_bound}")
    if len(listed["filler"]) > args.filler_bound or len(new_fillers) > args.filler_bound:
        failures.append(f"{len(listed['filler'])} fillers removed and {len(new_fillers)} added, over the bound of {args.filler_bound}")

    print(f"logic cells removed      {len(listed['logic']):6d}   predicted {len(predicted_removed)}")
    print(f"logic cells added        {len(added):6d}   predicted {len(predicted_added)}")
    print(f"repair cells added       {len(repairs):6d}")
    print(f"cells resized            {len(resized):6d}   bound with repair cells {args.repair_bound}")
    print(f"filler cells removed     {len(listed['filler']):6d}   bound {args.filler_bound}")
    print(f"filler cells added       {len(new_fillers):6d}   bound {args.filler_bound}")
    print(f"start cells moved        {len(moved):6d}")
    print(f"start cells kept         {len(set(start) & set(final)):6d} of {len(start)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else "FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
