#!/usr/bin/env python3
"""Estimate the longest same-clock paths of a placed design, which nextpnr-ecp5 0.11.1 does not print
before routing.

usage: placement_paths.py PLACEMENT_TXT NET_LIST [PATHS_PER_CLOCK]

Both files come from fpga/placement_list.py (NET_LIST set). A connection is charged by the Manhattan
distance of its bels, with short hops dearer per tile than long ones, a LUT 0.3 ns, a carry step 0.05 ns,
a flip-flop 0.45 ns clock to output and a block RAM 4.1 ns. The figures rank paths; they are not
nextpnr's, and a path between different clocks is not reported."""
import collections
import re
import sys

PERIODS = {"clk_core": 20.0, "clk_sram": 6.667, "clk_tx": 8.0, "rgmii_rxc": 8.0, "usb_clk": 16.667}
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLKI", "CLKO"}
COMB_INPUTS = {"A", "B", "C", "D", "FCI", "M", "FXA", "FXB", "SEL"}


def fail(message):
    sys.exit("placement_paths.py: " + message)


def main(argv):
    if len(argv) not in (3, 4):
        fail("usage: placement_paths.py PLACEMENT_TXT NET_LIST [PATHS_PER_CLOCK]")
    shown = int(argv[3]) if len(argv) == 4 else 5

    # placement
    kind, site = {}, {}
    for number, line in enumerate(open(argv[1]), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{argv[1]}:{number}: not a 'cell type bel' line")
        kind[fields[0]] = fields[1]
        match = re.match(r"X(\d+)/Y(\d+)/", fields[2])
        if match:
            site[fields[0]] = (int(match.group(1)), int(match.group(2)))
    if not kind:
        fail(f"{argv[1]} is empty")

    def hop(source, sink):
        if source not in site or sink not in site:
            return 0.5
        dx = abs(site[source][0] - site[sink][0])
        dy = abs(site[source][1] - site[sink][1])
        return 0.076 * (3 + 2 * min(dx, 5) + 2 * min(dy, 5) + max(dx - 5, 0) + max(dy - 5, 0))

    # connections
    loads = collections.defaultdict(list)
    clock = {}
    for number, line in enumerate(open(argv[2]), 1):
        fields = line.split()
        if len(fields) < 3 or len(fields) % 2 == 0:
            fail(f"{argv[2]}:{number}: not a 'net driver port user port ...' line")
        net, driver, port = fields[:3]
        for user, user_port in zip(fields[3::2], fields[4::2]):
            if user_port in CLOCK_PORTS:
                clock[user] = net
            elif port == "FCO" and user_port == "FCI":
                loads[(driver, port)].append((user, user_port, 0.0))
            else:
                loads[(driver, port)].append((user, user_port, hop(driver, user)))
    if not loads:
        fail(f"{argv[2]} is empty")
    outputs = collections.defaultdict(set)
    for cell, port in loads:
        outputs[cell].add(port)

    # launch points
    best = {}
    work = []
    for (cell, port) in loads:
        if cell not in clock:
            continue
        if kind.get(cell) == "TRELLIS_FF" and port == "Q":
            start = 0.45
        elif kind.get(cell) == "DP16KD":
            start = 4.1
        elif kind.get(cell) in ("IOLOGIC", "SIOLOGIC"):
            start = 0.5
        else:
            continue
        key = (cell, port, clock[cell])
        best[key] = (start, None)
        work.append(key)

    # longest arrival at every pin, per launching clock
    ends = {}
    visits = collections.Counter()
    while work:
        key = work.pop()
        cell, port, domain = key
        arrival = best[key][0]
        for user, user_port, delay in loads.get((cell, port), ()):
            at = arrival + delay
            user_kind = kind.get(user)
            if user_kind == "TRELLIS_COMB" and user_port in COMB_INPUTS:
                for out in outputs.get(user, ()):
                    step = 0.05 if (user_port == "FCI" and out == "FCO") else 0.3
                    next_key = (user, out, domain)
                    if best.get(next_key, (-1.0,))[0] < at + step and visits[next_key] < 50:
                        visits[next_key] += 1
                        best[next_key] = (at + step, (cell, port))
                        work.append(next_key)
            elif clock.get(user) == domain:
                if ends.get((user, user_port), (-1.0,))[0] < at:
                    ends[(user, user_port)] = (at + 0.1, key)

    # report
    by_clock = collections.defaultdict(list)
    for (user, user_port), (at, key) in ends.items():
        by_clock[key[2]].append((at, user, user_port, key))
    for domain in sorted(by_clock):
        paths = sorted(by_clock[domain], reverse=True)
        period = next((value for name, value in PERIODS.items() if name in domain), None)
        target = f", target {period} ns" if period else ""
        print(f"{domain}: {paths[0][0]:.2f} ns{target}")
        for at, user, user_port, key in paths[:shown]:
            levels, step, start = 0, key, key
            while step:
                start = step
                previous = best[step][1]
                step = (previous[0], previous[1], key[2]) if previous else None
                levels += 1
            print(f"  {at:6.2f} ns {levels:3d} cells  {start[0]} {site.get(start[0])} -> "
                  f"{user}.{user_port} {site.get(user)}")


if __name__ == "__main__":
    main(sys.argv)
