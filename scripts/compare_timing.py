#!/usr/bin/env python3
# =============================================================================
# compare_timing.py : own timing against sign-off's, worst endpoints
# =============================================================================

"""Compares the setup and hold slack of the worst endpoints that sign-off
reports (each scenario's sta.tsv under a run's timing folder) with the
project's own measure of the same layout (recovery/measure.tcl tables,
PREFIX_MODE_CORNER_setup.tsv and _hold.tsv). Fails when an endpoint differs
by more than the tolerance, when an endpoint is missing from the measure, or
when a table can't be read."""

import argparse
import os
import sys

SCENARIOS = ["func_SS", "func_TT", "func_FF", "shift_SS", "shift_TT", "shift_FF"]


def signoff_slacks(path, side):
    """Endpoint slacks in ps from sign-off's sta.tsv, worst first."""
    kind = "setup" if side == "setup" else "hold"
    delay = "max" if side == "setup" else "min"
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == delay and fields[2] == kind:
                endpoint = fields[5]
                value = float(fields[4]) * 1000.0
                if endpoint not in slacks or value < slacks[endpoint]:
                    slacks[endpoint] = value
    return sorted(slacks.items(), key=lambda item: item[1])


def measured_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            endpoint, value = line.rstrip("\n").split("\t")
            # an endpoint can stand once for each path group; the worst counts
            slacks[endpoint] = min(float(value), slacks.get(endpoint, float(value)))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's timing folder")
    parser.add_argument("--measure", required=True, help="prefix of the measure tables")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    failures = 0
    for scenario in SCENARIOS:
        mode, corner = scenario.split("_")
        facts = os.path.join(arguments.signoff, mode, corner, "sta.tsv")
        for side in ("setup", "hold"):
            table = "%s_%s_%s.tsv" % (arguments.measure, scenario, side)
            try:
                reference = signoff_slacks(facts, side)[:arguments.count]
                measured = measured_slacks(table)
            except (OSError, ValueError) as error:
                print("FAIL %s %s: %s" % (scenario, side, error))
                failures += 1
                continue
            if not reference:
                print("FAIL %s %s: no %s slack in %s" % (scenario, side, side, facts))
                failures += 1
                continue
            missing = [endpoint for endpoint, _ in reference if endpoint not in measured]
            differences = [(abs(measured[endpoint] - value), endpoint, value, measured[endpoint])
                           for endpoint, value in reference if endpoint in measured]
            worst = max(differences) if differences else (0.0, "", 0.0, 0.0)
            over = [entry for entry in differences if entry[0] > arguments.tolerance]
            verdict = "PASS" if not missing and not over else "FAIL"
            failures += verdict == "FAIL"
            print("%s %s %s: %d worst endpoints, largest difference %.3f ps at %s (sign-off %.2f, own %.2f),"
                  " %d over %.1f ps, %d missing"
                  % (verdict, scenario, side, len(reference), worst[0], worst[1], worst[2], worst[3],
                     len(over), arguments.tolerance, len(missing)))
    print("%s compare_timing" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
