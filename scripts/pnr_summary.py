#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 runs: achieved frequency against target per clock, hold
violations and device utilization.

Usage: pnr_summary.py [--clocks NAME,NAME...] RUN_DIR [RUN_DIR...]
Each RUN_DIR holds report.json and pnr.log of one seed and gives one column.
Setup figures come from the report's fmax section. Hold figures come from the
log, where nextpnr's timing analysis prints "N Hold/min time violations" and
one "Hold/min time violation" path for each of the worst, and nothing when every
arc meets hold; the log must also hold the analysis itself ("Max frequency for
clock" lines and the slack histogram), so a run whose analysis is missing fails.
Exits non-zero when a section is missing, a clock of --clocks (by default the
ten clocks of the design) is not reported, a
clock misses its target or a hold violation is reported."""
import argparse
import json
import os
import re
import sys

CLOCKS = ["clk_core", "clk_sram", "clk_tx", "usb_clk"] + [f"rgmii_rxc[{port}]" for port in range(6)]

FREQUENCY = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_COUNT = re.compile(r"^(?:Info|Warning|ERROR): (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock|path) '([^']+)'")


def short_name(clock):
    name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def read_run(path):
    report_path = os.path.join(path, "report.json")
    log_path = os.path.join(path, "pnr.log")
    for required in (report_path, log_path):
        if not os.path.isfile(required):
            sys.exit(f"pnr_summary.py: {required} is missing")
    report = json.load(open(report_path))
    for section in ("fmax", "utilization"):
        if section not in report:
            sys.exit(f"pnr_summary.py: {report_path} has no {section} section")

    frequencies = {}
    histogram = False
    hold_count = 0
    hold_clocks = set()
    for line in open(log_path, errors="replace"):
        match = FREQUENCY.match(line)
        if match:
            frequencies[short_name(match.group(1))] = float(match.group(2))
            continue
        if line.startswith("Info: Slack histogram"):
            histogram = True
        match = HOLD_COUNT.match(line)
        if match:
            hold_count = max(hold_count, int(match.group(1)))
        match = HOLD_PATH.search(line)
        if match:
            hold_clocks.add(short_name(match.group(2)))
            hold_count = max(hold_count, 1)
    if not frequencies:
        sys.exit(f"pnr_summary.py: {log_path} has no timing analysis (no 'Max frequency for clock' line)")
    if not histogram:
        sys.exit(f"pnr_summary.py: {log_path} has no slack histogram, so its timing analysis did not finish")

    fmax = {short_name(clock): figures for clock, figures in report["fmax"].items()}
    for clock, achieved in frequencies.items():
        if clock in fmax and abs(fmax[clock]["achieved"] - achieved) > 0.01:
            sys.exit(f"pnr_summary.py: {path}: the log and the report disagree on {clock}")
    return {"fmax": fmax, "utilization": report["utilization"], "hold": hold_count, "hold_clocks": hold_clocks}


def main():
    parser = argparse.ArgumentParser(description="summary of nextpnr-ecp5 runs")
    parser.add_argument("--clocks", default=",".join(CLOCKS), help="clocks that every run must report")
    parser.add_argument("runs", nargs="+", metavar="RUN_DIR")
    arguments = parser.parse_args()
    paths = arguments.runs
    expected = [clock for clock in arguments.clocks.split(",") if clock]
    runs = [read_run(path) for path in paths]

    missed = 0
    clocks = expected + sorted({clock for run in runs for clock in run["fmax"]} - set(expected))
    print("| clock | target (MHz) | " + " | ".join(f"{os.path.basename(os.path.normpath(path))} (MHz)" for path in paths) + " |")
    print("|---|---|" + "---|" * len(runs))
    for clock in clocks:
        target = max(run["fmax"].get(clock, {}).get("constraint", 0) for run in runs)
        cells = []
        for run in runs:
            figures = run["fmax"].get(clock)
            if figures is None:
                cells.append("not reported")
                missed += 1
                continue
            mark = "" if figures["achieved"] >= figures["constraint"] else " (missed)"
            missed += 1 if mark else 0
            cells.append(f"{figures['achieved']:.1f}{mark}")
        print(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")
    cells = []
    for run in runs:
        if run["hold"]:
            missed += 1
            cells.append(f"{run['hold']} violations ({', '.join(sorted(run['hold_clocks']))})")
        else:
            cells.append("none")
    print("| hold | | " + " | ".join(cells) + " |")

    print()
    print("| resource | used | available |")
    print("|---|---|---|")
    for name, figures in sorted(runs[0]["utilization"].items()):
        if figures["used"]:
            print(f"| {name} | {figures['used']} | {figures['available']} |")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
