#!/usr/bin/env python3
"""Count the placed cells of each unit row of the requirements' estimate, from a
placement list (fpga/placement_list.py, one "cell type bel" per line).

Usage: unit_utilization.py PLACEMENT_TXT
LUT positions are TRELLIS_COMB cells, which hold a LUT4, half a CCU2C or a
distributed RAM LUT. A cell is counted in the first row whose pattern matches
its name. Fails when the list is empty, a line does not parse or a unit row
gets no cell."""
import re
import sys

# row, count, LUTs each, RAMs each, name patterns
ROWS = [
    ("RGMII MAC, speed bridge, counters", 6, 2400, 4, [r"u_datapath\.g_port\["]),
    ("Feed logger, gap check, index", 1, 3000, 36, [r"u_datapath\.u_history\.u_(logger|index)\."]),
    ("Token-bucket pacer, egress cap", 1, 3500, 8, [r"u_datapath\.u_session\.u_pacer\.", r"u_datapath\.u_egress_cap\."]),
    ("Request parser, session table", 1, 4000, 12, [r"u_datapath\.u_session\."]),
    ("Range reader and repacketizer", 8, 2500, 4,
     [r"u_datapath\.g_reader\[", r"u_datapath\.u_header_writer\.", r"u_datapath\.u_tx_crossbar\."]),
    ("History wrapper, bank arbiter, SRAM controller", 1, 2500, 4, [r"u_datapath\.u_history\.", r"^u_banks\."]),
    ("Trace capture", 1, 2500, 24, [r"^u_core\.u_trace\."]),
    ("Host bridge, register bus, clocks, resets", 1, 2000, 4, [r""]),
]


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: unit_utilization.py PLACEMENT_TXT")
    patterns = [[re.compile(p) for p in row[4]] for row in ROWS]
    luts = [0] * len(ROWS)
    rams = [0] * len(ROWS)
    flops = [0] * len(ROWS)
    cells = 0
    for number, line in enumerate(open(argv[1]), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"unit_utilization.py: {argv[1]}:{number}: not a 'cell type bel' line")
        name, kind, _ = fields
        cells += 1
        index = next(i for i, row in enumerate(patterns) if any(p.search(name) for p in row))
        if kind == "TRELLIS_COMB":
            luts[index] += 1
        elif kind == "TRELLIS_FF":
            flops[index] += 1
        elif kind == "DP16KD":
            rams[index] += 1
    if not cells:
        sys.exit(f"unit_utilization.py: {argv[1]} holds no placed cell")

    print("| unit | count | LUT positions | estimate | flip-flops | block RAMs | estimate |")
    print("|---|---|---|---|---|---|---|")
    for index, (row, count, each, ram_each, _) in enumerate(ROWS):
        if not luts[index] and not flops[index]:
            sys.exit(f"unit_utilization.py: no cell of '{row}'")
        print(f"| {row} | {count} | {luts[index]:,} | {count * each:,} | {flops[index]:,} | {rams[index]} "
              f"| {count * ram_each} |")
    print(f"| total | | {sum(luts):,} | {sum(r[1] * r[2] for r in ROWS):,} | {sum(flops):,} | {sum(rams)} "
          f"| {sum(r[1] * r[3] for r in ROWS)} |")


if __name__ == "__main__":
    main(sys.argv)
