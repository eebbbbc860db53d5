#!/usr/bin/env python3
"""List every clock crossing in a routed design and bound its routed delay.

Usage: check_crossings.py REPORT_JSON [--netlist NETLIST_JSON] [--table OUT]
REPORT_JSON is nextpnr's --report output with --detailed-timing-report.
A net whose driver and endpoint are clocked by different clocks must end in a
synchronizer stage or crossing FIFO (an instance named u_cdc_*, u_xfifo_* or
u_rsync_*), or at the asynchronous reset (LSR) of a flip-flop that the netlist
given to nextpnr traces to lib/fpga/reset_sync.sv, and its routed delay must
stay below the faster clock's period. Synthesis can rename such a flip-flop
after the net that it drives, so the netlist's source attribute decides, not
the name. Any other crossing, a missing section or an unknown clock fails."""
import json
import re
import sys
from collections import defaultdict

SYNC_NAME = re.compile(r"(^|[./])u_(cdc|xfifo|rsync)_[A-Za-z0-9_]*")
RESET_SOURCE = "lib/fpga/reset_sync.sv"


def reset_stages(path):
    netlist = json.load(open(path))
    stages = set()
    for module in netlist.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") == "TRELLIS_FF" and RESET_SOURCE in str(cell.get("attributes", {}).get("src", "")):
                stages.add(name)
    if not stages:
        sys.exit(f"check_crossings.py: {path} has no flip-flop from {RESET_SOURCE}")
    return stages


def clock_of(event):
    if not event or event.startswith("<async>"):
        return None
    return event.split(" ", 1)[1] if " " in event else event


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: check_crossings.py REPORT_JSON [--table OUT]")
    report = json.load(open(argv[1]))
    table_path = argv[argv.index("--table") + 1] if "--table" in argv else None
    stages = reset_stages(argv[argv.index("--netlist") + 1]) if "--netlist" in argv else set()
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            sys.exit(f"check_crossings.py: report has no {section} section")
    periods = {}
    for clock, figures in report["fmax"].items():
        periods[clock] = 1000.0 / figures["constraint"]

    groups = defaultdict(lambda: {"nets": 0, "delay": 0.0})
    errors = []
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event", ""))
        if source is None:
            continue
        for endpoint in net.get("endpoints", []):
            sink = clock_of(endpoint.get("event", ""))
            if sink is None or sink == source:
                continue
            cell = endpoint["cell"]
            delay = max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            match = SYNC_NAME.search(cell)
            if match:
                instance = cell[:match.end()]
            elif endpoint.get("port") == "LSR" and cell in stages:
                instance = f"{cell} (reset synchronizer, LSR)"
            else:
                errors.append(f"unsynchronized crossing {source} -> {sink}: net {net['net']} into {cell}")
                continue
            for clock in (source, sink):
                if clock not in periods:
                    errors.append(f"clock {clock} has no constraint")
            bound = min(periods.get(source, 0.0), periods.get(sink, 0.0))
            key = (source, sink, instance)
            group = groups[key]
            group["nets"] += 1
            group["delay"] = max(group["delay"], delay)
            group["bound"] = bound
            if delay > bound:
                errors.append(f"{instance}: routed delay {delay:.2f} ns exceeds {bound:.2f} ns")

    lines = ["| from | to | instance | nets | worst routed delay (ns) | bound (ns) |",
             "|---|---|---|---|---|---|"]
    for (source, sink, instance), group in sorted(groups.items()):
        lines.append(f"| {source} | {sink} | {instance} | {group['nets']} | "
                     f"{group['delay']:.2f} | {group['bound']:.2f} |")
    text = "\n".join(lines) + "\n"
    if table_path:
        open(table_path, "w").write(text)
    print(text, end="")
    for error in errors:
        print("ERROR", error)
    print(f"crossings: {len(groups)} synchronizer instances, {len(errors)} errors")
    if not groups:
        print("ERROR no crossing found; the report cannot be right for a multi-clock design")
        sys.exit(1)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main(sys.argv)
