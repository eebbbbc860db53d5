#!/usr/bin/env python3

import argparse
import json
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Every clock input is placed on a clock-capable pin of its bank first, and
# the other signals of its interface take the free pins nearest to it along
# the die edge.
IO_TYPE = {0: "LVCMOS33", 1: "LVCMOS33", 7: "LVCMOS25", 2: "LVCMOS25",
           6: "LVCMOS18", 3: "LVCMOS18", 4: "LVCMOS18"}

# clock inputs and their frequencies in MHz
FREQUENCY = {"osc_25m": 25.0, "usb_clkout": 60.0}
FREQUENCY.update({f"rgmii_rxc[{p}]": 125.0 for p in range(6)})


def bits(name, width, first=0):
    return [f"{name}[{i}]" for i in range(first, first + width)]


def port_signals(p):
    return ([f"rgmii_rx_ctl[{p}]"] + bits("rgmii_rxd", 4, 4 * p) +
            [f"rgmii_txc[{p}]", f"rgmii_tx_ctl[{p}]"] + bits("rgmii_txd", 4, 4 * p))


# Each group is (anchor, anchor pin kind, members). An anchor is placed first,
# on a pin of the kind given, and its members take the nearest free pins.
# Groups without an anchor fill the pins left over in edge order.
PLL_INPUT = "GPLL"
CLOCK = "PCLK"

GROUPS = {
    0: [("osc_25m", PLL_INPUT, []),
        ("usb_clkout", CLOCK, bits("usb_d", 8) +
         ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"])],
    1: [(None, None, ["reset_n"] + bits("led", 5))],
    7: [(f"rgmii_rxc[{p}]", CLOCK, port_signals(p)) for p in range(3)] +
       [(None, None, ["mdc[0]", "mdio[0]"] + bits("phy_reset_n", 3))],
    2: [(f"rgmii_rxc[{p}]", CLOCK, port_signals(p)) for p in range(3, 6)] +
       [(None, None, ["mdc[1]", "mdio[1]"] + bits("phy_reset_n", 3, 3))],
    4: [(None, None, bits("sram_a", 19) +
         ["sram_ce_n", "sram_we_n", "sram_adv_ld_n", "sram_oe_n"])],
    6: [(None, None, ["sram0_clk"] + bits("sram0_dq", 36) + bits("sram0_bw_n", 4))],
    3: [(None, None, ["sram1_clk"] + bits("sram1_dq", 36) + bits("sram1_bw_n", 4))],
}


class PlacementError(Exception):
    pass


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database["packages"]:
        raise PlacementError(f"package {PACKAGE} is not in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    banks = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlacementError(f"pin {pin} has no entry in the I/O metadata")
        entry = metadata[key]
        vertical = location["col"] in (0, max(m["col"] for m in database["pio_metadata"]))
        position = (location["row"] if vertical else location["col"]) * 4 + "ABCD".index(location["pio"])
        banks.setdefault(entry["bank"], []).append(
            {"pin": pin, "function": entry.get("function", ""), "position": position})
    for pins in banks.values():
        pins.sort(key=lambda item: item["position"])
    return banks


def pin_kind(function):
    if "GPLL" in function and function.endswith("T_IN"):
        return PLL_INPUT
    if function.startswith("PCLKT") or function.startswith("GR_PCLK"):
        return CLOCK
    return None


def ordinary(pin):
    # dual-purpose reference pins are used last
    return "VREF" not in pin["function"]


def place_bank(bank, pins, groups):
    free = list(pins)
    placed = {}

    def take(signal, candidates):
        if not candidates:
            raise PlacementError(f"no pin left in bank {bank} for {signal}")
        pin = candidates[0]
        free.remove(pin)
        placed[signal] = pin["pin"]
        return pin

    # anchors first, in their own pin kind, PCLKT before GR_PCLK
    anchors = {}
    for anchor, kind, _ in groups:
        if anchor is None:
            continue
        candidates = [p for p in free if pin_kind(p["function"]) == kind]
        candidates.sort(key=lambda p: (not p["function"].startswith("PCLKT"), p["position"]))
        anchors[anchor] = take(anchor, candidates)

    # members nearest to their anchor, keeping clock-capable pins for last
    for anchor, _, members in groups:
        for signal in members:
            if anchor is None:
                candidates = sorted(free, key=lambda p: (pin_kind(p["function"]) is not None,
                                                         not ordinary(p), p["position"]))
            else:
                centre = anchors[anchor]["position"]
                candidates = sorted(free, key=lambda p: (pin_kind(p["function"]) is not None,
                                                         not ordinary(p),
                                                         abs(p["position"] - centre)))
            take(signal, candidates)
    return placed


def main():
    parser = argparse.ArgumentParser(description="write the pin, I/O standard and clock constraints of retx_fpga_top")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--output", default="fpga/retx.lpf")
    arguments = parser.parse_args()

    try:
        banks = load_pins(arguments.iodb)
        assignment = {}
        for bank, groups in GROUPS.items():
            if bank not in banks:
                raise PlacementError(f"bank {bank} has no pins in {PACKAGE}")
            for signal, pin in place_bank(bank, banks[bank], groups).items():
                assignment[signal] = (pin, bank)
        for clock in FREQUENCY:
            if clock not in assignment:
                raise PlacementError(f"clock {clock} has no pin")
    except PlacementError as error:
        print(f"make_lpf.py: error: {error}", file=sys.stderr)
        return 1

    lines = ["# generated by fpga/make_lpf.py from the Trellis I/O database of the LFE5U-85F, do not edit", ""]
    lines.append("# clocks")
    for clock, megahertz in FREQUENCY.items():
        lines.append(f'FREQUENCY PORT "{clock}" {megahertz:.1f} MHZ;')
    for bank in GROUPS:
        lines.append("")
        lines.append(f"# bank {bank}, {IO_TYPE[bank]}")
        for signal, (pin, signal_bank) in assignment.items():
            if signal_bank == bank:
                lines.append(f'LOCATE COMP "{signal}" SITE "{pin}";')
                lines.append(f'IOBUF PORT "{signal}" IO_TYPE={IO_TYPE[bank]};')
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"make_lpf.py: {len(assignment)} pins placed in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
