# =============================================================================
# compare_releases.py : a release record's before-and-after table from two
# sign-off runs' report.json, as an RST table
# =============================================================================
#
# python3 scripts/compare_releases.py BEFORE_RUN AFTER_RUN BEFORE_LABEL AFTER_LABEL
# (runs as build/signoff/NAME folders). A figure missing from either report
# stops the script: a table is never printed with a gap.

import json
import sys


def figures(run):
    with open(run + "/report.json") as handle:
        return json.load(handle)["figures"]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_releases.py BEFORE_RUN AFTER_RUN BEFORE_LABEL AFTER_LABEL")
    before, after = figures(sys.argv[1]), figures(sys.argv[2])

    def both(key, text):
        for name, report in (("before", before), ("after", after)):
            if key not in report:
                sys.exit("compare_releases: no figure %s in the %s run" % (key, name))
        return text(before[key]), text(after[key])

    rows = [("clk period at SS",) + both("period_ns", lambda v: "%.3f ns" % v)]
    for kind in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                rows.append(("%s slack, %s %s" % (kind, mode, corner),)
                            + both("%s_slack_%s_%s_ns" % (kind, mode, corner), lambda v: "%.1f ps" % (v * 1000)))
    rows += [
        ("clock latency (sign-off)",) + both("clock_latency_ns", lambda v: "%.1f ps" % (v * 1000)),
        ("clock skew (sign-off)",) + both("clock_skew_ns", lambda v: "%.1f ps" % (v * 1000)),
        ("placed cells",) + both("placed_cells", lambda v: "{:,}".format(v)),
        ("cell area",) + both("cell_area_um2", lambda v: "%.2f um2" % v),
        ("utilization, routed",) + both("utilisation_pct", lambda v: "%.1f%%" % v),
        ("wire length",) + both("wire_length_um", lambda v: "{:,.0f} um".format(v)),
        ("power at TT, workload",) + both("power_mw", lambda v: "%.2f mW" % v),
        ("leakage at TT (sign-off)",) + both("leakage_power_mw", lambda v: "%.3f mW" % v),
        ("router violations",) + both("router_violations", lambda v: "%d" % v),
        ("DRC violations",) + both("drc_violations", lambda v: "%d" % v),
        ("static IR drop",) + both("ir_drop_pct", lambda v: "%.2f%%" % v),
        ("lines covered",) + both("lines_percent", lambda v: "%.1f%%" % v),
        ("branches covered",) + both("branches_percent", lambda v: "%.1f%%" % v),
        ("mutants caught",) + both("mutants_percent", lambda v: "%.1f%%" % v),
        ("control mutants caught",) + both("control_mutants_percent", lambda v: "%.1f%%" % v),
    ]
    header = ("Figure", sys.argv[3], sys.argv[4])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    rule = "   " + " ".join("=" * width for width in widths)
    print(rule)
    print(("   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths))).rstrip())
    print(rule)
    for row in rows:
        print(("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
