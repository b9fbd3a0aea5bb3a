#!/usr/bin/env python3
# ============================================================================
# check_sync_inputs.py : synchronizer inputs and their launching flops
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Flop types of the elaborated netlist, each with the ports that load it
# asynchronously. Any other cell with a Q output stops the check.
FLOPS = {
    "$dff":    (),
    "$dffe":   (),
    "$sdff":   (),
    "$sdffe":  (),
    "$sdffce": (),
    "$adff":   ("ARST",),
    "$adffe":  ("ARST",),
    "$aldff":  ("ALOAD",),
    "$aldffe": ("ALOAD",),
    "$dffsr":  ("SET", "CLR"),
    "$dffsre": ("SET", "CLR"),
}
ASYNC_FLOPS = {kind for kind, ports in FLOPS.items() if ports}
INVERTERS = {"$not", "$logic_not"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}

# First stages that carry no async_reg attribute, by source file and
# register. The timing stream is sampled by plain fabric flops on four clock
# edges, because its pad also feeds the PLL_M input.
UNMARKED = [
    ("rtl/trigger/timing_capture.sv", {"rise_sample", "fall_sample", "quarter_rise", "quarter_fall"}),
]

# Launching flops that keep their value through their domain's reset by
# design, by source file and register, each with the section that says so.
KEPT = [
    ("rtl/tmr/tmr_setting_bank.sv", {"value"},
     "settings keep their values through every domain reset "
     "(Beam-Loss Digitizer Specification, section 3.3)"),
    ("rtl/capture/capture_regs.sv", {"toggles"},
     "host command toggles keep their value through a domain reset "
     "(Beam-Loss Digitizer Specification, section 2.4)"),
    ("rtl/capture/capture_frame.sv", {"marker_q"},
     "the marker has no reset and keeps its level through the sclk reset "
     "(ADC Capture, Gearbox and Fixed-Latency Crossing, section 6)"),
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
        unknown = sorted({cell["type"] for cell in self.cells.values()
                          if cell["type"].startswith("$") and "Q" in cell["connections"]
                          and cell["type"] not in FLOPS})
        if unknown:
            sys.exit(f"flop types that the check does not know: {' '.join(unknown)}")

        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.port_bits[bit] = f"{name}[{index}]"

        self.driver = {}
        self.position = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, port)
                        self.position[bit] = index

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

        # start values, first bit last in the attribute
        self.init = {}
        for net in nets.values():
            value = net.get("attributes", {}).get("init")
            if value is None:
                continue
            value = str(value)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and index < len(value) and value[-1 - index] in "01":
                    self.init[bit] = value[-1 - index]

    # the shortest public name of a net, which is normally where it is made
    def signal(self, bit):
        names = sorted(self.public.get(bit, []), key=lambda item: (item[0].count("."), len(item[0])))
        if not names:
            return "an unnamed net"
        name, index = names[0]
        return f"{name}[{index}]"

    # The register of a flop output bit. read_slang names every flop cell
    # after the variable, element or struct member that it drives.
    def register(self, bit):
        name, _ = self.driver[bit]
        if not name.startswith("$driver$"):
            return self.label.get(bit, (name, self.position[bit]))
        register = name[len("$driver$"):]
        element = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", register)
        if element:
            return element.group(1), min(int(element.group(2)), int(element.group(3))) + self.position[bit]
        return register, self.position[bit]

    def is_flop(self, name):
        return self.cells[name]["type"] in FLOPS


def source_of(cell):
    return cell.get("attributes", {}).get("src", "?").split("|")[0]


def listed(entries, cell, register):
    source = source_of(cell).split(":")[0]
    leaf = register.split(".")[-1]
    return next((entry for entry in entries if source.endswith(entry[0]) and leaf in entry[1]), None)


def unmarked_stage(netlist, cell, bit):
    wire = netlist.label.get(bit, ("", 0))[0]
    return listed(UNMARKED, cell, wire) is not None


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
    """(verdict, driver text, launching flop output bit or None), verdict one
    of pass, accepted, offender."""
    cell = netlist.cells[name]
    if not isinstance(d, int):
        if cell["type"] in ASYNC_FLOPS:
            return ("accepted", "constant D on a reset synchronizer, the crossing enters at its asynchronous reset",
                    None)
        return "accepted", "constant D, nothing crosses", None
    if d in netlist.port_bits:
        return "pass", "top-level port " + netlist.port_bits[d], None
    if d not in netlist.driver:
        return "offender", "undriven", None
    source_name, source_port = netlist.driver[d]
    source = netlist.cells[source_name]
    kind = source["type"]
    if kind in FLOPS:
        return "pass", f"flop {source_name}", d
    if kind == "EHXPLLL" and source_port == "LOCK":
        return "accepted", f"PLL lock {source_name}.LOCK, asynchronous at its source", None

    # An inverter of one flop output is a function of one bit and cannot
    # glitch, so it is accepted like the flop itself.
    if kind in INVERTERS:
        inputs = [b for b in source["connections"]["A"] if isinstance(b, int)]
        if len(inputs) == 1 and inputs[0] in netlist.driver and netlist.is_flop(netlist.driver[inputs[0]][0]):
            return "accepted", f"{kind} of one flop output ({source_name}, {source_of(source)})", inputs[0]
    # logic whose every launching flop runs on the capturing clock is not a
    # crossing, whatever synchronizer it feeds
    if launch_clocks(netlist, d) == {cell["connections"]["CLK"][0]}:
        return "accepted", f"{kind} launched on the capturing clock, no crossing ({source_of(source)})", None
    return "offender", f"{kind} {source_name} ({source_of(source)}), net {netlist.signal(d)}", None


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
# Launching flops
# ----------------------------------------------------------------------------
def async_resets(netlist, bit):
    """(net bit, polarity) of every asynchronous load of one flop output bit."""
    name, _ = netlist.driver[bit]
    cell = netlist.cells[name]
    index = netlist.position[bit]
    resets = set()
    for port in FLOPS[cell["type"]]:
        bits = cell["connections"][port]
        net = bits[index] if len(bits) > 1 else bits[0]
        polarity = cell["parameters"].get(port + "_POLARITY", "1")
        if isinstance(net, int):
            resets.add((net, int(str(polarity), 2) & 1))
    return resets


def operand(bits, index, signed):
    if index < len(bits):
        return [bits[index]]
    return [bits[-1]] if signed and bits else []


def fan_in(cell, index):
    """Input bits that one output bit of a logic cell depends on."""
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell.get("parameters", {})
    if kind in BITWISE:
        bits = []
        for port in ("A", "B"):
            if port in connections:
                signed = int(str(parameters.get(port + "_SIGNED", "0")), 2) & 1
                bits += operand(connections[port], index, signed)
        return bits
    if kind == "$mux":
        return [connections["A"][index], connections["B"][index]] + connections["S"]
    if kind == "$bwmux":
        return [connections["A"][index], connections["B"][index], connections["S"][index]]
    if kind == "$pmux":
        width = len(connections["A"])
        return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
    directions = cell.get("port_directions", {})
    return [bit for port, bits in connections.items() if directions.get(port) == "input" for bit in bits]


def source_resets(netlist, launch):
    """Asynchronous resets of the flops that feed D of one launching flop bit,
    back through logic to the first flops met."""
    name, _ = netlist.driver[launch]
    stack = [netlist.cells[name]["connections"]["D"][netlist.position[launch]]]
    resets, seen = set(), set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit == launch or bit in netlist.port_bits or bit not in netlist.driver:
            continue
        source, _ = netlist.driver[bit]
        cell = netlist.cells[source]
        kind = cell["type"]
        if kind in FLOPS:
            resets |= async_resets(netlist, bit)
        elif kind in ("$memrd", "$memrd_v2"):
            # Memory words have no reset. A clocked read port is a flop of its
            # own, an asynchronous one passes its address through.
            if int(str(cell["parameters"]["CLK_ENABLE"]), 2) & 1:
                resets |= {(net, 1) for net in cell["connections"].get("ARST", []) if isinstance(net, int)}
            else:
                stack.extend(fan_in(cell, netlist.position[bit]))
        elif kind.startswith("$") and not kind.startswith("$mem"):
            stack.extend(fan_in(cell, netlist.position[bit]))
        else:
            register, _ = netlist.register(launch)
            sys.exit(f"the D input of launching flop {register} comes from {kind} {source}, "
                     f"whose reset the check does not know")
    return resets


def reset_text(netlist, resets):
    if not resets:
        return "none"
    return " ".join(sorted(("" if polarity else "!") + netlist.signal(net) for net, polarity in resets))


def judge_launch(netlist, launch):
    """(verdict, text) per rule that one launching flop bit breaks, or the
    reason why it is exempt."""
    name, _ = netlist.driver[launch]
    cell = netlist.cells[name]
    register, _ = netlist.register(launch)
    own = async_resets(netlist, launch)
    results = []

    # An asynchronous reset that is already asserted at time 0 gives no edge,
    # so a flop without a start value stays unknown until its clock runs.
    if launch not in netlist.init:
        results.append(("offender", f"launching flop breaks rule start-value (no init), own reset "
                                    f"{reset_text(netlist, own)}"))

    # A launching flop without its source's reset keeps, while its clock is
    # stopped, a value that the source has already lost.
    sources = source_resets(netlist, launch)
    if sources and not own & sources:
        kept = listed(KEPT, cell, register)
        if kept:
            results.append(("accepted", f"launching flop keeps its value through reset, {kept[2]}"))
        else:
            results.append(("offender", f"launching flop breaks rule source-reset, own reset "
                                        f"{reset_text(netlist, own)}, source resets "
                                        f"{reset_text(netlist, sources)}"))
    return results or [("pass", "")]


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

    # first stages
    groups = defaultdict(list)
    launches = set()
    for name, q, d in stages:
        verdict, text, launch = judge(netlist, name, d)
        wire, index = netlist.label.get(q, (name, 0))
        groups[(verdict, wire, text)].append(index)
        if launch is not None:
            launches.add(launch)

    wires = {wire for _, wire, _ in groups}
    print(f"{len(wires)} first-stage registers, {len(stages)} bits, in {args.top}")
    counts = defaultdict(int)
    for (verdict, wire, text), indices in sorted(groups.items()):
        counts[verdict] += len(indices)
        if verdict != "pass":
            print(f"{verdict:9s} {wire}[{bit_ranges(indices)}] <- {text}")
    print(f"{counts['pass']} bits from a flop or a port, {counts['accepted']} accepted, "
          f"{counts['offender']} offending")

    # launching flops
    groups = defaultdict(list)
    launch_counts = defaultdict(int)
    for launch in launches:
        register, index = netlist.register(launch)
        results = judge_launch(netlist, launch)
        for verdict, text in results:
            groups[(verdict, register, text)].append(index)
        verdicts = {verdict for verdict, _ in results}
        launch_counts[next(v for v in ("offender", "accepted", "pass") if v in verdicts)] += 1

    registers = {register for _, register, _ in groups}
    print(f"{len(registers)} launching registers, {len(launches)} bits")
    for (verdict, register, text), indices in sorted(groups.items()):
        if verdict != "pass":
            print(f"{verdict:9s} {register}[{bit_ranges(indices)}] <- {text}")
    print(f"{launch_counts['pass']} bits with a start value and their source's reset, "
          f"{launch_counts['accepted']} accepted, {launch_counts['offender']} offending")

    if not stages:
        print("no synchronizer found, nothing was checked")
        return 1
    if not launches:
        print("no launching flop found, the launching rules were not checked")
        return 1
    return 1 if counts["offender"] or launch_counts["offender"] else 0


if __name__ == "__main__":
    sys.exit(main())
