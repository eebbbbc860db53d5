#!/usr/bin/env python3
"""Audit the LPF against the pin and bank plan and the top level's ports.

Usage: check_pins.py LPF NETLIST_JSON TOP [IODB]
Fails on a port bit without a site or I/O standard, a site outside the planned
bank, an I/O standard that does not match the bank voltage, a clock input off a
clock-capable pin, a clock without a FREQUENCY constraint, or an unparsed line."""
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

BANK_STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 7: "LVCMOS25", 2: "LVCMOS25",
                 6: "LVCMOS18", 3: "LVCMOS18", 4: "LVCMOS18"}

CLOCKS = ["osc_25m", "usb_clkout"] + [f"rgmii_rxc[{p}]" for p in range(6)]


def planned_bank(name):
    base, _, rest = name.partition("[")
    bit = int(rest.rstrip("]")) if rest else 0
    if base == "osc_25m" or base.startswith("usb_"):
        return 0
    if base in ("reset_n", "led"):
        return 1
    if base in ("rgmii_rxd", "rgmii_txd"):
        return 7 if bit < 12 else 2
    if base.startswith("rgmii_") or base == "phy_reset_n":
        return 7 if bit < 3 else 2
    if base in ("mdc", "mdio"):
        return 7 if bit == 0 else 2
    if base.startswith("sram0_"):
        return 6
    if base.startswith("sram1_"):
        return 3
    if base.startswith("sram_"):
        return 4
    return None


def load_lpf(path):
    sites, standards, frequencies = {}, {}, {}
    errors = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if match:
            attrs = dict(re.findall(r'(\w+)\s*=\s*"?([\w.]+)"?', match.group(2)))
            if "IO_TYPE" not in attrs:
                errors.append(f"line {number}: IOBUF without IO_TYPE")
            standards[match.group(1)] = attrs.get("IO_TYPE")
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', line, re.I)
        if match:
            frequencies[match.group(2)] = float(match.group(3))
            continue
        if re.match(r'(BLOCK|SYSCONFIG|COMMERCIAL|INPUT_SETUP|CLOCK_TO_OUT|MAXDELAY)\b', line):
            continue
        errors.append(f"line {number}: unparsed: {line}")
    return sites, standards, frequencies, errors


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: check_pins.py LPF NETLIST_JSON TOP [IODB]")
    lpf, netlist, top = argv[1:4]
    iodb = json.load(open(argv[4] if len(argv) > 4 else IODB))
    package = iodb["packages"]["CABGA756"]
    meta = {(m["col"], m["row"], m["pio"]): m for m in iodb["pio_metadata"]}

    module = json.load(open(netlist))["modules"].get(top)
    if module is None:
        sys.exit(f"check_pins.py: top {top} not in {netlist}")
    bits = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            bits.append(name)
        else:
            bits.extend(f"{name}[{index}]" for index in range(width))

    sites, standards, frequencies, errors = load_lpf(lpf)
    used = {}
    for bit in bits:
        base = bit.split("[")[0]
        site = sites.get(bit)
        if site is None:
            errors.append(f"{bit}: no LOCATE")
            continue
        if site in used:
            errors.append(f"{bit}: site {site} also used by {used[site]}")
        used[site] = bit
        pin = package.get(site)
        if pin is None:
            errors.append(f"{bit}: site {site} not bonded in CABGA756")
            continue
        info = meta[(pin["col"], pin["row"], pin["pio"])]
        bank = planned_bank(bit)
        if bank is None:
            errors.append(f"{bit}: not in the pin plan")
        elif info["bank"] != bank:
            errors.append(f"{bit}: site {site} in bank {info['bank']}, planned bank {bank}")
        standard = standards.get(bit) or standards.get(base)
        if standard is None:
            errors.append(f"{bit}: no IO_TYPE")
        elif bank is not None and standard != BANK_STANDARD[bank]:
            errors.append(f"{bit}: IO_TYPE {standard}, bank {bank} is {BANK_STANDARD[bank]}")
        if bit in CLOCKS:
            function = info.get("function", "")
            if "PCLK" not in function and "GPLL" not in function:
                errors.append(f"{bit}: site {site} ({function or 'general'}) is not clock capable")
            if bit not in frequencies and base not in frequencies:
                errors.append(f"{bit}: no FREQUENCY constraint")
    for name in sites:
        if name not in bits:
            errors.append(f"LOCATE for {name}, which is not a port of {top}")

    for error in errors:
        print("ERROR", error)
    print(f"pins: {len(bits)} port bits, {len(used)} sites, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main(sys.argv)
