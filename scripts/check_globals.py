#!/usr/bin/env python3
# ============================================================================
# check_globals.py : every clock buffer on a global line
# ============================================================================
#
# Usage: check_globals.py NEXTPNR_LOG NETLIST_JSON
#
# NETLIST_JSON is the placed or routed netlist that nextpnr wrote (--write).
# Exit status 1 names every clock that nextpnr left to the general routing.

import json
import re
import sys
from collections import Counter

CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
FABRIC_LINES = 8


def clock_buffers(netlist):
    module = next(iter(netlist["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit not in names or len(name) < len(names[bit]):
                names[bit] = name
    drivers = {}
    users = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (cell["type"], cell_name)
                else:
                    users.setdefault(bit, Counter())[(cell["type"], port)] += 1
    buffers = {}
    for bit, (kind, cell_name) in drivers.items():
        if kind not in ("DCCA", "DCSC"):
            continue
        loads = users.get(bit, Counter())
        fabric = any(load not in CLOCK_PINS for load in loads)
        buffers[names.get(bit, str(bit))] = (cell_name, fabric, sum(loads.values()))
    return buffers


def routed_lines(log_text):
    lines = {}
    for match in re.finditer(r"routing clock net (\S+) using global (\d+)", log_text):
        lines[match.group(1)] = int(match.group(2))
    return lines


def main():
    if len(sys.argv) != 3:
        print("usage: check_globals.py NEXTPNR_LOG NETLIST_JSON")
        return 2
    log_text = open(sys.argv[1], errors="replace").read()
    if "Routing globals" not in log_text:
        print(f"check_globals: FAIL {sys.argv[1]} has no global routing step")
        return 1
    buffers = clock_buffers(json.load(open(sys.argv[2])))
    if not buffers:
        print(f"check_globals: FAIL {sys.argv[2]} has no DCCA or DCSC")
        return 1
    lines = routed_lines(log_text)

    failures = 0
    print(f"{'clock':44s}{'buffer':36s}{'loads':>7s}  {'RAM/DCSC':9s}{'line':>5s}")
    for net, (cell, fabric, loads) in sorted(buffers.items(), key=lambda item: lines.get(item[0], 99)):
        line = lines.get(net)
        if line is None:
            verdict = "FAIL not on a global line"
        elif fabric and line >= FABRIC_LINES:
            verdict = f"FAIL line {line} does not reach block RAM"
        else:
            verdict = "ok"
        failures += verdict != "ok"
        shown = "-" if line is None else str(line)
        print(f"{net:44s}{cell[-35:]:36s}{loads:>7d}  {'yes' if fabric else 'no':9s}{shown:>5s}  {verdict}")
    print(f"check_globals: {len(buffers) - failures} of {len(buffers)} clock buffers on their global lines")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
