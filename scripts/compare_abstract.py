#!/usr/bin/env python3
# =============================================================================
# compare_abstract.py : two abstracts' outline and pins
# =============================================================================

import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S)
    if not macro:
        raise SystemExit('FAIL abstract read: no MACRO in %s' % path)
    body = macro.group(2)
    size = re.search(r'^\s*SIZE\s+(.*?)\s*;', body, re.M)
    origin = re.search(r'^\s*ORIGIN\s+(.*?)\s*;', body, re.M)
    if not size:
        raise SystemExit('FAIL abstract read: no SIZE in %s' % path)
    pins = {}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        lines = [' '.join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    return size.group(1), origin.group(1) if origin else '0 0', pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('release')
    parser.add_argument('candidate')
    args = parser.parse_args()
    release = read_abstract(args.release)
    candidate = read_abstract(args.candidate)
    failures = 0

    same_outline = release[:2] == candidate[:2]
    failures += not same_outline
    print('%s abstract outline: SIZE %s ORIGIN %s against %s, %s' % (
        'PASS' if same_outline else 'FAIL', candidate[0], candidate[1], release[0], release[1]))

    names = sorted(set(release[2]) | set(candidate[2]))
    differing = [name for name in names if release[2].get(name) != candidate[2].get(name)]
    failures += bool(differing)
    print('%s abstract pins: %d pins in the release, %d in the candidate; differing in direction, use, '
          'layer or shape: %d %s' % ('FAIL' if differing else 'PASS', len(release[2]), len(candidate[2]),
                                      len(differing), differing[:5]))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
