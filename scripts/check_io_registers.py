#!/usr/bin/env python3
"""Check that the RGMII, USB bridge and MDIO pins are registered in their I/O cells.

Usage: check_io_registers.py PACKED_JSON

Reads the netlist that nextpnr-ecp5 writes after packing (--pack-only --write)
and follows every path of each pin through its PIO. An input path passes when
the pad feeds only an IOLOGIC input register (IDDRX1F or an input flip-flop),
an output or enable path when the PIO takes it from an IOLOGIC output
register (ODDRX1F or an output or tristate flip-flop). The paths that the
interface timing budgets leave unregistered are listed below by name, with the
state that they must have, and an exception that no longer applies fails too.
The SRAM pins are listed and not judged. A missing pin or path, a netlist
without I/O cells or one that does not parse fails."""
import json
import sys

INPUT, OUTPUT, ENABLE = "input", "output", "enable"


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


INTERFACES = [
    ("RGMII receive", [(pin, (INPUT,)) for pin in bits("rgmii_rxc", 6) + bits("rgmii_rx_ctl", 6) +
                       bits("rgmii_rxd", 24)]),
    ("RGMII transmit", [(pin, (OUTPUT,)) for pin in bits("rgmii_txc", 6) + bits("rgmii_tx_ctl", 6) +
                        bits("rgmii_txd", 24)]),
    ("USB FIFO bridge", [("usb_clkout", (INPUT,)), ("usb_rxf_n", (INPUT,)), ("usb_txe_n", (INPUT,))] +
                        [(pin, (INPUT, OUTPUT, ENABLE)) for pin in bits("usb_d", 8)] +
                        [(pin, (OUTPUT,)) for pin in ("usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n")]),
    ("MDIO", [(pin, (OUTPUT,)) for pin in bits("mdc", 2)] +
             [(pin, (INPUT, OUTPUT, ENABLE)) for pin in bits("mdio", 2)]),
]

# Clock inputs drive the primary clock network (Retransmission server interface,
# section I/O timing).
EXCEPTIONS = {(pin, INPUT): "clock" for pin in bits("rgmii_rxc", 6) + ["usb_clkout"]}

SRAM_PREFIXES = ("sram_", "sram0_", "sram1_")

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")


class NetlistError(Exception):
    pass


def connected(cell, port):
    return bool(cell["connections"].get(port))


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, expected the one packed top level")
    module = next(iter(modules.values()))
    for key in ("ports", "cells"):
        if key not in module:
            raise NetlistError(f"{path} has no {key}")
    return module


def index(module):
    names = {}
    for port, info in module["ports"].items():
        width = len(info["bits"])
        for position, bit in enumerate(info["bits"]):
            names[bit] = f"{port}[{position}]" if width > 1 else port
    users, drivers = {}, {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, nets in cell["connections"].items():
            for net in nets:
                if not isinstance(net, int):
                    continue
                if directions.get(port) == "output":
                    drivers[net] = (name, port)
                else:
                    users.setdefault(net, []).append((name, port))
    return names, users, drivers


def constant(module, drivers, nets):
    if not nets:
        return True
    net = nets[0]
    if not isinstance(net, int):
        return True
    driver = drivers.get(net)
    return driver is not None and driver[0] in ("$PACKER_GND", "$PACKER_VCC")


def input_state(module, users, pio):
    nets = pio["connections"].get("O", [])
    if not nets or not users.get(nets[0]):
        return None
    cells = module["cells"]
    sinks = users[nets[0]]
    if all(cells[name]["type"] == "DCCA" for name, _ in sinks):
        return "clock"
    for name, port in sinks:
        cell = cells[name]
        if cell["type"] not in IOLOGIC_TYPES or port not in ("PADDI", "DI"):
            return "fabric"
        ddr = connected(cell, "RXDATA0") or connected(cell, "RXDATA1")
        flop = connected(cell, "INFF") and cell["parameters"].get("FF.INREGMODE") == "FF"
        if not (ddr or flop):
            return "fabric"
        bypass = cell["connections"].get("INDD", [])
        if bypass and any(user != (name, "DI") for user in users.get(bypass[0], [])):
            return "fabric"
    return "registered"


def output_state(module, drivers, pio, fabric_port, iologic_port, mode_key):
    if not constant(module, drivers, pio["connections"].get(fabric_port, [])):
        return "fabric"
    nets = pio["connections"].get(iologic_port, [])
    if not nets:
        return None
    driver = drivers.get(nets[0])
    if driver is None:
        return "fabric"
    cell = module["cells"][driver[0]]
    if cell["type"] not in IOLOGIC_TYPES or driver[1] != iologic_port:
        return "fabric"
    if iologic_port == "IOLDO" and (connected(cell, "TXDATA0") or connected(cell, "TXDATA1")) and \
            "ODDRX1" in cell["parameters"].get("MODE", ""):
        return "registered"
    if cell["parameters"].get(mode_key) == "FF":
        return "registered"
    return "fabric"


def pin_states(module, names, users, drivers):
    states = {}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [])
        if not pad or pad[0] not in names:
            continue
        states[names[pad[0]]] = {
            INPUT: input_state(module, users, cell),
            OUTPUT: output_state(module, drivers, cell, "I", "IOLDO", "OUTREG.OUTREGMODE"),
            ENABLE: output_state(module, drivers, cell, "T", "IOLTO", "TSREG.OUTREGMODE"),
        }
    if not states:
        raise NetlistError("no TRELLIS_IO cell is connected to a top-level port")
    return states


def describe(state):
    return ", ".join(f"{path} {value}" for path, value in state.items() if value is not None) or "unused"


def main(argv):
    if len(argv) != 2:
        print("usage: check_io_registers.py PACKED_JSON", file=sys.stderr)
        return 2
    try:
        module = load(argv[1])
        names, users, drivers = index(module)
        states = pin_states(module, names, users, drivers)
    except NetlistError as error:
        print(f"check_io_registers.py: error: {error}", file=sys.stderr)
        return 1

    failures = []
    used_exceptions = set()
    for interface, pins in INTERFACES:
        counts = {}
        for pin, paths in pins:
            if pin not in states:
                failures.append(f"{interface}: pin {pin} is not in the netlist")
                continue
            for path in paths:
                state = states[pin][path]
                expected = EXCEPTIONS.get((pin, path), "registered")
                if (pin, path) in EXCEPTIONS:
                    used_exceptions.add((pin, path))
                if state is None:
                    failures.append(f"{interface}: {pin} has no {path} path")
                elif state != expected:
                    reason = "listed exception no longer applies" if expected != "registered" else "not in its I/O cell"
                    failures.append(f"{interface}: {pin} {path} is {state}, expected {expected} ({reason})")
                key = f"{path} {state}" + (" (exception)" if (pin, path) in EXCEPTIONS else "")
                counts[key] = counts.get(key, 0) + 1
        summary = ", ".join(f"{count} {key}" for key, count in sorted(counts.items()))
        print(f"{interface}: {len(pins)} pins, {summary}")
    for pin, path in sorted(set(EXCEPTIONS) - used_exceptions):
        failures.append(f"exception {pin} {path} names no checked path")

    sram = sorted(pin for pin in states if pin.startswith(SRAM_PREFIXES))
    groups = {}
    for pin in sram:
        groups.setdefault(describe(states[pin]), []).append(pin)
    for state, pins in sorted(groups.items()):
        print(f"SRAM, not judged: {len(pins)} pins {state}")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"check_io_registers.py: {len(failures)} failures")
        return 1
    print("check_io_registers.py: every RGMII, USB bridge and MDIO pin path is registered in its I/O cell "
          f"or is one of the {len(EXCEPTIONS)} listed exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
