#!/usr/bin/env python3
# ============================================================================
# place_paths.py : rough worst paths of a placed netlist
# ============================================================================
#
# Usage: place_paths.py PLACED_JSON [COUNT]
#
# nextpnr-ecp5 prints no path after placement, so this estimate ranks the
# paths of each clock by a plain delay model: a fixed delay per cell and a
# distance term per net. Its figures only rank paths and find their units;
# the routed report gives the real delays.

import json
import re
import sys
from collections import defaultdict

NET_BASE = 0.45          # ns per net hop
NET_PER_TILE = 0.035     # ns per tile of Manhattan distance
CARRY_DELAY = 0.06       # ns per carry hop on the dedicated chain
CELL_DELAY = {"TRELLIS_COMB": 0.30, "MULT18X18D": 3.2, "ALU54B": 3.0}
LAUNCH = {"TRELLIS_FF": 0.45, "DP16KD": 2.9, "MULT18X18D": 3.4}
SINKS = {"TRELLIS_FF": ("DI", "M", "CE", "LSR"), "DP16KD": None, "MULT18X18D": None,
         "TRELLIS_IO": None, "IOLOGIC": None, "SIOLOGIC": None, "DELAYF": None}
CLOCK_PORTS = {"TRELLIS_FF": "CLK", "DP16KD": "CLKA", "MULT18X18D": "CLK0", "IOLOGIC": "CLK",
               "SIOLOGIC": "CLK"}
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def location(cell):
    match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def main():
    design = json.load(open(sys.argv[1]))
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 6
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit not in names or len(name) < len(names[bit]):
                names[bit] = name

    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    loads[bit].append((name, port))

    def clock_of(name):
        cell = cells[name]
        port = CLOCK_PORTS.get(cell["type"])
        bits = cell["connections"].get(port, []) if port else []
        return names.get(bits[0], "?") if bits and isinstance(bits[0], int) else None

    # arrival at each combinational cell output, by longest path from a launch
    arrival = {}
    source = {}

    def net_delay(bit, load_name):
        origin = driver.get(bit)
        if origin is None:
            return 0.0
        a, b = location(cells[origin[0]]), location(cells[load_name])
        distance = abs(a[0] - b[0]) + abs(a[1] - b[1]) if a and b else 0
        return NET_BASE + NET_PER_TILE * distance

    sys.setrecursionlimit(100000)

    def output_arrival(bit):
        """Arrival and launching clock at a net, with the path behind it."""
        if bit in arrival:
            return arrival[bit]
        origin = driver.get(bit)
        if origin is None:
            arrival[bit] = (0.0, None, None)
            return arrival[bit]
        name, port = origin
        cell = cells[name]
        kind = cell["type"]
        if kind in LAUNCH and not (kind == "MULT18X18D" and clock_of(name) is None):
            arrival[bit] = (LAUNCH[kind], clock_of(name), None)
            return arrival[bit]
        if kind not in CELL_DELAY:
            arrival[bit] = (0.0, None, None)
            return arrival[bit]
        arrival[bit] = (0.0, None, None)
        best = (0.0, None, None)
        directions = cell.get("port_directions", {})
        for in_port, bits in cell["connections"].items():
            if directions.get(in_port) != "input":
                continue
            for in_bit in bits:
                if not isinstance(in_bit, int):
                    continue
                time, clock, _ = output_arrival(in_bit)
                if in_port == "FCI":
                    time += CARRY_DELAY
                else:
                    time += net_delay(in_bit, name) + CELL_DELAY[kind]
                if time > best[0]:
                    best = (time, clock, in_bit)
        arrival[bit] = best
        return best

    worst = defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in SINKS:
            continue
        clock = clock_of(name)
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input" or port == CLOCK_PORTS.get(kind):
                continue
            if SINKS[kind] is not None and port not in SINKS[kind]:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                time, launch_clock, _ = output_arrival(bit)
                if launch_clock is None:
                    continue
                time += net_delay(bit, name)
                key = launch_clock if launch_clock == clock else f"{launch_clock} -> {clock}"
                worst[key].append((time, name, port, bit))

    for key in sorted(worst):
        paths = sorted(worst[key], reverse=True)[:count]
        print(f"== {key}: {len(worst[key])} endpoints")
        for time, name, port, bit in paths:
            trail = []
            step = bit
            while step is not None and len(trail) < 40:
                origin = driver.get(step)
                if origin is None:
                    break
                trail.append(f"{origin[0]} {location(cells[origin[0]])}")
                step = arrival.get(step, (0, None, None))[2]
            print(f"  {time:6.2f} ns  {name}.{port} {location(cells[name])}")
            for hop in trail[:14]:
                print(f"      <- {hop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
