#!/usr/bin/env python3
# =============================================================================
# compare_buffers.py : delay buffers removed between two layouts
# =============================================================================
"""Count the delay buffers of the first layout that the second lacks."""

import argparse
import collections
import re
import sys


def read_list(path):
    buffers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            buffers[words[0]] = words[1]
    if not buffers:
        sys.exit(f"{path}: no delay buffers listed")
    return buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--min-removed", type=int, required=True)
    args = parser.parse_args()

    before = read_list(args.before)
    after = read_list(args.after)
    removed = sorted(set(before) - set(after))
    kinds = collections.Counter(re.sub(r"[0-9_]+$", "", name) for name in removed)
    print(f"delay buffers before: {len(before)}, after: {len(after)}, removed: {len(removed)}")
    print("removed by name: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    if len(removed) < args.min_removed:
        print(f"FAIL delay buffers removed: {len(removed)}, fewer than {args.min_removed}")
        sys.exit(1)
    print(f"PASS delay buffers removed: {len(removed)}, at least {args.min_removed}")


if __name__ == "__main__":
    main()
