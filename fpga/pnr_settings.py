#!/usr/bin/env python3
"""Copy a synthesized JSON netlist and add nextpnr settings to its top module.

nextpnr-ecp5 reads the settings of router2 (for example router2/bbMargin/x) only
from the design's settings, which it takes from the top module's "settings"
entry of the JSON; the command line has no option for them. The flow uses this
script to write the netlist that place and route reads.

usage: fpga/pnr_settings.py IN.json OUT.json NAME=VALUE [NAME=VALUE ...]
"""
import json
import sys


def main(argv):
    if len(argv) < 4:
        sys.stderr.write(__doc__)
        return 2
    source, target, pairs = argv[1], argv[2], argv[3:]
    with open(source) as handle:
        design = json.load(handle)
    tops = [name for name, module in design.get("modules", {}).items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        sys.stderr.write("ERROR: %s has %d top modules, expected one\n" % (source, len(tops)))
        return 1
    settings = design["modules"][tops[0]].setdefault("settings", {})
    for pair in pairs:
        name, sep, value = pair.partition("=")
        if not sep or not name or not value:
            sys.stderr.write("ERROR: setting %r is not NAME=VALUE\n" % pair)
            return 1
        settings[name] = value
    with open(target, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
