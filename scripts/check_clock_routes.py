#!/usr/bin/env python3
"""Check that every net driven by a DCCA reaches its loads on the global network.

Usage: check_clock_routes.py [--plant] ROUTED_JSON [--table OUT_MD]
ROUTED_JSON is nextpnr-ecp5's --write output after routing. nextpnr's global
router puts only some DCCA outputs on global lines and leaves the others to the
general router (run record Place and route 16), which may take them through
fabric wires, with a delay that differs from load to load. For each net driven
by a DCCA's CLKO, the check reads the net's ROUTING attribute (triples of wire,
pip and strength) and counts the wires of general routing (H00 to H06 and V00
to V06 spans). Fails when a DCCA net has such a wire, has no routing, or when
the netlist has no DCCA, no ROUTING attribute at all or a ROUTING attribute
that does not parse. --plant adds one general routing wire to the first DCCA
net before the check, which must then fail (make hold-probe)."""
import argparse
import json
import re
import sys

GENERAL = re.compile(r"^[HV]0[0-6][NSEW]\d{4}$")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("--table")
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args(argv[1:])

    design = json.load(open(args.routed_json))
    modules = [module for module in design.get("modules", {}).values() if "cells" in module and "netnames" in module]
    if len(modules) != 1:
        sys.exit(f"check_clock_routes.py: expected one top module with cells and nets, found {len(modules)}")
    module = modules[0]

    dcca_bits = {}
    for name, cell in module["cells"].items():
        if cell.get("type") == "DCCA":
            bits = cell.get("connections", {}).get("CLKO", [])
            if len(bits) != 1:
                sys.exit(f"check_clock_routes.py: DCCA {name} has no single CLKO bit")
            dcca_bits[bits[0]] = name
    if not dcca_bits:
        sys.exit("check_clock_routes.py: the netlist has no DCCA")

    routed_nets = 0
    rows = []
    failures = []
    seen = set()
    for net, info in module["netnames"].items():
        routing = info.get("attributes", {}).get("ROUTING")
        if routing is not None:
            routed_nets += 1
        bits = info.get("bits", [])
        if len(bits) != 1 or bits[0] not in dcca_bits:
            continue
        if bits[0] in seen:
            continue
        if routing is None:
            continue
        seen.add(bits[0])
        if args.plant and len(seen) == 1:
            routing += ";X3/Y16/V06S0303;X3/Y13/0_-3_V06S0303->0_3_V06S0303;1"
        fields = routing.split(";")
        if len(fields) % 3 != 0 or len(fields) < 3:
            sys.exit(f"check_clock_routes.py: ROUTING of {net} does not parse ({len(fields)} fields)")
        wires = fields[0::3]
        general = [wire for wire in wires if GENERAL.match(wire.split("/")[-1])]
        rows.append((net, dcca_bits[bits[0]], len(wires), len(general)))
        if general:
            failures.append(f"{net}: {len(general)} general routing wires, for example {general[0]}")

    if routed_nets == 0:
        sys.exit("check_clock_routes.py: no net carries a ROUTING attribute; the netlist is not routed")
    for bit, name in dcca_bits.items():
        if bit not in seen:
            failures.append(f"the net driven by DCCA {name} has no routing")

    lines = ["| net | DCCA | wires | general routing wires |", "|---|---|---|---|"]
    lines += [f"| {net} | {cell} | {wires} | {general} |" for net, cell, wires, general in sorted(rows)]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.table:
        open(args.table, "w").write(text)
    if failures:
        for failure in failures:
            print("check_clock_routes.py: FAIL: " + failure)
        return 1
    print(f"check_clock_routes.py: {len(rows)} DCCA nets on the global network only")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
