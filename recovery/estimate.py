#!/usr/bin/env python3
# =============================================================================
# estimate.py : dry-run figures of the recovery's selection
# =============================================================================
"""Estimate what the selected removals and swaps change, before routing.

Area comes from the cells' LEF sizes, leakage from the mean of each cell's
state-dependent leakage values in its Liberty view, which ignores the
workload's state probabilities.
"""

import argparse
import collections
import gzip
import re
import sys

from select_buffers import read_areas


def read_leakage(lib_files):
    leakage = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        values = []
        in_group = False
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    if cell and values:
                        leakage[cell] = sum(values) / len(values)
                    cell = found.group(1)
                    values = []
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)", line):
                    in_group = True
                    value = None
                    continue
                if in_group:
                    found = re.match(r"\s*value\s*:\s*([-\d.eE+]+)", line)
                    if found:
                        value = float(found.group(1))
                    if re.match(r"\s*related_pg_pin\s*:\s*VDD", line) and value is not None:
                        values.append(value)
                    if "}" in line:
                        in_group = False
        if cell and values:
            leakage[cell] = sum(values) / len(values)
    if not leakage:
        sys.exit("no leakage values read")
    return leakage


def read_components(def_path):
    cells = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    cells[found.group(1).replace("\\", "")] = found.group(2)
    if not cells:
        sys.exit(f"{def_path}: no components")
    return cells


def read_changes(path, columns):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != columns:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            words[0] = words[0].replace("\\", "")
            rows.append(words)
    return rows


def flavor(master):
    return re.sub(r"^.*_ASAP7_75t_", "", master)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="one corner's cell views")
    parser.add_argument("--removals", required=True)
    parser.add_argument("--vt-swaps", required=True)
    parser.add_argument("--resizes", required=True)
    args = parser.parse_args()

    areas = read_areas(args.lef)
    leakage = read_leakage(args.liberty)
    cells = read_components(args.def_path)
    logic = {name: master for name, master in cells.items()
             if not master.startswith(("FILLER", "TAPCELL", "DECAP")) and master in areas}
    area_before = sum(areas[master] for master in logic.values())
    after = dict(logic)

    removals = [words[0] for words in read_changes(args.removals, 1)]
    for name in removals:
        del after[name]
    vt_swaps = read_changes(args.vt_swaps, 3)
    resizes = read_changes(args.resizes, 3)
    for name, old, new in vt_swaps + resizes:
        if after.get(name) != old:
            sys.exit(f"{name}: not a {old} in the start layout")
        after[name] = new

    def total_leakage(table):
        missing = [master for master in set(table.values()) if master not in leakage and
                   not master.startswith("fakeram")]
        if missing:
            sys.exit(f"no leakage for {', '.join(sorted(missing)[:5])}")
        return sum(leakage.get(master, 0.0) for master in table.values()) * 1e-9

    area_after = sum(areas[master] for master in after.values())
    kinds = collections.Counter(f"{flavor(old)} to {flavor(new)}" for name, old, new in vt_swaps)
    resize_kinds = collections.Counter(f"{old.split('_')[0]} to {new.split('_')[0]}" for name, old, new in resizes)
    print(f"cells: {len(logic)} before, {len(after)} after")
    print(f"cell area: {area_before:.2f} um2 before, {area_after:.2f} um2 after ({area_after - area_before:+.2f})")
    print(f"removed: {len(removals)}")
    print(f"threshold swaps: {len(vt_swaps)} ({', '.join(f'{k} {v}' for k, v in kinds.most_common())})")
    print(f"smaller drives: {len(resizes)}; most common: "
          + ", ".join(f"{k} {v}" for k, v in resize_kinds.most_common(8)))
    changed = {row[0] for row in vt_swaps + resizes}
    print(f"cells resized (threshold or drive): {len(changed)}")
    print("resized by unit: " + ", ".join(f"{k} {v}" for k, v in
                                          collections.Counter(unit_of(n) for n in changed).most_common()))
    for label, table in (("before", logic), ("after", after)):
        flavors = collections.Counter(flavor(master) for master in table.values())
        print(f"cells by flavor {label}: " + ", ".join(f"{k} {v}" for k, v in sorted(flavors.items())))
    before_mw = total_leakage(logic)
    after_mw = total_leakage(after)
    print(f"leakage of the standard cells, Liberty mean: {before_mw:.4f} mW before, {after_mw:.4f} mW after "
          f"({100 * (after_mw - before_mw) / before_mw:+.1f}%)")


if __name__ == "__main__":
    main()
