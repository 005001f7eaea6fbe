#!/usr/bin/env python3
# =============================================================================
# select_buffers.py : delay buffers whose removal keeps hold and setup
# =============================================================================
"""Choose the delay buffers to remove from the six scenarios' measures.

A buffer is removed when, in every scenario, its worst hold slack less the
early delay from its driver to its load, and less that of every removed
buffer on a shared path, stays at or above the margin, and when its own and
its driver's setup slack at SS stay above the setup threshold.
"""

import argparse
import collections
import re
import sys

SCENARIOS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = {}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def read_cones(path):
    cones = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("bounded", "unbounded"):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            cones[fields[0]] = (fields[1] == "bounded", [name for name in fields[2].split(",") if name])
    return cones


def read_areas(lef_files):
    areas = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def unit_of(pin):
    name = pin.split("/")[0].replace("\\", "")
    return name.split(".")[0] if "." in name else "top level"


def kind_of(name):
    return re.sub(r"[0-9_]+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measure", required=True, help="folder and stage prefix of the measures")
    parser.add_argument("--lef", nargs="+", required=True)
    # The margin covers the driver's delay change with its new load, which
    # the estimate leaves out; sign-off and these measures agree to 0.001 ps.
    parser.add_argument("--hold-margin", type=float, default=2.0)
    # The driver takes over the load, so its paths need room
    parser.add_argument("--setup-threshold", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tables = {scenario: read_table(f"{args.measure}_{scenario}_buffers.tsv") for scenario in SCENARIOS}
    cones = read_cones(f"{args.measure}_cones.tsv")
    areas = read_areas(args.lef)
    names = set(tables["func_SS"])
    for scenario, table in tables.items():
        if set(table) != names:
            sys.exit(f"{scenario}: the buffers differ from func_SS")

    # Paths shared with other buffers, both ways
    related = collections.defaultdict(set)
    for name, (bounded, found) in cones.items():
        for other in found:
            related[name].add(other)
            related[other].add(name)

    headroom = {}
    gap = {}
    refused = collections.Counter()
    for name in names:
        headroom[name] = {s: float(tables[s][name]["hold"]) - args.hold_margin for s in SCENARIOS}
        gap[name] = {s: float(tables[s][name]["gap"]) for s in SCENARIOS}

    candidates = []
    for name in sorted(names):
        if name not in cones:
            sys.exit(f"{name}: no cone")
        if not cones[name][0]:
            refused["cone past the visit limit"] += 1
            continue
        setup = min(float(tables[s][name]["setup"]) for s in ("func_SS", "shift_SS"))
        driver_setup = min(float(tables[s][name]["driver_setup"]) for s in ("func_SS", "shift_SS"))
        if setup < args.setup_threshold or driver_setup < args.setup_threshold:
            refused["setup below the threshold"] += 1
            continue
        if any(headroom[name][s] - gap[name][s] < 0 for s in SCENARIOS):
            refused["hold below the margin alone"] += 1
            continue
        candidates.append(name)

    # Most room after removal first
    candidates.sort(key=lambda name: (-min(headroom[name][s] - gap[name][s] for s in SCENARIOS), name))
    used = {name: dict.fromkeys(SCENARIOS, 0.0) for name in names}
    removed = []
    for name in candidates:
        fits = all(headroom[name][s] - used[name][s] - gap[name][s] >= 0 for s in SCENARIOS)
        if fits:
            fits = all(headroom[other][s] - used[other][s] - gap[name][s] >= 0
                       for other in related[name] for s in SCENARIOS)
        if not fits:
            refused["hold below the margin with others removed"] += 1
            continue
        removed.append(name)
        for s in SCENARIOS:
            used[name][s] += gap[name][s]
            for other in related[name]:
                used[other][s] += gap[name][s]

    with open(args.out, "w") as handle:
        for name in removed:
            handle.write(name + "\n")

    kinds = collections.Counter(kind_of(name) for name in removed)
    masters = collections.Counter(tables["func_SS"][name]["master"] for name in removed)
    units = collections.Counter(unit_of(tables["func_SS"][name]["load"]) for name in removed)
    area = sum(areas[tables["func_SS"][name]["master"]] for name in removed)
    worst = {s: min((headroom[n][s] - used[n][s] + args.hold_margin for n in removed), default=0) for s in SCENARIOS}
    with open(args.report, "w") as handle:
        handle.write(f"delay buffers found: {len(names)}\n")
        handle.write(f"hold margin {args.hold_margin} ps, setup threshold {args.setup_threshold} ps\n")
        for reason, count in sorted(refused.items()):
            handle.write(f"kept, {reason}: {count}\n")
        handle.write(f"removed: {len(removed)}, cell area {area:.2f} um2\n")
        handle.write("removed by name: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()) + "\n")
        handle.write("removed by cell: " + ", ".join(f"{k} {v}" for k, v in masters.most_common()) + "\n")
        handle.write("removed by unit: " + ", ".join(f"{k} {v}" for k, v in units.most_common()) + "\n")
        handle.write("least estimated hold through a removed buffer's neighbours: " +
                     ", ".join(f"{s} {worst[s]:.1f}" for s in SCENARIOS) + " ps\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
