#!/usr/bin/env python3
"""Size and SHA-256 of each hand-off view, as a table for a run record."""

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the views")
    parser.add_argument("views", nargs="+", help="file names within the folder")
    args = parser.parse_args()

    rows = []
    for name in args.views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("FAIL %s is missing or empty" % path, file=sys.stderr)
            return 1
        rows.append((name, "{:,}".format(os.path.getsize(path)), digest(path)))

    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "SHA-256")]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(("File", "Bytes", "SHA-256"), widths)).rstrip())
    print(rule)
    for name, size, value in rows:
        print("%s  %s  %s" % (name.ljust(widths[0]), size.rjust(widths[1]), value))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
