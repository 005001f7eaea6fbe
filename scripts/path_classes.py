#!/usr/bin/env python3
# =============================================================================
# path_classes.py : failing setup endpoints sorted into classes
# =============================================================================

"""Reads a table written by failing_paths.tcl and groups its endpoints by
the register (or port) names of start and end, with bit and generate
indices taken out: one line a class with its endpoint count, worst slack,
total negative slack, logic depth and placed distance, worst first."""

import argparse
import collections
import csv
import re
import sys


def base(name):
    name = re.sub(r"\$_[A-Z0-9_]+_?", "", name)       # register suffix of synthesis
    name = re.sub(r"/[A-Z]+[0-9]*$", "", name)          # pin
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--top", type=int, default=40, help="classes listed")
    arguments = parser.parse_args()

    with open(arguments.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print("FAIL path classes: %s has no endpoints" % arguments.table)
        sys.exit(1)
    classes = collections.defaultdict(list)
    for row in rows:
        classes[(base(row["start"]), base(row["end"]))].append(row)

    print("%d endpoints in %d classes (%s)" % (len(rows), len(classes), arguments.table))
    print("%8s %6s %9s %7s %11s  %s" % ("worst", "ends", "tns", "depth", "distance", "start -> end"))
    order = sorted(classes.items(), key=lambda item: min(float(r["slack"]) for r in item[1]))
    for (start, end), members in order[:arguments.top]:
        slacks = [float(r["slack"]) for r in members]
        depths = [int(r["depth"]) for r in members]
        distances = [float(r["distance"]) for r in members]
        print("%8.1f %6d %9.1f %3d-%-3d %5.0f-%-5.0f  %s -> %s"
              % (min(slacks), len(members), sum(slacks), min(depths), max(depths),
                 min(distances), max(distances), start, end))


if __name__ == "__main__":
    main()
