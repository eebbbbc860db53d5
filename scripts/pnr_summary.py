#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 report: achieved frequency against target per clock,
and device utilization.

Usage: pnr_summary.py REPORT_JSON [REPORT_JSON...]
Several reports (one per seed) give one column each. Exits non-zero when a
report lacks its fmax or utilization section, or a clock misses its target."""
import json
import sys


def main(paths):
    if not paths:
        sys.exit("usage: pnr_summary.py REPORT_JSON [REPORT_JSON...]")
    reports = []
    for path in paths:
        report = json.load(open(path))
        for section in ("fmax", "utilization"):
            if section not in report:
                sys.exit(f"pnr_summary.py: {path} has no {section} section")
        reports.append(report)

    clocks = sorted({clock for report in reports for clock in report["fmax"]})
    missed = 0
    print("| clock | target (MHz) | " + " | ".join(f"achieved {index + 1} (MHz)" for index in range(len(reports))) + " |")
    print("|---|---|" + "---|" * len(reports))
    for clock in clocks:
        target = max(report["fmax"].get(clock, {}).get("constraint", 0) for report in reports)
        cells = []
        for report in reports:
            figures = report["fmax"].get(clock)
            if figures is None:
                cells.append("not reported")
                missed += 1
                continue
            mark = "" if figures["achieved"] >= figures["constraint"] else " (missed)"
            missed += 1 if mark else 0
            cells.append(f"{figures['achieved']:.1f}{mark}")
        print(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")

    print()
    print("| resource | used | available |")
    print("|---|---|---|")
    for name, figures in sorted(reports[0]["utilization"].items()):
        if figures["used"]:
            print(f"| {name} | {figures['used']} | {figures['available']} |")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
