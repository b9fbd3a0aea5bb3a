#!/usr/bin/env python3
# ============================================================================
# check_sync_inputs.py : what drives the first flop of every synchronizer
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
INVERTERS = {"$not", "$logic_not"}

# First stages that carry no async_reg attribute, by source file and
# register. The timing stream is sampled by plain fabric flops on four clock
# edges, because its pad also feeds the PLL_M input.
UNMARKED = [
    ("rtl/trigger/timing_capture.sv", {"rise_sample", "fall_sample", "quarter_rise", "quarter_fall"}),
]


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
def elaborate(top, sources, work):
    netlist = os.path.join(work, "flat.json")
    blackboxes = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip() + "/ecp5/cells_bb.v"
    script = (f"read_slang --top {top} {blackboxes} {' '.join(sources)}; "
              f"hierarchy -check -top {top}; proc; flatten; opt_clean; write_json {netlist}")
    log = os.path.join(work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"yosys could not elaborate {top}, log {log}")
    with open(netlist) as file:
        design = json.load(file)
    os.remove(netlist)
    return design["modules"][top]


# ----------------------------------------------------------------------------
# Netlist index
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.port_bits[bit] = f"{name}[{index}]"

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)

        # a readable name per bit, async_reg wires first, then public ones
        self.marked = set()
        self.label = {}
        nets = module["netnames"]
        for name, net in nets.items():
            if "async_reg" in net.get("attributes", {}):
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        self.marked.add(bit)
                        self.label[bit] = (name, index)
        self.public = defaultdict(list)
        for name, net in nets.items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not net.get("hide_name", 0):
                    self.public[bit].append((name, index))
        for bit, names in self.public.items():
            if bit not in self.label:
                self.label[bit] = names[0]

    # the shortest public name of a net, which is normally where it is made
    def signal(self, bit):
        names = sorted(self.public.get(bit, []), key=lambda item: (item[0].count("."), len(item[0])))
        if not names:
            return "an unnamed net"
        name, index = names[0]
        return f"{name}[{index}]"

    def is_flop(self, name):
        return self.cells[name]["type"] in FLOPS


def source_of(cell):
    return cell.get("attributes", {}).get("src", "?").split("|")[0]


def unmarked_stage(netlist, cell, bit):
    source = source_of(cell)
    wire = netlist.label.get(bit, ("", 0))[0].split(".")[-1]
    return any(source.split(":")[0].endswith(path) and wire in names for path, names in UNMARKED)


# ----------------------------------------------------------------------------
# First stages and their drivers
# ----------------------------------------------------------------------------
def first_stages(netlist):
    stages = []
    for name, cell in netlist.cells.items():
        if cell["type"] not in FLOPS:
            continue
        q_bits = cell["connections"]["Q"]
        d_bits = cell["connections"]["D"]
        for q, d in zip(q_bits, d_bits):
            if not isinstance(q, int) or not (q in netlist.marked or unmarked_stage(netlist, cell, q)):
                continue
            # a later stage takes its D from the stage before it
            if isinstance(d, int) and d in netlist.marked and d in netlist.driver and \
                    netlist.is_flop(netlist.driver[d][0]):
                continue
            stages.append((name, q, d))
    return stages


def judge(netlist, name, d):
    """(verdict, driver text), verdict one of pass, accepted, offender."""
    cell = netlist.cells[name]
    if not isinstance(d, int):
        if cell["type"] in ASYNC_FLOPS:
            return "accepted", "constant D on a reset synchronizer, the crossing enters at its asynchronous reset"
        return "accepted", "constant D, nothing crosses"
    if d in netlist.port_bits:
        return "pass", "top-level port " + netlist.port_bits[d]
    if d not in netlist.driver:
        return "offender", "undriven"
    source_name, source_port = netlist.driver[d]
    source = netlist.cells[source_name]
    kind = source["type"]
    if kind in FLOPS:
        return "pass", f"flop {source_name}"
    if kind == "EHXPLLL" and source_port == "LOCK":
        return "accepted", f"PLL lock {source_name}.LOCK, asynchronous at its source"

    # An inverter of one flop output is a function of one bit and cannot
    # glitch, so it is accepted like the flop itself.
    if kind in INVERTERS:
        inputs = [b for b in source["connections"]["A"] if isinstance(b, int)]
        if len(inputs) == 1 and inputs[0] in netlist.driver and netlist.is_flop(netlist.driver[inputs[0]][0]):
            return "accepted", f"{kind} of one flop output ({source_name}, {source_of(source)})"
    # logic whose every launching flop runs on the capturing clock is not a
    # crossing, whatever synchronizer it feeds
    if launch_clocks(netlist, d) == {cell["connections"]["CLK"][0]}:
        return "accepted", f"{kind} launched on the capturing clock, no crossing ({source_of(source)})"
    return "offender", f"{kind} {source_name} ({source_of(source)}), net {netlist.signal(d)}"


def launch_clocks(netlist, bit, limit=5000):
    """Clock bits of the flops in the logic cone of a net, or None when the
    cone also reaches a port, a primitive or an undriven net."""
    clocks, seen, stack = set(), set(), [bit]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if len(seen) > limit or bit in netlist.port_bits or bit not in netlist.driver:
            return None
        name, _ = netlist.driver[bit]
        cell = netlist.cells[name]
        if cell["type"] in FLOPS:
            clocks.add(cell["connections"]["CLK"][0])
        elif not cell["type"].startswith("$") or cell["type"].startswith("$mem"):
            return None
        else:
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    stack.extend(b for b in bits if isinstance(b, int))
    return clocks


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def bit_ranges(indices):
    indices = sorted(set(indices))
    parts, start = [], None
    for position, index in enumerate(indices):
        if start is None:
            start = index
        if position + 1 == len(indices) or indices[position + 1] != index + 1:
            parts.append(str(start) if start == index else f"{start}:{index}")
            start = None
    return ",".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", help="folder for the netlist and the Yosys log")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="sync_inputs_")
    os.makedirs(work, exist_ok=True)
    netlist = Netlist(elaborate(args.top, args.sources, work))
    stages = first_stages(netlist)

    groups = defaultdict(list)
    for name, q, d in stages:
        verdict, text = judge(netlist, name, d)
        wire, index = netlist.label.get(q, (name, 0))
        groups[(verdict, wire, text)].append(index)

    wires = {wire for _, wire, _ in groups}
    print(f"{len(wires)} first-stage registers, {len(stages)} bits, in {args.top}")
    counts = defaultdict(int)
    for (verdict, wire, text), indices in sorted(groups.items()):
        counts[verdict] += len(indices)
        if verdict != "pass":
            print(f"{verdict:9s} {wire}[{bit_ranges(indices)}] <- {text}")
    print(f"{counts['pass']} bits from a flop or a port, {counts['accepted']} accepted, "
          f"{counts['offender']} offending")

    if not stages:
        print("no synchronizer found, nothing was checked")
        return 1
    return 1 if counts["offender"] else 0


if __name__ == "__main__":
    sys.exit(main())
